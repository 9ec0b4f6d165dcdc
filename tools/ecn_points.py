#!/usr/bin/env python3
# Failing compare points of an equivalence report, one OWNER/PIN a line
import json
import sys

PIN_OF = {"data": "D", "enable": "ENA"}

report = json.load(open(sys.argv[1]))
failing = report.get("diagnosis", {}).get("failing")
if not failing:
    sys.exit("ecn_points: the report names no failing point")
for item in failing:
    name = item["candidate"]
    if ":" in name:
        owner, kind = name.rsplit(":", 1)
        if kind not in PIN_OF:
            sys.exit(f"ecn_points: unknown kind of point {name}")
        print(f"{owner}/{PIN_OF[kind]}")
    elif "." in name:
        owner, pin = name.rsplit(".", 1)
        print(f"{owner}/{pin}")
    else:
        print(f"port/{name}")
