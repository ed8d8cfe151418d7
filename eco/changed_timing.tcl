source [file join [file dirname [info script]] .. flow common.tcl]

# One mode at one corner a session, as the final timing of 1.0 is reported.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set ::cell_lib $::env([dict get {slow FLOW_CELL_LIB typ FLOW_TYP_CELL_LIB fast FLOW_FAST_CELL_LIB} $corner])
set ::macro_libs $::env([dict get {slow FLOW_MACRO_LIBS typ FLOW_TYP_MACRO_LIBS fast FLOW_FAST_MACRO_LIBS} $corner])
load_stage final
read_spef $build/final_$corner.spef
read_tree_constraints constraints/$mode.sdc

# PATHS THROUGH THE CHANGE
# Every path that passes a net of the change, which the ECO stage names eco_*.
set changed [get_nets eco_*]
set report $build/reports/changed_timing_${mode}_$corner.rpt
set setup [get_property [lindex [find_timing_paths -path_delay max -through $changed] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -through $changed] 0] slack]
set channel [open $report w]
puts $channel [format "%s %s through the change: setup %.3f hold %.3f" $mode $corner $setup $hold]
close $channel
report_checks -path_delay max -through $changed -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -through $changed -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
puts [read_text $report]
