array set option $argv
set out $option(out)
file mkdir $out/reports

# LIBRARIES
# Slow corner, the cells first, since the first library sets the units; the macros come last.
foreach lib $option(libs) {
    read_liberty $lib
}
read_lef -tech [lindex $option(lefs) 0]
foreach lef [lrange $option(lefs) 1 end] {
    read_lef $lef
}
set_thread_count $option(threads)

# CELLS
# Delay cells are for hold repair in layout and the scan flops come in by the scan step, so
# synthesis maps to plain flops. The kit's platform also bars dfrbp_2, lgcp_1 and sighold.
set_dont_use {
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Registers keep their names and stay even where they are constant or equal to others, so that
# the register-level checks against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1

# DESIGN
read_rtl -top $option(top) -parameter LANES=$option(lanes) {*}$option(files)
read_sdc -read_dir /opt/signoff $option(sdc)

# The clock gates of the RTL stay, also one that is always open.
set rtl_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $rtl_gates
puts "clock gates in the RTL: [llength $rtl_gates]"
synthesize -stages $out/stages
write_hints $out/hints

# REPORTS
report_results > $out/reports/results.rpt
report_cell_usage > $out/reports/cell_usage.rpt
report_checks -path_count 10 > $out/reports/checks.rpt

set total 0
set kinds [dict create buffer 0 inverter 0 tie 0 register 0 clock_gate 0 macro 0]
foreach cell [get_cells *] {
    incr total
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr kinds macro
    } elseif {[get_property $cell is_buffer]} {
        dict incr kinds buffer
    } elseif {[get_property $cell is_inverter]} {
        dict incr kinds inverter
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr kinds tie
    } elseif {[string match *gcp* $master]} {
        dict incr kinds clock_gate
    } elseif {[regexp {^sg13g2_s?df} $master]} {
        dict incr kinds register
    }
}
set logic [expr {$total - [dict get $kinds buffer] - [dict get $kinds tie]}]
set counts [open $out/reports/cell_count.rpt w]
puts $counts "lanes $option(lanes)"
puts $counts "logic_cells $logic"
puts $counts "total_cells $total"
dict for {kind count} $kinds {
    puts $counts "${kind}s $count"
}
close $counts

write_netlist $out/$option(top).v
