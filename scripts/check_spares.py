#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare groups and revision cells of a placed layout
# ============================================================================

import argparse
import os
import re
import sys

import numpy

REVISION_BITS = 8
LEF_FILES = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeram7_64x256.lef", "fakeram7_256x256.lef")
SPARE_NAME = re.compile(r"spare_(\d+)_([A-Za-z0-9]+)_(\d+)$")
TIE_KINDS = {"TIEHI": "high", "TIELO": "low"}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------


def read_lef(paths):
    """Size and signal pin directions of every macro in the LEF files."""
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
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[name]["pins"].pop(pin, None)
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_settings(path):
    """The spare and revision settings of the layout stages."""
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for key in ("spare_pitch", "spare_suffix"):
        settings[key] = re.search(r"^set %s\s+(\S+)" % key, text, re.M).group(1)
    settings["spare_pitch"] = float(settings["spare_pitch"])
    settings["spare_high_kinds"] = re.search(r"^set spare_high_kinds\s+\{(.*?)\}", text, re.M).group(1).split()
    body = re.search(r"^set spare_mix \{\n(.*?)\n\}", text, re.M | re.S).group(1)
    rows = []
    for line in re.findall(r"\{([^{}]*)\}", body):
        words = line.split()
        rows.append([(words[index], int(words[index + 1])) for index in range(0, len(words), 2)])
    if not rows:
        raise ValueError("no rows in spare_mix")
    settings["spare_mix"] = rows
    return settings


def statements(text, section):
    """The ';'-ended statements of one DEF section."""
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % section)
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_def(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if not match:
            raise ValueError("unparsed component: %s" % statement[:80])
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}
    nets = {}
    net_of = {}
    for statement in statements(text, "NETS"):
        match = re.match(r"- (\S+)", statement)
        if not match:
            raise ValueError("unparsed net: %s" % statement[:80])
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        nets[match.group(1)] = connections
        for connection in connections:
            net_of[connection] = match.group(1)
    return {"components": components, "nets": nets, "net_of": net_of}


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------


def plant(text, fault):
    """A copy of the DEF text with one planted fault."""
    if fault == "moved-flop":
        pattern = re.compile(r"^(\s*- spare_0_SDFH\w+_0 \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) \S+)", re.M)
        offset = 5.4
    else:
        pattern = re.compile(r"^(\s*- \S*u_revision\S* TIELO\S* \+ FIXED \( )(-?\d+) (-?\d+)( \) \S+)", re.M)
        offset = 0.108
    match = pattern.search(text)
    if not match:
        sys.exit("check_spares: nothing to plant the fault %s on" % fault)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    moved = int(match.group(2)) + int(round(offset * units))
    print("planted: %s, %s moved %.3f um east" % (fault, match.group(0).split()[1], offset))
    return text[:match.start()] + "%s%d %s%s" % (match.group(1), moved, match.group(3), match.group(4)) \
        + text[match.end():]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def centre(component, masters):
    width, height = masters[component["master"]]["size"]
    return component["x"] + width / 2, component["y"] + height / 2


