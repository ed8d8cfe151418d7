source [file join [file dirname [info script]] common.tcl]

# One mode at one corner a session, on the final database and its extraction, as sign-off
# times it: a corner's generated and forwarded clocks would otherwise take another's latency.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set ::cell_lib $::env([dict get {slow FLOW_CELL_LIB typ FLOW_TYP_CELL_LIB fast FLOW_FAST_CELL_LIB} $corner])
set ::macro_libs $::env([dict get {slow FLOW_MACRO_LIBS typ FLOW_TYP_MACRO_LIBS fast FLOW_FAST_MACRO_LIBS} $corner])
load_stage final
read_spef $build/final_$corner.spef
read_tree_constraints constraints/$mode.sdc

set summary $build/reports/final_timing_${mode}_$corner.rpt
set channel [open $summary w]
puts $channel [format "%s %s setup %.3f hold %.3f" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
close $channel
report_tns -max -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $summary
report_checks -path_delay min -group_path_count 1 -format end -digits 3 >> $summary

# WORST PATHS
# The worst endpoint of each side, found in the endpoint lists above, with its whole path.
proc worst_endpoint {side} {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 1 -format end -digits 4
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^(\S+)(?: \(\S+\))?\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name slack]} {
            if {$worst eq "" || $slack < [lindex $worst 1]} {
                set worst [list $name $slack]
            }
        }
    }
    if {$worst eq ""} {
        error "no endpoint in the $side report"
    }
    set name [lindex $worst 0]
    expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}
}
foreach side {max min} {
    report_checks -path_delay $side -to [worst_endpoint $side] -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $summary
}
puts [read_text $summary]
