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

# SPARES
# Unused spare gates are those whose inputs all lie on the spare tie nets. Each gate of the
# change takes the nearest free spare of its kind to the pins it joins, the gates next to the
# registers first. A gate whose pins are all new takes the mean place of the gates it joins.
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
dict set anchor error_before [dict get $anchor error]
dict set anchor rdata0_before [dict get $anchor rdata0]
foreach {key pin net} $sinks {
    dict lappend sink_of [string range $net 4 end] $key
}

# Each gate's neighbours: the registers and gates that drive its inputs or take its output.
set sink_of {}
set neighbours {}
foreach {name master inputs} $gates {
    dict set neighbours $name {}
}
foreach {name master inputs} $gates {
    foreach {pin source} $inputs {
        dict lappend neighbours $name $source
        if {[dict exists $neighbours $source]} {
            dict lappend neighbours $source $name
        }
    }
    if {[dict exists $sink_of $name]} {
        dict lappend neighbours $name {*}[dict get $sink_of $name]
    }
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

# Places settle over a few rounds, from the registers inwards.
set wanted {}
for {set round 0} {$round < 8} {incr round} {
    foreach {name master inputs} $gates {
        set places {}
        foreach neighbour [dict get $neighbours $name] {
            if {[dict exists $anchor $neighbour]} {
                lappend places [dict get $anchor $neighbour]
            } elseif {[dict exists $wanted $neighbour]} {
                lappend places [dict get $wanted $neighbour]
            }
        }
        if {[llength $places]} {
            dict set wanted $name [mean_place $places]
        }
    }
}

set chosen {}
set used_report {}
foreach {name master inputs} $gates {
    set kind $master
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
        error "no free spare $kind left for $name"
    }
    lassign [dict get $wanted $name] wx wy
    set best ""
    set best_distance 0
    set index 0
    foreach candidate [dict get $free $kind] {
        lassign [center [lindex $candidate 0]] cx cy
        set distance [expr {abs($cx - $wx) + abs($cy - $wy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set candidate [lindex [dict get $free $kind] $best]
    dict set free $kind [lreplace [dict get $free $kind] $best $best]
    set inst [lindex $candidate 0]
    dict set chosen $name $inst
    lassign [center $inst] cx cy
    lappend used_report [format "%-18s %-10s %-28s group %4s at (%8.2f, %8.2f) um, %6.1f um from its pins" \
        $name sg13g2_$kind [$inst getName] [lindex $candidate 1] [um $cx] [um $cy] [um $best_distance]]
}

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

# A tie net left with no load loses its wire, and its tie cell stays in place unconnected, as
# the spare gates' outputs are.
foreach net $touched {
    if {![string match "${spare_prefix}_*_low_*" [$net getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {!$loads} {
        foreach iterm [$net getITerms] {
            set tie [$iterm getInst]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
        }
    }
}

# WIRES
# Each touched net loses its wire and is routed again; the other nets keep theirs.
set rerouted {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        odb::dbNet_destroy $net
        continue
    }
    lappend rerouted [$net getName]
}
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set held 0
foreach net [$block getNets] { if {[$net isSpecial] || [lsearch -exact $rerouted [$net getName]] >= 0} continue; $net setDoNotTouch 1; incr held }
puts "held $held"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bridge_antennas -verbose 1
check_antennas -report_file $build/reports/eco_antenna.rpt
check_placement -verbose

# CHECKS
check_grid
check_macros

set report [open $build/reports/eco_change.rpt w]
puts $report "spares used: [llength $used_report]"
puts $report [join $used_report \n]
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

exit
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc
