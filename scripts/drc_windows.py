#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : DRC windows read against a patch's rerouted nets
# ============================================================================

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

WINDOW_SIZE = 10.0
WINDOW_MARGIN = 0.6
SAMPLED_ABOVE = 36
ROUTING_LAYERS = ["M%d" % level for level in range(2, 10)] + ["V%d" % level for level in range(1, 9)]
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW",
                "R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
REPORT_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")

# A window's shape may end this far inside its margin box before the window
# is taken as unexplained by the grid. Over a macro the nearest via of the
# upper grid can be a few microns from the window's edge.
EDGE_TOLERANCE = 5.0


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------


def read_tech_lef(path, dbu):
    """Default wire width of every routing layer and the box of every fixed via, in DEF units."""
    if not os.path.isfile(path):
        fail("no technology LEF %s" % path)
    widths = {}
    vias = {}
    layer = None
    layer_type = None
    via = None
    via_layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None:
                layer = words[1]
                layer_type = None
            elif words[0] == "TYPE" and layer:
                layer_type = words[1]
            elif words[0] == "WIDTH" and layer and layer_type == "ROUTING" and layer not in widths:
                widths[layer] = round(float(words[1]) * dbu)
            elif words[0] == "VIA":
                via = words[1]
                vias[via] = {}
                layer = None
            elif words[0] == "LAYER" and via is not None:
                via_layer = words[1]
            elif words[0] == "RECT" and via is not None:
                if via_layer is None or len(words) < 5:
                    fail("%s line %d: via %s has a rectangle without a layer" % (path, number, via))
                box = [round(float(value) * dbu) for value in words[1:5]]
                vias[via][via_layer] = join_box(vias[via].get(via_layer), normal_box(box))
            elif words[0] == "END" and via is not None and len(words) > 1 and words[1] == via:
                via = None
                via_layer = None
            elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                layer = None
    if not widths:
        fail("technology LEF %s gives no routing layer width" % path)
    return widths, vias


def read_layer_map(path):
    """GDS layer and datatype of each named layer in the platform's KLayout technology."""
    if not os.path.isfile(path):
        fail("no KLayout technology file %s" % path)
    pairs = re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", open(path).read())
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}
    missing = [name for name in ROUTING_LAYERS if name not in layers]
    if missing:
        fail("the layer map of %s lacks %s" % (path, ", ".join(missing)))
    return layers


def normal_box(box):
    x1, y1, x2, y2 = box
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def join_box(first, second):
    if first is None:
        return second
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[2], second[2]), max(first[3], second[3]))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


def def_sections(path):
    """Header figures of a DEF and an open file positioned at its NETS section."""
    if not os.path.isfile(path):
        fail("no DEF %s" % path)
    header = {"dbu": None, "die": None, "vias": {}, "widths": {}}
    handle = open(path)
    section = None
    statement = []
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                header["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    fail("%s line %d: the die is not a rectangle" % (path, number))
                header["die"] = normal_box(points)
            elif words[0] in ("VIAS", "NONDEFAULTRULES"):
                section = words[0]
            elif words[0] == "NETS":
                if header["dbu"] is None or header["die"] is None:
                    fail("%s gives no UNITS or DIEAREA before NETS" % path)
                return header, handle, number
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] == ";":
            if section == "VIAS":
                read_def_via(path, number, statement, header["vias"])
            else:
                read_def_rule(statement, header["widths"])
            statement = []
    fail("%s has no NETS section" % path)


