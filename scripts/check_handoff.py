#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views against the layout and each other
# ============================================================================

import argparse
import os
import re
import sys

VIEWS = ["iqe.gds", "iqe.v", "iqe.lef", "iqe_slow.lib", "iqe_fast.lib", "iqe.spef",
         "iqe_func.sdc", "iqe_shift.sdc", "pin_order.txt", "views.txt"]
EDGES = {"west": "M6", "south": "M5"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_LAYER = "M9"
VOLTAGE = {"slow": 0.63, "fast": 0.77}

# The window history's macro at each count
HISTORY_MASTERS = {3: "fakeram7_64x256", 1: "fakeram7_256x256"}

# The fast corner's clock-to-output must stay well below the slow one's, and
# the written view within a few ps of its own session's arrivals.
FAST_RATIO = 0.85
ARRIVAL_TOLERANCE_PS = 3.0
ARRIVAL_TOLERANCE = 0.02

faults = []


def fault(message):
    faults.append(message)
    print(f"FAIL: {message}")


def read(path):
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Pin order and abstract
# ----------------------------------------------------------------------------

def pin_order(path):
    order = {"west": [], "south": []}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in order:
            fault(f"{path}:{number}: unreadable line")
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", words[1])
        if bus:
            name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = -1 if high >= low else 1
            order[words[0]] += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            order[words[0]].append(words[1])
    return order


def lef_pins(text):
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        shapes, layer = [], None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        supply = re.search(r"USE (POWER|GROUND) ;", match.group(2)) is not None
        pins[match.group(1)] = (supply, shapes)
    return pins


def lef_obstructions(text):
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.MULTILINE | re.DOTALL)
    layers = {}
    if block:
        for layer, rects in re.findall(r"^    LAYER (\S+) ;\n((?:     RECT .*\n)+)",
                                       block.group(1), re.MULTILINE):
            values = [float(value) for value in re.findall(r"-?[\d.]+", rects)]
            layers[layer] = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
    return layers


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]),
                 min(first[2], second[2]), min(first[3], second[3])))


def def_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                return values[2] - values[0], values[3] - values[1]
    return None


