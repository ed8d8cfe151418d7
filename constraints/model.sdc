# TIMING MODEL
# The layout's constraints for the block's timing views. The ports carry their loads but no
# driving cell, so that the views hold the block's own delays and the top adds its drivers.
# Scan enable and test mode stay free as in the layout, so that the views keep the scan and
# test arcs, and the top selects the mode by case analysis on its own pins. Note that the reset
# pins' arcs then include the test-mode path straight to the flops, which is longer than the
# path through the reset synchronizers.
set constraints [file dirname [info script]]
set clk_core_period 8.333
set clk_fabric_period 10.0
set tck_period 50.0
source $constraints/clocks.sdc

set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
source /opt/signoff/sdc.tcl
source $constraints/stream.sdc
source $constraints/host.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
