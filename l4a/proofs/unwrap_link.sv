// Formal harness of the derivative's unwrap sequence against its unrolled copy.
module unwrap_link (
    input logic               clk,
    input logic               rst_n,
    input logic               scan_en,
    input logic               peak_ready,
    input logic               phase_ready,
    input logic signed [15:0] phase,
    input logic               winner_valid,
    input logic [4:0]         winner_trial,
    input logic [3:0]         peak_baseline,
    input logic               nofringe,
    input logic [15:0]        cfg_trial_step,
    input logic [15:0]        cfg_wavelength,
    input logic [23:0]        cfg_wavelength_recip
);

    logic [4:0] cycle = 5'd0;

    always_ff @(posedge clk) begin
        if (cycle != 5'd31)
            cycle <= cycle + 5'd1;
    end

    logic        estimate_valid;
    logic [3:0]  estimate_baseline;
    logic [23:0] estimate_value;
    logic        estimate_nofringe;
    logic        unwrap_start;
    logic        unwrap_busy;
    logic [3:0]  unwrap_step;
    logic        unwrap_gate_enable;

`ifdef INVARIANT
    // STEP COUNTER
    // From reset on, the sequence is busy exactly while its step is past IDLE, and the step
    // never passes OUTPUT. Every start therefore finds the step counter as a reset leaves it.
    unwrap_sequence dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .peak_ready           (peak_ready),
        .phase_ready          (phase_ready),
        .phase                (phase),
        .winner_valid         (winner_valid),
        .winner_trial         (winner_trial),
        .peak_baseline        (peak_baseline),
        .nofringe             (nofringe),
        .cfg_trial_step       (cfg_trial_step),
        .cfg_wavelength       (cfg_wavelength),
        .cfg_wavelength_recip (cfg_wavelength_recip),
        .estimate_valid       (estimate_valid),
        .estimate_baseline    (estimate_baseline),
        .estimate_value       (estimate_value),
        .estimate_nofringe    (estimate_nofringe),
        .unwrap_start         (unwrap_start),
        .unwrap_busy          (unwrap_busy),
        .unwrap_step          (unwrap_step),
        .unwrap_gate_enable   (unwrap_gate_enable)
    );

    always_comb begin
        if (cycle == 5'd0)
            assume (!rst_n);
        assert (unwrap_busy == (unwrap_step != 4'd0));
        assert (unwrap_step <= 4'd14);
    end
`else
    // SEQUENCE
    // A reset and a winner in cycle 0 and a start in cycle 1, the datapath registers as they
    // come. The phase and further ready flags are free after the start, while no other winner
    // comes and the other inputs hold the values of cycle 1: the host writes the configuration
    // only while IDLE is set, and a winner comes once a baseline. The drive is built in, so no
    // assumption narrows the check.
    logic signed [15:0] phase_start;
    logic [4:0]         trial_start;
    logic [3:0]         baseline_start;
    logic               nofringe_start;
    logic [15:0]        trial_step_start;
    logic [15:0]        wavelength_start;
    logic [23:0]        recip_start;

    always_ff @(posedge clk) begin
        if (cycle == 5'd0)
            trial_start <= winner_trial;
        if (cycle == 5'd1) begin
            phase_start      <= phase;
            baseline_start   <= peak_baseline;
            nofringe_start   <= nofringe;
            trial_step_start <= cfg_trial_step;
            wavelength_start <= cfg_wavelength;
            recip_start      <= cfg_wavelength_recip;
        end
    end

    logic held;

    assign held = cycle >= 5'd2;

    unwrap_sequence dut (
        .clk                  (clk),
        .rst_n                (cycle != 5'd0),
        .scan_en              (1'b0),
        .peak_ready           (cycle == 5'd1 || peak_ready),
        .phase_ready          (cycle == 5'd1 || phase_ready),
        .phase                (phase),
        .winner_valid         (cycle == 5'd0),
        .winner_trial         (winner_trial),
        .peak_baseline        (held ? baseline_start : peak_baseline),
        .nofringe             (held ? nofringe_start : nofringe),
        .cfg_trial_step       (held ? trial_step_start : cfg_trial_step),
        .cfg_wavelength       (held ? wavelength_start : cfg_wavelength),
        .cfg_wavelength_recip (held ? recip_start : cfg_wavelength_recip),
        .estimate_valid       (estimate_valid),
        .estimate_baseline    (estimate_baseline),
        .estimate_value       (estimate_value),
        .estimate_nofringe    (estimate_nofringe),
        .unwrap_start         (unwrap_start),
        .unwrap_busy          (unwrap_busy),
        .unwrap_step          (unwrap_step),
        .unwrap_gate_enable   (unwrap_gate_enable)
    );

    logic [23:0] unrolled_value;
    logic [3:0]  unrolled_baseline;
    logic        unrolled_nofringe;

    unwrap_unrolled unrolled (
        .phase                (phase_start),
        .group_trial          (trial_start),
        .cfg_trial_step       (trial_step_start),
        .cfg_wavelength       (wavelength_start),
        .cfg_wavelength_recip (recip_start),
        .peak_baseline        (baseline_start),
        .nofringe             (nofringe_start),
        .estimate_value       (unrolled_value),
        .estimate_baseline    (unrolled_baseline),
        .estimate_nofringe    (unrolled_nofringe)
    );

    always_comb begin
        if (cycle == 5'd1)
            assert (unwrap_start);
        if (cycle >= 5'd2 && cycle <= 5'd15)
            assert (!unwrap_start && !estimate_valid);
        if (cycle >= 5'd1 && cycle <= 5'd15)
            assert (unwrap_gate_enable);
        if (cycle == 5'd16) begin
            assert (estimate_valid);
            assert (estimate_value == unrolled_value);
            assert (estimate_baseline == unrolled_baseline && estimate_nofringe == unrolled_nofringe);
            assert (!unwrap_busy && unwrap_step == 4'd0);
        end
    end
`endif

endmodule
