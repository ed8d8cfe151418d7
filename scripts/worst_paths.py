#!/usr/bin/env python3
"""Worst setup and hold path of each mode, corner and path group in a sign-off timing folder."""
import argparse
import pathlib
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Group: ([^\n]+?)\s*$.*?^Path Type: (max|min).*?"
                  r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", re.S | re.M)


def worst_paths(report):
    text = report.read_text()
    found = {}
    for start, end, group, side, slack, _ in PATH.findall(text):
        slack = float(slack)
        if group not in found or slack < found[group][0]:
            found[group] = (slack, start, end)
    if not found:
        raise SystemExit(f"no path in {report}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=pathlib.Path, help="the timing folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    args = parser.parse_args()
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                report = args.timing / mode / corner / name
                if not report.is_file():
                    sys.exit(f"worst paths: no report {report}")
                for group, (slack, start, end) in sorted(worst_paths(report).items()):
                    rows.append((mode, corner.split("_")[0], check, group, slack, start, end))
    for mode, corner, check, group, slack, start, end in rows:
        print(f"{mode:6s} {corner:5s} {check:5s} {group:13s} {slack:+8.3f}  {start} -> {end}")
    worst = min(row[4] for row in rows)
    print(f"{len(rows)} groups, worst {worst:+.3f} ns")
    return 1 if worst < 0 else 0


if __name__ == "__main__":
    sys.exit(main())
