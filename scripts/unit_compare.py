import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

from unit_area import cell_areas, unit_of

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def read_settings(path):
    text = open(path).read()
    values = {}
    patterns = {"lane_region_density": r"([\d.]+)", "phasor_master": r"(\S+)", "scan_twins": r"\{(.*?)\}"}
    for name, pattern in patterns.items():
        match = re.search(rf"^set {name} {pattern}", text, re.M | re.S)
        if not match:
            sys.exit(f"unit_compare: no {name} in {path}")
        values[name] = match.group(1)
    twins = values["scan_twins"].split()
    return float(values["lane_region_density"]), values["phasor_master"], dict(zip(twins[0::2], twins[1::2]))


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# NETLISTS
def read_modules(path):
    modules = {}
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\\\S+|[\w$]+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        name, body = plain(match.group(1)), match.group(2)
        ports = {}
        for port in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[\w$]+)\s*;", body, re.M):
            msb, lsb, port_name = port.groups()
            ports[plain(port_name)] = (int(msb), int(lsb)) if msb else None
        cells = []
        for cell in re.finditer(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
            master, cell_name, pin_text = cell.groups()
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pin_text):
                pins[pin.group(1)] = pin.group(2).strip()
            cells.append((master, plain(cell_name), pins))
        modules[name] = {"ports": ports, "cells": cells}
    return modules


def bit_names(name, ports):
    span = ports.get(name)
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression_bits(expression, ports):
    expression = expression.strip()
    if not expression:
        return []
    items = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    bits = []
    for item in items:
        name = plain(item)
        bits.extend(bit_names(name, ports) if name in ports else [name])
    return bits


def flatten(modules, top):
    leaves = []

    def walk(module, path, binding):
        def resolve(bit):
            return binding.get(bit, "/".join(path + (bit,)))

        ports = modules[module]["ports"]
        for master, name, pins in modules[module]["cells"]:
            if master not in modules:
                nets = {}
                for pin, expression in pins.items():
                    bits = expression_bits(expression, ports)
                    if expression.startswith("{") or len(bits) > 1:
                        nets.update((f"{pin}[{len(bits) - 1 - index}]", resolve(bit)) for index, bit in enumerate(bits))
                    elif bits:
                        nets[pin] = resolve(bits[0])
                leaves.append((path + (name,), master, nets))
                continue
            child = {}
            for port, expression in pins.items():
                inner = bit_names(port, modules[master]["ports"])
                outer = expression_bits(expression, ports)
                if outer and len(inner) != len(outer):
                    sys.exit(f"unit_compare: {len(outer)} bits on port {port} of {'.'.join(path + (name,))}, "
                             f"which has {len(inner)}")
                child.update(zip(inner, map(resolve, outer)))
            walk(master, path + (name,), child)

    walk(top, (), {})
    return leaves


# LANE REGIONS
# As the floorplan counts a lane: flops as their scan twins, a tie cell more for a flop with a
# tied reset, and the cells on nets of up to 8 pins at a phasor macro left out.
def lane_areas(cells, units, areas, twins, phasor):
    on_net = collections.defaultdict(list)
    for index, (_, _, pins) in enumerate(cells):
        for net in pins.values():
            if net:
                on_net[net].append(index)

    pin_cells = set()
    for index, (_, master, pins) in enumerate(cells):
        if master != phasor:
            continue
        for net in pins.values():
            if net and len(on_net[net]) <= 8:
                pin_cells.update(other for other in on_net[net] if other != index)

    tied = {net for net, members in on_net.items() if any(cells[index][1].startswith("sg13g2_tie") for index in members)}
    count = collections.Counter()
    area = collections.Counter()
    for index, (_, master, pins) in enumerate(cells):
        unit = units[index]
        if not unit.startswith("lane") or index in pin_cells or master not in areas:
            continue
        if master in twins:
            value = areas[twins[master]]
            if pins.get("RESET_B") in tied:
                value += areas["sg13g2_tiehi"]
        else:
            value = areas[master]
        count[unit] += 1
        area[unit] += value
    return count, area


def unit_totals(cells, units, areas):
    count = collections.Counter()
    area = collections.Counter()
    unknown = set()
    for (_, master, _), unit in zip(cells, units):
        if master in areas:
            count[unit] += 1
            area[unit] += areas[master]
        elif master.startswith("sg13g2_"):
            unknown.add(master)
    if unknown:
        sys.exit(f"unit_compare: no LEF size for {', '.join(sorted(unknown))}")
    return count, area


# TABLES
def percent(new, old):
    return f"{100 * (new - old) / old:+.1f}%" if old else "--"


