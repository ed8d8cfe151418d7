source [file join [file dirname [info script]] .. flow common.tcl]

# The routed and filled 1.0 database, read with both corners as the repair stage of 1.0 read it.
set start $::env(ECO_START)
set ::session_corners {slow fast}
define_corners slow fast
foreach lib [concat [list $cell_lib] $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat [list $fast_cell_lib] $fast_macro_libs] {
    read_liberty -corner fast $lib
}
read_db $start
apply_tool_hook

read_tree_constraints $::env(FLOW_SDC)
set_layer_parasitics
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports

# THE CHANGE
# Release 1.1 answers a write to a read-only register (index 0, 1, 11, 12, 13 and 15) with
# ERROR, and ID reads 0x46540101. Both are new terms at the D pins of two response flops:
#   core_resp_error      <= (write_register && read_only) ? 1 : 1.0's next state
#   core_resp_rdata[0]   <= (execute && select_register && index == 0) ? !write : 1.0's next state
# A register access is answered in the cycle after execute, so the 1.0 next state of both
# flops under these terms is 0 and a mux on the term gives the new one. read_only is
# index[3] ? (index[1] ? index[0] : index[2]) : !(index[2] || index[1]).
set flops {
    execute         u_host.execute
    select_register u_host.select_register
    index0          u_host.register_index[0]
    index1          u_host.register_index[1]
    index2          u_host.register_index[2]
    index3          u_host.register_index[3]
    write           u_host_cdc.core_req_write
    error           u_host.core_resp_error
    rdata0          u_host.core_resp_rdata[0]
}

# Registers keep their RTL names with the mapper's suffix. The database escapes the brackets of
# a bit's index.
proc find_flop {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "${name}\$_" [string map {\\ {}} [$inst getName]]] == 0 &&
            [[$inst getMaster] getName] in $::scan_flops} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name: [llength $found] instances found"
    }
    return [lindex $found 0]
}

set signal {}
set register {}
foreach {key pattern} $flops {
    set inst [find_flop $pattern]
    dict set register $key $inst
    dict set signal $key [[$inst findITerm Q] getNet]
}
dict set signal error_before [[[dict get $register error] findITerm D] getNet]
dict set signal rdata0_before [[[dict get $register rdata0] findITerm D] getNet]

# Gates of the change: name, kind and inputs by pin. A gate drives the net eco_NAME.
set gates {
    not_selected      nand2_1 {A execute B select_register}
    index21_low       nor2_1  {A index2 B index1}
    index3_read_only  mux2_1  {S index1 A0 index2 A1 index0}
    read_only         mux2_1  {S index3 A0 index21_low A1 index3_read_only}
    writable          inv_2   {A read_only}
    read_only_access  nor2_1  {A not_selected B writable}
    error_next        mux2_1  {S read_only_access A0 error_before A1 write}
    index30_low       nor2_1  {A index3 B index0}
    not_id            nand2_1 {A index30_low B index21_low}
    id_access         nor2_1  {A not_selected B not_id}
    read              inv_2   {A write}
    rdata0_next       mux2_1  {S id_access A0 rdata0_before A1 read}
}
set sinks {
    error  D eco_error_next
    rdata0 D eco_rdata0_next
}

# FANOUT
# A register whose net would pass the cells' fanout limit with the new inputs drives them
# through a spare buffer of its own, which the gates then read in its place.
set eco_max_fanout 8
set new_loads {}
foreach {name master inputs} $gates {
    foreach {pin source} $inputs {
        dict incr new_loads $source
    }
}
set buffered {}
set moved_loads {}
dict for {source count} $new_loads {
    if {![dict exists $register $source]} continue
    set loads 0
    foreach iterm [[dict get $signal $source] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads + $count > $eco_max_fanout} {
        lappend buffered $source
    }
}
set copies {}
foreach source $buffered {
    lappend copies ${source}_copy buf_2 [list A $source]
}
set renamed {}
foreach {name master inputs} $gates {
    set read_inputs {}
    foreach {pin source} $inputs {
        lappend read_inputs $pin [expr {$source in $buffered ? "${source}_copy" : $source}]
    }
    lappend renamed $name $master $read_inputs
}
set gates [concat $copies $renamed]

