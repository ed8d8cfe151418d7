`timescale 1ns/1ps

module ft_tb_boundary_register #(
    parameter int LENGTH = 61
) (
    input  logic              tck,
    input  logic              tdi,
    input  logic              bsr_mode,
    input  logic              bsr_capture,
    input  logic              bsr_shift,
    input  logic              bsr_update,
    output logic              bsr_tdo,
    input  logic [LENGTH-1:0] pins,       // value captured from the pads
    output logic [LENGTH-1:0] held,       // update stage
    output logic              extest,     // bsr_mode seen at the last update
    output int                captures,
    output int                updates
);

    logic [LENGTH-1:0] chain;

    initial begin
        chain = '0;
        held = '0;
        extest = 1'b0;
        captures = 0;
        updates = 0;
    end

    // CAPTURE AND SHIFT
    always @(posedge tck) begin
        if (bsr_capture === 1'b1) begin
            chain <= pins;
            captures <= captures + 1;
        end else if (bsr_shift === 1'b1) begin
            chain <= {tdi, chain[LENGTH-1:1]};
        end
    end

    // UPDATE
    // The pad ring acts on the falling edge while bsr_update is high, whether
    // the TAP decodes bsr_update from its state or registers it on this edge.
    always @(negedge tck) begin
        if (bsr_update === 1'b1) begin
            held <= chain;
            extest <= bsr_mode;
            updates <= updates + 1;
        end
    end

    assign bsr_tdo = chain[0];

endmodule
