#!/usr/bin/env python3
# Read-back check of the hand-off views
import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
SETUP_TYPES = {"setup_rising", "setup_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}
FAULTS_SHOWN = 20
KEEPOUT = (162.5, 62.5, 187.5, 87.5)
MONITOR_FOOTPRINT = (165.0, 65.0, 185.0, 85.0)
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<comment>/\*.*?\*/)|(?P<continued>\\\n)|(?P<string>"(?:[^"\\]|\\.)*")'
    r"|(?P<punct>[{}();:,])|(?P<word>[^\s{}();:,\"]+))",
    re.S,
)


class Verdicts:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def report(self, name, passed, detail):
        self.checks += 1
        self.failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")

    def finish(self):
        print(f"{self.checks} checks, {self.failures} failed")
        return 1 if self.failures else 0


def some(items, count=4):
    items = sorted(items)
    text = ", ".join(items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


def expand(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_netlist_ports(path):
    """Ports of module xlat with their direction, buses taken bit by bit."""
    text = path.read_text()
    start = re.search(r"^\s*module\s+xlat\s*\(", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module xlat")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;")
    for line in text[start.end():].splitlines():
        match = declaration.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            bits = expand(name, int(msb), int(lsb)) if msb is not None else [name]
            for bit in bits:
                ports[bit] = direction
        elif ports and line.strip():
            break
    if not ports:
        raise ValueError(f"{path}: module xlat declares no ports")
    return ports


def read_lef(path):
    """Signal pins of macro xlat with their direction, its supply pins and its obstructions by layer."""
    pins, supplies, obstructions = {}, [], {}
    inside = None
    name = direction = use = None
    in_obstruction = False
    layer = None
    with path.open() as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1]
            elif inside != "xlat":
                continue
            elif words[0] == "PIN" and name is None:
                name, direction, use = words[1], None, "SIGNAL"
            elif name is not None and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif name is not None and words[0] == "USE":
                use = words[1]
            elif name is not None and words[:2] == ["END", name]:
                if use in ("POWER", "GROUND"):
                    supplies.append(name)
                else:
                    pins[name] = direction
                name = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER":
                layer = words[1]
            elif in_obstruction and words[0] == "RECT":
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[-4:]))
            elif in_obstruction and words == ["END"]:
                in_obstruction = False
            elif words[:2] == ["END", "xlat"]:
                inside = None
    if not pins:
        raise ValueError(f"{path}: macro xlat has no signal pins")
    return pins, supplies, obstructions


def overlaps(rect, area):
    return rect[0] < area[2] and rect[2] > area[0] and rect[1] < area[3] and rect[3] > area[1]


def liberty_tokens(text):
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ValueError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
            return
        position = match.end()
        if match.group("comment") or match.group("continued"):
            continue
        kind = match.lastgroup
        value = match.group(kind)
        yield kind, value.strip('"') if kind == "string" else value


def parse_liberty(text):
    """The library as nested groups: each a dict with type, args, attributes and groups."""
    tokens = list(liberty_tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ValueError("the file ends inside a group")
        kind, value = tokens[index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} (token {index})")
        index += 1
        return value

    def group_body(group):
        while True:
            word = take()
            if word == "}":
                return group
            following = take()
            if following == ":":
                value = take()
                while tokens[index][1] != ";":
                    value += take()
                take(";")
                group["attributes"][word] = value
            elif following == "(":
                args = []
                while tokens[index][1] != ")":
                    value = take()
                    if value != ",":
                        args.append(value)
                take(")")
                if tokens[index][1] == "{":
                    take("{")
                    child = {"type": word, "args": args, "attributes": {}, "groups": []}
                    group["groups"].append(group_body(child))
                else:
                    take(";")
            else:
                raise ValueError(f"unexpected {following!r} after {word!r} (token {index})")

    kind = take()
    take("(")
    args = []
    while tokens[index][1] != ")":
        value = take()
        if value != ",":
            args.append(value)
    take(")")
    take("{")
    library = group_body({"type": kind, "args": args, "attributes": {}, "groups": []})
    if index != len(tokens):
        raise ValueError(f"text after the library group (token {index})")
    return library


def read_liberty_pins(path):
    """Pins of cell xlat: direction, clock flag and the (related pin, timing type) of each arc."""
    library = parse_liberty(path.read_text())
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == ["xlat"]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named xlat")
    pins = {}

    def add_pin(group, bus=None):
        arcs = []
        for timing in group["groups"]:
            if timing["type"] == "timing":
                arcs.append((timing["attributes"].get("related_pin", ""), timing["attributes"].get("timing_type", "combinational")))
        for name in group["args"]:
            if bus is not None and "[" not in name:
                name = f"{bus['args'][0]}[{name}]"
            pins[name] = {
                "direction": group["attributes"].get("direction", bus and bus["attributes"].get("direction")),
                "clock": group["attributes"].get("clock") == "true",
                "arcs": arcs,
            }

    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            add_pin(group)
        elif group["type"] == "bus":
            bits = [child for child in group["groups"] if child["type"] == "pin"]
            if not bits:
                raise ValueError(f"{path}: bus {group['args'][0]} has no pin groups")
            for child in bits:
                add_pin(child, group)
    if not pins:
        raise ValueError(f"{path}: cell xlat has no pins")
    return pins


def read_untimed(path):
    untimed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: {words[0]} has no reason")
        untimed[words[0]] = words[1]
    return untimed


def read_clock_ports(sdc):
    ports = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?([\w\[\]]+)\}?\]", sdc.read_text(), re.M)
    if not ports:
        raise ValueError(f"{sdc}: no clock is created on a port")
    return set(ports)


