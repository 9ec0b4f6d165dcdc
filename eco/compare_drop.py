#!/usr/bin/env python3
# Drop of each rail before and after the M8 opening
import argparse
import csv
import math
import sys
from pathlib import Path

PHYSICAL_PREFIXES = ("FILLER_", "TAP_", "PHY_EDGE_")
POWER_SCALE = 1.25
LIMIT_PCT = 3.0
WORST_SHOWN = 3


def read_voltages(path, net, supply):
    """Drop at every pin of the rail, in volts, with its instance and place."""
    pins = {}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        for row in rows:
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            pins[(row["Instance"], row["Terminal"])] = (drop, float(row["X location"]), float(row["Y location"]))
    if not pins:
        raise ValueError(f"{path} holds no pin")
    return pins


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="ir folder of the released layout's sign-off run")
    parser.add_argument("--after", required=True, help="ir folder of the cut layout's sign-off run")
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the drop analysis, V")
    parser.add_argument("--keepout", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--near", type=float, default=10.0, help="band round the keep-out, um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    keepout = tuple(float(value) for value in arguments.keepout.split(","))
    lines = [f"# Drop before and after the M8 opening, written by eco/compare_drop.py",
             f"# before: {arguments.before}",
             f"# after: {arguments.after}",
             f"# drop at the workload's power at TT ({arguments.supply:.2f} V); 1.25 times is the drop scaled by "
             f"{POWER_SCALE}, since static drop is linear in current"]
    failed = False

    # Compare each rail's worst drop and the band round the keep-out
    for net in ("VDD", "VSS"):
        tables = {}
        for side in ("before", "after"):
            path = Path(getattr(arguments, side)) / f"{net}.voltage.csv"
            print(f"compare_drop: reading {path}", flush=True)
            tables[side] = read_voltages(path, net, arguments.supply)
        if tables["before"].keys() != tables["after"].keys():
            raise ValueError(f"{net}: the two analyses list different pins")
        lines.append("")
        lines.append(f"{net}  side    worst mV  worst %   at 1.25x %  near keep-out mV")
        for side, pins in tables.items():
            worst = max(drop for drop, x, y in pins.values())
            near = max(drop for drop, x, y in pins.values() if distance_to_box(x, y, keepout) <= arguments.near)
            scaled = 100.0 * POWER_SCALE * worst / arguments.supply
            failed |= scaled > LIMIT_PCT
            lines.append(f"{net}  {side:<6}  {1000 * worst:8.3f}  {100 * worst / arguments.supply:7.3f}   "
                         f"{scaled:10.3f}  {1000 * near:16.3f}")
        changes = sorted(((tables["after"][pin][0] - tables["before"][pin][0], pin) for pin in tables["after"]),
                         reverse=True)
        change, (instance, terminal) = changes[0]
        drop, x, y = tables["after"][(instance, terminal)]
        lines.append(f"{net}  largest rise {1000 * change:.3f} mV at {instance} ({x:.2f}, {y:.2f}) um, "
                     f"{1000 * drop:.3f} mV after")

        # List the worst instances after the cut
        worst = {}
        for (instance, terminal), (drop, x, y) in tables["after"].items():
            if instance.startswith(PHYSICAL_PREFIXES):
                continue
            if drop > worst.get(instance, (-1.0,))[0]:
                worst[instance] = (drop, x, y)
        for instance, (drop, x, y) in sorted(worst.items(), key=lambda item: -item[1][0])[:WORST_SHOWN]:
            before = max(value[0] for pin, value in tables["before"].items() if pin[0] == instance)
            lines.append(f"{net}  worst {instance} ({x:.2f}, {y:.2f}) um: {1000 * before:.3f} mV before, "
                         f"{1000 * drop:.3f} mV after")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"compare_drop: wrote {arguments.out}")
    if failed:
        print(f"FAIL  compare_drop: a rail passes {LIMIT_PCT}% at {POWER_SCALE} times the workload")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  compare_drop could not run: {error}")
        sys.exit(1)
