#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import math
import os
import re
import sys

TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.5
DIE_ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
SCAN_CHAINS = 16
NARROW_ROW_UM = 14.0
SIGNAL_TOP_LAYER = 7
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
ROW_HEIGHT = 0.27
GRID = 0.001
WEST_CLEARANCE = 0.5
EAST_CLEARANCE = 0.25
MACRO_LEFS = ("fakeram_256x64.lef", "fakeram7_64x256.lef", "fakeram7_256x256.lef")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"reset\.retimed_n\\?\[0\\?\]")

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(text, section):
    """The ';'-ended statements of one DEF section."""
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((float(x) / units, float(y) / units,
                     (float(x) + int(count_x) * float(step_x)) / units))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if match:
            components[match.group(1)] = {
                "master": match.group(2),
                "x": float(place.group(1)) / units if place else None,
                "y": float(place.group(2)) / units if place else None,
                "orient": place.group(3) if place else None}

    pins = {}
    for statement in statements(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        if match:
            pins[match.group(1)] = {
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(1)) / units if place else None,
                "y": float(place.group(2)) / units if place else None}

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        if statement.startswith("- PLACEMENT"):
            box = [float(value) / units for value in re.findall(r"-?\d+", statement.split("RECT")[1])[:4]]
            blockages.append(box)

    nets = {}
    for statement in statements(text, "NETS"):
        match = re.match(r"- (\S+)", statement)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", statement)

    # Straps, rings and rails are paths of two points. Vias and the small
    # fill patches of their stacks are left out.
    supply_layers = set()
    m9_straps = []
    for statement in statements(text, "SPECIALNETS"):
        for layer, shape in re.findall(r"(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE (\w+) \( \S+ \S+ \) \(", statement):
            if shape != "DRCFILL":
                supply_layers.add(layer)
        for width, x1, x2 in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\S+) \S+ \) \( (\S+) \S+ \)", statement):
            if x2 == "*" or x2 == x1:
                centre = float(x1) / units
                half = float(width) / units / 2
                m9_straps.append((centre - half, centre + half))

    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "supply_layers": supply_layers,
            "m9_straps": sorted(set(m9_straps))}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+)\s+(.*)", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def tcl_pairs(value):
    """A flat Tcl dict of plain words, such as {iqe fakeram7_64x256 ...}."""
    words = value.strip("{}").split()
    return dict(zip(words[0::2], words[1::2]))


def read_pin_order(path):
    order = {"west": [], "south": []}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) != 2:
                continue
            side, pin_range = words
            match = re.match(r"(\w+)\[(\d+):(\d+)\]$", pin_range)
            if match:
                bus, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
                order[side] += ["%s[%d]" % (bus, bit) for bit in range(msb, lsb - 1, -1)]
            else:
                order[side].append(pin_range)
    return order


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def core_box(layout):
    return (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]),
            max(row[1] for row in layout["rows"]) + ROW_HEIGHT)


def check_utilization(layout, masters, failures):
    cell_area = 0.0
    for component in layout["components"].values():
        master = component["master"]
        family = master.split("_")[0]
        if family in SCAN_TWINS:
            master = master.replace(family, SCAN_TWINS[family])
        width, height = masters[master]["size"]
        cell_area += width * height
    x_min, y_min, x_max, y_max = core_box(layout)
    utilization = 100.0 * cell_area / ((x_max - x_min) * (y_max - y_min))
    print("utilization at the floorplan: %.2f %%" % utilization)
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append("utilization %.2f %% is not within %.1f of %.0f %%"
                        % (utilization, UTILIZATION_TOLERANCE, TARGET_UTILIZATION))

    die_x_min, die_y_min, die_x_max, die_y_max = layout["die"]
    aspect = (die_y_max - die_y_min) / (die_x_max - die_x_min)
    print("outline: %.3f x %.3f um, west edge %.3f times the north edge"
          % (die_x_max - die_x_min, die_y_max - die_y_min, aspect))
    if abs(aspect - DIE_ASPECT) > ASPECT_TOLERANCE * DIE_ASPECT:
        failures.append("west edge is %.3f times the north edge, not %.1f" % (aspect, DIE_ASPECT))


