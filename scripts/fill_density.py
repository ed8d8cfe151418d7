import argparse
import os
import sys
from collections import namedtuple

import klayout.db as db

# KIT BARS
# Bars of the kit's density deck for IHP SG13G2 in percent, each under its rule name. A layer is
# its drawing and fill datatypes merged, less its slits. The window rules AFil.g2, AFil.g3,
# MnFil.h and MnFil.k use 800 um windows stepped by half their size.
Layer = namedtuple("Layer", "name counted removed required global_min global_max window_min window_max")

LAYERS = [
    Layer("Activ", [(1, 0), (1, 20), (1, 22)], [], False,
          ("AFil.g", 35.0), ("AFil.g1", 55.0), ("AFil.g2", 25.0), ("AFil.g3", 65.0)),
    Layer("GatPoly", [(5, 0), (5, 22)], [], False,
          ("GFil.g", 15.0), None, None, None),
    Layer("Metal1", [(8, 0), (8, 22)], [(8, 24)], True,
          ("M1.j", 35.0), ("M1.k", 60.0), ("M1Fil.h", 25.0), ("M1Fil.k", 75.0)),
    Layer("Metal2", [(10, 0), (10, 22)], [(10, 24)], True,
          ("M2.j", 35.0), ("M2.k", 60.0), ("M2Fil.h", 25.0), ("M2Fil.k", 75.0)),
    Layer("Metal3", [(30, 0), (30, 22)], [(30, 24)], True,
          ("M3.j", 35.0), ("M3.k", 60.0), ("M3Fil.h", 25.0), ("M3Fil.k", 75.0)),
    Layer("Metal4", [(50, 0), (50, 22)], [(50, 24)], True,
          ("M4.j", 35.0), ("M4.k", 60.0), ("M4Fil.h", 25.0), ("M4Fil.k", 75.0)),
    Layer("Metal5", [(67, 0), (67, 22)], [(67, 24)], True,
          ("M5.j", 35.0), ("M5.k", 60.0), ("M5Fil.h", 25.0), ("M5Fil.k", 75.0)),
    Layer("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], True,
          ("TM1.c", 25.0), ("TM1.d", 70.0), None, None),
    Layer("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], False,
          ("TM2.c", 25.0), ("TM2.d", 70.0), None, None),
]
WINDOW_SIZE = 800.0
WINDOW_STEP = 400.0

# The deck measures against the first of these that has shapes, else the layout's extent.
DIE_LAYERS = [("prBoundary", (189, 0)), ("EdgeSeal.boundary", (39, 4))]


def fail(message):
    sys.exit(f"fill density failed: {message}")


def region(layout, top, layer_datatype, store=None):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return db.Region()
    if store is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec(index), store)


def window_starts(low, length, size, step):
    # Same placement as the deck: a grid from the lower-left corner, and one more row or column
    # flush with the top or right edge where the grid stops short of it. A window that does not
    # fit inside the die is never judged.
    if length < size:
        return []
    count = 1 + (length - size) // step
    starts = [low + index * step for index in range(count)]
    if (count - 1) * step + size < length:
        starts.append(low + length - size)
    return starts


def percent(value):
    return f"{value:.2f}"


def verdict(value, low, high):
    outside = (low is not None and value < low[1]) or (high is not None and value > high[1])
    return "outside" if outside else "within"


