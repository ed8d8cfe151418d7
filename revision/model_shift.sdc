# TIMING MODEL, SHIFT MODE, FOUR-LANE GRADE
# The grade's Liberty views for shift, revised for 1.0.1-L4: test mode at 1, scan enable free so
# that the views keep its arcs for the tester's switch between shift and capture, and the ports
# with their loads but no driving cell, so that the views hold the block's own delays and the top
# adds its drivers. As in the shift mode (revision/shift.sdc), no functional input is held by a
# constant, which could reach the enable of a clock gate: they keep the functional budgets
# against the 50 ns clocks, and the views give them their arcs.
set constraints [file normalize [file join [file dirname [info script]] ../constraints]]
set clk_core_period 50.0
set clk_fabric_period 50.0
set tck_period 50.0
source $constraints/clocks.sdc

# Test mode stays at 1 through a test, in shift and capture alike
set_case_analysis 1 [get_ports test_mode]

set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
source /opt/signoff/sdc.tcl
source $constraints/stream.sdc
source $constraints/host.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