def check_groups(layout, reference, masters, settings, failures):
    components = layout["components"]
    suffix = settings["spare_suffix"]
    mix = {}
    for row in settings["spare_mix"]:
        for kind, count in row:
            mix[kind] = mix.get(kind, 0) + count
    row_width = max(sum(masters[kind + suffix]["size"][0] * count for kind, count in row)
                    for row in settings["spare_mix"])
    row_height = masters[settings["spare_mix"][0][0][0] + suffix]["size"][1]

    groups = {}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if name.startswith("spare_") and not match:
            failures.append("%s is not named spare_G_KIND_N" % name)
            continue
        if match:
            groups.setdefault(int(match.group(1)), []).append((name, match.group(2)))
    if not groups:
        failures.append("no spare group in the layout")
        return {}

    kinds = {}
    for group, cells in sorted(groups.items()):
        count = {}
        for name, kind in cells:
            count[kind] = count.get(kind, 0) + 1
            kinds[kind] = kinds.get(kind, 0) + 1
            component = components[name]
            if component["master"] != kind + suffix:
                failures.append("%s is a %s" % (name, component["master"]))
            if component["status"] != "FIXED":
                failures.append("%s is %s, not FIXED" % (name, component["status"]))
        if count != mix:
            failures.append("group %d holds %s, not the mix %s" % (group, count, mix))
        xs = [components[name]["x"] for name, _ in cells]
        ends = [components[name]["x"] + masters[components[name]["master"]]["size"][0] for name, _ in cells]
        ys = [components[name]["y"] for name, _ in cells]
        if max(ends) - min(xs) > row_width + 1.0 + 1e-6 or \
                max(ys) - min(ys) > (len(settings["spare_mix"]) - 1) * row_height + 1e-6:
            failures.append("group %d spreads over %.3f x %.3f um, more than its %d rows of %.3f um"
                            % (group, max(ends) - min(xs), max(ys) - min(ys) + row_height,
                               len(settings["spare_mix"]), row_width + 1.0))

    cells = sum(len(cells) for cells in groups.values())
    print("groups: %d, %d cells, %d a group" % (len(groups), cells, sum(mix.values())))
    print("kinds: " + ", ".join("%s %d" % (kind, kinds[kind]) for kind in sorted(kinds)))

    if reference is not None:
        moved = []
        for name, component in reference["components"].items():
            if not name.startswith("spare_"):
                continue
            placed = components.get(name)
            if placed is None:
                failures.append("%s of the spare stage is gone" % name)
            elif (placed["x"], placed["y"], placed["orient"]) != (component["x"], component["y"], component["orient"]):
                moved.append(name)
                failures.append("%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s"
                                % (name, component["x"], component["y"], component["orient"],
                                   placed["x"], placed["y"], placed["orient"]))
        print("spare stage: %d spares, %d moved since"
              % (sum(1 for name in reference["components"] if name.startswith("spare_")), len(moved)))
    return groups


def check_pins(layout, groups, masters, settings, failures):
    components = layout["components"]
    nets = layout["nets"]
    net_of = layout["net_of"]
    high_kinds = set(settings["spare_high_kinds"])
    tied = 0
    for group, cells in sorted(groups.items()):
        ties = {}
        for name, kind in cells:
            level = TIE_KINDS.get(kind[:5])
            if level:
                ties[level] = net_of.get((name, "H" if level == "high" else "L"))
        for level, net in ties.items():
            if net is None:
                failures.append("group %d has no %s tie net" % (group, level))
                continue
            strangers = [connection for connection in nets[net]
                         if not connection[0].startswith("spare_%d_" % group)]
            if strangers:
                failures.append("tie net %s of group %d reaches %s" % (net, group, strangers[:3]))
        for name, kind in cells:
            if kind[:5] in TIE_KINDS:
                continue
            pins = masters[components[name]["master"]]["pins"]
            for pin, direction in sorted(pins.items()):
                net = net_of.get((name, pin))
                if direction == "OUTPUT" and net is not None:
                    failures.append("output %s/%s drives net %s" % (name, pin, net))
                elif direction == "INPUT":
                    level = "high" if kind in high_kinds else "low"
                    if net is None or net != ties.get(level):
                        failures.append("input %s/%s is on %s, not the group's tie-%s net %s"
                                        % (name, pin, net, level, ties.get(level)))
                    else:
                        tied += 1
    print("pins: %d spare inputs on their group's ties, spare outputs open" % tied)