def check_views(args, verdicts):
    handoff = Path(args.handoff)

    # Read the abstract, the netlist and the list of ports without arcs
    try:
        lef_path = Path(args.lef) if args.lef else handoff / "xlat.lef"
        print(f"reading {lef_path}")
        lef, supplies, obstructions = read_lef(lef_path)
        print(f"reading {handoff / 'xlat.v'}")
        netlist = read_netlist_ports(handoff / "xlat.v")
        untimed = read_untimed(Path(args.untimed))
        clocks = read_clock_ports(Path(args.sdc))
    except (OSError, ValueError) as error:
        verdicts.report("inputs", False, str(error))
        return
    print(f"{len(lef)} LEF signal pins (and {some(supplies)}), {len(netlist)} netlist ports, clocks {some(clocks)}")

    # Hold the abstract to the netlist
    missing, extra = set(netlist) - set(lef), set(lef) - set(netlist)
    turned = {name for name in set(lef) & set(netlist) if lef[name] != netlist[name]}
    verdicts.report("pins/lef", not (missing or extra or turned),
                    f"{len(lef)} pins; not in the LEF: {some(missing) or 'none'}; not in the netlist: {some(extra) or 'none'}; "
                    f"direction differs: {some(turned) or 'none'}")

    # Keep the monitor's site open: no obstruction on the signal layers in the keep-out, none on M9 over its bump
    closed = [layer for layer in SIGNAL_LAYERS if any(overlaps(rect, KEEPOUT) for rect in obstructions.get(layer, []))]
    if any(overlaps(rect, MONITOR_FOOTPRINT) for rect in obstructions.get("M9", [])):
        closed.append("M9")
    verdicts.report("keepout/lef", not closed,
                    f"obstructions over the monitor's site on {', '.join(closed) or 'no layer'} (M1 to M7 in the keep-out, M9 over its bump)")

    # Match each listed port to a real one
    unknown = set(untimed) - set(netlist)
    verdicts.report("untimed/ports", not unknown,
                    f"{len(untimed)} listed in {Path(args.untimed).name}; not a port: {some(unknown) or 'none'}")

    # Hold each corner's timing view to the netlist and check the arcs of every port
    views = {corner: handoff / f"xlat_{corner}.lib" for corner in CORNERS}
    for override in args.lib or []:
        corner, _, path = override.partition("=")
        views[corner] = Path(path)
    for corner in CORNERS:
        try:
            print(f"reading {views[corner]}")
            liberty = read_liberty_pins(views[corner])
        except (OSError, ValueError) as error:
            verdicts.report(f"pins/{corner}", False, f"cannot read the timing view: {error}")
            continue
        missing, extra = set(netlist) - set(liberty), set(liberty) - set(netlist)
        turned = {name for name in set(liberty) & set(netlist) if liberty[name]["direction"] != netlist[name]}
        verdicts.report(f"pins/{corner}", not (missing or extra or turned),
                        f"{len(liberty)} pins; not in Liberty: {some(missing) or 'none'}; not in the netlist: "
                        f"{some(extra) or 'none'}; direction differs: {some(turned) or 'none'}")

        view_clocks = {name for name, pin in liberty.items() if pin["clock"]}
        lacking = {}
        for name, direction in netlist.items():
            if name in untimed or name not in liberty:
                continue
            arcs = liberty[name]["arcs"]
            clocked = {kind for related, kind in arcs if related in view_clocks}
            if name in clocks:
                if not liberty[name]["clock"]:
                    lacking[name] = "no clock attribute"
            elif direction == "input":
                if not clocked & SETUP_TYPES or not clocked & HOLD_TYPES:
                    lacking[name] = "no setup and hold against a clock"
            elif not clocked & OUTPUT_TYPES:
                lacking[name] = "no clock-to-output arc"
        wrong_clocks = view_clocks ^ clocks
        detail = f"{len(netlist) - len(untimed)} ports need arcs; "
        detail += "; ".join(f"{name}: {reason}" for name, reason in sorted(lacking.items())[:4]) or "all have them"
        if len(lacking) > 4:
            detail += f" and {len(lacking) - 4} more"
        if wrong_clocks:
            detail += f"; clock pins differ from the constraints' clocks: {some(wrong_clocks)}"
        verdicts.report(f"arcs/{corner}", not lacking and not wrong_clocks, detail)

    # Write the wrapper that holds the timing view as one cell
    if args.wrapper:
        lines = [f"// Wrapper of the xlat timing view, written by scripts/check_handoff.py from {handoff / 'xlat.v'}"]
        buses = {}
        for name, direction in netlist.items():
            match = re.match(r"(\w+)\[(\d+)\]$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            buses.setdefault(base, [direction, []])[1].append(bit)
        lines.append(f"module xlat_check ({', '.join(buses)});")
        for base, (direction, bits) in buses.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
            lines.append(f"  {direction} {width}{base};")
        lines.append(f"  xlat u_block ({', '.join(f'.{base}({base})' for base in buses)});")
        lines.append("endmodule")
        Path(args.wrapper).write_text("\n".join(lines) + "\n")
        print(f"wrote {args.wrapper}")


def read_slack_table(path):
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        name, direction, setup, hold = words
        try:
            table[name] = (direction, float(setup), float(hold))
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed slack in {line!r}")
    if not table:
        raise ValueError(f"{path}: no ports")
    return table


def check_timing(args, verdicts):
    work = Path(args.tables)
    try:
        untimed = read_untimed(Path(args.untimed))
    except (OSError, ValueError) as error:
        verdicts.report("inputs", False, str(error))
        return
    print(f"each port's slack through the timing view may lie {args.optimistic:g} ps above and {args.pessimistic:g} ps below"
          " its slack in the flat timing")

    # Compare each port's worst setup and hold slack, flat against the view
    for corner in args.corners:
        try:
            flat = read_slack_table(work / f"flat_{corner}.txt")
            model = read_slack_table(work / f"model_{corner}.txt")
        except (OSError, ValueError) as error:
            verdicts.report(f"timing/{corner}", False, f"cannot read the port slack: {error}")
            continue
        for check, column in (("setup", 1), ("hold", 2)):
            worst, worst_port, faults = 0.0, None, {}
            compared = 0
            for name in sorted(set(flat) | set(model)):
                if name in untimed:
                    continue
                if name not in flat or name not in model:
                    faults[name] = "missing from one side"
                    continue
                flat_slack, model_slack = flat[name][column], model[name][column]
                if math.isinf(flat_slack) or math.isinf(model_slack):
                    faults[name] = f"flat {flat_slack:g}, view {model_slack:g}"
                    continue
                compared += 1
                gap = model_slack - flat_slack
                if abs(gap) > abs(worst) or worst_port is None:
                    worst, worst_port = gap, name
                if gap > args.optimistic or -gap > args.pessimistic:
                    faults[name] = f"flat {flat_slack:.2f}, view {model_slack:.2f} ps"
            detail = f"{compared} ports, largest gap {worst:+.2f} ps at {worst_port}"
            if faults:
                detail += f", {len(faults)} ports off"
            verdicts.report(f"timing/{check}/{corner}", not faults, detail)
            for name, reason in sorted(faults.items())[:FAULTS_SHOWN]:
                print(f"  {name} {reason}")
            if len(faults) > FAULTS_SHOWN:
                print(f"  and {len(faults) - FAULTS_SHOWN} more")


def main():
    parser = argparse.ArgumentParser(description="Read-back check of the xlat hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="pins and arcs of the LEF, netlist and Liberty views")
    views.add_argument("handoff")
    views.add_argument("--untimed", required=True)
    views.add_argument("--sdc", required=True)
    views.add_argument("--lef", help="abstract in place of the hand-off's")
    views.add_argument("--lib", action="append", help="CORNER=FILE in place of the hand-off's view")
    views.add_argument("--wrapper")
    timing = commands.add_parser("timing", help="port slack of the flat timing against the timing views")
    timing.add_argument("tables")
    timing.add_argument("--untimed", required=True)
    timing.add_argument("--optimistic", type=float, required=True, help="ps that the view may give above flat")
    timing.add_argument("--pessimistic", type=float, required=True, help="ps that the view may give below flat")
    timing.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()

    verdicts = Verdicts()
    if args.command == "views":
        check_views(args, verdicts)
    else:
        check_timing(args, verdicts)
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