def table(out, title, header, rows, widths):
    rule = "   " + "  ".join("=" * width for width in widths)
    out.write(f".. table:: {title}\n\n{rule}\n")
    for line in header:
        out.write("   " + "  ".join(f"{text:{width}s}" for text, width in zip(line, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in rows:
        cells = [f"{row[0]:{widths[0]}s}"] + [f"{text:>{width}s}" for text, width in zip(row[1:], widths[1:])]
        out.write("   " + "  ".join(cells) + "\n")
    out.write(rule + "\n\n")


def main():
    parser = argparse.ArgumentParser(description="Unit areas of the kept-unit netlist against the flat estimate.")
    parser.add_argument("--kept", required=True, help="netlist with the units kept as modules")
    parser.add_argument("--flat", required=True, help="flat netlist of the same RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="settings.tcl of the grade's flow")
    parser.add_argument("--top", default="fringe_tracker")
    parser.add_argument("--rst", help="write the tables as reStructuredText")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    density, phasor, twins = read_settings(args.settings)

    # MEASUREMENT
    modules = read_modules(args.kept)
    if args.top not in modules:
        sys.exit(f"unit_compare: no module {args.top} in {args.kept}")
    if not any(master in modules for master, _, _ in modules[args.top]["cells"]):
        sys.exit(f"unit_compare: {args.kept} holds no kept unit module under {args.top}")
    kept_cells = flatten(modules, args.top)
    kept_units = [unit_of(".".join(path)) if len(path) > 1 else "top" for path, _, _ in kept_cells]
    kept_count, kept_area = unit_totals(kept_cells, kept_units, areas)

    # ESTIMATE
    # The vote that gives anonymous cells their unit is inside unit_area.py's main, so its member
    # list is read, as the floorplan reads it.
    flat_modules = read_modules(args.flat)
    if list(flat_modules) != [args.top]:
        sys.exit(f"unit_compare: {args.flat} is not a flat netlist of {args.top}")
    with tempfile.TemporaryDirectory() as folder:
        members = os.path.join(folder, "members.txt")
        subprocess.run([sys.executable, os.path.join(SCRIPTS, "unit_area.py"), args.flat, "--lef", *args.lef,
                        "--members", members], check=True, stdout=subprocess.DEVNULL)
        member_unit = dict(line.split() for line in open(members))
    flat_cells = flatten(flat_modules, args.top)
    flat_units = [re.sub(r"^lane_(\d+)$", r"lane \1", member_unit.get(path[0], "top")) for path, _, _ in flat_cells]
    flat_count, flat_area = unit_totals(flat_cells, flat_units, areas)

    if set(flat_area) != set(kept_area):
        only_flat = sorted(set(flat_area) - set(kept_area))
        only_kept = sorted(set(kept_area) - set(flat_area))
        sys.exit(f"unit_compare: units differ, only in the flat netlist: {', '.join(only_flat) or 'none'}, "
                 f"only in the kept one: {', '.join(only_kept) or 'none'}")

    # UNITS
    unit_rows = []
    for unit in sorted(flat_area, key=lambda name: (-flat_area[name], name)):
        unit_rows.append([unit, f"{flat_count[unit]}", f"{flat_area[unit]:.0f}", f"{kept_count[unit]}",
                          f"{kept_area[unit]:.0f}", f"{kept_area[unit] - flat_area[unit]:+.0f}",
                          percent(kept_area[unit], flat_area[unit])])
    flat_total = sum(flat_area.values())
    kept_total = sum(kept_area.values())
    unit_rows.append(["total", f"{sum(flat_count.values())}", f"{flat_total:.0f}", f"{sum(kept_count.values())}",
                      f"{kept_total:.0f}", f"{kept_total - flat_total:+.0f}", percent(kept_total, flat_total)])

    # LANES
    flat_lane_count, flat_lane_area = lane_areas(flat_cells, flat_units, areas, twins, phasor)
    kept_lane_count, kept_lane_area = lane_areas(kept_cells, kept_units, areas, twins, phasor)
    lane_rows = []
    for lane in sorted(set(flat_lane_area) | set(kept_lane_area)):
        estimate = flat_lane_area[lane] / density
        measured = kept_lane_area[lane] / density
        lane_rows.append([lane, f"{flat_lane_count[lane]}", f"{flat_lane_area[lane]:.0f}", f"{estimate:.0f}",
                          f"{kept_lane_count[lane]}", f"{kept_lane_area[lane]:.0f}", f"{measured:.0f}",
                          f"{measured - estimate:+.0f}", percent(measured, estimate)])

    # REPORT
    unit_header = [["unit", "estimated", "estimated", "measured", "measured", "difference", "difference"],
                   ["", "cells", "um2", "cells", "um2", "um2", ""]]
    lane_header = [["lane", "estimated", "estimated", "region", "measured", "measured", "region", "difference",
                    "difference"],
                   ["", "cells", "um2", "um2", "cells", "um2", "um2", "um2", ""]]
    for header, rows in ((unit_header, unit_rows), (lane_header, lane_rows)):
        for row in header + rows:
            print(f"{row[0]:16s}" + "".join(f"{text:>11s}" for text in row[1:]))
        print()

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(f".. Generated by scripts/unit_compare.py from {args.kept} (units kept) and {args.flat} (flat).\n")
            out.write("   Do not edit: run make l4-unit-compare again after a new synthesis.\n\n")
            table(out, "Standard-cell area by unit at four lanes, estimated from the flat netlist and measured "
                  "with the units kept", unit_header, unit_rows, [16, 9, 9, 8, 8, 10, 10])
            out.write("A lane region is sized from its lane's cells with every flop counted as its scan twin,\n"
                      "a tie cell added for each flop whose reset is tied off, and the cells on the phasor\n"
                      f"macros' pins left out, at a density of {density}.\n\n")
            table(out, f"Lane area with scan and the region it needs at density {density}",
                  lane_header, lane_rows, [6, 9, 9, 6, 8, 8, 6, 10, 10])

if __name__ == "__main__":
    main()
