source [file join [file dirname [info script]] common.tcl]
load_stage 6_place

# One mode's constraints on the placed design: slow corner, ideal clocks, 5% derates.
set mode $::env(FLOW_MODE)
read_constraints constraints/$mode.sdc
set_layer_parasitics
estimate_parasitics -placement
check_constrained $build/reports/timing_${mode}_check_setup.rpt

set summary $build/reports/timing_$mode.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $summary
report_checks -path_delay min -group_path_count 1 -format end -digits 3 >> $summary
puts [read_text $summary]

set paths $build/reports/timing_${mode}_paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $paths
puts [format "%s: worst setup slack %.3f ns (target %.2f ns)" $mode [sta::worst_slack -max] $setup_slack_target]
