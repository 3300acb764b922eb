#!/usr/bin/env python3
# ============================================================================
# power_trace.py : sign-off power by unit and by kind
# ============================================================================

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_MW = 0.01

KINDS = ["macro clock pin", "macro other pins", "macro leakage", "macro planning",
         "clock tree", "registers", "combinational", "hold buffers",
         "leakage L", "leakage SL", "leakage R"]

HOLD      = re.compile(r"hold\d+$")
REPEATER  = re.compile(r"^(BUF|INV|HB|CKINV)")
FLAVOUR   = re.compile(r"_ASAP7_75t_(L|SL|R)$")
ACTIVITY  = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CONNECT   = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)


class TraceError(Exception):
    pass


def fail(message):
    raise TraceError(message)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


# ----------------------------------------------------------------------------
# Sign-off report and workload window
# ----------------------------------------------------------------------------

def read_report(folder):
    report = json.loads(read_text(folder / "report.json"))
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{folder / 'report.json'} has no passed power check")
    figures = {name: entry["value"] for name, entry in power.get("figures", {}).items()}
    for name in ("power_mw", "workload_ns", "clock_power_mw", "sequential_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{folder / 'report.json'} gives no figure {name}")
    run = ""
    for item in power.get("items", []):
        if item.get("name") == "total":
            match = re.search(r"on the run (.*)$", item.get("text", ""))
            run = match.group(1) if match else ""
    if not run:
        fail(f"{folder / 'report.json'} names no workload run in its power check")
    window = None
    for note in power.get("notes", []):
        match = re.search(r"activity is counted from (\S+) to (\S+) ns", note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    return {"name": report.get("name", folder.name), "figures": figures, "run": run, "window": window}


def read_run(folder):
    text = read_text(folder / "activity" / "run.log")
    clocks = {port: (float(period), int(edges))
              for port, period, edges in re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", text, re.M)}
    reset = re.search(r"^SIGNOFF reset (\S+) (\S+)$", text, re.M)
    if not clocks or not reset:
        fail(f"{folder / 'activity' / 'run.log'} has no SIGNOFF clock or reset line")
    return {"clocks": clocks, "reset_high_ns": float(reset.group(1)), "length_ns": float(reset.group(2))}


def workload_window(report, run):
    length = report["figures"]["workload_ns"]
    start, end = report["window"] or (0.0, run["length_ns"])
    if abs((end - start) - length) > 0.01:
        fail(f"the window {start:g} to {end:g} ns does not match workload_ns {length:g}")
    period, _ = run["clocks"].get("clk", (None, None))
    if not period:
        fail("the workload run gives no period of clk")
    return {"start_ns": start, "end_ns": end, "length_ns": length, "clk_period_ns": period,
            "clk_cycles": length / period, "whole": report["window"] is None,
            "reset_ns": run["length_ns"] - run["reset_high_ns"], "run": report["run"]}


# ----------------------------------------------------------------------------
# Power, activity and macro views
# ----------------------------------------------------------------------------

def read_instances(path):
    lines = read_text(path).split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path} does not start with the expected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if fields[0] in rows:
            fail(f"{path} line {number} repeats the instance {fields[0]}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number} is not parsed: {line[:80]}")
        if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{path} line {number} is not parsed: {line[:80]}")
        rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    activity = {}
    tail = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        match = ACTIVITY.match(line)
        if match and not tail:
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        elif re.match(r"^(foreach |\s+\S|\}$|$)", line):
            tail = True
        else:
            fail(f"{path} line {number} is not parsed: {line[:80]}")
    if not activity:
        fail(f"{path} annotates no pin")
    return activity


def read_macro_views(folder):
    views = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = read_text(path)
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        clock = re.search(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*\bclock\s*:\s*true\s*;", text)
        if not cell or not clock:
            fail(f"{path} has no cell with a clock pin")
        block = text[clock.start():]
        block = block[:block.find("\n    }")]
        energies = []
        for edge in ("rise_power", "fall_power"):
            values = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", block, re.S)
            if not values:
                fail(f"{path} gives no {edge} on the clock pin {clock.group(1)}")
            numbers = {float(value) for value in values.group(1).split(",")}
            if len(numbers) != 1:
                fail(f"{path} gives a {edge} on {clock.group(1)} that depends on the slew, which is not traced")
            energies.append(numbers.pop())
        views[cell.group(1)] = {"pin": clock.group(1), "rise_pj": energies[0], "fall_pj": energies[1]}
    if not views:
        fail(f"{folder / 'power'} holds no macro view")
    return views


def read_planning(path, masters):
    limits = tomllib.loads(read_text(path))
    given = limits.get("power", {}).get("macro_mw")
    if not isinstance(given, dict):
        fail(f"{path} gives no [power] macro_mw")
    for master in masters:
        if master not in given:
            fail(f"{path} gives no planning value for {master}")
    return given


def read_groups(folder):
    text = read_text(folder / "power" / "clocks.log")
    groups = collections.defaultdict(set)
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[group].add(name)
    clocks = {port: float(period) * 1e9 for port, period, _ in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)}
    if not groups["sequential"] or not groups["clock"] or not clocks:
        fail(f"{folder / 'power' / 'clocks.log'} has no register, clock cell or clock")
    return groups["sequential"] - groups["clock"], groups["clock"], clocks


# ----------------------------------------------------------------------------
# Cell views and netlist
# ----------------------------------------------------------------------------

def read_masters(folder):
    script = read_text(folder / "layout" / "export.tcl")
    listed = re.search(r"set ::so::lefs \[list (.*?)\]\n", script)
    if not listed:
        fail(f"{folder / 'layout' / 'export.tcl'} lists no LEF")
    masters = {}
    for lef in re.findall(r'"([^"]+)"', listed.group(1)):
        text = read_text(Path(lef))
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \S+", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.split("[")[0]] = direction.group(1) if direction else "INPUT"
            masters[name] = {"class": kind.group(1) if kind else "CORE", "pins": pins}
    if not masters:
        fail("no cell read from the LEF files of the layout")
    return masters


def read_netlist(path, masters):
    text = read_text(path)
    header = re.search(r"^module (\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"{path} has no module")
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    body = text[header.end():]
    end = body.rfind("endmodule")
    if end < 0:
        fail(f"{path} has no endmodule")
    for statement in body[:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("wire", "input", "output", "inout"):
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) not in masters:
            fail(f"{path}: statement not parsed: {statement[:80]}")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if CONNECT.sub("", connections).replace(",", "").strip():
            fail(f"{path}: connections of {name} not parsed")
        directions = masters[master]["pins"]
        cells[name] = master
        for pin, nets in CONNECT.findall(connections):
            if pin not in directions:
                fail(f"{path}: {name} connects {pin}, which {master} does not have")
            for net in nets.strip("{}").split(","):
                net = plain(net)
                if not net or re.match(r"^\d+'[bh]", net):
                    continue
                if directions[pin] == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
                    inputs[name].append(net)
    if not cells:
        fail(f"{path} holds no cell")
    outputs = collections.defaultdict(list)
    for net, (name, _) in drivers.items():
        outputs[name].append(net)
    return {"cells": cells, "drivers": drivers, "loads": loads, "inputs": inputs, "outputs": outputs}


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

UNIT_ORDER = ["u_capture", "u_moment_array", "u_accum", "u_window", "u_solver", "u_correction", "u_regs",
              "u_core_reset", "u_axi_reset", "clock tree", "top level", "spares"]


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    # The correction output sits inside the solver and is traced on its own
    if name.startswith("u_solver.u_correction."):
        return "u_correction"
    return name.split(".")[0] if "." in name else None


def gate_name(name):
    return re.sub(r"\.u_icg$", "", name)


def walk_clocks(netlist, masters, registers, clock_ports):
    cells, loads, outputs = netlist["cells"], netlist["loads"], netlist["outputs"]
    parent = {}
    root = {}
    sinks = collections.defaultdict(list)
    reached = {}
    stack = [(port, None, port) for port in clock_ports]
    while stack:
        net, above, port = stack.pop()
        for name, pin in loads.get(net, []):
            master = cells[name]
            if masters[master]["class"] == "BLOCK" or name in registers:
                reached[name] = (above, port)
                continue
            if not (master.startswith("ICG") and pin == "CLK") and not (REPEATER.match(master) and pin == "A"):
                fail(f"the clock net {net} reaches {name}/{pin} ({master}), which is no clock cell")
            if name in parent:
                fail(f"{name} is reached twice from the clock ports")
            parent[name] = above
            root[name] = port
            for net_out in outputs.get(name, []):
                stack.append((net_out, name, port))

    # Each sink's branch: its gate, the macros of its unit, or the ungated clock
    branch_of_sink = {}
    for name, (above, port) in reached.items():
        gate = above
        while gate is not None and not cells[gate].startswith("ICG"):
            gate = parent[gate]
        unit = unit_of(name) or "top level"
        if masters[cells[name]]["class"] == "BLOCK":
            label = "macro branch " + unit
        elif gate is not None:
            label = gate_name(gate)
        else:
            label = port + " ungated"
        branch_of_sink[name] = (label, port)
        cell = above
        while cell is not None:
            sinks[cell].append((label, unit, name))
            cell = parent[cell]

    branch = {}
    cell_unit = {}
    for name in parent:
        labels = {label for label, _, _ in sinks[name]}
        units = {member for _, member, _ in sinks[name]}
        if len(labels) == 1:
            branch[name] = labels.pop()
        elif cells[name].startswith("ICG"):
            branch[name] = gate_name(name)
        else:
            branch[name] = root[name] + " trunk"
        cell_unit[name] = units.pop() if len(units) == 1 else "clock tree"
    return branch, cell_unit, branch_of_sink, sinks


# ----------------------------------------------------------------------------
# Units of cells without a hierarchical name
# ----------------------------------------------------------------------------

def attribute_units(netlist, clock_unit):
    cells, loads, drivers, inputs, outputs = (netlist[key] for key in ("cells", "loads", "drivers", "inputs", "outputs"))
    named = {name: unit_of(name) for name in cells}
    named.update(clock_unit)
    forward = {}

    def reached_from(start):
        # Units of the named cells behind a cell, through unnamed ones
        order = [(start, False)]
        state = {}
        while order:
            name, done = order.pop()
            if name in forward:
                continue
            if done:
                found = collections.Counter()
                for net in outputs.get(name, []):
                    for load, _ in loads.get(net, []):
                        found.update({named[load]: 1} if named[load] else forward[load])
                forward[name] = found
                continue
            if state.get(name) == "open":
                fail(f"a loop of unnamed cells runs through {name}")
            state[name] = "open"
            order.append((name, True))
            for net in outputs.get(name, []):
                for load, _ in loads.get(net, []):
                    if not named[load] and load not in forward:
                        if state.get(load) == "open":
                            fail(f"a loop of unnamed cells runs through {load}")
                        order.append((load, False))
        return forward[start]

    def driven_from(start):
        seen = set()
        found = collections.Counter()
        stack = [start]
        while stack:
            name = stack.pop()
            for net in inputs.get(name, []):
                source = drivers.get(net, (None, None))[0]
                if source is None or source in seen:
                    continue
                seen.add(source)
                if named[source]:
                    found[named[source]] += 1
                else:
                    stack.append(source)
        return found

    units = {}
    for name in cells:
        if named[name]:
            units[name] = named[name]
            continue
        found = reached_from(name) or driven_from(name)
        units[name] = min(found, key=lambda unit: (-found[unit], unit)) if found else "top level"
    return units


# ----------------------------------------------------------------------------
# Trace of one sign-off folder
# ----------------------------------------------------------------------------

def trace(folder, netlist_path, limits_path):
    report = read_report(folder)
    run = read_run(folder)
    window = workload_window(report, run)
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    views = read_macro_views(folder)
    registers, clock_cells, clock_ports = read_groups(folder)
    masters = read_masters(folder)
    netlist = read_netlist(netlist_path or folder / "layout" / "final.v", masters)
    cells = netlist["cells"]
    macros = {name: cells[name] for name in cells if masters[cells[name]]["class"] == "BLOCK"}
    registers = {name for name in registers if name not in macros}

    # Only cells without signal pins (fillers, taps) may be left out of the netlist
    for name, (master, _, _, _) in rows.items():
        if name not in cells and (master not in masters or masters[master]["pins"]):
            fail(f"{name} ({master}) has a power row but is not in the netlist")
    if missing := [name for name in cells if name not in rows]:
        fail(f"{len(missing)} cells of the netlist have no power row, such as {missing[0]}")

    branch, clock_unit, sink_branch, clock_sinks = walk_clocks(netlist, masters, registers, clock_ports)
    if set(branch) != clock_cells:
        extra = sorted(set(branch) - clock_cells)[:3]
        short = sorted(clock_cells - set(branch))[:3]
        fail(f"the clock walk and sign-off's clock cells differ: walk only {extra}, sign-off only {short}")
    units = attribute_units(netlist, clock_unit)

    # Planning values and the total
    planning = read_planning(limits_path, set(macros.values()))
    listed = sum(internal + switching + leakage for _, internal, switching, leakage in rows.values())
    added = sum(planning[master] for master in macros.values())
    signoff_mw = report["figures"]["power_mw"]
    if abs(listed + added - signoff_mw) > TOLERANCE_MW:
        fail(f"instances ({listed:.4f} mW) and planning values ({added:.4f} mW) add up to "
             f"{listed + added:.4f} mW, not sign-off's {signoff_mw:.4f} mW")

    # Shares by unit, kind and detail
    shares = collections.defaultdict(lambda: [0, 0.0])

    def add(unit, kind, detail, milliwatts, count=1):
        shares[(unit, kind, detail)][0] += count
        shares[(unit, kind, detail)][1] += milliwatts

    macro_table = []
    for name, master in sorted(macros.items()):
        _, internal, switching, leakage = rows[name]
        view = views.get(master)
        if not view:
            fail(f"no macro view in {folder / 'power'} holds {master}")
        density, _ = activity.get(f"{name}.{view['pin']}", (None, None))
        access = activity.get(f"{name}.ce_in", (None, None))[1]
        if density is None or access is None:
            fail(f"the activity annotates no {view['pin']} or ce_in on {name}")
        clock_mw = density / 2 * (view["rise_pj"] + view["fall_pj"]) * 1e-9
        if clock_mw > internal + 1e-6:
            fail(f"{name}: the clock pin's {clock_mw:.4f} mW exceed its internal power {internal:.4f} mW")
        unit = units[name]
        add(unit, "macro clock pin", name, clock_mw)
        add(unit, "macro other pins", name, internal - clock_mw + switching, 0)
        add(unit, "macro leakage", name, leakage, 0)
        add(unit, "macro planning", name, planning[master], 0)
        macro_table.append({"instance": name, "master": master, "access": access, "clock_mw": clock_mw,
                            "idle_mw": clock_mw * (1 - access), "other_mw": internal - clock_mw + switching,
                            "leakage_mw": leakage, "planning_mw": planning[master]})

    for name, (master, internal, switching, leakage) in rows.items():
        if name in macros:
            continue
        if name not in cells and not (internal or switching or leakage):
            continue
        if name not in cells:
            kind, detail = "combinational", ""
        elif name in branch:
            kind, detail = "clock tree", branch[name]
        elif name in registers:
            kind, detail = "registers", ""
        elif HOLD.match(name):
            kind, detail = "hold buffers", ""
        else:
            kind, detail = "combinational", ""
        flavour = FLAVOUR.search(master)
        if not flavour:
            fail(f"{name}: no threshold flavour in the cell name {master}")
        unit = units.get(name, "top level")
        add(unit, kind, detail, internal + switching, int(name in cells))
        add(unit, "leakage " + flavour.group(1), "", leakage, 0)

    # Register clocking by branch and unit, and by register name
    def group():
        return {"registers": 0, "edges": 0.0, "toggles": 0.0, "mw": 0.0, "still": 0, "still_mw": 0.0,
                "tree_mw": 0.0, "gate_duty": None, "branches": set()}

    clocking = collections.defaultdict(group)
    named = collections.defaultdict(group)
    stem_of = {}
    for name, (label, port) in sink_branch.items():
        if name in macros:
            continue
        master = cells[name]
        base = activity.get(port, (None, None))[0]
        edges = activity.get(f"{name}.CLK", (None, None))[0]
        if not base or edges is None:
            fail(f"the activity annotates no clock on {name} or on the port {port}")
        toggles = sum(activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
                      for pin, direction in masters[master]["pins"].items() if direction == "OUTPUT")
        _, internal, switching, _ = rows[name]
        stem = re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", name))
        stem_of[name] = stem
        for entry in (clocking[(label, units[name])], named[stem]):
            entry["registers"] += 1
            entry["edges"] += edges / base
            entry["toggles"] += toggles / (edges / 2) if edges else 0.0
            entry["mw"] += internal + switching
            entry["branches"].add(label)
            if toggles == 0:
                entry["still"] += 1
                entry["still_mw"] += internal + switching

    # A branch cell's power is shared among the registers below it
    for name, label in branch.items():
        below = [(unit, stem_of[sink]) for member, unit, sink in clock_sinks[name] if member == label and sink in stem_of]
        _, internal, switching, _ = rows[name]
        for unit, stem in below:
            clocking[(label, unit)]["tree_mw"] += (internal + switching) / len(below)
            named[stem]["tree_mw"] += (internal + switching) / len(below)
    for name in branch:
        if cells[name].startswith("ICG"):
            duty = activity.get(f"{name}.ENA", (None, None))[1]
            if duty is None:
                fail(f"the activity annotates no enable on the clock gate {name}")
            for (label, _), entry in clocking.items():
                if label == branch[name]:
                    entry["gate_duty"] = duty

    # The table's total and sign-off's own split of the clock tree, registers and macros
    by_kind = collections.defaultdict(float)
    for (_, kind, _), (_, milliwatts) in shares.items():
        by_kind[kind] += milliwatts
    if abs(sum(by_kind.values()) - signoff_mw) > TOLERANCE_MW:
        fail(f"the table adds up to {sum(by_kind.values()):.4f} mW, not sign-off's {signoff_mw:.4f} mW")
    checks = {
        "clock tree": (by_kind["clock tree"] + sum(rows[name][3] for name in branch), "clock_power_mw"),
        "registers": (by_kind["registers"] + sum(rows[name][3] for name in registers if name in cells), "sequential_power_mw"),
        "macros": (sum(by_kind[kind] for kind in KINDS if kind.startswith("macro")), "macro_power_mw"),
    }
    for label, (ours, figure) in checks.items():
        if abs(ours - report["figures"][figure]) > TOLERANCE_MW:
            fail(f"the {label} add up to {ours:.4f} mW against sign-off's {figure} of {report['figures'][figure]:.4f}")

    return {"folder": str(folder), "name": report["name"], "window": window, "total_mw": listed + added,
            "signoff_mw": signoff_mw, "shares": dict(shares), "macros": macro_table, "clocking": dict(clocking),
            "named": dict(named)}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def unit_key(unit):
    return (UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER), unit)


def totals(result, field):
    sums = collections.defaultdict(float)
    for (unit, kind, detail), (_, milliwatts) in result["shares"].items():
        key = {"kind": kind, "unit": unit, "branch": detail if kind == "clock tree" else None}[field]
        if key is not None:
            sums[key] += milliwatts
    return sums


def branch_rows(result):
    rows = collections.defaultdict(lambda: [set(), 0, 0.0])
    for (unit, kind, detail), (count, milliwatts) in result["shares"].items():
        if kind == "clock tree":
            rows[detail][0].add(unit)
            rows[detail][1] += count
            rows[detail][2] += milliwatts
    return sorted(rows.items(), key=lambda item: -item[1][2])


def window_text(window):
    cycles = window["reset_ns"] / window["clk_period_ns"]
    if window["whole"]:
        return (f"the whole run, {window['start_ns']:.3f} to {window['end_ns']:.3f} ns: "
                f"{window['clk_cycles']:.0f} cycles of clk at {window['clk_period_ns']:.3f} ns, "
                f"the reset input low in {cycles:.0f} of them")
    return (f"part of the run, {window['start_ns']:.3f} to {window['end_ns']:.3f} ns: "
            f"{window['clk_cycles']:.0f} cycles of clk at {window['clk_period_ns']:.3f} ns "
            f"(the reset input low in {cycles:.0f} cycles of the whole run)")


def share_text(entry):
    count = entry["registers"]
    return count, entry["edges"] / count, entry["toggles"] / count


def write_trace(result, out):
    shares = result["shares"]
    with open(out / "power_trace.tsv", "w") as table:
        table.write("unit\tkind\tdetail\tcells\tmw\n")
        for (unit, kind, detail) in sorted(shares, key=lambda key: (unit_key(key[0]), KINDS.index(key[1]), key[2])):
            count, milliwatts = shares[(unit, kind, detail)]
            table.write(f"{unit}\t{kind}\t{detail}\t{count}\t{milliwatts:.6f}\n")

    with open(out / "macros.tsv", "w") as table:
        table.write("instance\tmaster\taccess_share\tclock_pin_mw\tclock_pin_idle_mw\tother_pins_mw\tleakage_mw\tplanning_mw\n")
        for macro in result["macros"]:
            table.write("\t".join([macro["instance"], macro["master"], f"{macro['access']:.4f}"]
                                  + [f"{macro[key]:.6f}" for key in ("clock_mw", "idle_mw", "other_mw", "leakage_mw", "planning_mw")]) + "\n")

    clocking = sorted(result["clocking"].items(), key=lambda item: -item[1]["mw"] - item[1]["tree_mw"])
    with open(out / "clocking.tsv", "w") as table:
        table.write("branch\tunit\tregisters\tgate_enable_duty\tclocked_share\ttoggles_per_edge\t"
                    "registers_mw\ttree_mw\tstill_registers\tstill_mw\n")
        for (label, unit), entry in clocking:
            count, clocked, toggles = share_text(entry)
            duty = "" if entry["gate_duty"] is None else f"{entry['gate_duty']:.4f}"
            table.write(f"{label}\t{unit}\t{count}\t{duty}\t{clocked:.4f}\t{toggles:.4f}\t{entry['mw']:.6f}\t"
                        f"{entry['tree_mw']:.6f}\t{entry['still']}\t{entry['still_mw']:.6f}\n")

    named = sorted(result["named"].items(), key=lambda item: -item[1]["mw"])
    with open(out / "registers.tsv", "w") as table:
        table.write("register\tbranch\tregisters\tclocked_share\ttoggles_per_edge\tmw\ttree_mw\tstill_registers\tstill_mw\n")
        for stem, entry in named:
            count, clocked, toggles = share_text(entry)
            table.write(f"{stem}\t{' '.join(sorted(entry['branches']))}\t{count}\t{clocked:.4f}\t{toggles:.4f}\t"
                        f"{entry['mw']:.6f}\t{entry['tree_mw']:.6f}\t{entry['still']}\t{entry['still_mw']:.6f}\n")

    lines = [f"Power trace of {result['name']}, from {result['folder']}", "",
             f"Workload {result['window']['run']}", f"  counted over {window_text(result['window'])}",
             f"  {result['total_mw']:.3f} mW traced, sign-off gives {result['signoff_mw']:.3f} mW", "",
             "A cell takes the unit of its name's first level (the correction output apart). A cell named by",
             "synthesis or the flow takes the unit of the named cells that it drives, through other such cells,",
             "the one with most of them, or else of those that drive it. A clock tree cell takes the unit of all",
             "the registers and macros below it, or the clock tree's own row where they lie in several units.", ""]

    lines += ["By kind                          mW"]
    by_kind = totals(result, "kind")
    for kind in KINDS:
        lines.append(f"  {kind:<24} {by_kind.get(kind, 0.0):9.3f}")
    lines += [f"  {'total':<24} {sum(by_kind.values()):9.3f}", ""]

    short = ["clk pin", "pins", "m leak", "plan", "tree", "regs", "comb", "hold", "leak L", "leak SL", "leak R"]
    units = sorted({unit for unit, _, _ in shares}, key=unit_key)
    lines.append("By unit and kind, mW")
    lines.append(f"  {'unit':<16}" + "".join(f"{name:>8}" for name in short) + f"{'total':>9}")
    for unit in units:
        values = [sum(value[1] for (member, kind, _), value in shares.items() if member == unit and kind == each)
                  for each in KINDS]
        lines.append(f"  {unit:<16}" + "".join(f"{value:8.3f}" for value in values) + f"{sum(values):9.3f}")
    lines.append("")

    lines.append(f"{'Clock tree by branch':<44} {'unit':<16} {'cells':>6} {'mW':>8}")
    for label, (members, count, milliwatts) in branch_rows(result):
        unit = members.pop() if len(members) == 1 else "several"
        lines.append(f"  {label:<42} {unit:<16} {count:6d} {milliwatts:8.3f}")
    lines.append("")

    lines.append(f"{'Macros':<44} {'access':>6} {'clock pin':>10} {'no access':>10} {'other':>8} {'leakage':>8} {'planning':>9}")
    for macro in result["macros"]:
        lines.append(f"  {macro['instance']:<42} {macro['access']:6.3f} {macro['clock_mw']:10.3f} {macro['idle_mw']:10.3f}"
                     f" {macro['other_mw']:8.4f} {macro['leakage_mw']:8.3f} {macro['planning_mw']:9.3f}")
    lines.append("")

    lines.append(f"{'Register clocking':<44} {'unit':<16} {'regs':>6} {'enable':>7} {'clocked':>8} {'toggles':>8}"
                 f" {'regs mW':>8} {'tree mW':>8} {'still':>6} {'mW':>6}")
    for (label, unit), entry in clocking:
        count, clocked, toggles = share_text(entry)
        duty = "" if entry["gate_duty"] is None else f"{entry['gate_duty']:.3f}"
        lines.append(f"  {label:<42} {unit:<16} {count:6d} {duty:>7} {clocked:8.3f} {toggles:8.3f}"
                     f" {entry['mw']:8.3f} {entry['tree_mw']:8.3f} {entry['still']:6d} {entry['still_mw']:6.3f}")
    lines.append("")

    lines.append(f"{'Largest registers by name':<60} {'regs':>6} {'clocked':>8} {'toggles':>8} {'regs mW':>8} {'tree mW':>8}")
    for stem, entry in named[:30]:
        count, clocked, toggles = share_text(entry)
        lines.append(f"  {stem:<58} {count:6d} {clocked:8.3f} {toggles:8.3f} {entry['mw']:8.3f} {entry['tree_mw']:8.3f}")
    (out / "power_trace.txt").write_text("\n".join(lines) + "\n")
    return lines


def write_compare(result, reference, out):
    lines = [f"Power of {result['name']} from {result['folder']} against {reference['folder']}",
             f"  window of both: {window_text(result['window'])}", ""]
    rows = []
    for field, title in (("kind", "By kind"), ("unit", "By unit"), ("branch", "Clock tree by branch")):
        ours, theirs = totals(result, field), totals(reference, field)
        if field == "kind":
            names = [kind for kind in KINDS if kind in ours or kind in theirs]
        elif field == "unit":
            names = sorted(set(ours) | set(theirs), key=unit_key)
        else:
            names = sorted(set(ours) | set(theirs), key=lambda name: -max(ours.get(name, 0), theirs.get(name, 0)))
        lines.append(f"{title:<44} {'reference':>10} {'this':>10} {'change':>10}")
        for name in names + ["total"]:
            before = sum(theirs.values()) if name == "total" else theirs.get(name, 0.0)
            after = sum(ours.values()) if name == "total" else ours.get(name, 0.0)
            rows.append((field, name, before, after))
            lines.append(f"  {name:<42} {before:10.3f} {after:10.3f} {after - before:+10.3f}")
        lines.append("")
    ours = {macro["instance"]: macro for macro in result["macros"]}
    theirs = {macro["instance"]: macro for macro in reference["macros"]}
    lines.append(f"{'Macro clock pins':<44} {'reference':>10} {'this':>10} {'change':>10}")
    for name in sorted(set(ours) | set(theirs)):
        before = theirs[name]["clock_mw"] if name in theirs else 0.0
        after = ours[name]["clock_mw"] if name in ours else 0.0
        rows.append(("macro clock pin", name, before, after))
        lines.append(f"  {name:<42} {before:10.3f} {after:10.3f} {after - before:+10.3f}")
    with open(out / "compare.tsv", "w") as table:
        table.write("table\trow\treference_mw\tmw\tchange_mw\n")
        for field, name, before, after in rows:
            table.write(f"{field}\t{name}\t{before:.6f}\t{after:.6f}\t{after - before:.6f}\n")
    (out / "compare.txt").write_text("\n".join(lines) + "\n")
    return lines


def same_window(result, reference):
    ours, theirs = result["window"], reference["window"]
    for key in ("start_ns", "end_ns"):
        if abs(ours[key] - theirs[key]) > ours["clk_period_ns"] / 2:
            fail(f"the two runs are not counted over the same window: {window_text(ours)} against {window_text(theirs)}")
    if ours["run"] != theirs["run"]:
        fail(f"the two folders trace different runs: {ours['run']} against {theirs['run']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="sign-off output folder")
    parser.add_argument("--limits", type=Path, required=True, help="locked limits with the macro planning values")
    parser.add_argument("--netlist", type=Path, help="final netlist, by default the folder's layout/final.v")
    parser.add_argument("--reference", type=Path, help="sign-off output folder to compare against")
    parser.add_argument("--reference-netlist", type=Path)
    parser.add_argument("--reference-limits", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        result = trace(arguments.folder, arguments.netlist, arguments.limits)
        reference = None
        if arguments.reference:
            reference = trace(arguments.reference, arguments.reference_netlist,
                              arguments.reference_limits or arguments.limits)
            same_window(result, reference)
    except TraceError as error:
        print(f"power trace: FAIL: {error}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    print("\n".join(write_trace(result, arguments.out)))
    if reference:
        print("\n".join([""] + write_compare(result, reference, arguments.out)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
