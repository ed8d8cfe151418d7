# TIMING MODEL, FUNCTIONAL MODES, FOUR-LANE GRADE
# The grade's Liberty views for func and mbist. Scan enable and test mode are held at 0 and the
# scan inputs low, as the chip holds them outside shift, so that no arc carries the scan muxes or
# the test-mode path of the reset pins. The ports carry their loads but no driving cell, so that
# the views hold the block's own delays and the top adds its drivers.
set constraints [file normalize [file join [file dirname [info script]] ../../constraints]]
set clk_core_period 8.333
set clk_fabric_period 10.0
set tck_period 50.0
source $constraints/clocks.sdc

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
source /opt/signoff/sdc.tcl
source $constraints/stream.sdc
source $constraints/host.sdc
source $constraints/tap.sdc
source $constraints/scan_idle.sdc
source $constraints/crossings.sdc
