# SCAN SHIFT MODE
# The one shift mode of releases 1.0.1, 1.1.1 and 1.0.1-L4. The tester drives every clock at
# 20 MHz. Case analysis stands only on the scan enable and the test mode. The shift mode of 1.0,
# 1.1 and 1.0-L4 also held the functional inputs at 0 by case analysis; that constant reaches the
# enable of three clock gates of u_host_cdc (sg13g2_slgcp_1), and the sign-off timer reads a gate
# whose enable is at 0 as closed although its test enable holds it open, so 15 registers lost
# their clock. Here the functional inputs are held by a bound instead, and no clock gate's enable
# is constant in any mode (make register-clocks counts it).
set constraints [file normalize [file join [file dirname [info script]] ../constraints]]
set clk_core_period 50.0
set clk_fabric_period 50.0
set tck_period 50.0
source $constraints/clocks.sdc

# Shift: every flop takes its scan input and every clock gate is open through its test enable
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the reset pins straight to the flops
set_case_analysis 1 [get_ports test_mode]

# All case analysis stands above this line. The port budgets count from the register nearest the
# mean clock arrival, and a constant set after that register is picked could take its clock away.
source $constraints/ports.sdc
source /opt/signoff/sdc.tcl
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc

# FUNCTIONAL PINS IN SHIFT
# The tester holds the stream, correction and host inputs still while it shifts. They are held by
# a bound, not by a constant, and carry no input delay: the specification gives them no budget in
# shift. No path from them may take more than half a shift period.
set functional_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* ahb_*}]
set_max_delay [expr {$clk_core_period / 2.0}] -ignore_clock_latency -from $functional_inputs
# The held inputs have no hold relation to the shift clocks. Proof: they do not move while the
# clocks run; and with scan_en at 1 every scan flop takes its scan input and every clock gate is
# open through its test enable, so no flop captures a value of theirs in shift.
set_false_path -hold -from $functional_inputs
# The tester reads no functional output while it shifts, so these paths keep only a bound of half a shift period.
set_max_delay [expr {$clk_core_period / 2.0}] -to [get_ports -filter "direction == output" {s_axis_* m_axis_* ahb_*}]
