source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan

read_constraints $::env(FLOW_SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

check_macros
check_constrained $build/reports/global_place_check_setup.rpt

# TIE CELLS
# Synthesis leaves one tie cell for every constant in the design (the reset pins of the flops
# without reset, and the SRAMs' mask and delay pins). Each load gets a tie cell beside it, so
# that the placer sees no net across the die.
repair_tie_fanout

global_placement -timing_driven -density $place_density

connect_supplies
check_grid unplaced
save_stage 4_global_place
