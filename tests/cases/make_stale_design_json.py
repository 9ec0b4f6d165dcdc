#!/usr/bin/env python3
# Stale design description case
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_stale_design_json.py GOOD_JSON STALE_JSON")
    good, stale = sys.argv[1:]
    with open(good) as handle:
        design = json.load(handle)

    # Drop the last bench file and the last run, as if the lists had grown since
    files = design["bench"]["files"]
    runs = design["bench"]["plusargs"]
    if not files or not runs:
        sys.exit(f"{good}: no bench files or runs")
    dropped = files.pop(), runs.pop()

    with open(stale, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
    print(f"dropped bench file {dropped[0]} and run '{dropped[1]}'")
    print(f"wrote {stale}")


if __name__ == "__main__":
    main()