def check_abstract(lef_path, order, die):
    text = read(lef_path)
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.MULTILINE)
    if not re.search(r"^MACRO iqe$", text, re.MULTILINE) or not size:
        fault("the abstract has no MACRO iqe with a SIZE")
        return
    width, height = float(size.group(1)), float(size.group(2))
    if die is None or abs(width - die[0]) > 1e-3 or abs(height - die[1]) > 1e-3:
        fault(f"abstract size {width} x {height} um differs from the die {die}")

    pins = lef_pins(text)
    signals = {name for name, (supply, _) in pins.items() if not supply}
    listed = set(order["west"]) | set(order["south"])
    if signals != listed:
        fault(f"abstract and pin order differ: {sorted(signals ^ listed)[:5]}")

    for edge, layer in EDGES.items():
        previous = None
        for name in order[edge]:
            if name not in pins:
                continue
            shapes = pins[name][1]
            if len(shapes) != 1 or shapes[0][0] != layer:
                fault(f"pin {name} is not one shape on {layer}")
                continue
            _, x0, y0, x1, y1 = shapes[0]
            on_edge = x0 == 0.0 if edge == "west" else y0 == 0.0
            if not on_edge:
                fault(f"pin {name} is not on the {edge} edge")
            # West runs north to south and south runs west to east.
            position = -(y0 + y1) if edge == "west" else x0 + x1
            if previous is not None and position <= previous[1]:
                fault(f"pin {name} is out of order after {previous[0]} on the {edge} edge")
            previous = (name, position)

    supply_shapes = [shape[1:] for name, (supply, shapes) in pins.items() if supply
                     for shape in shapes if shape[0] == SUPPLY_LAYER]
    for net in ("VDD", "VSS"):
        if net not in pins or not any(shape[0] == SUPPLY_LAYER for shape in pins[net][1]):
            fault(f"no {net} pin on {SUPPLY_LAYER}")

    blocked = lef_obstructions(text)
    whole = (0.0, 0.0, width, height)
    for layer in SIGNAL_LAYERS:
        if blocked.get(layer) != [whole]:
            fault(f"{layer} is not blocked over the whole die")
    strips = blocked.get(SUPPLY_LAYER, [])
    covered = sum(overlap(strip, shape) for strip in strips for shape in supply_shapes)
    straps = {shape for shape in supply_shapes}
    strap_area = sum(area(shape) for shape in straps if shape[3] - shape[1] > 1.0)
    if covered > 1e-6:
        fault(f"the {SUPPLY_LAYER} blockage covers {covered:.3f} um2 of the supply pins")
    if abs(sum(map(area, strips)) + strap_area - area(whole)) > 1e-3 * area(whole):
        fault(f"{SUPPLY_LAYER} outside the supply pins is not blocked")
    print(f"Abstract: {len(signals)} signal pins in edge order, {len(straps)} supply shapes on "
          f"{SUPPLY_LAYER}, {len(strips)} {SUPPLY_LAYER} blockages")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def groups(text, head):
    """Bodies of the groups that open with head, found by matching braces."""
    found = []
    for match in re.finditer(head, text):
        depth, index = 0, match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        found.append((match, text[match.end():index]))
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_liberty(path):
    text = read(path)
    templates = {}
    for match, body in groups(text, r"lu_table_template\((\w+)\)\s*\{"):
        variables = dict(re.findall(r"(variable_\d) : (\w+);", body))
        indexes = {name: numbers(values) for name, values in re.findall(r"(index_\d)\(\"([^\"]*)\"\)", body)}
        templates[match.group(1)] = (variables, indexes)

    arcs, capacitance = {}, {}
    for match, body in groups(text, r"pin\(\"([^\"]+)\"\)\s*\{"):
        if "direction : output" not in body:
            continue
        pin_capacitance = re.search(r"^\s*capacitance : ([\d.]+);", body, re.MULTILINE)
        capacitance[match.group(1)] = float(pin_capacitance.group(1)) if pin_capacitance else 0.0
        for _, timing in groups(body, r"timing\(\)\s*\{"):
            related = re.search(r"related_pin : \"(\w+)\"", timing)
            if not related or "timing_type : rising_edge" not in timing:
                continue
            side = "early" if "sdf_cond" in timing else "late"
            tables = []
            for table, values in groups(timing, r"cell_(?:rise|fall)\((\w+)\)\s*\{"):
                variables, indexes = templates[table.group(1)]
                indexes = dict(indexes)
                for name, override in re.findall(r"(index_\d)\(\"([^\"]*)\"\)", values):
                    indexes[name] = numbers(override)
                grid = numbers(re.search(r"values\((.*?)\);", values, re.DOTALL).group(1))
                tables.append((variables, indexes, grid))
            arcs[(match.group(1), related.group(1), side)] = tables
    library = re.search(r"library \((\w+)\)", text)
    voltage = re.search(r"nom_voltage : ([\d.]+);", text)
    return (library.group(1) if library else None,
            float(voltage.group(1)) if voltage else None, arcs, capacitance)


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and at > points[index + 1]:
        index += 1
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


def table_value(table, transition, load):
    variables, indexes, grid = table
    axes = {variables.get("variable_1"): indexes["index_1"]}
    if "index_2" in indexes:
        axes[variables.get("variable_2")] = indexes["index_2"]
    rows = axes.get("input_net_transition", axes.get("related_pin_transition", [0.0]))
    columns = axes.get("total_output_net_capacitance", [0.0])
    if variables.get("variable_1") == "total_output_net_capacitance":
        rows, columns = [0.0], rows
    width = len(columns)
    row_values = [interpolate(columns, grid[row * width:(row + 1) * width], load)
                  for row in range(len(rows))]
    return interpolate(rows, row_values, transition)


