import argparse
import re
import sys
import tomllib
from collections import defaultdict

from check_floorplan import Checks, check_placed, component_box, number, overlaps, read_def, read_lef, read_settings


# ROWS AND WIRES
def read_rows(path):
    """Rows as (x, y, width in sites, site width), from the ROW statements."""
    rows = []
    pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                x, y, count, step = map(int, match.groups())
                rows.append((x, y, count, step))
    return rows


def wire_points(path):
    """Every point of the routed signal wires, by net."""
    points = defaultdict(list)
    net = None
    inside = False
    coordinate = re.compile(r"\( (-?\d+) (-?\d+|\*) (?:-?\d+ )?\)")
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            x = y = None
            for first, second in coordinate.findall(line):
                x = int(first)
                y = y if second == "*" else int(second)
                if y is not None:
                    points[net].append((x, y))
    return points


# CHECKS
def check_decaps(checks, settings, design, masters, rows):
    """Every run of row sites that no logic cell or decap covers is narrower than the smallest decap."""
    decaps = set(settings["decap_cells"])
    smallest = min(masters[name]["size"][0] for name in decaps)
    units = design["units"]
    fill = {name for name in masters if name.startswith("sg13g2_fill_")}
    covered = defaultdict(list)
    for component in design["components"].values():
        if component["place"] is None or component["master"] in fill or masters[component["master"]]["class"] == "BLOCK":
            continue
        box = component_box(component, masters, units)
        covered[box[1]].append((box[0], box[2]))
    faults = []
    for x, y, count, step in rows:
        end = x + count * step
        spans = sorted(span for span in covered.get(y, []) if span[1] > x and span[0] < end)
        position = x
        for start, stop in spans + [(end, end)]:
            if start - position >= round(smallest * units):
                faults.append(f"{(start - position) / units:.2f} um at ({position / units:.2f}, {y / units:.2f})")
            position = max(position, stop)
    count = sum(1 for component in design["components"].values() if component["master"] in decaps)
    checks.check("decaps", not faults,
                 f"{count} decap cells, {len(faults)} gaps of {smallest:.2f} um or more without one"
                 + (f", such as {faults[0]}" if faults else ""))


def check_spares(checks, settings, design, masters):
    """Every flop lies within the reach of a spare group (x plus y), and the spares hold their share."""
    prefix = settings["spare_prefix"][0] + "_"
    units = design["units"]
    reach = number(settings, "spare_reach") * units
    flop_masters = set(settings["scan_flops"]) | set(settings["scan_twins"][0::2])
    physical = {name for name in masters if name.startswith(("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna"))}

    groups = defaultdict(list)
    flops = []
    cell_area = 0.0
    spare_area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["master"] in physical or component["place"] is None:
            continue
        area = master["size"][0] * master["size"][1]
        cell_area += area
        box = component_box(component, masters, units)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if name.startswith(prefix):
            groups[name.split("_")[1]].append(centre)
            spare_area += area
        elif component["master"] in flop_masters:
            flops.append((name, centre))
    sites = [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
             for members in groups.values()]

    far = []
    worst = 0.0
    for name, (x, y) in flops:
        distance = min((abs(x - gx) + abs(y - gy) for gx, gy in sites), default=float("inf"))
        worst = max(worst, distance)
        if distance > reach:
            far.append(f"{name} {distance / units:.0f} um")
    checks.check("spare reach", sites and not far,
                 f"{len(sites)} groups, {len(flops)} flops, farthest {worst / units:.0f} um (at most {reach / units:.0f})"
                 + (f"; {len(far)} beyond, such as {far[0]}" if far else ""))
    share = spare_area / cell_area if cell_area else 0.0
    target = number(settings, "spare_area_share")
    checks.check("spare area", share >= target,
                 f"{spare_area:.0f} um2 of {cell_area:.0f} um2 standard cells, {100 * share:.2f}% (at least {100 * target:.0f}%)")


