package ft_tb_inside;

    localparam int MOST = 32;

    localparam int KIND_256X48 = 0;    // accumulator buffers
    localparam int KIND_512X32 = 1;    // phasor tables
    localparam int KIND_256X32 = 2;    // loop table

    // SRAM MACROS, AT THEIR PINS
    int    macros = 0;
    string macro_name [MOST];
    int    macro_kind [MOST];
    logic  macro_men [MOST];           // A_MEN
    logic  macro_bist_en [MOST];       // A_BIST_EN
    logic  macro_bist_men [MOST];      // A_BIST_MEN

    function automatic int enrol_macro(input string name, input int kind);
        if (macros >= MOST)
            $fatal(1, "more than %0d macro probes", MOST);
        macro_name[macros] = name;
        macro_kind[macros] = kind;
        macros++;
        return macros - 1;
    endfunction

    // SYNCHRONIZERS
    // Each judges itself 10 ps after its own reset falls, unless an edge of its clock
    // came in between (an edge would hide a flop without reset).
    int    syncs = 0;
    int    sync_judged = 0;
    int    sync_moved = 0;             // judged resets that found the output away from its reset value
    int    sync_wrong = 0;
    string sync_first = "";

    // TRANSITION FAULT IN THE 256x32 MACRO
    // While fault_on, bit fault_bit of word fault_word cannot rise: a write that would
    // take it from 0 to 1 leaves it 0. The BIST reads of that word are counted: a read
    // followed at the next edge by a BIST write of the same word is a pair, any other
    // read stands alone; a read is wrong when the cell differs from what the last write
    // would have left without the fault.
    bit    fault_on = 1'b0;
    int    fault_word = 0;
    int    fault_bit = 0;
    int    fault_blocked = 0;
    int    pair_reads = 0;
    int    lone_reads = 0;
    int    pair_wrong = 0;
    int    lone_wrong = 0;

endpackage

module ft_tb_macro_probe #(
    parameter int KIND = 0
) (
    input logic men,
    input logic bist_en,
    input logic bist_men
);

    int id;

    initial begin
        id = ft_tb_inside::enrol_macro($sformatf("%m"), KIND);
        forever begin
            ft_tb_inside::macro_men[id] = men;
            ft_tb_inside::macro_bist_en[id] = bist_en;
            ft_tb_inside::macro_bist_men[id] = bist_men;
            @(men or bist_en or bist_men);
        end
    end

endmodule

module ft_tb_sync_probe #(
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic             rst_n,
    input logic [WIDTH-1:0] reset_value,
    input logic [WIDTH-1:0] stage1,
    input logic [WIDTH-1:0] sync_out
);

    realtime edge_time;
    string   name;

    initial begin
        edge_time = -1.0;
        name = $sformatf("%m");
        ft_tb_inside::syncs++;
    end

    always @(posedge clk) edge_time = $realtime;

    always @(negedge rst_n) begin
        realtime          fell;
        logic [WIDTH-1:0] prior;
        fell = $realtime;
        prior = sync_out;
        #0.01;
        if (rst_n === 1'b0 && edge_time < fell) begin
            ft_tb_inside::sync_judged++;
            if (prior !== reset_value)
                ft_tb_inside::sync_moved++;
            if (stage1 !== reset_value || sync_out !== reset_value) begin
                if (ft_tb_inside::sync_wrong == 0)
                    ft_tb_inside::sync_first = $sformatf("%s holds %h %h, reset value %h", name, stage1, sync_out, reset_value);
                ft_tb_inside::sync_wrong++;
            end
        end
    end

endmodule

module ft_tb_fault_probe (
    input logic        clk,
    input logic        bist_en,
    input logic        bist_men,
    input logic        bist_wen,
    input logic        bist_ren,
    input logic [7:0]  bist_addr,
    input logic [31:0] bist_din
);

    logic cell_before;
    logic good;
    bit   read_pending;
    logic read_wrong;

    initial begin
        good = 1'bx;
        read_pending = 1'b0;
        read_wrong = 1'b0;
    end

    // Writes land on rising edges, so the cell is judged between them.
    always @(negedge clk) begin
        if (ft_tb_inside::fault_on) begin
            if (cell_before === 1'b0 && i_SRAM_1P_behavioral_bm_bist.memory[ft_tb_inside::fault_word][ft_tb_inside::fault_bit] === 1'b1) begin
                i_SRAM_1P_behavioral_bm_bist.memory[ft_tb_inside::fault_word][ft_tb_inside::fault_bit] = 1'b0;
                ft_tb_inside::fault_blocked++;
            end
        end
        cell_before = i_SRAM_1P_behavioral_bm_bist.memory[ft_tb_inside::fault_word][ft_tb_inside::fault_bit];
    end

    always @(posedge clk) begin
        logic here;
        if (ft_tb_inside::fault_on) begin
            here = bist_en === 1'b1 && bist_men === 1'b1 && bist_addr === 8'(ft_tb_inside::fault_word);
            if (read_pending) begin
                if (here && bist_wen === 1'b1) begin
                    ft_tb_inside::pair_reads++;
                    ft_tb_inside::pair_wrong += int'(read_wrong);
                end else begin
                    ft_tb_inside::lone_reads++;
                    ft_tb_inside::lone_wrong += int'(read_wrong);
                end
                read_pending = 1'b0;
            end
            if (here && bist_wen === 1'b1) begin
                good = bist_din[ft_tb_inside::fault_bit];
            end else if (here && bist_ren === 1'b1) begin
                read_pending = 1'b1;
                read_wrong = i_SRAM_1P_behavioral_bm_bist.memory[ft_tb_inside::fault_word][ft_tb_inside::fault_bit] !== good;
            end
        end
    end

endmodule

// PROBES
// Bound into the macro models and the synchronizers, so that no name inside the design is
// written out. The flattened netlists of the mutation check keep the macros but not the
// synchronizers.
bind RM_IHPSG13_1P_256x48_c2_bm_bist ft_tb_macro_probe #(.KIND(ft_tb_inside::KIND_256X48)) ft_tb_probe (
    .men (A_MEN), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));

bind RM_IHPSG13_1P_512x32_c2_bm_bist ft_tb_macro_probe #(.KIND(ft_tb_inside::KIND_512X32)) ft_tb_probe (
    .men (A_MEN), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));

bind RM_IHPSG13_1P_256x32_c2_bm_bist ft_tb_macro_probe #(.KIND(ft_tb_inside::KIND_256X32)) ft_tb_probe (
    .men (A_MEN), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));

bind RM_IHPSG13_1P_256x32_c2_bm_bist ft_tb_fault_probe ft_tb_fault (
    .clk (A_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_wen (A_BIST_WEN), .bist_ren (A_BIST_REN),
    .bist_addr (A_BIST_ADDR), .bist_din (A_BIST_DIN));

bind ft_sync ft_tb_sync_probe #(.WIDTH(WIDTH)) ft_tb_probe (
    .clk (clk), .rst_n (rst_n), .reset_value (RESET_VALUE), .stage1 (stage1), .sync_out (sync_out));
