#!/usr/bin/env python3
"""Wires of the detailed route across the global route's gcell edges, against the capacity that
given layer cuts leave, for the vertical layers of a routed DEF."""
import argparse
import collections
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*"
                     r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def crossings(path, layers, gcell):
    units = None
    usage = collections.Counter()
    in_nets = seen_nets = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = seen_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            for layer, x0, y0, x1, y1 in SEGMENT.findall(line):
                if layer not in layers:
                    continue
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                if x0 != x1 or y0 == y1:
                    continue
                low, high = sorted((y0, y1))
                step = gcell * units
                column = int(x0 // step)
                for edge in range(int(low // step) + 1, int(high // step) + 1):
                    if edge * step < high:
                        usage[(layer, column, edge)] += 1
    if units is None or not seen_nets:
        sys.exit(f"route usage: {path} has no units or no NETS section")
    return usage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--pitch", type=float, default=0.48, help="track pitch of the vertical layers in um")
    parser.add_argument("--cut", nargs="+", required=True, metavar="LAYER=CUT")
    args = parser.parse_args()
    cuts = {}
    for item in args.cut:
        layer, _, value = item.partition("=")
        cuts[layer] = float(value)
    usage = crossings(args.def_file, set(cuts), args.gcell)
    tracks = args.gcell / args.pitch
    for layer, cut in cuts.items():
        counts = [count for (name, _, _), count in usage.items() if name == layer]
        if not counts:
            sys.exit(f"route usage: no vertical {layer} wire in {args.def_file}")
        capacity = int(tracks * (1 - cut))
        over = sum(1 for count in counts if count > capacity)
        print(f"{layer:9s} cut {cut:.2f}: capacity {capacity} of {tracks:.0f} tracks an edge, "
              f"{over} of {len(counts)} edges carry more, most {max(counts)}")


if __name__ == "__main__":
    main()
