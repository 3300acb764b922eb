#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a layout netlist
# ============================================================================

import re
import sys

netlist_path, out_path = sys.argv[1], sys.argv[2]
chains = 16

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

with open(netlist_path) as netlist:
    text = netlist.read()

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
instance = re.compile(r"^\s*(\w+)\s+(" + identifier + r")\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
connection = re.compile(r"\.(\w+)\(\s*(" + identifier + r")\s*\)")
assignment = re.compile(r"^\s*assign\s+(" + identifier + r")\s*=\s*(" + identifier + r")\s*;", re.MULTILINE)

cells = {}
loads = {}
for found in instance.finditer(text):
    cell, name, body = found.groups()
    if cell in ("module", "input", "output", "wire"):
        continue
    pins = dict(connection.findall(body))
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))

# An assign joins a port to a net.
ports_on = {}
for port, net in assignment.findall(text):
    ports_on.setdefault(net.strip(), []).append(port.strip())

scan_cell = re.compile(r"^SDFH")
repeater = re.compile(r"^(BUF|INV|CKINV|HB)")
inverter = re.compile(r"^(INV|CKINV)")

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def reached(net):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in ports_on.get(net, []):
            found.append(("port", port, parity))
        if net.startswith("scan_out["):
            found.append(("port", net, parity))
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if scan_cell.match(cell) and pin == "SI":
                found.append(("flop", name, parity))
            elif repeater.match(cell) and pin == "A" and "Y" in pins:
                queue.append((pins["Y"], parity ^ (1 if inverter.match(cell) else 0)))
    return found

lengths = []
inverts = []
on_chain = set()
errors = []
for chain in range(chains):
    net = f"scan_in[{chain}]"
    length = 0
    parity = 0
    while True:
        found = reached(net)
        flops = [entry for entry in found if entry[0] == "flop"]
        ends = [entry for entry in found if entry[0] == "port"]
        if len(flops) == 1 and flops[0][1] not in on_chain:
            kind, name, step = flops[0]
            on_chain.add(name)
            length += 1
            parity ^= step ^ 1
            net = cells[name][1]["QN"]
            continue
        if not flops and ends:
            kind, port, step = ends[0]
            parity ^= step
            if port != f"scan_out[{chain}]":
                errors.append(f"chain {chain} ends at {port}")
            break
        errors.append(f"chain {chain} breaks after {length} flops at net {net}: {found[:4]}")
        break
    lengths.append(length)
    inverts.append(parity)
    print(f"chain {chain:2d}: {length:5d} flops, {'inverted' if parity else 'true'}")

# Spare flops have their clock tied off and stay off the chains.
flops = [name for name, (cell, pins) in cells.items() if scan_cell.match(cell) and not name.startswith("spare_")]
spares = sum(1 for name, (cell, pins) in cells.items() if scan_cell.match(cell) and name.startswith("spare_"))
off_chain = [name for name in flops if name not in on_chain]
print(f"scan flops: {len(flops)}, on chains: {len(on_chain)}, spare flops apart: {spares}")
if off_chain:
    errors.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")

with open(out_path, "w") as out:
    out.write("localparam int CHAINS = %d;\n" % chains)
    out.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
    out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(map(str, inverts)))

if errors:
    for error in errors:
        print("error: " + error)
    sys.exit(1)
