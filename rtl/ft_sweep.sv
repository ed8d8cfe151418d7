// Sweep of a finished frame, from the buffer reads to the normalized broadcast to the lanes.
module ft_sweep #(
    parameter int LANES = 4,
    localparam int TPL = 32 / LANES,
    localparam int TRIAL_BITS = $clog2(TPL)
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // FRAME FROM THE ACCUMULATOR
    input  logic                  cfg_order,
    input  logic                  frame_start,
    input  logic                  frame_buffer,
    input  logic [2:0]            frame_exponent,

    // BUFFER READ
    output logic                  sweep_read,
    output logic [1:0]            sweep_bank,
    output logic [7:0]            sweep_row,
    output logic                  sweep_buffer,
    input  logic [8*48-1:0]       acc_rdata,

    // PHASOR ADDRESS TO THE LANES
    output logic                  phasor_read,
    output logic [5:0]            phasor_channel,
    output logic [TRIAL_BITS-1:0] phasor_trial,

    // SLOT BROADCAST TO THE LANES
    output logic                  slot_valid,
    output logic                  slot_first_channel,
    output logic                  slot_last_channel,
    output logic [TRIAL_BITS-1:0] slot_trial,
    output logic [15:0]           slot_x_i,
    output logic [15:0]           slot_x_q,

    // BASELINE RECORD TO THE ESTIMATOR
    output logic                  baseline_done,
    output logic [3:0]            done_baseline,
    output logic [2:0]            done_exponent,

    // STATUS
    output logic                  evt_sweep_start,
    output logic [2:0]            sweep_exponent,
    output logic                  idle
);

    // SLOT COUNTERS
    logic                  running;
    logic [3:0]            baseline;
    logic [5:0]            channel;
    logic [TRIAL_BITS-1:0] trial;
    logic [9:0]            position;
    logic                  buffer;
    logic [2:0]            exponent;
    logic                  last_trial;
    logic                  last_channel;
    logic                  last_slot;

    assign last_trial   = (trial == TRIAL_BITS'(TPL - 1));
    assign last_channel = (channel == 6'd63);
    assign last_slot    = last_trial && last_channel && (baseline == 4'd14);

    // A new frame starts at the earliest in the cycle after the last slot, which the
    // overrun rule in the accumulator guarantees.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running  <= 1'b0;
            baseline <= 4'd0;
            channel  <= 6'd0;
            trial    <= '0;
            position <= 10'd0;
            buffer   <= 1'b0;
            exponent <= 3'd0;
        end else if (frame_start) begin
            running  <= 1'b1;
            baseline <= 4'd0;
            channel  <= 6'd0;
            trial    <= '0;
            position <= 10'd0;
            buffer   <= frame_buffer;
            exponent <= frame_exponent;
        end else if (running) begin
            trial <= trial + TRIAL_BITS'(1);
            if (last_trial) begin
                channel <= channel + 6'd1;
                if (last_channel) begin
                    baseline <= baseline + 4'd1;
                    position <= cfg_order ? 10'(baseline) + 10'd1 : position + 10'd1;
                end else begin
                    position <= cfg_order ? position + 10'd15 : position + 10'd1;
                end
            end
            if (last_slot)
                running <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_sweep_start <= 1'b0;
            sweep_exponent  <= 3'd0;
        end else begin
            evt_sweep_start <= frame_start;
            if (frame_start)
                sweep_exponent <= frame_exponent;
        end
    end

    // SLOT PIPELINE
    // Stage 1 issues the buffer read, stage 3 the phasor address, and stage 6 meets
    // the buffer data so that the lanes see sum and phasor in the same cycle.
    logic                  valid [1:5];
    logic                  read [1:5];
    logic                  first_channel [1:5];
    logic                  final_channel [1:5];
    logic [TRIAL_BITS-1:0] slot_index [1:5];
    logic [5:0]            slot_channel [1:2];
    logic [2:0]            read_exponent [1:5];
    logic [2:0]            read_source [1:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= 5; s++)
                valid[s] <= 1'b0;
            for (int s = 1; s <= 5; s++)
                read[s] <= 1'b0;
        end else begin
            valid[1] <= running;
            read[1]  <= running && (trial == '0);
            for (int s = 2; s <= 5; s++)
                valid[s] <= valid[s-1];
            for (int s = 2; s <= 5; s++)
                read[s] <= read[s-1];
        end
    end

    logic pipeline_clk;

    ft_clock_gate u_pipeline_gate (
        .clk       (clk),
        .enable    (running || valid[1] || valid[2] || valid[3] || valid[4] || valid[5]),
        .scan_en   (scan_en),
        .gated_clk (pipeline_clk)
    );

    always_ff @(posedge pipeline_clk) begin
        first_channel[1] <= (channel == 6'd0);
        final_channel[1] <= last_channel;
        slot_index[1]    <= trial;
        slot_channel[1]  <= channel;
        read_exponent[1] <= exponent;
        read_source[1]   <= {position[1:0], buffer};
        slot_channel[2]  <= slot_channel[1];
        for (int s = 2; s <= 5; s++) begin
            first_channel[s] <= first_channel[s-1];
            final_channel[s] <= final_channel[s-1];
            slot_index[s]    <= slot_index[s-1];
            read_exponent[s] <= read_exponent[s-1];
        end
        for (int s = 2; s <= 4; s++)
            read_source[s] <= read_source[s-1];
    end

    // BUFFER READ REQUEST
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sweep_read <= 1'b0;
        else
            sweep_read <= running && (trial == '0);
    end

    always_ff @(posedge clk) begin
        sweep_bank   <= position[1:0];
        sweep_row    <= position[9:2];
        sweep_buffer <= buffer;
    end

    // PHASOR ADDRESS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phasor_read <= 1'b0;
        else
            phasor_read <= valid[2];
    end

    always_ff @(posedge clk) begin
        phasor_channel <= slot_channel[2];
        phasor_trial   <= slot_index[2];
    end

    // SUM SELECT
    logic [47:0] sum;

    always_ff @(posedge pipeline_clk) begin
        if (read[4])
            sum <= acc_rdata[read_source[4]*48 +: 48];
    end

    // NORMALIZATION
    function automatic logic [15:0] normalize(input logic [23:0] value, input logic [2:0] shift);
        logic signed [23:0] shifted;
        shifted = $signed(value) >>> shift;
        if (shifted > 24'sd32767)
            return 16'h7FFF;
        else if (shifted < -24'sd32768)
            return 16'h8000;
        else
            return shifted[15:0];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot_valid <= 1'b0;
        else
            slot_valid <= valid[5];
    end

    always_ff @(posedge pipeline_clk) begin
        slot_first_channel <= first_channel[5];
        slot_last_channel  <= final_channel[5];
        slot_trial         <= slot_index[5];
        if (read[5]) begin
            slot_x_i <= normalize(sum[23:0], read_exponent[5]);
            slot_x_q <= normalize(sum[47:24], read_exponent[5]);
        end
    end

    // BASELINE RECORD
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            baseline_done <= 1'b0;
            done_baseline <= 4'd0;
            done_exponent <= 3'd0;
        end else begin
            baseline_done <= running && last_trial && last_channel;
            if (running && last_trial && last_channel) begin
                done_baseline <= baseline;
                done_exponent <= exponent;
            end
        end
    end

    // CHECKS
    // The accumulator's overrun rule lets a frame start only after the last slot.
    assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && running && !last_slot));

    assign idle = !(running || valid[1] || valid[2] || valid[3] || valid[4] || valid[5] || slot_valid);

endmodule
