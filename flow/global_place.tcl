source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan

read_constraints $::env(FLOW_SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

check_macros
check_constrained $build/reports/global_place_check_setup.rpt

global_placement -timing_driven -density $place_density

connect_supplies
check_grid unplaced
save_stage 4_global_place
