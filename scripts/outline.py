"""Die outline by the grid rule of the specification's floorplan.

The core must give the synthesized cells the target utilization of the area that the macros with
their halos and the keep-out leave. The die's width is a whole number of 18-site steps and its
height a whole number of rows; the core lies the core margin inside the sides and one row inside
the top and the bottom. Of the sizes whose aspect lies within the tolerance of the target, the
one with the smallest core not below the need is taken.
"""
import argparse


def outline(cell_area, macro_area, keepout_area, utilization, aspect, tolerance, step, row, margin):
    need = cell_area / utilization + macro_area + keepout_area
    best = None
    for rows in range(100, 2000):
        height = rows * row
        core_height = height - 2 * row
        for steps in range(int(aspect * height / step * (1 - tolerance)) - 1,
                           int(aspect * height / step * (1 + tolerance)) + 2):
            width = steps * step
            if abs(width / height / aspect - 1) > tolerance:
                continue
            core = (width - 2 * margin) * core_height
            if core >= need and (best is None or core < best[2]):
                best = (width, height, core)
    return need, best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell-area", type=float, required=True, help="synthesized standard cells, um2")
    parser.add_argument("--macro-area", type=float, default=1114156, help="macros with their halos, um2")
    parser.add_argument("--keepout", type=float, default=120.0, help="side of the keep-out square, um")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--step", type=float, default=18 * 0.48, help="width step, um")
    parser.add_argument("--row", type=float, default=3.78, help="row height, um")
    parser.add_argument("--margin", type=float, default=2.4, help="core margin at the sides, um")
    args = parser.parse_args()
    need, best = outline(args.cell_area, args.macro_area, args.keepout ** 2, args.utilization, args.aspect,
                         args.tolerance, args.step, args.row, args.margin)
    if best is None:
        raise SystemExit("no outline on the grid meets the need")
    width, height, core = best
    left = core - args.macro_area - args.keepout ** 2
    print(f"cells at {100 * args.utilization:.0f}%    {args.cell_area / args.utilization:12,.0f} um2")
    print(f"core needed        {need:12,.0f} um2")
    print(f"die                {width:.2f} x {height:.2f} um = {width * height:,.0f} um2, aspect {width / height:.3f}")
    print(f"core               {core:12,.0f} um2, {round(width / args.step)} steps by {round(height / args.row)} rows")
    print(f"utilization        {100 * args.cell_area / left:.1f}% of the core left by macros, halos and keep-out")


if __name__ == "__main__":
    main()
