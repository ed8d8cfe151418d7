// Fringe-tracking processor: frame integration, delay search, fine phase and telescope loop update.
module fringe_tracker #(
    parameter int LANES = 4
) (
    // CORE CLOCK, CORRELATOR STREAM (WEST)
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [31:0] s_axis_tdata,
    input  logic [10:0] s_axis_tuser,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    // CORRECTIONS (EAST)
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,

    // FABRIC CLOCK, AHB-LITE (SOUTH)
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    // TAP AND BOUNDARY REGISTER (SOUTH)
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_oe,
    output logic        bsr_mode,
    output logic        bsr_capture,
    output logic        bsr_shift,
    output logic        bsr_update,
    input  logic        bsr_tdo,

    // SCAN (SOUTH)
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

endmodule