def bars(low, high):
    parts = []
    if low:
        parts.append(f"min {low[1]:g} {low[0]}")
    if high:
        parts.append(f"max {high[1]:g} {high[0]}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(
        description="Global and window density of each layer of the kit's density rules, against the kit's bars.")
    parser.add_argument("gds", help="filled GDS of the block")
    parser.add_argument("--top", default="fringe_tracker", help="top cell")
    parser.add_argument("--out", help="file the table is also written to")
    arguments = parser.parse_args()

    # A failed run must leave no table behind, so the old one goes first.
    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)

    if not os.path.isfile(arguments.gds):
        fail(f"no GDS {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")
    dbu = layout.dbu

    # DIE AREA
    die = None
    for name, layer_datatype in DIE_LAYERS:
        shapes = region(layout, top, layer_datatype)
        if not shapes.is_empty():
            die = shapes.merged()
            die_source = f"{name} {layer_datatype[0]}/{layer_datatype[1]}"
            break
    if die is None:
        die = db.Region(top.bbox())
        die_source = "layout extent, as no prBoundary 189/0 or EdgeSeal.boundary 39/4 is drawn"
    die_box = die.bbox()
    die_area = die.area()
    if die_area == 0:
        fail(f"{arguments.top} has no area")

    size = int(round(WINDOW_SIZE / dbu))
    step = int(round(WINDOW_STEP / dbu))
    windows = [db.Box(x, y, x + size, y + size)
               for x in window_starts(die_box.left, die_box.width(), size, step)
               for y in window_starts(die_box.bottom, die_box.height(), size, step)]
    window_areas = [die.area(window) for window in windows]

    # DENSITY BY LAYER
    # Merge each layer in the cell hierarchy. A flat merge of Metal1 alone, with its 14 million
    # shapes in the cells and the SRAM macros, takes over a minute.
    store = db.DeepShapeStore()
    store.threads = 2
    rows = []
    missing = []
    empty = []
    for layer in LAYERS:
        shapes = db.Region()
        for layer_datatype in layer.counted:
            part = region(layout, top, layer_datatype, store)
            if part.is_empty():
                missing.append(f"{layer_datatype[0]}/{layer_datatype[1]}")
            shapes += part
        if shapes.is_empty() and layer.required:
            empty.append(layer.name)
        shapes.merge()
        for layer_datatype in layer.removed:
            slits = region(layout, top, layer_datatype, store)
            if not slits.is_empty():
                shapes -= slits

        counted = " ".join(f"{number}/{datatype}" for number, datatype in layer.counted)
        counted += "".join(f" -{number}/{datatype}" for number, datatype in layer.removed)
        density = 100.0 * shapes.area() / die_area
        row = [layer.name, counted, percent(density), verdict(density, layer.global_min, layer.global_max),
               bars(layer.global_min, layer.global_max)]

        if layer.window_min and windows:
            densities = [(100.0 * shapes.area(window) / area, window)
                         for window, area in zip(windows, window_areas) if area > 0]
            least, least_window = min(densities, key=lambda item: item[0])
            greatest, greatest_window = max(densities, key=lambda item: item[0])
            row += [f"{percent(least)} at ({least_window.left * dbu:g}, {least_window.bottom * dbu:g})",
                    verdict(least, layer.window_min, None),
                    f"{percent(greatest)} at ({greatest_window.left * dbu:g}, {greatest_window.bottom * dbu:g})",
                    verdict(greatest, None, layer.window_max),
                    f"{WINDOW_SIZE:g}/{WINDOW_STEP:g}",
                    bars(layer.window_min, layer.window_max)]
        elif layer.window_min:
            row += ["no window fits", "", "", "", f"{WINDOW_SIZE:g}/{WINDOW_STEP:g}",
                    bars(layer.window_min, layer.window_max)]
        else:
            row += ["-", "", "-", "", "-", "none"]
        rows.append(row)

    if empty:
        fail(f"no shapes on {', '.join(empty)} under {arguments.top} in {arguments.gds}")

    # TABLE
    header = ["layer", "counted", "global %", "", "global bars %", "least window %", "",
              "greatest window %", "", "window/step um", "window bars %"]
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]

    def format_line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [
        f"Fill density of {arguments.top} in {arguments.gds}",
        f"Die ({die_source}): ({die_box.left * dbu:g}, {die_box.bottom * dbu:g}) to "
        f"({die_box.right * dbu:g}, {die_box.top * dbu:g}), {die_area * dbu * dbu:.1f} um2",
        f"Windows: {len(windows)} of {WINDOW_SIZE:g} um stepped by {WINDOW_STEP:g} um, each given by its "
        f"lower-left corner in um",
        "",
        format_line(header),
        format_line(["-" * width for width in widths]),
    ] + [format_line(row) for row in rows]
    if missing:
        lines += ["", f"Counted datatypes without shapes: {' '.join(missing)}"]
    outside = sum(row.count("outside") for row in rows)
    lines += ["", f"{outside} figure(s) outside the kit's bars"]
    text = "\n".join(lines) + "\n"

    # The table is a measurement. A figure outside its bars does not fail it, because the
    # sign-off's DRC judges the same rules.
    print(text, end="")
    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w") as report:
            report.write(text)


if __name__ == "__main__":
    main()
