// Baseline estimator with the peak over the lanes, the CORDIC phase, the unwrap and the fringe test.
module ft_estimator #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // LANE RESULTS
    input  logic [LANES-1:0]    peak_valid,
    input  logic [LANES*41-1:0] peak_key,
    input  logic [LANES*5-1:0]  peak_trial,
    input  logic                trial16_valid,
    input  logic [34:0]         trial16_i,
    input  logic [34:0]         trial16_q,

    // BASELINE RECORD FROM THE SWEEP
    input  logic                baseline_done,
    input  logic [3:0]          done_baseline,
    input  logic [2:0]          done_exponent,

    // CONFIGURATION
    input  logic [15:0]         cfg_trial_step,
    input  logic [15:0]         cfg_wavelength,
    input  logic [23:0]         cfg_wavelength_recip,
    input  logic [31:0]         cfg_fringe_threshold,

    // ESTIMATE TO THE LOOP
    output logic                estimate_valid,
    output logic [3:0]          estimate_baseline,
    output logic [23:0]         estimate_value,
    output logic                estimate_nofringe,

    output logic                idle
);

    // BASELINE RECORD
    logic [3:0] record_baseline;
    logic [2:0] record_exponent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_baseline <= 4'd0;
            record_exponent <= 3'd0;
        end else if (baseline_done) begin
            record_baseline <= done_baseline;
            record_exponent <= done_exponent;
        end
    end

    // PEAK OVER THE LANES
    // Keys carry the tie priority in their low bits and differ between trials, so a
    // plain compare picks the peak. One compare level per register stage.
    logic        tree_busy;
    logic        winner_valid;
    logic [35:0] winner_power;
    logic [4:0]  winner_trial;

    if (LANES == 4) begin : g_four_lanes
        logic        pair_valid;
        logic [40:0] pair_key [2];
        logic [4:0]  pair_trial [2];

        assign tree_busy = pair_valid || winner_valid;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pair_valid   <= 1'b0;
                winner_valid <= 1'b0;
            end else begin
                pair_valid   <= &peak_valid;
                winner_valid <= pair_valid;
            end
        end

        always_ff @(posedge clk) begin
            for (int p = 0; p < 2; p++) begin
                if (peak_key[(2*p+1)*41 +: 41] > peak_key[2*p*41 +: 41]) begin
                    pair_key[p]   <= peak_key[(2*p+1)*41 +: 41];
                    pair_trial[p] <= peak_trial[(2*p+1)*5 +: 5];
                end else begin
                    pair_key[p]   <= peak_key[2*p*41 +: 41];
                    pair_trial[p] <= peak_trial[2*p*5 +: 5];
                end
            end
            if (pair_key[1] > pair_key[0]) begin
                winner_power <= pair_key[1][40:5];
                winner_trial <= pair_trial[1];
            end else begin
                winner_power <= pair_key[0][40:5];
                winner_trial <= pair_trial[0];
            end
        end
    end else begin : g_two_lanes
        assign tree_busy = winner_valid;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                winner_valid <= 1'b0;
            else
                winner_valid <= &peak_valid;
        end

        always_ff @(posedge clk) begin
            if (peak_key[41 +: 41] > peak_key[0 +: 41]) begin
                winner_power <= peak_key[46 +: 36];
                winner_trial <= peak_trial[5 +: 5];
            end else begin
                winner_power <= peak_key[5 +: 36];
                winner_trial <= peak_trial[0 +: 5];
            end
        end
    end

    // GROUP DELAY AND FRINGE TEST
    logic               peak_ready;
    logic signed [23:0] group_delay;
    logic               nofringe;
    logic [3:0]         peak_baseline;
    logic [49:0]        scaled_power;
    logic signed [5:0]  trial_offset;

    assign scaled_power = {14'd0, winner_power} << (2 * record_exponent);
    assign trial_offset = $signed({1'b0, winner_trial}) - 6'sd16;

    always_ff @(posedge clk) begin
        if (winner_valid) begin
            group_delay   <= trial_offset * $signed({1'b0, cfg_trial_step});
            nofringe      <= scaled_power < {18'd0, cfg_fringe_threshold};
            peak_baseline <= record_baseline;
        end
    end

    // CORDIC
    function automatic logic [15:0] angle(input logic [3:0] step);
        case (step)
            4'd0:    return 16'd8192;
            4'd1:    return 16'd4836;
            4'd2:    return 16'd2555;
            4'd3:    return 16'd1297;
            4'd4:    return 16'd651;
            4'd5:    return 16'd326;
            4'd6:    return 16'd163;
            4'd7:    return 16'd81;
            4'd8:    return 16'd41;
            4'd9:    return 16'd20;
            4'd10:   return 16'd10;
            4'd11:   return 16'd5;
            4'd12:   return 16'd3;
            4'd13:   return 16'd1;
            4'd14:   return 16'd1;
            default: return 16'd0;
        endcase
    endfunction

    logic               cordic_prepare;
    logic               cordic_busy;
    logic               cordic_clk;
    logic [3:0]         cordic_step;
    logic signed [37:0] cordic_x;
    logic signed [37:0] cordic_y;
    logic [15:0]        cordic_z;
    logic [15:0]        cordic_angle;        // angle of the current step, looked up a cycle ahead
    logic               cordic_zero;
    logic signed [37:0] shifted_x;
    logic signed [37:0] shifted_y;
    logic               phase_ready;

    assign shifted_x = cordic_x >>> cordic_step;
    assign shifted_y = cordic_y >>> cordic_step;

    ft_clock_gate u_cordic_gate (
        .clk       (clk),
        .enable    (trial16_valid || cordic_prepare || cordic_busy),
        .scan_en   (scan_en),
        .gated_clk (cordic_clk)
    );

    // The sums are registered first and turned into the right half-plane in a
    // second cycle, so the lane's output never feeds the 38-bit negation directly.
    always_ff @(posedge cordic_clk) begin
        if (trial16_valid) begin
            cordic_x <= 38'($signed(trial16_i));
            cordic_y <= 38'($signed(trial16_q));
        end else if (cordic_prepare) begin
            cordic_zero  <= (cordic_x == 38'sd0) && (cordic_y == 38'sd0);
            cordic_angle <= angle(4'd0);
            if (cordic_x[37]) begin
                cordic_x <= -cordic_x;
                cordic_y <= -cordic_y;
                cordic_z <= 16'h8000;
            end else begin
                cordic_z <= 16'h0000;
            end
        end else if (cordic_busy) begin
            cordic_angle <= angle(cordic_step + 4'd1);
            if (!cordic_y[37]) begin
                cordic_x <= cordic_x + shifted_y;
                cordic_y <= cordic_y - shifted_x;
                cordic_z <= cordic_z + cordic_angle;
            end else begin
                cordic_x <= cordic_x - shifted_y;
                cordic_y <= cordic_y + shifted_x;
                cordic_z <= cordic_z - cordic_angle;
            end
        end
    end

    // UNWRAP START
    logic unwrap_start;

    assign unwrap_start = peak_ready && phase_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_prepare <= 1'b0;
            cordic_busy    <= 1'b0;
            cordic_step    <= 4'd0;
            phase_ready    <= 1'b0;
            peak_ready     <= 1'b0;
        end else begin
            cordic_prepare <= trial16_valid;
            if (cordic_prepare) begin
                cordic_busy <= 1'b1;
                cordic_step <= 4'd0;
            end else if (cordic_busy) begin
                cordic_step <= cordic_step + 4'd1;
                if (cordic_step == 4'd15)
                    cordic_busy <= 1'b0;
            end
            if (cordic_busy && (cordic_step == 4'd15))
                phase_ready <= 1'b1;
            else if (unwrap_start)
                phase_ready <= 1'b0;
            if (winner_valid)
                peak_ready <= 1'b1;
            else if (unwrap_start)
                peak_ready <= 1'b0;
        end
    end

    // UNWRAP PIPELINE
    logic unwrap1;
    logic unwrap2;
    logic unwrap3;
    logic unwrap4;
    logic unwrap5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unwrap1        <= 1'b0;
            unwrap2        <= 1'b0;
            unwrap3        <= 1'b0;
            unwrap4        <= 1'b0;
            unwrap5        <= 1'b0;
            estimate_valid <= 1'b0;
        end else begin
            unwrap1        <= unwrap_start;
            unwrap2        <= unwrap1;
            unwrap3        <= unwrap2;
            unwrap4        <= unwrap3;
            unwrap5        <= unwrap4;
            estimate_valid <= unwrap5;
        end
    end

    logic               unwrap_clk;
    logic signed [15:0] phase;
    logic signed [32:0] phase_product;
    logic signed [23:0] group_delay1;
    logic signed [16:0] phase_delay2;
    logic signed [23:0] difference2;
    logic signed [16:0] phase_delay3;
    logic signed [36:0] whole_low3;
    logic signed [36:0] whole_high3;
    logic signed [49:0] whole_sum;
    logic signed [16:0] phase_delay4;
    logic signed [23:0] wavelengths4;
    logic signed [16:0] phase_delay5;
    logic signed [32:0] opd_low5;
    logic signed [32:0] opd_high5;
    logic signed [41:0] opd_sum;
    logic               nofringe_pipe [1:5];
    logic [3:0]         baseline_pipe [1:5];

    assign phase = cordic_zero ? 16'sd0 : $signed(cordic_z);

    ft_clock_gate u_unwrap_gate (
        .clk       (clk),
        .enable    (unwrap_start || unwrap1 || unwrap2 || unwrap3 || unwrap4 || unwrap5),
        .scan_en   (scan_en),
        .gated_clk (unwrap_clk)
    );

    assign whole_sum = (50'(whole_high3) <<< 12) + 50'(whole_low3) + 50'sd8388608;
    assign opd_sum   = (42'(opd_high5) <<< 8) + 42'(opd_low5) + 42'(phase_delay5);

    always_ff @(posedge unwrap_clk) begin
        // phase delay
        phase_product    <= phase * $signed({1'b0, cfg_wavelength});
        group_delay1     <= group_delay;
        nofringe_pipe[1] <= nofringe;
        baseline_pipe[1] <= peak_baseline;

        // difference to the group delay
        phase_delay2 <= phase_product[32:16];
        difference2  <= group_delay1 - 24'($signed(phase_product[32:16]));

        // whole wavelengths, reciprocal in two halves
        phase_delay3 <= phase_delay2;
        whole_low3   <= difference2 * $signed({1'b0, cfg_wavelength_recip[11:0]});
        whole_high3  <= difference2 * $signed({1'b0, cfg_wavelength_recip[23:12]});

        phase_delay4 <= phase_delay3;
        wavelengths4 <= whole_sum[47:24];

        // fine OPD, wavelength in two halves
        phase_delay5 <= phase_delay4;
        opd_low5     <= wavelengths4 * $signed({1'b0, cfg_wavelength[7:0]});
        opd_high5    <= wavelengths4 * $signed({1'b0, cfg_wavelength[15:8]});

        for (int s = 2; s <= 5; s++) begin
            nofringe_pipe[s] <= nofringe_pipe[s-1];
            baseline_pipe[s] <= baseline_pipe[s-1];
        end
    end

    // OUTPUT
    always_ff @(posedge unwrap_clk) begin
        if (unwrap5) begin
            estimate_baseline <= baseline_pipe[5];
            estimate_nofringe <= nofringe_pipe[5];
            if (opd_sum > 42'sd8388607)
                estimate_value <= 24'h7FFFFF;
            else if (opd_sum < -42'sd8388608)
                estimate_value <= 24'h800000;
            else
                estimate_value <= opd_sum[23:0];
        end
    end

    assign idle = !(tree_busy || peak_ready || cordic_prepare || cordic_busy || phase_ready || unwrap1 || unwrap2 || unwrap3 || unwrap4 || unwrap5 || estimate_valid);

endmodule
