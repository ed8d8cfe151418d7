include = "signoff/fringe_tracker_l4a.limits.toml"
design = "l4a/design.json"

[files]
synth = "build/l4a/flow/synth/fringe_tracker.v"
def = "build/l4a/flow/final.def"
gds = "build/l4a/flow/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# The revised shift mode, which the derivative's flow reads as well.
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
workload = "test=workload,case=workload_l4"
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
files = ["tb/ft_tb_inside.sv", "l4a/tb/ft_idle_check.sv", "tb/ft_tb_protocol.sv", "tb/ft_tb_boundary_register.sv", "tb/fringe_tracker_tb.sv"]
inc = ["tb"]
defines = ["FT_TB_INSIDE"]
plusargs = ["+test=resets_inside", "+test=mbist_fault", "+test=access"]

# DIRECTED RESET BENCH
# Three rules at a RUN toggle on an idle stream, a fabric reset that cuts a write and a TAP start
# inside a short core reset, each checked at the ports by a bench of its own.

[[extra_bench]]
top = "fringe_tracker_reset_tb"
files = ["tb/fringe_tracker_reset_tb.sv"]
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

# FAULTS
# One fault for each gate-level check, planted in the derivative's final netlist.

[[fault]]
name = "scan_link_cut"
build = "sh tests/gate/plant_fault.sh scan_link build/l4a/flow/final.v"
command = "make l4a-scan-flush"
says = "GATE SCAN FAIL"
needs = ["build/l4a/flow/final.v", "build/l4a/flow/reports/scan_chains.rpt"]

[[fault]]
name = "output_flop_without_reset"
build = "sh tests/gate/plant_fault.sh output_reset build/l4a/flow/final.v"
command = "make l4a-xcheck"
says = "GATE XCHECK FAIL"
needs = ["build/l4a/flow/final.v"]

[[fault]]
name = "bist_data_pin_tied"
build = "sh tests/gate/plant_fault.sh bist_data build/l4a/flow/final.v"
command = "make l4a-gate-mbist"
says = "GATE MBIST FAIL"
needs = ["build/l4a/flow/final.v"]

# HAND-OFF VIEWS
# Written by make l4a-views from the derivative's final database, the shift SDC and the shift models
# from the revised constraints.

[[rebuilt]]
committed = "views/l4a/fringe_tracker.lef"
built = "build/l4a/flow/views/fringe_tracker.lef"

[[rebuilt]]
committed = "views/l4a/fringe_tracker_func_slow.lib"
built = "build/l4a/flow/views/fringe_tracker_func_slow.lib"

[[rebuilt]]
committed = "views/l4a/fringe_tracker_func_typ.lib"
built = "build/l4a/flow/views/fringe_tracker_func_typ.lib"

[[rebuilt]]
committed = "views/l4a/fringe_tracker_func_fast.lib"
built = "build/l4a/flow/views/fringe_tracker_func_fast.lib"

[[rebuilt]]
committed = "views/l4a/fringe_tracker_shift_slow.lib"
built = "build/l4a/flow/views/fringe_tracker_shift_slow.lib"

[[rebuilt]]
committed = "views/l4a/fringe_tracker_shift_typ.lib"
built = "build/l4a/flow/views/fringe_tracker_shift_typ.lib"

[[rebuilt]]
committed = "views/l4a/fringe_tracker_shift_fast.lib"
built = "build/l4a/flow/views/fringe_tracker_shift_fast.lib"

[[rebuilt]]
committed = "views/l4a/fringe_tracker_func.sdc"
built = "build/l4a/flow/views/fringe_tracker_func.sdc"

[[rebuilt]]
committed = "views/l4a/fringe_tracker_mbist.sdc"
built = "build/l4a/flow/views/fringe_tracker_mbist.sdc"

[[rebuilt]]
committed = "views/l4a/fringe_tracker_shift.sdc"
built = "build/l4a/flow/views/fringe_tracker_shift.sdc"
