source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

# A chain may not end on a synchronizer's first stage, nor on a flop whose output is already
# a port.
proc chain_end_allowed {inst} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    set net [[$inst findITerm Q] getNet]
    expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}
}

# ORDER
# A serpentine over the die, in bands whose height balances the runs along a band against the
# steps between its neighbours, cut into equal chains. Each chain thus covers one region.
proc serpentine {flops} {
    set die [[ord::get_db_block] getDieArea]
    set area [expr {double([$die dx]) * [$die dy]}]
    set band [expr {max(1, round(sqrt(3.0 * $area / max(1, [llength $flops]))))}]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc split_even {items count} {
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * [llength $items] / $count}]
        lappend chains [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

# STITCH
set domains [scan_domains $scan_flops]
set chain_index 0
set lengths {}
set report [open $build/reports/scan_chains.rpt w]
puts $report [format "%-5s %-10s %6s %10s  %s" chain clock flops wire_um "first ... last"]
dict for {clock count} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "no scan flops on $clock"
    }
    foreach chain [split_even [serpentine [dict get $domains $clock]] $count] {
        set last [expr {[llength $chain] - 1}]
        for {set index $last} {$index > 0 && ![chain_end_allowed [lindex $chain $index]]} {incr index -1} {}
        if {$index != $last} {
            set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        }
        if {![chain_end_allowed [lindex $chain end]]} {
            error "chain $chain_index on $clock has no flop that may end it"
        }

        set previous [port_net $scan_in_port\[$chain_index\]]
        set wire 0
        set place {}
        foreach inst $chain {
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [output_net $inst]
            if {[llength $place]} {
                lassign [centre $inst] x y
                incr wire [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            }
            set place [centre $inst]
        }

        # The RTL ties the scan output low; the chain's last flop drives it now.
        set output [$block findBTerm $scan_out_port\[$chain_index\]]
        set tied [$output getNet]
        $output disconnect
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                set inst [$iterm getInst]
                if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        $output connect $previous

        puts $report [format "%-5d %-10s %6d %10.0f  %s ... %s" $chain_index $clock [llength $chain] [um $wire] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        dict lappend lengths $clock [llength $chain]
        incr chain_index
    }
}
close $report
puts [read_text $build/reports/scan_chains.rpt]

# CHECKS
# The chains of one clock differ in length by one flop at most.
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > $scan_max_imbalance} {
        error "$clock chains are not balanced: $counts"
    }
}

save_stage 5_scan_stitch
