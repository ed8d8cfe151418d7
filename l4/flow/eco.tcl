source [file join [file dirname [info script]] common.tcl]
load_stage_corners 10_route

read_tree_constraints $::env(FLOW_SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

proc report_timing_to {file} {
    report_worst_slack -max -digits 3 > $file
    report_tns -max -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_tns -min -digits 3 >> $file
    foreach scene {slow fast} {
        report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 3 >> $file
        report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 3 >> $file
    }
}

# ROUTED TIMING
extract_corners 10_route
report_timing_to $build/reports/eco_before.rpt
puts [read_text $build/reports/eco_before.rpt]

# REPAIR
# Each round times the extracted wires, repairs limits and timing, and routes the changes again.
# New and changed nets are estimated from their global routes meanwhile. Fillers and decaps go
# first and come back after legalizing, decaps ahead of the detailed route so that the router
# sees them.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    remove_fillers
    global_route -start_incremental
    repair_design -max_wire_length $eco_max_wire_length -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    place_decaps $decap_cells DECAP_ECO${round}_
    connect_supplies
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -bridge_antennas -verbose 1
    if {$round < $eco_rounds} {
        extract_corners eco_$round
    }
}

# LIMIT ROUNDS
# The last round's detailed route is extracted before it is accepted. A net that the round
# moved or led round a macro was repaired on its global route alone; in run 20 one such net
# came out at 0.18 pF where the round had seen 0.06 pF, over the slew limit. While the
# extraction shows a pin over its slew, capacitance or fanout limit, another round repairs
# the limits on it.
proc limit_violators {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    regexp -all {VIOLATED} [read_text $file]
}
extract_corners final
set violators [limit_violators $build/reports/eco_limit_round_0.rpt]
set limit_round 0
while {$violators > 0 && $limit_round < $eco_limit_rounds} {
    incr limit_round
    puts "limit round $limit_round: $violators pins over their limits"
    remove_fillers
    global_route -start_incremental
    repair_design -max_wire_length $eco_max_wire_length -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    detailed_placement
    place_decaps $decap_cells DECAP_LIMIT${limit_round}_
    connect_supplies
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -bridge_antennas -verbose 1
    extract_corners final
    set violators [limit_violators $build/reports/eco_limit_round_$limit_round.rpt]
}
puts "limit rounds: $limit_round, pins over their limits: $violators"
if {$violators > 0} {
    error "$violators pins over their limits after $limit_round limit rounds, see $build/reports/eco_limit_round_$limit_round.rpt"
}

# ANTENNA DIODES
# The router's repair cannot mend a long wire from a port to its first cell on the top layers
# (GRT-0243 on tck in run 35's four-lane layout, on scan_in[5] in the area-recovered one). Each
# gate pin that still breaks an antenna rule gets a diode beside its cell, and the net is routed
# again.
proc antenna_violations {file} {
    check_antennas -report_file $file
    set found {}
    set net ""
    set pin ""
    foreach line [split [read_text $file] \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && [lsearch -exact $found [list $net $pin]] < 0} {
            lappend found [list $net $pin]
        }
    }
    return $found
}

set block [ord::get_db_block]
set violations [antenna_violations $build/reports/eco_antenna_before_diodes.rpt]
puts "antenna diodes: [llength $violations] gate pins over an antenna ratio"
if {[llength $violations]} {
    set diode_master [[ord::get_db] findMaster $antenna_cell]
    remove_fillers
    global_route -start_incremental
    set diode_count 0
    foreach violation $violations {
        lassign $violation net_name pin_name
        set net [$block findNet $net_name]
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$net eq "NULL" || $inst eq "NULL"} {
            error "antenna violation on $net_name at $pin_name: no such net or cell"
        }
        set diode [odb::dbInst_create $block $diode_master ANTENNA_ECO_[incr diode_count]]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "antenna diode [$diode getName] on $net_name beside $pin_name"
    }
    detailed_placement
    place_decaps $decap_cells DECAP_ANTENNA_
    connect_supplies
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -bridge_antennas -verbose 1
    extract_corners final
    set violations [antenna_violations $build/reports/eco_antenna_after_diodes.rpt]
    if {[llength $violations]} {
        error "[llength $violations] gate pins still over an antenna ratio after the diodes: $violations"
    }
}
check_antennas -report_file $build/reports/eco_antenna.rpt

filler_placement -prefix FILLER_ $fill_cells
connect_supplies
check_placement -verbose

# CHECKS
check_grid
check_macros
check_constrained $build/reports/eco_check_setup.rpt

# FINAL TIMING
# Fillers change no wire, so the extraction of the last round stands.
report_timing_to $build/reports/eco_after.rpt
report_check_types -violators > $build/reports/eco_limits.rpt
report_design_area >> $build/reports/eco_after.rpt
puts [read_text $build/reports/eco_after.rpt]

save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc
