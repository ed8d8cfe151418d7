// Correlator stream input with the word order check and the dump and frame tags.
module ft_stream_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // CORRELATOR STREAM
    input  logic [31:0] s_axis_tdata,
    input  logic [10:0] s_axis_tuser,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    // CONFIGURATION AND BIST
    input  logic        cfg_run,
    input  logic        cfg_order,
    input  logic [6:0]  cfg_dumps_per_frame,
    input  logic        bist_starting,
    input  logic        bist_busy,
    input  logic        bist_done,

    // WORD TO THE ACCUMULATOR
    output logic        word_valid,
    output logic [31:0] word_data,
    output logic [1:0]  word_bank,
    output logic [7:0]  word_row,
    output logic        word_first_dump,
    output logic        word_last_dump,
    output logic        word_frame_end,

    // STATUS
    output logic        evt_order_error,
    output logic        idle
);

    // INPUT REGISTERS
    logic        ready;
    logic        input_valid;
    logic [31:0] input_data;
    logic [10:0] input_user;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready       <= 1'b0;
            input_valid <= 1'b0;
        end else begin
            ready       <= !(bist_busy || bist_starting);
            input_valid <= s_axis_tvalid && ready;
        end
    end

    always_ff @(posedge clk) begin
        input_data <= s_axis_tdata;
        input_user <= s_axis_tuser;
    end

    assign s_axis_tready = ready;

    // EXPECTED POSITION
    logic       resync;
    logic [9:0] position;
    logic [3:0] expected_baseline;
    logic [5:0] expected_channel;
    logic [6:0] dump;
    logic       last_position;
    logic       last_dump;
    logic       dump_end;
    logic       order_match;

    assign last_position = (position == 10'd959);
    assign last_dump     = (dump == cfg_dumps_per_frame - 7'd1);
    assign dump_end      = input_user[10];
    assign order_match   = (input_user == {last_position, expected_baseline, expected_channel});

    // WORD OUTCOME
    logic checked;
    logic accept;
    logic order_error;
    logic restart;

    assign checked     = input_valid && cfg_run && !resync && !bist_done;
    assign accept      = checked && order_match;
    assign order_error = checked && !order_match;

    // A dump end ends a resynchronization, and an order error on a word that carries
    // dump_end counts as its own resynchronization, so the next word is position 0.
    // RUN low holds the resynchronization whether or not words arrive, so a RUN toggle
    // on an idle stream still discards the frame in progress.
    assign restart = input_valid && cfg_run && !bist_done && dump_end && (resync || !order_match);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync            <= 1'b1;
            position          <= 10'd0;
            expected_baseline <= 4'd0;
            expected_channel  <= 6'd0;
            dump              <= 7'd0;
        end else if (bist_done || !cfg_run) begin
            resync <= 1'b1;
        end else if (restart) begin
            resync            <= 1'b0;
            position          <= 10'd0;
            expected_baseline <= 4'd0;
            expected_channel  <= 6'd0;
            dump              <= 7'd0;
        end else if (order_error) begin
            resync <= 1'b1;
        end else if (accept) begin
            if (last_position) begin
                position          <= 10'd0;
                expected_baseline <= 4'd0;
                expected_channel  <= 6'd0;
                dump              <= last_dump ? 7'd0 : dump + 7'd1;
            end else begin
                position <= position + 10'd1;
                if (cfg_order) begin
                    if (expected_baseline == 4'd14) begin
                        expected_baseline <= 4'd0;
                        expected_channel  <= expected_channel + 6'd1;
                    end else begin
                        expected_baseline <= expected_baseline + 4'd1;
                    end
                end else begin
                    if (expected_channel == 6'd63)
                        expected_baseline <= expected_baseline + 4'd1;
                    expected_channel <= expected_channel + 6'd1;
                end
            end
        end
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid      <= 1'b0;
            evt_order_error <= 1'b0;
        end else begin
            word_valid      <= accept;
            evt_order_error <= order_error;
        end
    end

    logic word_clk;

    ft_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_data       <= input_data;
        word_bank       <= position[1:0];
        word_row        <= position[9:2];
        word_first_dump <= (dump == 7'd0);
        word_last_dump  <= last_dump;
        word_frame_end  <= last_dump && last_position;
    end

    assign idle = !word_valid;

endmodule
