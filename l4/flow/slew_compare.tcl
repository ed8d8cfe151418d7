source [file join [file dirname [info script]] common.tcl]
load_stage final
read_tree_constraints $::env(FLOW_SDC)

# EXTRACTIONS
# Each is read in turn at the slow corner: the one the last repair round saw, the flow's final
# one and sign-off's. The pins nearest the slew limit and the longest nets are taken from the
# last extraction named.
set extractions $::env(FLOW_COMPARE_SPEFS)
set count 40
foreach {label file} $extractions {
    if {![file exists $file]} {
        error "no extraction $file for $label"
    }
}

proc wire_capacitance {net_name} {
    with_output_to_variable text { report_net -digits 5 $net_name }
    if {![regexp {Wire capacitance: ([0-9.e-]+)} $text -> value]} {
        error "no wire capacitance for $net_name"
    }
    return $value
}

proc wire_length {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}
}

lassign [lrange $extractions end-1 end] reference_label reference_file
read_spef $reference_file
with_output_to_variable text { report_check_types -max_slew -max_count $count -digits 4 }
set pins {}
foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
        lappend pins [list $name $limit]
    }
}
if {[llength $pins] < $count} {
    error "found [llength $pins] slew checks in the report, expected $count"
}
set block [ord::get_db_block]
set lengths {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    lappend lengths [list [$net getName] [wire_length $net]]
}
set longest [lrange [lsort -real -decreasing -index 1 $lengths] 0 [expr {$count - 1}]]

set slews [dict create]
set caps [dict create]
foreach {label file} $extractions {
    read_spef $file
    foreach item $pins {
        set name [lindex $item 0]
        dict set slews $label $name [get_property [get_pins $name] slew_max]
    }
    foreach item $longest {
        set name [lindex $item 0]
        dict set caps $label $name [wire_capacitance $name]
    }
}

# REPORT
set labels [dict keys $extractions]
set report [open $build/reports/slew_compare.rpt w]
puts $report "Slew at the slow corner, ns, of the $count pins nearest their limit in the $reference_label extraction"
puts $report [format "%-60s %-28s %7s %7s %s" pin net length limit [join [lmap label $labels { format %9s $label }]]]
foreach item $pins {
    lassign $item name limit
    set net [get_nets -of_objects [get_pins $name]]
    set net_name [get_full_name $net]
    set values [lmap label $labels { format %9.3f [dict get $slews $label $name] }]
    puts $report [format "%-60s %-28s %7.0f %7.3f %s" $name $net_name [wire_length [$block findNet $net_name]] $limit [join $values]]
}
puts $report ""
puts $report "Wire capacitance, pF, of the $count longest signal nets"
puts $report [format "%-60s %7s %s" net length [join [lmap label $labels { format %9s $label }]]]
foreach item $longest {
    lassign $item name length
    set values [lmap label $labels { format %9.4f [dict get $caps $label $name] }]
    puts $report [format "%-60s %7.0f %s" $name $length [join $values]]
}
close $report
puts [read_text $build/reports/slew_compare.rpt]
