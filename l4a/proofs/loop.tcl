yosys -import

# SOURCES
# The loop table's macro is cut out, and its read data become inputs of the same name on both
# sides. The clock gates are modelled as gates, so that both sides clock alike.
set work $::env(PROOF_WORK)
set source [open $::env(RELEASED_RTL)/ft_sram_256x32.sv]
set text [read $source]
close $source
regexp {module\s+\w+\s*(#\s*\([^;]*?\))?\s*\([^;]*\);} $text header
set handle [open $work/sram_stub.sv w]
puts $handle "$header\nendmodule"
close $handle
set handle [open $work/gate_model.sv w]
puts $handle "module ft_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);"
puts $handle "    assign gated_clk = clk & (enable | scan_en);\nendmodule"
close $handle

foreach {version directory} [list gold $::env(RELEASED_RTL) gate $::env(DERIVED_RTL)] {
    read_verilog -sv -lib $work/sram_stub.sv
    read_verilog -sv $work/gate_model.sv
    read_slang --top ft_loop $directory/ft_loop.sv
    hierarchy -top ft_loop
    flatten
    yosys delete t:ft_sram_256x32
    yosys setundef -undriven -expose
    yosys rename ft_loop $version
    design -stash $version
}
design -copy-from gold gold
design -copy-from gate gate
yosys proc
yosys memory
yosys async2sync
yosys opt_clean

# PROOF
# Registers and ports are paired by name, and each pair is proven equal by induction.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
