# READING OF A CLOCK GATE
# One clock gate (GATE_CELL, default sg13g2_slgcp_1) in front of one flop, in a netlist of its
# own, read with the cell Liberty of CHECK_LIB. For each pair of constants on the gate's enable
# (GATE) and test enable (SCE), with X for no constant, it prints the value that the timer gives
# the gate's output and whether the clock reaches the flop. Run in the sign-off timer and in the
# layout tool's, it shows how each reads the cell. The kit's state table opens the gate when
# either enable is 1.
foreach name {CHECK_LIB CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "gate_reading: $name is not set" }
}
set cell [expr {[info exists ::env(GATE_CELL)] ? $::env(GATE_CELL) : "sg13g2_slgcp_1"}]
file mkdir $::env(CHECK_OUT)
set netlist [file join $::env(CHECK_OUT) gate.v]
set channel [open $netlist w]
puts $channel "module gate_top (input clk, input gate, input sce, input d, output q);
  wire gclk;
  $cell u_gate (.GATE(gate), .SCE(sce), .CLK(clk), .GCLK(gclk));
  sg13g2_dfrbpq_1 u_flop (.D(d), .CLK(gclk), .RESET_B(1'b1), .Q(q));
endmodule"
close $channel

if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
}
read_liberty $::env(CHECK_LIB)
read_verilog $netlist
link_design gate_top
create_clock -name clk -period 10 [get_ports clk]

puts "gate reading of $cell"
foreach {enable test} {0 0 0 1 1 0 1 1 X 1 0 X} {
    foreach port {gate sce} { unset_case_analysis [get_ports $port] }
    if {$enable ne "X"} { set_case_analysis $enable [get_ports gate] }
    if {$test ne "X"} { set_case_analysis $test [get_ports sce] }
    set out [sta::pin_sim_logic_value [get_pins u_gate/GCLK]]
    set clocked [expr {[llength [get_property [get_pins u_flop/CLK] clocks]] ? "clocked" : "no clock"}]
    puts [format "  GATE %s  SCE %s  ->  GCLK %s, flop %s" $enable $test $out $clocked]
}
