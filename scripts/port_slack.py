#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

GROUPS = [
    ("stream", "west", ["s_axis_*"]),
    ("corrections", "east", ["m_axis_*"]),
    ("host", "south", ["ahb_*"]),
    ("tap", "south", ["trst_n", "tms", "tdi", "tdo", "tdo_oe", "bsr_*"]),
    ("test", "south", ["scan_in*", "scan_out*", "scan_en", "test_mode"]),
    ("resets", "west, south", ["rst_core_n", "rst_fabric_n"]),
]

# Sides that the constraints leave without a check on purpose. Any other group, mode and side
# without a figure fails.
UNTIMED = {
    ("test", "func", "hold"): "scan inputs held at 0, scan outputs keep only a maximum delay",
    ("test", "mbist", "hold"): "scan inputs held at 0, scan outputs keep only a maximum delay",
    ("stream", "shift", "hold"): "inputs held still by the tester, outputs keep only a maximum delay",
    ("corrections", "shift", "hold"): "inputs held still by the tester, outputs keep only a maximum delay",
    ("host", "shift", "hold"): "inputs held still by the tester, outputs keep only a maximum delay",
    ("resets", "func", "hold"): "the release is resynchronized, so the pins have no hold check",
    ("resets", "mbist", "hold"): "the release is resynchronized, so the pins have no hold check",
    ("resets", "shift", "hold"): "the release is resynchronized, so the pins have no hold check",
}

SIDES = {"max": "setup", "min": "hold"}
TABLE = "sta.tsv"
REPORTS = {"setup": "setup.rpt", "hold": "hold.rpt"}
ALL_PATHS = "all paths"


class SlackError(Exception):
    pass


def group_of(port):
    base = port.split("[")[0]
    for name, _, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


