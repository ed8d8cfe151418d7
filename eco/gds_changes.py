"""Layer by layer, what a GDS changed against another of the same block."""
import argparse
import collections
import sys

import klayout.db as db


def shape_keys(cell, layer_index):
    keys = collections.Counter()
    for shape in cell.shapes(layer_index).each():
        keys[str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)] += 1
    return keys


def cell_signature(layout, cell):
    parts = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        keys = shape_keys(cell, layer_index)
        if keys:
            parts.append((info.layer, info.datatype, tuple(sorted(keys.items()))))
    children = sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())
    return hash((tuple(parts), tuple(children)))


def instance_layers(layout, cell):
    """Layers that a cell and its children draw on."""
    found = set()
    for layer_index in layout.layer_indexes():
        if not cell.bbox_per_layer(layer_index).empty():
            info = layout.get_info(layer_index)
            found.add((info.layer, info.datatype))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", help="the kit's layer map, for layer names")
    parser.add_argument("--report")
    args = parser.parse_args()

    names = {}
    if args.layer_map:
        for line in open(args.layer_map):
            words = line.split()
            if len(words) >= 4 and not line.startswith("#"):
                names.setdefault((int(words[2]), int(words[3])), words[0])

    layouts = []
    for path in (args.start, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, changed = layouts
    lines = []

    # CELLS BELOW THE TOP
    start_cells = {cell.name: cell for cell in start.each_cell() if cell.name != args.top}
    changed_cells = {cell.name: cell for cell in changed.each_cell() if cell.name != args.top}
    differing = [name for name in sorted(set(start_cells) & set(changed_cells))
                 if cell_signature(start, start_cells[name]) != cell_signature(changed, changed_cells[name])]
    lines.append(f"cells below the top: {len(start_cells)} in the start, {len(changed_cells)} in the change, "
                 f"{len(set(changed_cells) - set(start_cells))} new, {len(set(start_cells) - set(changed_cells))} gone, "
                 f"{len(differing)} drawn differently")

    # THE TOP CELL
    added = collections.Counter()
    removed = collections.Counter()
    top_start = start.cell(args.top)
    top_changed = changed.cell(args.top)

    def instances(layout, top):
        return collections.Counter((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in top.each_inst())

    before = instances(start, top_start)
    after = instances(changed, top_changed)
    moved_instances = {"added": after - before, "removed": before - after}
    layers_of = {}
    # Fill is compared by its area below, since the fill of the change holds the start's fill as
    # plain shapes.
    for kind, counter in moved_instances.items():
        for (name, _), count in counter.items():
            if "_FILL" in name:
                continue
            layout = changed if kind == "added" else start
            if name not in layers_of:
                layers_of[name] = instance_layers(layout, layout.cell(name))
            for layer in layers_of[name]:
                (added if kind == "added" else removed)[layer] += count
    kinds = collections.Counter()
    for kind, counter in moved_instances.items():
        for (name, _), count in counter.items():
            category = ("standard cell" if name.startswith("sg13g2_") else "macro" if name.startswith("RM_IHPSG13")
                        else "fill" if "_FILL" in name else "via")
            kinds[(kind, category)] += count
    lines.append("instances in the top cell: " + (", ".join(f"{count} {category} {kind}"
                 for (kind, category), count in sorted(kinds.items())) or "none changed"))

    layer_keys = set()
    for layout in layouts:
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            layer_keys.add((info.layer, info.datatype))
    fill_area = {}
    for layer, datatype in sorted(layer_keys):
        if datatype == 22:
            regions = []
            for layout, top in ((start, top_start), (changed, top_changed)):
                index = layout.find_layer(layer, datatype)
                region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
                regions.append(region.merged())
            dbu = start.dbu
            fill_area[(layer, datatype)] = ((regions[1] - regions[0]).area() * dbu * dbu,
                                            (regions[0] - regions[1]).area() * dbu * dbu,
                                            regions[0].area() * dbu * dbu)
            continue
        counts = []
        for layout, top in ((start, top_start), (changed, top_changed)):
            index = layout.find_layer(layer, datatype)
            counts.append(shape_keys(top, index) if index is not None else collections.Counter())
        added[(layer, datatype)] += sum((counts[1] - counts[0]).values())
        removed[(layer, datatype)] += sum((counts[0] - counts[1]).values())

    lines.append(f"{'layer':<16} {'added':>8} {'removed':>8}")
    for key in sorted(set(added) | set(removed)):
        if added[key] or removed[key]:
            name = names.get(key, "")
            lines.append(f"{name + ' ' + str(key[0]) + '/' + str(key[1]):<16} {added[key]:>8} {removed[key]:>8}")
    lines.append(f"{'fill':<16} {'added um2':>10} {'removed um2':>12} {'start um2':>12}")
    for key, (gained, lost, total) in sorted(fill_area.items()):
        name = names.get((key[0], 0), "")
        lines.append(f"{name + ' ' + str(key[0]) + '/' + str(key[1]):<16} {gained:>10.1f} {lost:>12.1f} {total:>12.0f}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
