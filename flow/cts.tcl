source [file join [file dirname [info script]] common.tcl]
load_stage_corners 7_spares

read_constraints $::env(FLOW_SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# PORT BUFFERS
# Every switching port meets a buffer of its own before any logic; repair sizes them later.
buffer_ports -inputs -outputs
detailed_placement

set block [ord::get_db_block]
set report [open $build/reports/cts.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
}

# MACRO CLOCK PINS
# The SRAM clock pins leave the net before the tree is built, so that the tree balances the
# registers alone; each pin is tapped from an earlier point of the tree afterwards. The BIST
# clock pin goes with the functional one: the macro clocks its array from it in BIST, while
# its Liberty times every read from the functional pin.
set macro_pins {}
set macro_bist_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $macro_clock_pin]
    set bist_iterm [$inst findITerm $macro_bist_clock_pin]
    foreach pin [list $iterm $bist_iterm] {
        lassign [clock_root $pin] clock
        if {$clock ne $macro_clock} {
            error "[$inst getName]/[[$pin getMTerm] getName] is clocked by '$clock', not $macro_clock"
        }
    }
    $iterm disconnect
    $bist_iterm disconnect
    lappend macro_pins $iterm
    dict set macro_bist_pins $iterm $bist_iterm
}

# TREES
clock_tree_synthesis -sink_clustering_size $clock_tree_cluster_size -sink_clustering_max_diameter $clock_tree_cluster_diameter \
    -max_skew $clock_tree_max_skew -max_slew $clock_tree_max_slew -no_inverters

# A clock of a few registers can be left without a tree; its port then gets one buffer.
foreach clock $tree_clocks {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        note "$clock has no tree: buffered at the port"
        insert_buffer -net [$net getName] -buffer_cell $clock_tree_root_buffer -buffer_name ${clock}_root
    }
}

# Registers are timed with the tree from here on, and the port budgets follow its mean arrival.
read_tree_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# EARLY MACRO TAPS
# Nets of the core tree ahead of the clock gates, with the arrival at their driver.
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
            lappend found {*}[tree_nets [$output getNet]]
        }
    }
    return $found
}

# Midway between early and late rising arrival at the slow corner, as the port budgets count it.
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\([^ ]+ \^\) r (\S+):(\S+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

proc location {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [location [$iterm getInst]]
        }
    }
    return [location [lindex [[lindex [$net getBTerms] 0] getBPins] 0]]
}

set core_root [[$block findBTerm $macro_clock] getNet]
set candidates {}
foreach net [tree_nets $core_root] {
    lappend candidates [list $net [slow_arrival [driver_pin $net]] [driver_location $net]]
}
set register_latency [mean_clock_arrival $macro_clock slow]
set target [expr {$register_latency - $macro_clock_lead}]
note [format "%s: mean register latency %.3f ns at slow, macro clock target %.3f ns" $macro_clock $register_latency $target]

