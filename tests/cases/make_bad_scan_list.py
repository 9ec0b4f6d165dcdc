#!/usr/bin/env python3
# Misordered and unchained scan flop cases
import argparse
import os
import re
import sys

HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+)$")


def read_list(path):
    with open(path) as handle:
        return handle.read().splitlines()


def chain_lines(lines, wanted):
    """Return the line numbers of the header and the flops of one chain."""
    header = None
    flops = []
    for number, line in enumerate(lines):
        match = HEADER.match(line)
        if match:
            if header is not None and not flops:
                break
            if int(match.group(1)) == wanted:
                header = number
            elif header is not None:
                break
        elif header is not None and line.strip():
            flops.append(number)
    if header is None:
        sys.exit(f"the chain list has no chain {wanted}")
    return header, flops


def netlist_name(list_name):
    return "\\" + re.sub(r"\\(.)", r"\1", list_name)


def scan_input(text, instance):
    pattern = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s+" + re.escape(instance) + r"\s+\([^;]*?\.SI\(([^()]*)\)",
                         re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no scan flop {instance} in the netlist")
    return match.start(1), match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Misorder or unchain scan flops in copies of a chain list and netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output", help="folder of the copies")
    parser.add_argument("--mode", choices=("order", "duplicate", "unchain"), required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--positions", type=int, nargs="+", required=True)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    lines = read_list(args.chains)
    header, flops = chain_lines(lines, args.chain)
    for position in args.positions:
        if not 0 < position < len(flops) - 1:
            sys.exit(f"chain {args.chain} has {len(flops)} flops, no inner position {position}")

    # Exchange two flops in the list alone
    if args.mode == "order":
        if len(args.positions) != 2:
            sys.exit("give two positions to exchange")
        first, second = (flops[position] for position in args.positions)
        lines[first], lines[second] = lines[second], lines[first]
        print(f"exchanged positions {args.positions[0]} and {args.positions[1]} of chain {args.chain} in the list: "
              f"{lines[second].strip()} and {lines[first].strip()}")

    # List one flop a second time in place of another
    elif args.mode == "duplicate":
        if len(args.positions) != 2:
            sys.exit("give the position to copy and the position to overwrite")
        first, second = (flops[position] for position in args.positions)
        print(f"listed {lines[first].strip()} again at position {args.positions[1]} of chain {args.chain}, "
              f"in place of {lines[second].strip()}")
        lines[second] = lines[first]

    # Take one flop out of its chain in the netlist and the list
    # The next flop takes the scan input of the one left out, whose own scan input is tied low.
    else:
        position = args.positions[0]
        left_out = lines[flops[position]].strip()
        following = lines[flops[position + 1]].strip()
        print(f"reading {args.netlist}")
        with open(args.netlist) as handle:
            text = handle.read()
        start, end, net = scan_input(text, netlist_name(left_out))
        next_start, next_end, next_net = scan_input(text, netlist_name(following))
        edits = sorted([(start, end, "1'b0"), (next_start, next_end, net)], reverse=True)
        for edit_start, edit_end, replacement in edits:
            text = text[:edit_start] + replacement + text[edit_end:]
        with open(os.path.join(args.output, "6_final.v"), "w") as handle:
            handle.write(text)
        print(f"moved {net} from the scan input of {left_out} to that of {following} (was {next_net})")
        match = HEADER.match(lines[header])
        lines[header] = f"chain {match.group(1)} clock {match.group(2)} length {int(match.group(3)) - 1}"
        del lines[flops[position]]
        with open(os.path.join(args.output, "left_out.txt"), "w") as handle:
            handle.write(re.sub(r"\\(.)", r"\1", left_out) + "\n")
        print(f"took position {position} of chain {args.chain} out of the list")

    with open(os.path.join(args.output, "scan_chains.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote the copies in {args.output}")


if __name__ == "__main__":
    main()
