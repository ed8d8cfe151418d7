# SCAN SHIFT MODE, FOUR-LANE GRADE
# The project's shift mode with the functional pins held before the port budgets. The budgets
# count from the register nearest the mean clock arrival, and a register picked before the
# functional inputs are held can lose its clock once they are: the timer then reads a clock gate
# whose enable falls to 0 as closed, although its test enable holds it open.
set constraints [file normalize [file join [file dirname [info script]] ../../constraints]]
set clk_core_period 50.0
set clk_fabric_period 50.0
set tck_period 50.0
source $constraints/clocks.sdc

# Shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the reset pins straight to the flops
set_case_analysis 1 [get_ports test_mode]

source $constraints/ports.sdc
source $constraints/functional_idle.sdc
source /opt/signoff/sdc.tcl
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
