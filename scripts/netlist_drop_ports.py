#!/usr/bin/env python3
# Output ports dropped from a netlist
import re
import sys


def main():
    if len(sys.argv) < 5 or sys.argv[1] != "--top":
        sys.exit("usage: netlist_drop_ports.py --top MODULE NETLIST OUT PORT...")
    top, netlist, out, ports = sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
    with open(netlist) as handle:
        text = handle.read()

    # Find the top module's header and body
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"{netlist}: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Take each port out of the header and declare it as a wire
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{netlist}: {top} has no port {port}")
        names.remove(port)
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"{netlist}: {port} is not declared once as an output of {top}")
        print(f"dropped output {port}")

    text = (text[:header.start()] + f"module {top} (" + ",\n    ".join(names) + ");" + body + text[end:])
    with open(out, "w") as handle:
        handle.write(text)
    print(f"wrote {out}")


if __name__ == "__main__":
    main()
