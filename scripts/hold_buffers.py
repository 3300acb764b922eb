#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : where the hold buffers of a netlist end
# ============================================================================

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s\)]+)\s*\)")
BUS      = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)
HOLD     = re.compile(r"hold\d+$")
OUTPUTS  = {"Y", "QN", "Q", "GCLK", "rd_out"}


def clock_root(net):
    # Leaf nets of a gated tree end in the name of the gated net
    match = re.search(r"(_\d+_)$", net)
    return match.group(1) if match else net.split("_leaf")[0]


def main():
    if len(sys.argv) != 2:
        print("usage: hold_buffers.py NETLIST")
        return 2
    text = open(sys.argv[1]).read()

    cells = {}
    driven = {}
    loads = collections.defaultdict(list)
    pins_of = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.strip()
        cells[name] = cell
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        pins_of[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("rd_out"):
                driven[name] = net
            else:
                loads[net].append((name, pin))
        # A macro's bus pins are written as concatenations of nets
        for pin, nets in BUS.findall(body):
            if pin in OUTPUTS or pin.startswith("rd_out"):
                continue
            for net in nets.split(","):
                net = net.strip()
                if net and not net.startswith("1'b"):
                    loads[net].append((name, pin))
    if not cells:
        print(f"hold_buffers.py: no cells read from {sys.argv[1]}")
        return 1

    holds = [name for name in cells if HOLD.match(name)]
    if not holds:
        print(f"hold_buffers.py: no hold buffers (hold<N>) in {sys.argv[1]}")
        return 1
    driver_of = {net: name for name, net in driven.items()}

    # Endpoints behind a buffer, through any further hold buffers
    def endpoints(net, depth=0):
        found = []
        for name, pin in loads.get(net, []):
            if HOLD.match(name) and depth < 100:
                found += endpoints(driven.get(name, ""), depth + 1)
            else:
                found.append((name, pin))
        return found

    # Launching register in front of a chain of hold buffers
    def launcher(name):
        for _ in range(100):
            net = pins_of[name].get("A", "")
            source = driver_of.get(net)
            if source is None or not HOLD.match(source):
                return source
            name = source
        return None

    # The port behind a chain, through the port's own input buffer, or ""
    def source_port(name):
        source = launcher(name)
        if source is None:
            first = name
            for _ in range(100):
                net = pins_of[first].get("A", "")
                if not HOLD.match(driver_of.get(net, "") or ""):
                    return net
                first = driver_of[net]
            return ""
        if cells.get(source, "").startswith("BUF") and source.startswith("input"):
            net = pins_of[source].get("A", "")
            if net not in driver_of:
                return net
        return ""

    kinds = collections.Counter()
    units = collections.Counter()
    roots = collections.Counter()
    for name in holds:
        ends = endpoints(driven.get(name, ""))
        labels = set()
        port = source_port(name).lstrip("\\")
        for end, pin in ends:
            cell = cells.get(end, "")
            if pin == "SI":
                labels.add("scan input (SI)")
            elif cell.startswith("SDFH") and pin == "D" and port.startswith("sym_"):
                labels.add("tap input (D)")
            elif cell.startswith("SDFH") and pin == "D" and port.startswith("s_axi_"):
                labels.add("AXI input (D)")
            elif cell.startswith("SDFH") and pin == "D":
                labels.add("register data (D)")
            elif cell.startswith("fakeram"):
                labels.add("macro input")
            else:
                labels.add("other logic")
            if cell.startswith("SDFH"):
                units[".".join(end.lstrip("\\").split(".")[:2]).split("[")[0]] += 1
                source = launcher(name)
                if source and cells.get(source, "").startswith("SDFH"):
                    same = clock_root(pins_of[source].get("CLK", "")) == clock_root(pins_of[end].get("CLK", ""))
                    roots["same clock net" if same else "other gated clock net"] += 1
        kinds[" + ".join(sorted(labels)) or "no load"] += 1

    print(f"Hold buffers: {len(holds)}")
    print("By kind of end:")
    for label, count in kinds.most_common():
        print(f"  {count:6d}  {label}")
    print("Register endpoints by unit:")
    for unit, count in units.most_common(12):
        print(f"  {count:6d}  {unit}")
    print("Launching and capturing register clocks:")
    for label, count in roots.most_common():
        print(f"  {count:6d}  {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