def macro_boxes(layout, masters, master_name):
    boxes = []
    for name, component in layout["components"].items():
        if component["master"] == master_name:
            width, height = masters[master_name]["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, component["orient"], component["x"], component["y"],
                          component["x"] + width, component["y"] + height))
    return sorted(boxes, key=lambda box: -box[3])


def check_column(boxes, count, orient, edge_x, side, core, pitch, gap, failures, label, inset=0.0):
    if len(boxes) != count:
        failures.append("%s: %d macros, expected %d" % (label, len(boxes), count))
        return
    top = core[3]
    for name, found_orient, x_min, y_min, x_max, y_max in boxes:
        if found_orient != orient:
            failures.append("%s: %s has orientation %s, expected %s" % (label, name, found_orient, orient))
        x = x_min if side == "west" else x_max
        if abs(x - edge_x) > GRID + inset or (x - edge_x) * (1 if side == "east" else -1) > GRID:
            failures.append("%s: %s is not flush with the core's %s edge%s"
                            % (label, name, side, " or within %.1f um of it" % inset if inset else ""))
        if abs(y_min / pitch - round(y_min / pitch)) * pitch > GRID:
            failures.append("%s: %s has its lower edge at %.3f um, off the %.3f um M4 grid"
                            % (label, name, y_min, pitch))
        highest = math.floor((top - (y_max - y_min)) / pitch + GRID) * pitch
        if abs(y_min - highest) > GRID:
            failures.append("%s: %s is at %.3f um, expected %.3f um, the highest grid point %s"
                            % (label, name, y_min, highest,
                               "under the core edge" if top == core[3] else "%.2f um below the macro above" % gap))
        top = y_min - gap
    print("%s: %d macros, orientation %s, flush %s, lower edges at %s um"
          % (label, count, orient, side, " ".join("%.3f" % box[3] for box in boxes)))


def check_macros(layout, masters, settings, level, failures):
    core = core_box(layout)
    pitch = float(settings["m4_pitch"])
    gap = float(settings["macro_gap"])
    capture_master = settings["capture_master"]
    check_column(macro_boxes(layout, masters, capture_master), 4, "FN", core[0], "west",
                 core, pitch, gap, failures, "capture buffers")
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])

    # The level's history is three 64x256 macros or one 256x256, and no
    # other macro may stand in the layout.
    history_master = tcl_pairs(settings["history_masters"])[level]
    history_count = int(tcl_pairs(settings["history_counts"])[history_master])
    others = sorted({component["master"] for component in layout["components"].values()
                     if masters[component["master"]].get("block")} - {capture_master, history_master})
    if others:
        failures.append("history macros: %s placed, the level's history is %d %s"
                        % (", ".join(others), history_count, history_master))

    # The history column may stand up to one M9 pitch west of the core edge,
    # so that no M9 strap crosses the strip from its halo edge to its west
    # edge, with 0.5 um to spare, or its east edge, with 0.25 um.
    history = macro_boxes(layout, masters, history_master)
    check_column(history, history_count, "N", core[2], "east", core, pitch, gap, failures, "history macros",
                 inset=float(settings["mesh_pitch_m9"]))
    if not layout["m9_straps"]:
        failures.append("history macros: no M9 strap found in the layout")
    for name, _, x_min, _, x_max, _ in history:
        for edge, low, high in (("west edge strip", x_min - halo_x - WEST_CLEARANCE, x_min + WEST_CLEARANCE),
                                ("east edge", x_max - EAST_CLEARANCE, x_max + EAST_CLEARANCE)):
            crossing = [strap for strap in layout["m9_straps"] if strap[0] < high and strap[1] > low]
            if crossing:
                failures.append("history macros: the M9 strap at %.3f um crosses %s's %s (%.3f to %.3f um)"
                                % (crossing[0][0], name, edge, low, high))
    macros = macro_boxes(layout, masters, capture_master) + history
    intruders = 0
    for component in layout["components"].values():
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]].get("block") or component["x"] is None:
            continue
        for _, _, x_min, y_min, x_max, y_max in macros:
            if (component["x"] < x_max + halo_x - GRID and component["x"] + width > x_min - halo_x + GRID and
                    component["y"] < y_max + halo_y - GRID and component["y"] + height > y_min - halo_y + GRID):
                intruders += 1
    if intruders:
        failures.append("%d cells lie within a macro's keep-out" % intruders)

    narrow = [row for row in layout["rows"] if row[2] - row[0] < NARROW_ROW_UM]
    unblocked = 0
    for x_min, y, x_max in narrow:
        covered = any(box[0] <= x_min and box[2] >= x_max and box[1] <= y and box[3] >= y + ROW_HEIGHT
                      for box in layout["blockages"])
        if not covered:
            unblocked += 1
    print("keep-outs: %d narrow row pieces, %d without a blockage, %d cells in a keep-out"
          % (len(narrow), unblocked, intruders))
    if unblocked:
        failures.append("%d row pieces narrower than %.0f um have no placement blockage"
                        % (unblocked, NARROW_ROW_UM))


