"""Cell area of a flat netlist by register group and by arithmetic structure.

Synthesis keeps the registers' hierarchical names and gives most logic cells anonymous names.
Each named register belongs to its group, its name without bit indices (``sum_i[3][5]`` belongs
to ``sum_i``). An anonymous logic cell belongs to the group that most of its fan-out reaches
first through other anonymous cells, so the multiplier in front of a product register counts
for that register. A group's structure comes from the table STRUCTURES below, which names the
RTL expression that its logic forms; a group that no row names is listed as "other". The four
lanes' groups are added up, since the lanes are the same RTL. Cell areas come from the
standard-cell LEF; macros are left out.
"""
import argparse
import collections
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from unit_area import OUTPUT_PINS, cell_areas, read_netlist  # noqa: E402

# (group pattern, structure, kind): the kind is one of multiplier, adder, compare, shift,
# mux, storage. Patterns match the group name with the lane index taken out ("lane.").
STRUCTURES = [
    (r"lane\.product_(ii|qq|iq|qi)", "complex product: four 16x12 multipliers", "multiplier"),
    (r"lane\.y_[iq]", "complex product: 29-bit difference and sum", "adder"),
    (r"lane\.sum_[iq]", "coherent sums: two 35-bit adders, 8-deep shift registers", "storage"),
    (r"lane\.(high_high|high_low|low_low)_[iq]", "power: six 9x9 partial squares", "multiplier"),
    (r"lane\.power", "power: six-input 38-bit sum", "adder"),
    (r"lane\.(peak_key|peak_trial|peak_valid)", "running peak: 41-bit key compare", "compare"),
    (r"lane\.(x_[iq]|w_[iq]|first7|last7|trial7)", "operand registers", "storage"),
    (r"lane\.(first|last|trial)(8|9|10|11|12)", "product and power pipeline control", "storage"),
    (r"lane\.(tbl_rdata|tbl_ack|table_pending.*)", "table response", "mux"),
    (r"lane\.(macro_wdata|macro_addr|macro_men|macro_wen)", "phasor macro inputs", "mux"),
    (r"lane\.g_phasor\[\d\]\.u_phasor\.rdata", "phasor read-data flops", "storage"),
    (r"u_estimator\.phase_product", "unwrap: 16x17 phase multiplier", "multiplier"),
    (r"u_estimator\.whole_(low|high)3", "unwrap: two 24x13 reciprocal multipliers", "multiplier"),
    (r"u_estimator\.opd_(low|high)5", "unwrap: two 24x9 wavelength multipliers", "multiplier"),
    (r"u_estimator\.wavelengths4", "unwrap: 50-bit rounding sum", "adder"),
    (r"u_estimator\.(estimate_value|estimate_baseline|estimate_nofringe)",
     "unwrap: 42-bit sum and saturation", "adder"),
    (r"u_estimator\.difference2", "unwrap: 24-bit difference", "adder"),
    (r"u_estimator\.(phase_delay\d|group_delay1|nofringe_pipe|baseline_pipe)",
     "unwrap: pipeline registers", "storage"),
    (r"u_estimator\.(cordic_x|cordic_y)", "CORDIC: two 38-bit add/subtract with barrel shifters",
     "shift"),
    (r"u_estimator\.(cordic_z|cordic_angle|cordic_zero|cordic_step)", "CORDIC: angle and step",
     "adder"),
    (r"u_estimator\.group_delay", "group delay: 6x17 multiplier", "multiplier"),
    (r"u_estimator\.(nofringe|peak_baseline)", "fringe test: 50-bit shift and compare", "compare"),
    (r"u_estimator\.(g_four_lanes\.pair_\w+|winner_\w+)", "peak over the lanes: 41-bit compares",
     "compare"),
    (r"u_loop\.(partial_high|partial_low)", "loop: two 16x16 multipliers", "multiplier"),
    (r"u_loop\.product", "loop: 48-bit partial sum with rounding", "adder"),
    (r"u_loop\.projection", "loop: six 44-bit projection accumulators", "adder"),
    (r"u_loop\.predicted", "loop: six 32-bit saturating predictions", "adder"),
    (r"u_loop\.(state_new|rounded|rate_hold|position_hold|measurement)",
     "loop: Kalman update, saturating adds", "adder"),
    (r"u_loop\.(multiplicand|baseline_value|held_\w+)", "loop: operand and baseline value", "mux"),
    (r"u_loop\.(correction|waiting_data|port_data|waiting_valid|port_\w+)",
     "loop: correction staging and output queue", "storage"),
    (r"u_accum\..*", "accumulator", "adder"),

    # AREA-RECOVERED GRADE
    (r"lane\.product_k[123]", "complex product: three 16x13 multipliers (area-recovered)",
     "multiplier"),
    (r"lane\.(x_sum|w_difference|w_sum)", "complex product: pre-adders (area-recovered)", "adder"),
    (r"lane\.(high_high|high_low|low_low)_sum",
     "power: three 9x9 partial-square pairs (area-recovered)", "multiplier"),
    (r"lane\.(tbl_read_data|tbl_pending)", "table response", "mux"),
    (r"u_estimator\.(product|operand_wide|operand_byte)",
     "unwrap: one 22x9 byte-serial multiplier (area-recovered)", "multiplier"),
    (r"u_estimator\.(accumulator|unwrap_step|unwrap_busy)",
     "unwrap: 30-bit accumulator and step (area-recovered)", "adder"),
    (r"u_estimator\.phase_delay", "unwrap: pipeline registers", "storage"),
    (r"u_mbist\..*", "BIST engine", "other"),
    (r"u_host_cdc\..*", "host crossing", "other"),
    (r"u_host\..*", "host registers", "other"),
    (r"u_sweep\..*", "sweep and normalization", "other"),
    (r"u_tap\..*", "TAP and boundary register", "other"),
    (r"u_stream_in\..*", "stream input", "other"),
]


