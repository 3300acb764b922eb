#!/usr/bin/env python3
# ============================================================================
# integration_notes.py : derivative integration notes from its release build
# ============================================================================

import argparse
import csv
import hashlib
import io
import json
import math
import os
import re
import subprocess
import sys
import textwrap
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import feed_points  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NOTES_TITLE = "Bebhionn-IQE integration notes"

# The block's release 1.1 as its integration notes give it in section 4.
# Its hand-off is not kept in a build folder, so these figures stand in
# unless --block-handoff or --block-crossing name another source.
BLOCK_RUN = "010"
BLOCK_COMMIT = "c7f9b4a"
BLOCK_INSERTION = {
    "clk":     (206.2, 329.2, 130.3, 196.5),
    "axi_clk": (307.2, 325.6, 176.8, 186.7),
}
BLOCK_CROSSING = {
    ("clk", "axi_clk"): (28.1, 484.7),
    ("axi_clk", "clk"): (44.6, 151.0),
}

CORNER_VOLTAGE = {"slow": 0.63, "fast": 0.77}
CLOCKS = ("clk", "axi_clk")
MODES = ("func", "shift")
HANDOFF_READ = ("views.txt", "iqe.lef", "iqe_slow.lib", "iqe_fast.lib", "iqe_func.sdc",
                "iqe_shift.sdc", "pin_order.txt", "iqe.v")


def fail(message):
    sys.exit(f"integration notes: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# ----------------------------------------------------------------------------
# Kit and hand-off abstracts
# ----------------------------------------------------------------------------

def read_lef(path, library):
    """Sites and macros with their class, size and pins."""
    need(path)
    site = macro = pin = None
    properties = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if properties or key == "PROPERTYDEFINITIONS":
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None and site is None:
                if key == "SITE" and len(words) == 2:
                    site = library["sites"].setdefault(words[1], {})
                elif key == "MACRO":
                    macro = library["macros"].setdefault(words[1], {"name": words[1], "pins": {}})
                continue
            if site is not None:
                if key == "SIZE":
                    site["size"] = (float(words[1]), float(words[3]))
                elif key == "END":
                    site = None
                continue
            if pin is not None:
                if key in ("DIRECTION", "USE"):
                    pin[key.lower()] = words[1]
                elif key == "LAYER" and "layer" not in pin:
                    pin["layer"] = words[1]
                elif key == "END" and words[1:] == [pin["name"]]:
                    pin = None
                continue
            if key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = macro["pins"].setdefault(words[1], {"name": words[1]})
            elif key == "END" and words[1:] == [macro["name"]]:
                macro = None
    return library


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)")
COMPONENT = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"- (\S+) .*?\+ DIRECTION (\S+) \+ USE (\S+)")
PIN_SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
SUPPLY_WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( \S+ \S+ \) \( \S+ \S+ \)(?! via)")
ROUTE = re.compile(r"(?:ROUTED|NEW) (\S+)")


