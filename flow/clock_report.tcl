source [file join [file dirname [info script]] common.tcl]

# One corner a session: the slow views with final_slow.spef, or the fast ones with final_fast.spef.
set corner [expr {[info exists ::env(FLOW_CLOCK_CORNER)] ? $::env(FLOW_CLOCK_CORNER) : ""}]
if {$corner eq "fast"} {
    if {$fast_cell_lib eq "" || ![llength $fast_macro_libs]} {
        error "no fast Liberty views given"
    }
    set cell_lib $fast_cell_lib
    set macro_libs $fast_macro_libs
} elseif {$corner ne "slow"} {
    error "FLOW_CLOCK_CORNER is '$corner', not slow or fast"
}
set spef $build/final_$corner.spef
if {![file exists $spef]} {
    error "no parasitics $spef"
}

load_stage final
read_tree_constraints constraints/func.sdc
read_spef $spef

# Every driver but the spares' open outputs and inputs that nothing reads must carry the
# extracted parasitics; the extraction leaves out a net without loads.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match "${spare_prefix}_*" $name]} continue
    if {[unread_input $name]} continue
    lappend unannotated $name
}
if {[llength $unannotated]} {
    error "[llength $unannotated] drivers have no parasitics in $spef, such as [lindex $unannotated 0]"
}

# Derates off, so that the figures are the tree's own delays at this corner.
unset_timing_derate

# SINKS
# Registers and SRAM clock pins by clock, each at its active edge. A register on the falling
# edge sees its clock pin rise half a period late, behind an inverter.
set block [ord::get_db_block]
set arrivals {}
foreach clock $tree_clocks {
    set clock_object [get_clocks $clock]
    set fall_time [sta::time_sta_ui [lindex [$clock_object waveform] 1]]
    set half_period [expr {[sta::time_sta_ui [$clock_object period]] / 2.0}]
    foreach {edge offset} [list -rise_clock 0.0 -fall_clock $fall_time] {
        foreach pin [all_registers -clock_pins $edge $clock_object] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [$inst getMaster]
            if {[$master getName] in $clock_gate_masters} continue
            set kind registers
            if {[$master isBlock]} {
                if {[get_property $pin lib_pin_name] ne $macro_clock_pin} {
                    error "macro pin [get_full_name $pin] is clocked, not $macro_clock_pin"
                }
                set kind $macro_clock_pin
            }
            set latency [expr {[get_property $pin arrival_max_rise] - $offset}]
            if {$latency <= 0.0 || $latency >= $half_period} {
                error "[get_full_name $pin] on $clock: arrival [format %.3f $latency] ns after its edge, outside half a period"
            }
            dict lappend arrivals "$clock $kind" [list $latency [get_full_name $pin]]
        }
    }
    if {![dict exists $arrivals "$clock registers"]} {
        error "no register on $clock"
    }
}

# Every macro must have been found on a clock.
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
set macro_sinks 0
dict for {key sinks} $arrivals {
    if {[lindex $key 1] eq $macro_clock_pin} {
        incr macro_sinks [llength $sinks]
    }
}
if {$macro_sinks != $macro_count} {
    error "$macro_sinks of $macro_count macros have a clocked $macro_clock_pin"
}

# REPORT
set report $build/reports/clock_$corner.rpt
set channel [open $report w]
set row "%-10s  %-9s  %-6s  %5s  %5s  %5s  %5s  %5s"
puts $channel "clock arrival in ns: final.odb with final_$corner.spef, func constraints without derates"
puts $channel [format $row clock sinks corner count min mean max skew]
set extremes {}
foreach clock $tree_clocks {
    foreach kind [list registers $macro_clock_pin] {
        if {![dict exists $arrivals "$clock $kind"]} {
            puts $channel [format $row $clock $kind $corner 0 - - - -]
            continue
        }
        set sinks [lsort -real -index 0 [dict get $arrivals "$clock $kind"]]
        set sum 0.0
        foreach sink $sinks {
            set sum [expr {$sum + [lindex $sink 0]}]
        }
        lassign [lindex $sinks 0] earliest earliest_pin
        lassign [lindex $sinks end] latest latest_pin
        set mean [expr {$sum / [llength $sinks]}]
        puts $channel [format $row $clock $kind $corner [llength $sinks] [format %.3f $earliest] [format %.3f $mean] \
            [format %.3f $latest] [format %.3f [expr {$latest - $earliest}]]]
        lappend extremes "$clock $kind earliest [format %.3f $earliest] at $earliest_pin"
        lappend extremes "$clock $kind latest [format %.3f $latest] at $latest_pin"
    }
}
puts $channel ""
puts $channel [join $extremes \n]
close $channel
puts [read_text $report]
