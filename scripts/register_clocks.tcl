# REGISTERS BY CLOCK
# Counts the registers of one layout by the clock that reaches their clock pin, in one mode at
# one corner, and fails on a register whose clock pin is constant or has no clock where the mode
# runs it. It runs in the open timer that sign-off times with, on the layout's DEF, because
# sign-off's check of constrained timing does not count a register whose clock the timer holds
# constant: the sign-off timer reads a clock gate whose enable is at 0 as closed, whatever its
# test enable, and the layout tool's timer reads the same gate as open.
#
# Which registers must run:
#   func, mbist: every register, the TAP's on tck, the spares and the SRAM macros included.
#   shift:       every register but the TAP's and the spares; the SRAM macros are not on a
#                chain. The TAP's, the spares and the macros are counted and printed.
# The enable of every clock gate must not be constant in any mode: a constant there is what
# takes a clock away in the sign-off timer.
#
# Environment: CHECK_MODE, CHECK_CORNER, CHECK_SDC, CHECK_DEF, CHECK_LEFS, CHECK_LIBS,
# CHECK_STAGE (final: clocks propagated behind the tree; placed: ideal), CHECK_REPORT,
# CHECK_SPARE_PREFIX, CHECK_TAP_PREFIX, CHECK_GATE_CELLS (lib cell patterns of clock gates).

foreach name {CHECK_MODE CHECK_CORNER CHECK_SDC CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_STAGE CHECK_REPORT
              CHECK_SPARE_PREFIX CHECK_TAP_PREFIX CHECK_GATE_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "register_clocks: $name is not set"
    }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set stage $::env(CHECK_STAGE)
if {$mode ni {func mbist shift}} { error "register_clocks: no rule for mode '$mode'" }
if {$stage ni {final placed}} { error "register_clocks: stage is final or placed, not '$stage'" }

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
if {$stage eq "final"} {
    # The constraints count their port budgets from the tree once it is built.
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
}

set spare_prefix $::env(CHECK_SPARE_PREFIX)
set tap_prefix $::env(CHECK_TAP_PREFIX)

proc kind_of {pin} {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set cell [get_property [get_lib_cells -of_objects $inst] name]
    if {[string match "RM_*" $cell]} { return macro }
    if {[string match "${::spare_prefix}_*" $name]} { return spare }
    if {[string match "${::tap_prefix}*" $name]} { return tap }
    return core
}

proc runs_in {kind mode} {
    if {$mode eq "shift"} { return [expr {$kind eq "core"}] }
    return 1
}

set counts [dict create]
set faults {}
set spares {}
set total 0
foreach pin [all_registers -clock_pins] {
    incr total
    set kind [kind_of $pin]
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
        set state "constant $value"
    } elseif {[llength $clocks] == 0} {
        set state "no clock"
    } else {
        set state [join $clocks +]
    }
    dict incr counts "$kind $state"
    if {$kind eq "spare"} { lappend spares "[get_full_name $pin] $state" }
    if {[runs_in $kind $mode] && ($value in {0 1} || [llength $clocks] == 0)} {
        lappend faults "register [get_full_name $pin] ($kind): $state"
    }
}

# The driver of a pin's net, as {pin P} or {port P}, and the first driver behind buffers.
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return {} }
    foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} { return [list pin $candidate] }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { return [list port $port] }
    }
    return {}
}
proc source_of {pin} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set driver [driver_of $pin]
        if {[lindex $driver 0] ne "pin"} { return $driver }
        set inst [get_cells -of_objects [lindex $driver 1]]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [get_property $inst ref_name]]} { return $driver }
        set pin [get_pins [get_full_name $inst]/A]
    }
    return $driver
}
proc describe {driver} {
    lassign $driver kind object
    if {$kind eq ""} { return "nothing" }
    if {$kind eq "port"} { return "port [get_full_name $object]" }
    return "[get_full_name $object] ([get_property [get_cells -of_objects $object] ref_name])"
}

# Registers behind each clock gate, through the tree's buffers.
set behind [dict create]
foreach pin [all_registers -clock_pins] {
    lassign [source_of $pin] kind driver
    if {$kind eq "pin"} {
        dict lappend behind [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
    }
}

set gates 0
set gate_lines {}
foreach pattern $::env(CHECK_GATE_CELLS) {
    foreach inst [get_cells -quiet -filter "ref_name =~ $pattern" *] {
        incr gates
        set name [get_full_name $inst]
        set enable [sta::pin_sim_logic_value [get_pins $name/GATE]]
        set test [sta::pin_sim_logic_value [get_pins $name/SCE]]
        set out [sta::pin_sim_logic_value [get_pins $name/GCLK]]
        set clocks [lsort [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]]
        set registers [expr {[dict exists $behind $name] ? [llength [dict get $behind $name]] : 0}]
        dict incr counts "clock gate enable $enable, test enable $test"
        lappend gate_lines [format "  %s %s: GATE %s from %s; SCE %s from %s; CLK %s; GCLK %s; %d registers behind" \
            $name [get_property $inst ref_name] $enable [describe [source_of [get_pins $name/GATE]]] \
            $test [describe [source_of [get_pins $name/SCE]]] [expr {[llength $clocks] ? [join $clocks +] : "no clock"}] \
            $out $registers]
        if {$enable in {0 1}} {
            lappend faults "clock gate $name: enable at constant $enable, test enable $test, $registers registers behind"
        }
    }
}
if {$gates == 0} { lappend faults "no clock gate matches $::env(CHECK_GATE_CELLS)" }
if {$total == 0} { lappend faults "no register" }

set channel [open $::env(CHECK_REPORT) w]
puts $channel "registers by clock, mode $mode, corner $corner, $stage layout [file tail $::env(CHECK_DEF)]"
puts $channel "constraints [file tail $::env(CHECK_SDC)]"
puts $channel "registers $total, clock gates $gates"
foreach key [lsort [dict keys $counts]] {
    puts $channel [format "  %-48s %6d" $key [dict get $counts $key]]
}
puts $channel "clock gates: value of each pin in this mode, and its source behind buffers"
foreach line $gate_lines { puts $channel $line }
puts $channel "spares [llength $spares] (not on a chain; data, reset and scan enable tied low)"
foreach line $spares { puts $channel "  spare $line" }
foreach fault $faults { puts $channel "FAULT $fault" }
set verdict [expr {[llength $faults] ? "FAIL, [llength $faults] faults" : "PASS"}]
puts $channel "REGISTER CLOCKS $mode $corner $verdict"
close $channel
puts "REGISTER CLOCKS $mode $corner $verdict"
foreach fault [lrange $faults 0 19] { puts "  $fault" }
