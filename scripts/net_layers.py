"""Routed length of named nets by layer, from the wiring of a DEF."""
import argparse
import collections
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def routed_lengths(def_file, wanted):
    lengths = {}
    in_nets = False
    current = None
    layer = None
    units = 1000.0
    for line in open(def_file):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        if text.startswith("NETS "):
            in_nets = True
            continue
        if text.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if text.startswith("- "):
            name = unescape(text.split()[1])
            current = name if name in wanted else None
            if current:
                lengths[current] = collections.Counter()
            continue
        if current is None:
            continue
        match = re.search(r"(?:ROUTED|NEW) (\S+)", text)
        if match:
            layer = match.group(1)
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", text):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            lengths[current][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    wanted = {unescape(name) for name in args.nets}
    lengths = routed_lengths(args.def_file, wanted)
    missing = sorted(wanted - set(lengths))
    if missing:
        sys.exit(f"net_layers: not in {args.def_file}: {' '.join(missing)}")
    for name in args.nets:
        counts = lengths[unescape(name)]
        layers = "  ".join(f"{layer} {value:.0f}" for layer, value in sorted(counts.items()) if value >= 0.5)
        print(f"{unescape(name):44s} {sum(counts.values()):6.0f} um  {layers}")


if __name__ == "__main__":
    main()
