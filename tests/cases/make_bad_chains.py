#!/usr/bin/env python3
# Bad scan chain list and flow settings case
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: make_bad_chains.py GOOD_CHAINS BAD_CHAINS GOOD_CONFIG BAD_CONFIG")
    good_chains, bad_chains, good_config, bad_config = sys.argv[1:]

    # Read the chain list
    print(f"reading {good_chains}")
    with open(good_chains) as handle:
        lines = handle.read().splitlines()
    heads = [index for index, line in enumerate(lines) if line.startswith("chain ")]
    if len(heads) < 2:
        sys.exit(f"{good_chains}: fewer than two chains")

    # Drop a flop from the middle of chain 1, with its length put right
    first, last = heads[1] + 1, (heads[2] if len(heads) > 2 else len(lines))
    middle = (first + last) // 2
    dropped = lines[middle].strip()
    del lines[middle]
    length = re.match(r"^(chain \d+ clock \S+ length )(\d+)$", lines[heads[1]])
    if not length:
        sys.exit(f"{good_chains}: chain 1 has no length line")
    lines[heads[1]] = f"{length.group(1)}{int(length.group(2)) - 1}"

    # Put a synchronizer's second stage ahead of its first
    for index, line in enumerate(lines[:-1]):
        if re.search(r"sync\.stage1_q", line) and re.search(r"sync\.stage2_q", lines[index + 1]):
            lines[index], lines[index + 1] = lines[index + 1], lines[index]
            swapped = line.strip()
            break
    else:
        sys.exit(f"{good_chains}: no first stage followed by its second stage")
    with open(bad_chains, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"dropped {dropped} from chain 1")
    print(f"moved {swapped} behind its second stage")
    print(f"wrote {bad_chains}")

    # Widen the frozen outline in a copy of the flow settings
    with open(good_config) as handle:
        config = handle.read()
    config, count = re.subn(r"^(export DIE_AREA = 0 0 )\S+", r"\g<1>240.00", config, flags=re.M)
    if count != 1:
        sys.exit(f"{good_config}: no DIE_AREA line")
    with open(bad_config, "w") as handle:
        handle.write(config)
    print(f"wrote {bad_config} with a die 240 um wide")


if __name__ == "__main__":
    main()
