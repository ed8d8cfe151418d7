# SCAN SHIFT MODE
# The tester drives every clock at 20 MHz.
set constraints [file dirname [info script]]
set clk_core_period 50.0
set clk_fabric_period 50.0
set tck_period 50.0
source $constraints/clocks.sdc

# Shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the reset pins straight to the flops
set_case_analysis 1 [get_ports test_mode]

source $constraints/ports.sdc
source /opt/signoff/sdc.tcl
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/functional_idle.sdc
source $constraints/crossings.sdc
