`timescale 1ns/1ps

module ft_tb_protocol (
    input logic        clk_core,
    input logic        core_checked,      // core reset has acted and is released
    input logic [31:0] m_axis_tdata,
    input logic        m_axis_tvalid,
    input logic        m_axis_tlast,
    input logic        m_axis_tready,

    input logic        clk_fabric,
    input logic        fabric_checked,    // fabric reset has acted and is released
    input logic        ahb_hreadyout,
    input logic        ahb_hresp
);

    // CORRECTION STREAM
    beat_held: assert property (
        @(posedge clk_core) disable iff (!core_checked)
        m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast)
    ) else $error("BENCH FAIL m_axis beat changed or was withdrawn before its handshake");

    // AHB ERROR RESPONSE
    error_second_cycle: assert property (
        @(posedge clk_fabric) disable iff (!fabric_checked)
        ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout
    ) else $error("BENCH FAIL AHB ERROR response not completed in its second cycle");

    error_first_cycle: assert property (
        @(posedge clk_fabric) disable iff (!fabric_checked)
        ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout)
    ) else $error("BENCH FAIL AHB ERROR response without its first cycle");

endmodule