def check_liberty(directory):
    views = {corner: read_liberty(os.path.join(directory, f"iqe_{corner}.lib")) for corner in VOLTAGE}
    for corner, (library, voltage, arcs, _) in views.items():
        if library != f"iqe_{corner}" or voltage != VOLTAGE[corner]:
            fault(f"iqe_{corner}.lib is library {library} at {voltage} V, not iqe_{corner} at {VOLTAGE[corner]} V")
        if not arcs:
            fault(f"iqe_{corner}.lib has no clock-to-output arc")

    # Every clock-to-output arc of the fast view against the slow one, at the
    # smallest clock slew and load of each table.
    slow_arcs, fast_arcs = views["slow"][2], views["fast"][2]
    if set(slow_arcs) != set(fast_arcs):
        fault("the slow and fast views have different clock-to-output arcs")
    ratios = []
    for key in sorted(set(slow_arcs) & set(fast_arcs)):
        slow = max(table[2][0] for table in slow_arcs[key])
        fast = max(table[2][0] for table in fast_arcs[key])
        ratios.append((fast / slow, key))
    if ratios:
        worst, key = max(ratios)
        if worst > FAST_RATIO:
            fault(f"fast clock-to-output of {key[0]} ({key[2]}) is {worst:.2f} of the slow one")
        print(f"Liberty: {len(ratios)} clock-to-output arcs, fast at {min(ratios)[0]:.2f} to "
              f"{worst:.2f} of slow")

    # Each view against the arrivals of the session that wrote it.
    for corner in VOLTAGE:
        log = os.path.join(directory, "work", f"views_{corner}.log")
        lines = re.findall(r"^Views: (\w+) (\S+) (\w+) (late|early) arrival ([-\d.]+) ps load ([\d.]+) fF$",
                           read(log), re.MULTILINE)
        if not lines:
            fault(f"{log} has no arrival lines")
        for session, port, clock, side, arrival, load in lines:
            key = (port, clock, side)
            if session != corner or key not in views[corner][2]:
                fault(f"{log}: no {side} arc from {clock} to {port} in iqe_{corner}.lib")
                continue
            # The load axis counts the pin's own wire as well, and the clock
            # port is ideal in the session.
            total = float(load) + views[corner][3][port]
            values = [table_value(table, 0.0, total) for table in views[corner][2][key]]
            written = max(values) if side == "late" else min(values)
            allowed = max(ARRIVAL_TOLERANCE_PS, ARRIVAL_TOLERANCE * float(arrival))
            verdict = "ok" if abs(written - float(arrival)) <= allowed else "off"
            print(f"Liberty: {corner} {clock} to {port} {side}: view {written:.1f} ps, "
                  f"session {float(arrival):.1f} ps, {verdict}")
            if verdict != "ok":
                fault(f"iqe_{corner}.lib gives {written:.1f} ps from {clock} to {port} ({side}), "
                      f"its session {arrival} ps")


# ----------------------------------------------------------------------------
# Constraints, netlist, parasitics and layout
# ----------------------------------------------------------------------------

# The hand-off constraints stand alone: plain SDC commands without driving
# cells or Tcl, clocks propagated in any case and every port budget counted
# from a reference pin. Their timing is compared with the block's own
# constraints port by port in a check of its own.
SDC_TCL = re.compile(r"^\s*(source|set|if|proc|foreach|lmap|eval|namespace)\b")


