#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : heat map of a global route congestion report
# ============================================================================

import argparse
import os
import re
import struct
import sys
import zlib

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs:(.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+\n")

PIXELS_PER_GCELL = 3
PANEL_GAP = 12
FULL_SCALE = 40
WHITE = (255, 255, 255)
MACRO_EDGE = (0, 0, 0)
DIE_EDGE = (150, 150, 150)
MACRO_MARGIN = 3.0


def fail(message):
    sys.exit(f"congestion_map: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read report: {error}")
    gcells = []
    position = 0
    for match in ENTRY.finditer(text):
        if match.start() != position:
            break
        direction, sources, capacity, usage, overflow = match.groups()[:5]
        box = tuple(float(value) for value in match.groups()[5:])
        nets = [name[4:] for name in sources.split() if name.startswith("net:")]
        gcells.append((direction, int(capacity), int(usage), int(overflow), box, nets))
        position = match.end()
    if position != len(text):
        line = text[position:].splitlines()[0] if text[position:].strip() else "(blank)"
        fail(f"unparsed line in {path}: {line}")
    if not gcells:
        fail(f"no congested gcell in {path}")
    return gcells


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no macro size in the LEF files")
    return sizes


def read_layout(path, sizes):
    """Die, macro outlines and the nets that reach a macro pin."""
    units = die = None
    macros = {}
    macro_nets = set()
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = tuple(number / units for number in numbers)
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            items = statement.split()
            statement = ""
            if section == "COMPONENTS" and items[2] in sizes:
                at = items.index("(")
                x, y = float(items[at + 1]) / units, float(items[at + 2]) / units
                width, height = sizes[items[2]]
                if items[at + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros[items[1]] = (x, y, x + width, y + height)
            elif section == "NETS":
                pins = re.findall(r"\( (\S+) \S+ \)", " ".join(items))
                if any(pin in macros for pin in pins):
                    macro_nets.add(items[1])
    if die is None or not macros:
        fail(f"no die area or no macro in {path}")
    return die, macros, macro_nets


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def heat(overflow):
    """White for none, yellow for one track, red, dark red at full scale."""
    share = min(overflow, FULL_SCALE) / FULL_SCALE
    if share < 0.5:
        step = share / 0.5
        return (255, int(220 - 220 * step), int(100 - 100 * step))
    step = (share - 0.5) / 0.5
    return (int(255 - 155 * step), 0, 0)


def draw_box(pixels, box, colour, to_pixel):
    x1, y1 = to_pixel(box[0], box[1])
    x2, y2 = to_pixel(box[2], box[3])
    for x in range(min(x1, x2), max(x1, x2) + 1):
        pixels[y1][x] = pixels[y2][x] = colour
    for y in range(min(y1, y2), max(y1, y2) + 1):
        pixels[y][x1] = pixels[y][x2] = colour


def write_png(path, pixels, comment):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel)
                   for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                    + chunk(b"tEXt", b"Comment\x00" + comment.encode())
                    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(gcells, die, macros, path, comment):
    """Vertical edges on the left panel, horizontal ones on the right."""
    size = gcells[0][4][2] - gcells[0][4][0]
    columns = int((die[2] - die[0]) / size + 1)
    rows = int((die[3] - die[1]) / size + 1)
    panel = columns * PIXELS_PER_GCELL
    height = rows * PIXELS_PER_GCELL
    pixels = [[WHITE] * (2 * panel + PANEL_GAP) for _ in range(height)]

    for direction, _, _, overflow, box, _ in gcells:
        left = 0 if direction == "Vertical" else panel + PANEL_GAP
        column = int((box[0] - die[0]) / size + 0.5)
        row = rows - 1 - int((box[1] - die[1]) / size + 0.5)
        for y in range(row * PIXELS_PER_GCELL, (row + 1) * PIXELS_PER_GCELL):
            for x in range(column * PIXELS_PER_GCELL, (column + 1) * PIXELS_PER_GCELL):
                pixels[y][left + x] = heat(overflow)

    for left in (0, panel + PANEL_GAP):
        def to_pixel(x, y, left=left):
            column = min(int((x - die[0]) / size * PIXELS_PER_GCELL), panel - 1)
            row = min(int((y - die[1]) / size * PIXELS_PER_GCELL), height - 1)
            return left + column, height - 1 - row
        draw_box(pixels, die, DIE_EDGE, to_pixel)
        for box in macros.values():
            draw_box(pixels, box, MACRO_EDGE, to_pixel)
    write_png(path, pixels, comment)


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def distance(box, outline):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    across = max(outline[0] - centre_x, 0, centre_x - outline[2])
    along = max(outline[1] - centre_y, 0, centre_y - outline[3])
    return max(across, along)


def summarize(gcells, macros, macro_nets):
    total = sum(gcell[3] for gcell in gcells)
    for direction in ("Vertical", "Horizontal"):
        tracks = sum(gcell[3] for gcell in gcells if gcell[0] == direction)
        count = sum(1 for gcell in gcells if gcell[0] == direction)
        print(f"{direction:<10} {tracks:>7} tracks over {count:>5} gcells")
    print(f"{'Total':<10} {total:>7} tracks over {len(gcells):>5} gcells")

    print(f"\nOverflow within {MACRO_MARGIN} um of a macro outline, by the nearest macro")
    by_macro = {}
    for gcell in gcells:
        name = min(macros, key=lambda name: distance(gcell[4], macros[name]))
        if distance(gcell[4], macros[name]) > MACRO_MARGIN:
            name = "elsewhere"
        by_macro[name] = by_macro.get(name, 0) + gcell[3]
    for name, tracks in sorted(by_macro.items()):
        print(f"  {name:<48} {tracks:>7} tracks ({100 * tracks / total:4.1f} %)")

    by_column = {}
    for gcell in gcells:
        key = (gcell[0], gcell[4][0], gcell[4][2])
        by_column[key] = by_column.get(key, 0) + gcell[3]
    print("\nColumns of gcells with the most overflow")
    for (direction, low, high), tracks in sorted(by_column.items(), key=lambda item: -item[1])[:6]:
        print(f"  {direction:<10} x {low:7.2f} to {high:7.2f} um  {tracks:>6} tracks")

    macro_tracks = sum(gcell[3] * sum(net in macro_nets for net in gcell[5]) / len(gcell[5])
                       for gcell in gcells if gcell[5])
    print(f"\nNets that reach a macro pin carry {100 * macro_tracks / total:.1f} % of the"
          " overflow, shared by net count within each gcell")

    print("\nHottest gcells")
    print("  direction   x1      y1      x2      y2      capacity usage overflow nets macro nets")
    for direction, capacity, usage, overflow, box, nets in sorted(gcells, key=lambda g: -g[3])[:8]:
        reaching = sum(net in macro_nets for net in nets)
        print(f"  {direction:<10} {box[0]:7.2f} {box[1]:7.2f} {box[2]:7.2f} {box[3]:7.2f}"
              f" {capacity:>8} {usage:>5} {overflow:>8} {len(nets):>4} {reaching:>10}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--image", required=True)
    arguments = parser.parse_args()

    gcells = read_report(arguments.report)
    die, macros, macro_nets = read_layout(arguments.layout, read_macro_sizes(arguments.lef))
    summarize(gcells, macros, macro_nets)
    comment = (f"Generated by scripts/congestion_map.py from {os.path.basename(arguments.report)}: overflow"
               f" per gcell, vertical edges left, horizontal right, darkest at {FULL_SCALE} tracks")
    draw(gcells, die, macros, arguments.image, comment)
    print(f"\nImage: {arguments.image}")


if __name__ == "__main__":
    main()
