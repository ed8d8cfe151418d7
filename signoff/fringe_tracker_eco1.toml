include = "signoff/fringe_tracker.limits.toml"
design = "eco/design.json"

# Release 1.1.2: 1.1's metal-only ECO on the routed 1.0.2 database. The netlist of the equivalence
# proof is the patched RTL synthesized, and the design's sources are the patched copies.
[files]
synth = "build/eco1/synth/fringe_tracker.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# The revised shift mode holds no functional input by a constant, so that no clock gate's enable
# is constant (revision/shift.sdc).
[[mode]]
name = "shift"
sdc = ["revision/shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# POWER
# Activity is counted only while accumulation runs at full rate under a running sweep,
# between the two times that the workload run prints. The whole run would average in
# the resets, the table loads and the readout.

[power]
workload = "test=workload,case=workload_baseline"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY are told from NONSEQ and SEQ by ahb_htrans[1] alone, and NONSEQ and SEQ are answered alike"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "a correction beat is {5'b0, telescope[2:0], correction[23:0]}; the top five bits are zero by the interface"

# SECOND BENCH
# The same testbench with the probes that judge what the ports cannot show: macro enables and
# synchronizers when a reset is asserted between clock edges, and a memory fault that only
# the BIST's read and write pairs can find.

[[extra_bench]]
top = "fringe_tracker_tb"
files = ["build/eco1/src/tb/ft_tb_inside.sv", "build/eco1/src/tb/ft_tb_protocol.sv", "build/eco1/src/tb/ft_tb_boundary_register.sv", "build/eco1/src/tb/fringe_tracker_tb.sv"]
inc = ["build/eco1/src/tb"]
defines = ["FT_TB_INSIDE"]
plusargs = ["+test=resets_inside", "+test=mbist_fault"]

# DIRECTED RESET BENCH
# Three rules at a RUN toggle on an idle stream, a fabric reset that cuts a write and a TAP start
# inside a short core reset, each checked at the ports by a bench of its own.

[[extra_bench]]
top = "fringe_tracker_reset_tb"
files = ["build/eco1/src/tb/fringe_tracker_reset_tb.sv"]
plusargs = ["+test=run_toggle_idle", "+test=fabric_reset_cut_write", "+test=tap_start_in_core_reset"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the layout flow after placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through its domain's two-stage ft_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_cdc.fabric_request", "u_host_cdc.core_alive", "u_host_cdc.core_ready", "u_host_cdc.core_hold", "u_host_cdc.core_done", "u_host.irq"]
reason = "levels of the four-phase AHB request handshake and the interrupt level, each through a two-flop ft_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.tap_start_req", "u_mbist.tap_start_ack"]
reason = "levels of the four-phase BIST start handshake between the TAP and the core"

[[crossing]]
scheme = "other"
from = ["u_reset_core.stage2"]
reason = "the core's synchronized reset clears the TAP's BIST start flops directly, because a core reset can be shorter than a TCK period; its release is not synchronized to TCK, and the flops then hold 0, so a start updated at that moment is either taken or dropped"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.fail", "u_mbist.pass", "u_mbist.done", "u_mbist.bist_busy", "u_mbist.tap_refused"]
reason = "BIST result bits, each through a two-flop ft_sync; they change together at one core edge, seldom, and the TAP takes a word only when two successive samples agree"

[[crossing]]
scheme = "qualified"
from = ["u_host_cdc.fabric_addr", "u_host_cdc.fabric_write", "u_host_cdc.fabric_wdata"]
reason = "request words held from the address phase until the core has released the request, and frozen while the fabric side is in reset, so also while the core still sees a request that the reset cut; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host_cdc.core_response_error", "u_host_cdc.core_response_rdata"]
reason = "response words held while core_done is high; the fabric takes them on the synchronized core_done"

# THE ECO
# A metal-only change on the routed 1.0 database: every cell, fill cell and pin stays where it
# was, and only wires and vias differ.

[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.1.2 is a metal-only ECO on the placed spare cells of release 1.0.2"

# The change touches 36 nets: fifteen new ones (twelve gates and the three buffers that keep
# register_index[0], [2] and [3] within the fanout limit), the outputs of the seven registers it
# reads, the two response registers' former next states and twelve spare tie nets of four groups.
# The ECO stage holds every other wire, but leaves free the nets with Metal1 or Metal2 over a pin
# of a spare that it uses (five), so that the router can reach those pins.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 41

# FAULTS
# One fault for each gate-level check, planted in the copy's ECO netlist.

[[fault]]
name = "scan_link_cut"
build = "sh tests/gate/plant_fault.sh scan_link build/eco1/final.v"
command = "make eco-scan-flush"
says = "GATE SCAN FAIL"
needs = ["build/eco1/final.v", "build/flow/reports/scan_chains.rpt"]

[[fault]]
name = "output_flop_without_reset"
build = "sh tests/gate/plant_fault.sh output_reset build/eco1/final.v"
command = "make eco-xcheck"
says = "GATE XCHECK FAIL"
needs = ["build/eco1/final.v"]

[[fault]]
name = "bist_data_pin_tied"
build = "sh tests/gate/plant_fault.sh bist_data build/eco1/final.v"
command = "make eco-gate-mbist"
says = "GATE MBIST FAIL"
needs = ["build/eco1/final.v"]

# The mutants of the change that the bench of 1.1 catches, each planted in the copy's patched
# RTL, which make eco-sources writes. Removing the override of ID's bit 0 is equivalent and has
# no entry.

[[fault]]
name = "read_only_stuck_low"
patch = "tests/faults/eco1_read_only_stuck_low.patch"
fails = "bench"

[[fault]]
name = "read_only_without_caps"
patch = "tests/faults/eco1_read_only_without_caps.patch"
fails = "bench"

[[fault]]
name = "read_only_with_status"
patch = "tests/faults/eco1_read_only_with_status.patch"
fails = "bench"

[[fault]]
name = "read_only_with_bist_ctrl"
patch = "tests/faults/eco1_read_only_with_bist_ctrl.patch"
fails = "bench"

[[fault]]
name = "read_only_error_on_read"
patch = "tests/faults/eco1_read_only_error_on_read.patch"
fails = "bench"

[[fault]]
name = "identity_bit0_on_write"
patch = "tests/faults/eco1_identity_bit0_on_write.patch"
fails = "bench"

# HAND-OFF VIEWS
# LEF and Liberty of 1.1; its SDC are equal to those of 1.0 past their header line.

[[rebuilt]]
committed = "views/eco1/fringe_tracker.lef"
built = "build/eco1/views/fringe_tracker.lef"

[[rebuilt]]
committed = "views/eco1/fringe_tracker_slow.lib"
built = "build/eco1/views/fringe_tracker_slow.lib"

[[rebuilt]]
committed = "views/eco1/fringe_tracker_typ.lib"
built = "build/eco1/views/fringe_tracker_typ.lib"

[[rebuilt]]
committed = "views/eco1/fringe_tracker_fast.lib"
built = "build/eco1/views/fringe_tracker_fast.lib"

[[rebuilt]]
committed = "views/eco1/fringe_tracker_shift.sdc"
built = "build/revision/1.1/views/fringe_tracker_shift.sdc"
