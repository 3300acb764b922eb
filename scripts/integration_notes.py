#!/usr/bin/env python3
# ============================================================================
# integration_notes.py : integration notes of each level from a release build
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
import check_handoff  # noqa: E402
import check_handoff_timing  # noqa: E402
import feed_points  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NOTES_TITLE = "Bebhionn-IQE integration notes"

CLOCKS = ("clk", "axi_clk")
MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
HANDOFF_READ = ("views.txt", "iqe.lef", "iqe_slow.lib", "iqe_fast.lib", "iqe_func.sdc",
                "iqe_shift.sdc", "pin_order.txt", "iqe.v")
CROSSINGS = (("clk", "axi_clk"), ("axi_clk", "clk"))

# Lane count of each level: the block, the two-lane derivative, the
# one-lane speed grade and the one-lane cost-down derivative, whose window
# history is one 256x256 macro in place of three 64x256
LEVEL_LANES = {"iqe": "1", "iqe_l2": "2", "iqe_1g2": "1", "iqe_h1": "1"}
LEVEL_HISTORY_MACROS = {"iqe": 3, "iqe_l2": 3, "iqe_1g2": 3, "iqe_h1": 1}

SPARE_NAME = re.compile(r"spare_(\d+)_([A-Za-z0-9]+)_(\d+)$")
REVISION_NAME = re.compile(r"(\S*u_revision)\.g_bit\[(\d+)\]\.u_(high|low)$")
REVISION_BITS = 8
TIE_PINS = {"TIEHI": "H", "TIELO": "L"}

# A planted fault, which the notes must refuse to be written from
PLANTS = ("no-spares",)

# Port groups of the slack comparison, each in the mode where its budgets apply
PORT_GROUPS = (
    ("``sym_valid``, ``sym_first``, ``sym_data``", "input", "func", re.compile(r"sym_")),
    ("``corr_strobe``, ``corr_data``", "output", "func", re.compile(r"corr_")),
    ("``s_axi_*`` inputs", "input", "func", re.compile(r"s_axi_")),
    ("``s_axi_*`` outputs", "output", "func", re.compile(r"s_axi_")),
    ("``rst_n``, ``axi_rst_n``", "input", "func", re.compile(r"(rst_n|axi_rst_n)$")),
    ("``scan_in``, ``scan_en``, ``scan_mode``", "input", "shift", re.compile(r"scan_")),
    ("``scan_out``", "output", "shift", re.compile(r"scan_out")),
)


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
    """Sites and macros with their class, size, pins and obstructions."""
    need(path)
    site = macro = pin = None
    obstruction = None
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
                    macro = library["macros"].setdefault(words[1], {"name": words[1], "pins": {},
                                                                    "obstructions": {}})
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
                elif key == "LAYER":
                    pin.setdefault("layer", words[1])
                    pin.setdefault("layers", set()).add(words[1])
                    pin["port_layer"] = words[1]
                elif key == "RECT":
                    pin.setdefault("rects", []).append((pin.get("port_layer"),
                                                        tuple(number(word, path) for word in words[-4:])))
                elif key == "END" and words[1:] == [pin["name"]]:
                    pin = None
                continue
            if obstruction is not None:
                if key == "LAYER":
                    obstruction = macro["obstructions"].setdefault(words[1], [])
                elif key == "RECT" and isinstance(obstruction, list):
                    obstruction.append(tuple(number(word, path) for word in words[1:5]))
                elif words == ["END"]:
                    obstruction = None
                continue
            if key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = macro["pins"].setdefault(words[1], {"name": words[1]})
            elif key == "OBS":
                obstruction = True
            elif key == "END" and words[1:] == [macro["name"]]:
                macro = None
    return library


def is_flop(master):
    """A register of the kit: a clock pin and no clock-gate output."""
    return "CLK" in master["pins"] and "GCLK" not in master["pins"] \
        and not master.get("class", "").startswith("BLOCK")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)")
COMPONENT = re.compile(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"- (\S+) .*?\+ DIRECTION (\S+) \+ USE (\S+)")
PIN_SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
SUPPLY_WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( \S+ \S+ \) \( \S+ \S+ \)(?! via)")
ROUTE = re.compile(r"(?:ROUTED|NEW) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path, library, plant=None):
    """Outline, rows, cells, pins, supply shapes and the nets of the spare
    and revision cells of a routed DEF."""
    need(path)
    layout = {"design": None, "units": None, "die": None, "rows": [], "masters": {},
              "macros": [], "pins": [], "supply_pins": {}, "supply_layers": {},
              "strap_widths": {}, "signal_layers": set(), "spares": {}, "revision": {},
              "flops": {}, "nets": {}}
    section = None
    statement = []
    header = None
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
                stripped = line.strip()
                if stripped.startswith("- "):
                    header = [stripped]
                elif header is not None:
                    header.append(stripped)
                if header is not None and (" + " in stripped or stripped.endswith(";")):
                    read_net(" ".join(header), layout)
                    header = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                read_component(path, text, layout, library, plant)
            elif section == "PINS":
                read_pin(path, text, layout)
            else:
                name = text.split()[1]
                layers = layout["supply_layers"].setdefault(name, {})
                for layer, width, shape in SUPPLY_WIRE.findall(text):
                    if int(width) > 0:
                        layers.setdefault(shape, set()).add(layer)
                        if shape == "STRIPE":
                            layout["strap_widths"].setdefault((name, layer), set()).add(int(width))

    if None in (layout["design"], layout["units"], layout["die"]) or not layout["rows"]:
        fail(f"{path}: no design name, units, die area or rows")
    if not layout["masters"] or not layout["pins"] or not layout["signal_layers"]:
        fail(f"{path}: no components, signal pins or routed nets")
    return layout


def read_component(path, text, layout, library, plant):
    match = COMPONENT.match(text)
    if not match:
        fail(f"{path}: unplaced or unreadable component: {text[:80]}")
    name, master, status, x, y, orient = match.groups()
    if plant == "no-spares" and name.startswith("spare_"):
        return
    layout["masters"][master] = layout["masters"].get(master, 0) + 1
    cell = library["macros"].get(master)
    if cell is not None and cell.get("class", "").startswith("BLOCK"):
        layout["macros"].append((name, master, int(x), int(y), orient))
    place = {"master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
    if name.startswith("spare_"):
        layout["spares"][name] = place
    elif "u_revision" in name:
        layout["revision"][unescape(name)] = place
    elif cell is not None and is_flop(cell):
        layout["flops"][name] = master


def read_net(text, layout):
    """Connections of the nets that reach a spare or revision cell."""
    if "spare_" not in text and "u_revision" not in text:
        return
    name = text.split()[1]
    layout["nets"][unescape(name)] = [(unescape(cell), pin) for cell, pin in
                                      CONNECTION.findall(text.split(" + ")[0])]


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
    figures["core_box"] = (left, bottom, right, top)
    figures["row_height"] = site_height
    figures["core"] = ((right - left) / units, (top - bottom) / units)
    figures["margins"] = [(left - x0) / units, (bottom - y0) / units, (x1 - right) / units,
                          (y1 - top) / units]
    core_area = figures["core"][0] * figures["core"][1]

    # Cells and utilization, the spares apart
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
    spare_area = sum(library["macros"][spare["master"]]["size"][0] *
                     library["macros"][spare["master"]]["size"][1] for spare in layout["spares"].values())
    figures["cells"] = count["cells"] - len(layout["spares"])
    figures["spare_area"] = spare_area
    figures["utilization"] = 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core_area
    figures["utilization_live"] = 100.0 * (area["cells"] - spare_area + area["taps"] + area["macros"]) / core_area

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
                       "first": pins[0], "last": pins[-1], "pins": [pin["name"] for _, pin in pins],
                       "pitch": (min(steps), max(steps)) if steps else None,
                       "axis": "y" if edge in ("west", "east") else "x"})
    return result


SOUTH_GROUPS = (
    ("Scan inputs", lambda name: name.startswith("scan_in") or name in ("scan_en", "scan_mode")),
    ("Clocks and resets", lambda name: name in ("rst_n", "clk", "axi_clk", "axi_rst_n")),
    ("AXI write channels", lambda name: re.match(r"s_axi_(aw|w|b)", name) is not None),
    ("AXI read channels", lambda name: re.match(r"s_axi_(ar|r)", name) is not None),
    ("Scan outputs", lambda name: name.startswith("scan_out")),
)


def south_groups(edges, path):
    """The south pins from west to east in runs of one group each."""
    south = [edge for edge in edges if edge["edge"] == "south"]
    if not south:
        fail(f"{path}: no pins on the south edge")
    runs = []
    for name in south[0]["pins"]:
        labels = [label for label, test in SOUTH_GROUPS if test(name)]
        if len(labels) != 1:
            fail(f"{path}: south pin {name} belongs to no pin group")
        if not runs or runs[-1][0] != labels[0]:
            runs.append((labels[0], []))
        runs[-1][1].append(name)
    if len({label for label, _ in runs}) != len(runs):
        fail(f"{path}: a south pin group is split along the edge")
    return [(label, names_text(names), len(names)) for label, names in runs]


def names_text(names):
    """Port names with each bus as one range and the AXI channels by prefix."""
    parts, seen = [], {}
    for name in names:
        channel = re.match(r"(s_axi_(?:aw|ar|w|b|r))", name)
        base = f"{channel.group(1)}*" if channel else re.sub(r"\[\d+\]$", "", name)
        if base not in seen:
            seen[base] = []
            parts.append(base)
        bit = re.search(r"\[(\d+)\]$", name)
        if bit and not channel:
            seen[base].append(int(bit.group(1)))
    text = []
    for base in parts:
        bits = sorted(seen[base])
        text.append(f"``{base}[{bits[-1]}:{bits[0]}]``" if len(bits) > 1 else f"``{base}``")
    return ", ".join(text)


# ----------------------------------------------------------------------------
# Spare and revision cells
# ----------------------------------------------------------------------------

def read_spare_pitch():
    path = need(os.path.join(ROOT, "flow", "platform.tcl"))
    with open(path) as handle:
        match = re.search(r"^set spare_pitch\s+(\S+)", handle.read(), re.M)
    if not match:
        fail(f"{path}: no spare_pitch setting")
    return number(match.group(1), path)