# Each macro gets a buffer of its own beside the driver of the tree net that comes closest to
# the target, so that the long wire to the macro hangs on that buffer and not on the tree.
proc wire_length {from to} {
    um [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc choose_tap {pin_location allowance} {
    set best ""
    set best_cost 1e9
    foreach candidate $::candidates {
        lassign $candidate net arrival place
        set distance [wire_length $place $pin_location]
        if {$distance > $::macro_tap_reach || [net_loads $net] >= $::macro_tap_fanout} continue
        set estimate [expr {$arrival + $allowance + $distance * $::macro_tap_wire_delay}]
        set cost [expr {abs($estimate - $::target) + $distance * 1e-4}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "no tree net of $::macro_clock within $::macro_tap_reach um of a macro clock pin"
    }
    return $best
}

proc net_loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

proc hang_tap {buffer candidate} {
    lassign $candidate net arrival place
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set taps {}
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_tap"]
    set tap_net [odb::dbNet_create $block "[$inst getName]_clock"]
    $tap_net setSigType CLOCK
    [$buffer findITerm X] connect $tap_net
    $iterm connect $tap_net
    [dict get $macro_bist_pins $iterm] connect $tap_net
    set candidate [choose_tap [location $iterm] $macro_tap_allowance]
    hang_tap $buffer $candidate
    dict set taps $iterm [list $buffer $candidate]
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# Corrections: each macro's own buffer and wire delay, as measured, replaces the first guess.
proc correct_taps {} {
    for {set round 1} {$round <= $::macro_tap_rounds} {incr round} {
        set moved 0
        dict for {iterm tap} $::taps {
            lassign $tap buffer candidate
            lassign $candidate net
            set arrival [slow_arrival [get_pins "[[$iterm getInst] getName]/$::macro_clock_pin"]]
            if {abs($arrival - $::target) <= $::macro_tap_tolerance / 2} continue
            set source_arrival [slow_arrival [driver_pin $net]]
            set allowance [expr {$arrival - $source_arrival - [wire_length [location $buffer] [location $iterm]] * $::macro_tap_wire_delay}]
            set better [choose_tap [location $iterm] $allowance]
            if {[lindex $better 0] ne $net} {
                hang_tap $buffer $better
                dict set ::taps $iterm [list $buffer $better]
                incr moved
            }
        }
        detailed_placement
        estimate_parasitics -placement
        note "tap round $round: $moved macro clock buffers moved to another tree net"
        if {!$moved} break
    }
}
correct_taps

# REPAIR
# Setup and limits at both corners, then hold with a margin that the SRAM inputs need.
repair_design
repair_timing -setup -setup_margin $setup_margin
correct_taps
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
connect_supplies
check_grid
check_macros
check_constrained $build/reports/cts_check_setup.rpt

# REPORTS
set register_slow [mean_clock_arrival $macro_clock slow]
set register_fast [mean_clock_arrival $macro_clock fast]
note [format "%-60s %8s %8s" "macro clock pin (arrival, ns)" slow fast]
set worst_offset 0.0
foreach iterm [dict keys $taps] {
    set name "[[$iterm getInst] getName]/$macro_clock_pin"
    set slow [slow_arrival [get_pins $name]]
    with_output_to_variable text {report_arrival -scene fast -digits 4 [get_pins $name]}
    regexp {\([^ ]+ \^\) r (\S+):(\S+)} $text -> early late
    set worst_offset [expr {max($worst_offset, abs($register_slow - $slow - $macro_clock_lead))}]
    note [format "%-60s %8.3f %8.3f" $name $slow [expr {($early + $late) / 2}]]
}
note [format "mean register latency of %s: %.3f ns slow, %.3f ns fast" $macro_clock $register_slow $register_fast]
note [format "macro clock lead %.2f ns at slow, worst offset from it %.3f ns" $macro_clock_lead $worst_offset]

# The BIST clock pin shares the tap net, so its arrival must equal the functional pin's.
set worst_bist_offset 0.0
dict for {iterm bist_iterm} $macro_bist_pins {
    set inst_name [[$iterm getInst] getName]
    set functional [slow_arrival [get_pins "$inst_name/$macro_clock_pin"]]
    set bist [slow_arrival [get_pins "$inst_name/$macro_bist_clock_pin"]]
    set worst_bist_offset [expr {max($worst_bist_offset, abs($bist - $functional))}]
}
note [format "%s against %s at slow, worst difference %.4f ns" $macro_bist_clock_pin $macro_clock_pin $worst_bist_offset]
close $report
if {$worst_bist_offset > $macro_bist_clock_limit} {
    error "a macro's $macro_bist_clock_pin arrives [format %.4f $worst_bist_offset] ns away from its $macro_clock_pin"
}

set timing $build/reports/cts_timing.rpt
report_clock_latency -digits 3 > $timing
report_clock_skew -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -min -digits 3 >> $timing
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $timing
report_checks -path_delay min -scenes slow -group_path_count 1 -format end -digits 3 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 3 >> $timing
report_design_area >> $timing
puts [read_text $timing]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $build/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $build/reports/cts_paths.rpt
report_check_types -violators > $build/reports/cts_limits.rpt
if {$worst_offset > $macro_tap_limit} {
    error "a macro clock pin is [format %.3f $worst_offset] ns off its target, see $build/reports/cts.rpt"
}

save_stage 8_cts
