source [file join [file dirname [info script]] common.tcl]
load_stage 6_place

set block [ord::get_db_block]
set db [ord::get_db]

# GROUP SITES
# A grid over the rows, then one more group at every flop that is still too far from one.
# The reach is kept short of the limit so that legalizing the groups can't break it.
proc in_row {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set core [$block getCoreArea]
set pitch [dbu $spare_pitch]
set sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[in_row $x $y]} {
            lappend sites [list $x $y]
        }
    }
}
set grid_sites [llength $sites]

set flop_masters [concat $scan_flops [dict keys [dict create {*}$scan_twins]]]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $flop_masters} {
        lappend flops [$inst getLocation]
    }
}
set reach [dbu $spare_design_reach]
foreach flop $flops {
    lassign $flop fx fy
    set covered 0
    foreach site $sites {
        if {abs([lindex $site 0] - $fx) + abs([lindex $site 1] - $fy) <= $reach} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend sites $flop
    }
}
puts "spare groups: $grid_sites on the grid, [expr {[llength $sites] - $grid_sites}] more for flops beyond [format %.0f $spare_design_reach] um"

# GROUP CONTENTS
# Copies of one unit of gates and a scan flop, as many in each group as the share of the
# standard-cell area asks for.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
set unit_area 0.0
set unit_inputs 0
foreach name [concat $spare_flop $spare_gates] {
    set unit_area [expr {$unit_area + [master_area $name]}]
    foreach mterm [[$db findMaster $name] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
            incr unit_inputs
        }
    }
}
set units [expr {max(1, round($spare_area_share * $cell_area / ([llength $sites] * $unit_area)))}]
set ties [expr {int(ceil(double($units * $unit_inputs) / $spare_tie_fanout))}]

# GROUPS
# The spare flops hang on the core clock, so that the tree takes them in as registers.
set spare_clock_net [port_net $spare_clock]
set tie_master [$db findMaster $spare_tie]
set spare_cells {}
set spare_gate_cells {}
set spare_area 0.0
set group 0
foreach site $sites {
    lassign $site x y
    set tie_nets {}
    for {set index 0} {$index < $ties} {incr index} {
        set tie [odb::dbInst_create $block $tie_master "${spare_prefix}_${group}_tie_$index"]
        set net [odb::dbNet_create $block "${spare_prefix}_${group}_low_$index"]
        [$tie findITerm L_LO] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend tie_nets $net
        lappend spare_gate_cells $tie
        set spare_area [expr {$spare_area + [master_area $spare_tie]}]
    }
    set input 0
    for {set unit 0} {$unit < $units} {incr unit} {
        foreach name [concat $spare_flop $spare_gates] {
            set inst [odb::dbInst_create $block [$db findMaster $name] "${spare_prefix}_${group}_${unit}_[string map {sg13g2_ {}} $name]"]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $spare_clock_net
                } elseif {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                    $iterm connect [lindex $tie_nets [expr {$input / $spare_tie_fanout}]]
                    incr input
                }
            }
            lappend spare_cells $inst
            if {$name ne $spare_flop} {
                lappend spare_gate_cells $inst
            }
            set spare_area [expr {$spare_area + [master_area $name]}]
        }
    }
    incr group
}
connect_supplies
detailed_placement
check_placement -verbose

# Later repairs must leave the spare gates as they are. The spare flops stay free, because a
# flop under dont_touch stops the tree builder.
foreach inst $spare_gate_cells {
    set_dont_touch [get_cells [$inst getName]]
}

# CHECKS
read_constraints $::env(FLOW_SDC)
check_grid
check_macros
check_constrained $build/reports/spares_check_setup.rpt

set report [open $build/reports/spares.rpt w]
puts $report [format "groups %d, %d units of %s each, %d tie cells each" [llength $sites] $units [join [concat $spare_flop $spare_gates] " "] $ties]
puts $report [format "spare area %.0f um2 of %.0f um2 standard cells (%.2f%%, target %.0f%%)" \
    $spare_area $cell_area [expr {100 * $spare_area / $cell_area}] [expr {100 * $spare_area_share}]]
close $report
puts [read_text $build/reports/spares.rpt]

save_stage 7_spares