def spare_figures(layout, library, figures, path):
    """Groups, kinds, lattice and wiring of the spare cells in the DEF."""
    spares = layout["spares"]
    if not spares:
        fail(f"{path}: no spare cells (spare_G_KIND_N) in the final DEF")
    units = layout["units"]
    groups = {}
    for name, spare in spares.items():
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{path}: spare cell {name} is not named spare_G_KIND_N")
        group, kind = int(match.group(1)), match.group(2)
        if not spare["master"].startswith(kind + "_"):
            fail(f"{path}: spare cell {name} is a {spare['master']}")
        if spare["status"] != "FIXED":
            fail(f"{path}: spare cell {name} is {spare['status']}, not FIXED")
        groups.setdefault(group, []).append((name, kind))

    # The same mix in every group
    mixes = {}
    for group, cells in groups.items():
        mix = {}
        for name, _ in cells:
            master = spares[name]["master"]
            mix[master] = mix.get(master, 0) + 1
        mixes[group] = mix
    first = mixes[min(mixes)]
    for group, mix in sorted(mixes.items()):
        if mix != first:
            fail(f"{path}: spare group {group} holds {mix}, unlike group {min(mixes)}")

    # Inputs on the group's own ties, outputs open
    pin_nets = {}
    for net, connections in layout["nets"].items():
        for cell, pin in connections:
            pin_nets[(cell, pin)] = net
    inputs = 0
    for group, cells in sorted(groups.items()):
        ties = {}
        for name, kind in cells:
            if kind[:5] in TIE_PINS:
                net = pin_nets.get((name, TIE_PINS[kind[:5]]))
                if net is None:
                    fail(f"{path}: spare tie {name} drives no net")
                ties[kind[:5]] = net
                strangers = [cell for cell, _ in layout["nets"][net] if not cell.startswith(f"spare_{group}_")]
                if strangers:
                    fail(f"{path}: tie net {net} of spare group {group} reaches {strangers[0]}")
        if sorted(ties) != sorted(TIE_PINS):
            fail(f"{path}: spare group {group} lacks a tie-high or tie-low cell")
        for name, kind in cells:
            if kind[:5] in TIE_PINS:
                continue
            for pin, entry in library["macros"][spares[name]["master"]]["pins"].items():
                if entry.get("use") in ("POWER", "GROUND"):
                    continue
                net = pin_nets.get((name, pin))
                if entry.get("direction") == "OUTPUT" and net is not None:
                    fail(f"{path}: spare output {name}/{pin} drives {net}")
                if entry.get("direction") == "INPUT":
                    if net not in ties.values():
                        fail(f"{path}: spare input {name}/{pin} is on {net}, not its group's ties")
                    inputs += 1

    # Lattice points of the spare stage, centred on the core
    pitch = read_spare_pitch()
    step = round(pitch * units)
    left, bottom, right, top = figures["core_box"]
    columns = list(range(left + ((right - left) % step) // 2, right, step))
    rows = list(range(bottom + ((top - bottom) % step) // 2, top, step))
    placed, worst = {}, 0.0
    for group, cells in groups.items():
        boxes = []
        for name, _ in cells:
            width, height = library["macros"][spares[name]["master"]]["size"]
            x, y = spares[name]["x"] / units, spares[name]["y"] / units
            boxes.append((x, y, x + width, y + height))
        centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        point = (min(columns, key=lambda value: abs(value / units - centre[0])),
                 min(rows, key=lambda value: abs(value / units - centre[1])))
        offset = max(abs(point[0] / units - centre[0]), abs(point[1] / units - centre[1]))
        if offset > pitch / 4 or point in placed:
            fail(f"{path}: spare group {group} is not centred on a lattice point of {pitch:g} um")
        placed[point] = group
        worst = max(worst, offset)
    return {"groups": len(groups), "cells": len(spares), "mix": first, "inputs": inputs,
            "pitch": pitch, "columns": [value / units for value in columns],
            "rows": [value / units for value in rows], "points": sorted(placed), "offset": worst,
            "area": figures["spare_area"], "flops": sum(count for master, count in first.items()
                                                       if is_flop(library["macros"][master])) * len(groups)}


def revision_figures(layout, library, figures, path):
    """Pairs of revision cells in the DEF and the value that they give."""
    units = layout["units"]
    pairs = {}
    for name, cell in layout["revision"].items():
        match = REVISION_NAME.match(name)
        if not match:
            continue
        pairs.setdefault(int(match.group(2)), {})[match.group(3)] = (name, cell)
    if sorted(pairs) != list(range(REVISION_BITS)):
        fail(f"{path}: revision cells of bits {sorted(pairs)}, not 0 to {REVISION_BITS - 1}")
    pin_load = {}
    for net, connections in layout["nets"].items():
        for cell, pin in connections:
            pin_load[(cell, pin)] = len(connections) - 1

    value, bits, rows = 0, [], set()
    for bit, pair in sorted(pairs.items()):
        if sorted(pair) != ["high", "low"]:
            fail(f"{path}: revision bit {bit} lacks its tie-high or tie-low cell")
        loaded = []
        for level, kind in (("high", "TIEHI"), ("low", "TIELO")):
            name, cell = pair[level]
            if not cell["master"].startswith(kind):
                fail(f"{path}: revision cell {name} is a {cell['master']}")
            if cell["status"] != "FIXED":
                fail(f"{path}: revision cell {name} is {cell['status']}, not FIXED")
            if pin_load.get((name, TIE_PINS[kind]), 0) > 0:
                loaded.append(level)
        if len(loaded) != 1:
            fail(f"{path}: revision bit {bit} has {len(loaded)} loaded cells, not one")
        high, low = pair["high"][1], pair["low"][1]
        width = library["macros"][high["master"]]["size"][0]
        if high["y"] != low["y"] or high["x"] + round(width * units) != low["x"]:
            fail(f"{path}: revision pair of bit {bit} is not abutted with its tie-high cell west")
        value |= (loaded[0] == "high") << bit
        rows.add(high["y"])
        low_width = library["macros"][low["master"]]["size"][0]
        bits.append((bit, high["x"] / units, low["x"] / units + low_width))
    if len(rows) != 1:
        fail(f"{path}: the revision pairs sit in {len(rows)} rows, not one")
    order = [bit for bit, _, _ in sorted(bits, key=lambda item: item[1])]
    row = rows.pop()
    return {"value": value, "cells": 2 * len(pairs), "loaded": len(pairs), "order": order,
            "y": row / units, "row": round((row - figures["core_box"][1]) / units / figures["row_height"]) + 1,
            "west": min(item[1] for item in bits), "east": max(item[2] for item in bits),
            "masters": sorted({cell["master"] for pair in pairs.values() for _, cell in pair.values()})}


SPARES_LOG = (re.compile(r"^groups: (\d+), (\d+) cells", re.M),
              re.compile(r"^revision: (\d+) cells, (\d+) loaded", re.M),
              re.compile(r"^(\d+) passed, (\d+) failed$", re.M))


def check_spares_log(path, spares, revision):
    """The spare check of the same final DEF must agree and have passed."""
    with open(need(path)) as handle:
        text = handle.read()
    found = [pattern.search(text) for pattern in SPARES_LOG]
    if not all(found):
        fail(f"{path}: no groups, revision or result line")
    groups, revision_line, result = found
    if int(result.group(2)) != 0:
        fail(f"{path}: the spare check failed")
    if (int(groups.group(1)), int(groups.group(2))) != (spares["groups"], spares["cells"]) or \
            (int(revision_line.group(1)), int(revision_line.group(2))) != (revision["cells"], revision["loaded"]):
        fail(f"{path}: the spare check counted other groups or revision cells than the final DEF holds")
    return result.group(0)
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


def read_view(path):
    """Corner and the shortest and longest clock tree path of each clock pin."""
    library = parse_liberty(path)
    if library["attributes"].get("time_unit") != "1ps":
        fail(f"{path}: time unit {library['attributes'].get('time_unit')}, not 1ps")
    voltage = number(library["attributes"].get("nom_voltage", ""), f"{path} nom_voltage")
    temperature = number(library["attributes"].get("nom_temperature", ""), f"{path} nom_temperature")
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
    return {"insertion": insertion, "voltage": voltage, "temperature": temperature}


def handoff_views(folder):
    """Both Liberty views: insertion delays in the order SS shortest, SS
    longest, FF shortest, FF longest, and the corner of each."""
    slow = read_view(os.path.join(folder, "iqe_slow.lib"))
    fast = read_view(os.path.join(folder, "iqe_fast.lib"))
    if slow["voltage"] >= fast["voltage"]:
        fail(f"{folder}: the slow view is at {slow['voltage']} V, the fast one at {fast['voltage']} V")
    return {"insertion": {clock: slow["insertion"][clock] + fast["insertion"][clock] for clock in CLOCKS},
            "slow": (slow["voltage"], slow["temperature"]), "fast": (fast["voltage"], fast["temperature"])}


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
    if not entries.get("history_macros", "3").isdigit():
        fail(f"{path}: history_macros '{entries['history_macros']}' is not a count")
    entries["size"] = (float(outline.group(1)), float(outline.group(2)))
    return entries


def stated_history(views):
    """History macros of a set. The sets of release 1.6 and earlier have no
    history_macros line, and every one of them holds three."""
    return int(views.get("history_macros", "3"))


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
    manifest = [line for line in lines if line.startswith("Views:")]
    return abstract[0], ratio[0].groups(), manifest[0] if manifest else None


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
    """Port budgets by port list, and each budget line with its port patterns."""
    budgets, raw = {}, []
    for mode in MODES:
        path = need(os.path.join(folder, f"iqe_{mode}.sdc"))
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not any("times in ps" in line for line in lines[:3]):
            fail(f"{path}: the title does not give times in ps")
        for line in lines:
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
            for pattern in port_patterns(ports):
                raw.append((mode, direction, clock_name, bound, number(value, path), pattern))
    if not budgets:
        fail(f"{folder}: no port budgets in the hand-off constraints")
    for key, modes in budgets.items():
        for mode, bounds in modes.items():
            if set(bounds) != {"max", "min"}:
                fail(f"iqe_{mode}.sdc: {key[0]} lacks a max or min budget")
    return budgets, raw


def port_patterns(ports):
    """Each port name or pattern of a port list, as a regular expression."""
    braces = re.fullmatch(r"\{([^}]*)\}", ports.strip())
    names = braces.group(1).split() if braces else [ports.split()[0]]
    return [re.compile(re.escape(name).replace("\\*", ".*")) for name in names]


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


def abstract_blockage(abstract, figures, folder):
    """Metal layers that the abstract blocks over the whole die, and those
    that it blocks only in part, with the supply pins' layers."""
    whole, part = [], []
    for layer, rects in abstract["obstructions"].items():
        if not re.fullmatch(r"M\d+", layer):
            continue
        full = any(abs(rect[0]) < 5e-4 and abs(rect[1]) < 5e-4 and abs(rect[2] - figures["width"]) < 5e-4
                   and abs(rect[3] - figures["height"]) < 5e-4 for rect in rects)
        (whole if full else part).append(layer)
    supply = sorted({layer for pin in abstract["pins"].values() if pin.get("use") in ("POWER", "GROUND")
                     for layer in pin.get("layers", ())}, key=layer_index)
    if not whole or not supply:
        fail(f"{folder}/iqe.lef: no layer blocked over the whole die, or no supply pins")
    return sorted(whole, key=layer_index), sorted(part, key=layer_index), supply


SDC_WAVEFORM = re.compile(r"^create_clock -name (\S+)\s+-period (\S+)\s+-waveform \{(\S+) (\S+)\}")
SDC_UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold)\s+(\S+) \[all_clocks\]")
SDC_DERATE = re.compile(r"^set_timing_derate -(early|late)\s+-cell_delay\s+(\S+)( \[get_lib_cells .*\])?$")
SDC_LOAD = re.compile(r"^set_load (\S+) \[(all_outputs|get_ports .*)\]$")
SDC_MAX_DELAY = re.compile(r"^set_max_delay (\S+)\s+-ignore_clock_latency -from \[get_ports (\w+)\]\s+"
                           r"-to \[(all_registers|get_ports .*)\]$")


def read_handoff_sdc(folder):
    """Clocks, uncertainty, derates, loads and reset bounds of each mode's
    hand-off constraints."""
    modes = {}
    for mode in MODES:
        path = need(os.path.join(folder, f"iqe_{mode}.sdc"))
        entry = {"clocks": {}, "uncertainty": {}, "derate": {}, "loads": [], "resets": {}}
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                match = SDC_WAVEFORM.match(line)
                if match:
                    entry["clocks"][match.group(1)] = tuple(number(value, path) for value in match.groups()[1:])
                match = SDC_UNCERTAINTY.match(line)
                if match:
                    entry["uncertainty"][match.group(1)] = number(match.group(2), path)
                match = SDC_DERATE.match(line)
                if match:
                    key = ("macros" if match.group(3) else "cells", match.group(1))
                    entry["derate"][key] = number(match.group(2), path)
                match = SDC_LOAD.match(line)
                if match:
                    entry["loads"].append((number(match.group(1), path), match.group(2)))
                match = SDC_MAX_DELAY.match(line)
                if match:
                    bound, port, ends = match.groups()
                    targets = "registers" if ends == "all_registers" else \
                        re.findall(r"[\w\[\]]+", ends.replace("get_ports", ""))
                    entry["resets"].setdefault(port, []).append((number(bound, path), targets))
        if sorted(entry["clocks"]) != sorted(CLOCKS) or sorted(entry["uncertainty"]) != ["hold", "setup"] \
                or len(entry["derate"]) != 4 or not entry["loads"]:
            fail(f"{path}: no clocks, uncertainty, four cell derates or loads")
        modes[mode] = entry
    resets = modes["func"]["resets"]
    if sorted(resets) != ["axi_rst_n", "rst_n"] or any(len(arcs) != 2 for arcs in resets.values()):
        fail(f"{folder}/iqe_func.sdc: not two reset bounds for each of rst_n and axi_rst_n")
    return modes


def read_reset_slacks(folder, resets):
    """Setup slack at SS of each reset's output arcs, with the block's own
    constraints, from the hand-off timing check."""
    path = need(os.path.join(folder, "work", "timing", "func_slow_block.tsv"))
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = check_handoff_timing.LINE.match(line.rstrip("\n"))
            if match and match.group(4) != "none":
                rows[(match.group(1), match.group(3))] = (float(match.group(4)), match.group(6))
    slacks = {}
    for port, arcs in resets.items():
        outputs = [targets for _, targets in arcs if targets != "registers"][0]
        found = [rows.get((output, "setup")) for output in outputs]
        if None in found:
            fail(f"{path}: no setup slack of the outputs {', '.join(outputs)} that {port} bounds")
        start = rows.get((port, "setup"))
        if start is None or start[1] not in outputs:
            fail(f"{path}: the worst path from {port} does not end at {' or '.join(outputs)}")
        slacks[port] = {"from_pin": start, "outputs": min(slack for slack, _ in found)}
    return slacks


# ----------------------------------------------------------------------------
# Checks folder and chain lists
# ----------------------------------------------------------------------------

CROSSING = re.compile(r"^Crossing: (\S+) to (\S+), hold at FF (-?[\d.]+) ps, setup at SS (-?[\d.]+) ps$", re.M)
WINDOW = re.compile(r"^Window: axi_clk (late|early) (-?[\d.]+) ps, set by (hold at FF|setup at SS) "
                    r"from (\S+) to (\S+), (\S+) to (\S+)$", re.M)
WINDOW_RESULT = re.compile(r"^(PASS|FAIL): crossing window, axi_clk (late|early) (-?[\d.]+) ps, (?:at least|under) "
                           r"([\d.]+) ps, (.*)$", re.M)

# The check that bounds each side of the window in each direction
WINDOW_CHECKS = {"late": {"hold at FF": ("clk", "axi_clk"), "setup at SS": ("axi_clk", "clk")},
                 "early": {"hold at FF": ("axi_clk", "clk"), "setup at SS": ("clk", "axi_clk")}}


def read_crossing(path, level, settings):
    """Worst crossing slacks in each direction, and the window on each side
    with the check and path that set it, judged against the level's least."""
    with open(need(path)) as handle:
        text = handle.read()
    found = CROSSING.findall(text)
    crossing = {(launch, capture): (float(hold), float(setup)) for launch, capture, hold, setup in found}
    if sorted(crossing) != sorted(CROSSINGS) or len(found) != 2:
        fail(f"{path}: not one crossing line in each direction between clk and axi_clk")

    windows = {}
    for side, value, check, launch, capture, start, end in WINDOW.findall(text):
        if side in windows or WINDOW_CHECKS[side][check] != (launch, capture):
            fail(f"{path}: a second {side} window line, or one set by {check} from {launch} to {capture}")
        figures = crossing[(launch, capture)]
        if abs(figures[0 if check == "hold at FF" else 1] - float(value)) > 0.051 or \
                float(value) > min(crossing[pair][0 if bound == "hold at FF" else 1]
                                   for bound, pair in WINDOW_CHECKS[side].items()) + 0.051:
            fail(f"{path}: the {side} window of {value} ps is not the least of its crossing slacks")
        windows[side] = {"window": float(value), "check": check, "from": launch, "to": capture,
                         "start": start, "end": end}
    results = {side: (verdict, float(value), float(target), source)
               for verdict, side, value, target, source in WINDOW_RESULT.findall(text)}
    if sorted(windows) != ["early", "late"] or sorted(results) != ["early", "late"]:
        fail(f"{path}: no window and result line for each side, as the crossing-window check writes them")
    for side, (verdict, value, target, source) in results.items():
        least = settings["window_least"][["late", "early"].index(side)]
        if source != f"the least for {level}" or abs(target - least) > 1e-6 or value != windows[side]["window"]:
            fail(f"{path}: the {side} window was judged against {target:g} ps, {source}, not against "
                 f"the least for {level} ({least:g} ps)")
        if (verdict == "PASS") != (value >= target):
            fail(f"{path}: the {side} window of {value:g} ps is marked {verdict} against {target:g} ps")
        windows[side]["least"] = target
        windows[side]["met"] = verdict == "PASS"
    return {"directions": crossing, "windows": windows}


def read_chains(layout_folder, scan_log, placed_flops):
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
    on_chains = {row["flop"] for row in rows}
    off_chains = sorted(placed_flops - on_chains)
    if on_chains - placed_flops:
        fail(f"{tree}: {len(on_chains - placed_flops)} chained flops are not in the final DEF")
    return result, same_leaf, links, off_chains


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
    centres = {net: sorted({round((box[0] + box[2]) / 2, 3) for box in straps[net]}) for net in points}
    lines = {net: len(found) for net, found in centres.items()}
    full = all(min(box[1], box[3]) <= die[1] + 1e-3 and max(box[1], box[3]) >= die[3] - 1e-3
               for net in points for box in straps[net])
    pitch = {round(second - first, 3) for found in centres.values() for first, second in zip(found, found[1:])}
    apart = {round(abs(vdd - min(centres["VSS"], key=lambda vss: abs(vss - vdd))), 3) for vdd in centres["VDD"]}
    return points, (lines, full, pitch, apart)


def read_clock_trees(path):
    """Gap between the two trees and the macro clock advance, from the
    clock tree check of the final database."""
    with open(need(path)) as handle:
        text = handle.read()
    gaps = dict(re.findall(r"^Trees at (slow|fast): clk minus axi_clk (-?[\d.]+) ps", text, re.M))
    macros = re.findall(r"^Macro \S+\s+slow\s+(-?[\d.]+) ps ahead\s+fast\s+(-?[\d.]+) ps ahead$", text, re.M)
    if sorted(gaps) != ["fast", "slow"] or not macros or "PASS: clock trees" not in text:
        fail(f"{path}: no tree gap at slow and fast, no macro line or no PASS line")
    slow = [float(entry[0]) for entry in macros]
    fast = [float(entry[1]) for entry in macros]
    return {"gap": {corner: float(value) for corner, value in gaps.items()}, "macros": len(macros),
            "slow": (min(slow), max(slow)), "fast": (min(fast), max(fast))}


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
    wanted = ("power_mw", "macro_power_mw", "clock_power_mw", "clock_skew_ns", "clock_latency_ns",
              "setup_slack_ns", "hold_slack_ns")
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

    # Every setup, hold and recovery item of the timing check, and the goal on the outline
    slack = [item for item in checks.get("slack", {}).get("items", [])
             if item.get("name", "").split("/")[0] in ("setup", "hold", "recovery", "output_setup", "output_hold")]
    if not slack:
        fail(f"{path}: no setup or hold items in the slack check")
    result["slack_met"] = all(item.get("status") == "pass" for item in slack)
    result["slack_scenes"] = sorted({tuple(item["name"].split("/")[1:]) for item in slack})
    goals = {item.get("name"): item.get("text", "") for item in checks.get("goals", {}).get("items", [])}
    area = [re.search(r"\(at (?:least|most) ([\d.]+)\)", goals.get(f"die_area_um2/{bound}", ""))
            for bound in ("min", "max")]
    result["area_goal"] = tuple(float(match.group(1)) for match in area) if all(area) else None
    return result


# ----------------------------------------------------------------------------
# Flow settings and specification
# ----------------------------------------------------------------------------

def tcl_words(text, where):
    """The words of a Tcl list, braces stripped from the outer level."""
    result, position = [], 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return result
        if text[position] == "{":
            depth, start = 0, position
            for position in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                if depth == 0:
                    break
            if depth != 0:
                fail(f"{where}: unbalanced braces in '{text[:40]}'")
            result.append(text[start + 1:position])
            position += 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            result.append(text[start:position])


def tcl_dict(text, where):
    items = tcl_words(text, where)
    if len(items) % 2:
        fail(f"{where}: '{text[:40]}' is not a dictionary")
    return dict(zip(items[::2], items[1::2]))


def tcl_setting(text, name, path):
    """The value of a top-level 'set NAME VALUE' line, braced or bare."""
    match = re.search(rf"^set {name}\s+", text, re.M)
    if not match:
        fail(f"{path}: no setting {name}")
    rest = text[match.end():]
    if rest.startswith("{"):
        return tcl_words(rest[:tcl_end(rest, path, name)], path)[0]
    return rest.split("\n", 1)[0].split()[0]


def tcl_end(text, path, name):
    depth = 0
    for position, character in enumerate(text):
        depth += {"{": 1, "}": -1}.get(character, 0)
        if depth == 0:
            return position + 1
    fail(f"{path}: the setting {name} has unbalanced braces")


def by_level(text, name, path, level, optional=False):
    table = tcl_dict(tcl_setting(text, name, path), path)
    if level not in table and not optional:
        fail(f"{path}: {name} has no entry for {level}")
    return table.get(level)


def read_flow_settings(level):
    """The flow's settings of a level: the macro clock advance of the ECO
    stage, the crossing window that the stages from the tree on repair to
    with the specification's least, the setup aim and the macro guard."""
    path = need(os.path.join(ROOT, "flow", "platform.tcl"))
    with open(path) as handle:
        text = handle.read()
    bands = tcl_dict(by_level(text, "advance_bands", path, level), path)
    if sorted(bands) != ["east", "west"]:
        fail(f"{path}: the advance band of {level} has no west and east column")
    advance = {}
    for column, band in bands.items():
        values = [number(value, path) for value in tcl_words(band, path)]
        if len(values) != 3:
            fail(f"{path}: the {column} advance band of {level} is not least, most and aim")
        advance[column] = values
    window = [number(value, path) for value in tcl_words(by_level(text, "crossing_windows", path, level), path)]
    match = re.search(r"^set crossing_tree_window\s+\{(\S+) (\S+)\}$", text, re.M)
    if not match:
        fail(f"{path}: no crossing window of the stages before the ECO stage")
    tree_window = [number(value, path) for value in match.groups()]
    least = [number(value, path) for value in tcl_words(by_level(text, "crossing_targets", path, level), path)]
    if len(window) != 2 or len(least) != 2:
        fail(f"{path}: the crossing window or least of {level} is not late and early")
    setup_aim = number(by_level(text, "setup_aims", path, level), path)
    guard = by_level(text, "macro_guards", path, level, optional=True)
    if guard is not None:
        guard = {key: number(value, path) for key, value in tcl_dict(guard, path).items()}
        if sorted(guard) != ["input_uncertainty", "late_derate"]:
            fail(f"{path}: the macro guard of {level} is not a late derate and an input uncertainty")

    # The window is added to the common uncertainty of each crossing check
    corners = need(os.path.join(ROOT, "flow", "corners.tcl"))
    with open(corners) as handle:
        body = re.search(r"^proc set_crossing_window \{\} \{\n(.*?)^\}", handle.read(), re.M | re.S)
    clocks = {"core": "clk", "axi": "axi_clk"}
    lines = re.findall(r"set_clock_uncertainty -(hold|setup)\s+\[expr \{(\S+) \+ \$(late|early)\}\]\s+"
                       r"-from \$(core|axi)\s+-to \$(core|axi)", body.group(1) if body else "")
    uncertainty = {(check, clocks[launch], clocks[capture]): (number(common, corners), side)
                   for check, common, side, launch, capture in lines}
    expected = {("hold", "clk", "axi_clk"): "late", ("hold", "axi_clk", "clk"): "early",
                ("setup", "axi_clk", "clk"): "late", ("setup", "clk", "axi_clk"): "early"}
    if len(lines) != 4 or {key: side for key, (_, side) in uncertainty.items()} != expected:
        fail(f"{corners}: set_crossing_window does not add the late and early window to the hold and setup "
             "uncertainty of each crossing")
    return {"macro_advance": advance, "window": dict(zip(("late", "early"), window)), "window_least": least,
            "tree_window": dict(zip(("late", "early"), tree_window)),
            "uncertainty": {key: common for key, (common, _) in uncertainty.items()},
            "setup_aim": setup_aim, "macro_guard": guard}


def read_reset_lengths():
    """Minimum reset lengths in cycles of each reset's own clock."""
    path = need(os.path.join(ROOT, "doc", "plan.rst"))
    with open(path) as handle:
        match = re.search(r"^   \* - Minimum length\n     - (\d+)\n     - (\d+)$", handle.read(), re.M)
    if not match:
        fail(f"{path}: no row of minimum reset lengths")
    return {"rst_n": int(match.group(1)), "axi_rst_n": int(match.group(2))}


def read_driving_cell():
    """The cell that drives every input in the block's own constraints."""
    path = need(os.path.join(ROOT, "constraints", "iqe_func.sdc"))
    with open(path) as handle:
        match = re.search(r"^set_driving_cell -lib_cell (\S+) .*\[all_inputs\]$", handle.read(), re.M)
    if not match:
        fail(f"{path}: no driving cell of all inputs")
    return match.group(1)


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


def spans(numbers):
    result, start = [], numbers[0]
    for previous, current in zip(numbers, numbers[1:] + [None]):
        if current != previous + 1:
            result.append(f"{start}" if start == previous else f"{start} to {previous}")
            start = current
    return ", ".join(result)


SIDES = ("late", "early")


def arrival_limit(window):
    slack = window["window"]
    if slack < 0:
        return f"not at all ({window['check']} misses by {-slack:.1f} ps)"
    return f"at most {math.floor(slack)} ps"


def window_limits(crossing):
    windows = crossing["windows"]
    return (f"``axi_clk`` may therefore arrive {arrival_limit(windows['late'])} after ``clk`` and "
            f"{arrival_limit(windows['early'])} before it")


def window_verdict(crossing):
    windows = crossing["windows"]
    short = [(side, windows[side]["least"] - windows[side]["window"]) for side in SIDES if not windows[side]["met"]]
    if not short:
        return "Both sides meet the specification's least, and the crossing-window check passes."
    first = f"The {short[0][0]} side misses the specification's least by {short[0][1]:.1f} ps"
    rest = f" and the {short[1][0]} side by {short[1][1]:.1f} ps" if len(short) > 1 else ""
    return f"{first}{rest}, and the crossing-window check fails on this layout."


def window_table(out, entries):
    """Each side's window with the check and path that set it, for one
    layout or for several side by side."""
    several = len(entries) > 1
    rows = []
    for side in SIDES:
        for index, (name, crossing) in enumerate(entries):
            window = crossing["windows"][side]
            check = window["check"][0].upper() + window["check"][1:]
            rows.append([f"``axi_clk`` {side}" if index == 0 else ""] + ([f"``{name}``"] if several else []) +
                        [ps(window["window"]), ps(window["least"]),
                         f"{check}, ``{window['from']}`` to ``{window['to']}``",
                         f"``{window['start']}`` to ``{window['end']}``"])
    header = ["Side"] + (["Block"] if several else []) + ["Window", "Least", "Set by", "Path"]
    table(out, header, rows, [12, 10, 10, 10, 20, 38] if several else [14, 11, 11, 22, 42])


def window_repair(notes, common_text):
    """How the ECO stage and the stages before it repair the crossings."""
    settings, func = notes["settings"], notes["sdc"]["func"]["uncertainty"]
    window, common = settings["window"], settings["uncertainty"]
    for (check, launch, capture), value in common.items():
        if value != func[check]:
            fail(f"the flow adds the crossing window to {value:g} ps of {check} uncertainty from {launch} to "
                 f"{capture}, the constraints set {func[check]:g} ps")

    def repaired(check, launch, capture, side):
        return f"{common[(check, launch, capture)] + window[side]:g} ps from ``{launch}`` to ``{capture}``"

    tree = settings["tree_window"]
    return (f"The ECO stage repairs the crossings to a window of {window['late']:g} ps late "
            f"and {window['early']:g} ps early{common_text}, which it adds to the common uncertainty of each "
            f"check. Hold is repaired against {repaired('hold', 'clk', 'axi_clk', 'late')} and "
            f"{repaired('hold', 'axi_clk', 'clk', 'early')} in place of {func['hold']:g} ps, and setup against "
            f"{repaired('setup', 'axi_clk', 'clk', 'late')} and {repaired('setup', 'clk', 'axi_clk', 'early')} "
            f"in place of {func['setup']:g} ps. The clock tree and routing stages before it add "
            f"{tree['late']:g} and {tree['early']:g} ps, since a wider window there would count crossing ends "
            f"against the tree stage's gate joins.")


def setup_margin(notes):
    """What covers the top level's clock at the level's period."""
    aim, setup = notes["settings"]["setup_aim"], notes["sdc"]["func"]["uncertainty"]["setup"]
    period = notes["sdc"]["func"]["clocks"]["clk"][0]
    if notes["level"] != "iqe_1g2":
        return (f"The flow repairs setup to {aim:+g} ps on every path from the clock tree stage on, which at "
                f"{period:,.0f} ps keeps margin for the top level's clock beyond the {setup:g} ps setup "
                "uncertainty and the crossing window.")
    block_aim, block_period = notes["block_aim"]
    return (f"At {1000 / period:.1f} GHz the flow repairs setup to {aim:+g} ps from the clock tree stage on, so "
            f"the top level's clock is covered by the {setup:g} ps setup uncertainty and the crossing window "
            f"alone. At {block_period:,.0f} ps the {block_aim:+g} ps setup aim of ``iqe`` also kept margin "
            "for it.")


def words(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def corner_text(condition):
    voltage, temperature = condition
    return f"{voltage:g} V, {temperature:g} °C"


def banner(out, notes, description):
    rule = "=" * 76
    out.write(f".. {rule}\n.. {os.path.basename(notes['args'].output)} : {description}\n.. {rule}\n")
    out.write(".. Generated by scripts/integration_notes.py through 'make integration-notes'.\n")
    out.write(".. Do not edit by hand.\n\n")


def title(out, text):
    out.write(f"{'=' * len(text)}\n{text}\n{'=' * len(text)}\n\n")


def block_rows(notes):
    figures, stage = notes["figures"], notes["stage"]
    width, height = figures["width"], figures["height"]
    margins = figures["margins"]
    margin_text = (f"{margins[0]:.2f} µm inside the outline on every side"
                   if max(margins) - min(margins) < 5e-4 else
                   "inside the outline by " + ", ".join(f"{edge} {value:.3f} µm" for edge, value in
                                                        zip(("west", "south", "east", "north"), margins)))
    columns = sorted(figures["macro_columns"].items(), key=lambda item: (item[0][0] != "west", item[0][1]))
    macro_text = ", ".join(f"{count(number).capitalize() if index == 0 else count(number)} ``{master}`` in the "
                           f"{side} column (west edge at x = {x:.3f} µm)"
                           for index, ((side, master), (number, x)) in enumerate(columns))
    goal = notes["signoff"]["area_goal"]
    signoff = notes["signoff"]
    return [
        ("Module", f"``iqe`` with ``LANES`` = {notes['views']['lanes']}"
                   + (f" and ``HISTORY_MACROS`` = {notes['views']['history_macros']}"
                      if "history_macros" in notes["views"] else "")
                   + f", built as ``{notes['views']['block']}``"),
        ("Outline", f"{width:.3f} by {height:.3f} µm (north edge by west edge), "
                    f"{width * height:,.1f} µm², west edge {height / width:.2f} times the north edge"
                    + (f", within the sign-off goal of {goal[0]:,.0f} to {goal[1]:,.0f} µm²" if goal else "")),
        ("Core", f"{figures['core'][0]:.3f} by {figures['core'][1]:.3f} µm, {margin_text}"),
        ("Macros", macro_text),
        ("Standard cells", f"{figures['cells']:,} in the routed database without fill, taps and spare cells, "
                           f"and {notes['spares']['cells']:,} spare cells (section 10). Utilization "
                           f"{figures['utilization']:.2f} % with the spares and "
                           f"{figures['utilization_live']:.2f} % without (cells, taps and macros over the core)"),
        ("Layers kept by the block", f"Signals on {layer_span(figures['signal_layers'])}, supply straps on "
                                     f"{layer_span(figures['strap_layers'])}"
                                     + (f", rails on {layer_span(figures['rail_layers'])}"
                                        if figures["rail_layers"] else "")),
        ("Supplies", supply_text(notes["supply_pins"])),
        ("Clocks", ", ".join(f"``{clock}`` at {notes['sdc']['func']['clocks'][clock][0]:,.0f} ps"
                             for clock in CLOCKS)),
        ("Worst slack of the final database in the flow", f"setup {signed(stage[('slow', 'setup')])} at SS, "
                                                          f"hold {signed(stage[('fast', 'hold')])} at FF"),
        ("Worst slack in sign-off, both modes, every corner",
         f"setup {signed(signoff['setup_slack_ns'] * 1000)}, hold {signed(signoff['hold_slack_ns'] * 1000)}"),
        ("Router markers after the ECO stage", f"{notes['markers']}"),
    ]


def edges_table(out, notes):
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


INSERTION_HEADER = ["Clock pin", "SS, shortest", "SS, longest", "FF, shortest", "FF, longest"]


def insertion_table(out, insertion):
    table(out, INSERTION_HEADER, [[f"``{clock}``"] + [ps(value) for value in insertion[clock]]
                                  for clock in CLOCKS], [28, 18, 18, 18, 18])


def change_table(out, mine, theirs):
    table(out, INSERTION_HEADER, [[f"``{clock}``"] + [signed(first - second) for first, second in
                                                      zip(mine[clock], theirs[clock])]
                                  for clock in CLOCKS], [28, 18, 18, 18, 18])


def previous_insertion(out, notes, who):
    previous = notes["previous"]
    if previous is None:
        return
    insertion, source = previous
    paragraph(out,
        f"Against the views of the previous release ({source}) the insertion delays change as listed "
        f"below, this release's figure less the previous one. A top level that balances its clock to "
        f"{who} insertion delay must use the figures of this release.")
    change_table(out, notes["insertion"], insertion)


def feed_points_table(out, notes):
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


def power_table(out, notes):
    signoff = notes["signoff"]
    corner = signoff["power_corner"]
    other = signoff["power_mw"] - signoff["macro_power_mw"]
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
    macros = sorted(notes["macro_power"], key=lambda entry: entry[2])
    if macros:
        rows.append(("SRAM macros, planning powers of the sign-off limits",
                     " and ".join(f"{number} x {power:.1f} mW (``{master}``)" for master, number, power in macros)
                     + f", {sum(number * power for _, number, power in macros):.1f} mW in all"))
    table(out, ["Figure", "Value"], [list(row) for row in rows], [50, 50])


def reference_table(out, reference, same):
    rows = []
    for mode in (("func",) if same else MODES):
        for clock in CLOCKS:
            entry = reference[(mode, clock)]
            rows.append(([] if same else [f"``{mode}``"]) +
                        [f"``{clock}``", f"``{entry['pin']}``"] +
                        [f"{entry[corner][index]:.2f} ps" for corner in ("SS", "FF") for index in (0, 1)])
    header = ["Clock", "Reference pin", "SS arrival", "SS mean", "FF arrival", "FF mean"]
    table(out, header if same else ["Mode"] + header, rows,
          [12, 40, 12, 12, 12, 12] if same else [10, 10, 36, 11, 11, 11, 11])


def timing_table(out, notes):
    rows = []
    for row in notes["timing"]:
        cells = []
        for value, port, check in (row["plain"], row["crpr"]):
            cells.append(f"{abs(value):.2f} ps" + (f" (``{port}``, {check})" if port else ""))
        rows.append([f"``{row['mode']}``", row["corner"], f"{row['ports']}"] + cells)
    table(out, ["Mode", "Corner", "Ports compared", "Largest difference", "Largest difference with CRPR"],
          rows, [12, 12, 16, 30, 30])


def chain_table(out, chains):
    rows = []
    for (clock, length, inverted), first, last in chain_groups(chains):
        rows.append([f"{first}" if first == last else f"{first} to {last}", f"``{clock}``", f"{length:,}",
                     "Complement" if inverted else "True"])
    table(out, ["Chains", "Clock", "Flops each", "Output"], rows, [25, 15, 25, 35])


def inverted_chains(out, chains, netlist):
    inverted = [chain["chain"] for chain in chains if chain["inverted"]]
    if inverted:
        paragraph(out,
            f"Chain{'s' if len(inverted) > 1 else ''} {spans(inverted)} return the complement of what is "
            f"shifted in. Test patterns must be generated from {netlist}.")
    else:
        paragraph(out, f"Test patterns must be generated from {netlist}.")


def spare_section(out, notes, who):
    spares, revision, source = notes["spares"], notes["revision"], notes["source"]
    die_x, die_y = notes["die_origin"]
    heading(out, "10 Spare and revision cells", "=")
    heading(out, "10.1 Spare cells", "-")
    per_group = sum(spares["mix"].values())
    paragraph(out,
        f"{who} carries {spares['groups']} groups of spare cells, {spares['cells']:,} cells and "
        f"{spares['area']:.1f} µm² in all, so that a later functional change can be made in metal alone "
        f"({source}, final DEF). Every group holds the same {per_group} cells, listed below by kind. Every "
        "spare is fixed. Each input is tied to the tie-high or tie-low cell of its own group "
        f"({spares['inputs']:,} inputs), and no spare output drives a net. The {spares['flops']} spare flops "
        "therefore have their clocks tied off and are on no clock tree and no scan chain. A metal-only ECO "
        "can use any spare by moving its inputs from the tie nets to live nets and wiring its output, "
        "with no change to the base layers.")
    rows = [[f"``{master}``", f"{count}", f"{count * spares['groups']:,}"]
            for master, count in sorted(spares["mix"].items())]
    table(out, ["Cell", "Each group", "In all"], rows, [50, 25, 25])

    points = len(spares["columns"]) * len(spares["rows"])
    paragraph(out,
        f"The groups sit on a lattice of {spares['pitch']:g} µm in both directions, centred on the core, "
        f"with {count(len(spares['columns']))} columns and {count(len(spares['rows']))} rows. A lattice point "
        "carries a group only where the group's rows have free sites clear of the macro halos and of the port "
        "band east of the capture buffers (Bebhionn-IQE specification, section 5.1), so "
        f"{points - spares['groups']} of the {points} points carry none. Each group is centred within "
        f"{spares['offset']:.2f} µm of its point. The points that carry a group are listed below by row, "
        "in µm from the lower left corner of the outline.")
    units = notes["units"]
    by_row = {}
    for x, y in spares["points"]:
        by_row.setdefault(y, []).append(x)
    rows = [[f"{y / units - die_y:.3f}", f"{len(xs)}", ", ".join(f"{x / units - die_x:.3f}" for x in sorted(xs))]
            for y, xs in sorted(by_row.items())]
    table(out, ["Row, y", "Groups", "Group columns, x"], rows, [20, 15, 65])

    heading(out, "10.2 Revision cells", "-")
    masters = [master for master in revision["masters"]]
    paragraph(out,
        "``ID`` [7:0] is the metal revision of the block, 1 at release, and ``ID`` [31:8] is the block "
        "identifier (Bebhionn-IQE interface, section 3). Each revision bit comes from a pair of cells, "
        f"a {' and a '.join(f'``{master}``' for master in masters)}, abutted with the tie-high cell west, "
        "and the bit's net is on one of them. A metal-only revision moves a bit's net to the other cell "
        "of its pair, so ``ID`` [7:0] follows the metal layers that are built. A top level must "
        "therefore not compare ``ID`` against a constant beyond bits 31:8.")
    paragraph(out,
        f"The {revision['cells']} revision cells are fixed in one row, the {ordinal(revision['row'])} above "
        f"the south core edge (y = {revision['y'] - die_y:.3f} µm), from x = {revision['west'] - die_x:.3f} "
        f"to {revision['east'] - die_x:.3f} µm with bit {revision['order'][0]} westmost, below the register "
        f"file that reads them. In the final DEF ({source}) {count(revision['loaded'])} of them carry a load, and "
        f"their nets give ``ID`` [7:0] = 0x{revision['value']:02X}.")
    paragraph(out,
        "The spare check of the same final DEF agrees with these counts and ends as below.")
    out.write(f"::\n\n    {notes['spares_result']}\n\n")


NUMBER_WORDS = ("zero", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten")
ORDINAL_WORDS = ("", "first", "second", "third", "fourth", "fifth", "sixth", "seventh", "eighth", "ninth")


def count(value):
    return NUMBER_WORDS[value] if 0 <= value < len(NUMBER_WORDS) else f"{value:,}"


def ordinal(value):
    if 0 < value < len(ORDINAL_WORDS):
        return ORDINAL_WORDS[value]
    suffix = "th" if 10 <= value % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(value % 10, "th")
    return f"{value}{suffix}"


# ----------------------------------------------------------------------------
# The block's notes
# ----------------------------------------------------------------------------

def write_block(out, notes):
    figures, source = notes["figures"], notes["source"]
    sdc, signoff, views = notes["sdc"], notes["signoff"], notes["views"]
    func = sdc["func"]
    banner(out, notes, "Bebhionn-IQE notes for chip integration")
    title(out, NOTES_TITLE)

    # 1 Block
    heading(out, "1 Block", "=")
    macros = sum(count for count, _ in figures["macro_columns"].values())
    paragraph(out,
        f"The DSP carries one instance of ``iqe``, a flat hard block on ASAP7 with {count(macros)} SRAM macros, "
        "placed against the equalizer partition. The symbol tap and the correction bus leave on the west "
        "edge, and clocks, resets, AXI4-Lite and scan on the south edge. These notes are generated by "
        "``make integration-notes`` from the release database, its hand-off views, the layout checks and "
        f"the sign-off report of the same final DEF ({source}). Every figure comes from them unless it "
        "names another source. The main figures are listed below.")
    table(out, ["Item", "Value"], [list(row) for row in block_rows(notes)], [34, 66])

    # 2 Placement
    heading(out, "2 Placement", "=")
    whole, part, supply = notes["blockage"]
    paragraph(out,
        "The block is placed unrotated and unmirrored (orientation R0), with its west edge facing the "
        "equalizer partition. A mirror or a rotation would take the pins off the edges and out of the "
        "order that the equalizer expects.")
    paragraph(out,
        f"The block keeps every routing layer over its outline. Its abstract blocks {layer_span(whole)} "
        f"over the whole die" + (f" and {layer_span(part)} everywhere except its supply straps" if part else "")
        + ", so no top-level wire may cross the block. The signal pins sit on the "
        f"{words(edge['edge'] for edge in notes['edges'])} edges and are reached from outside the outline "
        "on their own layer.")

    # 3 Pins
    heading(out, "3 Pins", "=")
    heading(out, "3.1 Edges", "-")
    paragraph(out,
        f"The signal pins of the final DEF ({source}) are listed below by edge. Positions are pin centres, "
        "counted from the lower left corner of the outline. The west edge runs from north to south and the "
        "south edge from west to east. The hand-off check found the abstract's pins in the same places and "
        "in the order of the pin-order file:")
    out.write(f"::\n\n    {notes['abstract_line']}\n\n")
    edges_table(out, notes)

    heading(out, "3.2 Order", "-")
    paragraph(out,
        "The order on both edges is given by the pin-order file of the interface agreement, which is "
        f"handed off with the views (SHA-256 {notes['pin_order_digest'][:12]}). The west edge runs from "
        "north to south in the equalizer's order, which interleaves both buses and both polarizations "
        "(Bebhionn-IQE interface, section 2.3). Every range is placed most significant bit first. The "
        "south edge runs from west to east in the groups below.")
    table(out, ["Pins", "Count", "Group"], [[pins, f"{count}", label] for label, pins, count in notes["south"]],
          [46, 12, 42])

    # 4 Clocks
    heading(out, "4 Clocks", "=")
    clk, axi = func["clocks"]["clk"], func["clocks"]["axi_clk"]
    if abs(axi[0] - 2 * clk[0]) > 1e-6 or clk[1] != 0 or axi[1] != 0:
        fail("the hand-off constraints do not define axi_clk as clk divided by two, both rising at 0")
    paragraph(out,
        f"``clk`` ({clk[0]:,.0f} ps) and ``axi_clk`` ({axi[0]:,.0f} ps) must come from the same source. "
        "``axi_clk`` is ``clk``'s source divided by two in the chip's clock controller, and its phase is "
        "fixed so that every rising edge of ``axi_clk`` falls on a rising edge of ``clk``. The constraints "
        f"define both clocks at their pins with a rising edge at time 0, and ``axi_clk`` high for "
        f"{axi[2] - axi[1]:,.0f} ps. The block has no synchronizer on data between the domains and times "
        "every crossing as one core period, with its hold check at the shared edge. ``axi_clk`` must "
        "therefore reach its pin as the divided clock with that phase, not as ``clk`` under a multicycle "
        "constraint.")
    trees, settings = notes["trees"], notes["settings"]
    west, east = settings["macro_advance"]["west"], settings["macro_advance"]["east"]
    paragraph(out,
        "Inside the block both trees are built to one insertion delay at the registers, "
        f"{abs(trees['gap']['slow']):.1f} ps apart at SS and {abs(trees['gap']['fast']):.1f} ps apart at FF. "
        "The SRAM macros need their clock ahead of the registers. Each macro branch starts at its own clock "
        "gate on the ``clk`` pin, and the ECO stage brings the capture buffers "
        f"{west[0]:g} to {west[1]:g} ps ahead of the mean register arrival at FF, as near {west[2]:g} ps as a "
        f"whole delay stage allows, and the history macros {east[0]:g} to {east[1]:g} ps ahead, as near "
        f"{east[2]:g} ps. "
        f"The {count(trees['macros'])} "
        f"macro clock pins run {trees['slow'][0]:.1f} to {trees['slow'][1]:.1f} ps early at SS and "
        f"{trees['fast'][0]:.1f} to {trees['fast'][1]:.1f} ps early at FF (clock tree check of the final "
        "database). The Liberty views give the insertion delay of each clock pin as clock tree paths, "
        "listed below for a rising edge at zero input transition. The shortest ``clk`` paths end at the "
        "clock pins of the SRAM macros.")
    insertion_table(out, notes["insertion"])
    previous_insertion(out, notes, "the block's")

    crossing = notes["crossing"]
    directions = crossing["directions"]
    paragraph(out,
        "Skew between the two clock pins adds to the crossing paths, which are timed in the block with the "
        "pins aligned. ``axi_clk`` arriving late takes from the hold slack from ``clk`` to ``axi_clk`` and "
        "from the setup slack from ``axi_clk`` to ``clk``, and arriving early from the other two, so the "
        "window on each side is the smaller of its two slacks. " + window_repair(notes, ""))
    paragraph(out,
        "The crossing-window check times the final database with the block's own constraints and the "
        "extraction of the routed database. Its worst crossing hold slack at FF is "
        f"{ps(directions[('clk', 'axi_clk')][0])} from ``clk`` to ``axi_clk`` and "
        f"{ps(directions[('axi_clk', 'clk')][0])} from ``axi_clk`` to ``clk``, and the setup slack at SS is "
        f"{ps(directions[('clk', 'axi_clk')][1])} and {ps(directions[('axi_clk', 'clk')][1])}. The window "
        "that these leave on each side is listed below with the check and path that set it, against the "
        "specification's least.")
    window_table(out, [(views["block"], crossing)])
    paragraph(out, f"{window_limits(crossing)}. {window_verdict(crossing)}")
    paragraph(out, setup_margin(notes))
    modes = [mode for mode in MODES if mode in {scene[0] for scene in signoff["slack_scenes"]}]
    corners = [corner for corner in ("SS", "TT", "FF")
               if corner in {scene[1] for scene in signoff["slack_scenes"]}]
    scenes = ("in both modes" if len(modes) == 2 else f"in ``{modes[0]}``") + f" at {words(corners)}"
    paragraph(out,
        f"Sign-off of the same final DEF, {scenes}, "
        + ("finds every path meeting setup, hold and recovery" if signoff["slack_met"]
           else "reports paths that miss setup, hold or recovery")
        + f". It measures a clock skew of {signoff['clock_skew_ns'] * 1000:.1f} ps and a clock latency "
        f"of {signoff['clock_latency_ns'] * 1000:.1f} ps at SS.")
    shift = sdc["shift"]["clocks"]
    if shift["clk"] != shift["axi_clk"]:
        fail("the shift constraints give the two clock pins different waveforms")
    paragraph(out,
        f"In ``shift`` the tester drives both clock pins at {shift['clk'][0] / 1000:.1f} ns with aligned edges.")

    # 5 Resets
    heading(out, "5 Resets", "=")
    lengths = notes["reset_lengths"]
    paragraph(out,
        "``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain. Both are active "
        "low, asserted asynchronously and released through synchronizers inside the block. They may be "
        "asserted at any time, in any order, alone or together, and need no ordering against the clocks. "
        "Each must stay low for at least the length that the table below gives (Bebhionn-IQE "
        "specification, section 3.3). What a reset of one domain alone does is given in the "
        "specification and at the ports and registers in the interface document (Bebhionn-IQE "
        "interface, section 5.6).")
    reset_table(out, func, lengths)
    reset_slacks = notes["reset_slacks"]
    inside = {}
    for port in ("rst_n", "axi_rst_n"):
        (value, targets), = [(value, targets) for value, targets in func["resets"][port] if targets != "registers"]
        budgets = {notes["budget_of"].get(output) for output in targets}
        if len(budgets) != 1 or None in budgets:
            fail(f"the outputs that {port} bounds have no single output budget")
        inside[port] = value - budgets.pop()
    paragraph(out,
        "The bound to an output counts to the partner's flops, so the port's output budget is part of it. "
        f"The arc from ``rst_n`` to ``corr_strobe`` has {inside['rst_n']:,.0f} ps inside the block, and the "
        f"arcs from ``axi_rst_n`` to the AXI ready and valid outputs have {inside['axi_rst_n']:,.0f} ps. "
        "The chip's path from the output pin to its flop must fit the output budget of section 6, as for "
        "the functional paths. With the block's own constraints at SS (hand-off timing check, section 8.3) "
        f"the worst path from ``rst_n`` ends at ``corr_strobe`` with {ps(reset_slacks['rst_n']['from_pin'][0])} "
        f"of slack, and every path into the AXI ready and valid outputs has "
        f"{ps(reset_slacks['axi_rst_n']['outputs'])} or more. The AXI arcs are bounded by one AXI period, "
        "not one core period (Bebhionn-IQE design review, finding I1).")
    paragraph(out,
        "While the core is in reset, AXI accesses to core registers end with SLVERR and ``corr_strobe`` "
        "stays low, so the equalizer needs no reset ordering. In ``shift`` ``scan_mode`` bypasses both "
        "synchronizers, and the tester drives the resets directly.")

    # 6 Port budgets
    heading(out, "6 Port budgets", "=")
    loads = func["loads"]
    general = [value for value, ports in loads if ports == "all_outputs"]
    special = [(value, ports) for value, ports in loads if ports != "all_outputs"]
    load_text = f"Every output carries {general[0]:g} fF" if general else ""
    if special:
        load_text += " except the " + words(f"{'AXI outputs' if 's_axi_' in ports else ports}, which carry "
                                            f"{value:g} fF" for value, ports in special)
    paragraph(out,
        "The block is timed against the port budgets of its constraints, listed below as the "
        "hand-off constraints set them. Each budget is the delay outside the block, counted from the mean "
        "clock arrival at the block's registers. In the hand-off constraints it counts from the clock pin "
        "of one register at that mean (section 8.2). The chip's clock should reach the partner flops at "
        "the insertion delay of section 4, and the chip's paths to and from these ports must fit the "
        f"budget. Every input, clocks and resets included, is driven by ``{notes['driving_cell']}`` in the "
        f"block's sign-off. {load_text}.")
    budget_table(out, notes)
    derate = func["derate"]
    paragraph(out,
        f"In ``func`` the scan ports are quiet and carry a nominal budget only. Setup is timed at SS, "
        f"{corner_text(notes['corners']['slow'])} with {100 * (derate[('cells', 'late')] - 1):.0f} % OCV "
        f"({100 * (derate[('macros', 'late')] - 1):.0f} % on the SRAM macros) and "
        f"{func['uncertainty']['setup']:g} ps uncertainty, and hold at SS and FF with "
        f"{func['uncertainty']['hold']:g} ps.")

    # 7 Power
    heading(out, "7 Power", "=")
    paragraph(out,
        "The block is fed at points on its M9 straps, as a bump array above it would feed it. Each rail "
        "has its points 50 µm apart, the two rails are interleaved, and each point lands on the nearest M9 "
        "strap of its own rail. The points of the final DEF, which the block's sign-off configuration "
        "feeds, are listed below in µm from the lower left corner of the outline.")
    feed_points_table(out, notes)
    straps, full, pitch, apart = notes["straps"]
    widths = notes["strap_widths"]
    paragraph(out,
        f"The supply pins are the {layer_span(supply)} straps, {widths} wide, each rail every "
        f"{words(f'{value:g} µm' for value in sorted(pitch))} and the rails "
        f"{words(f'{value:g} µm' for value in sorted(apart))} apart ({straps['VDD']} ``VDD`` and "
        f"{straps['VSS']} ``VSS`` straps{' over the full height' if full else ''}). The chip must connect at "
        "the points above.")
    percent, limit, _, _ = signoff["VDD"]
    paragraph(out,
        f"The specification's static drop limit is {limit:g} % of the supply on each rail, and that "
        f"{limit:g} % is the block's share, counted from the feed points into the block. The drop of the "
        "chip's grid from its supply down to the feed points adds to it and must fit the rest of the "
        f"chip's limit. Sign-off of the same final DEF (SHA-256 {signoff['digest'][:12]}) gives the figures "
        "below. They rest on the macros' planning powers and are estimates.")
    power_table(out, notes)

    # 8 Hand-off views
    heading(out, "8 Hand-off views", "=")
    heading(out, "8.1 Files", "-")
    paragraph(out,
        "``make handoff`` builds the views below into ``build/handoff`` from the final database, and "
        "``make signoff`` builds them as part of the back end. The netlist, GDS and SPEF are copies of the "
        "final database's own. The Liberty views are written from the functional constraints without "
        "driving cells, each corner in a router session of its own, because a driving cell on the clock "
        "port is counted into every arc and a session with both corners loaded can give the fast view the "
        "slow clock-to-output. The views carry no OCV derate, so the chip applies its own.")
    rows = [
        ("``iqe.gds``", "Merged layout of the block, with the kit's cell layouts in place. The PDK gives no "
                        "layout for the SRAM macros, which stay empty cells under their own names."),
        ("``iqe.v``", "Final gate netlist with the scan chains stitched, without fill and tap cells."),
        ("``iqe.lef``", f"Abstract with the outline, the signal pins on their edges and layers, the supply "
                        f"straps as pins on {layer_span(supply)}, {layer_span(whole)} blocked over the whole die"
                        + (f" and {layer_span(part)} blocked outside the supply straps" if part else "") + "."),
        ("``iqe_slow.lib``", f"Timing model at SS, {corner_text(notes['corners']['slow'])}, in the ``func`` "
                             "mode."),
        ("``iqe_fast.lib``", f"Timing model at FF, {corner_text(notes['corners']['fast'])}, in the ``func`` "
                             "mode."),
        ("``iqe.spef``", "Parasitics of the final database."),
        ("``iqe_func.sdc``, ``iqe_shift.sdc``", "Constraints of each mode as the chip applies them, in plain "
                                                "SDC that stands alone (section 8.2). They set no driving cell, "
                                                "because the chip drives the pins with its own cells."),
        ("``pin_order.txt``", "Pin-order file of the interface agreement, one range per line in edge order."),
        ("``views.txt``", "Module name, block name, ``LANES``"
                          + (", ``HISTORY_MACROS``" if "history_macros" in views else "") + " and outline of the set."),
        ("``checksums.sha256``", "SHA-256 sum of each view."),
    ]
    table(out, ["File", "Content"], [list(row) for row in rows], [20, 80])
    paragraph(out,
        "The two-lane derivative ``iqe_l2`` has a set of the same files in ``build/iqe_l2/handoff`` "
        f"(``make handoff LEVEL=iqe_l2``), with its own notes in the {NOTES_TITLE} of ``iqe_l2``. Both sets "
        "carry the module name ``iqe``, so only one of them can sit in a library unless the other is "
        f"renamed. ``views.txt`` states which block a set is (``lanes {views['lanes']}``"
        + (f", ``history_macros {views['history_macros']}``" if "history_macros" in views else "")
        + f" and the outline {views['outline']} for ``{views['block']}``), and the chip's flow should check "
        "it before it takes the views.")
    arcs, low, high = notes["arc_ratio"]
    paragraph(out,
        "The target ends with two checks. The first, whose report is ``build/handoff/work/check.log``, "
        "holds the abstract to the die of the final DEF, to the pin-order file (edge, layer and order of "
        "every pin) and to the blocking rules above, and ``views.txt`` to the build's "
        + ("block name, ``LANES`` and ``HISTORY_MACROS``, to the history macros of the netlist "
           if "history_macros" in views else "``LANES`` ")
        + "and to the outline of the final DEF. It requires every clock-to-output arc of the fast view to be "
        f"well below the slow one ({int(arcs):,} arcs at {low} to {high} of it), and the arcs of "
        f"{count(notes['arc_outputs'])} outputs in each view to equal, within "
        f"{check_handoff.ARRIVAL_TOLERANCE_PS:g} ps or {100 * check_handoff.ARRIVAL_TOLERANCE:g} %, the "
        "arrivals that the writing session itself reports without derates. A fast view that holds the slow "
        "delays fails both Liberty checks. It also requires the constraint files to be plain SDC, with the "
        "clocks propagated and a reference pin in every port budget. The second check times the "
        "constraints (section 8.3).")

    heading(out, "8.2 Constraints", "-")
    paragraph(out,
        "The hand-off constraints are written from the block's own by ``make handoff``, on the final "
        "database and its SPEF. They keep the block's clocks, uncertainty, case analysis, loads, derates "
        "and exceptions with their comments, and they are plain SDC: no file is sourced and no Tcl "
        "variable or procedure is used. The clocks are propagated in any case.")
    reference = notes["reference"]
    move = reference[("func", "clk")]["SS"][1] - reference[("func", "clk")]["FF"][1]
    paragraph(out,
        "The port budgets of section 6 count from the mean register arrival of their clock, which moves "
        f"by {move:.0f} ps between SS and FF for ``clk``, so a budget written as one number would be wrong "
        "at one corner at least. Each budget is therefore written with ``-reference_pin`` at the clock pin "
        "of one register, and the timer adds that pin's arrival at whichever corner it times.")
    same = all(reference[("func", clock)]["pin"] == reference[("shift", clock)]["pin"] for clock in CLOCKS)
    paragraph(out,
        "The block's own constraints take, at each corner on its own, the register whose arrival midway "
        "between early and late is nearest the mean. A register at the mean whose early and late arrivals "
        "spread wider than those of that choice still times the ports differently. For each clock the "
        "hand-off pin is therefore taken among the registers near the mean at both SS and FF, as the one "
        "whose early and late arrivals come nearest those of both corners' choices. Both corners are timed "
        "in one router session for the choice, so both arrivals come from the same registers and "
        "parasitics. The pins are chosen again for each layout, and "
        "``build/handoff/work/reference_pins_func.tsv`` and ``_shift.tsv`` list them. The pins of this "
        "layout are listed below, with their arrivals midway between early and late and the mean register "
        "arrival of their clock." + (" They are the same in both modes." if same else ""))
    reference_table(out, reference, same)
    spread = {clock: max(reference[(mode, clock)]["spread"] for mode in MODES) for clock in CLOCKS}
    paragraph(out,
        f"The early and late arrivals of the ``clk`` pin lie within {spread['clk']:.3f} ps of those of each "
        f"corner's own choice, and those of the ``axi_clk`` pin within {spread['axi_clk']:.3f} ps.")

    heading(out, "8.3 Timing of the constraints", "-")
    paragraph(out,
        "``make handoff`` (or ``make handoff-check`` alone) times the final database with its SPEF twice for "
        "each mode at SS and at FF, each time in a router session of its own: once with the block's own "
        "constraints, and once with the hand-off constraints and the block's driving cells "
        f"(``{notes['driving_cell']}`` at every input, as in sign-off). Each session reports the worst setup "
        "and hold slack of every port except the clock ports, over the paths that start at an input and "
        "over those that end at an output, the reset arcs included. Every slack must agree within "
        f"{check_handoff_timing.TOLERANCE_PS:g} ps. A port timed in one session only, a missing or "
        "unreadable report or a failed session fails the check as well. ``make handoff-check-mutant`` "
        f"raises the ``{check_handoff_timing.MUTANT_PORTS.split('[')[0]}`` input budget of a copy of "
        f"``iqe_func.sdc`` by {check_handoff_timing.MUTANT_CHANGE_PS:g} ps and passes only if the check "
        f"then fails on the setup slack of every ``{check_handoff_timing.MUTANT_PORTS.split('[')[0]}`` port "
        "and nothing else.")
    paragraph(out,
        "The slacks are compared without clock reconvergence pessimism removal (CRPR). A reference pin "
        "shares part of its clock path with the registers at the ports, and the credit for that shared "
        "part depends on where the pin sits in the tree, not on its arrival. The block's own constraints "
        "choose their register for each corner apart, and sign-off, which times each corner in a session "
        "of its own, chooses on its own extraction, so that credit is no property of the constraints. With "
        "CRPR the slacks differ by up to the amounts in the last column. A timer that reads the hand-off "
        "constraints with the block's netlist and SPEF grants the same credit. The results of the check "
        "are listed below.")
    timing_table(out, notes)
    untimed = sorted({row["untimed"] for row in notes["timing"]})
    paragraph(out,
        f"In each mode and corner {' or '.join(map(count, untimed))} ports have no timed path and are not "
        f"compared ({words(f'``{port}``' for port in notes['untimed_ports'])}, constant in both modes). "
        "The differences without CRPR are the gaps between the early and late arrivals of the reference "
        "pins and those of the registers that the block's own constraints choose (section 8.2). The "
        "check's result line reads:")
    out.write(f"::\n\n    {notes['timing_result']}\n\n")

    # 9 Scan
    heading(out, "9 Scan", "=")
    chains = notes["chains"]
    off = notes["off_chains"]
    owners = sorted({name.split(".")[0] for name in off})
    paragraph(out,
        "Functional use holds ``scan_en`` and ``scan_mode`` at 0. In test, ``scan_en`` is 1 during shift "
        "and also drives the SE pin of every clock gate, and ``scan_mode`` is 1 throughout and bypasses "
        f"both reset synchronizers. Each of the {len(chains)} chains holds flops of one clock domain. Every "
        f"flop is on a chain except the {count(len(off))} synchronizer stages of "
        f"{words(f'``{owner}``' for owner in owners)}"
        + (", which are cleared asynchronously," if notes["off_chain_async"] else "") + " and the "
        f"{notes['spares']['flops']} spare flops (section 10). The chains are first stitched by location "
        "after register cloning, and are ordered again once the clock trees are built. Each domain's flops "
        "are then taken depth first through its tree, the loads of every clock net nearest first, and cut "
        "into chains of equal length, so consecutive flops hang on one leaf clock net wherever a leaf "
        f"allows. {notes['same_leaf']:,} of the {notes['links']:,} links join two flops on one leaf clock "
        "net (chain list of the clock tree stage). The chains of the routed netlist are listed below, "
        "with their output polarity from the "
        "scan check of the routed netlist. The scan flops have inverting outputs, so a chain of an odd "
        "number of flops returns the complement of what was shifted in.")
    chain_table(out, chains)
    inverted_chains(out, chains, "the hand-off netlist of this release")

    # 10 Spare and revision cells
    spare_section(out, notes, "The block")

    # 11 Estimates
    heading(out, "11 Estimates", "=")
    paragraph(out,
        "The SRAM macros are timed with typical-only Liberty, the 64x256 macros are simulated with the "
        "project's own model because the PDK gives none, and the macro powers are the specification's "
        "planning values. The figures below rest on them and are estimates.")
    rows = [
        ("Slack of every path that starts or ends at an SRAM macro, at SS and FF",
         "Typical-only Liberty of both macros, with a doubled derate"),
        ("Macro clock advance and the shortest ``clk`` insertion delay of the Liberty views",
         "Hold requirement of the typical-only macro Liberty"),
        ("Static drop on both rails", "Planning powers of the macros"),
        ("Power at the typical corner", "Planning powers of the macros, and the workload's activity through "
                                        "the project's model of the 64x256 macros"),
    ]
    table(out, ["Figure", "Basis"], [list(row) for row in rows], [40, 60])


def reset_table(out, func, lengths):
    rows = []
    for port, clock in (("rst_n", "clk"), ("axi_rst_n", "axi_clk")):
        arcs = func["resets"][port]
        bound = [value for value, targets in arcs if targets == "registers"]
        outputs = [targets for _, targets in arcs if targets != "registers"][0]
        period = func["clocks"][clock][0]
        rows.append([f"``{port}``", f"{lengths[port]} ``{clock}`` cycles ({lengths[port] * period / 1000:.3f} ns)",
                     f"{bound[0] / 1000:.3f} ns",
                     "Every register, and " + words(f"``{output}``" for output in outputs)])
    table(out, ["Reset", "Minimum length", "Bound from the pin", "Arcs bounded"], rows, [18, 22, 30, 30])


def budget_table(out, notes):
    rows = []
    for (ports, direction, clock), modes in notes["budgets"].items():
        cells = []
        for mode in MODES:
            bounds = modes.get(mode)
            cells.append(f"{bounds['max']:,.0f} ps, {bounds['min']:,.0f} ps" if bounds else "")
        rows.append([ports, direction, f"``{clock}``"] + cells)
    table(out, ["Ports", "Direction", "Clock", "``func``, max and min", "``shift``, max and min"], rows,
          [36, 12, 12, 20, 20])


# ----------------------------------------------------------------------------
# The cost-down derivative against the block
# ----------------------------------------------------------------------------

def pin_comparison(out, notes, block_source):
    """Each edge's pins against the same pins in the block's abstract."""
    units = notes["units"]
    die_x, die_y = notes["die_origin"]
    block_size = notes["block_views"]["size"]
    pins = {"mine": {}, "theirs": notes["block_pins"]}
    for pin in notes["layout_pins"]:
        left, bottom, right, top = (value / units for value in pin["box"])
        pins["mine"][unescape(pin["name"])] = (pin["layer"], (left - die_x, bottom - die_y, right - die_x, top - die_y))
    unlike = [f"``{name}``" for name in sorted(set(pins["mine"]) ^ set(pins["theirs"]))]

    def edge_of(box, size):
        touching = [edge for edge, test in (("west", abs(box[0]) < 5e-4), ("south", abs(box[1]) < 5e-4),
                                             ("east", abs(box[2] - size[0]) < 5e-4),
                                             ("north", abs(box[3] - size[1]) < 5e-4)) if test]
        return touching[0] if len(touching) == 1 else None

    rows = []
    for edge in notes["edges"]:
        names = [name for name in map(unescape, edge["pins"]) if name in pins["theirs"]]
        index = 1 if edge["axis"] == "y" else 0
        falling = edge["edge"] in ("west", "east")
        spans, centres = {}, {}
        for side in ("theirs", "mine"):
            centres[side] = [((pins[side][name][1][0] + pins[side][name][1][2]) / 2,
                              (pins[side][name][1][1] + pins[side][name][1][3]) / 2) for name in names]
            along = [centre[index] for centre in centres[side]]
            if any((second >= first) if falling else (second <= first) for first, second in zip(along, along[1:])):
                unlike.append(f"the order of the {edge['edge']} edge")
            steps = [abs(second - first) for first, second in zip(along, along[1:])]
            spans[side] = (along[0], along[-1], min(steps), max(steps))
        for name in names:
            (layer, box), (other_layer, other) = pins["mine"][name], pins["theirs"][name]
            if layer != other_layer or edge_of(other, block_size) != edge["edge"] or \
                    abs((box[2] - box[0]) - (other[2] - other[0])) > 5e-4 or \
                    abs((box[3] - box[1]) - (other[3] - other[1])) > 5e-4:
                unlike.append(f"``{name}``")
        moves = [math.hypot(first[0] - second[0], first[1] - second[1])
                 for first, second in zip(centres["mine"], centres["theirs"])]
        rows.append([edge["edge"].capitalize(), f"{len(names)}"]
                    + [f"{spans[side][0]:.3f} to {spans[side][1]:.3f} µm" for side in ("theirs", "mine")]
                    + [f"{spans[side][2]:.2f} to {spans[side][3]:.2f} µm" for side in ("theirs", "mine")]
                    + [f"{min(moves):.3f} to {max(moves):.3f} µm"])
    if unlike:
        paragraph(out,
            f"Against the abstract of ``iqe`` ({block_source}) the following differ in layer, shape, edge or "
            f"order, or stand in one abstract only: {words(sorted(set(unlike)))}.")
    else:
        paragraph(out,
            f"Against the abstract of ``iqe`` ({block_source}) every signal pin keeps its layer, shape, edge "
            "and order, and only its place along the edge changes, since both edges are shorter. The span "
            "from the first to the last pin and the pitch of each edge are listed below for both, with the "
            "distance that the pins' centres move. Positions are counted from the lower left corner of "
            "each outline, along y on the west edge and along x on the south edge.")
    block = notes["views"]["block"]
    table(out, ["Edge", "Pins", "Span, ``iqe``", f"Span, ``{block}``", "Pitch, ``iqe``", f"Pitch, ``{block}``",
                "Pins moved by"], rows, [8, 7, 18, 18, 15, 15, 19])


def macro_clocks(out, notes):
    trees, settings = notes["trees"], notes["settings"]
    west, east = settings["macro_advance"]["west"], settings["macro_advance"]["east"]
    block_east = notes["block_settings"]["macro_advance"]["east"]
    history = notes["history"]["count"]
    paragraph(out,
        "Inside the derivative both trees are built to one insertion delay at the registers, "
        f"{abs(trees['gap']['slow']):.1f} ps apart at SS and {abs(trees['gap']['fast']):.1f} ps apart at FF. "
        f"The ECO stage brings the capture buffers {west[0]:g} to {west[1]:g} ps ahead of the mean register "
        f"arrival at FF, as near {west[2]:g} ps as a whole delay stage allows, and the history "
        f"macro{'s' if history > 1 else ''} {east[0]:g} to {east[1]:g} ps ahead, as near {east[2]:g} ps"
        + (", as in the block" if block_east == east else
           f", where the block aims at {block_east[2]:g} ps in the same band" if block_east[:2] == east[:2] else
           f", where the block holds its history macros {block_east[0]:g} to {block_east[1]:g} ps ahead")
        + f". The {count(trees['macros'])} macro clock pins run {trees['slow'][0]:.1f} to "
        f"{trees['slow'][1]:.1f} ps early at SS and {trees['fast'][0]:.1f} to {trees['fast'][1]:.1f} ps early "
        "at FF (clock tree check of the final database).")


def port_comparison(out, notes, block_source):
    """Worst port slack of each port group with the hand-off constraints,
    against the block's."""
    block = notes["views"]["block"]
    rows, changes, negative = [], [], []
    for label, direction, mode, _ in PORT_GROUPS:
        cells = []
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            values = []
            for slacks in (notes["port_slacks"], notes["block_port_slacks"]):
                found = slacks.get((label, mode, check, corner), [])
                values.append(min(found) if found else None)
            cells += [signed(value) if value is not None else "no timed path" for value in values]
            if None not in values:
                changes.append((abs(values[0] - values[1]), values[0] - values[1], check, label))
            if values[0] is not None and values[0] < 0:
                negative.append(f"{check} of the {label}")
        rows.append([label, f"``{mode}``"] + cells)
    paragraph(out,
        "The worst slack of each group of ports with the hand-off constraints is listed below against that "
        f"of ``iqe`` ({block_source}), setup at SS and hold at FF, both with CRPR. Each layout is timed "
        "with its own SPEF in the hand-off timing check (section 8.3). The scan ports are given in "
        "``shift``, where their budgets apply, and the others in ``func``.")
    table(out, ["Ports", "Mode", f"Setup, ``{block}``", "Setup, ``iqe``", f"Hold, ``{block}``", "Hold, ``iqe``"],
          rows, [30, 10, 15, 15, 15, 15])
    largest = max(changes)
    paragraph(out,
        (f"Every port of ``{block}`` meets its budget. " if not negative else
         f"The {words(negative)} miss their budgets. ")
        + f"The largest change against ``iqe`` is {signed(largest[1])} in the {largest[2]} slack of the "
        f"{largest[3]}.")


def estimates(out, notes):
    history, block_history = notes["history"], notes["block_history"]
    powers = {master: power for master, _, power in notes["macro_power"]}
    heading(out, "11 Estimates", "=")
    paragraph(out,
        "The SRAM macros are timed with typical-only Liberty and simulated with the project's own models, "
        "and the macro powers are planning values. The specification prices the 256x64 and the 64x256 "
        f"macros only, so the ``{history['master']}`` is planned at {powers[history['master']]:.1f} mW, and "
        f"its Liberty repeats the timing of the ``{block_history['master']}`` at four times the depth "
        "(Bebhionn-IQE specification, sections 12.1 and 12.4). The figures below rest on them and are "
        "estimates.")
    rows = [
        ("Slack of every path that starts or ends at an SRAM macro, at SS and FF",
         f"Typical-only Liberty of both macros, with a doubled derate, and the arcs of the "
         f"``{block_history['master']}`` for the ``{history['master']}``"),
        ("Macro clock advance and the shortest ``clk`` insertion delay of the Liberty views",
         "Hold requirement of the typical-only macro Liberty"),
        ("Static drop on both rails", f"Planning powers of the macros, {powers[history['master']]:.1f} mW for "
                                      f"the ``{history['master']}``"),
        ("Power at the typical corner", "Planning powers of the macros, and the workload's activity through "
                                        "the project's models of the macros"),
    ]
    table(out, ["Figure", "Basis"], [list(row) for row in rows], [40, 60])


# ----------------------------------------------------------------------------
# The notes of the derivative and the speed grade
# ----------------------------------------------------------------------------

def write_derivative(out, notes):
    figures, source, views = notes["figures"], notes["source"], notes["views"]
    block = views["block"]
    grade = notes["level"] == "iqe_1g2"
    cost_down = LEVEL_HISTORY_MACROS[notes["level"]] != LEVEL_HISTORY_MACROS["iqe"]
    noun = "speed grade" if grade else "derivative"
    func = notes["sdc"]["func"]
    clk, axi = func["clocks"]["clk"], func["clocks"]["axi_clk"]
    block_source = notes["block_insertion"][1]
    banner(out, notes, f"integration notes of the {noun} {block}")
    title(out, f"{NOTES_TITLE}, {block}")

    if grade:
        paragraph(out,
            f"``{block}`` is the speed grade of the block ``iqe``, built from the same RTL with ``LANES`` = "
            f"{views['lanes']} and hardened with ``clk`` at {clk[0]:,.0f} ps ({1000 / clk[0]:.1f} GHz) and "
            f"``axi_clk`` at {axi[0]:,.0f} ps. These notes are generated by ``scripts/integration_notes.py`` "
            f"through ``make integration-notes`` from the release database ({source}). The text of the "
            f"{NOTES_TITLE} holds for the speed grade except for what is listed below, under the same section "
            "numbers. A figure of those notes that is not restated here, such as the reset slacks of section "
            f"5, was measured on ``iqe`` alone and does not describe ``{block}``. Every figure below comes "
            f"from that database ({source}) unless it names another source.")
    elif cost_down:
        history, block_history = notes["history"], notes["block_history"]
        macros = sum(number for number, _ in figures["macro_columns"].values())
        block_macros = macros - history["count"] + block_history["count"]
        paragraph(out,
            f"``{block}`` is the cost-down derivative of the block ``iqe``, built from the same RTL with "
            f"``LANES`` = {views['lanes']} and ``HISTORY_MACROS`` = {history['count']}. Its window history is "
            f"held in {count(history['count'])} ``{history['master']}`` in place of the "
            f"{count(block_history['count'])} ``{block_history['master']}`` of the block, so it carries "
            f"{count(macros)} SRAM macros in place of {count(block_macros)} and has a smaller outline. Its "
            "pins and their order, clocks, modes, port budgets and register map are those of ``iqe``. These "
            "notes are generated by ``scripts/integration_notes.py`` through ``make integration-notes`` from "
            f"the release database ({source}). The text of the {NOTES_TITLE} holds for the derivative except "
            "for what is listed below, under the same section numbers. A figure of those notes that is not "
            f"restated here, such as the reset slacks of section 5, was measured on ``iqe`` alone and does not "
            f"describe ``{block}``. Every figure below comes from that database ({source}) unless it names "
            "another source.")
    else:
        paragraph(out,
            f"``{block}`` is the derivative of the block ``iqe`` built from the same RTL with ``LANES`` = "
            f"{views['lanes']} and hardened with its own outline. These notes are generated by "
            "``scripts/integration_notes.py`` through ``make integration-notes`` from the release database "
            f"({source}). The text of the {NOTES_TITLE} holds for the derivative except for what is listed "
            "below, under the same section numbers. A figure of those notes that is not restated here, such "
            "as the macro clock advance of section 4 or the reset slacks of section 5, was measured on ``iqe`` "
            f"alone and does not describe ``{block}``. Every figure below comes from that database ({source}) "
            "unless it names another source.")

    # 1 Block
    heading(out, "1 Block", "=")
    paragraph(out, f"The main figures of the {noun} are listed below ({source}).")
    table(out, ["Item", "Value"], [list(row) for row in block_rows(notes)], [34, 66])
    if grade:
        width, height = notes["block_views"]["size"]
        if abs(width - figures["width"]) < 5e-4 and abs(height - figures["height"]) < 5e-4:
            paragraph(out, f"The outline is that of ``iqe`` ({block_source}, ``views.txt``).")
        else:
            paragraph(out,
                f"The outline differs from that of ``iqe``, {width:.3f} by {height:.3f} µm ({block_source}, "
                f"``views.txt``), by {figures['width'] - width:+.3f} µm on the north edge and "
                f"{figures['height'] - height:+.3f} µm on the west edge.")
        paragraph(out,
            "The hand-off views of the block and of the speed grade both carry the module name ``iqe``: the "
            "design of the DEF, the macro of the abstract, the cell of both Liberty views and the top module "
            "of the netlist. Both have ``LANES`` = 1, so only the block name of ``views.txt`` (section 8.1) "
            "tells the two sets apart. Only one of them can sit in a library unless the other is renamed, and "
            "the chip's flow should check ``views.txt`` before it takes the views.")
    elif cost_down:
        block_views = notes["block_views"]
        width, height = block_views["size"]
        area, block_area = figures["width"] * figures["height"], width * height
        paragraph(out,
            f"The outline is {figures['width']:.3f} by {figures['height']:.3f} µm against {width:.3f} by "
            f"{height:.3f} µm for ``iqe`` ({block_source}, ``views.txt``), {area:,.0f} µm² against "
            f"{block_area:,.0f} µm² or {100 * (1 - area / block_area):.1f} % less. The north edge is "
            f"{width - figures['width']:.3f} µm and the west edge {height - figures['height']:.3f} µm shorter.")
        paragraph(out,
            "The hand-off views of the block and of the derivative both carry the module name ``iqe``: the "
            "design of the DEF, the macro of the abstract, the cell of both Liberty views and the top module "
            "of the netlist. ``ID`` reads the same at both, because their ports must match, so software "
            "cannot tell them apart. Both have ``LANES`` = 1, and only the block name, the history macros and "
            "the outline of ``views.txt`` (section 8.1) tell the two sets apart: "
            f"``block {block}``, ``history_macros {views['history_macros']}`` and ``outline "
            f"{views['outline']}`` here, against ``block {block_views['block']}``, "
            f"{notes['block_history']['count']} history macros and ``outline {block_views['outline']}`` for "
            "``iqe``. Only one of the two sets can sit in a library unless the other is renamed, and the "
            "chip's flow must check ``views.txt`` before it takes the views.")
    else:
        paragraph(out,
            "The hand-off views of the block and of the derivative both carry the module name ``iqe``: the "
            "design of the DEF, the macro of the abstract, the cell of both Liberty views and the top module "
            "of the netlist. Only one of the two sets can therefore sit in a library unless the other is "
            "renamed. The file ``views.txt`` of each set states its ``LANES`` and outline (section 8.1), and "
            "the chip's flow should check it before it takes the views.")

    # 3 Pins
    heading(out, "3 Pins", "=")
    heading(out, "3.1 Edges", "-")
    paragraph(out,
        f"The signal pins of the final DEF ({source}) are listed below by edge. Positions are pin centres, "
        "counted from the lower left corner of the outline. The west edge runs from north to south and the "
        "south edge from west to east, as for the block.")
    edges_table(out, notes)
    if grade:
        moves = notes["pin_moves"]
        if not (moves["moved"] or moves["missing"] or moves["extra"]):
            paragraph(out,
                f"Each of the {moves['pins']} signal pins has the place, shape and layer of the same pin in "
                f"the abstract of ``iqe`` ({block_source}).")
        else:
            text = (f"{len(moves['moved'])} of the {moves['pins']} signal pins differ in place, shape or layer "
                    f"from the same pins in the abstract of ``iqe`` ({block_source})")
            if moves["moved"]:
                text += f", their centres by up to {max(offset for _, offset in moves['moved']):.3f} µm"
            for names, what in ((moves["missing"], "is not in the abstract of ``iqe``"),
                                (moves["extra"], "of the abstract of ``iqe`` is not in the final DEF")):
                if names:
                    text += f". {'Pin' if len(names) == 1 else 'Pins'} {words(f'``{name}``' for name in names)} " \
                            f"{what if len(names) == 1 else what.replace('is not', 'are not')}"
            paragraph(out, text + ".")
    if cost_down:
        pin_comparison(out, notes, block_source)
    heading(out, "3.2 Order", "-")
    paragraph(out,
        "The pin-order file handed off with the views is the block's own, byte for byte (SHA-256 "
        f"{notes['pin_order_digest'][:12]}), so the order of section 3.2 of the block's notes holds. The "
        f"hand-off check found the abstract's pins in that order ({source}):")
    out.write(f"::\n\n    {notes['abstract_line']}\n\n")

    # 4 Clocks
    heading(out, "4 Clocks", "=")
    if grade:
        if abs(axi[0] - 2 * clk[0]) > 1e-6 or clk[1] != 0 or axi[1] != 0:
            fail("the hand-off constraints do not define axi_clk as clk divided by two, both rising at 0")
        paragraph(out,
            f"``clk`` ({clk[0]:,.0f} ps) and ``axi_clk`` ({axi[0]:,.0f} ps) must come from the same source, "
            "with ``axi_clk`` divided by two and in the phase that section 4 of the block's notes gives.")
        trees, settings = notes["trees"], notes["settings"]
        west, east = settings["macro_advance"]["west"], settings["macro_advance"]["east"]
        block_east = notes["block_settings"]["macro_advance"]["east"]
        paragraph(out,
            "Inside the speed grade both trees are built to one insertion delay at the registers, "
            f"{abs(trees['gap']['slow']):.1f} ps apart at SS and {abs(trees['gap']['fast']):.1f} ps apart at "
            "FF. The ECO stage brings the capture buffers "
            f"{west[0]:g} to {west[1]:g} ps ahead of the mean register arrival at FF, as near {west[2]:g} ps as "
            f"a whole delay stage allows, and the history macros {east[0]:g} to {east[1]:g} ps ahead, as near "
            f"{east[2]:g} ps"
            + (f", where the block holds them {block_east[0]:g} to {block_east[1]:g} ps ahead"
               if block_east != east else "")
            + f". The {count(trees['macros'])} macro clock pins run {trees['slow'][0]:.1f} to "
            f"{trees['slow'][1]:.1f} ps early at SS and {trees['fast'][0]:.1f} to {trees['fast'][1]:.1f} ps "
            "early at FF (clock tree check of the final database).")
    elif cost_down:
        macro_clocks(out, notes)
    paragraph(out,
        "The Liberty views give the insertion delay of each clock pin as clock tree paths, listed below for "
        f"a rising edge at zero input transition ({source}).")
    insertion_table(out, notes["insertion"])
    block_insertion, insertion_source = notes["block_insertion"]
    paragraph(out,
        f"Against the block's views ({insertion_source}) the insertion delays change as listed below, the "
        f"{noun}'s figure less the block's. A top level that balances its clock to the block's "
        f"insertion delay must use the {noun}'s own figures for ``{block}``.")
    change_table(out, notes["insertion"], block_insertion)
    previous_insertion(out, notes, f"the {noun}'s")

    crossing = notes["crossing"]
    block_crossing, crossing_source = notes["block_crossing"]
    paragraph(out,
        "The crossing-window check times the final database with the block's own constraints and the "
        f"extraction of the routed database. Its worst crossing slacks are listed below, for the {noun} "
        f"({source}) and for the block ({crossing_source}).")
    rows = []
    for direction in CROSSINGS:
        launch, capture = direction
        mine, theirs = crossing["directions"][direction], block_crossing["directions"][direction]
        rows.append([f"``{launch}`` to ``{capture}``", ps(mine[0]), ps(mine[1]), ps(theirs[0]), ps(theirs[1])])
    table(out, ["Crossing", "Hold at FF", "Setup at SS", "Block, hold at FF", "Block, setup at SS"], rows,
          [28, 18, 18, 18, 18])
    paragraph(out,
        "``axi_clk`` arriving late takes from the hold slack from ``clk`` to ``axi_clk`` and from the setup "
        "slack from ``axi_clk`` to ``clk``, and arriving early from the other two. The window that these "
        "leave on each side is listed below with the check and path that set it, against the "
        "specification's least for each.")
    window_table(out, [(block, crossing), ("iqe", block_crossing)])
    block_windows = block_crossing["windows"]
    paragraph(out,
        f"{window_limits(crossing)} (for the block, {math.floor(block_windows['late']['window'])} ps and "
        f"{math.floor(block_windows['early']['window'])} ps). {window_verdict(crossing)}")
    same = notes["settings"]["window"] == notes["block_settings"]["window"]
    paragraph(out, window_repair(notes, ", as for the block" if same else "") + " " + setup_margin(notes))
    guard = notes["settings"]["macro_guard"]
    if guard:
        setup = func["uncertainty"]["setup"]
        paragraph(out,
            f"At {clk[0]:,.0f} ps the flow guards the SRAM macros, whose views are typical only, apart from "
            f"the setup aim. It times their arcs with a late derate of {guard['late_derate']:.2f}, where the "
            f"constraints set {func['derate'][('macros', 'late')]:.2f}, and repairs the paths into a macro "
            f"against {setup + guard['input_uncertainty']:g} ps of setup uncertainty in place of {setup:g} ps.")
    signoff = notes["signoff"]
    paragraph(out,
        f"Sign-off of the same final DEF measures a clock skew of {signoff['clock_skew_ns'] * 1000:.1f} ps "
        f"and a clock latency of {signoff['clock_latency_ns'] * 1000:.1f} ps at SS ({source}).")

    # 5 Resets
    if grade:
        heading(out, "5 Resets", "=")
        paragraph(out,
            "The resets behave as in the block, and their minimum lengths are counted in cycles of each "
            "reset's own clock (Bebhionn-IQE specification, section 3.3). At the speed grade's periods they "
            f"come to the lengths below, with the bounds from the pin that the hand-off constraints set "
            f"({source}).")
        reset_table(out, func, notes["reset_lengths"])

    # 6 Port budgets
    heading(out, "6 Port budgets", "=")
    paragraph(out,
        f"The hand-off constraints set the port budgets below ({source}), each counted from the reference "
        "pin of its clock (section 8.2).")
    budget_table(out, notes)
    if cost_down:
        port_comparison(out, notes, block_source)

    # 7 Power
    heading(out, "7 Power", "=")
    paragraph(out,
        f"The feed points of the {noun} lie on its own M9 straps, 50 µm apart on each rail with the "
        f"rails interleaved, as for the block. The points of the final DEF ({source}) are listed below in "
        f"µm from the lower left corner of the outline, and the sign-off configuration of ``{block}`` feeds "
        "the same points.")
    feed_points_table(out, notes)
    straps, full, _, _ = notes["straps"]
    paragraph(out,
        f"The M9 straps hold {straps['VDD']} ``VDD`` and {straps['VSS']} ``VSS`` lines"
        f"{' over the full height' if full else ''} ({source}).")
    paragraph(out,
        f"Sign-off of the same final DEF (SHA-256 {signoff['digest'][:12]}) gives the figures below "
        f"({source}). They rest on the macros' planning powers and are estimates.")
    power_table(out, notes)

    # 8 Hand-off views
    heading(out, "8 Hand-off views", "=")
    heading(out, "8.1 Files", "-")
    paragraph(out,
        f"The {noun}'s views have the block's file names and are built into its own hand-off folder. "
        f"Its ``views.txt`` reads as below ({source}).")
    entries = [["``module``", f"``{views['module']}``"], ["``block``", f"``{block}``"], ["``lanes``", views["lanes"]]]
    if "history_macros" in views:
        entries.append(["``history_macros``", views["history_macros"]])
    table(out, ["Entry", "Value"], entries + [["``outline``", views["outline"]]], [30, 70])
    arcs, low, high = notes["arc_ratio"]
    if "history_macros" in views:
        paragraph(out,
            "The hand-off check holds the block name, ``LANES`` and ``HISTORY_MACROS`` of ``views.txt`` to "
            "the build, the history macros also to the netlist, and the outline to the final DEF. Its line "
            "on ``views.txt`` reads:")
        out.write(f"::\n\n    {notes['views_line']}\n\n")
        paragraph(out,
            f"It found {int(arcs):,} clock-to-output arcs, the fast view's at {low} to {high} of the slow "
            f"one's, and passed ({source}).")
    else:
        paragraph(out,
            "The hand-off check holds the outline of ``views.txt`` to the final DEF. It found "
            f"{int(arcs):,} clock-to-output arcs, the fast view's at {low} to {high} of the slow one's, and "
            f"passed ({source}).")

    heading(out, "8.2 Constraints", "-")
    reference = notes["reference"]
    same = all(reference[("func", clock)]["pin"] == reference[("shift", clock)]["pin"] for clock in CLOCKS)
    paragraph(out,
        f"The reference pins of the hand-off constraints ({source}) are listed below, with their arrivals "
        "midway between early and late and the mean register arrival of their clock."
        + (" They are the same in both modes." if same else ""))
    reference_table(out, reference, same)
    spread = {clock: max(reference[(mode, clock)]["spread"] for mode in MODES) for clock in CLOCKS}
    paragraph(out,
        f"The early and late arrivals of the ``clk`` pin lie within {spread['clk']:.3f} ps of those of each "
        f"corner's own choice, and those of the ``axi_clk`` pin within {spread['axi_clk']:.3f} ps.")

    heading(out, "8.3 Timing of the constraints", "-")
    paragraph(out,
        "The hand-off timing check compared the port slacks of the hand-off constraints with those of the "
        f"block's own, as listed below ({source}).")
    timing_table(out, notes)
    untimed = sorted({row["untimed"] for row in notes["timing"]})
    paragraph(out,
        f"In each mode and corner, {' or '.join(map(str, untimed))} ports have no timed path and are not "
        "compared. The check's result line reads:")
    out.write(f"::\n\n    {notes['timing_result']}\n\n")

    # 9 Scan
    heading(out, "9 Scan", "=")
    chains = notes["chains"]
    paragraph(out,
        f"The {noun} has {len(chains)} scan chains. Their lengths and clocks come from the chain list of "
        "the clock tree stage, and their output polarity from the scan check of the routed netlist "
        f"({source}). {notes['same_leaf']:,} of the {notes['links']:,} links join two flops on one leaf "
        f"clock net. As in the block, the {count(len(notes['off_chains']))} synchronizer stages and the "
        f"{notes['spares']['flops']} spare flops are on no chain.")
    chain_table(out, chains)
    inverted_chains(out, chains, f"the {noun}'s hand-off netlist")

    # 10 Spare and revision cells
    spare_section(out, notes, f"The {noun}")

    # 11 Estimates
    if cost_down:
        estimates(out, notes)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check_source(run, commit, what):
    if not re.fullmatch(r"\d{3}", run):
        fail(f"{what} run must be three digits (runs/NNN), not '{run}'")
    found = subprocess.run(["git", "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True, cwd=ROOT)
    if found.returncode != 0:
        fail(f"{what} commit '{commit}' is not in the repository")
    return f"run {run}, layout of commit {commit}"


def other_views(folder, lanes, history, what):
    """Insertion delays of another hand-off set of the given lane count and
    history macros."""
    views = read_views(folder)
    if views["module"] != "iqe" or views["lanes"] != lanes or stated_history(views) != history:
        fail(f"{folder}/views.txt: module {views['module']} with lanes {views['lanes']} and "
             f"{stated_history(views)} history macros, not iqe with lanes {lanes} and {history} as {what} needs")
    check_checksums(folder)
    return handoff_views(folder)["insertion"]


def abstract_pins(folder):
    """Layer and box of each signal pin in another hand-off set's abstract."""
    path = os.path.join(folder, "iqe.lef")
    macro = read_lef(path, {"sites": {}, "macros": {}})["macros"].get("iqe")
    if macro is None:
        fail(f"{path}: no macro iqe")
    pins = {}
    for name, pin in macro["pins"].items():
        if pin.get("use") != "SIGNAL":
            continue
        if len(pin.get("rects", [])) != 1:
            fail(f"{path}: pin {name} is not one shape")
        pins[name] = pin["rects"][0]
    if not pins:
        fail(f"{path}: no signal pins")
    return pins


def pin_moves(layout, other):
    """Signal pins of the final DEF whose layer or box differs from those of
    another abstract, with the offset of their centres in um."""
    units = layout["units"]
    x0, y0 = layout["die"][0], layout["die"][1]
    moved, placed = [], set()
    for pin in layout["pins"]:
        name = unescape(pin["name"])
        placed.add(name)
        if name not in other:
            continue
        layer, box = other[name]
        mine = ((pin["box"][0] - x0) / units, (pin["box"][1] - y0) / units,
                (pin["box"][2] - x0) / units, (pin["box"][3] - y0) / units)
        if layer != pin["layer"] or any(abs(first - second) > 5e-4 for first, second in zip(mine, box)):
            offset = math.hypot((mine[0] + mine[2] - box[0] - box[2]) / 2,
                                (mine[1] + mine[3] - box[1] - box[3]) / 2)
            moved.append((name, offset))
    return {"pins": len(layout["pins"]), "moved": moved, "missing": sorted(placed - set(other)),
            "extra": sorted(set(other) - placed)}


def output_budgets(raw):
    """The largest functional output budget of each output pattern."""
    budgets = {}
    for mode, direction, _, bound, value, pattern in raw:
        if mode == "func" and direction == "output" and bound == "max":
            budgets[pattern] = value
    return budgets


def budget_of(budgets, port):
    found = {value for pattern, value in budgets.items() if pattern.fullmatch(port)}
    return found.pop() if len(found) == 1 else None


def read_arc_outputs(folder):
    path = os.path.join(folder, "work", "check.log")
    with open(need(path)) as handle:
        found = re.findall(r"^Liberty: (slow|fast) \S+ to (\S+) (?:late|early): view", handle.read(), re.M)
    outputs = {corner: {port for view, port in found if view == corner} for corner in CORNERS}
    if not outputs["slow"] or outputs["slow"] != outputs["fast"]:
        fail(f"{path}: no arrival comparison of the same outputs in both views")
    return len(outputs["slow"])


def read_untimed_ports(folder):
    path = need(os.path.join(folder, "work", "timing", "func_slow_block.tsv"))
    checks = {}
    with open(path) as handle:
        for line in handle:
            match = check_handoff_timing.LINE.match(line.rstrip("\n"))
            if match:
                checks.setdefault(match.group(1), set()).add(match.group(4) == "none")
    untimed = sorted(port for port, empty in checks.items() if empty == {True})
    if not checks:
        fail(f"{path}: no port rows")
    return untimed


def read_port_slacks(folder):
    """Slacks with CRPR of the ports with the hand-off constraints, by port
    group, mode, check and corner."""
    slacks = {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            path = need(os.path.join(folder, "work", "timing", f"{mode}_{corner}_handoff.tsv"))
            rows = 0
            with open(path) as handle:
                for line in handle:
                    match = check_handoff_timing.LINE.match(line.rstrip("\n"))
                    if not match:
                        continue
                    port, direction, check, slack = match.groups()[:4]
                    groups = [label for label, kind, _, pattern in PORT_GROUPS
                              if kind == direction and pattern.match(port)]
                    if len(groups) != 1:
                        fail(f"{path}: {direction} {port} belongs to {len(groups)} port groups, not one")
                    found = slacks.setdefault((groups[0], mode, check, name), [])
                    if slack != "none":
                        found.append(float(slack))
                    rows += 1
            if rows == 0:
                fail(f"{path}: no port rows")
    return slacks


def history_macros(layout, history, path):
    """The history macros of the final DEF, which must be the level's."""
    masters = check_handoff.HISTORY_MASTERS
    found = {master: layout["masters"].get(master, 0) for master in masters.values()}
    if found != {master: history if master == masters[history] else 0 for master in masters.values()}:
        fail(f"{path}: history macros {found}, not the {history} {masters[history]} of the level")
    return {"count": history, "master": masters[history]}


def macro_power(block, layout):
    path = need(os.path.join(ROOT, "signoff", f"{block}.limits.toml"))
    with open(path, "rb") as handle:
        powers = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    result = []
    for master, power in sorted(powers.items()):
        count = layout["masters"].get(master, 0)
        if count == 0:
            fail(f"{path}: macro {master} has a planning power but no instance in the final DEF")
        result.append((master, count, float(power)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--crossing", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--spares-log", required=True)
    parser.add_argument("--clock-trees", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--level", required=True, choices=LEVEL_LANES)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--block-handoff")
    parser.add_argument("--block-crossing")
    parser.add_argument("--block-run")
    parser.add_argument("--block-commit")
    parser.add_argument("--previous-handoff")
    parser.add_argument("--previous-run")
    parser.add_argument("--previous-commit")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--plant", choices=PLANTS, help="plant a fault in the final DEF as it is read")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    source = check_source(args.run, args.commit, "the")
    lanes = LEVEL_LANES[args.level]
    history = LEVEL_HISTORY_MACROS[args.level]
    compared = args.level != "iqe"
    if compared and not all((args.block_handoff, args.block_crossing, args.block_run, args.block_commit)):
        fail(f"the notes of {args.level} need --block-handoff, --block-crossing, --block-run and --block-commit")
    if args.previous_handoff and not (args.previous_run and args.previous_commit):
        fail("--previous-handoff needs --previous-run and --previous-commit")
    if not args.lef:
        fail("no LEF of the kit's cells and macros was given")

    # Hand-off views
    views = read_views(args.handoff)
    if views["module"] != "iqe" or views["lanes"] != lanes or views["block"] != args.level:
        fail(f"{args.handoff}/views.txt: module {views['module']} with lanes {views['lanes']} as "
             f"{views['block']}, not iqe with lanes {lanes} as {args.level}")
    if stated_history(views) != history or (history != 3 and "history_macros" not in views):
        fail(f"{args.handoff}/views.txt: history_macros {views.get('history_macros', 'missing')}, "
             f"not the {history} of {args.level}")
    check_checksums(args.handoff)

    # Layout, spares and revision cells
    library = {"sites": {}, "macros": {}}
    for path in args.lef:
        read_lef(path, library)
    def_path = os.path.join(args.layout, "final.def")
    layout = read_def(def_path, library, args.plant)
    figures = layout_figures(layout, library, def_path)
    spares = spare_figures(layout, library, figures, def_path)
    revision = revision_figures(layout, library, figures, def_path)
    spares_result = check_spares_log(args.spares_log, spares, revision)
    if any(abs(first - second) > 5e-4 for first, second in
           zip(views["size"], (figures["width"], figures["height"]))):
        fail(f"{args.handoff}/views.txt: outline {views['outline']}, not that of {def_path}")
    abstract = module_names(args.handoff, layout)
    check_abstract(abstract, layout, figures, args.handoff)

    with open(need(args.pin_order), "rb") as first, \
            open(need(os.path.join(args.handoff, "pin_order.txt")), "rb") as second:
        if first.read() != second.read():
            fail(f"{args.handoff}/pin_order.txt differs from {args.pin_order}")

    # Comparisons
    settings = read_flow_settings(args.level)
    block_insertion = block_crossing = previous = None
    if compared:
        block_source = check_source(args.block_run, args.block_commit, "the block's")
        block_insertion = (other_views(args.block_handoff, "1", LEVEL_HISTORY_MACROS["iqe"], "the block"),
                           block_source)
        block_settings = read_flow_settings("iqe")
        block_crossing = (read_crossing(args.block_crossing, "iqe", block_settings), block_source)
    if args.previous_handoff:
        previous_source = check_source(args.previous_run, args.previous_commit, "the previous release's")
        previous = (other_views(args.previous_handoff, lanes, history, "the previous release"), previous_source)

    reference = read_reference_pins(args.handoff)
    budgets, raw_budgets = read_budgets(args.handoff, reference)
    sdc = read_handoff_sdc(args.handoff)
    abstract_line, arc_ratio, views_line = read_check_log(args.handoff)
    if "history_macros" in views and views_line is None:
        fail(f"{args.handoff}/work/check.log: no Views line, which the check writes for a set with history_macros")
    timing, timing_result = read_timing_log(args.handoff)
    chains, same_leaf, links, off_chains = read_chains(args.layout, args.scan_chains, set(layout["flops"]))
    stage, markers = read_stage_report(args.layout)
    points, straps = check_feed_points(def_path, views["block"])
    signoff = read_signoff(args.signoff_report, def_path, views["block"])
    handoff = handoff_views(args.handoff)
    edges = pin_edges(layout, def_path)
    widths = {width for (net, layer), found in layout["strap_widths"].items() if layer == "M9" for width in found}
    if len(widths) != 1:
        fail(f"{def_path}: M9 straps of widths {sorted(widths)}, not one width")

    notes = {
        "args": args, "source": source, "views": views, "figures": figures, "units": layout["units"],
        "die_origin": (layout["die"][0] / layout["units"], layout["die"][1] / layout["units"]),
        "supply_pins": layout["supply_pins"], "sdc": sdc, "stage": stage, "markers": markers,
        "edges": edges, "pin_order_digest": sha256(args.pin_order),
        "abstract_line": abstract_line, "arc_ratio": arc_ratio, "views_line": views_line,
        "insertion": handoff["insertion"], "corners": {"slow": handoff["slow"], "fast": handoff["fast"]},
        "block_insertion": block_insertion, "previous": previous,
        "crossing": read_crossing(args.crossing, args.level, settings), "block_crossing": block_crossing,
        "level": args.level, "settings": settings,
        "budgets": budgets, "feed_points": points, "straps": straps,
        "strap_widths": f"{widths.pop() / layout['units']:g} µm", "signoff": signoff,
        "macro_power": macro_power(views["block"], layout),
        "reference": reference, "timing": timing, "timing_result": timing_result,
        "chains": chains, "same_leaf": same_leaf, "links": links, "off_chains": off_chains,
        "spares": spares, "revision": revision, "spares_result": spares_result,
    }
    if compared:
        write = write_derivative
        notes["block_settings"] = block_settings
        if args.level == "iqe_1g2":
            notes.update({
                "block_views": read_views(args.block_handoff),
                "pin_moves": pin_moves(layout, abstract_pins(args.block_handoff)),
                "block_aim": (block_settings["setup_aim"],
                              read_handoff_sdc(args.block_handoff)["func"]["clocks"]["clk"][0]),
                "trees": read_clock_trees(args.clock_trees), "reset_lengths": read_reset_lengths(),
            })
        if history != LEVEL_HISTORY_MACROS["iqe"]:
            block_views = read_views(args.block_handoff)
            notes.update({
                "block_views": block_views, "history": history_macros(layout, history, def_path),
                "block_history": {"count": stated_history(block_views),
                                  "master": check_handoff.HISTORY_MASTERS[stated_history(block_views)]},
                "layout_pins": layout["pins"], "block_pins": abstract_pins(args.block_handoff),
                "trees": read_clock_trees(args.clock_trees),
                "port_slacks": read_port_slacks(args.handoff),
                "block_port_slacks": read_port_slacks(args.block_handoff),
            })
    else:
        write = write_block
        outputs = output_budgets(raw_budgets)
        notes.update({
            "south": south_groups(edges, def_path),
            "blockage": abstract_blockage(abstract, figures, args.handoff),
            "trees": read_clock_trees(args.clock_trees),
            "reset_lengths": read_reset_lengths(), "reset_slacks": read_reset_slacks(args.handoff,
                                                                                    sdc["func"]["resets"]),
            "budget_of": {port: budget_of(outputs, port) for arcs in sdc["func"]["resets"].values()
                          for _, targets in arcs if targets != "registers" for port in targets},
            "driving_cell": read_driving_cell(), "arc_outputs": read_arc_outputs(args.handoff),
            "untimed_ports": read_untimed_ports(args.handoff),
            "off_chain_async": all("ASR" in layout["flops"][name] for name in off_chains),
        })
    text = io.StringIO()
    write(text, notes)
    with open(args.output, "w") as out:
        out.write(text.getvalue())
    print(f"Integration notes: {views['block']} from run {args.run}, commit {args.commit}, in {args.output}")


if __name__ == "__main__":
    main()
