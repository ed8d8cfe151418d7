# LAYOUT CONSTRAINTS
# Functional clocks with scan_en and test_mode left free, so that synthesis, placement and hold
# repair see the shift paths and the test-mode reset paths at full speed too.
set constraints [file dirname [info script]]
set clk_core_period 8.333
set clk_fabric_period 10.0
set tck_period 50.0
source $constraints/clocks.sdc
source $constraints/ports.sdc
source /opt/signoff/sdc.tcl
source $constraints/stream.sdc
source $constraints/host.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