def check_cells(checks, settings, design, masters, plan, ceiling):
    """Logic cells: standard cells less fill, decaps, antenna diodes, ties, spares and the buffers of the tree and repairs."""
    prefix = settings["spare_prefix"][0] + "_"
    counts = defaultdict(int)
    for name, component in design["components"].items():
        master = component["master"]
        if masters[master]["class"] == "BLOCK":
            kind = "macros"
        elif master.startswith(("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")):
            kind = "physical"
        elif name.startswith(prefix):
            kind = "spares"
        elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_tie")):
            kind = "buffers and ties"
        else:
            kind = "logic"
        counts[kind] += 1
    detail = ", ".join(f"{counts[kind]} {kind}" for kind in ("buffers and ties", "spares", "physical", "macros"))
    checks.check("cell count", counts["logic"] <= ceiling,
                 f"{counts['logic']} logic cells, {100 * (counts['logic'] / plan - 1):+.1f}% against the planned {plan} "
                 f"(ceiling {ceiling}); {detail}")


def check_keepout_wires(checks, settings, design, path):
    units = design["units"]
    die = design["die"]
    size = round(number(settings, "keepout_size") * units)
    keepout = (die[2] - size, die[3] - size, die[2], die[3])
    inside = sorted({net for net, points in wire_points(path).items()
                     for x, y in points if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]})
    checks.check("keep-out routing", not inside,
                 f"{len(inside)} signal nets routed through the keep-out" + (f", such as {inside[0]}" if inside else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds the final DEF to the layout targets.")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--final", required=True, help="final routed and filled DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--cells", type=int, default=44657, help="planned logic cells after layout, at two lanes")
    parser.add_argument("--limits", default="signoff/fringe_tracker.limits.toml", help="locked limits with the cell ceiling")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the specified outline in um, which the die must equal")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as text:
        ceiling = tomllib.load(text)["cells"]

    settings = read_settings(arguments.settings)
    masters, layers = read_lef(arguments.lef)
    design = read_def(arguments.final)

    checks = Checks()
    if arguments.die:
        width, height = ((design["die"][2 + axis] - design["die"][axis]) / design["units"] for axis in (0, 1))
        checks.check("outline", abs(width - arguments.die[0]) < 0.005 and abs(height - arguments.die[1]) < 0.005,
                     f"die {width:.2f} x {height:.2f} um (specified {arguments.die[0]:.2f} x {arguments.die[1]:.2f})")
    check_placed(checks, settings, design, masters, layers)
    check_keepout_wires(checks, settings, design, arguments.final)
    check_decaps(checks, settings, design, masters, read_rows(arguments.final))
    check_spares(checks, settings, design, masters)
    check_cells(checks, settings, design, masters, arguments.cells, ceiling)

    # Utilization is a figure here: repair, the tree, spares and hold cells have grown it since
    # the floorplan, whose target the floorplan check holds.
    units = design["units"]
    die = design["die"]
    halo = number(settings, "macro_halo")
    keepout = number(settings, "keepout_size")
    site_height = next(master["size"][1] for master in masters.values() if master["class"] == "CORE")
    core = ((die[2] - die[0]) / units - 2 * number(settings, "core_margin")) * ((die[3] - die[1]) / units - 2 * site_height)
    macro_area = cell_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += (width + 2 * halo) * (height + 2 * halo)
        elif not component["master"].startswith(("sg13g2_fill_", "sg13g2_decap_")):
            cell_area += width * height
    print(f"figure utilization: {100 * cell_area / (core - macro_area - keepout * keepout):.1f}% of the core left by "
          f"macros, halos and keep-out ({cell_area:.0f} um2 of cells without fill and decaps)")

    if checks.failed:
        print(f"layout check failed: {', '.join(checks.failed)}")
        sys.exit(1)
    print("layout check passed")


if __name__ == "__main__":
    main()
