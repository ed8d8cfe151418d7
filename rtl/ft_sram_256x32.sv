// Loop table: 256x32 single-port SRAM with registered read data and a BIST port.
module ft_sram_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        men_block,
    input  logic        men,
    input  logic        wen,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_wdata
);

    logic [31:0] macro_dout;

    // The macro is disabled during shift and around every change of its BIST select.
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men & ~men_block & ~scan_en),
        .A_WEN       (wen),
        .A_REN       (~wen),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men & ~scan_en),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (~bist_wen),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   ({32{1'b1}})
    );

    // READ DATA FLOP
    always_ff @(posedge clk)
        rdata <= macro_dout;

endmodule
