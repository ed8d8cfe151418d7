source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_stitch

read_constraints $::env(FLOW_SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# REPAIR
# Slew, load and fanout first: this also builds the buffer tree of the scan enable, which
# now reaches every scan flop. Then setup at the slow corner, and the limits once more, as
# setup repair takes buffers out too.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_design

detailed_placement
check_placement -verbose

# CHECKS
connect_supplies
check_grid
check_macros
check_constrained $build/reports/place_check_setup.rpt

# The scan enable reaches the flops through a tree of buffers, no net of it over the fanout limit.
proc fanout_tree {net} {
    set largest 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set largest [expr {max($largest, [fanout_tree [$output getNet]])}]
                }
            }
        }
    }
    expr {max($largest, $loads)}
}
set scan_enable [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
set scan_enable_fanout [fanout_tree $scan_enable]
puts "largest fanout in the $scan_enable_port tree: $scan_enable_fanout"
if {$scan_enable_fanout > $scan_enable_max_fanout} {
    error "the $scan_enable_port tree has a net with $scan_enable_fanout loads"
}

# TIMING
# Slow corner, ideal clocks, the layout constraints' derates and uncertainty.
estimate_parasitics -placement
set timing $build/reports/place_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $timing
report_checks -path_delay min -group_path_count 1 -format end -digits 3 >> $timing
report_design_area >> $timing
puts [read_text $timing]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $build/reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $build/reports/place_paths.rpt
report_check_types -violators > $build/reports/place_limits.rpt
puts [format "worst setup slack %.3f ns (target %.2f ns)" [sta::worst_slack -max] $setup_slack_target]

save_stage 6_place
write_def $build/6_place.def
write_verilog $build/6_place.v