def check_pins(layout, order, failures):
    pins = layout["pins"]
    named = order["west"] + order["south"]
    missing = [pin for pin in named if pin not in pins]
    unlisted = [pin for pin in pins if pin not in named and pin not in ("VDD", "VSS")]
    if missing or unlisted:
        failures.append("pin order and design differ: missing %s, unlisted %s" % (missing[:5], unlisted[:5]))
        return
    die_x_min, die_y_min = layout["die"][0], layout["die"][1]
    for side, layer, axis, edge, step in (("west", "M6", "y", die_x_min, -1), ("south", "M5", "x", die_y_min, 1)):
        across = "x" if axis == "y" else "y"
        previous = None
        for pin in order[side]:
            where = pins[pin]
            if where["layer"] != layer:
                failures.append("%s is on %s, not %s" % (pin, where["layer"], layer))
            if where[across] is None or abs(where[across] - edge) > 0.5:
                failures.append("%s is not on the %s edge" % (pin, side))
            if previous is not None and (where[axis] - previous) * step <= 0:
                failures.append("%s is out of order on the %s edge" % (pin, side))
            previous = where[axis]
        print("pins: %d on the %s edge on %s, in the agreed order" % (len(order[side]), side, layer))


def check_chains(layout, masters, settings, failures):
    components = layout["components"]
    drivers = {}
    loads = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin in layout["pins"] and pin.startswith(("clk", "axi_clk", "scan_in")):
                    drivers[net] = ("PIN", pin)
                loads.setdefault(net, []).append(("PIN", pin))
                continue
            direction = masters[components[instance]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            net = net_of.get((source, "CLK")) if master.startswith("ICG") else net_of.get((source, "A"))
        return None

    def repeater(instance):
        return components[instance]["master"].startswith(("BUF", "INV", "HB"))

    def next_scan_inputs(net, seen):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((instance, pin))
            elif repeater(instance) and instance not in seen:
                seen.add(instance)
                found += next_scan_inputs(net_of.get((instance, "Y")), seen)
        return found

    # Spare flops have their clock tied off and stay off the chains.
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = sum(1 for name, component in components.items()
                      if component["master"].startswith("SDFH") and name.startswith("spare_"))
    plain_flops = sorted(name for name, component in components.items()
                         if component["master"].startswith(("DFF", "ASYNC")))
    on_chain = set()
    axi_chains = set(int(word) for word in re.findall(r"\d+", settings["axi_chains"]))
    for chain in range(SCAN_CHAINS):
        port = "scan_in[%d]" % chain
        net = layout["pins"][port]["net"]
        flops = []
        end = None
        seen = set()
        while True:
            targets = [target for target in next_scan_inputs(net, seen)
                       if target[0] != "PIN" or target[1].startswith("scan_out")]
            scan_inputs = [target for target in targets if target[0] != "PIN"]
            if len(scan_inputs) > 1:
                failures.append("chain %d forks after %d flops" % (chain, len(flops)))
                break
            if scan_inputs:
                flop = scan_inputs[0][0]
                if flop in on_chain:
                    failures.append("chain %d reaches %s a second time" % (chain, flop))
                    break
                flops.append(flop)
                on_chain.add(flop)
                net = net_of.get((flop, "QN"))
                continue
            end = targets[0][1] if targets else None
            break
        if end != "scan_out[%d]" % chain:
            failures.append("chain %d from %s ends at %s" % (chain, port, end))
            continue
        clocks = {clock_of(flop) for flop in flops}
        expected = "axi_clk" if chain in axi_chains else "clk"
        if clocks != {expected}:
            failures.append("chain %d holds registers of %s, expected %s only" % (chain, sorted(map(str, clocks)), expected))
        if flops and SYNCHRONIZER_FIRST_STAGE.search(flops[-1]):
            failures.append("chain %d ends on synchronizer stage %s" % (chain, flops[-1]))
        print("chain %2d: %5d flops on %s" % (chain, len(flops), expected))
    spares_on_chain = sorted(name for name in on_chain if name.startswith("spare_"))
    if spares_on_chain:
        failures.append("%d spare flops are on a chain, such as %s" % (len(spares_on_chain), spares_on_chain[0]))
    off_chain = scan_flops - on_chain
    if off_chain:
        failures.append("%d scan flops are on no chain, such as %s" % (len(off_chain), sorted(off_chain)[0]))
    if len(plain_flops) != 4 or any(not components[name]["master"].startswith("DFFASRHQN") for name in plain_flops):
        failures.append("flops off the chains must be the four synchronizer stages, found %s" % plain_flops[:8])
    print("scan: %d flops on %d chains, %d synchronizer stages and %d spare flops off the chains"
          % (len(on_chain), SCAN_CHAINS, len(plain_flops), spare_flops))


def layer_number(name):
    return int(re.sub(r"\D", "", name))


def check_layers(layout, settings, failures):
    for key in ("signal_layers", "clock_layers"):
        lowest, highest = settings[key].split("-")
        if layer_number(highest) > SIGNAL_TOP_LAYER:
            failures.append("%s reach %s, above M%d" % (key, highest, SIGNAL_TOP_LAYER))
    for key in ("west_pin_layer", "south_pin_layer"):
        if layer_number(settings[key]) > SIGNAL_TOP_LAYER:
            failures.append("%s is %s, above M%d" % (key, settings[key], SIGNAL_TOP_LAYER))
    extra = layout["supply_layers"] - SUPPLY_LAYERS
    if extra:
        failures.append("supply wires on %s, outside the rails and the M8 and M9 mesh" % sorted(extra))
    print("layers: signals %s, clocks %s, supply wires on %s"
          % (settings["signal_layers"], settings["clock_layers"], " ".join(sorted(layout["supply_layers"]))))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = read_lef([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef") + MACRO_LEFS])
    for name in MACRO_LEFS:
        masters[name[:-len(".lef")]]["block"] = True
    settings = read_settings(arguments.settings)
    order = read_pin_order(arguments.pin_order)

    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    checks = [
        lambda failures: check_utilization(floorplan, masters, failures),
        lambda failures: check_macros(placed, masters, settings, arguments.level, failures),
        lambda failures: check_pins(placed, order, failures),
        lambda failures: check_chains(placed, masters, settings, failures),
        lambda failures: check_layers(placed, settings, failures)]

    failed = 0
    for check in checks:
        failures = []
        try:
            check(failures)
        except (KeyError, ValueError, AttributeError, TypeError) as error:
            failures.append("check could not run: %r" % error)
        for failure in failures:
            print("FAIL " + failure)
        failed += bool(failures)
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
