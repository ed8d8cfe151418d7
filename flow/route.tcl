source [file join [file dirname [info script]] common.tcl]
load_stage_corners 8_cts

read_tree_constraints $::env(FLOW_SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

set timing $build/reports/global_route_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -min -digits 3 >> $timing
puts [read_text $timing]

# Long nets that the routes lead round crowded channels get buffers, then timing is repaired
# on the global routes with the same margins as after the tree.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -min -digits 3 >> $timing

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
detailed_placement
check_antennas -report_file $build/reports/antenna_global_route.rpt

# DECAPS
# Every gap that can take the smallest decap gets decaps before detailed routing, so that the
# router sees them; decaps placed after routing can break Metal1 spacing.
place_decaps $decap_cells DECAP_
connect_supplies
check_placement -verbose
save_stage 9_global_route

# DETAILED ROUTE
# Antennas that remain are cured by metal bridges alone, so that no cell changes after this.
detailed_route -output_drc $build/reports/route_drc.rpt -bridge_antennas -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

# FILL
filler_placement -prefix FILLER_ $fill_cells
connect_supplies
check_placement -verbose

# CHECKS
check_grid
check_macros
check_constrained $build/reports/route_check_setup.rpt

save_stage 10_route
write_def $build/10_route.def
