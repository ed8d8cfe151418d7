source [file join [file dirname [info script]] common.tcl]
load_stage 6_place

read_constraints $::env(FLOW_SDC)
set_layer_parasitics
estimate_parasitics -placement

# LANE PATHS
# Each lane's phasor comes from the read-data flops at its macro, in the channel, to the
# phasor register in the lane's region, and then through the first stage of the complex
# product. The broadcast crosses from the sweep's register to the lane's own. All are timed at
# the slow corner, as placed.
set report [open $build/reports/lane_paths.rpt w]
close [open $build/reports/lane_paths_full.rpt w]
puts $report [format "%-5s %-28s %9s %9s" lane path slack_ns length_um]
proc longest_net {path} {
    set longest 0.0
    foreach point [get_property $path points] {
        set net [get_nets -of_objects [get_property $point pin]]
        if {$net eq ""} continue
        set db_net [[ord::get_db_block] findNet [get_full_name $net]]
        if {$db_net eq "NULL"} continue
        set box [$db_net getTermBBox]
        set length [um [expr {[$box dx] + [$box dy]}]]
        set longest [expr {max($longest, $length)}]
    }
    return $longest
}
foreach lane {0 1 2 3} {
    set prefix "g_lane\\\[$lane\\\].u_lane"
    set stages [list \
        "read data to phasor" [get_cells "$prefix.g_phasor\\\[0\\\].u_phasor.rdata*"] [get_cells "$prefix.w_*"] \
        "phasor to product" [get_cells "$prefix.w_*"] [get_cells "$prefix.product_*"] \
        "broadcast to lane" [get_cells "u_sweep.slot_x_*"] [get_cells "$prefix.x_*"] \
        "broadcast to product" [get_cells "$prefix.x_*"] [get_cells "$prefix.product_*"]]
    foreach {name from to} $stages {
        if {[llength $from] == 0 || [llength $to] == 0} {
            error "lane $lane: no registers for the path '$name'"
        }
        set path [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
        puts $report [format "%-5d %-28s %9.3f %9.1f" $lane $name [get_property $path slack] [longest_net $path]]
        report_checks -from $from -to $to -path_delay max -fields {cap slew} -digits 3 >> $build/reports/lane_paths_full.rpt
    }
}
close $report
puts [read_text $build/reports/lane_paths.rpt]
