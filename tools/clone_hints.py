#!/usr/bin/env python3
# ============================================================================
# clone_hints.py : eqcheck hints pairing register clones with sources
# ============================================================================

import re
import sys

CLONE = re.compile(r"\s*(SDFH\w+)\s+\\?(\S+_clone\d+)\s+\(")


def main():
    if len(sys.argv) != 3:
        print("usage: clone_hints.py CLONED_NETLIST HINTS")
        return 2
    netlist, hints = sys.argv[1:]

    clones = set()
    with open(netlist) as handle:
        for line in handle:
            match = CLONE.match(line)
            if match:
                clones.add(match.group(2))
    if not clones:
        print(f"clone_hints.py: no register clones in {netlist}")
        return 1

    # Design A holds the clones and design B their sources. Each clone stores
    # what its source stores, so it is mapped onto it.
    lines = ["# register clones and their sources"]
    for index, clone in enumerate(sorted(clones)):
        source = re.sub(r"_clone\d+$", "", clone)
        lines.append(f"word c{index} = A:@q:{clone}")
        lines.append(f"word o{index} = B:@q:{source}")
        lines.append(f"map c{index} = o{index}")
    with open(hints, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(clones)} register clones mapped onto their sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
