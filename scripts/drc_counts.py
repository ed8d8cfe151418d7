"""Marker counts by rule in the report databases of a DRC run folder."""
import argparse
import collections
import glob
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()

    files = sorted(glob.glob(f"{args.folder}/*.lyrdb"))
    if not files:
        sys.exit(f"drc_counts: no .lyrdb report in {args.folder}")
    counts = collections.Counter()
    for path in files:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            sys.exit(f"drc_counts: {path}: {error}")
        items = root.find("items")
        if items is None:
            continue
        for item in items.findall("item"):
            category = item.findtext("category")
            if category is None:
                sys.exit(f"drc_counts: {path}: a marker without a rule")
            counts[category.strip("'")] += 1

    print(f"{'rule':28s} markers")
    for rule, count in sorted(counts.items()):
        print(f"{rule:28s} {count}")
    print(f"{'total':28s} {sum(counts.values())} in {len(files)} reports")


if __name__ == "__main__":
    main()