def worst_in_report(path):
    if not path.is_file():
        raise SlackError(f"no report {path}")
    values = [float(match.group(1)) for match in
              re.finditer(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", path.read_text(), re.M)]
    if not values:
        raise SlackError(f"{path}: no slack line")
    return min(values)


# The reports keep only the five worst paths of each clock group, so most ports never show in
# them. The endpoint table beside them holds the worst path of every endpoint.
def read_folder(folder):
    worst = {(ALL_PATHS, side): (worst_in_report(folder / report), "", "") for side, report in REPORTS.items()}
    path = folder / TABLE
    if not path.is_file():
        raise SlackError(f"{folder}: no {TABLE}")

    clocks = set()
    ports = set()
    slacks = []
    ended = False
    with path.open() as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "end":
                ended = True
            elif kind in ("clock", "port"):
                if len(fields) < 3:
                    raise SlackError(f"{path}:{number}: unparsed {kind} line")
                (clocks if kind == "clock" else ports).add(fields[1])
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in SIDES or fields[3] not in ("0", "1"):
                    raise SlackError(f"{path}:{number}: unparsed slack line")
                try:
                    value = float(fields[4])
                except ValueError:
                    raise SlackError(f"{path}:{number}: slack '{fields[4]}' is no number")
                slacks.append((SIDES[fields[1]], fields[2], fields[3] == "1", value, fields[5], fields[6]))
    if not ended:
        raise SlackError(f"{path}: no closing 'end' line, the table is cut short")
    if not slacks:
        raise SlackError(f"{path}: no slack lines")

    stray = sorted(port for port in ports if port not in clocks and group_of(port) is None)
    if stray:
        raise SlackError(f"{path}: ports in no group: {', '.join(stray)}")

    for side, role, at_port, value, endpoint, startpoint in slacks:
        if at_port:
            port = endpoint
        elif startpoint in ports:
            port = startpoint
        else:
            continue
        group = group_of(port)
        if group is None:
            raise SlackError(f"{path}: a path at {port}, which is in no group")
        key = (group, side)
        if key not in worst or value < worst[key][0]:
            worst[key] = (value, port, role)
    return worst


def collect(timing, modes, corners):
    figures = {}
    for mode in modes:
        for corner in corners:
            folder = timing / mode / corner
            if not folder.is_dir():
                raise SlackError(f"no timing folder {folder}")
            for (group, side), figure in read_folder(folder).items():
                figures[(group, mode, corner, side)] = figure

    groups = [group for group, _, _ in GROUPS] + [ALL_PATHS]
    missing = [f"{group} {side} in {mode} at {corner}"
               for mode in modes for corner in corners for group in groups for side in SIDES.values()
               if (group, mode, corner, side) not in figures and (group, mode, side) not in UNTIMED]
    if missing:
        raise SlackError(f"no figure for {len(missing)} groups: {'; '.join(missing)}")
    return figures


def short_corner(corner):
    return corner.split("_")[0]


def print_figures(figures, modes, corners):
    print(f"{'group':<12} {'mode':<6} {'corner':<16} {'setup':>9}  {'worst at':<26} {'hold':>9}  worst at")
    for group in [group for group, _, _ in GROUPS] + [ALL_PATHS]:
        for mode in modes:
            for corner in corners:
                cells = []
                for side in SIDES.values():
                    figure = figures.get((group, mode, corner, side))
                    if figure:
                        value, port, role = figure
                        cells.append((f"{value:+.3f}", f"{port} ({role})" if port else REPORTS[side]))
                    else:
                        cells.append(("-", "not timed"))
                print(f"{group:<12} {mode:<6} {corner:<16} {cells[0][0]:>9}  {cells[0][1]:<26} {cells[1][0]:>9}  {cells[1][1]}")


def write_rst(figures, modes, corners, run, out):
    header = ["ports", "mode"] + [f"{side} {short_corner(corner)}" for side in SIDES.values() for corner in corners]
    rows = []
    for group, edge in [(group, edge) for group, edge, _ in GROUPS] + [(ALL_PATHS, "")]:
        for mode in modes:
            row = [f"{group} ({edge})" if edge else group, mode]
            for side in SIDES.values():
                for corner in corners:
                    figure = figures.get((group, mode, corner, side))
                    row.append(f"{figure[0]:+.3f}" if figure else "n/t")
            rows.append(row)

    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()
    corner_names = ", ".join(corners)
    lines = [f".. Generated by scripts/port_slack.py (make port-slack) from the whole sign-off of run {run}.",
             "   Do not edit: run the target again after a new sign-off.", "",
             f".. table:: Worst slack in ns at the block's ports, whole sign-off of run {run} ({corner_names})",
             "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, "", "n/t: the mode's constraints leave the check out on purpose.", ""]
    reasons = {}
    for (group, mode, _), reason in UNTIMED.items():
        groups, untimed_modes = reasons.setdefault(reason, ({}, {}))
        groups[group] = True
        untimed_modes[mode] = True
    for reason, (groups, untimed_modes) in reasons.items():
        lines.append(f"- {', '.join(groups)} in {', '.join(untimed_modes)}: {reason}")
    lines.append("")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack per port group, mode and corner, "
                                                 "from a sign-off timing folder (MODE/CORNER/).")
    parser.add_argument("timing", help="sign-off timing folder, such as build/signoff/full/timing")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
    parser.add_argument("--run", help="run of the sign-off, as the run table names it; needed with --rst")
    parser.add_argument("--rst", help="also write the figures as a reStructuredText table here")
    args = parser.parse_args()
    if args.rst and not args.run:
        parser.error("--rst needs --run")

    try:
        figures = collect(Path(args.timing), args.modes, args.corners)
    except SlackError as error:
        print(f"port slack FAIL: {error}", file=sys.stderr)
        return 1

    print_figures(figures, args.modes, args.corners)
    if args.rst:
        write_rst(figures, args.modes, args.corners, args.run, args.rst)
    negative = [key for key, figure in figures.items() if figure[0] < 0]
    print(f"port slack: {len(figures)} figures, {len(negative)} negative")
    return 0


if __name__ == "__main__":
    sys.exit(main())
