set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build $::env(FLOW_BUILD)
set tech_lef $::env(FLOW_TECH_LEF)
set cell_lef $::env(FLOW_CELL_LEF)
set macro_lefs $::env(FLOW_MACRO_LEFS)
set cell_lib $::env(FLOW_CELL_LIB)
set macro_libs $::env(FLOW_MACRO_LIBS)
set fast_cell_lib [expr {[info exists ::env(FLOW_FAST_CELL_LIB)] ? $::env(FLOW_FAST_CELL_LIB) : ""}]
set fast_macro_libs [expr {[info exists ::env(FLOW_FAST_MACRO_LIBS)] ? $::env(FLOW_FAST_MACRO_LIBS) : ""}]

# Settings of the tool that runs the flow, outside OpenROAD's commands, come from a hook that
# is sourced once the design is loaded.
proc apply_tool_hook {} {
    if {[info exists ::env(FLOW_TOOL_HOOK)] && $::env(FLOW_TOOL_HOOK) ne ""} {
        source $::env(FLOW_TOOL_HOOK)
    }
}

proc read_libraries {} {
    read_liberty $::cell_lib
    foreach lib $::macro_libs {
        read_liberty $lib
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
    apply_tool_hook
}

# From the clock tree on, repair sees the slow and the fast corner in one session.
proc load_stage_corners {name} {
    set ::session_corners {slow fast}
    define_corners slow fast
    foreach lib [concat [list $::cell_lib] $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [list $::fast_cell_lib] $::fast_macro_libs] {
        read_liberty -corner fast $lib
    }
    read_db $::build/$name.odb
    apply_tool_hook
}

proc save_stage {name} {
    write_db $::build/$name.odb.tmp
    file rename -force $::build/$name.odb.tmp $::build/$name.odb
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# CONSTRAINTS
# A query in the constraints that finds nothing stops the run, so that a renamed port or
# clock can't silently drop a constraint.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "constraints $file: $message"
    }
}

# Behind the tree the clocks are propagated, and the port budgets count from the registers'
# mean clock arrival, which the constraints look up once this flag is set.
proc read_tree_constraints {file} {
    set ::clock_tree_built 1
    read_constraints $file
    set_propagated_clock [all_clocks]
}

# Every endpoint has a clock and a required time, every register a clock. Scan data inputs
# that are not stitched yet have no net and are no endpoints of any path, so they don't count.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set faults {}
    set section ""
    foreach line [split [read_text $report] \n] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {$section eq "unconstrained endpoints" && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} continue
        }
        # An input that nothing reads turns into an endpoint once its delay has a reference pin.
        if {[string match "unconstrained endpoint*" $section] && [unread_input $name]} continue
        lappend faults "$section: $name"
    }
    if {[llength $faults]} {
        error "timing constraints are incomplete ([llength $faults] faults, such as [lindex $faults 0]), see $report"
    }
}

proc unread_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        return 0
    }
    set net [$bterm getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# MACROS
proc macro_instances {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Index words of a flattened name such as g_lane\[1\].u_lane.g_phasor\[0\].u_phasor.u_macro
proc name_index {name word} {
    if {![regexp "${word}\\\\?\\\[(\\d+)\\\\?\\\]" $name -> index]} {
        error "$name has no index for $word"
    }
    return $index
}

# The keep-out in database units: the north-east corner of the die.
proc keepout_box {} {
    set die [[ord::get_db_block] getDieArea]
    set size [dbu $::keepout_size]
    list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]
}

# Macros are fixed, turned N, FS, FN or S only, on the manufacturing and placement grids,
# inside the core, out of the keep-out and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [lindex [$block getRows] 0]
    set site_width [[$site getSite] getWidth]
    set row_height [[$site getSite] getHeight]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    lassign [keepout_box] kx0 ky0 kx1 ky1
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
            lappend faults "$name is off the placement grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
            lappend faults "$name enters the keep-out"
        }
        foreach {other other_box} $boxes {
            if {[$box xMax] > [lindex $other_box 0] && [$box xMin] < [lindex $other_box 2] &&
                [$box yMax] > [lindex $other_box 1] && [$box yMin] < [lindex $other_box 3]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
}

# SUPPLY
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Every supply pin of every instance is on VDD or VSS.
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
    }
}

