yosys -import

# SOURCES
# The clock gate passes every edge here. The harness shows that its enable is high in every
# cycle of a sequence, which is all that the registers behind it see of it.
set work $::env(PROOF_WORK)
set handle [open $work/gate_model.sv w]
puts $handle "module ft_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);"
puts $handle "    assign gated_clk = clk;\nendmodule"
close $handle

read_verilog -sv $work/gate_model.sv
read_slang --no-implicit-memories --top ft_estimator -G LANES=4 $::env(DERIVED_RTL)/ft_estimator.sv
hierarchy -top ft_estimator
yosys proc
flatten
yosys cd ft_estimator
yosys rename u_unwrap_gate.enable unwrap_gate_enable
yosys cd ..
expose w:unwrap_gate_enable
opt_expr
opt_clean
opt_dff
opt_expr -mux_undef
opt_clean

# CUT
# The sequence starts from the phase, the winner (its valid and trial), the baseline and fringe
# registers that both versions share, and the two ready flags, which become inputs. The estimator's other inputs and IDLE are left out, and the check fails if
# the sequence read any of them.
expose -input w:phase w:winner_valid w:winner_trial w:peak_baseline w:nofringe w:peak_ready w:phase_ready
expose w:unwrap_busy w:unwrap_step w:unwrap_start
delete -port w:peak_valid w:peak_key w:peak_trial w:trial16_valid w:trial16_i w:trial16_q w:baseline_done \
    w:done_baseline w:done_exponent w:cfg_fringe_threshold w:idle
opt_clean
check -assert
yosys rename ft_estimator unwrap_sequence
write_rtlil $work/sequence.il
