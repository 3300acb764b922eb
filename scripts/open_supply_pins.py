#!/usr/bin/env python3
# ============================================================================
# open_supply_pins.py : abstract with its supply pins left unblocked
# ============================================================================

import re
import sys

# The router blocks each layer in use over the whole die, the supply straps
# included. The top level lands its vias on the straps of the top supply
# layer, so there the blockage is cut back to the area between the pin
# shapes. Signal pins and the supply stubs of lower layers sit on the die
# edge and are reached from outside, so their layers stay blocked.


def fail(message):
    sys.exit(f"open_supply_pins: {message}")


def read_supply_shapes(text):
    shapes = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        if not re.search(r"USE (POWER|GROUND) ;", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return shapes


def open_area(die, pins):
    """Rectangles of the die outside the pin shapes, in horizontal bands."""
    x_low, y_low, x_high, y_high = die
    edges = sorted({y_low, y_high} | {y for shape in pins for y in (shape[1], shape[3])
                                      if y_low < y < y_high})
    bands = []
    for bottom, top in zip(edges, edges[1:]):
        covered = sorted((shape[0], shape[2]) for shape in pins
                         if shape[1] <= bottom and shape[3] >= top)
        free, left = [], x_low
        for start, end in covered:
            if start > left:
                free.append((left, start))
            left = max(left, end)
        if left < x_high:
            free.append((left, x_high))
        if bands and bands[-1][2] == free and bands[-1][1] == bottom:
            bands[-1][1] = top
        else:
            bands.append([bottom, top, free])
    return [(start, bottom, end, top) for bottom, top, free in bands for start, end in free]


def main():
    if len(sys.argv) != 4:
        fail("usage: open_supply_pins.py LAYER BLOCKED.lef OUT.lef")
    layer_opened, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.MULTILINE)
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.MULTILINE | re.DOTALL)
    if not size or not obstructions:
        fail(f"{source} has no SIZE or OBS")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    supply = read_supply_shapes(text)
    if layer_opened not in supply:
        fail(f"{source} has no supply pin shapes on {layer_opened}")

    # Each layer's blockage must be the whole die before it is cut back.
    layers = re.findall(r"^    LAYER (\S+) ;\n((?:     RECT .*\n)+)", obstructions.group(1), re.MULTILINE)
    kept = []
    opened = set()
    for layer, rects in layers:
        if layer == layer_opened:
            whole = [float(value) for value in rects.split()[1:5]]
            if rects.count("RECT") != 1 or tuple(whole) != die:
                fail(f"the blockage on {layer} is not the whole die")
            rects = "".join(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"
                            for x0, y0, x1, y1 in open_area(die, supply[layer]))
            opened.add(layer)
        kept.append(f"    LAYER {layer} ;\n{rects}")
    if not opened:
        fail(f"{source} has no blockage on {layer_opened}")

    body = "  OBS\n" + "".join(kept) + "  END\n"
    text = text[:obstructions.start()] + body + text[obstructions.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"Abstract: supply pins opened on {layer_opened}")


if __name__ == "__main__":
    main()
