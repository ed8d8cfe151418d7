#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

MACRO_MASTERS = "RM_IHPSG13_*"
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS",
                "NETS", "SCANCHAINS", "GROUPS", "REGIONS", "FILLS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS"}
ROTATED = {"E", "W", "FE", "FW"}

# COLOURS
SCALE_STOPS = [(0.0, (20, 20, 60)), (0.25, (50, 80, 160)), (0.5, (30, 150, 140)),
               (0.75, (120, 200, 70)), (1.0, (250, 230, 40))]
OVERFLOW = (235, 20, 20)
MACRO = (255, 255, 255)
KEEPOUT = (255, 150, 0)
BACKGROUND = (0, 0, 0)
TEXT = (220, 220, 220)

# 3 x 5 glyphs, one octal digit a row, 4 being the left column
FONT = {
    "0": "75557", "1": "26227", "2": "71747", "3": "71317", "4": "55711", "5": "74717", "6": "74757",
    "7": "71122", "8": "75757", "9": "75717", "A": "25755", "B": "65656", "C": "34443", "D": "65556",
    "E": "74647", "F": "74644", "G": "34553", "H": "55755", "I": "72227", "J": "11152", "K": "55655",
    "L": "44447", "M": "57755", "N": "65555", "O": "25552", "P": "65644", "Q": "25563", "R": "65655",
    "S": "34216", "T": "72222", "U": "55557", "V": "55552", "W": "55775", "X": "55255", "Y": "55222",
    "Z": "71247", "-": "00700", "+": "02720", ".": "00002", "%": "51245", "/": "11244", "(": "12221",
    ")": "42224", ",": "00012", " ": "00000",
}


