source [file join [file dirname [info script]] common.tcl]
load_stage_corners 8_cts

read_tree_constraints $::env(FLOW_SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# MACRO INPUT BUFFERS
# Wires into a channel between two SRAMs find little room over the facing macro and are led
# round through the channel's mouth, up to 2.8 mm. Each SRAM input whose driver lies outside
# the channel in front of its pins gets a buffer there, so that the detour ends on the buffer's
# input, whose slew limit is 2.5 ns, and not on the SRAM pin (0.38 ns at the fast corner).
proc channel_box {inst} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set down [expr {[$inst getOrient] in {R0 MY}}]
    set reach [dbu $::macro_channel_depth]
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
        set gap [expr {$down ? [$box yMin] - [$other_box yMax] : [$other_box yMin] - [$box yMax]}]
        if {$gap > 0} {
            set reach [expr {min($reach, $gap)}]
        }
    }
    if {$down} {
        list [$box xMin] [expr {max([$core yMin], [$box yMin] - $reach)}] [$box xMax] [$box yMin]
    } else {
        list [$box xMin] [$box yMax] [$box xMax] [expr {min([$core yMax], [$box yMax] + $reach)}]
    }
}

proc inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

set block [ord::get_db_block]
set halo [dbu $macro_halo]
set buffer_master [[ord::get_db] findMaster $macro_input_buffer]
set loads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set channel [channel_box $inst]
    set down [expr {[$inst getOrient] in {R0 MY}}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        set box [$driver getBBox]
        if {[inside [list [$box xCenter] [$box yCenter]] $channel]} continue
        lassign [$iterm getAvgXY] found x y
        set y [expr {$down ? $y - $halo - [dbu 2.0] : $y + $halo + [dbu 2.0]}]
        dict lappend loads [list [$net getName] $channel] [list $iterm $x $y]
    }
}
set count 0
dict for {key pins} $loads {
    lassign $key net_name
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block $buffer_master macro_input_buffer_[incr count]]
    set output [odb::dbNet_create $block macro_input_$count]
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    foreach pin $pins {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
        [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
}
puts "macro input buffers: $count"
connect_supplies
detailed_placement
estimate_parasitics -placement

# GLOBAL ROUTE
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/reports/congestion_placed.rpt -verbose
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