def group_of(name):
    """The register group of a named cell: its name without register suffix and bit indices."""
    base = re.sub(r"\$.*$", "", name)
    while re.search(r"\[\d+\]$", base):
        base = re.sub(r"\[\d+\]$", "", base)
    return base


def structure_of(group):
    if group in ("clock gates", "ties"):
        return group, group
    generic = re.sub(r"^g_lane\[\d+\]\.u_lane\.", "lane.", group)
    for pattern, structure, kind in STRUCTURES:
        if re.fullmatch(pattern, generic):
            return structure, kind
    unit = generic.split(".")[0] if "." in generic else "top"
    return f"{unit}: other", "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rst", help="write the tables as reStructuredText")
    parser.add_argument("--label", default="")
    parser.add_argument("--groups", help="write each register group's flops and area, a line each")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    cells = read_netlist(args.netlist)
    readers = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not pin.startswith("A_DOUT") and net:
                readers[net].append(index)

    labels = [None] * len(cells)
    flops = collections.Counter()
    reset_flops = collections.Counter()
    for index, (master, name, _) in enumerate(cells):
        if master.startswith("sg13g2_slgcp"):
            labels[index] = "clock gates"
        elif master.startswith("sg13g2_tie"):
            labels[index] = "ties"
        elif re.match(r"sg13g2_s?df", master):
            labels[index] = group_of(name)
            flops[labels[index]] += 1
            # async reset: the register's cell name ends in $_DFF_PN0_, $_DFF_PP0_ or similar
            if re.search(r"\$_DFFE?_P[NP][01]", name):
                reset_flops[labels[index]] += 1
        elif not master.startswith("sg13g2_"):
            labels[index] = "macro"

    state = [0] * len(cells)
    sys.setrecursionlimit(1000000)

    def label(index):
        if labels[index] is not None:
            return labels[index]
        if state[index] == 1:
            return None
        state[index] = 1
        votes = collections.Counter()
        _, _, pins = cells[index]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                for reader in readers.get(net, []):
                    group = label(reader)
                    if group and group not in ("macro", "ties", "clock gates"):
                        votes[group] += 1
                    elif group == "macro":
                        votes["macro inputs"] += 1
        labels[index] = votes.most_common(1)[0][0] if votes else "top: other"
        return labels[index]

    for index in range(len(cells)):
        label(index)

    logic_area = collections.Counter()
    flop_area = collections.Counter()
    unknown = set()
    for index, (master, _, _) in enumerate(cells):
        if labels[index] == "macro":
            continue
        if master not in areas:
            unknown.add(master)
            continue
        if re.match(r"sg13g2_s?df", master):
            flop_area[labels[index]] += areas[master]
        else:
            logic_area[labels[index]] += areas[master]
    if unknown:
        sys.exit(f"no LEF size for {', '.join(sorted(unknown))}")

    groups = set(logic_area) | set(flop_area)
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, ""])
    for group in groups:
        structure, kind = structure_of(group) if group != "macro inputs" else ("macro inputs", "mux")
        row = rows[structure]
        row[0] += flops[group]
        row[1] += reset_flops[group]
        row[2] += flop_area[group]
        row[3] += logic_area[group]
        row[4] = kind
    total = sum(r[2] + r[3] for r in rows.values())
    ordered = sorted(rows.items(), key=lambda item: (-(item[1][2] + item[1][3]), item[0]))

    kinds = collections.defaultdict(lambda: [0.0, 0.0])
    for structure, (n, nr, fa, la, kind) in ordered:
        kinds[kind][0] += fa
        kinds[kind][1] += la

    print(f"{'structure':62s} {'flops':>6s} {'reset':>6s} {'flop um2':>9s} {'logic um2':>10s} {'share':>6s}")
    for structure, (n, nr, fa, la, kind) in ordered:
        print(f"{structure:62s} {n:6d} {nr:6d} {fa:9.0f} {la:10.0f} {100 * (fa + la) / total:5.1f}%")
    print(f"{'total':62s} {sum(r[0] for r in rows.values()):6d} {sum(r[1] for r in rows.values()):6d} "
          f"{sum(r[2] for r in rows.values()):9.0f} {sum(r[3] for r in rows.values()):10.0f}")
    print()
    for kind, (fa, la) in sorted(kinds.items(), key=lambda item: (-sum(item[1]), item[0])):
        print(f"{kind:14s} registers {fa:9.0f} logic {la:9.0f} total {fa + la:9.0f} {100 * (fa + la) / total:5.1f}%")

    if args.groups:
        with open(args.groups, "w") as out:
            for group in sorted(groups):
                out.write(f"{group} {flops[group]} {flop_area[group]:.1f} {logic_area[group]:.1f}\n")

    if args.rst:
        label_text = args.label or args.netlist
        with open(args.rst, "w") as out:
            out.write(f".. Generated by scripts/structure_area.py from {label_text}.\n")
            out.write("   Do not edit: run the script again after a new synthesis.\n\n")
            out.write(f".. list-table:: Standard-cell area by structure, {label_text} (the four lanes "
                      "added up)\n   :header-rows: 1\n\n")
            out.write("   * - structure\n     - kind\n     - registers\n     - with reset\n"
                      "     - register um2\n     - logic um2\n     - total um2\n     - share\n")
            for structure, (n, nr, fa, la, kind) in ordered:
                out.write(f"   * - {structure}\n     - {kind}\n     - {n}\n     - {nr}\n     - {fa:.0f}\n"
                          f"     - {la:.0f}\n     - {fa + la:.0f}\n     - {100 * (fa + la) / total:.1f}%\n")
            out.write(f"   * - total\n     -\n     - {sum(r[0] for r in rows.values())}\n"
                      f"     - {sum(r[1] for r in rows.values())}\n"
                      f"     - {sum(r[2] for r in rows.values()):.0f}\n"
                      f"     - {sum(r[3] for r in rows.values()):.0f}\n     - {total:.0f}\n     - 100%\n\n")
            out.write(f".. list-table:: Standard-cell area by kind, {label_text}\n   :header-rows: 1\n\n")
            out.write("   * - kind\n     - register um2\n     - logic um2\n     - total um2\n     - share\n")
            for kind, (fa, la) in sorted(kinds.items(), key=lambda item: (-sum(item[1]), item[0])):
                out.write(f"   * - {kind}\n     - {fa:.0f}\n     - {la:.0f}\n     - {fa + la:.0f}\n"
                          f"     - {100 * (fa + la) / total:.1f}%\n")


if __name__ == "__main__":
    main()
