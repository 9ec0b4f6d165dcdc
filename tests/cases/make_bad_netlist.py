#!/usr/bin/env python3
# Bad netlist case
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
GATE = re.compile(r"^(NAND2|NOR2)(x1|x2)(_ASAP7_75t_\w+)$")
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "L", "H", "rd_out", "rdata_out"}
LOGIC_OUTPUTS = ("Y", "SN", "CON")
SWAP = {"NAND2": "NOR2", "NOR2": "NAND2"}


def is_logic(cell):
    return "_ASAP7_" in cell and not re.match(r"(DFF|SDF|ICG|DHL|DLL|TAP|TIE|FILL|DECAP)", cell)


def read_ports(text):
    ports = {}
    for direction, _, high, low, names in PORT.findall(text):
        for name in (part.strip() for part in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_cells(text):
    cells = []
    for match in INSTANCE.finditer(text):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in PIN.findall(connections):
            nets = net.strip("{}").split(",") if net.startswith("{") else [net]
            pins[pin] = [part.strip() for part in nets]
        cells.append((cell, name, pins, match.start(1)))
    return cells


def forward_cone(start, cells, loads, ports):
    # Follow a net through logic to the outputs, registers and macros it reaches
    outputs, stops, size = set(), 0, 0
    seen, stack = set(), [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "output":
            outputs.add(net)
        for index in loads.get(net, []):
            cell, _, pins, _ = cells[index]
            if not is_logic(cell):
                stops += 1
                continue
            size += 1
            for pin in LOGIC_OUTPUTS:
                stack.extend(pins.get(pin, []))
    return outputs, stops, size


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad_netlist.py GOOD_NETLIST BAD_NETLIST")
    good, bad = sys.argv[1:]
    print(f"reading {good}")
    with open(good) as handle:
        text = handle.read()

    # Index the netlist by net
    ports = read_ports(text)
    cells = read_cells(text)
    drivers, loads = {}, collections.defaultdict(list)
    for index, (cell, _, pins, _) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = index
                else:
                    loads[net].append(index)
    print(f"read {len(cells)} cells and {len(ports)} port bits")

    # Find the two-input NAND and NOR gates whose cone ends at outputs alone
    # A fault there leaves the next state of every register as it was, so the checker pairs the
    # registers as in the good netlist and meets the difference at an output in the same cycle.
    # scan_out is dropped from the check, and a gate fed by a tie or a held scan input may hide it.
    candidates = []
    for index, (cell, _, pins, _) in enumerate(cells):
        if not GATE.match(cell):
            continue
        inputs = pins.get("A", []) + pins.get("B", [])
        if any(net.startswith("scan_") or net in drivers and cells[drivers[net]][0].startswith("TIE")
               for net in inputs):
            continue
        outputs, stops, size = forward_cone(pins["Y"][0], cells, loads, ports)
        outputs = {net for net in outputs if not net.startswith("scan_")}
        if stops == 0 and outputs:
            candidates.append((size, index, sorted(outputs)))
    print(f"candidate gates whose cone ends at functional outputs alone: {len(candidates)}")
    if not candidates:
        sys.exit(f"{good}: no NAND2 or NOR2 gate drives outputs without passing a register")

    # Swap the gate with the smallest cone for its complement
    size, index, outputs = min(candidates)
    cell, name, _, offset = cells[index]
    kind, drive, flavour = GATE.match(cell).groups()
    changed = f"{SWAP[kind]}{drive}{flavour}"
    text = text[:offset] + changed + text[offset + len(cell):]
    with open(bad, "w") as handle:
        handle.write(text)
    print(f"changed {name} from {cell} to {changed}, with a cone of {size + 1} cells to {', '.join(outputs)}")
    print(f"wrote {bad}")

    # List the outputs at which the checker must find the difference
    with open(f"{bad}.outputs", "w") as handle:
        handle.write("".join(f"{net}\n" for net in outputs))
    print(f"wrote {bad}.outputs")


if __name__ == "__main__":
    main()
