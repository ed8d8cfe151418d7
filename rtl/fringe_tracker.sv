// Fringe-tracking processor: frame integration, delay search, fine phase and telescope loop update.
module fringe_tracker #(
    parameter int LANES = 2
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

    localparam int TPL = 32 / LANES;
    localparam int TRIAL_BITS = $clog2(TPL);
    localparam int MACROS = TPL / 8;

    // RESETS
    logic rst_core_sync_n;
    logic rst_core_tap_n;                  // the core reset as the TAP's BIST start sees it
    logic rst_fabric_sync_n;

    ft_reset_sync u_reset_core (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .test_mode  (test_mode),
        .rst_out_n  (rst_core_sync_n),
        .rst_sync_n (rst_core_tap_n)
    );

    ft_reset_sync u_reset_fabric (
        .clk        (clk_fabric),
        .rst_in_n   (rst_fabric_n),
        .test_mode  (test_mode),
        .rst_out_n  (rst_fabric_sync_n),
        .rst_sync_n ()
    );

    // CONFIGURATION AND EVENTS
    logic        cfg_run;
    logic        cfg_order;
    logic [6:0]  cfg_dumps_per_frame;
    logic [15:0] cfg_trial_step;
    logic [15:0] cfg_wavelength;
    logic [23:0] cfg_wavelength_recip;
    logic [31:0] cfg_fringe_threshold;
    logic        dp_idle;
    logic        evt_order_error;
    logic        evt_overrun;
    logic        evt_out_overrun;
    logic        evt_frame_done;
    logic [14:0] frame_nofringe;
    logic        evt_sweep_start;
    logic [2:0]  sweep_exponent;

    // TABLE ACCESS
    logic        tbl_phasor_req;
    logic        tbl_loop_req;
    logic        tbl_write;
    logic [10:0] tbl_addr;
    logic [31:0] tbl_wdata;
    logic        tbl_phasor_ack;
    logic [31:0] tbl_phasor_rdata;
    logic        tbl_loop_ack;
    logic [31:0] tbl_loop_rdata;

    // BIST
    logic          host_idle;
    logic          host_bist_start;
    logic          tap_start_req;
    logic          tap_start_ack;
    logic          bist_starting;
    logic          bist_busy;
    logic          bist_done;
    logic [19:0]   bist_status;
    logic          bist_en;
    logic          men_block;
    logic [12:0]   bist_men;
    logic          bist_wen;
    logic [8:0]    bist_addr;
    logic [47:0]   bist_wdata;
    logic [383:0]  acc_rdata;
    logic [127:0]  phasor_rdata;
    logic [31:0]   loop_rdata;

    // HOST HANDSHAKE
    logic        core_req_valid;
    logic [15:0] core_req_addr;
    logic        core_req_write;
    logic [31:0] core_req_wdata;
    logic        core_resp_valid;
    logic        core_resp_error;
    logic [31:0] core_resp_rdata;
    logic        core_irq;

    // STREAM INPUT
    logic        word_valid;
    logic [31:0] word_data;
    logic [1:0]  word_bank;
    logic [7:0]  word_row;
    logic        word_first_dump;
    logic        word_last_dump;
    logic        word_frame_end;
    logic        stream_idle;

    ft_stream_in u_stream_in (
        .clk                 (clk_core),
        .rst_n               (rst_core_sync_n),
        .scan_en             (scan_en),
        .s_axis_tdata        (s_axis_tdata),
        .s_axis_tuser        (s_axis_tuser),
        .s_axis_tvalid       (s_axis_tvalid),
        .s_axis_tready       (s_axis_tready),
        .cfg_run             (cfg_run),
        .cfg_order           (cfg_order),
        .cfg_dumps_per_frame (cfg_dumps_per_frame),
        .bist_starting       (bist_starting),
        .bist_busy           (bist_busy),
        .bist_done           (bist_done),
        .word_valid          (word_valid),
        .word_data           (word_data),
        .word_bank           (word_bank),
        .word_row            (word_row),
        .word_first_dump     (word_first_dump),
        .word_last_dump      (word_last_dump),
        .word_frame_end      (word_frame_end),
        .evt_order_error     (evt_order_error),
        .idle                (stream_idle)
    );

    // ACCUMULATOR
    logic       sweep_read;
    logic [1:0] sweep_bank;
    logic [7:0] sweep_row;
    logic       sweep_buffer;
    logic       frame_start;
    logic       frame_buffer;
    logic [2:0] frame_exponent;
    logic       accum_idle;

    ft_accum #(
        .LANES (LANES)
    ) u_accum (
        .clk             (clk_core),
        .rst_n           (rst_core_sync_n),
        .scan_en         (scan_en),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_bank       (word_bank),
        .word_row        (word_row),
        .word_first_dump (word_first_dump),
        .word_last_dump  (word_last_dump),
        .word_frame_end  (word_frame_end),
        .sweep_read      (sweep_read),
        .sweep_bank      (sweep_bank),
        .sweep_row       (sweep_row),
        .sweep_buffer    (sweep_buffer),
        .frame_start     (frame_start),
        .frame_buffer    (frame_buffer),
        .frame_exponent  (frame_exponent),
        .evt_overrun     (evt_overrun),
        .idle            (accum_idle),
        .acc_rdata       (acc_rdata),
        .bist_en         (bist_en),
        .men_block       (men_block),
        .bist_men        (bist_men[7:0]),
        .bist_wen        (bist_wen),
        .bist_addr       (bist_addr[7:0]),
        .bist_wdata      (bist_wdata)
    );

    // SWEEP
    logic                  phasor_read;
    logic [5:0]            phasor_channel;
    logic [TRIAL_BITS-1:0] phasor_trial;
    logic                  slot_valid;
    logic                  slot_first_channel;
    logic                  slot_last_channel;
    logic [TRIAL_BITS-1:0] slot_trial;
    logic [15:0]           slot_x_i;
    logic [15:0]           slot_x_q;
    logic                  baseline_done;
    logic [3:0]            done_baseline;
    logic [2:0]            done_exponent;
    logic                  sweep_idle;

    ft_sweep #(
        .LANES (LANES)
    ) u_sweep (
        .clk                (clk_core),
        .rst_n              (rst_core_sync_n),
        .scan_en            (scan_en),
        .cfg_order          (cfg_order),
        .frame_start        (frame_start),
        .frame_buffer       (frame_buffer),
        .frame_exponent     (frame_exponent),
        .sweep_read         (sweep_read),
        .sweep_bank         (sweep_bank),
        .sweep_row          (sweep_row),
        .sweep_buffer       (sweep_buffer),
        .acc_rdata          (acc_rdata),
        .phasor_read        (phasor_read),
        .phasor_channel     (phasor_channel),
        .phasor_trial       (phasor_trial),
        .slot_valid         (slot_valid),
        .slot_first_channel (slot_first_channel),
        .slot_last_channel  (slot_last_channel),
        .slot_trial         (slot_trial),
        .slot_x_i           (slot_x_i),
        .slot_x_q           (slot_x_q),
        .baseline_done      (baseline_done),
        .done_baseline      (done_baseline),
        .done_exponent      (done_exponent),
        .evt_sweep_start    (evt_sweep_start),
        .sweep_exponent     (sweep_exponent),
        .idle               (sweep_idle)
    );

    // LANES
    logic [LANES-1:0]    lane_peak_valid;
    logic [LANES*41-1:0] lane_peak_key;
    logic [LANES*5-1:0]  lane_peak_trial;
    logic [LANES-1:0]    lane_trial16_valid;
    logic [34:0]         lane_trial16_i [LANES];
    logic [34:0]         lane_trial16_q [LANES];
    logic [LANES-1:0]    lane_tbl_ack;
    logic [31:0]         lane_tbl_rdata [LANES];
    logic [LANES-1:0]    lane_idle;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        ft_lane #(
            .LANES (LANES)
        ) u_lane (
            .clk                (clk_core),
            .rst_n              (rst_core_sync_n),
            .scan_en            (scan_en),
            .lane_index         (2'(l)),
            .phasor_read        (phasor_read),
            .phasor_channel     (phasor_channel),
            .phasor_trial       (phasor_trial),
            .slot_valid         (slot_valid),
            .slot_first_channel (slot_first_channel),
            .slot_last_channel  (slot_last_channel),
            .slot_trial         (slot_trial),
            .slot_x_i           (slot_x_i),
            .slot_x_q           (slot_x_q),
            .peak_valid         (lane_peak_valid[l]),
            .peak_key           (lane_peak_key[l*41 +: 41]),
            .peak_trial         (lane_peak_trial[l*5 +: 5]),
            .trial16_valid      (lane_trial16_valid[l]),
            .trial16_i          (lane_trial16_i[l]),
            .trial16_q          (lane_trial16_q[l]),
            .tbl_phasor_req     (tbl_phasor_req),
            .tbl_write          (tbl_write),
            .tbl_addr           (tbl_addr),
            .tbl_wdata          (tbl_wdata),
            .tbl_ack            (lane_tbl_ack[l]),
            .tbl_rdata          (lane_tbl_rdata[l]),
            .bist_en            (bist_en),
            .men_block          (men_block),
            .bist_men           (bist_men[8 + l*MACROS +: MACROS]),
            .bist_wen           (bist_wen),
            .bist_addr          (bist_addr),
            .bist_wdata         (bist_wdata[31:0]),
            .phasor_rdata       (phasor_rdata[l*MACROS*32 +: MACROS*32]),
            .idle               (lane_idle[l])
        );
    end

    // Only the lane holding trial 16 drives its sums, the others give zero.
    logic        trial16_valid;
    logic [34:0] trial16_i;
    logic [34:0] trial16_q;

    always_comb begin
        trial16_i        = 35'd0;
        trial16_q        = 35'd0;
        tbl_phasor_rdata = 32'd0;
        for (int l = 0; l < LANES; l++) begin
            trial16_i        = trial16_i | lane_trial16_i[l];
            trial16_q        = trial16_q | lane_trial16_q[l];
            tbl_phasor_rdata = tbl_phasor_rdata | lane_tbl_rdata[l];
        end
    end

    assign trial16_valid  = |lane_trial16_valid;
    assign tbl_phasor_ack = |lane_tbl_ack;

    // ESTIMATOR
    logic        estimate_valid;
    logic [3:0]  estimate_baseline;
    logic [23:0] estimate_value;
    logic        estimate_nofringe;
    logic        estimator_idle;

    ft_estimator #(
        .LANES (LANES)
    ) u_estimator (
        .clk                  (clk_core),
        .rst_n                (rst_core_sync_n),
        .scan_en              (scan_en),
        .peak_valid           (lane_peak_valid),
        .peak_key             (lane_peak_key),
        .peak_trial           (lane_peak_trial),
        .trial16_valid        (trial16_valid),
        .trial16_i            (trial16_i),
        .trial16_q            (trial16_q),
        .baseline_done        (baseline_done),
        .done_baseline        (done_baseline),
        .done_exponent        (done_exponent),
        .cfg_trial_step       (cfg_trial_step),
        .cfg_wavelength       (cfg_wavelength),
        .cfg_wavelength_recip (cfg_wavelength_recip),
        .cfg_fringe_threshold (cfg_fringe_threshold),
        .estimate_valid       (estimate_valid),
        .estimate_baseline    (estimate_baseline),
        .estimate_value       (estimate_value),
        .estimate_nofringe    (estimate_nofringe),
        .idle                 (estimator_idle)
    );

    // LOOP AND OUTPUT QUEUE
    logic loop_idle;

    ft_loop u_loop (
        .clk               (clk_core),
        .rst_n             (rst_core_sync_n),
        .scan_en           (scan_en),
        .estimate_valid    (estimate_valid),
        .estimate_baseline (estimate_baseline),
        .estimate_value    (estimate_value),
        .estimate_nofringe (estimate_nofringe),
        .tbl_loop_req      (tbl_loop_req),
        .tbl_write         (tbl_write),
        .tbl_addr          (tbl_addr[7:0]),
        .tbl_wdata         (tbl_wdata),
        .tbl_loop_ack      (tbl_loop_ack),
        .tbl_loop_rdata    (tbl_loop_rdata),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tready     (m_axis_tready),
        .evt_frame_done    (evt_frame_done),
        .frame_nofringe    (frame_nofringe),
        .evt_out_overrun   (evt_out_overrun),
        .bist_en           (bist_en),
        .men_block         (men_block),
        .bist_men          (bist_men[12]),
        .bist_wen          (bist_wen),
        .bist_addr         (bist_addr[7:0]),
        .bist_wdata        (bist_wdata[31:0]),
        .loop_rdata        (loop_rdata),
        .idle              (loop_idle)
    );

    assign dp_idle = stream_idle && accum_idle && sweep_idle && (&lane_idle) && estimator_idle && loop_idle;

    // HOST REGISTERS
    ft_host #(
        .LANES (LANES)
    ) u_host (
        .clk                  (clk_core),
        .rst_n                (rst_core_sync_n),
        .scan_en              (scan_en),
        .core_req_valid       (core_req_valid),
        .core_req_addr        (core_req_addr),
        .core_req_write       (core_req_write),
        .core_req_wdata       (core_req_wdata),
        .core_resp_valid      (core_resp_valid),
        .core_resp_error      (core_resp_error),
        .core_resp_rdata      (core_resp_rdata),
        .irq                  (core_irq),
        .cfg_run              (cfg_run),
        .cfg_order            (cfg_order),
        .cfg_dumps_per_frame  (cfg_dumps_per_frame),
        .cfg_trial_step       (cfg_trial_step),
        .cfg_wavelength       (cfg_wavelength),
        .cfg_wavelength_recip (cfg_wavelength_recip),
        .cfg_fringe_threshold (cfg_fringe_threshold),
        .dp_idle              (dp_idle),
        .evt_order_error      (evt_order_error),
        .evt_overrun          (evt_overrun),
        .evt_out_overrun      (evt_out_overrun),
        .evt_frame_done       (evt_frame_done),
        .frame_nofringe       (frame_nofringe),
        .evt_sweep_start      (evt_sweep_start),
        .sweep_exponent       (sweep_exponent),
        .tbl_phasor_req       (tbl_phasor_req),
        .tbl_loop_req         (tbl_loop_req),
        .tbl_write            (tbl_write),
        .tbl_addr             (tbl_addr),
        .tbl_wdata            (tbl_wdata),
        .tbl_phasor_ack       (tbl_phasor_ack),
        .tbl_phasor_rdata     (tbl_phasor_rdata),
        .tbl_loop_ack         (tbl_loop_ack),
        .tbl_loop_rdata       (tbl_loop_rdata),
        .idle                 (host_idle),
        .host_bist_start      (host_bist_start),
        .bist_starting        (bist_starting),
        .bist_busy            (bist_busy),
        .bist_done            (bist_done),
        .bist_status          (bist_status)
    );

    ft_host_cdc u_host_cdc (
        .clk_fabric      (clk_fabric),
        .rst_fabric_n    (rst_fabric_sync_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_irq         (ahb_irq),
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_sync_n),
        .scan_en         (scan_en),
        .core_req_valid  (core_req_valid),
        .core_req_addr   (core_req_addr),
        .core_req_write  (core_req_write),
        .core_req_wdata  (core_req_wdata),
        .core_resp_valid (core_resp_valid),
        .core_resp_error (core_resp_error),
        .core_resp_rdata (core_resp_rdata),
        .core_irq        (core_irq)
    );

    // MEMORY BIST AND TAP
    ft_mbist u_mbist (
        .clk             (clk_core),
        .rst_n           (rst_core_sync_n),
        .scan_en         (scan_en),
        .idle            (host_idle),
        .host_bist_start (host_bist_start),
        .tap_start_req   (tap_start_req),
        .tap_start_ack   (tap_start_ack),
        .bist_starting   (bist_starting),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_status     (bist_status),
        .bist_en         (bist_en),
        .men_block       (men_block),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_addr       (bist_addr),
        .bist_wdata      (bist_wdata),
        .acc_rdata       (acc_rdata),
        .phasor_rdata    (phasor_rdata),
        .loop_rdata      (loop_rdata)
    );

    ft_tap u_tap (
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .tdo_oe        (tdo_oe),
        .bsr_mode      (bsr_mode),
        .bsr_capture   (bsr_capture),
        .bsr_shift     (bsr_shift),
        .bsr_update    (bsr_update),
        .bsr_tdo       (bsr_tdo),
        .core_rst_n    (rst_core_tap_n),
        .tap_start_req (tap_start_req),
        .tap_start_ack (tap_start_ack),
        .bist_status   (bist_status)
    );

    // SCAN
    // The chains are stitched after placement, which also connects scan_in.
    assign scan_out = 8'd0;

endmodule
