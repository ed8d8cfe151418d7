# TIMING MODEL
# Functional mode for the block's timing views. The ports carry their loads but no driving
# cell, so that the views hold the block's own delays and the top adds its drivers.
set constraints [file dirname [info script]]
set clk_core_period 8.333
set clk_fabric_period 10.0
set tck_period 50.0
source $constraints/clocks.sdc

# Scan and test mode are off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
source /opt/signoff/sdc.tcl
source $constraints/stream.sdc
source $constraints/host.sdc
source $constraints/tap.sdc
source $constraints/scan_idle.sdc
source $constraints/crossings.sdc
