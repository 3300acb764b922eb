#!/usr/bin/env python3
# ============================================================================
# feed_points.py : supply feed points on the M9 straps
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------


def read_straps(path, layer):
    """Centre lines of each supply net's straps on one layer, in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        return die, {}

    straps = {}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        pattern = r"(?:ROUTED|NEW) %s \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)" % layer
        for x1, y1, x2, y2 in re.findall(pattern, statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            box = [float(value) / units for value in (x1, y1, x2, y2)]
            straps.setdefault(name.group(1), []).append(box)
    return die, straps


def nearest_point(straps, x, y):
    """The point on the nearest strap centre line to (x, y)."""
    best = None
    for x1, y1, x2, y2 in straps:
        px = min(max(x, min(x1, x2)), max(x1, x2))
        py = min(max(y, min(y1, y2)), max(y1, y2))
        distance = (px - x) ** 2 + (py - y) ** 2
        if best is None or distance < best[0]:
            best = (distance, px, py)
    return best[1], best[2]


# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------


def lattice(low, high, step):
    """Sites every step um, centred between low and high."""
    count = int((high - low) // step) + 1
    start = low + (high - low - (count - 1) * step) / 2
    return [start + index * step for index in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    die, straps = read_straps(arguments.def_file, arguments.layer)
    for net in (arguments.power, arguments.ground):
        if not straps.get(net):
            print("no %s straps of %s in %s" % (arguments.layer, net, arguments.def_file), file=sys.stderr)
            return 1

    # The two rails' bumps interleave as a checkerboard, so each rail has
    # its own array at the full pitch and the other's sits half a pitch off
    # in both directions.
    half = arguments.pitch / 2
    columns = lattice(die[0], die[2], half)
    rows = lattice(die[1], die[3], half)
    for net, parity in ((arguments.power, 0), (arguments.ground, 1)):
        points = []
        for row, y in enumerate(rows):
            for column, x in enumerate(columns):
                if row % 2 == parity and column % 2 == parity:
                    px, py = nearest_point(straps[net], x, y)
                    points.append('["%s", %.3f, %.3f]' % (arguments.layer, px, py))
        print("sources.%s = [" % net)
        for start in range(0, len(points), 3):
            print("    " + ", ".join(points[start:start + 3]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
