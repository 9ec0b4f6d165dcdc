#!/usr/bin/env python3
# Broken scan chain case
import argparse
import re
import sys


def read_chain(path, wanted):
    flops = []
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif current == wanted and line.strip():
                flops.append(line.strip())
    return flops


def netlist_name(chain_name):
    return "\\" + chain_name.replace("\\[", "[").replace("\\]", "]")


def scan_input(text, instance):
    pattern = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s+" + re.escape(instance) + r"\s+\([^;]*?\.SI\(([^()]*)\)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no scan flop {instance} in the netlist")
    return match.start(1), match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Break one scan chain in a copy of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=("swap", "cut"), default="swap")
    args = parser.parse_args()

    # Pick the flops
    flops = read_chain(args.chains, args.chain)
    if len(flops) < 8:
        sys.exit(f"{args.chains}: chain {args.chain} has only {len(flops)} flops")
    first = netlist_name(flops[len(flops) // 4])
    second = netlist_name(flops[len(flops) // 2])

    print(f"reading {args.netlist}")
    with open(args.netlist) as handle:
        text = handle.read()

    # Swap the scan inputs of two flops
    # The flops between them then form a loop of their own and the chain gets shorter by that many.
    if args.mode == "swap":
        first_start, first_end, first_net = scan_input(text, first)
        second_start, second_end, second_net = scan_input(text, second)
        edits = sorted([(first_start, first_end, second_net), (second_start, second_end, first_net)], reverse=True)
        print(f"swapped the scan inputs of {first} ({first_net}) and {second} ({second_net})")

    # Tie one scan input low
    else:
        start, end, net = scan_input(text, second)
        edits = [(start, end, "1'b0")]
        print(f"cut {second} from {net} and tied its scan input low")

    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"wrote {args.output} with chain {args.chain} broken")


if __name__ == "__main__":
    main()
