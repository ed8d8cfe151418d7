// Accumulator bank with a 256x48 macro for each buffer, its adder and the magnitude OR.
module ft_accum_bank (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // ACCUMULATION READ
    input  logic            read_enable,
    input  logic            read_buffer,
    input  logic [7:0]      read_row,

    // ACCUMULATION WRITE, ONE CYCLE AFTER THE READ DATA
    input  logic            write_enable,
    input  logic            write_buffer,
    input  logic [7:0]      write_row,
    input  logic            write_first_dump,
    input  logic            write_last_dump,
    input  logic [31:0]     write_word,

    // SWEEP READ
    input  logic            sweep_read,
    input  logic            sweep_buffer,
    input  logic [7:0]      sweep_row,

    // READ DATA AND BLOCK EXPONENT
    output logic [2*48-1:0] buffer_rdata,
    output logic [22:15]    magnitude_or,

    // BIST
    input  logic            bist_en,
    input  logic            men_block,
    input  logic [1:0]      bist_men,
    input  logic            bist_wen,
    input  logic [7:0]      bist_addr,
    input  logic [47:0]     bist_wdata
);

    // SUMS
    logic [47:0] stored;
    logic [23:0] sum_i;
    logic [23:0] sum_q;

    assign stored = write_buffer ? buffer_rdata[48 +: 48] : buffer_rdata[0 +: 48];
    assign sum_i  = (write_first_dump ? 24'd0 : stored[23:0]) + {{8{write_word[15]}}, write_word[15:0]};
    assign sum_q  = (write_first_dump ? 24'd0 : stored[47:24]) + {{8{write_word[31]}}, write_word[31:16]};

    // WRITE DATA
    logic        write_clk;
    logic [47:0] macro_wdata;          // shared by both buffers, only one writes

    ft_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk)
        macro_wdata <= {sum_q, sum_i};

    // MACRO INPUT REGISTERS
    logic [1:0] write_here;
    logic [1:0] read_here;
    logic [1:0] sweep_here;
    logic [1:0] macro_men;
    logic [1:0] macro_wen;
    logic [7:0] macro_addr [2];

    assign write_here = {write_enable && write_buffer, write_enable && !write_buffer};
    assign read_here  = {read_enable && read_buffer, read_enable && !read_buffer};
    assign sweep_here = {sweep_read && sweep_buffer, sweep_read && !sweep_buffer};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_men <= 2'b00;
            macro_wen <= 2'b00;
        end else begin
            macro_men <= write_here | read_here | sweep_here;
            macro_wen <= write_here;
        end
    end

    always_ff @(posedge clk) begin
        for (int u = 0; u < 2; u++) begin
            if (write_here[u])
                macro_addr[u] <= write_row;
            else if (read_here[u])
                macro_addr[u] <= read_row;
            else if (sweep_here[u])
                macro_addr[u] <= sweep_row;
        end
    end

    // MACROS
    ft_sram_256x48 u_buffer0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .men_block  (men_block),
        .men        (macro_men[0]),
        .wen        (macro_wen[0]),
        .addr       (macro_addr[0]),
        .wdata      (macro_wdata),
        .rdata      (buffer_rdata[0 +: 48]),
        .bist_en    (bist_en),
        .bist_men   (bist_men[0]),
        .bist_wen   (bist_wen),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    ft_sram_256x48 u_buffer1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .men_block  (men_block),
        .men        (macro_men[1]),
        .wen        (macro_wen[1]),
        .addr       (macro_addr[1]),
        .wdata      (macro_wdata),
        .rdata      (buffer_rdata[48 +: 48]),
        .bist_en    (bist_en),
        .bist_men   (bist_men[1]),
        .bist_wen   (bist_wen),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    // MAGNITUDE OR OF THE LAST DUMP
    // Only bits 15 and up decide the exponent. The first row of the last dump reloads
    // the OR, so a discarded frame leaves nothing behind.
    logic        magnitude_update;
    logic        magnitude_reload;
    logic [22:15] magnitude_i;
    logic [22:15] magnitude_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_update <= 1'b0;
            magnitude_reload <= 1'b0;
        end else begin
            magnitude_update <= write_enable && write_last_dump;
            magnitude_reload <= (write_row == 8'd0);
        end
    end

    assign magnitude_i = macro_wdata[22:15] ^ {8{macro_wdata[23]}};
    assign magnitude_q = macro_wdata[46:39] ^ {8{macro_wdata[47]}};

    always_ff @(posedge clk) begin
        if (magnitude_update) begin
            if (magnitude_reload)
                magnitude_or <= magnitude_i | magnitude_q;
            else
                magnitude_or <= magnitude_or | magnitude_i | magnitude_q;
        end
    end

endmodule
