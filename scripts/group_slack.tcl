# Worst placed setup slack at the slow corner into each register group of the area-recovery
# candidates, in the functional mode, with the placed timing's settings (ideal clocks, the
# constraints' uncertainty and derates, wires estimated from placement). A group is a pattern of
# register names; its slack is the worst over the data pins of its registers. A pattern that
# finds no register stops the run, so a renamed register can't drop out of the table.
# Runs in a flow tree: FLOW_GROUP_FILE names the list of patterns, one a line, and the table goes
# to FLOW_GROUP_REPORT.
source flow/common.tcl
load_stage 6_place
read_constraints constraints/func.sdc
set_layer_parasitics
estimate_parasitics -placement

set patterns {}
foreach line [split [read_text $::env(FLOW_GROUP_FILE)] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend patterns $line
    }
}
set out [open $::env(FLOW_GROUP_REPORT) w]
puts $out [format "%-52s %9s %6s" group "setup_ns" "flops"]
foreach pattern $patterns {
    set pins {}
    foreach inst [get_cells -quiet $pattern] {
        set pin [get_pins -quiet [get_full_name $inst]/D]
        if {[llength $pin]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        close $out
        error "no register matches $pattern"
    }
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        close $out
        error "no timed path into $pattern"
    }
    puts $out [format "%-52s %9.3f %6d" $pattern $worst [llength $pins]]
}
puts $out [format "%-52s %9.3f" "whole design" [sta::worst_slack -max]]
close $out
puts [read_text $::env(FLOW_GROUP_REPORT)]
