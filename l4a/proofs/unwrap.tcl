yosys -import

# RELEASED UNWRAP
# The released estimator is cut at the registers that the sequence starts from (the phase, the
# winning trial, the baseline and the fringe flag) and the cone of the estimate is kept. Its
# pipeline registers are then made transparent, since the configuration holds during an unwrap.
set work $::env(PROOF_WORK)
set handle [open $work/gate_stub.sv w]
puts $handle "module ft_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);\nendmodule"
close $handle

read_verilog -sv -lib $work/gate_stub.sv
read_slang --no-implicit-memories --top ft_estimator -G LANES=4 $::env(RELEASED_RTL)/ft_estimator.sv
hierarchy -top ft_estimator
yosys proc
opt_expr
opt_clean
opt_dff
opt_expr -mux_undef
opt_clean

# Both versions load their winner's trial on winner_valid, the released one as its group delay.
select -assert-count 1 w:group_delay %ci1 t:\$dffe %i w:winner_valid %co1:+\$dffe\[EN\] %i w:winner_trial %co*:-\$dffe\[EN,CLK\] %i

expose -input w:phase w:winner_trial w:peak_baseline w:nofringe
select -set cone w:estimate_value w:estimate_baseline w:estimate_nofringe %u %u %ci*:-\$dff\[CLK\]:-\$dffe\[CLK,EN\]
delete @cone %n
opt_clean
yosys cd ft_estimator
yosys rename winner_trial group_trial
yosys cd ..
yosys rename ft_estimator released_unwrap
write_json $work/registered.json

techmap -map $::env(PROOF_DIR)/transparent.v -map $::env(PROOF_DIR)/transparent_enable.v t:\$dff t:\$dffe
opt_clean
select -assert-none t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$sdff t:\$dlatch %u %u %u %u %u
check -assert
write_verilog -noattr $work/released_unwrap.v
design -stash released

# UNROLLED COPY
read_slang $::env(UNROLLED)
hierarchy -top unwrap_unrolled
yosys proc
opt_expr
opt_clean
check -assert
design -stash unrolled

design -copy-from released released_unwrap
design -copy-from unrolled unwrap_unrolled
write_json $work/arithmetic.json

# The checker's candidate holds gates only.
design -load unrolled
techmap
opt_clean
write_verilog -noattr -noexpr $work/unrolled_gates.v