class InputError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# DEF
def read_def(path):
    design = {"units": None, "die": None, "layers": set(), "grid": {}, "macros": [], "blockages": set()}
    section = None
    statement = []
    for number, line in enumerate(read_lines(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        try:
            section, statement = read_def_line(design, section, statement, words, path, number)
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: unparsed line '{line.strip()[:60]}'")

    if section:
        raise InputError(f"{path}: section {section} has no END")
    for key, text in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise InputError(f"{path}: no {text}")
    if not design["layers"]:
        raise InputError(f"{path}: no TRACKS, so no routing layers")
    if not design["macros"]:
        raise InputError(f"{path}: no component of master {MACRO_MASTERS}")
    if not design["blockages"]:
        raise InputError(f"{path}: no routing blockage, so no keep-out")
    return design


def read_def_line(design, section, statement, words, path, number):
    if section:
        if words[0] == "END" and words[1:2] == [section]:
            return None, statement
        if section in ("COMPONENTS", "BLOCKAGES"):
            statement += words
            if statement[-1] == ";":
                read_statement(design, section, statement, path, number)
                statement = []
        return section, statement

    keyword = words[0]
    if keyword in DEF_SECTIONS:
        return keyword, statement
    if keyword == "UNITS":
        design["units"] = int(words[3])
    elif keyword == "DIEAREA":
        points = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
        xs, ys = points[0::2], points[1::2]
        design["die"] = (min(xs), min(ys), max(xs), max(ys))
    elif keyword == "TRACKS":
        design["layers"].update(words[words.index("LAYER") + 1:words.index(";")])
    elif keyword == "GCELLGRID":
        design["grid"].setdefault(words[1], []).append(int(words[6]))
    return None, statement


def read_statement(design, section, words, path, number):
    if words[0] != "-":
        raise InputError(f"{path}:{number}: unparsed {section} statement '{' '.join(words[:6])}'")
    if section == "COMPONENTS":
        if not fnmatch.fnmatchcase(words[2], MACRO_MASTERS):
            return
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                design["macros"].append({"name": words[1], "master": words[2], "at": (x, y), "orient": orient})
                return
        raise InputError(f"{path}:{number}: macro {words[1]} is not placed")

    if words[1] != "LAYER":
        return
    boxes = [index for index, word in enumerate(words) if word == "RECT"]
    if not boxes or "POLYGON" in words:
        raise InputError(f"{path}:{number}: blockage without a rectangle '{' '.join(words[:6])}'")
    for index in boxes:
        x0, y0, x1, y1 = (int(words[index + offset]) for offset in (2, 3, 6, 7))
        design["blockages"].add((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


# LEF
def read_macro_sizes(paths, masters):
    sizes = {}
    for path in paths:
        tokens = " ".join(read_lines(path)).replace(";", " ; ").split()
        name = None
        for index, token in enumerate(tokens):
            if token == "MACRO" and index + 1 < len(tokens):
                name = tokens[index + 1]
            elif token == "END" and tokens[index + 1:index + 2] == [name]:
                name = None
            elif token == "SIZE" and name in masters:
                try:
                    sizes[name] = (float(tokens[index + 1]), float(tokens[index + 3]))
                except (ValueError, IndexError):
                    raise InputError(f"{path}: unparsed SIZE of {name}")
                name = None
    missing = sorted(set(masters) - set(sizes))
    if missing:
        raise InputError(f"no SIZE in the LEF files for {', '.join(missing)}")
    return sizes


# GUIDES
def read_guides(path, layers):
    layer_index = {name: index for index, name in enumerate(layers)}
    nets, rows = [], []
    state = "name"
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if state == "name":
            if len(words) != 1 or words[0] in ("(", ")"):
                raise InputError(f"{path}:{number}: expected a net name, found '{line.strip()}'")
            nets.append(words[0])
            state = "open"
        elif state == "open":
            if words != ["("]:
                raise InputError(f"{path}:{number}: expected '(' after net {nets[-1]}")
            state = "box"
        elif words == [")"]:
            state = "name"
        else:
            if len(words) != 5 or not all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                raise InputError(f"{path}:{number}: unparsed guide '{line.strip()}'")
            if words[4] not in layer_index:
                raise InputError(f"{path}:{number}: layer {words[4]} is not a routing layer of the DEF "
                                 f"({', '.join(layers)})")
            rows.append((len(nets) - 1, layer_index[words[4]], *map(int, words[:4])))
    if state != "name":
        raise InputError(f"{path}: ends inside the guide of net {nets[-1]}")
    if not rows:
        raise InputError(f"{path}: no guides")
    return len(nets), np.array(rows, dtype=np.int64)


def guide_demand(guides, layer_count, grid):
    """Nets whose guide covers each gcell, by layer; a net counts once per gcell and layer."""
    step, columns, rows = grid
    net, layer = guides[:, 0], guides[:, 1]
    x0 = np.clip(guides[:, 2] // step, 0, columns - 1)
    y0 = np.clip(guides[:, 3] // step, 0, rows - 1)
    x1 = np.clip(-(-guides[:, 4] // step), x0 + 1, columns)
    y1 = np.clip(-(-guides[:, 5] // step), y0 + 1, rows)

    # Every box expanded into its gcells
    width = x1 - x0
    cells = width * (y1 - y0)
    box = np.repeat(np.arange(len(guides)), cells)
    offset = np.arange(cells.sum()) - np.repeat(np.cumsum(cells) - cells, cells)
    column = x0[box] + offset % width[box]
    row = y0[box] + offset // width[box]

    place = (layer[box] * rows + row) * columns + column
    unique = np.unique(net[box] * (layer_count * rows * columns) + place)
    counts = np.bincount(unique % (layer_count * rows * columns), minlength=layer_count * rows * columns)
    return counts.reshape(layer_count, rows, columns)


# CONGESTION REPORT
def read_congestion(path):
    patterns = [("type", r"violation type: (\w+) congestion"), ("srcs", r"srcs:(.*)"),
                ("comment", r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"),
                ("bbox", r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")]
    edges = []
    expected = 0
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        name, pattern = patterns[expected]
        match = re.fullmatch(pattern, line.strip())
        if not match:
            raise InputError(f"{path}:{number}: expected the violation's {name} line, found '{line.strip()[:60]}'")
        if name == "type":
            edges.append({"direction": match.group(1).lower()})
        elif name == "srcs":
            edges[-1]["nets"] = len(match.group(1).split())
        elif name == "comment":
            edges[-1].update(zip(("capacity", "usage", "overflow"), map(int, match.groups())))
        else:
            edges[-1]["box"] = tuple(float(value) for value in match.groups()[:4])
            edges[-1]["layer"] = match.group(5)
        expected = (expected + 1) % len(patterns)
    if expected:
        raise InputError(f"{path}: ends inside a violation")
    return edges


# ROUTE LOG
def read_layer_table(path):
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if line.split()[:4] == ["Layer", "Resource", "Demand", "Usage"]]
    if not starts:
        raise InputError(f"{path}: no table of resource, demand and usage by layer")
    number = starts[-1]
    row = re.compile(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")

    def line(index):
        if index >= len(lines):
            raise InputError(f"{path}: the layer table is cut at line {len(lines)}")
        return lines[index].strip()

    if not re.fullmatch(r"-{20,}", line(number + 1)):
        raise InputError(f"{path}:{number + 2}: no rule under the table header")

    layers = []
    index = number + 2
    while not re.fullmatch(r"-{20,}", line(index)):
        match = row.fullmatch(line(index))
        if not match:
            raise InputError(f"{path}:{index + 1}: unparsed table row '{line(index)}'")
        layers.append(table_row(match))
        index += 1
    total = row.fullmatch(line(index + 1))
    if not layers or not total or total.group(1) != "Total":
        raise InputError(f"{path}:{index + 2}: the layer table has no layers or no Total row")
    return layers, table_row(total)


def table_row(match):
    name, resource, demand, usage, horizontal, vertical, overflow = match.groups()
    return {"layer": name, "resource": int(resource), "demand": int(demand), "usage": float(usage),
            "horizontal": int(horizontal), "vertical": int(vertical), "overflow": int(overflow)}


# PICTURE
def colour_scale(values):
    channels = [np.interp(values, [stop for stop, _ in SCALE_STOPS], [colour[channel] for _, colour in SCALE_STOPS])
                for channel in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def pixel_box(box, per_dbu, height, width):
    """Rows and columns of a box in DEF units, row 0 being the top of the die."""
    x0, y0, x1, y1 = box
    left = min(int(x0 * per_dbu), width - 1)
    right = min(max(math.ceil(x1 * per_dbu) - 1, left), width - 1)
    top = max(height - math.ceil(y1 * per_dbu), 0)
    bottom = min(max(height - 1 - int(y0 * per_dbu), top), height - 1)
    return top, bottom, left, right


def outline(image, rows_columns, colour, thickness=1):
    top, bottom, left, right = rows_columns
    image[top:top + thickness, left:right + 1] = colour
    image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + thickness] = colour
    image[top:bottom + 1, right - thickness + 1:right + 1] = colour


def draw_text(image, x, y, text, colour=TEXT, size=2):
    for character in text.upper():
        for row, digit in enumerate(FONT[character]):
            for column in range(3):
                if int(digit) & (4 >> column):
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 4 * size
    return x + 2 * size


def swatch(image, x, y, colour, filled):
    if filled:
        image[y:y + 10, x:x + 10] = colour
    else:
        outline(image, (y, y + 9, x, x + 9), colour, 2)
    return x + 14


def nice_ceiling(value):
    step = 10 ** max(int(math.log10(max(value, 1))) - 1, 0)
    return int(math.ceil(value / step) * step)


def draw_picture(design, sizes, demand, top_value, overflow_cells, grid, scale, edge_count):
    step, columns, rows = grid
    height, width = rows * scale, columns * scale
    per_dbu = scale / step

    # Demand
    colours = colour_scale(np.minimum(demand / top_value, 1.0))
    die = np.repeat(np.repeat(colours[::-1], scale, axis=0), scale, axis=1)

    # Overflow, then outlines on top
    # Each mark spills a pixel round its gcell, so that a lone one still shows at three pixels a gcell.
    for column, row in overflow_cells:
        top = height - (row + 1) * scale
        die[max(top - 1, 0):top + scale + 1, max(column * scale - 1, 0):column * scale + scale + 1] = OVERFLOW
    for box in design["blockages"]:
        outline(die, pixel_box(box, per_dbu, height, width), KEEPOUT, 2)
    units = design["units"]
    for macro in design["macros"]:
        macro_width, macro_height = sizes[macro["master"]]
        if macro["orient"] in ROTATED:
            macro_width, macro_height = macro_height, macro_width
        x, y = macro["at"]
        box = (x, y, x + round(macro_width * units), y + round(macro_height * units))
        outline(die, pixel_box(box, per_dbu, height, width), MACRO)

    # Legend
    legend_height = 44
    image = np.zeros((height + legend_height, max(width, 760), 3), dtype=np.uint8)
    image[:] = BACKGROUND
    image[:height, :width] = die
    y = height + 8
    bar = colour_scale(np.linspace(0.0, 1.0, 200))
    image[y:y + 10, 8:208] = bar[np.newaxis, :, :]
    draw_text(image, 8, y + 14, "0")
    label = f"{top_value}+"
    draw_text(image, 208 - 8 * len(label) + 2, y + 14, label)
    x = draw_text(image, 220, y, "NETS PER GCELL")
    x = swatch(image, x + 8, y, OVERFLOW, True)
    x = draw_text(image, x, y, f"OVERFLOW ({edge_count})")
    x = swatch(image, x + 8, y, MACRO, False)
    x = draw_text(image, x, y, "SRAM")
    x = swatch(image, x + 8, y, KEEPOUT, False)
    draw_text(image, x, y, "KEEP-OUT")

    # Length scale
    length = 200.0
    pixels = round(length * units * per_dbu)
    image[y + 20:y + 22, 220:220 + pixels] = TEXT
    image[y + 16:y + 26, 220:222] = TEXT
    image[y + 16:y + 26, 218 + pixels:220 + pixels] = TEXT
    draw_text(image, 228 + pixels, y + 16, f"{length:.0f} UM")
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = np.zeros((height, width * 3 + 1), dtype=np.uint8)
    raw[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw.tobytes(), 9))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_bytes(data + chunk(b"IEND", b""))


# REPORT
def summary(arguments, layers, total, guide_layers, demand_by_layer, net_count, edges, grid, top_value):
    step, columns, rows = grid
    lines = [f"Global route by layer, last table of {arguments.log}", ""]
    heading = f"{'layer':<11}{'resource':>10}{'demand':>10}{'usage':>9}{'max H':>7}{'max V':>7}{'overflow':>10}"
    lines += [heading, "-" * len(heading)]
    for row in layers + [total]:
        lines.append(f"{row['layer']:<11}{row['resource']:>10}{row['demand']:>10}{row['usage']:>8.2f}%"
                     f"{row['horizontal']:>7}{row['vertical']:>7}{row['overflow']:>10}")

    lines += ["", f"Guide demand, {net_count} nets in {arguments.guide}, on gcells of {step / arguments.units:g} um "
              f"({columns} x {rows})", ""]
    heading = f"{'layer':<11}{'net-gcells':>12}{'peak a gcell':>14}"
    lines += [heading, "-" * len(heading)]
    for name, counts in zip(guide_layers, demand_by_layer):
        lines.append(f"{name:<11}{int(counts.sum()):>12}{int(counts.max()):>14}")
    demand = demand_by_layer.sum(axis=0)
    row, column = np.unravel_index(np.argmax(demand), demand.shape)
    lines.append(f"{'all':<11}{int(demand.sum()):>12}{int(demand.max()):>14}")
    lines += ["", f"Busiest gcell: {int(demand.max())} nets at ({column * step / arguments.units:.1f}, "
              f"{row * step / arguments.units:.1f}) um. The picture's scale ends at {top_value} nets."]

    lines += ["", f"Overflowing gcell edges in {arguments.congestion}: {len(edges)}"]
    if edges:
        directions = sorted({edge["direction"] for edge in edges})
        lines.append(", ".join(f"{sum(edge['direction'] == name for edge in edges)} {name}" for name in directions))
        heading = f"{'direction':<12}{'gcell x, y (um)':<20}{'capacity':>9}{'usage':>7}{'overflow':>10}{'nets':>6}"
        lines += ["", heading, "-" * len(heading)]
        for edge in sorted(edges, key=lambda edge: (edge["box"][0], edge["box"][1])):
            place = f"{edge['box'][0]:.1f}, {edge['box'][1]:.1f}"
            lines.append(f"{edge['direction']:<12}{place:<20}{edge['capacity']:>9}{edge['usage']:>7}"
                         f"{edge['overflow']:>10}{edge['nets']:>6}")
    return "\n".join(lines) + "\n"


def gcell_grid(design, gcell, path):
    step = round(gcell * design["units"])
    for axis, steps in design["grid"].items():
        if any(value != step for value in steps if value > 1):
            raise InputError(f"{path}: GCELLGRID {axis} steps {steps}, not the {gcell} um of the picture")
    x0, y0, x1, y1 = design["die"]
    if (x0, y0) != (0, 0):
        raise InputError(f"{path}: the die starts at ({x0}, {y0}), not at the origin")
    return step, max(x1 // step, 1), max(y1 // step, 1)


def overflow_gcells(edges, units, grid, path):
    step, columns, rows = grid
    cells = set()
    for edge in edges:
        x0, y0, x1, y1 = edge["box"]
        column, row = int((x0 + x1) / 2 * units) // step, int((y0 + y1) / 2 * units) // step
        if not (0 <= column < columns and 0 <= row < rows):
            raise InputError(f"{path}: overflowing edge at ({x0}, {y0}) um lies outside the die")
        cells.add((column, row))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Picture and per-layer figures of the global route's congestion.")
    parser.add_argument("--guide", required=True, help="route guides of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the die, macros and keep-out")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--congestion", required=True, help="the global route's congestion report")
    parser.add_argument("--log", required=True, help="log of the routing stage")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--report", required=True, help="text file of the figures to write")
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um (default 7.2)")
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell (default 3)")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        arguments.units = design["units"]
        grid = gcell_grid(design, arguments.gcell, arguments.def_file)
        sizes = read_macro_sizes(arguments.lef, {macro["master"] for macro in design["macros"]})
        layers = sorted(design["layers"])
        net_count, guides = read_guides(arguments.guide, layers)
        edges = read_congestion(arguments.congestion)
        overflow_cells = overflow_gcells(edges, design["units"], grid, arguments.congestion)
        table, total = read_layer_table(arguments.log)
    except InputError as error:
        print(f"congestion map FAIL: {error}", file=sys.stderr)
        return 1

    used = sorted(set(guides[:, 1]))
    demand_by_layer = guide_demand(guides, len(layers), grid)[used]
    guide_layers = [layers[index] for index in used]
    demand = demand_by_layer.sum(axis=0)

    # The scale ends at the 99.9th percentile, so that a handful of outlying gcells cannot wash out the rest.
    top_value = nice_ceiling(np.percentile(demand[demand > 0], 99.9))
    image = draw_picture(design, sizes, demand, top_value, overflow_cells, grid, arguments.scale, len(edges))
    write_png(arguments.png, image)

    text = summary(arguments, table, total, guide_layers, demand_by_layer, net_count, edges, grid, top_value)
    text += (f"\nPicture {arguments.png}, {image.shape[1]} x {image.shape[0]} pixels, {arguments.scale} a gcell. "
             f"Demand runs from dark blue (no net) through teal and green to yellow ({top_value} nets or more). "
             f"Red gcells hold an overflowing edge, white lines outline the SRAMs and the orange line the keep-out.\n")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
