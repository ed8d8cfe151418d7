// Reset synchronizer: asserts at once, releases after two clock edges.
module ft_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n,
    output logic rst_sync_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Test mode hands the pin straight to the domain, so scan controls every reset.
    assign rst_out_n = test_mode ? rst_in_n : stage2;

    // Without the bypass, for logic of another clock that only needs to see the reset.
    assign rst_sync_n = stage2;

endmodule
