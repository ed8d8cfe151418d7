import argparse
import sys

import klayout.db as db

# LAYERS
# GDS layer numbers of the kit's layer map and layer properties. Every datatype counts.
RESERVED = {
    133: "TopVia2",
    134: "TopMetal2",
    9: "Passiv",
    41: "dfpad",
    98: "Polimide",
}
TOP_METAL1 = (126, 0)


def main():
    parser = argparse.ArgumentParser(description="Fails on any shape on TopMetal2 or a layer above it.")
    parser.add_argument("gds", help="final GDS of the block")
    parser.add_argument("--top", default="fringe_tracker", help="top cell")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"top metal check failed: no cell {arguments.top} in {arguments.gds}")

    # A layout without TopMetal1 straps was streamed with another layer map, and an empty
    # TopMetal2 would prove nothing.
    straps = layout.find_layer(*TOP_METAL1)
    if straps is None or top.begin_shapes_rec(straps).at_end():
        sys.exit(f"top metal check failed: no shape on TopMetal1 {TOP_METAL1[0]}/{TOP_METAL1[1]} under {arguments.top}")

    # SHAPES ON RESERVED LAYERS
    # Every cell of the file is searched, placed or not.
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in RESERVED:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            box = next(shapes.each()).bbox().to_dtype(layout.dbu)
            found.append(f"{shapes.size()} on {RESERVED[info.layer]} {info.layer}/{info.datatype} "
                         f"in {cell.name}, such as {box}")

    names = ", ".join(f"{name} {number}" for number, name in RESERVED.items())
    for line in found:
        print(f"FAIL  {line}")
    if found:
        print("top metal check failed: shapes on TopMetal2 or above")
        sys.exit(1)
    print(f"pass  no shape on {names}")
    print("top metal check passed")


if __name__ == "__main__":
    main()
