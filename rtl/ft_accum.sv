// Frame accumulator with four double-buffered banks, frame acceptance and the block exponent.
module ft_accum #(
    parameter int LANES = 4
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // WORD FROM THE INPUT
    input  logic            word_valid,
    input  logic [31:0]     word_data,
    input  logic [1:0]      word_bank,
    input  logic [7:0]      word_row,
    input  logic            word_first_dump,
    input  logic            word_last_dump,
    input  logic            word_frame_end,

    // SWEEP READ
    input  logic            sweep_read,
    input  logic [1:0]      sweep_bank,
    input  logic [7:0]      sweep_row,
    input  logic            sweep_buffer,

    // FINISHED FRAME
    output logic            frame_start,
    output logic            frame_buffer,
    output logic [2:0]      frame_exponent,
    output logic            evt_overrun,
    output logic            idle,

    // READ DATA OF EVERY MACRO, BANK b BUFFER u AT (2b+u)*48
    output logic [8*48-1:0] acc_rdata,

    // BIST
    input  logic            bist_en,
    input  logic            men_block,
    input  logic [7:0]      bist_men,
    input  logic            bist_wen,
    input  logic [7:0]      bist_addr,
    input  logic [47:0]     bist_wdata
);

    localparam int SLOTS = 15 * 64 * (32 / LANES);

    // FRAME ACCEPTANCE
    // A frame end is taken only SLOTS cycles or more after the last accepted one,
    // which is when the previous sweep has issued its last slot.
    logic [14:0] since_frame;
    logic        accum_buffer;
    logic        frame_due;
    logic        frame_accept;

    assign frame_due    = word_valid && word_frame_end;
    assign frame_accept = frame_due && (since_frame == 15'(SLOTS));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_frame  <= 15'(SLOTS);
            accum_buffer <= 1'b0;
            evt_overrun  <= 1'b0;
        end else begin
            if (frame_accept)
                since_frame <= 15'd1;
            else if (since_frame != 15'(SLOTS))
                since_frame <= since_frame + 15'd1;
            if (frame_accept)
                accum_buffer <= !accum_buffer;
            evt_overrun <= frame_due && !frame_accept;
        end
    end

    // PIPELINE CONTROL
    logic s1_valid;
    logic s2_valid;
    logic s3_valid;
    logic s1_frame_end;
    logic s2_frame_end;
    logic s3_frame_end;
    logic write_frame_end;
    logic magnitude_frame_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid            <= 1'b0;
            s2_valid            <= 1'b0;
            s3_valid            <= 1'b0;
            s1_frame_end        <= 1'b0;
            s2_frame_end        <= 1'b0;
            s3_frame_end        <= 1'b0;
            write_frame_end     <= 1'b0;
            magnitude_frame_end <= 1'b0;
        end else begin
            s1_valid            <= word_valid;
            s2_valid            <= s1_valid;
            s3_valid            <= s2_valid;
            s1_frame_end        <= frame_accept;
            s2_frame_end        <= s1_frame_end;
            s3_frame_end        <= s2_frame_end;
            write_frame_end     <= s3_frame_end;
            magnitude_frame_end <= write_frame_end;
        end
    end

    // PIPELINE DATA
    logic        pipeline_clk;
    logic [31:0] s1_data;
    logic [31:0] s2_data;
    logic [31:0] s3_data;
    logic [7:0]  s1_row;
    logic [7:0]  s2_row;
    logic [7:0]  s3_row;
    logic [1:0]  s1_bank;
    logic [1:0]  s2_bank;
    logic [1:0]  s3_bank;
    logic        s1_buffer;
    logic        s2_buffer;
    logic        s3_buffer;
    logic        s1_first_dump;
    logic        s2_first_dump;
    logic        s3_first_dump;
    logic        s1_last_dump;
    logic        s2_last_dump;
    logic        s3_last_dump;

    ft_clock_gate u_pipeline_gate (
        .clk       (clk),
        .enable    (word_valid || s1_valid || s2_valid),
        .scan_en   (scan_en),
        .gated_clk (pipeline_clk)
    );

    always_ff @(posedge pipeline_clk) begin
        s1_data       <= word_data;
        s2_data       <= s1_data;
        s3_data       <= s2_data;
        s1_row        <= word_row;
        s2_row        <= s1_row;
        s3_row        <= s2_row;
        s1_bank       <= word_bank;
        s2_bank       <= s1_bank;
        s3_bank       <= s2_bank;
        s1_buffer     <= accum_buffer;
        s2_buffer     <= s1_buffer;
        s3_buffer     <= s2_buffer;
        s1_first_dump <= word_first_dump;
        s2_first_dump <= s1_first_dump;
        s3_first_dump <= s2_first_dump;
        s1_last_dump  <= word_last_dump;
        s2_last_dump  <= s1_last_dump;
        s3_last_dump  <= s2_last_dump;
    end

    // BANKS
    // The first dump writes without reading. After an order error the next frame
    // restarts at position 0 while older writes are still in flight, and only in
    // that first dump can a read meet a write in the same bank.
    logic [22:15] bank_magnitude [4];

    for (genvar b = 0; b < 4; b++) begin : g_bank
        ft_accum_bank u_bank (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .read_enable      (word_valid && !word_first_dump && (word_bank == 2'(b))),
            .read_buffer      (accum_buffer),
            .read_row         (word_row),
            .write_enable     (s3_valid && (s3_bank == 2'(b))),
            .write_buffer     (s3_buffer),
            .write_row        (s3_row),
            .write_first_dump (s3_first_dump),
            .write_last_dump  (s3_last_dump),
            .write_word       (s3_data),
            .sweep_read       (sweep_read && (sweep_bank == 2'(b))),
            .sweep_buffer     (sweep_buffer),
            .sweep_row        (sweep_row),
            .buffer_rdata     (acc_rdata[b*96 +: 96]),
            .magnitude_or     (bank_magnitude[b]),
            .bist_en          (bist_en),
            .men_block        (men_block),
            .bist_men         (bist_men[2*b +: 2]),
            .bist_wen         (bist_wen),
            .bist_addr        (bist_addr),
            .bist_wdata       (bist_wdata)
        );
    end

    // BLOCK EXPONENT
    logic [22:15] magnitude;
    logic [2:0]  exponent;

    assign magnitude = bank_magnitude[0] | bank_magnitude[1] | bank_magnitude[2] | bank_magnitude[3];

    always_comb begin
        if (magnitude[22] || magnitude[21])
            exponent = 3'd7;
        else if (magnitude[20])
            exponent = 3'd6;
        else if (magnitude[19])
            exponent = 3'd5;
        else if (magnitude[18])
            exponent = 3'd4;
        else if (magnitude[17])
            exponent = 3'd3;
        else if (magnitude[16])
            exponent = 3'd2;
        else if (magnitude[15])
            exponent = 3'd1;
        else
            exponent = 3'd0;
    end

    // FRAME HANDOFF
    logic write_buffer;
    logic magnitude_buffer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start      <= 1'b0;
            frame_buffer     <= 1'b0;
            frame_exponent   <= 3'd0;
            write_buffer     <= 1'b0;
            magnitude_buffer <= 1'b0;
        end else begin
            write_buffer     <= s3_buffer;
            magnitude_buffer <= write_buffer;
            frame_start      <= magnitude_frame_end;
            if (magnitude_frame_end) begin
                frame_buffer   <= magnitude_buffer;
                frame_exponent <= exponent;
            end
        end
    end

    assign idle = !(s1_valid || s2_valid || s3_valid || write_frame_end || magnitude_frame_end || frame_start);

endmodule