# Before detailed placement the cells are not on their rails yet, so only the grid's own
# shapes are checked then.
proc check_grid {{stage placed}} {
    check_supply_pins
    foreach net {VDD VSS} {
        if {$stage eq "placed"} {
            check_power_grid -net $net -error_file $::build/reports/grid_$net.rpt
        } else {
            check_power_grid -net $net -floorplanning -error_file $::build/reports/grid_$net.rpt
        }
    }
}

# TIMING
# The platform's layer and wire RC, with the capacitance scaled for each corner of the session.
# A session of one corner holds the slow libraries unless it names another.
proc set_layer_parasitics {{corner slow}} {
    set corners [expr {[info exists ::session_corners] ? $::session_corners : {}}]
    foreach line [split [read_text $::env(FLOW_PLATFORM)/setRC.tcl] \n] {
        if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} continue
        if {[llength $corners]} {
            foreach name $corners {
                {*}[scaled_rc $line $name] -corner $name
            }
        } else {
            {*}[scaled_rc $line $corner]
        }
    }
}

proc scaled_rc {line corner} {
    set words [string trim $line]
    set at [lsearch -exact $words -capacitance]
    if {$at >= 0} {
        incr at
        lset words $at [expr {[lindex $words $at] * [dict get $::corner_capacitance_scale $corner]}]
    }
    return $words
}

# EXTRACTION
# The router's own extraction reads 7 to 22% more capacitance on the clock nets than sign-off's
# (run 11), so OpenROAD extracts a DEF of the session with sign-off's engine and the platform's
# rules. The result is written as NAME.spef, with a copy for each corner whose capacitance unit
# is scaled as above; each corner of the session reads its own copy.
proc extract_corners {name} {
    write_def $::build/$name.def
    set ::env(FLOW_EXTRACT_DEF) $::build/$name.def
    set ::env(FLOW_EXTRACT_SPEF) $::build/$name.spef
    exec $::env(FLOW_EXTRACTOR) -exit -no_init [file join $::flow_dir extract.tcl] >& $::build/logs/extract_$name.log
    set text [read_text $::build/$name.spef]
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$name.spef has no capacitance unit of 1 PF"
    }
    dict for {corner scale} $::corner_capacitance_scale {
        set channel [open $::build/${name}_$corner.spef w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $channel
    }
    unset text
    if {[info exists ::session_corners] && [llength $::session_corners]} {
        foreach corner $::session_corners {
            read_spef -corner $corner $::build/${name}_$corner.spef
        }
    } else {
        read_spef $::build/${name}_slow.spef
    }
}

# SCAN
# The clock port that reaches a clock pin, through buffers, inverters and clock gates, and the
# number of inversions on the way.
proc clock_root {iterm} {
    set inversions 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::clock_gate_masters} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set iterm [$inst findITerm A]
            if {$kind eq "inv"} {
                incr inversions
            }
        } else {
            return [list "" $inversions]
        }
    }
}

# Flops of the scanned clocks, by clock: {clock {inst ...} ...}. Flops on the unscanned
# clocks are left out; a flop on no known clock, or behind an inverted clock, stops the run.
proc scan_domains {masters} {
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        lassign [clock_root [$inst findITerm CLK]] clock inversions
        if {$clock in $::unscanned_clocks} continue
        if {![dict exists $::scan_chains $clock]} {
            error "flop [$inst getName] has no scanned clock (reaches '$clock')"
        }
        if {$inversions % 2} {
            error "flop [$inst getName] takes the falling edge of $clock, which a chain would need a lock-up latch for"
        }
        dict lappend domains $clock $inst
    }
    return $domains
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# DECAPS
# Each gap in the rows gets decaps, largest first, until what is left is narrower than the
# smallest of them; the rest is left to the filler cells.
proc place_decaps {masters prefix} {
    set block [ord::get_db_block]
    set sizes {}
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        lappend sizes [list $master [$master getWidth]]
    }
    set sizes [lsort -integer -decreasing -index 1 $sizes]
    set smallest [lindex $sizes end 1]

    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set spans {}
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
                    lappend spans $span
                }
            }
        }
        lappend spans [list [$box xMax] [$box xMax]]
        set x [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            while {$start - $x >= $smallest} {
                foreach size $sizes {
                    lassign $size master width
                    if {$start - $x >= $width} break
                }
                set inst [odb::dbInst_create $block $master "${prefix}[incr count]"]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x $width
            }
            set x [expr {max($x, $end)}]
        }
    }
    puts "placed $count decap cells"
    return $count
}
