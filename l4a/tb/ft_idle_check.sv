// Fails the run when an estimate arrives after IDLE has been set with RUN cleared.
module ft_idle_check (
    input logic       clk,
    input logic       run,
    input logic       idle,
    input logic       estimate_valid,
    input logic [3:0] estimate_baseline
);

    bit stopped = 1'b0;

    // Blocking on purpose, so that an estimate in the cycle IDLE rises is caught too.
    always @(posedge clk) begin
        if (run === 1'b1)
            stopped = 1'b0;
        else if (idle === 1'b1)
            stopped = 1'b1;
        if (stopped && estimate_valid === 1'b1) begin
            $display("BENCH FAIL: an estimate of baseline %0d came after IDLE was set", estimate_baseline);
            $fatal(1, "estimate after IDLE");
        end
    end

endmodule

bind fringe_tracker ft_idle_check u_idle_check (
    .clk               (clk_core),
    .run               (cfg_run),
    .idle              (host_idle),
    .estimate_valid    (estimate_valid),
    .estimate_baseline (estimate_baseline)
);