# SPARES
# Unused spare gates are those whose inputs all lie on the spare tie nets.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set free {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}_(\\d+)_\\d+_(.+)\$" [$inst getName] -> group kind]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match "${spare_prefix}_*_low_*" [$net getName]]} {
            set unused 0
        }
    }
    if {$unused} {
        dict lappend free $kind [list $inst $group]
    }
}

set anchor {}
foreach {key inst} $register {
    dict set anchor $key [center $inst]
}
proc mean_place {places} {
    set x 0
    set y 0
    foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

# The wire that the change adds is estimated as the distance from each input's driver to its
# gate, and from the last gates to their registers. Each gate first takes the nearest free
# spare of its kind to its registers; then single moves and swaps are kept while they shorten
# that estimate.
set driver_of {}
foreach {key inst} $register {
    dict set driver_of $key $key
}
dict set driver_of error_before error
dict set driver_of rdata0_before rdata0
set sink_of {}
foreach {key pin net} $sinks {
    dict set sink_of [string range $net 4 end] $key
}

proc place_of {name} {
    global anchor chosen driver_of
    if {[dict exists $chosen $name]} {
        return [center [dict get $chosen $name]]
    }
    dict get $anchor [dict get $driver_of $name]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc wire_estimate {} {
    global gates sink_of anchor
    set total 0
    foreach {name master inputs} $gates {
        set here [place_of $name]
        foreach {pin source} $inputs {
            incr total [distance [place_of $source] $here]
        }
        if {[dict exists $sink_of $name]} {
            incr total [distance $here [dict get $anchor [dict get $sink_of $name]]]
        }
    }
    return $total
}

set chosen {}
foreach {name master inputs} $gates {
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        error "no free spare $master left for $name"
    }
    set places {}
    foreach {pin source} $inputs {
        if {[dict exists $driver_of $source]} {
            lappend places [dict get $anchor [dict get $driver_of $source]]
        }
    }
    if {[dict exists $sink_of $name]} {
        lappend places [dict get $anchor [dict get $sink_of $name]]
    }
    if {![llength $places]} {
        set places [lmap inst [dict values $register] {center $inst}]
    }
    set target [mean_place $places]
    set best ""
    foreach candidate [dict get $free $master] {
        set inst [lindex $candidate 0]
        if {$inst in [dict values $chosen]} continue
        set gap [distance [center $inst] $target]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    dict set chosen $name $best
}

set estimate [wire_estimate]
set improved 1
while {$improved} {
    set improved 0
    foreach {name master inputs} $gates {
        foreach candidate [dict get $free $master] {
            set inst [lindex $candidate 0]
            set current [dict get $chosen $name]
            if {$inst eq $current} continue
            set other ""
            dict for {gate used} $chosen {
                if {$used eq $inst} {
                    set other $gate
                }
            }
            dict set chosen $name $inst
            if {$other ne ""} {
                dict set chosen $other $current
            }
            set trial [wire_estimate]
            if {$trial < $estimate} {
                set estimate $trial
                set improved 1
            } else {
                dict set chosen $name $current
                if {$other ne ""} {
                    dict set chosen $other $inst
                }
            }
        }
    }
}

set group_of {}
dict for {kind candidates} $free {
    foreach candidate $candidates {
        dict set group_of [lindex $candidate 0] [lindex $candidate 1]
    }
}
set used_report {}
foreach {name master inputs} $gates {
    set inst [dict get $chosen $name]
    lassign [center $inst] cx cy
    lappend used_report [format "%-18s %-15s %-22s group %4s at (%8.2f, %8.2f) um" \
        $name sg13g2_$master [$inst getName] [dict get $group_of $inst] [um $cx] [um $cy]]
}
lappend used_report [format "estimated new wire %.0f um" [um $estimate]]

# RECONNECTION
# The router's incremental session opens ahead of the edits. A spare is under dont_touch,
# which bars a change of its connections, so that is lifted for the edit and set again.
global_route -start_incremental

set touched {}
proc touch {net} {
    global touched
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}
proc net_of {source} {
    global signal block
    if {[dict exists $signal $source]} {
        return [dict get $signal $source]
    }
    set net [$block findNet eco_$source]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_$source]
        dict set signal $source $net
    }
    return $net
}

