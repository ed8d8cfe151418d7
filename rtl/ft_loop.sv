// Telescope loop with prediction, projection, Kalman update and the correction queue.
module ft_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // ESTIMATE PER BASELINE
    input  logic        estimate_valid,
    input  logic [3:0]  estimate_baseline,
    input  logic [23:0] estimate_value,
    input  logic        estimate_nofringe,

    // TABLE ACCESS
    input  logic        tbl_loop_req,
    input  logic        tbl_write,
    input  logic [7:0]  tbl_addr,
    input  logic [31:0] tbl_wdata,
    output logic        tbl_loop_ack,
    output logic [31:0] tbl_loop_rdata,

    // CORRECTION STREAM
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,

    // STATUS
    output logic        evt_frame_done,
    output logic [14:0] frame_nofringe,
    output logic        evt_out_overrun,

    // BIST
    input  logic        bist_en,
    input  logic        men_block,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_wdata,
    output logic [31:0] loop_rdata,

    output logic        idle
);

    // TABLE WORDS
    localparam logic [7:0] WORD_KP    = 8'h60;
    localparam logic [7:0] WORD_KR    = 8'h68;
    localparam logic [7:0] WORD_P     = 8'h70;
    localparam logic [7:0] WORD_R     = 8'h78;
    localparam logic [7:0] WORD_VALUE = 8'h80;

    // SATURATION
    function automatic logic [23:0] saturate24(input logic signed [47:0] value);
        if (value > 48'sd8388607)
            return 24'h7FFFFF;
        else if (value < -48'sd8388608)
            return 24'h800000;
        else
            return value[23:0];
    endfunction

    function automatic logic [31:0] saturate32(input logic signed [47:0] value);
        if (value > 48'sd2147483647)
            return 32'h7FFFFFFF;
        else if (value < -48'sd2147483648)
            return 32'h80000000;
        else
            return value[31:0];
    endfunction

    // BASELINE TELESCOPES
    function automatic logic [5:0] telescopes(input logic [3:0] baseline);
        case (baseline)
            4'd0:    return {3'd0, 3'd1};
            4'd1:    return {3'd0, 3'd2};
            4'd2:    return {3'd0, 3'd3};
            4'd3:    return {3'd0, 3'd4};
            4'd4:    return {3'd0, 3'd5};
            4'd5:    return {3'd1, 3'd2};
            4'd6:    return {3'd1, 3'd3};
            4'd7:    return {3'd1, 3'd4};
            4'd8:    return {3'd1, 3'd5};
            4'd9:    return {3'd2, 3'd3};
            4'd10:   return {3'd2, 3'd4};
            4'd11:   return {3'd2, 3'd5};
            4'd12:   return {3'd3, 3'd4};
            4'd13:   return {3'd3, 3'd5};
            default: return {3'd4, 3'd5};
        endcase
    endfunction

    // ESTIMATE HOLDING REGISTER
    logic        pending;
    logic [3:0]  held_baseline;
    logic [23:0] held_value;
    logic        held_nofringe;

    // SEQUENCER
    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_PREDICT,
        STATE_BASELINE,
        STATE_KALMAN
    } loop_state_t;

    loop_state_t   state;
    logic [3:0]  step;
    logic [2:0]  telescope;
    logic        job_start;
    logic        commit;

    assign job_start = (state == STATE_IDLE) && pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending       <= 1'b0;
            held_baseline <= 4'd0;
            held_value    <= 24'd0;
            held_nofringe <= 1'b0;
        end else if (estimate_valid) begin
            pending       <= 1'b1;
            held_baseline <= estimate_baseline;
            held_value    <= estimate_value;
            held_nofringe <= estimate_nofringe;
        end else if (job_start) begin
            pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= STATE_IDLE;
            step      <= 4'd0;
            telescope <= 3'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    step      <= 4'd0;
                    telescope <= 3'd0;
                    if (pending)
                        state <= (held_baseline == 4'd0) ? STATE_PREDICT : STATE_BASELINE;
                end
                STATE_PREDICT: begin
                    step <= step + 4'd1;
                    if (step == 4'd14) begin
                        step  <= 4'd0;
                        state <= STATE_BASELINE;
                    end
                end
                STATE_BASELINE: begin
                    step <= step + 4'd1;
                    if (step == 4'd11) begin
                        step  <= 4'd0;
                        state <= (held_baseline == 4'd14) ? STATE_KALMAN : STATE_IDLE;
                    end
                end
                default: begin
                    step <= step + 4'd1;
                    if (step == 4'd8) begin
                        step      <= 4'd0;
                        telescope <= telescope + 3'd1;
                        if (telescope == 3'd5)
                            state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    assign commit = (state == STATE_KALMAN) && (step == 4'd8) && (telescope == 3'd5);

    // DATAPATH REGISTERS
    logic [31:0]        table_rdata;
    logic signed [31:0] predicted [6];
    logic signed [43:0] projection [6];
    logic signed [31:0] position_hold;
    logic signed [23:0] baseline_value;
    logic signed [23:0] measurement;
    logic signed [31:0] multiplicand;         // baseline value or innovation
    logic signed [31:0] rate_hold;
    logic signed [33:0] rounded;
    logic signed [31:0] state_new;
    logic [23:0]        correction [6];
    logic signed [47:0] product;

    // STEP DECODE
    logic        step_read;
    logic        step_write;
    logic [7:0]  step_address;
    logic [31:0] step_wdata;
    logic        position_capture;
    logic        predict_update;
    logic [2:0]  predict_index;
    logic        value_load;
    logic        multiply;
    logic        projection_update;
    logic [2:0]  projection_index;
    logic        measurement_load;
    logic        error_load;
    logic        rate_capture;
    logic        rounded_load;
    logic        position_load;
    logic        rate_load;
    logic        correction_load;

    always_comb begin
        step_read         = 1'b0;
        step_write        = 1'b0;
        step_address      = 8'd0;
        step_wdata        = 32'd0;
        position_capture  = 1'b0;
        predict_update    = 1'b0;
        predict_index     = 3'd0;
        value_load        = 1'b0;
        multiply          = 1'b0;
        projection_update = 1'b0;
        projection_index  = 3'd0;
        measurement_load  = 1'b0;
        error_load        = 1'b0;
        rate_capture      = 1'b0;
        rounded_load      = 1'b0;
        position_load     = 1'b0;
        rate_load         = 1'b0;
        correction_load   = 1'b0;
        case (state)
            // p[t] and r[t] alternate, pp[t] = sat32(p + r) three steps after each read
            STATE_PREDICT: begin
                step_read        = (step <= 4'd11);
                step_address     = (step[0] ? WORD_R : WORD_P) + 8'(step[3:1]);
                position_capture = (step >= 4'd3) && step[0];
                predict_update   = (step >= 4'd4) && !step[0];
                predict_index    = 3'(step[3:1] - 3'd2);
            end
            // value, six coefficient reads, value write, products three steps behind
            STATE_BASELINE: begin
                value_load        = (step == 4'd0);
                step_read         = (step >= 4'd1) && (step <= 4'd6);
                step_write        = (step == 4'd7);
                step_address      = step_write ? WORD_VALUE + 8'(held_baseline) : {1'b0, 3'(step - 4'd1), held_baseline};
                step_wdata        = {7'd0, held_nofringe, baseline_value};
                multiply          = (step >= 4'd4) && (step <= 4'd9);
                projection_update = (step >= 4'd6);
                projection_index  = 3'(step - 4'd6);
            end
            // Kp, Kr and r reads, two products, then p and r written back
            STATE_KALMAN: begin
                measurement_load = (step == 4'd0);
                error_load       = (step == 4'd1);
                step_read        = (step <= 4'd2);
                multiply         = (step == 4'd3) || (step == 4'd4);
                rate_capture     = (step == 4'd5);
                rounded_load     = (step == 4'd5) || (step == 4'd6);
                position_load    = (step == 4'd6);
                rate_load        = (step == 4'd7);
                correction_load  = (step == 4'd7);
                step_write       = (step == 4'd7) || (step == 4'd8);
                step_wdata       = state_new;
                case (step)
                    4'd0:    step_address = WORD_KP + 8'(telescope);
                    4'd1:    step_address = WORD_KR + 8'(telescope);
                    4'd7:    step_address = WORD_P + 8'(telescope);
                    default: step_address = WORD_R + 8'(telescope);
                endcase
            end
            default: begin
            end
        endcase
    end

    // TABLE MACRO INPUT REGISTERS
    logic        macro_men;
    logic        macro_wen;
    logic [7:0]  macro_addr;
    logic [31:0] macro_wdata;
    logic        host_access;

    assign host_access = tbl_loop_req && (state == STATE_IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_men <= 1'b0;
            macro_wen <= 1'b0;
        end else begin
            macro_men <= step_read || step_write || host_access;
            macro_wen <= step_write || (host_access && tbl_write);
        end
    end

    always_ff @(posedge clk) begin
        if (step_read || step_write) begin
            macro_addr  <= step_address;
            macro_wdata <= step_wdata;
        end else if (host_access) begin
            macro_addr  <= tbl_addr;
            macro_wdata <= tbl_wdata;
        end
    end

    ft_sram_256x32 u_table (
        .clk        (clk),
        .scan_en    (scan_en),
        .men_block  (men_block),
        .men        (macro_men),
        .wen        (macro_wen),
        .addr       (macro_addr),
        .wdata      (macro_wdata),
        .rdata      (table_rdata),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    assign loop_rdata = table_rdata;

    // HOST RESPONSE
    logic host_pending [1:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= 3; s++)
                host_pending[s] <= 1'b0;
            tbl_loop_ack   <= 1'b0;
            tbl_loop_rdata <= 32'd0;
        end else begin
            host_pending[1] <= host_access;
            host_pending[2] <= host_pending[1];
            host_pending[3] <= host_pending[2];
            tbl_loop_ack    <= host_pending[3];
            tbl_loop_rdata  <= host_pending[3] ? table_rdata : 32'd0;
        end
    end

    // PREDICTION
    logic predict_clk;

    ft_clock_gate u_predict_gate (
        .clk       (clk),
        .enable    (position_capture || predict_update),
        .scan_en   (scan_en),
        .gated_clk (predict_clk)
    );

    always_ff @(posedge predict_clk) begin
        if (position_capture)
            position_hold <= $signed(table_rdata);
        for (int t = 0; t < 6; t++) begin
            if (predict_update && (predict_index == 3'(t)))
                predicted[t] <= $signed(saturate32(48'(position_hold) + 48'($signed(table_rdata))));
        end
    end

    // TELESCOPE SELECT
    logic signed [31:0] telescope_predicted;
    logic signed [43:0] telescope_projection;

    always_comb begin
        case (telescope)
            3'd0: begin
                telescope_predicted  = predicted[0];
                telescope_projection = projection[0];
            end
            3'd1: begin
                telescope_predicted  = predicted[1];
                telescope_projection = projection[1];
            end
            3'd2: begin
                telescope_predicted  = predicted[2];
                telescope_projection = projection[2];
            end
            3'd3: begin
                telescope_predicted  = predicted[3];
                telescope_projection = projection[3];
            end
            3'd4: begin
                telescope_predicted  = predicted[4];
                telescope_projection = projection[4];
            end
            default: begin
                telescope_predicted  = predicted[5];
                telescope_projection = projection[5];
            end
        endcase
    end

    // BASELINE VALUE
    // A baseline without a fringe enters the predicted OPD, which leaves the estimate unchanged.
    logic [5:0]         pair;
    logic signed [23:0] predicted_first;
    logic signed [23:0] predicted_second;
    logic signed [47:0] predicted_difference;
    logic [14:0]        nofringe_bits;

    assign pair = telescopes(held_baseline);

    always_comb begin
        predicted_first  = predicted[5][31:8];
        predicted_second = predicted[5][31:8];
        for (int t = 0; t < 5; t++) begin
            if (pair[5:3] == 3'(t))
                predicted_first = predicted[t][31:8];
            if (pair[2:0] == 3'(t))
                predicted_second = predicted[t][31:8];
        end
    end

    assign predicted_difference = 48'(predicted_second) - 48'(predicted_first);

    logic signed [23:0] value_next;

    assign value_next = held_nofringe ? $signed(saturate24(predicted_difference)) : $signed(held_value);

    always_ff @(posedge clk) begin
        if (value_load)
            baseline_value <= value_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            nofringe_bits <= 15'd0;
        else if (value_load)
            nofringe_bits[held_baseline] <= held_nofringe;
    end

    // SHARED MULTIPLIER
    // A 16x32 product in two stages, two 16x16 partial products and then their sum. The
    // gain products take their rounding constant in that sum, which saves an adder.
    logic               multiply_clk;
    logic               multiply_stage;
    logic               multiply_round;
    logic signed [15:0] factor;
    logic signed [31:0] partial_high;
    logic signed [32:0] partial_low;

    assign factor = $signed(table_rdata[15:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_stage <= 1'b0;
            multiply_round <= 1'b0;
        end else begin
            multiply_stage <= multiply;
            multiply_round <= multiply && (state == STATE_KALMAN);
        end
    end

    ft_clock_gate u_multiply_gate (
        .clk       (clk),
        .enable    (multiply || multiply_stage),
        .scan_en   (scan_en),
        .gated_clk (multiply_clk)
    );

    always_ff @(posedge multiply_clk) begin
        partial_high <= factor * $signed(multiplicand[31:16]);
        partial_low  <= factor * $signed({1'b0, multiplicand[15:0]});
        product      <= (48'(partial_high) <<< 16) + 48'(partial_low) + (multiply_round ? 48'sd16384 : 48'sd0);
    end

    // PROJECTION
    logic projection_clk;

    ft_clock_gate u_projection_gate (
        .clk       (clk),
        .enable    (projection_update),
        .scan_en   (scan_en),
        .gated_clk (projection_clk)
    );

    always_ff @(posedge projection_clk) begin
        for (int t = 0; t < 6; t++) begin
            if (projection_index == 3'(t)) begin
                if (held_baseline == 4'd0)
                    projection[t] <= product[43:0];
                else
                    projection[t] <= projection[t] + product[43:0];
            end
        end
    end

    // KALMAN UPDATE
    logic               kalman_clk;
    logic signed [44:0] projection_rounded;
    logic signed [47:0] innovation;
    logic signed [31:0] update_base;

    assign projection_rounded = (45'(telescope_projection) + 45'sd8192) >>> 14;
    assign innovation         = (48'(measurement) <<< 8) - 48'(telescope_predicted);
    assign update_base        = position_load ? telescope_predicted : rate_hold;

    ft_clock_gate u_kalman_gate (
        .clk       (clk),
        .enable    (state == STATE_KALMAN),
        .scan_en   (scan_en),
        .gated_clk (kalman_clk)
    );

    // operand of the shared multiplier
    always_ff @(posedge clk) begin
        if (value_load)
            multiplicand <= 32'(value_next);
        else if (error_load)
            multiplicand <= $signed(saturate32(innovation));
    end

    always_ff @(posedge kalman_clk) begin
        if (measurement_load)
            measurement <= $signed(saturate24(48'(projection_rounded)));
        if (rate_capture)
            rate_hold <= $signed(table_rdata);
        if (rounded_load)
            rounded <= 34'($signed(product[47:15]));
        if (position_load || rate_load)
            state_new <= $signed(saturate32(48'(update_base) + 48'(rounded)));
    end

    // CORRECTIONS
    logic        staging_clk;
    logic signed [47:0] negated;

    assign negated = -48'($signed(state_new[31:8]));

    ft_clock_gate u_staging_gate (
        .clk       (clk),
        .enable    (correction_load),
        .scan_en   (scan_en),
        .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        for (int t = 0; t < 6; t++) begin
            if (telescope == 3'(t))
                correction[t] <= saturate24(negated);
        end
    end

    // OUTPUT QUEUE
    // One packet on the port and one waiting. A commit into a full queue replaces the
    // waiting packet, and the port packet is never touched before its last beat.
    logic        port_valid;
    logic [2:0]  port_beat;
    logic        port_last;
    logic [23:0] port_data [6];
    logic        waiting_valid;
    logic [23:0] waiting_data [6];
    logic        beat_done;
    logic        port_done;
    logic        port_free;
    logic        port_load;
    logic        port_from_waiting;
    logic        port_shift;
    logic        waiting_load;

    assign beat_done         = port_valid && m_axis_tready;
    assign port_done         = beat_done && port_last;
    assign port_free         = !port_valid || port_done;
    assign port_from_waiting = port_done && waiting_valid;
    assign port_load         = (commit && port_free) || port_from_waiting;
    assign port_shift        = beat_done && !port_last;
    assign waiting_load      = commit && !(port_free && !waiting_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid      <= 1'b0;
            port_beat       <= 3'd0;
            port_last       <= 1'b0;
            waiting_valid   <= 1'b0;
            evt_out_overrun <= 1'b0;
            evt_frame_done  <= 1'b0;
            frame_nofringe  <= 15'd0;
        end else begin
            if (port_load) begin
                port_valid <= 1'b1;
                port_beat  <= 3'd0;
                port_last  <= 1'b0;
            end else if (port_done) begin
                port_valid <= 1'b0;
            end else if (port_shift) begin
                port_beat <= port_beat + 3'd1;
                port_last <= (port_beat == 3'd4);
            end
            if (waiting_load)
                waiting_valid <= 1'b1;
            else if (port_from_waiting)
                waiting_valid <= 1'b0;
            evt_out_overrun <= commit && waiting_valid && !port_done;
            evt_frame_done  <= commit;
            if (commit)
                frame_nofringe <= nofringe_bits;
        end
    end

    logic port_clk;
    logic waiting_clk;

    ft_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (port_load || port_shift),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    ft_clock_gate u_waiting_gate (
        .clk       (clk),
        .enable    (waiting_load),
        .scan_en   (scan_en),
        .gated_clk (waiting_clk)
    );

    // Reset, so the data lines of the port are defined from the start.
    always_ff @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int t = 0; t < 6; t++)
                port_data[t] <= 24'd0;
        end else if (port_load) begin
            for (int t = 0; t < 6; t++)
                port_data[t] <= port_from_waiting ? waiting_data[t] : correction[t];
        end else begin
            for (int t = 0; t < 5; t++)
                port_data[t] <= port_data[t+1];
        end
    end

    always_ff @(posedge waiting_clk) begin
        for (int t = 0; t < 6; t++)
            waiting_data[t] <= correction[t];
    end

    assign m_axis_tdata  = {5'd0, port_beat, port_data[0]};
    assign m_axis_tvalid = port_valid;
    assign m_axis_tlast  = port_last;

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n) !(estimate_valid && pending));
    assert property (@(posedge clk) disable iff (!rst_n) !(tbl_loop_req && (state != STATE_IDLE)));

    assign idle = (state == STATE_IDLE) && !pending && !port_valid && !waiting_valid;

endmodule
