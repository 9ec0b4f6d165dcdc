#!/usr/bin/env python3
# Bad inputs for the own sign-off checks
import json
import re
import sys

DROP_PCT = 2.5


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: make_bad_signoff_inputs.py GOOD_NETLIST GOOD_REPORT BAD_NETLIST BAD_REPORT")
    good_netlist, good_report, bad_netlist, bad_report = sys.argv[1:]

    # Turn every LVT cell of the netlist into its SLVT twin
    print(f"reading {good_netlist}")
    with open(good_netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"_ASAP7_75t_L(\s)", r"_ASAP7_75t_SL\1", text)
    if not count:
        sys.exit(f"{good_netlist}: no LVT cell to turn")
    with open(bad_netlist, "w") as handle:
        handle.write(text)
    print(f"wrote {bad_netlist}, {count} LVT cells made SLVT")

    # Raise the drop of every net to 2.5%, 3.125% at 1.25 times the power
    # A report without an ir check gets one, so that the case does not rest on the good run.
    try:
        with open(good_report) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        report = {"verdict": "FAIL", "figures": {}, "checks": {}}
    report.setdefault("checks", {})["ir"] = {
        "status": "pass",
        "items": [{"name": f"drop/{net}", "status": "pass", "text": f"{DROP_PCT} % (at most 2.4)"} for net in ("VDD", "VSS")],
        "figures": {},
    }
    report.setdefault("figures", {})["ir_drop_pct"] = DROP_PCT
    with open(bad_report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"wrote {bad_report}, drop {DROP_PCT}% on VDD and VSS")


if __name__ == "__main__":
    main()
