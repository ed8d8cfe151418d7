yosys -import

# SOURCES
# The whole top is read with the macros' wrappers as stubs. The phasor table's stub keeps a
# wire for each of its pins, so that flattening leaves the pins under the same names in both
# versions.
set work $::env(PROOF_WORK)
set directory $::env(TABLE_RTL)
set handle [open $work/boxes.sv w]
foreach module {ft_sram_256x32 ft_sram_256x48} {
    set source [open $directory/$module.sv]
    regexp {module\s+\w+\s*\([^;]*\);} [read $source] header
    close $source
    puts $handle "$header\nendmodule"
}
close $handle
set handle [open $work/models.sv w]
set source [open $directory/ft_sram_512x32.sv]
regexp {module\s+\w+\s*\([^;]*\);} [read $source] header
close $source
puts $handle $header
foreach {match direction range name} [regexp -all -inline {(input|output)\s+logic\s*(\[[^]]*\])?\s*(\w+)} $header] {
    if {$direction eq "input"} {
        puts $handle "    (* keep *) wire $range pin_$name = $name;"
    } else {
        puts $handle "    (* keep *) wire $range pin_$name;\n    assign $name = pin_$name;"
    }
}
puts $handle "endmodule"
puts $handle "module ft_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);"
puts $handle "    assign gated_clk = clk & (enable | scan_en);\nendmodule"
close $handle

set files {}
foreach file [lsort [glob $directory/*.sv]] {
    if {![regexp {/(ft_sram_\w+|ft_clock_gate)\.sv$} $file]} {
        lappend files $file
    }
}
read_verilog -sv -lib $work/boxes.sv
read_verilog -sv $work/models.sv
read_slang --no-implicit-memories --top fringe_tracker {*}$files
hierarchy -top fringe_tracker
yosys proc
flatten

# MACRO PINS
# Each lane holds one phasor macro at four lanes. Its input pins become outputs to compare
# and its read data inputs.
set pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach pin {men wen addr wdata rdata men_block scan_en bist_en bist_men bist_wen bist_addr bist_wdata} {
        set name lane${lane}_phasor_$pin
        yosys cd fringe_tracker
        yosys rename "g_lane\[$lane\].u_lane.g_phasor\[0\].u_phasor.pin_$pin" $name
        yosys cd ..
        if {$pin eq "rdata"} {
            expose -input w:$name
        } else {
            expose w:$name
            lappend pins w:$name
        }
    }
}

# CUT
# The table path starts at the host's request, the sweep's phasor address, the BIST controls
# and the core reset, and ends at the macro pins and the response to the host.
expose -input w:tbl_phasor_req w:tbl_write w:tbl_addr w:tbl_wdata w:rst_core_sync_n w:phasor_read \
    w:phasor_channel w:phasor_trial w:bist_en w:men_block w:bist_men w:bist_wen w:bist_addr w:bist_wdata
expose w:tbl_phasor_ack w:tbl_phasor_rdata
select -set cone w:tbl_phasor_ack w:tbl_phasor_rdata {*}$pins {*}[lrepeat [expr {[llength $pins] + 1}] %u] %ci*
delete @cone %n
opt -full
opt_clean -purge
check -assert
yosys rename fringe_tracker table_path
write_rtlil $work/table_path.il
write_verilog -noattr $work/table_path.v
