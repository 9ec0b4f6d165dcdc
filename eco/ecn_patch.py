#!/usr/bin/env python3
# Functional patch between two synthesized netlists
import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.read(Path(path).read_text())

    def read(self, text):
        statement = []
        for token in tokens(text):
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if not self.cells:
            sys.exit(f"ecn_patch: no cells read from {self.path}")

    def statement(self, words):
        if not words or words[0] in ("module", "endmodule"):
            if words and words[0] == "module":
                self.top = words[1]
                self.order = [word for word in words[3:-1] if word != ","]
            if words and words[0] == "endmodule" and len(words) > 1:
                self.statement(words[1:])
            return
        if words[0] in ("input", "output", "inout", "wire"):
            kind = words[0]
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                width = (msb, lsb)
                rest = rest[5:]
            for name in [word for word in rest if word != ","]:
                if width:
                    self.vectors[name] = width
                if kind != "wire":
                    self.ports[name] = kind
            return
        if words[0] == "assign":
            sys.exit(f"ecn_patch: {self.path} has an assign statement, which this reader does not take")
        cell, name = words[0], words[1]
        pins = {}
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            depth = 0
            end = index + 3
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = self.expression(words[index + 3:end])
            index = end + 1
            if index < len(words) and words[index] == ",":
                index += 1
        self.cells[name] = (cell, pins)

    def expression(self, words):
        if not words:
            return []
        if words[0] == "{":
            bits = []
            part = []
            for word in words[1:-1]:
                if word == ",":
                    bits.extend(self.expression(part))
                    part = []
                else:
                    part.append(word)
            bits.extend(self.expression(part))
            return bits
        if re.match(r"\d+'", words[0]):
            base = words[0].split("'")[1][0].lower()
            digits = words[0].split("'")[1][1:].replace("_", "")
            count = int(words[0].split("'")[0])
            value = int(digits, 16 if base == "h" else 2 if base == "b" else 10)
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(count))]
        name = words[0]
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def read_lef_pins(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_liberty_functions(paths):
    # Take each output's Boolean function, written as a Python expression on whole words
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"\bI?Q", text):
                        continue
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def function_of(cell):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)
    return re.sub(r"x(p\d+|\d+(p\d+)?)f?$", "", base)


def is_register(cell):
    return re.match(r"^(DFF|SDF)", cell) is not None


def is_macro(cell):
    return cell.startswith("fake")


WIDTH = 1 << 14
ALL = (1 << WIDTH) - 1


