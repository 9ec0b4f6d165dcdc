#!/usr/bin/env python3
# Drop check at 1.25 times the workload's power
import json
import re
import sys

LIMIT_PCT = 3.0
POWER_SCALE = 1.25
VALUE = re.compile(r"^\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_drop.py REPORT_JSON")
    path = sys.argv[1]

    # Read the sign-off report
    print(f"reading {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL  drop_at_125pct         cannot read the report: {error}")
        return 1

    # Find the drop of each supply net
    # The ir check gives one item a net, its text starting with the drop as a share of the supply.
    checks = report.get("checks", {})
    found = [result for name, result in checks.items() if name == "ir" or name.endswith(":ir")]
    drops = {}
    for result in found:
        for item in result.get("items", []):
            match = VALUE.match(item.get("text", ""))
            if item.get("name", "").startswith("drop/") and item.get("status") != "error" and match:
                drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        figure = report.get("figures", {}).get("ir_drop_pct")
        if figure is None:
            print("FAIL  drop_at_125pct         the report holds no drop from the ir check")
            return 1
        drops["worst net"] = float(figure)

    # Restate each drop at the higher power
    # Static drop is linear in current, so it scales with the power.
    failed = 0
    for net, share in sorted(drops.items()):
        scaled = POWER_SCALE * share
        detail = f"{net}: {scaled:.3f}% at {POWER_SCALE:g} x power ({share:.3f}% at the workload's), {LIMIT_PCT:g}% allowed"
        verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  drop_at_125pct         {detail}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