def check_distance(layout, groups, masters, settings, failures):
    components = layout["components"]
    registers = [centre(component, masters) for name, component in components.items()
                 if component["master"].startswith("SDFH") and not name.startswith("spare_")
                 and component["x"] is not None]
    if not registers:
        failures.append("no live register in the layout")
        return
    registers = numpy.array(registers)
    largest = (0.0, None)
    for cells in groups.values():
        for name, _ in cells:
            x, y = centre(components[name], masters)
            distance = numpy.min(numpy.hypot(registers[:, 0] - x, registers[:, 1] - y))
            if distance > largest[0]:
                largest = (float(distance), name)
    # A spare farther than a lattice diagonal from every live register sits
    # where there is no logic to change.
    limit = settings["spare_pitch"] * 2 ** 0.5
    print("distance: %.1f um at most from a spare to a live register (%s), limit %.1f um"
          % (largest[0], largest[1], limit))
    if largest[0] > limit:
        failures.append("%s is %.1f um from the nearest live register" % (largest[1], largest[0]))


def check_revision(layout, masters, failures):
    components = layout["components"]
    nets = layout["nets"]
    net_of = layout["net_of"]
    pairs = {}
    for name, component in components.items():
        if "u_revision" in name and component["master"][:5] in TIE_KINDS:
            key = re.sub(r"(?i)(high|low|hi|lo)$", "", name)
            pairs.setdefault(key, []).append(name)
    cells = sum(len(names) for names in pairs.values())
    loaded = 0
    abutted = 0
    for key, names in sorted(pairs.items()):
        kinds = sorted(components[name]["master"][:5] for name in names)
        if kinds != ["TIEHI", "TIELO"]:
            failures.append("revision pair %s is %s, not one tie-high and one tie-low" % (key, names))
            continue
        for name in names:
            component = components[name]
            if component["status"] != "FIXED":
                failures.append("revision cell %s is %s, not FIXED" % (name, component["status"]))
            pin = "H" if component["master"].startswith("TIEHI") else "L"
            net = net_of.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                loaded += 1
        first, second = sorted((components[name] for name in names), key=lambda component: component["x"])
        first_width = masters[first["master"]]["size"][0]
        if first["y"] != second["y"] or first["orient"] != second["orient"] or \
                abs(first["x"] + first_width - second["x"]) > 1e-6:
            failures.append("revision pair %s is split: (%.3f, %.3f) %s and (%.3f, %.3f) %s"
                            % (key, first["x"], first["y"], first["orient"],
                               second["x"], second["y"], second["orient"]))
        else:
            abutted += 1
    print("revision: %d cells, %d loaded, %d pairs abutted and fixed" % (cells, loaded, abutted))
    if cells != 2 * REVISION_BITS or loaded != REVISION_BITS:
        failures.append("%d revision cells with %d loaded, expected %d with %d loaded"
                        % (cells, loaded, 2 * REVISION_BITS, REVISION_BITS))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--spares", help="DEF of the spare stage, which the spares must not have left")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plant", choices=("moved-flop", "split-pair"),
                        help="plant one fault in the placed DEF before the checks")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = read_lef([os.path.join(lef_dir, name) for name in LEF_FILES])
    settings = read_settings(arguments.settings)
    with open(arguments.placed) as handle:
        text = handle.read()
    if arguments.plant:
        text = plant(text, arguments.plant)
    layout = read_def(text)
    reference = None
    if arguments.spares:
        with open(arguments.spares) as handle:
            reference = read_def(handle.read())

    groups = {}
    checks = [
        ("groups", lambda failures: groups.update(check_groups(layout, reference, masters, settings, failures))),
        ("pins", lambda failures: check_pins(layout, groups, masters, settings, failures)),
        ("distance", lambda failures: check_distance(layout, groups, masters, settings, failures)),
        ("revision", lambda failures: check_revision(layout, masters, failures))]

    failed = 0
    for label, check in checks:
        failures = []
        try:
            check(failures)
        except (KeyError, ValueError, AttributeError, TypeError, IndexError) as error:
            failures.append("check could not run: %r" % error)
        for failure in failures[:20]:
            print("FAIL %s: %s" % (label, failure))
        if len(failures) > 20:
            print("FAIL %s: %d more" % (label, len(failures) - 20))
        failed += bool(failures)
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
