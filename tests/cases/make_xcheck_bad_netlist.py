#!/usr/bin/env python3
# Netlist with one reset broken
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Feed a flop its own output in a copy of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", default="u_egress.m_axis_tvalid$_DFF_P_")
    args = parser.parse_args()

    print(f"reading {args.netlist}")
    with open(args.netlist) as handle:
        text = handle.read()

    # Find the flop and its pins
    instance = re.compile(r"^\s*\w+_ASAP7_75t_\w+\s+\\?" + re.escape(args.flop) + r"\s+\(([^;]*)\);", re.M | re.S)
    match = instance.search(text)
    if not match:
        sys.exit(f"no flop {args.flop} in {args.netlist}")
    pins = match.group(1)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if not output or not data:
        sys.exit(f"{args.flop} has no QN and D pins")

    # Feed the flop its own QN
    # It then toggles from X and never takes the reset.
    start = match.start(1) + data.start(1)
    end = match.start(1) + data.end(1)
    text = text[:start] + output.group(1) + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"fed {args.flop} its own QN ({output.group(1)}) in place of {data.group(1)}")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
