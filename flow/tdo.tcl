source [file join [file dirname [info script]] common.tcl]
load_stage final

# TDO and its enable change on the falling edge of TCK. The chip needs them valid within a
# fixed time of that edge at the slow corner, clock tree and output load included.
read_tree_constraints constraints/func.sdc
read_spef $build/final_slow.spef

set limit [expr {[info exists ::env(FLOW_TDO_LIMIT)] ? $::env(FLOW_TDO_LIMIT) : $tdo_valid_limit}]
set falling_edge [sta::time_sta_ui [lindex [[lindex [get_clocks tck] 0] waveform] 1]]
set report $build/reports/tdo.rpt
set channel [open $report w]
set worst 0.0
foreach port $tdo_ports {
    with_output_to_variable text {
        report_checks -to [get_ports $port] -path_delay max -format full_clock_expanded -digits 3
    }
    puts $channel $text
    if {![regexp {(\S+)\s+data arrival time} $text -> arrival]} {
        close $channel
        error "no timed path to $port"
    }
    set valid [expr {$arrival - $falling_edge}]
    set worst [expr {max($worst, $valid)}]
    puts $channel [format "%s valid %.3f ns after the falling edge of tck (at most %.1f ns)" $port $valid $limit]
    puts [format "%s valid %.3f ns after the falling edge of tck (at most %.1f ns)" $port $valid $limit]
}
close $channel
if {$worst > $limit} {
    error [format "tdo is valid %.3f ns after the falling edge of tck, over %.1f ns" $worst $limit]
}