def check_constraints(directory):
    for mode in ("func", "shift"):
        name = f"iqe_{mode}.sdc"
        commands = [line for line in read(os.path.join(directory, name)).splitlines()
                    if line.strip() and not line.lstrip().startswith("#")]
        for line in commands:
            # Braces hold names only, and an instance name may carry a $.
            bare = re.sub(r"\{[^{}]*\}", "{}", line)
            if line.startswith("set_driving_cell"):
                fault(f"{name} keeps a driving cell")
            elif SDC_TCL.match(line) or "$" in bare or "{*}" in line:
                fault(f"{name} is not plain SDC: {line}")
            elif re.match(r"set_(input|output)_delay\b", line) and "-reference_pin [get_pins {" not in line:
                fault(f"{name} has a port budget without a reference pin: {line}")
        if "set_propagated_clock [all_clocks]" not in commands:
            fault(f"{name} does not propagate its clocks")
        references = set(re.findall(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]", "\n".join(commands)))
        print(f"Constraints: {name}, {len(commands)} commands, reference pins "
              + ", ".join(f"{pin} ({clock})" for clock, pin in sorted(references)))


def check_files(directory, pin_order_path):
    for name in VIEWS:
        path = os.path.join(directory, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fault(f"{name} is missing or empty")
    if faults:
        return False
    with open(os.path.join(directory, "iqe.gds"), "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            fault("iqe.gds is not a GDS stream")
    with open(os.path.join(directory, "iqe.spef")) as handle:
        if not any(line.startswith('*DESIGN "iqe"') for line in handle.readlines(4096)):
            fault("iqe.spef has no design iqe")
    if not re.search(r"^module iqe\b", read(os.path.join(directory, "iqe.v")), re.MULTILINE):
        fault("iqe.v has no module iqe")
    if read(os.path.join(directory, "pin_order.txt")) != read(pin_order_path):
        fault("pin_order.txt differs from the interface agreement's file")
    return True


# Every level carries the module name iqe, so the set must name its own
# level, lane count, history macros and outline, and these must be the
# build's and the layout's.
def check_manifest(directory, block, lanes, history_macros, die):
    fields = {}
    for line in read(os.path.join(directory, "views.txt")).splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, value = line.partition(" ")
            fields[key] = value.strip()
    if fields.get("module") != "iqe":
        fault(f"views.txt names module {fields.get('module')}, not iqe")
    if fields.get("block") != block:
        fault(f"views.txt names block {fields.get('block')}, the build is {block}")
    if fields.get("lanes") != str(lanes):
        fault(f"views.txt states LANES = {fields.get('lanes')}, the build has {lanes}")
    if "history_macros" not in fields:
        fault("views.txt states no history_macros")
    elif fields["history_macros"] != str(history_macros):
        fault(f"views.txt states HISTORY_MACROS = {fields['history_macros']}, the build has {history_macros}")

    # The netlist must hold the build's history macros and none of the other size
    netlist = read(os.path.join(directory, "iqe.v"))
    found = {master: len(re.findall(rf"^\s*{master}\s", netlist, re.MULTILINE)) for master in HISTORY_MASTERS.values()}
    wanted = {master: 0 for master in HISTORY_MASTERS.values()}
    wanted[HISTORY_MASTERS[history_macros]] = history_macros
    if found != wanted:
        fault(f"iqe.v holds {' and '.join(f'{number} {master}' for master, number in found.items())}, "
              f"not the build's {history_macros} {HISTORY_MASTERS[history_macros]} alone")

    outline = re.fullmatch(r"([0-9.]+) x ([0-9.]+) um", fields.get("outline", ""))
    if not outline:
        fault("views.txt states no outline")
    elif abs(float(outline.group(1)) - die[0]) > 0.0005 or abs(float(outline.group(2)) - die[1]) > 0.0005:
        fault(f"views.txt states an outline of {outline.group(0)}, the layout's is {die[0]:.3f} x {die[1]:.3f} um")
    print(f"Views: block {fields.get('block')}, LANES = {fields.get('lanes')}, HISTORY_MACROS = "
          f"{fields.get('history_macros')} ({found[HISTORY_MASTERS[history_macros]]} "
          f"{HISTORY_MASTERS[history_macros]} in the netlist), outline {fields.get('outline')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--history-macros", type=int, choices=sorted(HISTORY_MASTERS), required=True)
    args = parser.parse_args()

    try:
        if check_files(args.views, args.pin_order):
            check_manifest(args.views, args.block, args.lanes, args.history_macros, def_die(args.def_path))
            check_abstract(os.path.join(args.views, "iqe.lef"), pin_order(args.pin_order),
                           def_die(args.def_path))
            check_liberty(args.views)
            check_constraints(args.views)
    except (OSError, ValueError, KeyError, AttributeError, ZeroDivisionError) as error:
        fault(f"check could not run: {error!r}")

    if faults:
        print(f"FAIL: hand-off, {len(faults)} faults")
        sys.exit(1)
    print("PASS: hand-off")


if __name__ == "__main__":
    main()
