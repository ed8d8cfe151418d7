// Delay-search lane with its phasor table, complex product, coherent sums and running peak.
module ft_lane #(
    parameter int LANES = 4,
    localparam int TPL = 32 / LANES,
    localparam int TRIAL_BITS = $clog2(TPL),
    localparam int MACROS = TPL / 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [1:0]            lane_index,

    // PHASOR ADDRESS
    input  logic                  phasor_read,
    input  logic [5:0]            phasor_channel,
    input  logic [TRIAL_BITS-1:0] phasor_trial,

    // SLOT BROADCAST
    input  logic                  slot_valid,
    input  logic                  slot_first_channel,
    input  logic                  slot_last_channel,
    input  logic [TRIAL_BITS-1:0] slot_trial,
    input  logic [15:0]           slot_x_i,
    input  logic [15:0]           slot_x_q,

    // RESULTS PER BASELINE
    output logic                  peak_valid,
    output logic [40:0]           peak_key,
    output logic [4:0]            peak_trial,
    output logic                  trial16_valid,
    output logic [34:0]           trial16_i,
    output logic [34:0]           trial16_q,

    // TABLE ACCESS
    input  logic                  tbl_phasor_req,
    input  logic                  tbl_write,
    input  logic [10:0]           tbl_addr,
    input  logic [31:0]           tbl_wdata,
    output logic                  tbl_ack,
    output logic [31:0]           tbl_rdata,

    // BIST
    input  logic                  bist_en,
    input  logic                  men_block,
    input  logic [MACROS-1:0]     bist_men,
    input  logic                  bist_wen,
    input  logic [8:0]            bist_addr,
    input  logic [31:0]           bist_wdata,
    output logic [MACROS*32-1:0]  phasor_rdata,

    output logic                  idle
);

    // TABLE REQUEST DECODE
    logic       table_mine;
    logic [1:0] table_macro;

    assign table_mine  = (tbl_addr[10:9] / 2'(MACROS)) == lane_index;
    assign table_macro = tbl_addr[10:9] % 2'(MACROS);

    // MACRO INPUT REGISTERS
    logic [MACROS-1:0] macro_men;
    logic [MACROS-1:0] macro_wen;
    logic [8:0]        macro_addr [MACROS];
    logic [31:0]       macro_wdata;
    logic [MACROS-1:0] datapath_here;
    logic [MACROS-1:0] table_here;

    for (genvar m = 0; m < MACROS; m++) begin : g_macro_select
        assign datapath_here[m] = phasor_read && ((int'(phasor_trial) / 8) == m);
        assign table_here[m]    = tbl_phasor_req && table_mine && (table_macro == 2'(m));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_men <= '0;
            macro_wen <= '0;
        end else begin
            macro_men <= datapath_here | table_here;
            macro_wen <= tbl_write ? table_here : '0;
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            if (table_here[m])
                macro_addr[m] <= tbl_addr[8:0];
            else if (datapath_here[m])
                macro_addr[m] <= {phasor_channel, phasor_trial[2:0]};
        end
        if (tbl_phasor_req)
            macro_wdata <= tbl_wdata;
    end

    // PHASOR MACROS
    for (genvar m = 0; m < MACROS; m++) begin : g_phasor
        ft_sram_512x32 u_phasor (
            .clk        (clk),
            .scan_en    (scan_en),
            .men_block  (men_block),
            .men        (macro_men[m]),
            .wen        (macro_wen[m]),
            .addr       (macro_addr[m]),
            .wdata      (macro_wdata),
            .rdata      (phasor_rdata[m*32 +: 32]),
            .bist_en    (bist_en),
            .bist_men   (bist_men[m]),
            .bist_wen   (bist_wen),
            .bist_addr  (bist_addr),
            .bist_wdata (bist_wdata)
        );
    end

    // TABLE RESPONSE
    logic       table_pending [1:3];
    logic [1:0] table_pending_macro [1:3];
    logic [31:0] table_read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= 3; s++) begin
                table_pending[s]       <= 1'b0;
                table_pending_macro[s] <= 2'd0;
            end
            tbl_ack   <= 1'b0;
            tbl_rdata <= 32'd0;
        end else begin
            table_pending[1]       <= tbl_phasor_req && table_mine;
            table_pending_macro[1] <= table_macro;
            for (int s = 2; s <= 3; s++) begin
                table_pending[s]       <= table_pending[s-1];
                table_pending_macro[s] <= table_pending_macro[s-1];
            end
            tbl_ack   <= table_pending[3];
            tbl_rdata <= table_pending[3] ? table_read_data : 32'd0;
        end
    end

    // PHASOR SELECT
    // Only the two-way select sits between the macro's output register and the
    // phasor register, so the wire from the macro channel has the rest of the cycle.
    logic [23:0] phasor_selected;

    if (MACROS == 2) begin : g_two_macros
        logic select [4:6];

        always_ff @(posedge clk) begin
            select[4] <= phasor_trial[TRIAL_BITS-1];
            select[5] <= select[4];
            select[6] <= select[5];
        end

        assign phasor_selected = select[6] ? phasor_rdata[32 +: 24] : phasor_rdata[0 +: 24];
        assign table_read_data = table_pending_macro[3][0] ? phasor_rdata[32 +: 32] : phasor_rdata[0 +: 32];
    end else begin : g_one_macro
        assign phasor_selected = phasor_rdata[0 +: 24];
        assign table_read_data = phasor_rdata[0 +: 32];
    end

    // PIPELINE VALID
    logic last10;
    logic valid7;
    logic valid8;
    logic valid9;
    logic valid10;
    logic valid11;
    logic valid12;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid7  <= 1'b0;
            valid8  <= 1'b0;
            valid9  <= 1'b0;
            valid10 <= 1'b0;
            valid11 <= 1'b0;
            valid12 <= 1'b0;
        end else begin
            valid7  <= slot_valid;
            valid8  <= valid7;
            valid9  <= valid8;
            valid10 <= valid9;
            valid11 <= valid10 && last10;
            valid12 <= valid11;
        end
    end

    // BROADCAST AND PHASOR REGISTERS
    logic                  input_clk;
    logic signed [15:0]    x_i;
    logic signed [15:0]    x_q;
    logic signed [11:0]    w_i;
    logic signed [11:0]    w_q;
    logic                  first7;
    logic                  last7;
    logic [TRIAL_BITS-1:0] trial7;

    ft_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (slot_valid),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
        x_i    <= slot_x_i;
        x_q    <= slot_x_q;
        w_i    <= phasor_selected[11:0];
        w_q    <= phasor_selected[23:12];
        first7 <= slot_first_channel;
        last7  <= slot_last_channel;
        trial7 <= slot_trial;
    end

    // COMPLEX PRODUCT
    logic                  product_clk;
    logic signed [27:0]    product_ii;
    logic signed [27:0]    product_qq;
    logic signed [27:0]    product_iq;
    logic signed [27:0]    product_qi;
    logic signed [28:0]    y_i;
    logic signed [28:0]    y_q;
    logic                  first8;
    logic                  last8;
    logic [TRIAL_BITS-1:0] trial8;
    logic                  first9;
    logic                  last9;
    logic [TRIAL_BITS-1:0] trial9;

    ft_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (valid7 || valid8),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_ii <= x_i * w_i;
        product_qq <= x_q * w_q;
        product_iq <= x_i * w_q;
        product_qi <= x_q * w_i;
        first8     <= first7;
        last8      <= last7;
        trial8     <= trial7;
        y_i        <= 29'(product_ii) - 29'(product_qq);
        y_q        <= 29'(product_iq) + 29'(product_qi);
        first9     <= first8;
        last9      <= last8;
        trial9     <= trial8;
    end

    // COHERENT SUMS
    // A circular shift register as deep as the trial count. Its oldest entry holds the
    // sum of the trial in this slot, so no read multiplexer is needed.
    logic                  sum_clk;
    logic signed [34:0]    sum_i [TPL];
    logic signed [34:0]    sum_q [TPL];
    logic [TRIAL_BITS-1:0] trial10;

    ft_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (valid9),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_i[0] <= (first9 ? 35'sd0 : sum_i[TPL-1]) + 35'(y_i);
        sum_q[0] <= (first9 ? 35'sd0 : sum_q[TPL-1]) + 35'(y_q);
        for (int k = 1; k < TPL; k++) begin
            sum_i[k] <= sum_i[k-1];
            sum_q[k] <= sum_q[k-1];
        end
        last10  <= last9;
        trial10 <= trial9;
    end

    // ZERO-OFFSET TRIAL
    logic owns_trial16;

    assign owns_trial16 = (lane_index == 2'(16 / TPL));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            trial16_valid <= 1'b0;
        else
            trial16_valid <= owns_trial16 && valid9 && last9 && (trial9 == '0);
    end

    assign trial16_i = owns_trial16 ? sum_i[0] : 35'd0;
    assign trial16_q = owns_trial16 ? sum_q[0] : 35'd0;

    // POWER
    // Each square is formed from 9x9 partial products of the top 18 bits, because a
    // whole 18x18 square does not fit one cycle at the slow corner.
    logic                  power_clk;
    logic signed [17:0]    top_i;
    logic signed [17:0]    top_q;
    logic signed [17:0]    high_high_i;
    logic signed [17:0]    high_low_i;
    logic signed [18:0]    low_low_i;
    logic signed [17:0]    high_high_q;
    logic signed [17:0]    high_low_q;
    logic signed [18:0]    low_low_q;
    logic signed [37:0]    power_sum;
    logic [35:0]           power;
    logic [TRIAL_BITS-1:0] trial11;
    logic [TRIAL_BITS-1:0] trial12;

    assign top_i = sum_i[0][34:17];
    assign top_q = sum_q[0][34:17];

    assign power_sum = (38'(high_high_i) <<< 18) + (38'(high_low_i) <<< 10) + 38'(low_low_i)
                     + (38'(high_high_q) <<< 18) + (38'(high_low_q) <<< 10) + 38'(low_low_q);

    ft_clock_gate u_power_gate (
        .clk       (clk),
        .enable    ((valid10 && last10) || valid11),
        .scan_en   (scan_en),
        .gated_clk (power_clk)
    );

    always_ff @(posedge power_clk) begin
        high_high_i <= $signed(top_i[17:9]) * $signed(top_i[17:9]);
        high_low_i  <= $signed(top_i[17:9]) * $signed({1'b0, top_i[8:0]});
        low_low_i   <= $signed({1'b0, top_i[8:0]}) * $signed({1'b0, top_i[8:0]});
        high_high_q <= $signed(top_q[17:9]) * $signed(top_q[17:9]);
        high_low_q  <= $signed(top_q[17:9]) * $signed({1'b0, top_q[8:0]});
        low_low_q   <= $signed({1'b0, top_q[8:0]}) * $signed({1'b0, top_q[8:0]});
        trial11     <= trial10;
        power       <= power_sum[35:0];
        trial12     <= trial11;
    end

    // RUNNING PEAK
    // The key appends a priority to the power, highest for trial 16 and falling with
    // the distance from 16, lower trial first. Equal powers then resolve by a plain compare.
    logic [4:0]  trial_number;
    logic [4:0]  priority_code;
    logic [40:0] key;
    logic        better;

    assign trial_number  = 5'(lane_index * TPL) + 5'(trial12);
    assign priority_code = trial_number[4] ? 5'd31 - {trial_number[3:0], 1'b0} : {trial_number[3:0], 1'b0};
    assign key           = {power, priority_code};
    assign better        = (trial12 == '0) || (key > peak_key);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
            peak_key   <= 41'd0;
            peak_trial <= 5'd16;
        end else begin
            peak_valid <= valid12 && (trial12 == TRIAL_BITS'(TPL - 1));
            if (valid12 && better) begin
                peak_key   <= key;
                peak_trial <= trial_number;
            end
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n) !(tbl_phasor_req && phasor_read));

    assign idle = !(valid7 || valid8 || valid9 || valid10 || valid11 || valid12 || peak_valid || trial16_valid);

endmodule