def random_word(key):
    return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(WIDTH // 8), "big")


def degenerate(word):
    ones = bin(word).count("1")
    return ones < 16 or ones > WIDTH - 16


class Graph:
    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.inputs = {}
        for name, (cell, pins) in netlist.cells.items():
            pin_dirs = directions.get(cell)
            if pin_dirs is None:
                sys.exit(f"ecn_patch: no abstract for cell {cell} of {name}")
            for pin, bits in pins.items():
                for bit_name, net in self.bits_of(cell, pin, bits):
                    direction = pin_dirs.get(bit_name, pin_dirs.get(pin))
                    if direction is None:
                        sys.exit(f"ecn_patch: {cell} has no pin {bit_name}")
                    if direction == "OUTPUT":
                        if net in self.driver:
                            sys.exit(f"ecn_patch: net {net} has two drivers")
                        self.driver[net] = (name, bit_name)
                    else:
                        self.inputs.setdefault(name, {})[bit_name] = net
        self.words = {}

    def bits_of(self, cell, pin, bits):
        if len(bits) == 1 and f"{pin}[0]" not in self.directions[cell]:
            return [(pin, bits[0])]
        top = len(bits) - 1
        return [(f"{pin}[{top - index}]", net) for index, net in enumerate(bits)]

    def port_direction(self, net):
        return self.netlist.ports.get(net.split("[")[0])

    def leaf(self, net):
        # Give each start point a random word of its own, the same in both netlists
        if net.startswith("1'b"):
            return ALL if net.endswith("1") else 0
        driver = self.driver.get(net)
        if driver is None:
            if self.port_direction(net) == "input":
                return random_word(("port", net))
            sys.exit(f"ecn_patch: net {net} of {self.netlist.path} has no driver")
        name, pin = driver
        cell = self.netlist.cells[name][0]
        if is_register(cell) or is_macro(cell) or function_of(cell) == "ICG":
            return random_word(("cell", name, pin))
        return None

    def word(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.words[current] = value
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell = self.netlist.cells[name][0]
            inputs = self.inputs.get(name, {})
            pending = [source for source in inputs.values() if source not in self.words]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                sys.exit(f"ecn_patch: no function for {cell}/{pin}")
            values = {key: self.words[source] for key, source in inputs.items()}
            self.words[current] = eval(function, {}, values) & ALL
            stack.pop()
        return self.words[net]


def identifier(name, vectors):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$", name)
    if match and match.group(1) in vectors:
        return name
    return "\\" + name + " "


def write_netlist(path, netlist, cells, directions):
    # Write a flat netlist, every bus pin as a concatenation from its top bit down
    vectors = netlist.vectors
    lines = [f"// Written by eco/ecn_patch.py from {Path(netlist.path).name} and the ECN patch",
             f"module {netlist.top}({', '.join(netlist.order)});"]
    for name in netlist.order:
        width = f"[{vectors[name][0]}:{vectors[name][1]}] " if name in vectors else ""
        lines.append(f"  {netlist.ports[name]} {width}{name};")
    wires = set()
    for cell, pins in cells.values():
        for bits in pins.values():
            wires.update(bit for bit in bits if not bit.startswith("1'b"))
    port_bits = set()
    for name in netlist.ports:
        if name in vectors:
            msb, lsb = vectors[name]
            port_bits.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
        else:
            port_bits.add(name)
    for wire in sorted(wires - port_bits):
        lines.append(f"  wire {identifier(wire, vectors)};")
    for name, (cell, pins) in cells.items():
        connections = []
        for pin, bits in pins.items():
            words = [identifier(bit, vectors) if not bit.startswith("1'b") else bit for bit in bits]
            connections.append(f".{pin}({words[0] if len(words) == 1 and f'{pin}[0]' not in directions[cell] else '{ ' + ', '.join(words) + ' }'})")
        lines.append(f"  {cell} {identifier(name, vectors)} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def patched_cells(released, patch, directions):
    # Apply the patch to a copy of the released cells, then sweep what drives nothing
    cells = {name: (cell, {pin: list(bits) for pin, bits in pins.items()})
             for name, (cell, pins) in released.netlist.cells.items()}
    output_of = {}
    for net, (name, pin) in released.driver.items():
        output_of[(name, pin)] = net

    def net_of(reference):
        kind = reference[0]
        if kind == "pin":
            net = output_of.get((reference[1], reference[2]))
            if net is None:
                sys.exit(f"ecn_patch: {reference[1]}/{reference[2]} drives no net in the released netlist")
            return net
        if kind == "port":
            return reference[1]
        if kind == "const":
            return f"1'b{reference[1]}"
        return f"ecn_net_{reference[1]}_{reference[2]}"

    def set_bit(name, pin, net):
        cell, pins = cells[name]
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        if pin in pins:
            pins[pin] = [net]
        elif match and match.group(1) in pins:
            bits = pins[match.group(1)]
            bits[len(bits) - 1 - int(match.group(2))] = net
        else:
            pins[pin] = [net]

    for register in patch["registers"]:
        cells[register["name"]] = (register["master"], {"QN": [net_of(["new", register["name"], "QN"])],
                                                        "CLK": [net_of(register["clock"])]})
    for entry in patch["cells"]:
        pins = {pin: [net_of(reference)] for pin, reference in entry["inputs"].items()}
        for pin, direction in directions[entry["master"]].items():
            if direction == "OUTPUT":
                pins[pin] = [net_of(["new", entry["name"], pin])]
        cells[entry["name"]] = (entry["master"], pins)
    for point in patch["points"]:
        if point["owner"] == "port":
            sys.exit(f"ecn_patch: output port {point['pin']} changed, which the patch does not take")
        set_bit(point["owner"], point["pin"], net_of(point["source"]))

    # Sweep gates whose outputs have no load
    removed = []
    while True:
        loads = set()
        for name, (cell, pins) in cells.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if directions[cell].get(pin_name, directions[cell].get(pin)) != "OUTPUT":
                        loads.add(bit)
        loads.update(port for port, kind in released.netlist.ports.items() if kind == "output")
        for name, kind in released.netlist.ports.items():
            if kind == "output" and name in released.netlist.vectors:
                msb, lsb = released.netlist.vectors[name]
                loads.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
        dead = []
        for name, (cell, pins) in cells.items():
            if is_register(cell) or is_macro(cell) or re.match(r"^(ICG|TAP)", cell):
                continue
            outputs = [bit for pin, bits in pins.items() for bit in bits if directions[cell].get(pin) == "OUTPUT"]
            if outputs and not any(bit in loads for bit in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            removed.append((name, cells[name][0]))
            del cells[name]
    return cells, removed


def constant_of(graph, net):
    if net.startswith("1'b"):
        return net[-1]
    driver = graph.driver.get(net)
    if driver is not None:
        function = function_of(graph.netlist.cells[driver[0]][0])
        if function in ("TIELO", "TIEHI"):
            return "1" if function == "TIEHI" else "0"
    return None


def depends_on(graph, net, registers, memo):
    # Tell whether a net's cone reaches one of the named registers
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = graph.driver.get(current)
        if driver is None:
            memo[current] = False
            stack.pop()
            continue
        name, pin = driver
        cell = graph.netlist.cells[name][0]
        if is_register(cell) or is_macro(cell) or function_of(cell) == "ICG":
            memo[current] = name in registers
            stack.pop()
            continue
        sources = list(graph.inputs.get(name, {}).values())
        pending = [source for source in sources if source not in memo]
        if pending:
            stack.extend(pending)
            continue
        memo[current] = any(memo[source] for source in sources)
        stack.pop()
    return memo[net]


def compare_points(graph, ignored):
    points = {}
    for name, (cell, _) in graph.netlist.cells.items():
        function = function_of(cell)
        for pin, net in graph.inputs.get(name, {}).items():
            if (is_register(cell) and pin == "D") or (function == "ICG" and pin == "ENA") or \
                    (is_macro(cell) and pin != "clk"):
                points[(name, pin)] = net
    for name, kind in graph.netlist.ports.items():
        if kind != "output" or name in ignored:
            continue
        if name in graph.netlist.vectors:
            msb, lsb = graph.netlist.vectors[name]
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                points[("port", f"{name}[{bit}]")] = f"{name}[{bit}]"
        else:
            points[("port", name)] = name
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, type=Path, help="netlist of the released layout")
    parser.add_argument("--changed", required=True, type=Path, help="netlist of the changed RTL")
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--leaves-only", action="store_true",
                        help="copy whole cones back to registers, ports and macros")
    parser.add_argument("--ignore-port", nargs="*", default=[], help="output ports that are not compared")
    parser.add_argument("--prefix", default="ecn_")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--tcl", type=Path, help="the same patch as commands for the layout script")
    parser.add_argument("--patched", type=Path, help="the released netlist with the patch applied")
    parser.add_argument("--force", type=Path, help="compare points to copy whole, one OWNER/PIN a line")
    args = parser.parse_args()

    # Read both netlists and simulate every net on the same random start words
    directions = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    released = Graph(Netlist(args.released), directions, functions)
    changed = Graph(Netlist(args.changed), directions, functions)
    print(f"ecn_patch: {len(released.netlist.cells)} cells released, {len(changed.netlist.cells)} changed, "
          f"{WIDTH} random patterns")

    # Keep a driver of each word that the released netlist has, start points and gates first, buffers last
    known = {}
    for prefer_gates in (True, False):
        for net, (name, pin) in sorted(released.driver.items()):
            cell = released.netlist.cells[name][0]
            if (function_of(cell) in ("BUF", "HB1", "HB2", "HB3", "HB4")) == prefer_gates:
                continue
            if args.leaves_only and released.leaf(net) is None:
                continue
            word = released.word(net)
            if not degenerate(word):
                known.setdefault(word, ["pin", name, pin])
    for name, kind in sorted(released.netlist.ports.items()):
        if kind != "input":
            continue
        if name in released.netlist.vectors:
            msb, lsb = released.netlist.vectors[name]
            bits = [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        else:
            bits = [name]
        for bit in bits:
            known.setdefault(released.word(bit), ["port", bit])

    # Find the compare points whose function moved
    old_points = compare_points(released, args.ignore_port)
    new_points = compare_points(changed, args.ignore_port)
    missing = sorted(set(old_points) - set(new_points))
    if missing:
        sys.exit(f"ecn_patch: compare points of the released netlist are gone: {missing[:10]}")
    new_registers = sorted(name for name, (cell, _) in changed.netlist.cells.items()
                           if is_register(cell) and name not in released.netlist.cells)
    forced = set()
    if args.force and args.force.exists():
        for line in args.force.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                owner, _, pin = line.strip().rpartition("/")
                forced.add((owner, pin))
    unknown = sorted(forced - set(new_points))
    if unknown:
        sys.exit(f"ecn_patch: forced points that the changed netlist lacks: {unknown[:10]}")

    # A point whose word moved has changed. One whose word is nearly constant tells nothing, so it counts as
    # changed when its cone reaches a new register.
    changed_points = []
    memo = {}
    undecided = 0
    for key, net in sorted(new_points.items()):
        word = changed.word(net)
        if key in forced or key not in old_points or word != released.word(old_points[key]):
            changed_points.append((key, net))
        elif degenerate(word) and depends_on(changed, net, set(new_registers), memo):
            changed_points.append((key, net))
            undecided += 1
    print(f"ecn_patch: {len(changed_points)} compare points changed ({undecided} nearly constant on a new register, "
          f"{len(forced)} forced), {len(new_registers)} new registers")

    # Copy each changed cone back to nets whose words the released netlist has
    # A word that is nearly constant over the patterns is never matched, since a rare difference could hide
    # behind it; its gate is copied instead.
    cells = {}
    refs = {}
    whole_cells = set()

    def ref_of(net, whole=False):
        if net in refs and not whole:
            return refs[net]
        word = changed.word(net)
        constant = constant_of(changed, net)
        if constant is not None:
            refs[net] = ["const", constant]
            return refs[net]
        if word in known and not degenerate(word) and (not whole or changed.leaf(net) is not None):
            refs[net] = known[word]
            return refs[net]
        driver = changed.driver.get(net)
        if driver is None:
            sys.exit(f"ecn_patch: net {net} of the changed netlist has no driver and no match")
        name, pin = driver
        cell = changed.netlist.cells[name][0]
        if is_register(cell) and name in new_registers:
            refs[net] = ["new_register", name, pin]
            return refs[net]
        if is_register(cell) or is_macro(cell) or function_of(cell) == "ICG":
            sys.exit(f"ecn_patch: {cell} {name} of the changed netlist has no match in the released one")
        complement = ALL ^ word
        if complement in known and not degenerate(word) and not args.leaves_only and not whole:
            new_name = args.prefix + "inverse_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
            cells[new_name] = {"name": new_name, "master": args.inverter, "source": f"inverse of {net}",
                               "inputs": {"A": known[complement]}}
            refs[net] = ["new", new_name, "Y"]
            return refs[net]
        new_name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        refs[net] = ["new", new_name, pin]
        if new_name not in cells or (whole and new_name not in whole_cells):
            entry = {"name": new_name, "master": cell, "source": name, "inputs": {}}
            cells[new_name] = entry
            if whole:
                whole_cells.add(new_name)
            for input_pin, source in sorted(changed.inputs.get(name, {}).items()):
                entry["inputs"][input_pin] = ref_of(source, whole)
        return refs[net]

    points = []
    for (owner, pin), net in changed_points:
        points.append({"owner": owner, "pin": pin, "new_register": owner in new_registers,
                       "source": ref_of(net, (owner, pin) in forced or args.leaves_only)})
    registers = []
    for name in new_registers:
        cell, _ = changed.netlist.cells[name]
        clock = changed.inputs[name].get("CLK")
        registers.append({"name": name, "master": cell, "clock": ref_of_clock(changed, clock)})

    # Write the patch and its summary
    patch = {"released": str(args.released), "changed": str(args.changed), "patterns": WIDTH, "points": points,
             "cells": sorted(cells.values(), key=lambda entry: entry["name"]), "registers": registers}
    args.out.write_text(json.dumps(patch, indent=1) + "\n")
    if args.patched:
        patched, removed = patched_cells(released, patch, directions)
        write_netlist(args.patched, released.netlist, patched, directions)
        print(f"ecn_patch: {args.patched.name} written, {len(removed)} dead cells swept")
    if args.tcl:
        write_tcl(args.tcl, patch)
    masters = {}
    for entry in cells.values():
        masters[function_of(entry["master"])] = masters.get(function_of(entry["master"]), 0) + 1
    print(f"ecn_patch: {len(cells)} logic cells to add: " +
          ", ".join(f"{count} {name}" for name, count in sorted(masters.items())))
    for point in points:
        print(f"ecn_patch: point {point['owner']}/{point['pin']} <- {' '.join(point['source'])}")
    for register in registers:
        print(f"ecn_patch: new register {register['name']} ({register['master']}) on {' '.join(register['clock'])}")


def braced(word):
    if "{" in word or "}" in word or "\\" in word:
        sys.exit(f"ecn_patch: {word} cannot be written as a Tcl word")
    return "{" + word + "}"


def tcl_list(words):
    return "{" + " ".join(braced(word) for word in words) + "}"


def write_tcl(path, patch):
    lines = [f"# Written by eco/ecn_patch.py from {Path(patch['released']).name} and {Path(patch['changed']).name}",
             f"# {len(patch['cells'])} cells, {len(patch['registers'])} registers, {len(patch['points'])} compare points"]
    for entry in patch["cells"]:
        pins = " ".join(f"{braced(pin)} {tcl_list(ref)}" for pin, ref in sorted(entry["inputs"].items()))
        lines.append(f"ecn_cell {braced(entry['name'])} {entry['master']} {{{pins}}}")
    for register in patch["registers"]:
        lines.append(f"ecn_register {braced(register['name'])} {register['master']} {tcl_list(register['clock'])}")
    for point in patch["points"]:
        lines.append(f"ecn_point {braced(point['owner'])} {braced(point['pin'])} {tcl_list(point['source'])}")
    path.write_text("\n".join(lines) + "\n")


def ref_of_clock(graph, net):
    driver = graph.driver.get(net)
    if driver is None:
        return ["port", net]
    name, pin = driver
    if function_of(graph.netlist.cells[name][0]) != "ICG":
        sys.exit(f"ecn_patch: the clock of a new register comes from {name}, not a clock gate or port")
    return ["pin", name, pin]


if __name__ == "__main__":
    main()
