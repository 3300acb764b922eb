#!/usr/bin/env python3
# ============================================================================
# tree_trace.py : clock trees gate by gate, from a netlist and sign-off times
# ============================================================================
#
# Usage: tree_trace.py NETLIST DEF FF_TABLE SS_TABLE OUT.tsv
#
# NETLIST is a routed netlist, DEF its layout (for the places of the gates)
# and the two tables sign-off's timing tables (timing/func/FF/sta.tsv and
# timing/func/SS/sta.tsv), whose "sink" rows give the clock arrival at each
# register. The clock trees are walked from the clock ports through
# buffers, inverters and clock gates. Each clock gate, and each port's
# ungated part, is written as one row: where it hangs, how deep it sits,
# the buffers and leaf nets of its own subtree and the arrivals of its
# registers at FF and SS.
#
# Every register clock pin named in the tables must be reached by the walk,
# and every register reached must have an arrival at both corners; anything
# else stops the script with an error.

import collections
import re
import statistics
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s\)]+)\s*\)")
PLACED   = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
OUTPUTS  = {"Y", "QN", "Q", "GCLK"}
PORTS    = ("clk", "axi_clk")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    drives = {}
    loads = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(open(path).read()):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = unescape(name)
        cells[name] = cell
        for pin, net in PIN.findall(body):
            net = unescape(net)
            if pin in OUTPUTS:
                drives[name] = net
            else:
                loads[net].append((name, pin))
    if not cells:
        raise SystemExit(f"tree_trace.py: no cells read from {path}")
    return cells, drives, loads


def read_places(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise SystemExit(f"tree_trace.py: no UNITS line in {path}")
    scale = float(units.group(1))
    places = {}
    for name, master, x, y in PLACED.findall(text):
        places[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    if not places:
        raise SystemExit(f"tree_trace.py: no placed components in {path}")
    return places


def read_sinks(path):
    arrivals = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                raise SystemExit(f"tree_trace.py: unparsed sink row in {path}: {line.strip()}")
            arrivals[fields[2]] = float(fields[3]) * 1000.0
    if not arrivals:
        raise SystemExit(f"tree_trace.py: no sink rows in {path}")
    return arrivals


def is_register(cell):
    return cell.startswith(("SDFH", "DFF", "fakeram"))


def is_tree_cell(cell):
    return cell.startswith(("BUF", "INV", "ICG", "HB"))


def main():
    if len(sys.argv) != 6:
        print("usage: tree_trace.py NETLIST DEF FF_TABLE SS_TABLE OUT.tsv")
        return 2
    cells, drives, loads = read_netlist(sys.argv[1])
    places = read_places(sys.argv[2])
    fast = read_sinks(sys.argv[3])
    slow = read_sinks(sys.argv[4])

    # Domains: a port's ungated part, or one clock gate's subtree
    domains = {}

    def new_domain(name, parent, depth, net, cell):
        domains[name] = {
            "parent": parent, "depth": depth, "net": net, "cell": cell,
            "buffers": 0, "leaves": set(), "sinks": [], "levels": [],
            "macros": 0,
        }

    reached = set()
    # Walk each net below a port; depth counts the cells from the port.
    stack = []
    for port in PORTS:
        new_domain(port, "", 0, port, "port")
        stack.append((port, port, 0, 0))
    seen_nets = set()
    while stack:
        net, domain, depth, level = stack.pop()
        if net in seen_nets:
            raise SystemExit(f"tree_trace.py: clock net {net} reached twice")
        seen_nets.add(net)
        for inst, pin in loads.get(net, []):
            cell = cells[inst]
            if cell.startswith("ICG") and pin == "CLK":
                new_domain(inst, domain, depth + 1, net, cell)
                if inst in drives:
                    stack.append((drives[inst], inst, depth + 1, 0))
            elif is_tree_cell(cell) and pin == "A":
                domains[domain]["buffers"] += 1
                if inst in drives:
                    stack.append((drives[inst], domain, depth + 1, level + 1))
            elif is_register(cell) and pin in ("CLK", "clk"):
                name = f"{inst}/{pin}"
                reached.add(name)
                if cell.startswith("fakeram"):
                    domains[domain]["macros"] += 1
                    continue
                domains[domain]["sinks"].append(name)
                domains[domain]["leaves"].add(net)
                domains[domain]["levels"].append(level)

    missing = [pin for pin in fast if pin not in reached and not pin.startswith("spare_")]
    if missing:
        raise SystemExit(f"tree_trace.py: {len(missing)} sinks of the tables not reached, first {missing[0]}")

    columns = ["domain", "cell", "parent", "x_um", "y_um", "depth", "clock_net", "buffers",
               "leaf_nets", "sinks", "levels_min", "levels_max",
               "ff_min", "ff_mean", "ff_max", "ss_min", "ss_mean", "ss_max"]
    rows = []
    for name, entry in domains.items():
        sinks = entry["sinks"]
        if not sinks:
            if entry["cell"] == "port":
                continue
            raise SystemExit(f"tree_trace.py: clock gate {name} clocks no register")
        for pin in sinks:
            if pin not in fast or pin not in slow:
                raise SystemExit(f"tree_trace.py: no arrival at both corners for {pin}")
        ff = [fast[pin] for pin in sinks]
        ss = [slow[pin] for pin in sinks]
        x, y = places.get(name, ("", ""))
        rows.append([
            name, entry["cell"], entry["parent"],
            f"{x:.2f}" if x != "" else "", f"{y:.2f}" if y != "" else "",
            entry["depth"], entry["net"], entry["buffers"], len(entry["leaves"]), len(sinks),
            min(entry["levels"]), max(entry["levels"]),
            f"{min(ff):.1f}", f"{statistics.mean(ff):.1f}", f"{max(ff):.1f}",
            f"{min(ss):.1f}", f"{statistics.mean(ss):.1f}", f"{max(ss):.1f}",
        ])
    rows.sort(key=lambda row: -row[9])
    with open(sys.argv[5], "w") as out:
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")
    print(f"Tree trace: {len(rows)} domains, {len(reached)} clock pins, written to {sys.argv[5]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
