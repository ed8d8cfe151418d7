# TIMING MODEL, SHIFT MODE, FOUR-LANE GRADE
# The grade's Liberty views for shift: the grade's shift mode (test mode at 1, the functional
# inputs held before the port budgets) with loads but no driving cell, so that the views hold
# the block's own delays and the top adds its drivers. Scan enable is left free, unlike in the
# shift mode's SDC, so that the views keep its arcs for the tester's switch between shift and
# capture.
set constraints [file normalize [file join [file dirname [info script]] ../../constraints]]
set clk_core_period 50.0
set clk_fabric_period 50.0
set tck_period 50.0
source $constraints/clocks.sdc

set_case_analysis 1 [get_ports test_mode]

set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
source $constraints/functional_idle.sdc
source /opt/signoff/sdc.tcl
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
