#!/usr/bin/env python3
# Drop of each rail on the monitor layout and on the ECN layout
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_drop import LIMIT_PCT, PHYSICAL_PREFIXES, POWER_SCALE, read_voltages  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="ir folder of the monitor layout's sign-off run")
    parser.add_argument("--after", required=True, help="ir folder of the ECN layout's sign-off run")
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the drop analysis, V")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = ["# Drop on the monitor layout and on the ECN layout, written by eco/ecn_drop.py",
             f"# before: {arguments.before}",
             f"# after: {arguments.after}",
             f"# drop at the workload's power at TT ({arguments.supply:.2f} V); 1.25 times is the drop scaled by "
             f"{POWER_SCALE}, since static drop is linear in current"]
    failed = False

    # Compare each rail's worst drop, then the pins that both layouts have
    # The patch adds and removes cells and fillers, so only the shared pins are compared one by one.
    for net in ("VDD", "VSS"):
        tables = {}
        for side in ("before", "after"):
            path = Path(getattr(arguments, side)) / f"{net}.voltage.csv"
            print(f"ecn_drop: reading {path}", flush=True)
            tables[side] = read_voltages(path, net, arguments.supply)
        shared = tables["before"].keys() & tables["after"].keys()
        if not shared:
            raise ValueError(f"{net}: the two analyses share no pin")
        lines.append("")
        lines.append(f"{net}  side    worst mV  worst %   at 1.25x %  pins")
        for side, pins in tables.items():
            worst = max(drop for drop, x, y in pins.values())
            scaled = 100.0 * POWER_SCALE * worst / arguments.supply
            failed |= scaled > LIMIT_PCT
            lines.append(f"{net}  {side:<6}  {1000 * worst:8.3f}  {100 * worst / arguments.supply:7.3f}   "
                         f"{scaled:10.3f}  {len(pins)}")
        changes = sorted((tables["after"][pin][0] - tables["before"][pin][0], pin) for pin in shared)
        for label, (change, (instance, terminal)) in (("largest rise", changes[-1]), ("largest fall", changes[0])):
            drop, x, y = tables["after"][(instance, terminal)]
            lines.append(f"{net}  {label} {1000 * change:+.3f} mV at {instance} ({x:.2f}, {y:.2f}) um, "
                         f"{1000 * drop:.3f} mV after, over {len(shared)} shared pins")
        added = [pin for pin in tables["after"].keys() - shared if not pin[0].startswith(PHYSICAL_PREFIXES)]
        if added:
            drop, instance = max((tables["after"][pin][0], pin[0]) for pin in added)
            lines.append(f"{net}  {len(added)} pins of added cells, worst {1000 * drop:.3f} mV at {instance}")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"ecn_drop: wrote {arguments.out}")
    if failed:
        print(f"FAIL  ecn_drop: a rail passes {LIMIT_PCT}% at {POWER_SCALE} times the workload")
        return 1
    print("PASS  ecn_drop: both rails under the limit on both layouts")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  ecn_drop could not run: {error}")
        sys.exit(1)