def read_def(path, library):
    need(path)
    layout = {"design": None, "units": None, "die": None, "rows": [], "masters": {},
              "macros": [], "pins": [], "supply_pins": {}, "supply_layers": {},
              "signal_layers": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    match = ROW.match(line)
                    if not match:
                        fail(f"{path}: unreadable row: {line.strip()}")
                    layout["rows"].append(match.groups())
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if line.startswith(f"END {section}"):
                section = None
                continue
            if section == "NETS":
                layout["signal_layers"].update(ROUTE.findall(line))
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                read_component(path, text, layout, library)
            elif section == "PINS":
                read_pin(path, text, layout)
            else:
                name = text.split()[1]
                layers = layout["supply_layers"].setdefault(name, {})
                for layer, width, shape in SUPPLY_WIRE.findall(text):
                    if int(width) > 0:
                        layers.setdefault(shape, set()).add(layer)

    if None in (layout["design"], layout["units"], layout["die"]) or not layout["rows"]:
        fail(f"{path}: no design name, units, die area or rows")
    if not layout["masters"] or not layout["pins"] or not layout["signal_layers"]:
        fail(f"{path}: no components, signal pins or routed nets")
    return layout


def read_component(path, text, layout, library):
    match = COMPONENT.match(text)
    if not match:
        fail(f"{path}: unplaced or unreadable component: {text[:80]}")
    name, master, x, y, orient = match.groups()
    layout["masters"][master] = layout["masters"].get(master, 0) + 1
    cell = library["macros"].get(master)
    if cell is not None and cell.get("class", "").startswith("BLOCK"):
        layout["macros"].append((name, master, int(x), int(y), orient))


def read_pin(path, text, layout):
    match = PIN.match(text)
    if not match:
        fail(f"{path}: unreadable pin: {text[:80]}")
    name, direction, use = match.groups()
    shapes = PIN_SHAPE.findall(text)
    if use in ("POWER", "GROUND"):
        layout["supply_pins"][name] = sorted({shape[0] for shape in shapes})
        return
    place = PIN_PLACE.findall(text)
    if len(shapes) != 1 or len(place) != 1 or place[0][2] != "N":
        fail(f"{path}: pin {name} is not one shape placed in orientation N")
    layer, x1, y1, x2, y2 = shapes[0]
    x, y = int(place[0][0]), int(place[0][1])
    layout["pins"].append({"name": name, "direction": direction, "layer": layer,
                           "box": (x + int(x1), y + int(y1), x + int(x2), y + int(y2))})


def layout_figures(layout, library, path):
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    figures = {"width": (x1 - x0) / units, "height": (y1 - y0) / units}

    # Core
    sites = set(row[0] for row in layout["rows"])
    if len(sites) != 1 or "size" not in library["sites"].get(next(iter(sites)), {}):
        fail(f"{path}: rows of sites {sorted(sites)}, which the LEFs do not size")
    site_width, site_height = library["sites"][next(iter(sites))]["size"]
    left = min(int(row[1]) for row in layout["rows"])
    bottom = min(int(row[2]) for row in layout["rows"])
    right = max(int(row[1]) + int(row[3]) * round(site_width * units) for row in layout["rows"])
    top = max(int(row[2]) + int(row[4]) * round(site_height * units) for row in layout["rows"])
    figures["core"] = ((right - left) / units, (top - bottom) / units)
    figures["margins"] = [(left - x0) / units, (bottom - y0) / units, (x1 - right) / units,
                          (y1 - top) / units]
    core_area = figures["core"][0] * figures["core"][1]

    # Cells and utilization
    missing = sorted(master for master in layout["masters"]
                     if "size" not in library["macros"].get(master, {}))
    if missing:
        fail(f"{path}: {len(missing)} masters have no size in the LEFs, such as {missing[0]}")
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    count = {key: 0 for key in area}
    for master, instances in layout["masters"].items():
        cell = library["macros"][master]
        if cell.get("class", "").startswith("BLOCK"):
            kind = "macros"
        elif "WELLTAP" in cell.get("class", "") or master.startswith("TAPCELL"):
            kind = "taps"
        elif master.startswith("FILLER"):
            kind = "fill"
        else:
            kind = "cells"
        width, height = cell["size"]
        area[kind] += instances * width * height
        count[kind] += instances
    figures["cells"] = count["cells"]
    figures["utilization"] = 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core_area

    # Macro columns
    columns = {}
    for _, master, x, _, orient in layout["macros"]:
        width, height = library["macros"][master]["size"]
        across = width if orient in ("N", "S", "FN", "FS") else height
        side = "west" if (x / units + across / 2) < (x0 + x1) / 2 / units else "east"
        entry = columns.setdefault((side, master), [0, x / units])
        entry[0] += 1
        entry[1] = min(entry[1], x / units)
    figures["macro_columns"] = columns

    # Layers
    figures["signal_layers"] = sorted(layout["signal_layers"], key=layer_index)
    supply = {}
    for layers in layout["supply_layers"].values():
        for shape, names in layers.items():
            supply.setdefault(shape, set()).update(names)
    if "STRIPE" not in supply or not layout["supply_pins"]:
        fail(f"{path}: no supply straps or supply pins")
    figures["strap_layers"] = sorted(supply["STRIPE"], key=layer_index)
    figures["rail_layers"] = sorted(supply.get("FOLLOWPIN", ()), key=layer_index)
    return figures


def supply_text(pins):
    by_layers = {}
    for net, layers in sorted(pins.items()):
        by_layers.setdefault(tuple(layers), []).append(f"``{net}``")
    return "; ".join(f"{' and '.join(nets)}, pins on {layer_span(list(layers))}"
                     for layers, nets in by_layers.items())


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        fail(f"layer {layer} is not a metal layer")
    return int(match.group(1))


def layer_span(layers):
    numbers = [layer_index(layer) for layer in layers]
    if numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 2:
        return f"{layers[0]} to {layers[-1]}"
    return " and ".join([", ".join(layers[:-1]), layers[-1]] if len(layers) > 1 else layers)


def pin_edges(layout, path):
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    edges = {}
    for pin in layout["pins"]:
        left, bottom, right, top = pin["box"]
        touching = [edge for edge, test in (("west", left == x0), ("south", bottom == y0),
                                             ("east", right == x1), ("north", top == y1)) if test]
        if len(touching) != 1:
            fail(f"{path}: pin {pin['name']} does not sit on exactly one edge")
        edge = touching[0]
        along = (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2
        edges.setdefault(edge, []).append((along / units, pin))

    result = []
    for edge in ("west", "north", "east", "south"):
        if edge not in edges:
            continue
        pins = sorted(edges[edge], key=lambda item: item[0], reverse=edge in ("west", "east"))
        layers = sorted({pin["layer"] for _, pin in pins}, key=layer_index)
        shapes = sorted({((pin["box"][2] - pin["box"][0]) / units, (pin["box"][3] - pin["box"][1]) / units)
                         for _, pin in pins})
        steps = [abs(second[0] - first[0]) for first, second in zip(pins, pins[1:])]
        result.append({"edge": edge, "count": len(pins), "layers": layers, "shapes": shapes,
                       "first": pins[0], "last": pins[-1],
                       "pitch": (min(steps), max(steps)) if steps else None,
                       "axis": "y" if edge in ("west", "east") else "x"})
    return result


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    with open(need(path)) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: the file ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def body():
        group = {"attributes": {}, "complex": [], "groups": []}
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                words = []
                while tokens[position] != ";":
                    words.append(take())
                take(";")
                group["attributes"][name] = " ".join(words).strip('"')
                continue
            take("(")
            arguments = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    arguments.append(token.strip('"'))
            take(")")
            if tokens[position] == "{":
                take("{")
                child = body()
                take("}")
                child["type"], child["args"] = name, arguments
                group["groups"].append(child)
            else:
                if tokens[position] == ";":
                    take(";")
                group["complex"].append((name, arguments))
        return group

    tokens.append("}")
    top = body()
    if position != len(tokens) - 1 or len(top["groups"]) != 1 or top["groups"][0]["type"] != "library":
        fail(f"{path}: not one library group")
    return top["groups"][0]


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def table_at_zero(path, library, table, where):
    """The first row of a one-dimensional table at zero input transition."""
    templates = {entry["args"][0]: entry for entry in children(library, "lu_table_template")}
    template = templates.get(table["args"][0] if table["args"] else "")
    if template is None or template["attributes"].get("variable_1") != "input_net_transition" \
            or "variable_2" in template["attributes"]:
        fail(f"{path}: {where} is not a table of input transition alone")
    complex_values = dict(table["complex"])
    index = complex_values.get("index_1") or dict(template["complex"]).get("index_1")
    values = complex_values.get("values")
    if not index or not values:
        fail(f"{path}: {where} has no index or values")
    index = [number(value, where) for value in ",".join(index).split(",")]
    values = [number(value, where) for value in ",".join(values).split(",")]
    if 0.0 not in index or len(index) != len(values):
        fail(f"{path}: {where} has no value at zero input transition")
    return values[index.index(0.0)]


def read_insertion(path, corner):
    """Shortest and longest clock tree path of each clock pin."""
    library = parse_liberty(path)
    if library["attributes"].get("time_unit") != "1ps":
        fail(f"{path}: time unit {library['attributes'].get('time_unit')}, not 1ps")
    voltage = number(library["attributes"].get("nom_voltage", ""), f"{path} nom_voltage")
    if abs(voltage - CORNER_VOLTAGE[corner]) > 1e-6:
        fail(f"{path}: nominal voltage {voltage} V, not the {corner} corner's {CORNER_VOLTAGE[corner]} V")
    cells = children(library, "cell")
    if [cell["args"] for cell in cells] != [["iqe"]]:
        fail(f"{path}: cells {[cell['args'] for cell in cells]}, not the one cell iqe")
    insertion = {}
    for pin in children(cells[0], "pin"):
        if pin["attributes"].get("clock") != "true":
            continue
        name = pin["args"][0]
        paths = {}
        for timing in children(pin, "timing"):
            kind = timing["attributes"].get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                rise = children(timing, "cell_rise")
                if len(rise) != 1:
                    fail(f"{path}: {name} {kind} has no rising table")
                paths[kind] = table_at_zero(path, library, rise[0], f"{name} {kind}")
        if len(paths) != 2:
            fail(f"{path}: clock pin {name} lacks a shortest or longest clock tree path")
        insertion[name] = (paths["min_clock_tree_path"], paths["max_clock_tree_path"])
    if sorted(insertion) != sorted(CLOCKS):
        fail(f"{path}: clock pins {sorted(insertion)}, not {sorted(CLOCKS)}")
    return insertion


def handoff_insertion(folder):
    slow = read_insertion(os.path.join(folder, "iqe_slow.lib"), "slow")
    fast = read_insertion(os.path.join(folder, "iqe_fast.lib"), "fast")
    return {clock: slow[clock] + fast[clock] for clock in CLOCKS}


# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

def read_views(folder):
    path = need(os.path.join(folder, "views.txt"))
    entries = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                entries[words[0]] = words[1].strip() if len(words) > 1 else ""
    outline = re.fullmatch(r"(\d+\.\d+) x (\d+\.\d+) um", entries.get("outline", ""))
    if not outline or not entries.get("lanes", "").isdigit() or "module" not in entries \
            or "block" not in entries:
        fail(f"{path}: no module, block, lanes or outline line")
    entries["size"] = (float(outline.group(1)), float(outline.group(2)))
    return entries


def check_checksums(folder):
    path = need(os.path.join(folder, "checksums.sha256"))
    listed = {}
    with open(path) as handle:
        for line in handle:
            digest, name = line.split()
            listed[name] = digest
    for name in HANDOFF_READ:
        if name not in listed:
            fail(f"{path} has no sum of {name}")
        if sha256(need(os.path.join(folder, name))) != listed[name]:
            fail(f"{os.path.join(folder, name)} has changed since the hand-off check summed it")


def module_names(folder, layout):
    names = {"DEF": [layout["design"]]}
    library = read_lef(os.path.join(folder, "iqe.lef"), {"sites": {}, "macros": {}})
    names["abstract"] = sorted(library["macros"])
    for corner in ("slow", "fast"):
        path = os.path.join(folder, f"iqe_{corner}.lib")
        with open(need(path)) as handle:
            names[f"{corner} Liberty"] = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', handle.read(), re.M)
    with open(need(os.path.join(folder, "iqe.v"))) as handle:
        modules = [line.split()[1].split("(")[0] for line in handle if line.startswith("module ")]
    names["netlist"] = [name for name in modules if name == "iqe"]
    for view, found in names.items():
        if found != ["iqe"]:
            fail(f"the {view} of {folder} names {found}, not the one module iqe")
    return library["macros"]["iqe"]


def check_abstract(abstract, layout, figures, folder):
    if abstract.get("size") is None or any(abs(first - second) > 5e-4 for first, second in
                                           zip(abstract["size"], (figures["width"], figures["height"]))):
        fail(f"{folder}/iqe.lef: size {abstract.get('size')}, not the DEF's outline")
    signal = {name: pin for name, pin in abstract["pins"].items() if pin.get("use") == "SIGNAL"}
    placed = {pin["name"]: pin["layer"] for pin in layout["pins"]}
    if {name: pin.get("layer") for name, pin in signal.items()} != placed:
        fail(f"{folder}/iqe.lef: signal pins or their layers differ from the DEF's")


def read_check_log(folder):
    path = need(os.path.join(folder, "work", "check.log"))
    with open(path) as handle:
        lines = handle.read().splitlines()
    abstract = [line for line in lines if line.startswith("Abstract:")]
    ratio = [re.match(r"Liberty: (\d+) clock-to-output arcs, fast at ([\d.]+) to ([\d.]+) of slow", line)
             for line in lines]
    ratio = [match for match in ratio if match]
    if "PASS: hand-off" not in lines or len(abstract) != 1 or len(ratio) != 1:
        fail(f"{path}: no PASS line, abstract line or clock-to-output ratio")
    return abstract[0], ratio[0].groups()


def read_reference_pins(folder):
    pins = {}
    for mode in MODES:
        path = need(os.path.join(folder, "work", f"reference_pins_{mode}.tsv"))
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                try:
                    key = (row["mode"], row["clock"])
                    entry = pins.setdefault(key, {"pin": row["pin"]})
                    if entry["pin"] != row["pin"]:
                        fail(f"{path}: two reference pins of {row['clock']}")
                    entry[row["corner"]] = (number(row["arrival_ps"], path), number(row["mean_ps"], path))
                except KeyError as missing:
                    fail(f"{path}: no column {missing}")
        for clock in CLOCKS:
            if set(pins.get((mode, clock), {})) != {"pin", "SS", "FF"}:
                fail(f"{path}: {clock} lacks its pin or an arrival at SS or FF")

        log = need(os.path.join(folder, "work", f"handoff_sdc_{mode}.log"))
        with open(log) as handle:
            spread = dict(re.findall(r"^Reference: (\S+) \S+, early and late arrivals within ([\d.]+) ps",
                                     handle.read(), re.M))
        for clock in CLOCKS:
            if clock not in spread:
                fail(f"{log}: no spread of the {clock} reference pin")
            pins[(mode, clock)]["spread"] = float(spread[clock])
    return pins


BUDGET = re.compile(r"^(set_input_delay|set_output_delay)\s+-clock (\S+) -reference_pin "
                    r"\[get_pins \{([^}]*)\}\] -(max|min) (\S+) \[get_ports (.*)\]\s*$")


def read_budgets(folder, reference):
    budgets, periods = {}, {}
    for mode in MODES:
        path = need(os.path.join(folder, f"iqe_{mode}.sdc"))
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not any("times in ps" in line for line in lines[:3]):
            fail(f"{path}: the title does not give times in ps")
        for line in lines:
            clock = re.match(r"create_clock -name (\S+)\s+-period (\S+)", line)
            if clock and mode == "func":
                periods[clock.group(1)] = number(clock.group(2), path)
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = BUDGET.match(line)
            if not match:
                fail(f"{path}: a port budget without a reference pin: {line[:80]}")
            command, clock_name, pin, bound, value, ports = match.groups()
            if reference.get((mode, clock_name), {}).get("pin") != pin:
                fail(f"{path}: {clock_name} budgets count from {pin}, not the reference pin of the work folder")
            direction = "input" if command == "set_input_delay" else "output"
            key = (port_text(ports, path), direction, clock_name)
            budgets.setdefault(key, {}).setdefault(mode, {})[bound] = number(value, path)
    if sorted(periods) != sorted(CLOCKS) or not budgets:
        fail(f"{folder}: no clock periods or port budgets in the hand-off constraints")
    for key, modes in budgets.items():
        for mode, bounds in modes.items():
            if set(bounds) != {"max", "min"}:
                fail(f"iqe_{mode}.sdc: {key[0]} lacks a max or min budget")
    return budgets, periods


def port_text(ports, path):
    braces = re.fullmatch(r"\{([^}]*)\}", ports.strip())
    if not braces:
        pattern = re.fullmatch(r'(\S+) -filter "direction == (input|output)"', ports.strip())
        if not pattern:
            fail(f"{path}: unread port list {ports}")
        return f"``{pattern.group(1)}`` {pattern.group(2)}s"
    buses, order = {}, []
    for name in braces.group(1).split():
        match = re.fullmatch(r"(\w+)\[(\d+|\*)\]", name)
        base, bit = (match.group(1), match.group(2)) if match else (name, None)
        if base not in buses:
            order.append(base)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base in order:
        bits = buses[base]
        if bits == [None] or bits == ["*"]:
            parts.append(f"``{base}``")
            continue
        numbers = sorted(int(bit) for bit in bits)
        if numbers != list(range(numbers[0], numbers[-1] + 1)):
            fail(f"{path}: {base} bits are not one range")
        span = f"[{numbers[-1]}:{numbers[0]}]" if len(numbers) > 1 else f"[{numbers[0]}]"
        parts.append(f"``{base}{span}``")
    return ", ".join(parts)


TIMING_ROW = re.compile(r"^(func|shift)\s+(SS|FF)\s+(\d+)\s+(\d+)\s+([+-]\d+\.\d+) ps (?:(\S+) (setup|hold)|-)"
                        r"\s+([+-]\d+\.\d+) ps (?:(\S+) (setup|hold)|-)\s*$")


def read_timing_log(folder):
    path = need(os.path.join(folder, "work", "timing.log"))
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = [line for line in lines if line.startswith("mode ")]
    result = [line for line in lines if re.match(r"^(PASS|FAIL): hand-off timing", line)]
    if len(header) != 1 or len(result) != 1:
        fail(f"{path}: no table header or result line")
    plain_first = header[0].index("without CRPR") < header[0].index("with CRPR")
    rows = []
    for line in lines:
        match = TIMING_ROW.match(line)
        if not match:
            continue
        mode, corner, ports, untimed, first, first_port, first_check, second, second_port, second_check = \
            match.groups()
        cells = [(float(first), first_port, first_check), (float(second), second_port, second_check)]
        plain, crpr = cells if plain_first else cells[::-1]
        rows.append({"mode": mode, "corner": corner, "ports": int(ports), "untimed": int(untimed),
                     "plain": plain, "crpr": crpr})
    if sorted((row["mode"], row["corner"]) for row in rows) != sorted((mode, corner) for mode in MODES
                                                                     for corner in ("SS", "FF")):
        fail(f"{path}: the table lacks a mode or corner")
    return rows, result[0]


# ----------------------------------------------------------------------------
# Checks folder and chain lists
# ----------------------------------------------------------------------------

CROSSING = re.compile(r"^Crossing: (\S+) to (\S+), hold at FF (-?[\d.]+) ps, setup at SS (-?[\d.]+) ps$", re.M)


def read_crossing(path):
    with open(need(path)) as handle:
        found = CROSSING.findall(handle.read())
    crossing = {(launch, capture): (float(hold), float(setup)) for launch, capture, hold, setup in found}
    if sorted(crossing) != sorted(BLOCK_CROSSING) or len(found) != 2:
        fail(f"{path}: not one crossing line in each direction between clk and axi_clk")
    return crossing


def read_chains(layout_folder, scan_log):
    tree = os.path.join(layout_folder, "4_1_chains.tsv")
    stitch = os.path.join(layout_folder, "3_3_chains.tsv")
    domains = {}
    with open(need(stitch), newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if "flop" not in row or "clock" not in row:
                fail(f"{stitch}: no flop or clock column")
            domains[row["flop"]] = row["clock"]

    chains, same_leaf, links = {}, 0, 0
    with open(need(tree), newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not {"chain", "position", "flop", "clock_net"} <= set(rows[0]):
        fail(f"{tree}: no chain, position, flop or clock_net column")
    for row in rows:
        chain = chains.setdefault(int(row["chain"]), [])
        chain.append((int(row["position"]), row["flop"], row["clock_net"]))
    result = []
    for index in sorted(chains):
        flops = sorted(chains[index])
        if [flop[0] for flop in flops] != list(range(len(flops))):
            fail(f"{tree}: chain {index} has gaps in its positions")
        clocks = {domains.get(flop[1]) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            fail(f"{tree}: chain {index} has flops of clocks {sorted(map(str, clocks))} in {stitch}")
        links += len(flops) - 1
        same_leaf += sum(first[2] == second[2] for first, second in zip(flops, flops[1:]))
        result.append({"chain": index, "clock": clocks.pop(), "length": len(flops)})
    if [chain["chain"] for chain in result] != list(range(len(result))):
        fail(f"{tree}: the chains are not numbered from 0 without gaps")

    with open(need(scan_log)) as handle:
        routed = {int(chain): (int(length), polarity) for chain, length, polarity in
                  re.findall(r"^chain\s+(\d+):\s+(\d+) flops, (inverted|true)$", handle.read(), re.M)}
    for chain in result:
        if chain["chain"] not in routed or routed[chain["chain"]][0] != chain["length"]:
            fail(f"{scan_log}: chain {chain['chain']} is not {chain['length']} flops long, "
                 "as the tree stage's list gives it")
        chain["inverted"] = routed[chain["chain"]][1] == "inverted"
    if len(routed) != len(result):
        fail(f"{scan_log}: {len(routed)} chains, {len(result)} in {tree}")
    return result, same_leaf, links


def read_stage_report(layout_folder):
    path = need(os.path.join(layout_folder, "reports", "6_1_eco.rpt"))
    with open(path) as handle:
        found = dict(((corner, check), float(slack)) for corner, check, slack in
                     re.findall(r"^(slow|fast)\s+(setup|hold)\s+worst slack\s+(-?[\d.]+) ps$",
                                handle.read(), re.M))
    if ("slow", "setup") not in found or ("fast", "hold") not in found:
        fail(f"{path}: no worst setup slack at slow or hold slack at fast")
    drc = need(os.path.join(layout_folder, "reports", "6_1_route_drc.rpt"))
    with open(drc) as handle:
        markers = len(re.findall(r"^violation type:", handle.read(), re.M))
    return found, markers


def check_feed_points(path, block):
    """Feed points on the DEF's M9 straps, held to the sign-off configuration."""
    die, straps = feed_points.read_straps(path, "M9")
    half = 25.0
    columns = feed_points.lattice(die[0], die[2], half)
    rows = feed_points.lattice(die[1], die[3], half)
    points = {}
    for net, parity in (("VDD", 0), ("VSS", 1)):
        if not straps.get(net):
            fail(f"{path}: no M9 straps of {net}")
        points[net] = [tuple(round(value, 3) for value in feed_points.nearest_point(straps[net], x, y))
                       for row, y in enumerate(rows) for column, x in enumerate(columns)
                       if row % 2 == parity and column % 2 == parity]
    config = need(os.path.join(ROOT, "signoff", f"{block}.toml"))
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net, found in points.items():
        listed = [(round(point[1], 3), round(point[2], 3)) for point in sources.get(net, [])]
        if sorted(listed) != sorted(found):
            fail(f"{config}: the {net} feed points differ from those of the M9 straps in {path}")
    lines = {net: len({round((box[0] + box[2]) / 2, 3) for box in straps[net]}) for net in points}
    full = all(min(box[1], box[3]) <= die[1] + 1e-3 and max(box[1], box[3]) >= die[3] - 1e-3
               for net in points for box in straps[net])
    return points, (lines, full)


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def read_signoff(path, def_path, block):
    with open(need(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    if report.get("name") != block or report.get("top") != "iqe":
        fail(f"{path}: a report of {report.get('name')}, not of {block}")
    digests = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("/final.def")]
    layout_digest = sha256(def_path)
    if len(digests) != 1:
        fail(f"{path}: no final.def among the inputs")
    if digests[0] != layout_digest:
        fail(f"{path} was taken on another final.def (SHA-256 {digests[0][:12]}), "
             f"not on {def_path} ({layout_digest[:12]})")

    figures = report.get("figures", {})
    wanted = ("power_mw", "macro_power_mw", "clock_power_mw", "clock_skew_ns", "clock_latency_ns")
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {missing[0]}")
    result = {name: float(figures[name]) for name in wanted}

    checks = report.get("checks", {})
    total = [item["text"] for item in checks.get("power", {}).get("items", []) if item.get("name") == "total"]
    corner = re.search(r"corner (\w+)", total[0]) if total else None
    if not corner:
        fail(f"{path}: the power check names no corner")
    result["power_corner"] = corner.group(1)
    for rail in ("VDD", "VSS"):
        items = [item for item in checks.get("ir", {}).get("items", []) if item.get("name") == f"drop/{rail}"]
        drop = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", items[0]["text"]) if items else None
        if not drop:
            fail(f"{path}: no static drop of {rail}")
        result[rail] = tuple(float(value) for value in drop.groups()) + (items[0].get("status"),)
    result["digest"] = layout_digest
    return result


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def paragraph(out, text):
    out.write(textwrap.fill(" ".join(text.split()), width=76, break_on_hyphens=False) + "\n\n")


def heading(out, title, mark):
    out.write(f"{title}\n{mark * len(title)}\n\n")


def table(out, header, rows, widths):
    out.write(f".. list-table::\n   :header-rows: 1\n   :widths: {' '.join(map(str, widths))}\n\n")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            if not cell:
                out.write(lead + "\n")
                continue
            lines = textwrap.wrap(" ".join(str(cell).split()), width=70, break_on_hyphens=False)
            out.write(f"{lead} {lines[0]}\n")
            for line in lines[1:]:
                out.write(f"       {line}\n")
    out.write("\n")


def ps(value):
    return f"{value:.1f} ps"


def signed(value):
    text = f"{value:+.1f}"
    return f"{'+0.0' if text == '-0.0' else text} ps"


def chain_groups(chains):
    groups = []
    for chain in chains:
        key = (chain["clock"], chain["length"], chain["inverted"])
        if groups and groups[-1][0] == key and groups[-1][2] == chain["chain"] - 1:
            groups[-1][2] = chain["chain"]
        else:
            groups.append([key, chain["chain"], chain["chain"]])
    return groups


def arrival_limit(slack):
    return f"at most {math.floor(slack)} ps" if slack >= 0 else f"not at all (hold misses by {-slack:.1f} ps)"


def write_document(out, notes):
    args, figures, source = notes["args"], notes["figures"], notes["source"]
    rule = "=" * 76
    out.write(f".. {rule}\n.. {os.path.basename(args.output)} : integration notes of the derivative "
              f"{notes['views']['block']}\n.. {rule}\n")
    out.write(".. Generated by scripts/integration_notes.py through 'make integration-notes'.\n")
    out.write(".. Do not edit by hand.\n\n")
    title = f"{NOTES_TITLE}, {notes['views']['block']}"
    out.write(f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n\n")

    paragraph(out,
        f"``{notes['views']['block']}`` is the derivative of the block ``iqe`` built from the same RTL "
        f"with ``LANES`` = {notes['views']['lanes']} and hardened with its own outline. These notes are "
        "generated by ``scripts/integration_notes.py`` through ``make integration-notes`` from the "
        f"release database ({source}). The text of the {NOTES_TITLE} holds for the derivative except "
        "for what is listed below, under the same section numbers. A figure of those notes that is not "
        "restated here, such as the macro clock advance of section 4 or the reset slacks of section 5, "
        f"was measured on ``iqe`` alone and does not describe ``{notes['views']['block']}``. Every "
        f"figure below comes from that database ({source}) unless it names another source.")

    # 1 Block
    heading(out, "1 Block", "=")
    paragraph(out, f"The main figures of the derivative are listed below ({source}).")
    width, height = figures["width"], figures["height"]
    margins = figures["margins"]
    margin_text = (f"{margins[0]:.2f} µm inside the outline on every side"
                   if max(margins) - min(margins) < 5e-4 else
                   "inside the outline by " + ", ".join(f"{edge} {value:.3f} µm" for edge, value in
                                                        zip(("west", "south", "east", "north"), margins)))
    macro_text = ", ".join(f"{count} ``{master}`` in the {side} column (west edge at x = {x:.3f} µm)"
                           for (side, master), (count, x) in sorted(figures["macro_columns"].items(),
                                                                    key=lambda item: (item[0][0] != "west",
                                                                                      item[0][1])))
    stage, markers = notes["stage"], notes["markers"]
    rows = [
        ("Module", f"``iqe`` with ``LANES`` = {notes['views']['lanes']}, built and signed off as "
                   f"``{notes['views']['block']}``"),
        ("Outline", f"{width:.3f} by {height:.3f} µm (north edge by west edge), "
                    f"{width * height:,.1f} µm², west edge {height / width:.2f} times the north edge"),
        ("Core", f"{figures['core'][0]:.3f} by {figures['core'][1]:.3f} µm, {margin_text}"),
        ("Macros", macro_text),
        ("Standard cells", f"{figures['cells']:,} in the routed database without fill and taps, "
                           f"{figures['utilization']:.2f} % utilization (cells, taps and macros over the core)"),
        ("Layers kept by the block", f"Signals on {layer_span(figures['signal_layers'])}, supply straps on "
                                     f"{layer_span(figures['strap_layers'])}"
                                     + (f", rails on {layer_span(figures['rail_layers'])}"
                                        if figures["rail_layers"] else "")),
        ("Supplies", supply_text(notes["supply_pins"])),
        ("Clocks", ", ".join(f"``{clock}`` at {notes['periods'][clock]:,.0f} ps" for clock in CLOCKS)),
        ("Worst slack of the final database in the flow", f"setup {signed(stage[('slow', 'setup')])} at SS, "
                                                          f"hold {signed(stage[('fast', 'hold')])} at FF"),
        ("Router markers after the ECO stage", f"{markers}"),
    ]
    table(out, ["Item", "Value"], [list(row) for row in rows], [34, 66])

    paragraph(out,
        "The hand-off views of the block and of the derivative both carry the module name ``iqe``: "
        "the design of the DEF, the macro of the abstract, the cell of both Liberty views and the top "
        "module of the netlist. Only one of the two sets can therefore sit in a library unless the other "
        "is renamed. The file ``views.txt`` of each set states its ``LANES`` and outline (section 8.1), "
        "and the chip's flow should check it before it takes the views.")

    # 3 Pins
    heading(out, "3 Pins", "=")
    heading(out, "3.1 Edges", "-")
    paragraph(out,
        f"The signal pins of the final DEF ({source}) are listed below by edge. Positions are pin "
        "centres, counted from the lower left corner of the outline. The west edge runs from north to "
        "south and the south edge from west to east, as for the block.")
    rows = []
    for edge in notes["edges"]:
        axis = edge["axis"]
        first_position, first_pin = edge["first"]
        last_position, last_pin = edge["last"]
        pitch = edge["pitch"]
        rows.append([edge["edge"].capitalize(), f"{edge['count']}", ", ".join(edge["layers"]),
                     f"``{first_pin['name']}`` at {axis} = {first_position:.3f} µm",
                     f"``{last_pin['name']}`` at {axis} = {last_position:.3f} µm",
                     ", ".join(([f"{pitch[0]:.2f} to {pitch[1]:.2f} µm"] if pitch else []) +
                               [" or ".join(f"{shape[0]:.3f} by {shape[1]:.3f} µm" for shape in edge["shapes"])])])
    table(out, ["Edge", "Pins", "Layer", "First pin", "Last pin", "Pitch and shape"], rows,
          [10, 8, 8, 26, 26, 22])

    heading(out, "3.2 Order", "-")
    paragraph(out,
        "The pin-order file handed off with the views is the block's own, byte for byte (SHA-256 "
        f"{notes['pin_order_digest'][:12]}), so the order of section 3.2 of the block's notes holds. "
        f"The hand-off check found the abstract's pins in that order ({source}):")
    out.write(f"::\n\n    {notes['abstract_line']}\n\n")

    # 4 Clocks
    heading(out, "4 Clocks", "=")
    paragraph(out,
        "The Liberty views give the insertion delay of each clock pin as clock tree paths, listed below "
        f"for a rising edge at zero input transition ({source}).")
    header = ["Clock pin", "SS, shortest", "SS, longest", "FF, shortest", "FF, longest"]
    table(out, header, [[f"``{clock}``"] + [ps(value) for value in notes["insertion"][clock]]
                        for clock in CLOCKS], [28, 18, 18, 18, 18])
    block_insertion, insertion_source = notes["block_insertion"]
    paragraph(out,
        f"Against the block's views ({insertion_source}) the insertion delays change as listed below, "
        f"the derivative's figure less the block's. A top level that balances its clock to the block's "
        f"insertion delay must use the derivative's own figures for ``{notes['views']['block']}``.")
    table(out, header, [[f"``{clock}``"] + [signed(mine - theirs) for mine, theirs in
                                             zip(notes["insertion"][clock], block_insertion[clock])]
                        for clock in CLOCKS], [28, 18, 18, 18, 18])

    crossing = notes["crossing"]
    block_crossing, crossing_source = notes["block_crossing"]
    paragraph(out,
        "The crossing-window check times the final database with the block's own constraints and the "
        "extraction of the routed database. Its worst crossing slacks are listed below, for the "
        f"derivative ({source}) and for the block ({crossing_source}).")
    rows = []
    for direction in BLOCK_CROSSING:
        launch, capture = direction
        rows.append([f"``{launch}`` to ``{capture}``", ps(crossing[direction][0]), ps(crossing[direction][1]),
                     ps(block_crossing[direction][0]), ps(block_crossing[direction][1])])
    table(out, ["Crossing", "Hold at FF", "Setup at SS", "Block, hold at FF", "Block, setup at SS"], rows,
          [28, 18, 18, 18, 18])
    paragraph(out,
        f"``axi_clk`` may therefore arrive {arrival_limit(crossing[('clk', 'axi_clk')][0])} after ``clk`` "
        f"and {arrival_limit(crossing[('axi_clk', 'clk')][0])} before it (for the block, "
        f"{math.floor(block_crossing[('clk', 'axi_clk')][0])} ps and "
        f"{math.floor(block_crossing[('axi_clk', 'clk')][0])} ps).")
    signoff = notes["signoff"]
    if signoff:
        paragraph(out,
            f"Sign-off of the same final DEF measures a clock skew of "
            f"{signoff['clock_skew_ns'] * 1000:.1f} ps and a clock latency of "
            f"{signoff['clock_latency_ns'] * 1000:.1f} ps at SS ({source}).")

    # 6 Port budgets
    heading(out, "6 Port budgets", "=")
    paragraph(out,
        f"The hand-off constraints set the port budgets below ({source}), each counted from the "
        "reference pin of its clock (section 8.2).")
    rows = []
    for (ports, direction, clock), modes in notes["budgets"].items():
        cells = []
        for mode in MODES:
            bounds = modes.get(mode)
            cells.append(f"{bounds['max']:,.0f} ps, {bounds['min']:,.0f} ps" if bounds else "")
        rows.append([ports, direction, f"``{clock}``"] + cells)
    table(out, ["Ports", "Direction", "Clock", "``func``, max and min", "``shift``, max and min"], rows,
          [36, 12, 12, 20, 20])

    # 7 Power
    heading(out, "7 Power", "=")
    paragraph(out,
        "The feed points of the derivative lie on its own M9 straps, 50 µm apart on each rail with the "
        f"rails interleaved, as for the block. The points of the final DEF ({source}) are listed below "
        "in µm from the lower left corner of the outline, and the sign-off configuration of "
        f"``{notes['views']['block']}`` feeds the same points.")
    rows = []
    for net in ("VDD", "VSS"):
        points = notes["feed_points"][net]
        xs = sorted({point[0] for point in points})
        ys = sorted({point[1] for point in points})
        if len(xs) * len(ys) != len(points):
            fail(f"the {net} feed points are not a grid")
        rows.append([f"``{net}``", f"{len(points)}", ", ".join(f"{x:.3f}" for x in xs),
                     ", ".join(f"{y:.3f}" for y in ys)])
    table(out, ["Rail", "Points", "x", "y"], rows, [12, 12, 38, 38])
    straps, full = notes["straps"]
    paragraph(out,
        f"The M9 straps hold {straps['VDD']} ``VDD`` and {straps['VSS']} ``VSS`` lines"
        f"{' over the full height' if full else ''} ({source}).")
    if signoff:
        corner = signoff["power_corner"]
        other = signoff["power_mw"] - signoff["macro_power_mw"]
        paragraph(out,
            f"Sign-off of the same final DEF (SHA-256 {signoff['digest'][:12]}) gives the figures below "
            f"({source}). They rest on the macros' planning powers and are estimates.")
        rows = [
            (f"Power at {corner}, workload", f"{signoff['power_mw']:.2f} mW"),
            ("SRAM macros, same workload", f"{signoff['macro_power_mw']:.2f} mW"),
            ("Cells other than the SRAM macros, same workload", f"{other:.2f} mW"),
            ("Clock network, part of the line above", f"{signoff['clock_power_mw']:.2f} mW"),
        ]
        for rail in ("VDD", "VSS"):
            percent, limit, millivolt, status = signoff[rail]
            verdict = "within" if status == "pass" else "over"
            rows.append((f"Static drop, ``{rail}``",
                         f"{percent:.2f} % ({millivolt:.1f} mV), {verdict} the limit of {limit:g} %"))
        table(out, ["Figure", "Value"], [list(row) for row in rows], [50, 50])
    else:
        paragraph(out,
            "No sign-off report of this final DEF was given, so the derivative's power, static drop and "
            "clock skew are not stated here, and the block's figures in section 7 do not apply to it.")

    # 8 Hand-off views
    heading(out, "8 Hand-off views", "=")
    heading(out, "8.1 Files", "-")
    views = notes["views"]
    paragraph(out,
        f"The derivative's views have the block's file names and are built into its own hand-off folder. "
        f"Its ``views.txt`` reads as below ({source}).")
    table(out, ["Entry", "Value"], [["``module``", f"``{views['module']}``"], ["``block``", f"``{views['block']}``"],
                                    ["``lanes``", views["lanes"]], ["``outline``", views["outline"]]], [30, 70])
    arcs, low, high = notes["arc_ratio"]
    paragraph(out,
        "The hand-off check holds the outline of ``views.txt`` to the final DEF. It found "
        f"{int(arcs):,} clock-to-output arcs, the fast view's at {low} to {high} of the slow one's, and "
        f"passed ({source}).")

    heading(out, "8.2 Constraints", "-")
    reference = notes["reference"]
    same = all(reference[("func", clock)]["pin"] == reference[("shift", clock)]["pin"] for clock in CLOCKS)
    paragraph(out,
        f"The reference pins of the hand-off constraints ({source}) are listed below, with their "
        "arrivals midway between early and late and the mean register arrival of their clock."
        + (" They are the same in both modes." if same else ""))
    rows = []
    for mode in (("func",) if same else MODES):
        for clock in CLOCKS:
            entry = reference[(mode, clock)]
            rows.append(([] if same else [f"``{mode}``"]) +
                        [f"``{clock}``", f"``{entry['pin']}``", f"{entry['SS'][0]:.2f} ps", f"{entry['SS'][1]:.2f} ps",
                         f"{entry['FF'][0]:.2f} ps", f"{entry['FF'][1]:.2f} ps"])
    header = ["Clock", "Reference pin", "SS arrival", "SS mean", "FF arrival", "FF mean"]
    table(out, header if same else ["Mode"] + header, rows,
          [12, 40, 12, 12, 12, 12] if same else [10, 10, 36, 11, 11, 11, 11])
    spread = {clock: max(reference[(mode, clock)]["spread"] for mode in MODES) for clock in CLOCKS}
    paragraph(out,
        f"The early and late arrivals of the ``clk`` pin lie within {spread['clk']:.3f} ps of those of "
        f"each corner's own choice, and those of the ``axi_clk`` pin within {spread['axi_clk']:.3f} ps.")

    heading(out, "8.3 Timing of the constraints", "-")
    paragraph(out,
        "The hand-off timing check compared the port slacks of the hand-off constraints with those of "
        f"the block's own, as listed below ({source}).")
    rows = []
    for row in notes["timing"]:
        cells = []
        for value, port, check in (row["plain"], row["crpr"]):
            cells.append(f"{abs(value):.2f} ps" + (f" (``{port}``, {check})" if port else ""))
        rows.append([f"``{row['mode']}``", row["corner"], f"{row['ports']}"] + cells)
    table(out, ["Mode", "Corner", "Ports compared", "Largest difference", "Largest difference with CRPR"],
          rows, [12, 12, 16, 30, 30])
    untimed = sorted({row["untimed"] for row in notes["timing"]})
    paragraph(out,
        f"In each mode and corner, {' or '.join(map(str, untimed))} ports have no timed path and are "
        "not compared. The check's result line reads:")
    out.write(f"::\n\n    {notes['timing_result']}\n\n")

    # 9 Scan
    heading(out, "9 Scan", "=")
    chains = notes["chains"]
    paragraph(out,
        f"The derivative has {len(chains)} scan chains. Their lengths and clocks come from the chain list "
        "of the clock tree stage, and their output polarity from the scan check of the routed netlist "
        f"({source}). {notes['same_leaf']:,} of the {notes['links']:,} links join two flops on one leaf "
        "clock net.")
    rows = []
    for (clock, length, inverted), first, last in chain_groups(chains):
        rows.append([f"{first}" if first == last else f"{first} to {last}", f"``{clock}``", f"{length:,}",
                     "Complement" if inverted else "True"])
    table(out, ["Chains", "Clock", "Flops each", "Output"], rows, [25, 15, 25, 35])
    inverted = [chain["chain"] for chain in chains if chain["inverted"]]
    if inverted:
        spans, start = [], inverted[0]
        for previous, current in zip(inverted, inverted[1:] + [None]):
            if current != previous + 1:
                spans.append(f"{start}" if start == previous else f"{start} to {previous}")
                start = current
        paragraph(out,
            f"Chain{'s' if len(inverted) > 1 else ''} {', '.join(spans)} return the complement of what "
            "is shifted in. Test patterns must be generated from the derivative's hand-off netlist.")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check_source(run, commit, what):
    if not re.fullmatch(r"\d{3}", run):
        fail(f"{what} run must be three digits (runs/NNN), not '{run}'")
    found = subprocess.run(["git", "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True)
    if found.returncode != 0:
        fail(f"{what} commit '{commit}' is not in the repository")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--crossing", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--signoff-report")
    parser.add_argument("--block-handoff")
    parser.add_argument("--block-crossing")
    parser.add_argument("--block-run")
    parser.add_argument("--block-commit")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    check_source(args.run, args.commit, "the")
    source = f"run {args.run}, layout of commit {args.commit}"
    block_source = f"run {BLOCK_RUN}, layout of commit {BLOCK_COMMIT}, {NOTES_TITLE}, section 4"
    if args.block_handoff or args.block_crossing:
        if not args.block_run or not args.block_commit:
            fail("--block-handoff and --block-crossing need --block-run and --block-commit")
        check_source(args.block_run, args.block_commit, "the block's")
    if not args.lef:
        fail("no LEF of the kit's cells and macros was given")

    # Hand-off views
    views = read_views(args.handoff)
    if views["module"] != "iqe" or views["lanes"] != args.lanes:
        fail(f"{args.handoff}/views.txt: module {views['module']} with lanes {views['lanes']}, "
             f"not iqe with lanes {args.lanes}")
    check_checksums(args.handoff)

    # Layout
    library = {"sites": {}, "macros": {}}
    for path in args.lef:
        read_lef(path, library)
    def_path = os.path.join(args.layout, "final.def")
    layout = read_def(def_path, library)
    figures = layout_figures(layout, library, def_path)
    if any(abs(first - second) > 5e-4 for first, second in
           zip(views["size"], (figures["width"], figures["height"]))):
        fail(f"{args.handoff}/views.txt: outline {views['outline']}, not that of {def_path}")
    abstract = module_names(args.handoff, layout)
    check_abstract(abstract, layout, figures, args.handoff)

    with open(need(args.pin_order), "rb") as first, \
            open(need(os.path.join(args.handoff, "pin_order.txt")), "rb") as second:
        if first.read() != second.read():
            fail(f"{args.handoff}/pin_order.txt differs from {args.pin_order}")

    block_insertion = (BLOCK_INSERTION, block_source)
    if args.block_handoff:
        block_views = read_views(args.block_handoff)
        if block_views["lanes"] != "1":
            fail(f"{args.block_handoff}/views.txt: lanes {block_views['lanes']}, not the block's 1")
        block_insertion = (handoff_insertion(args.block_handoff),
                           f"run {args.block_run}, layout of commit {args.block_commit}")
    block_crossing = (BLOCK_CROSSING, block_source)
    if args.block_crossing:
        block_crossing = (read_crossing(args.block_crossing),
                          f"run {args.block_run}, layout of commit {args.block_commit}")

    reference = read_reference_pins(args.handoff)
    budgets, periods = read_budgets(args.handoff, reference)
    abstract_line, arc_ratio = read_check_log(args.handoff)
    timing, timing_result = read_timing_log(args.handoff)
    chains, same_leaf, links = read_chains(args.layout, args.scan_chains)
    stage, markers = read_stage_report(args.layout)
    points, straps = check_feed_points(def_path, views["block"])
    signoff = read_signoff(args.signoff_report, def_path, views["block"]) if args.signoff_report else None

    notes = {
        "args": args, "source": source, "views": views, "figures": figures,
        "supply_pins": layout["supply_pins"], "periods": periods, "stage": stage, "markers": markers,
        "edges": pin_edges(layout, def_path), "pin_order_digest": sha256(args.pin_order),
        "abstract_line": abstract_line, "arc_ratio": arc_ratio,
        "insertion": handoff_insertion(args.handoff), "block_insertion": block_insertion,
        "crossing": read_crossing(args.crossing), "block_crossing": block_crossing,
        "budgets": budgets, "feed_points": points, "straps": straps, "signoff": signoff,
        "reference": reference, "timing": timing, "timing_result": timing_result,
        "chains": chains, "same_leaf": same_leaf, "links": links,
    }
    text = io.StringIO()
    write_document(text, notes)
    with open(args.output, "w") as out:
        out.write(text.getvalue())
    print(f"Integration notes: {views['block']} from run {args.run}, commit {args.commit}, in {args.output}")


if __name__ == "__main__":
    main()
