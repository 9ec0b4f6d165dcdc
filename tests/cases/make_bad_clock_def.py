#!/usr/bin/env python3
# Bad clock tree case
import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$", re.S)


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with some instances given another master.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--swap", nargs=2, action="append", metavar=("INSTANCE", "MASTER"),
                        help="give INSTANCE the master MASTER (repeatable)")
    options = parser.parse_args()
    swaps = dict(options.swap or [["u_lookup_u_template_high_u_ram_clk_clock_buffer", "BUFx2_ASAP7_75t_L"]])

    # Copy the DEF, swapping masters in the components section only
    done = {}
    in_components = False
    with open(options.source) as source, open(options.target, "w") as target:
        target.write(f"# Bad clock tree case written by tests/cases/make_bad_clock_def.py from {options.source}\n")
        for line in source:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match and match.group(2) in swaps:
                    name = match.group(2)
                    if name in done:
                        sys.exit(f"make_bad_clock_def: {name} is listed twice")
                    done[name] = match.group(4)
                    line = match.group(1) + name + match.group(3) + swaps[name] + match.group(5)
            target.write(line)

    # Report each swap, and stop on an instance that was not found
    missing = sorted(set(swaps) - set(done))
    if missing:
        sys.exit(f"make_bad_clock_def: no component {', '.join(missing)} in {options.source}")
    for name, old in sorted(done.items()):
        print(f"make_bad_clock_def: {name} {old} -> {swaps[name]}")
    print(f"make_bad_clock_def: wrote {options.target}")


if __name__ == "__main__":
    main()
