#!/usr/bin/env python3
# ============================================================================
# remove_output_port.py : netlist copy with an output port made internal
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: remove_output_port.py PORT NETLIST COPY")
        return 2
    port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # The port leaves the header and its declaration becomes a wire, so the
    # cells that drove it keep their connections.
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        print("no port %s in %s" % (port, source))
        return 1
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text, count=1)
    if count != 1:
        print("no output declaration of %s in %s" % (port, source))
        return 1

    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