def read_def_via(path, number, words, vias):
    """Box on each layer of a via from the DEF's VIAS section."""
    name = words[1]
    shapes = {}
    fields = " ".join(words[2:-1]).split("+")
    rule = {}
    for field in fields:
        items = field.split()
        if not items:
            continue
        if items[0] == "RECT":
            values = [int(value) for value in re.findall(r"-?\d+", " ".join(items[2:]))]
            shapes[items[1]] = join_box(shapes.get(items[1]), normal_box(values))
        elif items[0] == "POLYGON":
            values = [int(value) for value in re.findall(r"-?\d+", " ".join(items[2:]))]
            xs = values[0::2]
            ys = values[1::2]
            shapes[items[1]] = join_box(shapes.get(items[1]), (min(xs), min(ys), max(xs), max(ys)))
        else:
            rule[items[0]] = items[1:]
    if "VIARULE" in rule:
        try:
            cut_x, cut_y = [int(value) for value in rule["CUTSIZE"]]
            bottom, cut, top = rule["LAYERS"]
            space_x, space_y = [int(value) for value in rule["CUTSPACING"]]
            enclosure = [int(value) for value in rule["ENCLOSURE"]]
            rows, columns = [int(value) for value in rule.get("ROWCOL", ["1", "1"])]
            origin = [int(value) for value in rule.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            fail("%s line %d: via %s has a rule that cannot be read" % (path, number, name))
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes[cut] = (origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)
        for layer, grow_x, grow_y, shift_x, shift_y in (
                (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            shapes[layer] = (origin[0] + shift_x - half_x - grow_x, origin[1] + shift_y - half_y - grow_y,
                             origin[0] + shift_x + half_x + grow_x, origin[1] + shift_y + half_y + grow_y)
    if not shapes:
        fail("%s line %d: via %s has no shape" % (path, number, name))
    vias[name] = shapes


def read_def_rule(words, widths):
    """Widest wire of each layer over the non-default rules."""
    for index, word in enumerate(words):
        if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
            layer = words[index + 1]
            widths[layer] = max(widths.get(layer, 0), int(words[index + 3]))


def net_statements(path, handle, start):
    """Name and routing text of every net of an opened DEF's NETS section."""
    statement = []
    number = start
    for number, line in enumerate(handle, start + 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("END NETS"):
            if statement:
                fail("%s line %d: the last net has no end" % (path, number))
            handle.close()
            return
        statement.append(text)
        if text.endswith(";"):
            first = statement[0].split()
            if first[0] != "-" or len(first) < 2:
                fail("%s line %d: a net statement without a name" % (path, number))
            body = " ".join(statement)
            match = re.search(r"\+\s*(%s)\b" % "|".join(ROUTE_STARTS), body)
            yield first[1], body[match.start():] if match else ""
            statement = []
    fail("%s has no END NETS" % path)


def routing_hash(routing):
    return hashlib.sha1(" ".join(routing.split()).encode()).hexdigest()


def plain_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Routed shapes of a net
# ----------------------------------------------------------------------------


def oriented(box, orientation):
    """Box of a via under its placement orientation."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x1, y2), (x2, y1), (x2, y2)]
    turns = {
        "N": lambda x, y: [(x, y)], "R0": lambda x, y: [(x, y)],
        "W": lambda x, y: [(-y, x)], "R90": lambda x, y: [(-y, x)],
        "S": lambda x, y: [(-x, -y)], "R180": lambda x, y: [(-x, -y)],
        "E": lambda x, y: [(y, -x)], "R270": lambda x, y: [(y, -x)],
        "FN": lambda x, y: [(-x, y)], "MY": lambda x, y: [(-x, y)],
        "FS": lambda x, y: [(x, -y)], "MX": lambda x, y: [(x, -y)],
    }
    # The flipped quarter turns are taken as both quarter turns, which
    # holds either box.
    turn = turns.get(orientation, lambda x, y: [(-y, x), (y, -x), (y, x), (-y, -x)])
    points = [point for corner in corners for point in turn(*corner)]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def net_shapes(name, routing, widths, vias):
    """Every wire, via and patch of a net's routing as (kind, layer, box) in DEF units."""
    tokens = routing.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    shapes = []
    layer = None
    point = None
    extend = False
    index = 0

    def point_at(position):
        if position + 3 > len(tokens) or tokens[position] != "(":
            fail("net %s: a point is expected at word %d of its routing" % (name, position))
        end = tokens.index(")", position)
        values = tokens[position + 1:end]
        if len(values) not in (2, 3):
            fail("net %s: the point %s cannot be read" % (name, " ".join(values)))
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if point is None:
                    fail("net %s: a repeated coordinate without a point before it" % name)
                coordinates.append(point[axis])
            else:
                coordinates.append(int(value))
        extension = int(values[2]) if len(values) == 3 else None
        return tuple(coordinates), extension, end + 1

    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ROUTE_STARTS:
                if index + 2 >= len(tokens):
                    fail("net %s: %s without a layer" % (name, keyword))
                layer = tokens[index + 2]
                point = None
                extend = False
                index += 3
                continue
            # Net attributes after the routing end it.
            break
        if word == "NEW":
            layer = tokens[index + 1]
            point = None
            extend = False
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            new_point, extension, index = point_at(index)
            if extend and point is not None:
                if layer not in widths:
                    fail("net %s: no wire width for layer %s" % (name, layer))
                half = widths[layer] / 2
                reach = max(half, extension or 0)
                shapes.append(("wire", layer, (min(point[0], new_point[0]) - reach, min(point[1], new_point[1]) - reach,
                                               max(point[0], new_point[0]) + reach, max(point[1], new_point[1]) + reach)))
            elif layer in widths:
                half = widths[layer] / 2
                shapes.append(("end", layer, (new_point[0] - half, new_point[1] - half,
                                              new_point[0] + half, new_point[1] + half)))
            point = new_point
            extend = True
        elif word == "VIRTUAL":
            point, _, index = point_at(index + 1)
            extend = False
        elif word == "RECT":
            if point is None or tokens[index + 1] != "(":
                fail("net %s: a patch rectangle without a point" % name)
            end = tokens.index(")", index + 1)
            values = [int(value) for value in tokens[index + 2:end]]
            if len(values) != 4:
                fail("net %s: a patch rectangle cannot be read" % name)
            box = normal_box(values)
            shapes.append(("patch", layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])))
            index = end + 1
        elif word in vias:
            if point is None:
                fail("net %s: via %s without a point" % (name, word))
            orientation = "N"
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                orientation = tokens[index + 1]
                index += 1
            for via_layer, box in vias[word].items():
                box = oriented(box, orientation)
                shapes.append(("via", via_layer, (point[0] + box[0], point[1] + box[1],
                                                  point[0] + box[2], point[1] + box[3])))
            # A point after a via continues on the via's other metal.
            metals = [item for item in vias[word] if item != layer and item.startswith("M")]
            if metals:
                layer = metals[0]
            index += 1
        else:
            fail("net %s: the word %s of its routing cannot be read" % (name, word))
    return shapes


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------


# The windows are the cells of an even grid with as many 10 um steps as
# the die needs on each side, so their pitch is a little under 10 um. Each
# cut is matched to one cell by its shapes, which must fit that cell.
def window_grid(die, dbu):
    """Columns, rows and pitch in um of the 10 um window grid over the die."""
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    columns = math.ceil(width / WINDOW_SIZE - 1e-9)
    rows = math.ceil(height / WINDOW_SIZE - 1e-9)
    return {"columns": columns, "rows": rows, "pitch": (width / columns, height / rows),
            "origin": (die[0] / dbu, die[1] / dbu), "size": (width, height), "step": 1 / dbu}


def grid_box(grid, column, row):
    pitch_x, pitch_y = grid["pitch"]
    x0, y0 = grid["origin"]
    return (x0 + column * pitch_x, y0 + row * pitch_y, x0 + (column + 1) * pitch_x, y0 + (row + 1) * pitch_y)


def cell_of(grid, axis, low, high, margin):
    """Grid cells along one axis whose margin box holds the span from low to high."""
    pitch = grid["pitch"][axis]
    origin = grid["origin"][axis]
    count = grid["columns"] if axis == 0 else grid["rows"]

    # The shapes lie on the layout's grid, while the cell edges fall between
    # its points, so a shape within half a grid step of an edge is on it.
    tolerance = grid["step"] / 2
    found = []
    for cell in range(count):
        start = origin + cell * pitch - margin
        end = origin + (cell + 1) * pitch + margin
        if start - tolerance <= low and high <= end + tolerance:
            found.append(cell)
    return found


def read_window(path, layer_map, margin, grid):
    """The window's own box, found from the router's shapes that the sign-off cut took."""
    import klayout.db as db

    options = db.LoadLayoutOptions()
    selection = db.LayerMap()
    for index, name in enumerate(ROUTING_LAYERS):
        selection.map(db.LayerInfo(*layer_map[name]), index)
    options.set_layer_map(selection, False)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail("window %s cannot be read: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("window %s has %d top cells" % (path, len(tops)))
    top = tops[0]
    if layout.dbu > grid["step"] * (1 + 1e-9):
        fail("window %s has a database unit of %g um, coarser than the layout's grid of %g um"
             % (path, layout.dbu, grid["step"]))

    # Every routing shape that touches the cut's box is taken whole, so the
    # box starts left of every shape's right edge and ends right of every
    # left edge, and likewise in y.
    least_right = least_top = math.inf
    most_left = most_bottom = -math.inf
    count = 0
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            shapes.next()
            least_right = min(least_right, box.right)
            most_left = max(most_left, box.left)
            least_top = min(least_top, box.top)
            most_bottom = max(most_bottom, box.bottom)
            count += 1
    if not count:
        fail("window %s holds no routing shape" % path)

    columns = cell_of(grid, 0, least_right, most_left, margin)
    rows = cell_of(grid, 1, least_top, most_bottom, margin)
    if len(columns) != 1 or len(rows) != 1:
        fail("window %s (shapes from x %.3f to %.3f, y %.3f to %.3f um) fits %d columns and %d rows of the %d x %d grid"
             % (path, least_right, most_left, least_top, most_bottom, len(columns), len(rows),
                grid["columns"], grid["rows"]))
    column, row = columns[0], rows[0]
    box = grid_box(grid, column, row)

    # Sides on the die's edge have no shapes beyond them to bound them.
    width, height = grid["size"]
    x0, y0 = grid["origin"]
    gaps = []
    if box[0] > x0 + 1e-6:
        gaps.append(least_right - (box[0] - margin))
    if box[2] < x0 + width - 1e-6:
        gaps.append(box[2] + margin - most_left)
    if box[1] > y0 + 1e-6:
        gaps.append(least_top - (box[1] - margin))
    if box[3] < y0 + height - 1e-6:
        gaps.append(box[3] + margin - most_bottom)
    gap = max(gaps) if gaps else 0.0
    if gap > EDGE_TOLERANCE:
        fail("window %s: its shapes end %.3f um inside the margin box of cell (%d, %d), which the grid does not explain"
             % (path, gap, column, row))
    return {"path": path, "cell": (column, row), "box": box, "gap": gap, "shapes": count}


def read_folder(folder, layer_map, margin, grid, passed=False):
    """Every window that one sign-off DRC run read, and the run's drc verdict if it ended."""
    if not os.path.isdir(folder):
        fail("no DRC folder %s" % folder)
    numbers = []
    for path in glob.glob(os.path.join(folder, "window*.gds")):
        match = re.match(r"window(\d+)\.gds$", os.path.basename(path))
        if not match:
            fail("unexpected window file %s" % path)
        numbers.append(int(match.group(1)))
    if not numbers:
        fail("no window*.gds in %s" % folder)
    numbers.sort()
    if numbers != list(range(len(numbers))):
        fail("the windows of %s are not numbered 0 to %d" % (folder, len(numbers) - 1))
    total = grid["columns"] * grid["rows"]
    expected = total if total <= SAMPLED_ABOVE else max(SAMPLED_ABOVE, math.ceil(total / 5))
    if len(numbers) != expected:
        fail("%s holds %d windows, where a complete draw over %d windows holds %d"
             % (folder, len(numbers), total, expected))

    # The run's report, once written, names the windows that the deck read.
    report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    noted = None
    status = None
    if passed and not os.path.isfile(report):
        fail("the run of %s wrote no report.json, so its DRC did not end" % folder)
    if os.path.isfile(report):
        try:
            check = json.load(open(report))["checks"]["drc"]
            notes = check["notes"]
            status = check["status"]
        except (KeyError, TypeError, ValueError):
            fail("%s gives no status or notes of the drc check" % report)
        if passed and status != "pass":
            fail("%s gives drc %s" % (report, status))
        for note in notes:
            match = REPORT_NOTE.search(note)
            if match:
                noted = (int(match.group(1)), int(match.group(2)))
        if noted is None:
            fail("%s does not say how many windows the deck read" % report)
        if noted != (len(numbers), total):
            fail("%s says %d of %d windows, the folder holds %d of a %d x %d grid"
                 % (report, noted[0], noted[1], len(numbers), grid["columns"], grid["rows"]))

    windows = [read_window(os.path.join(folder, "window%d.gds" % number), layer_map, margin, grid)
               for number in numbers]
    cells = [window["cell"] for window in windows]
    if len(set(cells)) != len(cells):
        fail("%s holds two windows on one grid cell" % folder)
    return windows, status


# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------


def subtract(box, cut):
    """Parts of box outside cut."""
    if cut[0] >= box[2] or cut[2] <= box[0] or cut[1] >= box[3] or cut[3] <= box[1]:
        return [box]
    pieces = []
    if box[0] < cut[0]:
        pieces.append((box[0], box[1], cut[0], box[3]))
    if cut[2] < box[2]:
        pieces.append((cut[2], box[1], box[2], box[3]))
    low_x = max(box[0], cut[0])
    high_x = min(box[2], cut[2])
    if box[1] < cut[1]:
        pieces.append((low_x, box[1], high_x, cut[1]))
    if cut[3] < box[3]:
        pieces.append((low_x, cut[3], high_x, box[3]))
    return [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def uncovered(box, windows):
    left = [box]
    for window in windows:
        left = [piece for part in left for piece in subtract(part, window)]
        if not left:
            break
    return left


def cells_touched(grid, box):
    pitch_x, pitch_y = grid["pitch"]
    x0, y0 = grid["origin"]
    first_column = max(0, int((box[0] - x0) // pitch_x))
    last_column = min(grid["columns"] - 1, int((box[2] - x0 - 1e-6) // pitch_x))
    first_row = max(0, int((box[1] - y0) // pitch_y))
    last_row = min(grid["rows"] - 1, int((box[3] - y0 - 1e-6) // pitch_y))
    return {(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


def format_cells(cells):
    return " ".join("(%d,%d)" % cell for cell in sorted(cells)) or "none"


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


def rerouted_nets(def_file, start_file):
    """Names of the nets whose wiring differs between the start and the drill DEF."""
    header, handle, start = def_sections(start_file)
    before = {name: routing_hash(routing) for name, routing in net_statements(start_file, handle, start)}
    header, handle, start = def_sections(def_file)
    changed = []
    seen = set()
    for name, routing in net_statements(def_file, handle, start):
        seen.add(name)
        if before.get(name) != routing_hash(routing):
            changed.append(name)
    removed = sorted(set(before) - seen)
    if removed:
        fail("the drill DEF lacks %d nets of the start: %s" % (len(removed), " ".join(removed[:5])))
    if not changed:
        fail("the drill DEF has the start's wiring on every net")
    return changed


def frozen_count(path):
    """Nets rerouted as the sign-off frozen check counted them."""
    try:
        return json.load(open(path))["checks"]["frozen"]["figures"]["nets_rerouted"]["value"]
    except (OSError, KeyError, TypeError, ValueError):
        fail("%s gives no nets_rerouted figure of the frozen check" % path)


def read_patch(def_file, start_file=None, net_file=None, frozen=None, extra=(),
               tech_lef=None, layer_map=None):
    """Rerouted nets of a drill with their routed shapes in um, and the window grid of its die."""
    if start_file:
        names = rerouted_nets(def_file, start_file)
        origin = "wiring changed against %s" % start_file
    else:
        if not os.path.isfile(net_file):
            fail("no net list %s" % net_file)
        names = [line.split()[0] for line in open(net_file) if line.split() and not line.startswith("#")]
        if not names:
            fail("the net list %s is empty" % net_file)
        origin = "listed in %s" % net_file
    if frozen:
        count = frozen_count(frozen)
        if count != len(names):
            fail("%d nets %s, the frozen check of %s counted %d" % (len(names), origin, frozen, count))
        origin += ", as many as the frozen check counted"
    names = names + list(extra)

    header, handle, start = def_sections(def_file)
    dbu = header["dbu"]
    widths, vias = read_tech_lef(tech_lef, dbu)
    for layer, width in header["widths"].items():
        widths[layer] = max(widths.get(layer, 0), width)
    vias.update(header["vias"])
    wanted = {plain_name(name) for name in names}
    routes = {}
    for name, routing in net_statements(def_file, handle, start):
        if plain_name(name) in wanted:
            routes[plain_name(name)] = net_shapes(name, routing, widths, vias)
    missing = [plain_name(name) for name in names if plain_name(name) not in routes]
    if missing:
        fail("the drill DEF has no net %s" % ", ".join(missing))
    for name, shapes in routes.items():
        if not shapes:
            fail("net %s has no routing in the drill DEF" % name)

    grid = window_grid(header["die"], dbu)
    nets = {}
    for name, shapes in routes.items():
        boxes = [tuple(value / dbu for value in shape[2]) for shape in shapes]
        cells = set()
        for box in boxes:
            cells |= cells_touched(grid, box)
        nets[name] = {
            "boxes": boxes,
            "cells": cells,
            "wires": sum(1 for shape in shapes if shape[0] in ("wire", "patch")),
            "vias": len({(shape[2][0] + shape[2][2], shape[2][1] + shape[2][3])
                         for shape in shapes if shape[0] == "via"}),
            "extent": (min(b[0] for b in boxes), min(b[1] for b in boxes),
                       max(b[2] for b in boxes), max(b[3] for b in boxes)),
        }
    return {"nets": nets, "origin": origin, "grid": grid, "layer_map": read_layer_map(layer_map),
            "cells": set().union(*(net["cells"] for net in nets.values()))}


def print_windows(folder, windows, status, grid):
    print("Windows of %s: %d of %d, grid %d x %d of %.3f x %.3f um, drc %s"
          % (folder, len(windows), grid["columns"] * grid["rows"], grid["columns"], grid["rows"],
             grid["pitch"][0], grid["pitch"][1], status or "not ended"))
    for number, window in enumerate(windows):
        box = window["box"]
        print("  window%-3d cell (%2d,%2d)  x %8.3f %8.3f  y %8.3f %8.3f um  shapes within %.3f um of the cut"
              % (number, window["cell"][0], window["cell"][1], box[0], box[2], box[1], box[3], window["gap"]))


def print_cover(patch, windows):
    """Each net against the union of the windows; the names of the nets not covered."""
    grid = patch["grid"]
    boxes = [window["box"] for window in windows]
    read_cells = {window["cell"] for window in windows}
    print("Rerouted nets: %d, %s" % (len(patch["nets"]), patch["origin"]))
    missed = []
    for name in sorted(patch["nets"]):
        net = patch["nets"][name]
        outside = [piece for box in net["boxes"] for piece in uncovered(box, boxes)]
        if outside:
            missed.append(name)
            status = "NOT covered in %s" % format_cells(set().union(*(cells_touched(grid, piece) for piece in outside)))
        else:
            status = "covered"
        extent = net["extent"]
        print("  %-32s %3d wires %3d vias  x %8.3f %8.3f  y %8.3f %8.3f um  cells %s  %s"
              % (name, net["wires"], net["vias"], extent[0], extent[2], extent[1], extent[3],
                 format_cells(net["cells"]), status))
    print("Cells of the patch: %s" % format_cells(patch["cells"]))
    print("Cells of the patch not read: %s" % format_cells(patch["cells"] - read_cells))
    return missed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def add_kit_arguments(parser):
    flow_home = os.environ.get("FLOW_HOME", "")
    parser.add_argument("--tech-lef", default=os.path.join(flow_home, "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--layer-map", default=os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--margin", type=float, default=WINDOW_MARGIN, help="margin of each window cut, um")


def main():
    parser = argparse.ArgumentParser(description="DRC windows that sign-off read, against the rerouted nets of a patch")
    parser.add_argument("--def", dest="def_file", required=True, help="the drill's patched DEF")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--start", help="the start DEF; nets whose wiring differs are the rerouted ones")
    source.add_argument("--nets", help="file with one rerouted net a line")
    parser.add_argument("--frozen", help="a sign-off report.json whose frozen figure must match the count")
    parser.add_argument("--passed", action="store_true", help="each folder's run must have ended with drc passing")
    parser.add_argument("--plant", choices=["unknown-net", "unread-window"], help="a fault that must fail")
    add_kit_arguments(parser)
    parser.add_argument("folders", nargs="+", help="sign-off drc folders, one for each seed")
    arguments = parser.parse_args()

    extra = ["planted_unknown_net"] if arguments.plant == "unknown-net" else []
    if extra:
        print("planted: the made-up net %s among the rerouted nets" % extra[0])
    patch = read_patch(arguments.def_file, arguments.start, arguments.nets, arguments.frozen, extra,
                       arguments.tech_lef, arguments.layer_map)

    windows = []
    for folder in arguments.folders:
        found, status = read_folder(folder, patch["layer_map"], arguments.margin, patch["grid"], arguments.passed)
        print_windows(folder, found, status, patch["grid"])
        windows.extend(found)

    # The cell that holds the most of the patch is left out of every run, as
    # if no draw had read it.
    if arguments.plant == "unread-window":
        held = {}
        for window in windows:
            held[window["cell"]] = sum(1 for net in patch["nets"].values() for box in net["boxes"]
                                       if overlaps(box, window["box"]))
        cell = max(held, key=held.get)
        if not held[cell]:
            fail("no window read holds the patch, so none can be left out")
        windows = [window for window in windows if window["cell"] != cell]
        print("planted: the windows of cell (%d,%d) taken out of the windows read" % cell)

    missed = print_cover(patch, windows)
    if missed:
        print("FAIL %d of %d rerouted nets lie partly outside the windows read: %s"
              % (len(missed), len(patch["nets"]), " ".join(missed)))
        return 1
    print("PASS every one of the %d rerouted nets lies inside the windows read" % len(patch["nets"]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("ERROR drc windows: %s" % failure)
        sys.exit(2)