foreach {name master inputs} $gates {
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            touch $old
        }
        set net [net_of $source]
        $iterm connect $net
        touch $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set out $iterm
        }
    }
    set net [net_of $name]
    if {[$out getNet] ne "NULL"} {
        error "spare [$inst getName] has its output on [[$out getNet] getName]"
    }
    $out connect $net
    touch $net
    $inst setDoNotTouch 1
}
foreach {key pin net_name} $sinks {
    set inst [dict get $register $key]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    $inst setDoNotTouch $kept
}

# A register whose net was at the limit before the change, so that the buffer alone passes it,
# hands the loads nearest the buffer over to it.
foreach source $buffered {
    set net [dict get $signal $source]
    set buffer [dict get $chosen ${source}_copy]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
            lappend loads [list [distance [center [$iterm getInst]] [center $buffer]] $iterm]
        }
    }
    set excess [expr {[llength $loads] + 1 - $eco_max_fanout}]
    if {$excess <= 0} continue
    foreach entry [lrange [lsort -integer -index 0 $loads] 0 [expr {$excess - 1}]] {
        set iterm [lindex $entry 1]
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect [net_of ${source}_copy]
        $inst setDoNotTouch $kept
        lappend moved_loads "[$inst getName]/[[$iterm getMTerm] getName] from $source to ${source}_copy"
    }
    touch $net
}

# WIRES
# Each touched net loses its wire and is routed again. A tie net left with no load keeps its
# tie cell alone, as the spare gates' outputs stand unconnected. The router would move other
# wires near the change to make way, so every net with wire is
# held: its wire is set aside and drawn again as special wiring, which the router keeps out of
# and never moves, and it takes its own wire back after the route. The router also mends what
# it finds anywhere in the design, such as rings of wire, so every other net is held.
set rerouted {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}

# A wire on Metal1 or Metal2 over a pin of a spare that the change uses may shut the pin in, so
# such a net stays free.
set spare_boxes {}
foreach inst [dict values $chosen] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

set held {}
set freed {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set shapes {}
    set over_spare 0
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        set rect [$shape getBox]
        set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getBottomLayer]
            lappend shapes [concat [list $via] [$shape getViaXY]]
        } else {
            set layer [$shape getTechLayer]
            lappend shapes [concat [list $layer] $corners]
        }
        if {[$layer getName] in {Metal1 Metal2}} {
            foreach spare_box $spare_boxes {
                if {[overlaps $corners $spare_box]} {
                    set over_spare 1
                }
            }
        }
    }
    if {$over_spare} {
        lappend freed [$net getName]
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        odb::dbSBox_create $swire {*}$item NONE
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] $wire
}
puts "nets held: [dict size $held], left free over spare pins: [llength $freed]"

foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bridge_antennas -verbose 1

dict for {name wire} $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
}
check_antennas -report_file $build/reports/eco_antenna.rpt
check_placement -verbose

# CHECKS
check_grid
check_macros

set report [open $build/reports/eco_change.rpt w]
puts $report "spares used: [dict size $chosen]"
foreach line $moved_loads {
    puts $report "load moved: $line"
}
puts $report [join $used_report \n]
puts $report "nets held: [dict size $held], left free over spare pins: [llength $freed] ([join $freed {, }])"
puts $report "nets changed: [llength $rerouted]"
foreach name [lsort $rerouted] {
    set net [$block findNet $name]
    puts $report [format "  %-40s %d pins" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
}
close $report
puts [read_text $build/reports/eco_change.rpt]

# TIMING
extract_corners final
check_constrained $build/reports/eco_check_setup.rpt
set timing $build/reports/eco_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -min -digits 3 >> $timing
puts [read_text $timing]

save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc
