#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIDES = ("west", "south", "east", "north", "top")

# Orientations as (xx, xy, yx, yy): x' = xx * x + xy * y, y' = yx * x + yy * y
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
}


class DefError(Exception):
    pass


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not die:
        raise DefError(f"{path}: no rectangular DIEAREA")
    if not section:
        raise DefError(f"{path}: no PINS section")

    pins = [parse_pin(statement) for statement in section.group(2).split(";") if statement.strip()]
    if len(pins) != int(section.group(1)):
        raise DefError(f"{path}: PINS {section.group(1)} declared, {len(pins)} found")
    return int(units.group(1)), [int(value) for value in die.groups()], pins


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unparsed pin statement: {' '.join(tokens[:8])}")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise DefError(f"pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            values = tokens[index:index + 9]
            if len(values) < 9 or values[1] != "(" or values[4] != ")" or values[5] != "(" or values[8] != ")":
                raise DefError(f"pin {pin['name']}: unparsed LAYER shape")
            port["shapes"].append((values[0], int(values[2]), int(values[3]), int(values[6]), int(values[7])))
            index += 9
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            values = tokens[index:index + 5]
            if len(values) < 5 or values[0] != "(" or values[3] != ")":
                raise DefError(f"pin {pin['name']}: unparsed placement")
            if values[4] not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: orientation {values[4]} is not handled")
            port["place"] = (int(values[1]), int(values[2]), values[4])
            index += 5
        else:
            raise DefError(f"pin {pin['name']}: keyword {keyword} is not handled")

    if not pin["ports"]:
        raise DefError(f"pin {pin['name']} has no shape")
    for port in pin["ports"]:
        if len(port["shapes"]) != 1 or port["place"] is None:
            raise DefError(f"pin {pin['name']}: a port needs one shape and a placement")
    return pin


def port_rows(units, die, pin):
    die_x0, die_y0, die_x1, die_y1 = die
    rows = []
    for port in pin["ports"]:
        layer, x0, y0, x1, y1 = port["shapes"][0]
        x, y, orient = port["place"]
        xx, xy, yx, yy = ORIENTATIONS[orient]
        corners = [(x + xx * cx + xy * cy, y + yx * cx + yy * cy) for cx, cy in ((x0, y0), (x1, y1))]
        left, right = sorted(point[0] for point in corners)
        bottom, top = sorted(point[1] for point in corners)

        touched = [side for side, hit in (("west", left == die_x0), ("east", right == die_x1),
                                          ("south", bottom == die_y0), ("north", top == die_y1)) if hit]
        if len(touched) > 1:
            raise DefError(f"pin {pin['name']} sits on the corner of the die")
        if touched:
            side = touched[0]
        elif pin["use"] in ("POWER", "GROUND"):
            side = "top"
        else:
            raise DefError(f"signal pin {pin['name']} is not on an edge of the die")
        if left < die_x0 or right > die_x1 or bottom < die_y0 or top > die_y1:
            raise DefError(f"pin {pin['name']} lies outside the die")

        rows.append({
            "name": pin["name"],
            "direction": pin["direction"].lower() if pin["use"] == "SIGNAL" else pin["use"].lower(),
            "side": side,
            "layer": layer,
            "x": (left + right) / 2 / units,
            "y": (bottom + top) / 2 / units,
            "width": (right - left) / units,
            "height": (top - bottom) / units,
        })
    return rows


def position_key(row):
    along = row["y"] if row["side"] in ("west", "east") else row["x"]
    if row["side"] == "top":
        return (SIDES.index("top"), row["name"], row["y"], row["x"])
    return (SIDES.index(row["side"]), along, natural_key(row["name"]))


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def number(value):
    return f"{value:,.3f}"


def write_table(rows, run, def_name, out):
    lines = [f".. Generated by scripts/pin_table.py (make pin-table) from {def_name} of run {run}.",
             "   Do not edit: run the target again after a new layout.", ""]

    summary = []
    for side in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        if not on_side:
            continue
        layers = sorted({row["layer"] for row in on_side})
        key = "y" if side in ("west", "east") else "x"
        span = f"{number(min(row[key] for row in on_side))} to {number(max(row[key] for row in on_side))}"
        summary.append([side, len(on_side), ", ".join(layers), key + " " + span if side != "top" else "see below"])
    lines += [f".. table:: Pins by side, run {run} (positions in um from the die's lower left corner)", ""]
    lines += ["   " + line for line in simple_table(["side", "pin shapes", "layers", "centres along the edge"], summary)]
    lines.append("")

    body = [[f"``{row['name']}``", row["direction"], row["side"], row["layer"], number(row["x"]), number(row["y"]),
             f"{number(row['width'])} x {number(row['height'])}"] for row in sorted(rows, key=position_key)]
    lines += [f".. table:: Every pin, run {run}: centre and size in um, from the die's lower left corner", ""]
    lines += ["   " + line for line in simple_table(["pin", "direction", "side", "layer", "x", "y", "size"], body)]
    lines.append("")

    text = "\n".join(lines)
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)
    else:
        sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="Table of the block's pins from a DEF, in reStructuredText.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--run", required=True, help="run that made the DEF, as the run table names it")
    parser.add_argument("--out", help="output file; standard output if left out")
    args = parser.parse_args()

    try:
        units, die, pins = read_def(args.def_file)
        rows = [row for pin in pins for row in port_rows(units, die, pin)]
    except DefError as error:
        print(f"pin table FAIL: {error}", file=sys.stderr)
        return 1

    write_table(rows, args.run, Path(args.def_file).name, args.out)
    sides = ", ".join(f"{sum(row['side'] == side for row in rows)} {side}" for side in SIDES)
    print(f"pin table: {len(pins)} pins, {len(rows)} shapes ({sides}){' to ' + args.out if args.out else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
