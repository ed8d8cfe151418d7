source [file join [file dirname [info script]] common.tcl]
load_stage_corners 9_global_route

read_tree_constraints $::env(FLOW_SDC)
set_layer_parasitics
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE
# Repair, diodes and decaps moved cells since the placement's route. The detailed router follows
# a full route of the final placement in a session of its own, and its report is the layout's
# congestion figure. Timing was repaired on the first route, so this one routes for capacity
# alone. Run in the same session as the repair, the route stalled with one or two gcell edges a
# track over; from the saved database it ends with none (run 11).
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
# The database keeps the first route's overflow markers, which the report would repeat.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
# The report lists overflowing edges only and is not written when there are none.
file delete -force $build/reports/congestion.rpt
global_route -guide_file $build/reports/route.guide -congestion_report_file $build/reports/congestion.rpt \
    -critical_nets_percentage 0 -verbose
if {![file exists $build/reports/congestion.rpt]} {
    close [open $build/reports/congestion.rpt w]
}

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
