`timescale 1ns/1ps

module fringe_tracker_tb;

    // REGISTER MAP
    localparam logic [15:0] ADDR_ID               = 16'h0000;
    localparam logic [15:0] ADDR_CAPS             = 16'h0004;
    localparam logic [15:0] ADDR_CTRL             = 16'h0008;
    localparam logic [15:0] ADDR_STATUS           = 16'h000C;
    localparam logic [15:0] ADDR_IRQ_ENABLE       = 16'h0010;
    localparam logic [15:0] ADDR_ORDER            = 16'h0014;
    localparam logic [15:0] ADDR_DUMPS_PER_FRAME  = 16'h0018;
    localparam logic [15:0] ADDR_TRIAL_STEP       = 16'h001C;
    localparam logic [15:0] ADDR_WAVELENGTH       = 16'h0020;
    localparam logic [15:0] ADDR_WAVELENGTH_RECIP = 16'h0024;
    localparam logic [15:0] ADDR_FRINGE_THRESHOLD = 16'h0028;
    localparam logic [15:0] ADDR_NOFRINGE         = 16'h002C;
    localparam logic [15:0] ADDR_FRAME_COUNT      = 16'h0030;
    localparam logic [15:0] ADDR_EXPONENT         = 16'h0034;
    localparam logic [15:0] ADDR_BIST_CTRL        = 16'h0038;
    localparam logic [15:0] ADDR_BIST_STATUS      = 16'h003C;
    localparam logic [15:0] ADDR_LOOP             = 16'h2000;
    localparam logic [15:0] ADDR_PHASOR           = 16'h4000;

    localparam logic [31:0] ID_VALUE     = 32'h4654_0100;
    localparam logic [31:0] IDCODE_VALUE = 32'h1F7A_0001;

    localparam logic [31:0] CTRL_RUN          = 32'h1;
    localparam logic [31:0] CTRL_TABLES_VALID = 32'h2;

    localparam int STATUS_IDLE        = 0;
    localparam int STATUS_BIST_BUSY   = 1;
    localparam int STATUS_ORDER_ERROR = 8;
    localparam int STATUS_OVERRUN     = 9;
    localparam int STATUS_OUT_OVERRUN = 10;
    localparam int STATUS_FRAME_DONE  = 11;
    localparam int STATUS_BIST_DONE   = 12;

    localparam int BIST_BUSY        = 16;
    localparam int BIST_DONE        = 17;
    localparam int BIST_PASS        = 18;
    localparam int BIST_TAP_REFUSED = 19;

    // TAP
    localparam logic [3:0] IR_EXTEST       = 4'b0000;
    localparam logic [3:0] IR_SAMPLE       = 4'b0001;
    localparam logic [3:0] IR_IDCODE       = 4'b0010;
    localparam logic [3:0] IR_MBIST_START  = 4'b1000;
    localparam logic [3:0] IR_MBIST_RESULT = 4'b1001;
    localparam logic [3:0] IR_BYPASS       = 4'b1111;

    localparam int TAP_RESET     = 0;
    localparam int TAP_IDLE      = 1;
    localparam int TAP_SELECT_DR = 2;
    localparam int TAP_CAPTURE_DR = 3;
    localparam int TAP_SHIFT_DR  = 4;
    localparam int TAP_EXIT1_DR  = 5;
    localparam int TAP_PAUSE_DR  = 6;
    localparam int TAP_EXIT2_DR  = 7;
    localparam int TAP_UPDATE_DR = 8;
    localparam int TAP_SELECT_IR = 9;
    localparam int TAP_CAPTURE_IR = 10;
    localparam int TAP_SHIFT_IR  = 11;
    localparam int TAP_EXIT1_IR  = 12;
    localparam int TAP_PAUSE_IR  = 13;
    localparam int TAP_EXIT2_IR  = 14;
    localparam int TAP_UPDATE_IR = 15;

    localparam int BOUNDARY_LENGTH = 61;   // stands for the chip's pad ring

    // SIZES
    localparam int WORDS_PER_DUMP = 960;
    localparam int TELESCOPES     = 6;
    localparam int BASELINES      = 15;
    localparam int FRAME_WORDS    = 23;    // expected words per accepted frame
    localparam int STREAM_MAX     = 65536;
    localparam int TX_MAX         = 262144;
    localparam int RX_MAX         = 256;
    localparam int XFER_MAX       = 4096;
    localparam int WORD_BUFFER    = 8192;
    localparam int BIST_CYCLES    = 11275;

    localparam int RESP_OKAY      = 0;
    localparam int RESP_ERROR     = 1;
    localparam int RESP_ABANDONED = 2;
    localparam int RESP_NOT_SENT  = 3;

    localparam logic [31:0] FILL_FIRST  = 32'hA5C3_0F96;
    localparam logic [31:0] FILL_SECOND = 32'h5A3C_F069;

    // PORTS
    logic        clk_core;
    logic        rst_core_n;
    logic [31:0] s_axis_tdata;
    logic [10:0] s_axis_tuser;
    logic        s_axis_tvalid;
    wire         s_axis_tready;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    logic        m_axis_tready;

    logic        clk_fabric;
    logic        rst_fabric_n;
    logic        ahb_hsel;
    logic [15:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    wire         ahb_hready;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire         ahb_irq;

    logic        tck;
    logic        trst_n;
    logic        tms;
    logic        tdi;
    wire         tdo;
    wire         tdo_oe;
    wire         bsr_mode;
    wire         bsr_capture;
    wire         bsr_shift;
    wire         bsr_update;
    wire         bsr_tdo;

    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    logic        hready_held_low;   // another slave's wait state on the bus

    assign ahb_hready = hready_held_low ? 1'b0 : ahb_hreadyout;

    // DESIGN
    fringe_tracker dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .clk_fabric    (clk_fabric),
        .rst_fabric_n  (rst_fabric_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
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
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // PAD RING
    logic [BOUNDARY_LENGTH-1:0] pad_pins;
    wire  [BOUNDARY_LENGTH-1:0] pad_held;
    wire                        pad_extest;
    int                         pad_captures;
    int                         pad_updates;

    ft_tb_boundary_register #(.LENGTH(BOUNDARY_LENGTH)) pad_ring (
        .tck         (tck),
        .tdi         (tdi),
        .bsr_mode    (bsr_mode),
        .bsr_capture (bsr_capture),
        .bsr_shift   (bsr_shift),
        .bsr_update  (bsr_update),
        .bsr_tdo     (bsr_tdo),
        .pins        (pad_pins),
        .held        (pad_held),
        .extest      (pad_extest),
        .captures    (pad_captures),
        .updates     (pad_updates)
    );

    // PROTOCOL ASSERTIONS
    logic core_checked;
    logic fabric_checked;

    ft_tb_protocol protocol (
        .clk_core       (clk_core),
        .core_checked   (core_checked),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .clk_fabric     (clk_fabric),
        .fabric_checked (fabric_checked),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp)
    );

    // CLOCKS
    real core_period;

    initial begin
        clk_core = 1'b0;
        clk_fabric = 1'b0;
        tck = 1'b0;
    end

    initial begin : core_clock
        int high_ps;
        int low_ps;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.333;
        high_ps = $rtoi(core_period * 500.0);
        low_ps = $rtoi(core_period * 1000.0 + 0.5) - high_ps;
        #1.3;
        forever begin
            clk_core = 1'b1;
            #(high_ps / 1000.0);
            clk_core = 1'b0;
            #(low_ps / 1000.0);
        end
    end

    initial begin : fabric_clock
        #2.7;
        forever begin
            clk_fabric = 1'b1;
            #5.0;
            clk_fabric = 1'b0;
            #5.0;
        end
    end

    initial begin : tap_clock
        #4.1;
        forever begin
            tck = 1'b1;
            #25.0;
            tck = 1'b0;
            #25.0;
        end
    end

    longint core_cycle;
    longint fabric_cycle;
    longint tck_cycle;

    initial begin
        core_cycle = 0;
        fabric_cycle = 0;
        tck_cycle = 0;
    end

    always @(posedge clk_core) core_cycle <= core_cycle + 1;
    always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;
    always @(posedge tck) tck_cycle <= tck_cycle + 1;

    // VERDICT
    bit    failed;
    bit    test_started;
    string test_name;

    string fail_reason;

    function automatic void fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            fail_reason = reason;
        end
    endfunction

    initial begin : verdict
        wait (failed);
        $display("BENCH FAIL %s: %s (at %0.3f ns, core cycle %0d)", test_name, fail_reason, $realtime, core_cycle);
        $finish;
    end

    function automatic void note(input string text);
        $display("[%0.1f ns] %s", $realtime, text);
    endfunction

    // RESET STATE MONITORS
    // An output is judged only once its reset has acted. The release counts
    // follow the two-flop reset synchronizers: two rising edges after a release
    // the logic is still in reset.
    bit core_live;
    bit fabric_live;
    bit tap_live;
    int core_release_edges;
    int fabric_release_edges;

    initial begin
        core_live = 1'b0;
        fabric_live = 1'b0;
        tap_live = 1'b0;
        core_release_edges = 0;
        fabric_release_edges = 0;
        core_checked = 1'b0;
        fabric_checked = 1'b0;
    end

    always @(posedge clk_core) begin
        if (rst_core_n !== 1'b1) begin
            if (core_live) begin
                if (s_axis_tready !== 1'b0)
                    fail("s_axis_tready is not low while the core is in reset");
                if (m_axis_tvalid !== 1'b0)
                    fail("m_axis_tvalid is not low while the core is in reset");
            end
            core_live <= 1'b1;
            core_release_edges <= 0;
        end else if (core_live) begin
            if (core_release_edges < 2) begin
                if (s_axis_tready !== 1'b0)
                    fail("s_axis_tready rose before the core reset had passed its synchronizer");
                if (m_axis_tvalid !== 1'b0)
                    fail("m_axis_tvalid rose before the core reset had passed its synchronizer");
            end else begin
                if ($isunknown({s_axis_tready, m_axis_tvalid}))
                    fail("s_axis_tready or m_axis_tvalid is unknown");
                if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast}))
                    fail("a presented correction beat is unknown");
            end
            if (core_release_edges < 1000)
                core_release_edges <= core_release_edges + 1;
        end
    end

    always @(posedge clk_fabric) begin
        if (rst_fabric_n !== 1'b1) begin
            if (fabric_live) begin
                if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
                    fail("the AHB slave does not answer OKAY and ready while the fabric is in reset");
                if (ahb_irq !== 1'b0)
                    fail("ahb_irq is not low while the fabric is in reset");
            end
            fabric_live <= 1'b1;
            fabric_release_edges <= 0;
        end else if (fabric_live) begin
            if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
                fail("ahb_hreadyout, ahb_hresp or ahb_irq is unknown");
            if (fabric_release_edges < 1000)
                fabric_release_edges <= fabric_release_edges + 1;
        end
    end

    always @(negedge clk_core) core_checked <= core_live && rst_core_n === 1'b1 && core_release_edges >= 2;
    always @(negedge clk_fabric) fabric_checked <= fabric_live && rst_fabric_n === 1'b1 && fabric_release_edges >= 2;

    // TAP outputs drop as soon as trst_n is asserted
    always @(negedge trst_n) begin
        #0.05;
        if (tap_live && trst_n === 1'b0 && {tdo_oe, bsr_mode, bsr_capture, bsr_shift, bsr_update} !== 5'b0)
            fail("tdo_oe or a bsr_ control is not low right after trst_n was asserted");
    end

    // STREAM TRACKER
    // Follows the input order, resynchronization and overrun rules word by
    // word, so that the bench knows which frames the block accepts and when
    // each ends. The same class predicts a schedule before it is sent.
    class Tracker;
        int     order;
        int     dumps;
        int     slots;
        bit     resync;
        int     position;
        int     dump;
        bit     accepted_any;
        longint last_end;
        int     completed;
        int     overruns;
        int     order_errors;
        longint last_error_cycle;
        longint last_overrun_cycle;
        longint end_cycle[$];
        int     end_index[$];

        function new(int word_order, int frame_dumps, int sweep_slots);
            order = word_order;
            dumps = frame_dumps;
            slots = sweep_slots;
            resync = 1'b1;
            position = 0;
            dump = 0;
            accepted_any = 1'b0;
            last_end = 0;
            completed = 0;
            overruns = 0;
            order_errors = 0;
            last_error_cycle = 0;
            last_overrun_cycle = 0;
        endfunction

        function void restart();
            resync = 1'b1;
            position = 0;
            dump = 0;
        endfunction

        function void core_reset();
            restart();
            accepted_any = 1'b0;
        endfunction

        // Returns 1 when the word ends an accepted frame.
        function bit push(logic [10:0] tuser, longint cycle, int index);
            bit dump_end;
            int baseline;
            int channel;
            int expected_baseline;
            int expected_channel;
            dump_end = tuser[10];
            baseline = int'(tuser[9:6]);
            channel = int'(tuser[5:0]);
            if (resync) begin
                if (dump_end) begin
                    resync = 1'b0;
                    position = 0;
                    dump = 0;
                end
                return 1'b0;
            end
            if (order == 0) begin
                expected_baseline = position / 64;
                expected_channel = position % 64;
            end else begin
                expected_baseline = position % 15;
                expected_channel = position / 15;
            end
            if (baseline != expected_baseline || channel != expected_channel
                || dump_end != (position == WORDS_PER_DUMP - 1)) begin
                order_errors++;
                last_error_cycle = cycle;
                resync = !dump_end;
                position = 0;
                dump = 0;
                return 1'b0;
            end
            position++;
            if (position < WORDS_PER_DUMP)
                return 1'b0;
            position = 0;
            dump++;
            if (dump < dumps)
                return 1'b0;
            dump = 0;
            completed++;
            if (accepted_any && cycle - last_end < slots) begin
                overruns++;
                last_overrun_cycle = cycle;
                return 1'b0;
            end
            accepted_any = 1'b1;
            last_end = cycle;
            end_cycle.push_back(cycle);
            end_index.push_back(index);
            return 1'b1;
        endfunction
    endclass

    Tracker tracker;
    bit     tracking;

    // STREAM DRIVER
    // The stream is a program of words and idle runs. Words are driven on the
    // falling edge and taken on a rising edge with s_axis_tready high.
    logic [42:0] tx_word [0:TX_MAX-1];
    int          tx_idle [0:TX_MAX-1];    // 0 for a word, else idle cycles
    int          tx_count;
    int          tx_pos;
    int          tx_idle_done;
    bit          tx_taken;
    longint      tx_accepted;
    longint      tx_last_cycle;

    initial begin : stream_driver
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = '0;
        tx_count = 0;
        tx_pos = 0;
        tx_idle_done = 0;
        tx_taken = 1'b0;
        tx_accepted = 0;
        tx_last_cycle = 0;
        tracking = 1'b0;
        forever begin
            @(negedge clk_core);
            if (tx_taken) begin
                tx_taken = 1'b0;
                tx_pos++;
            end
            while (tx_pos < tx_count && tx_idle[tx_pos] > 0 && tx_idle_done >= tx_idle[tx_pos]) begin
                tx_idle_done = 0;
                tx_pos++;
            end
            if (tx_pos < tx_count && tx_idle[tx_pos] > 0) begin
                s_axis_tvalid = 1'b0;
                tx_idle_done++;
            end else if (tx_pos < tx_count) begin
                s_axis_tvalid = 1'b1;
                {s_axis_tuser, s_axis_tdata} = tx_word[tx_pos];
            end else begin
                s_axis_tvalid = 1'b0;
                s_axis_tuser = 11'h7FF;
                s_axis_tdata = $urandom;
            end
        end
    end

    always @(posedge clk_core) begin
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && rst_core_n === 1'b1) begin
            tx_taken = 1'b1;
            tx_accepted++;
            tx_last_cycle = core_cycle;
            if (tracking)
                void'(tracker.push(s_axis_tuser, core_cycle, tx_pos));
        end
    end

    always @(negedge rst_core_n) begin
        tracking = 1'b0;
        if (tracker != null)
            tracker.core_reset();
    end

    function automatic void tx_append_word(input logic [42:0] word);
        if (tx_count >= TX_MAX)
            fail("stream program full");
        tx_word[tx_count] = word;
        tx_idle[tx_count] = 0;
        tx_count++;
    endfunction

    function automatic void tx_append_idle(input int cycles);
        if (cycles <= 0)
            return;
        if (tx_count >= TX_MAX)
            fail("stream program full");
        tx_word[tx_count] = '0;
        tx_idle[tx_count] = cycles;
        tx_count++;
    endfunction

    function automatic logic [10:0] position_tuser(input int order, input int position);
        int baseline;
        int channel;
        if (order == 0) begin
            baseline = position / 64;
            channel = position % 64;
        end else begin
            baseline = position % 15;
            channel = position / 15;
        end
        return {position == WORDS_PER_DUMP - 1, 4'(baseline), 6'(channel)};
    endfunction

    // Words of a dump in correct order but without dump_end, to stand for a
    // correlator that is already mid-dump when the block starts listening.
    function automatic void tx_append_mid_dump(input int order, input int first, input int last);
        for (int p = first; p <= last; p++)
            tx_append_word({position_tuser(order, p), 32'($urandom)});
    endfunction

    task automatic wait_stream_sent();
        while (tx_pos < tx_count || tx_taken)
            @(negedge clk_core);
    endtask

    // CORRECTION PORT
    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_CREDIT = 2;

    int          out_ready_mode;
    int          out_ready_credit;
    logic [31:0] rx_beat [0:RX_MAX*6-1];
    longint      rx_cycle [0:RX_MAX-1];
    int          rx_packets;
    int          rx_index;              // beat index within the packet on the port
    int          rx_beats;
    int          rx_partial_dropped;

    initial begin : correction_ready
        m_axis_tready = 1'b1;
        out_ready_mode = READY_HIGH;
        out_ready_credit = 0;
        rx_packets = 0;
        rx_index = 0;
        rx_beats = 0;
        rx_partial_dropped = 0;
        forever begin
            @(negedge clk_core);
            case (out_ready_mode)
                READY_LOW:    m_axis_tready = 1'b0;
                READY_CREDIT: m_axis_tready = out_ready_credit > 0;
                default:      m_axis_tready = 1'b1;
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (core_checked && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            if (m_axis_tdata[31:27] !== 5'b0 || m_axis_tdata[26:24] !== 3'(rx_index))
                fail($sformatf("beat %0d of packet %0d carries telescope field %h", rx_index, rx_packets, m_axis_tdata[31:24]));
            if (m_axis_tlast !== (rx_index == 5))
                fail($sformatf("m_axis_tlast is %b on beat %0d", m_axis_tlast, rx_index));
            if (rx_packets >= RX_MAX)
                fail("too many correction packets");
            rx_beat[rx_packets * 6 + rx_index] = m_axis_tdata;
            rx_beats++;
            if (out_ready_credit > 0)
                out_ready_credit--;
            if (rx_index == 5) begin
                rx_cycle[rx_packets] = core_cycle;
                rx_packets++;
                rx_index = 0;
            end else begin
                rx_index++;
            end
        end
    end

    always @(negedge rst_core_n) begin
        if (rx_index != 0)
            rx_partial_dropped++;
        rx_index = 0;
    end

    // TAP-READY MONITOR
    // Counts the runs of s_axis_tready low outside reset, one per BIST.
    int     tready_low_runs;
    longint tready_low_cycles;
    longint tready_run_cycles;      // length of the latest low run
    logic   tready_before;

    initial begin
        tready_low_runs = 0;
        tready_low_cycles = 0;
        tready_run_cycles = 0;
        tready_before = 1'b1;
    end

    always @(posedge clk_core) begin
        if (core_checked) begin
            if (s_axis_tready === 1'b0) begin
                tready_low_cycles++;
                if (tready_before === 1'b1) begin
                    tready_low_runs++;
                    tready_run_cycles = 0;
                end
                tready_run_cycles++;
            end
            tready_before <= s_axis_tready;
        end else begin
            tready_before <= 1'b1;
        end
    end

    // AHB MASTER
    // Transfers are pipelined: the next address phase is on the bus during the
    // data phase of the one before.
    logic [15:0] xfer_addr  [0:XFER_MAX-1];
    logic        xfer_write [0:XFER_MAX-1];
    logic [31:0] xfer_wdata [0:XFER_MAX-1];
    logic [2:0]  xfer_size  [0:XFER_MAX-1];
    logic [1:0]  xfer_trans [0:XFER_MAX-1];
    logic [31:0] xfer_rdata [0:XFER_MAX-1];
    int          xfer_resp  [0:XFER_MAX-1];
    bit          ahb_lock;
    int          ahb_wait_limit;

    initial begin
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_hwdata = '0;
        hready_held_low = 1'b0;
        ahb_lock = 1'b0;
        ahb_wait_limit = 2000;
    end

    // Transfers of a batch are set up in the xfer arrays by one caller at a
    // time, between ahb_acquire and ahb_release.
    task automatic ahb_acquire();
        if (ahb_lock)
            fail("two callers use the AHB master at once");
        ahb_lock = 1'b1;
    endtask

    task automatic ahb_release();
        ahb_lock = 1'b0;
    endtask

    function automatic void ahb_set(input int index, input logic write, input logic [15:0] addr,
                                    input logic [31:0] data);
        xfer_addr[index] = addr;
        xfer_write[index] = write;
        xfer_wdata[index] = data;
        xfer_size[index] = 3'b010;
        xfer_trans[index] = 2'b10;
        xfer_rdata[index] = '0;
        xfer_resp[index] = RESP_NOT_SENT;
    endfunction

    function automatic void ahb_drive(input int address_on, input int data_on);
        if (address_on >= 0) begin
            ahb_hsel = 1'b1;
            ahb_haddr = xfer_addr[address_on];
            ahb_htrans = xfer_trans[address_on];
            ahb_hwrite = xfer_write[address_on];
            ahb_hsize = xfer_size[address_on];
        end else begin
            ahb_hsel = 1'b0;
            ahb_haddr = 16'($urandom);
            ahb_htrans = 2'b00;
            ahb_hwrite = 1'($urandom);
            ahb_hsize = 3'b010;
        end
        if (data_on >= 0 && xfer_write[data_on])
            ahb_hwdata = xfer_wdata[data_on];
        else
            ahb_hwdata = $urandom;
    endfunction

    // One process runs the transfers that callers hand to it, because the
    // simulator would otherwise copy this loop into every caller. A single
    // access is also judged there. A fabric reset abandons what is left.
    localparam int EXPECT_ANY   = 0;
    localparam int EXPECT_OKAY  = 1;
    localparam int EXPECT_ERROR = 2;
    localparam int EXPECT_VALUE = 3;

    int          ahb_count;
    bit          ahb_go;
    bit          ahb_done;
    bit          one_access;         // a single transfer described below
    logic        one_write;
    logic [15:0] one_addr;
    logic [31:0] one_data;
    logic [2:0]  one_size;
    int          one_expect;
    logic [31:0] one_value;
    logic [31:0] one_mask;
    string       one_what;
    int          one_resp;
    logic [31:0] one_rdata;

    function automatic string resp_name(input int resp);
        case (resp)
            RESP_OKAY:      return "OKAY";
            RESP_ERROR:     return "ERROR";
            RESP_ABANDONED: return "no response (fabric reset)";
            default:        return "not sent";
        endcase
    endfunction

    function automatic void judge_one();
        string access;
        access = one_write ? $sformatf("write of %h to %h", one_data, one_addr) : $sformatf("read of %h", one_addr);
        if (one_what != "")
            access = {access, " (", one_what, ")"};
        one_resp = xfer_resp[0];
        one_rdata = xfer_rdata[0];
        if ((one_expect == EXPECT_OKAY || one_expect == EXPECT_VALUE) && one_resp != RESP_OKAY)
            fail($sformatf("%s got %s", access, resp_name(one_resp)));
        else if (one_expect == EXPECT_ERROR && one_resp != RESP_ERROR)
            fail($sformatf("%s got %s, not ERROR", access, resp_name(one_resp)));
        else if (one_expect == EXPECT_VALUE && (one_rdata & one_mask) !== (one_value & one_mask))
            fail($sformatf("%s returned %h, expected %h (mask %h)", access, one_rdata & one_mask, one_value & one_mask, one_mask));
    endfunction

    initial begin : ahb_master
        int  address_on;
        int  data_on;
        int  next;
        int  waits;
        bit  response;
        ahb_go = 1'b0;
        ahb_done = 1'b0;
        one_access = 1'b0;
        forever begin
            wait (ahb_go);
            ahb_go = 1'b0;
            if (one_access) begin
                ahb_set(0, one_write, one_addr, one_data);
                xfer_size[0] = one_size;
                ahb_count = 1;
            end
            address_on = -1;
            data_on = -1;
            next = 0;
            waits = 0;
            @(negedge clk_fabric);
            if (ahb_count > 0 && rst_fabric_n === 1'b1) begin
                address_on = 0;
                next = 1;
            end
            ahb_drive(address_on, data_on);
            while (address_on >= 0 || data_on >= 0) begin
                @(posedge clk_fabric);
                if (rst_fabric_n !== 1'b1) begin
                    if (data_on >= 0)
                        xfer_resp[data_on] = RESP_ABANDONED;
                    if (address_on >= 0)
                        xfer_resp[address_on] = RESP_ABANDONED;
                    address_on = -1;
                    data_on = -1;
                end else if (ahb_hreadyout === 1'b1) begin
                    if (data_on >= 0) begin
                        response = ahb_hresp;
                        xfer_resp[data_on] = response ? RESP_ERROR : RESP_OKAY;
                        xfer_rdata[data_on] = ahb_hrdata;
                        if (!xfer_write[data_on] && !response && $isunknown(ahb_hrdata))
                            fail($sformatf("read of %h returned unknown data", xfer_addr[data_on]));
                    end
                    data_on = address_on;
                    address_on = -1;
                    if (next < ahb_count) begin
                        address_on = next;
                        next++;
                    end
                    waits = 0;
                end else if (ahb_hreadyout === 1'b0) begin
                    if (data_on < 0)
                        fail("ahb_hreadyout is low with no transfer in its data phase");
                    waits++;
                    if (waits > ahb_wait_limit)
                        fail($sformatf("transfer to %h has no response after %0d wait states", xfer_addr[data_on], waits));
                end else begin
                    fail("ahb_hreadyout is unknown");
                end
                @(negedge clk_fabric);
                ahb_drive(address_on, data_on);
            end
            if (one_access)
                judge_one();
            one_access = 1'b0;
            ahb_done = 1'b1;
        end
    end

    task automatic ahb_run(input int count);
        ahb_count = count;
        ahb_done = 1'b0;
        ahb_go = 1'b1;
        wait (ahb_done);
    endtask

    task automatic host_access(input logic write, input logic [15:0] addr, input logic [31:0] data, input int expect_kind,
                               input logic [31:0] value, input logic [31:0] mask, input string what);
        ahb_acquire();
        one_access = 1'b1;
        one_write = write;
        one_addr = addr;
        one_data = data;
        one_size = 3'b010;
        one_expect = expect_kind;
        one_value = value;
        one_mask = mask;
        one_what = what;
        ahb_done = 1'b0;
        ahb_go = 1'b1;
        wait (ahb_done);
        ahb_release();
    endtask

    // REGISTER ACCESS
    task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, output int resp);
        host_access(1'b0, addr, '0, EXPECT_ANY, '0, '0, "");
        data = one_rdata;
        resp = one_resp;
    endtask

    task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, output int resp);
        host_access(1'b1, addr, data, EXPECT_ANY, '0, '0, "");
        resp = one_resp;
    endtask

    task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
        host_access(1'b0, addr, '0, EXPECT_OKAY, '0, '0, "");
        data = one_rdata;
    endtask

    task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
        host_access(1'b1, addr, data, EXPECT_OKAY, '0, '0, "");
    endtask

    task automatic write_error(input logic [15:0] addr, input logic [31:0] data, input string why);
        host_access(1'b1, addr, data, EXPECT_ERROR, '0, '0, why);
    endtask

    task automatic read_error(input logic [15:0] addr, input string why);
        host_access(1'b0, addr, '0, EXPECT_ERROR, '0, '0, why);
    endtask

    task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask,
                              input string what);
        host_access(1'b0, addr, '0, EXPECT_VALUE, value, mask, what);
    endtask

    task automatic read_status(output logic [31:0] status);
        read_ok(ADDR_STATUS, status);
    endtask

    task automatic expect_status_bit(input int index, input bit value, input string what);
        logic [31:0] status;
        read_status(status);
        if (status[index] !== value)
            fail($sformatf("STATUS bit %0d (%s) is %b, expected %b (STATUS %h)", index, what, status[index], value, status));
    endtask

    task automatic wait_idle(input int limit_cycles);
        logic [31:0] status;
        longint      start;
        start = core_cycle;
        forever begin
            read_status(status);
            if (status[STATUS_IDLE] === 1'b1)
                break;
            if (core_cycle - start > limit_cycles)
                fail($sformatf("IDLE not set %0d cycles after RUN was cleared (STATUS %h)", limit_cycles, status));
            repeat (16) @(negedge clk_fabric);
        end
    endtask

    task automatic wait_fabric(input int cycles);
        repeat (cycles) @(negedge clk_fabric);
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    task automatic wait_until_core(input longint cycle);
        while (core_cycle < cycle)
            @(negedge clk_core);
    endtask

    // IRQ
    // The sticky bit is set on entry. The interrupt follows its enable and the
    // write that clears the bit, through the fabric synchronizer.
    task automatic wait_irq(input logic value, input string what);
        int n;
        for (n = 0; n < 12; n++) begin
            @(posedge clk_fabric);
            if (ahb_irq === value)
                return;
        end
        fail($sformatf("ahb_irq did not go to %b %s", value, what));
    endtask

    task automatic check_irq_body(input int index, input string what);
        write_ok(ADDR_IRQ_ENABLE, 32'h0);
        wait_fabric(6);
        if (ahb_irq !== 1'b0)
            fail($sformatf("ahb_irq is high with IRQ_ENABLE clear (%s)", what));
        write_ok(ADDR_IRQ_ENABLE, 32'(1) << index);
        wait_irq(1'b1, $sformatf("once %s was enabled", what));
        write_ok(ADDR_STATUS, 32'(1) << index);
        wait_irq(1'b0, $sformatf("once %s was cleared", what));
        write_ok(ADDR_IRQ_ENABLE, 32'h0);
    endtask

    // TAP DRIVER
    // TMS and TDI change on the falling edge of TCK and TDO is taken on the
    // rising edge, as a tester does.
    initial begin
        tms = 1'b1;
        tdi = 1'b0;
        pad_pins = '0;
    end

    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic tap_move(input logic tms_value);
        logic ignored;
        tap_step(tms_value, 1'b0, ignored);
    endtask

    task automatic tap_reset_by_tms();
        repeat (5) tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // From Run-Test/Idle back to it, shifting length bits, LSB first.
    task automatic tap_shift_ir(input logic [15:0] bits, input int length, output logic [15:0] captured);
        logic out;
        captured = '0;
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, bits[i], out);
            captured[i] = out;
        end
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    task automatic tap_shift_dr(input logic [127:0] bits, input int length, output logic [127:0] captured);
        logic out;
        captured = '0;
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, bits[i], out);
            captured[i] = out;
        end
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    task automatic tap_instruction(input logic [3:0] code);
        logic [15:0] captured;
        tap_shift_ir({12'b0, code}, 4, captured);
        if (captured[3:0] !== 4'b0001)
            fail($sformatf("instruction register captured %b, not 0001", captured[3:0]));
    endtask

    task automatic tap_read_result(output logic [19:0] result);
        logic [127:0] captured;
        tap_shift_dr('0, 20, captured);
        result = captured[19:0];
    endtask

    // From Run-Test/Idle, with MBIST_START loaded. The request leaves on
    // Update-DR, entered 225 ns after the falling edge that starts the task.
    task automatic tap_bist_start();
        logic out;
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_step(1'b1, 1'b1, out);
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // TAP MODEL
    // The IEEE 1149.1 controller, stepped by the same TMS, judges tdo_oe and
    // the boundary register controls on every rising edge.
    int         tap_state;
    logic [3:0] tap_ir_shift;
    logic [3:0] tap_instr;
    bit         tap_fresh_reset;
    realtime    tck_fall_time;
    realtime    tck_rise_time;
    int         tap_shifts;           // boundary bits shifted since Capture-DR
    logic       tap_return_cell;      // block's cell between bsr_tdo and tdo

    initial begin
        tap_state = TAP_RESET;
        tap_ir_shift = 4'b0001;
        tap_instr = IR_IDCODE;
        tap_fresh_reset = 1'b0;
        tck_fall_time = -1.0;
        tck_rise_time = -1.0;
        tap_shifts = 0;
        tap_return_cell = 1'bx;
    end

    function automatic int tap_next(input int state, input logic tms_value);
        case (state)
            TAP_RESET:      return tms_value ? TAP_RESET : TAP_IDLE;
            TAP_IDLE:       return tms_value ? TAP_SELECT_DR : TAP_IDLE;
            TAP_SELECT_DR:  return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
            TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
            TAP_SHIFT_DR:   return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
            TAP_EXIT1_DR:   return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
            TAP_PAUSE_DR:   return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
            TAP_EXIT2_DR:   return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
            TAP_UPDATE_DR:  return tms_value ? TAP_SELECT_DR : TAP_IDLE;
            TAP_SELECT_IR:  return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
            TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
            TAP_SHIFT_IR:   return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
            TAP_EXIT1_IR:   return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
            TAP_PAUSE_IR:   return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
            TAP_EXIT2_IR:   return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
            default:        return tms_value ? TAP_SELECT_DR : TAP_IDLE;
        endcase
    endfunction

    function automatic bit boundary_selected(input logic [3:0] instr);
        return instr == IR_EXTEST || instr == IR_SAMPLE;
    endfunction

    always @(posedge tck or negedge trst_n) begin
        if (trst_n !== 1'b1) begin
            tap_state = TAP_RESET;
            tap_instr = IR_IDCODE;
            tap_fresh_reset = 1'b0;
        end else begin
            if (tap_live) begin
                if (tdo_oe !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
                    fail($sformatf("tdo_oe is %b in TAP state %0d", tdo_oe, tap_state));
                if (bsr_capture !== (boundary_selected(tap_instr) && tap_state == TAP_CAPTURE_DR))
                    fail($sformatf("bsr_capture is %b in TAP state %0d, instruction %b", bsr_capture, tap_state, tap_instr));
                if (bsr_shift !== (boundary_selected(tap_instr) && tap_state == TAP_SHIFT_DR))
                    fail($sformatf("bsr_shift is %b in TAP state %0d, instruction %b", bsr_shift, tap_state, tap_instr));
                if (bsr_update !== (boundary_selected(tap_instr) && tap_state == TAP_UPDATE_DR))
                    fail($sformatf("bsr_update is %b in TAP state %0d, instruction %b", bsr_update, tap_state, tap_instr));
                if (!tap_fresh_reset && bsr_mode !== (tap_instr == IR_EXTEST))
                    fail($sformatf("bsr_mode is %b with instruction %b in TAP state %0d", bsr_mode, tap_instr, tap_state));
                if (tap_state == TAP_SHIFT_DR && boundary_selected(tap_instr) && tdo !== tap_return_cell)
                    fail($sformatf("tdo is %b in Shift-DR, return cell %b (boundary shifts so far %0d)", tdo, tap_return_cell, tap_shifts));
                if ((tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR) && $isunknown(tdo))
                    fail("tdo is unknown while shifting");
            end
            case (tap_state)
                TAP_CAPTURE_DR: begin
                    tap_shifts = 0;
                    tap_return_cell = 1'b0;
                end
                TAP_SHIFT_DR: begin
                    tap_shifts++;
                    tap_return_cell = bsr_tdo;
                end
                TAP_CAPTURE_IR: tap_ir_shift = 4'b0001;
                TAP_SHIFT_IR:   tap_ir_shift = {tdi, tap_ir_shift[3:1]};
                TAP_UPDATE_IR:  tap_instr = tap_ir_shift;
                default:        ;
            endcase
            tap_fresh_reset = tap_next(tap_state, tms) == TAP_RESET && tap_state != TAP_RESET;
            tap_state = tap_next(tap_state, tms);
            if (tap_state == TAP_RESET)
                tap_instr = IR_IDCODE;
        end
    end

    always @(negedge tck) tck_fall_time = $realtime;
    always @(posedge tck) tck_rise_time = $realtime;

    always @(tdo or tdo_oe) begin
        if (tap_live && trst_n === 1'b1) begin
            tdo_on_falling_edge: assert ($realtime == tck_fall_time && tck === 1'b0)
            else $error("BENCH FAIL tdo or tdo_oe changed away from a falling edge of tck");
        end
    end

    always @(bsr_mode) begin
        if (tap_live && trst_n === 1'b1) begin
            bsr_mode_on_rising_edge: assert ($realtime == tck_rise_time && tck === 1'b1)
            else $error("BENCH FAIL bsr_mode changed away from a rising edge of tck");
        end
    end

    // CASE FILES
    string       cases_dir;
    string       case_name;
    logic [31:0] word_buffer [0:WORD_BUFFER-1];
    logic [31:0] word_copy [0:WORD_BUFFER-1];
    logic [42:0] stream_buffer [0:STREAM_MAX-1];
    logic [42:0] case_stream [0:STREAM_MAX-1];
    logic [31:0] case_phasor [0:2047];
    logic [31:0] case_loop [0:255];
    logic [31:0] expected_words [0:1][0:WORD_BUFFER-1];
    int          expected_frames [0:1];
    int          expected_overruns [0:1];
    int          case_stream_words;

    int          cfg_order;
    int          cfg_dumps;
    logic [31:0] cfg_trial_step;
    logic [31:0] cfg_wavelength;
    logic [31:0] cfg_recip;
    logic [31:0] cfg_threshold;
    int          cfg_frames;
    int          cfg_gap;
    int          cfg_stall;
    int          frame_stream_words;

    // $readmemh leaves missing entries as they were, so each file is read over
    // two different fills: an entry that the file gives reads alike both times.
    task automatic read_words(input string file, input int count, input string what);
        if (count + 1 > WORD_BUFFER)
            fail($sformatf("%s is larger than the bench expects", file));
        for (int i = 0; i < WORD_BUFFER; i++)
            word_buffer[i] = FILL_FIRST;
        $readmemh(file, word_buffer);
        for (int i = 0; i < WORD_BUFFER; i++)
            word_copy[i] = word_buffer[i];
        for (int i = 0; i < WORD_BUFFER; i++)
            word_buffer[i] = FILL_SECOND;
        $readmemh(file, word_buffer);
        if (word_buffer[count - 1] !== word_copy[count - 1])
            fail($sformatf("%s has fewer than the %0d words of %s", file, count, what));
        if (word_copy[count] === FILL_FIRST && word_buffer[count] === FILL_SECOND)
            return;
        fail($sformatf("%s has more than the %0d words of %s", file, count, what));
    endtask

    task automatic read_expected(input string file, input int which);
        int frames;
        for (int i = 0; i < WORD_BUFFER; i++)
            word_buffer[i] = FILL_FIRST;
        $readmemh(file, word_buffer);
        frames = int'(word_buffer[0]);
        if (word_buffer[0] === FILL_FIRST || frames < 0 || frames > 64)
            fail($sformatf("%s does not start with a frame count", file));
        read_words(file, 1 + FRAME_WORDS * frames + 1 + 256, "an expected file");
        for (int i = 0; i < WORD_BUFFER; i++)
            expected_words[which][i] = word_copy[i];
        expected_frames[which] = frames;
        expected_overruns[which] = int'(word_copy[1 + FRAME_WORDS * frames]);
    endtask

    task automatic load_case_body(input string name);
        string folder;
        logic [42:0] first;
        folder = {cases_dir, "/", name};
        case_name = name;

        read_words({folder, "/config.hex"}, 9, "a configuration");
        cfg_order = int'(word_copy[0]);
        cfg_dumps = int'(word_copy[1]);
        cfg_trial_step = word_copy[2];
        cfg_wavelength = word_copy[3];
        cfg_recip = word_copy[4];
        cfg_threshold = word_copy[5];
        cfg_frames = int'(word_copy[6]);
        cfg_gap = int'(word_copy[7]);
        cfg_stall = int'(word_copy[8]);
        if (cfg_order > 1 || cfg_dumps < 1 || cfg_dumps > 64 || cfg_frames < 1 || cfg_gap < 0)
            fail($sformatf("case %s has a configuration out of range", name));
        if (cfg_stall != 0)
            fail($sformatf("case %s asks for STALL_MODE %0d, which this bench does not drive", name, cfg_stall));
        frame_stream_words = cfg_dumps * WORDS_PER_DUMP;
        case_stream_words = 1 + cfg_frames * frame_stream_words;
        if (case_stream_words + 1 > STREAM_MAX)
            fail($sformatf("case %s has a stream longer than the bench holds", name));

        read_words({folder, "/phasor.hex"}, 2048, "the phasor table");
        for (int i = 0; i < 2048; i++)
            case_phasor[i] = word_copy[i];
        read_words({folder, "/loop.hex"}, 256, "the loop table");
        for (int i = 0; i < 256; i++)
            case_loop[i] = word_copy[i];

        for (int i = 0; i < STREAM_MAX; i++)
            stream_buffer[i] = {11'h7FF, FILL_FIRST};
        $readmemh({folder, "/stream.hex"}, stream_buffer);
        for (int i = 0; i < STREAM_MAX; i++)
            case_stream[i] = stream_buffer[i];
        for (int i = 0; i < STREAM_MAX; i++)
            stream_buffer[i] = {11'h7FF, FILL_SECOND};
        $readmemh({folder, "/stream.hex"}, stream_buffer);
        if (stream_buffer[case_stream_words - 1] !== case_stream[case_stream_words - 1]
            || !(case_stream[case_stream_words] === {11'h7FF, FILL_FIRST}
                 && stream_buffer[case_stream_words] === {11'h7FF, FILL_SECOND}))
            fail($sformatf("%s/stream.hex does not hold %0d words", folder, case_stream_words));
        first = case_stream[0];
        if (first[42] !== 1'b1)
            fail($sformatf("%s/stream.hex does not start with a word carrying dump_end", folder));

        read_expected({folder, "/expected_l4.hex"}, 0);
        read_expected({folder, "/expected_l2.hex"}, 1);
        check_expected_loop(0);
        check_expected_loop(1);
        note($sformatf("case %s: ORDER %0d, DUMPS_PER_FRAME %0d, %0d frames, GAP %0d; expected %0d frames at four lanes, %0d at two",
                       name, cfg_order, cfg_dumps, cfg_frames, cfg_gap, expected_frames[0], expected_frames[1]));
    endtask

    function automatic logic [31:0] expected_word(input int which, input int index);
        return expected_words[which][index];
    endfunction

    function automatic int expected_base(input int frame);
        return 1 + FRAME_WORDS * frame;
    endfunction

    // LOOP REFERENCE
    // The loop update is run again here over the baseline values of the
    // expected file, from the case's loop table. The expected corrections,
    // no-fringe values and final state must follow from them before the block
    // is compared with them.
    function automatic longint saturate(input longint value, input int bits);
        longint high;
        longint low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low = -(longint'(1) <<< (bits - 1));
        if (value > high)
            return high;
        if (value < low)
            return low;
        return value;
    endfunction

    function automatic longint signed_field(input logic [31:0] word, input int bits);
        longint value;
        value = longint'(word) & ((longint'(1) <<< bits) - 1);
        if (value >= (longint'(1) <<< (bits - 1)))
            value = value - (longint'(1) <<< bits);
        return value;
    endfunction

    function automatic void check_expected_loop(input int which);
        longint position [0:5];
        longint rate [0:5];
        longint predicted [0:5];
        longint total [0:5];
        longint value [0:14];
        longint projected;
        longint innovation;
        longint correction;
        logic [31:0] word;
        logic [31:0] nofringe;
        int base;
        int first_telescope [0:14];
        int second_telescope [0:14];
        int b;
        string label;

        label = $sformatf("%s expected_l%0d", case_name, which == 0 ? 4 : 2);
        b = 0;
        for (int i = 0; i < TELESCOPES; i++)
            for (int j = i + 1; j < TELESCOPES; j++) begin
                first_telescope[b] = i;
                second_telescope[b] = j;
                b++;
            end
        for (int t = 0; t < TELESCOPES; t++) begin
            position[t] = signed_field(case_loop[8'h70 + t], 32);
            rate[t] = signed_field(case_loop[8'h78 + t], 32);
        end

        for (int f = 0; f < expected_frames[which]; f++) begin
            base = expected_base(f);
            nofringe = expected_word(which, base + 6);
            if (nofringe[31:15] !== '0 || expected_word(which, base + 7) > 7)
                fail($sformatf("%s frame %0d: NOFRINGE or EXPONENT out of range", label, f));
            for (int t = 0; t < TELESCOPES; t++)
                predicted[t] = saturate(position[t] + rate[t], 32);
            for (int k = 0; k < BASELINES; k++) begin
                word = expected_word(which, base + 8 + k);
                value[k] = signed_field(word, 24);
                if (word[31:25] !== '0 || word[24] !== nofringe[k])
                    fail($sformatf("%s frame %0d: baseline word %0d is %h against NOFRINGE %h", label, f, k, word, nofringe));
                if (word[24] && value[k] != saturate((predicted[second_telescope[k]] >>> 8) - (predicted[first_telescope[k]] >>> 8), 24))
                    fail($sformatf("%s frame %0d: baseline %0d has no fringe but its value %0d is not the prediction", label, f, k, value[k]));
            end
            for (int t = 0; t < TELESCOPES; t++) begin
                total[t] = 0;
                for (int k = 0; k < BASELINES; k++)
                    total[t] += signed_field(case_loop[16 * t + k], 16) * value[k];
                projected = saturate((total[t] + (longint'(1) <<< 13)) >>> 14, 24);
                innovation = saturate((projected <<< 8) - predicted[t], 32);
                position[t] = saturate(predicted[t] + ((signed_field(case_loop[8'h60 + t], 16) * innovation + (longint'(1) <<< 14)) >>> 15), 32);
                rate[t] = saturate(rate[t] + ((signed_field(case_loop[8'h68 + t], 16) * innovation + (longint'(1) <<< 14)) >>> 15), 32);
                correction = saturate(-(position[t] >>> 8), 24);
                if (expected_word(which, base + t) !== {5'b0, 3'(t), 24'(correction)})
                    fail($sformatf("%s frame %0d: beat %0d is %h, the loop rule gives %h", label, f, t,
                                   expected_word(which, base + t), {5'b0, 3'(t), 24'(correction)}));
            end
        end

        base = expected_base(expected_frames[which]) + 1;
        for (int i = 0; i < 256; i++) begin
            word = case_loop[i];
            if (i >= 8'h70 && i < 8'h76)
                word = 32'(position[i - 8'h70]);
            else if (i >= 8'h78 && i < 8'h7E)
                word = 32'(rate[i - 8'h78]);
            else if (i >= 8'h80 && i < 8'h8F && expected_frames[which] > 0)
                word = expected_word(which, expected_base(expected_frames[which] - 1) + 8 + i - 8'h80);
            if (expected_word(which, base + i) !== word)
                fail($sformatf("%s: final loop word %h is %h, the loop rule gives %h", label, i, expected_word(which, base + i), word));
        end
    endfunction

    // SCHEDULE
    // Predicts which frames are accepted when the case's words are sent one a
    // cycle with gap idle cycles after every frame, at the given lane count.
    function automatic Tracker predict(input int gap, input int lanes);
        Tracker t;
        longint cycle;
        t = new(cfg_order, cfg_dumps, 30720 / lanes);
        t.restart();
        for (int i = 0; i < case_stream_words; i++) begin
            cycle = i == 0 ? 0 : longint'(i) + longint'(gap) * ((i - 1) / frame_stream_words);
            void'(t.push(case_stream[i][42:32], cycle, i));
        end
        return t;
    endfunction

    function automatic bit same_frames(input Tracker a, input Tracker b);
        if (a.end_index.size() != b.end_index.size() || a.overruns != b.overruns)
            return 1'b0;
        foreach (a.end_index[i])
            if (a.end_index[i] != b.end_index[i])
                return 1'b0;
        return 1'b1;
    endfunction

    int lanes;
    int slots;
    int trials_per_lane;
    int expected_file;        // 0: expected_l4, 1: expected_l2
    int schedule_gap;

    // The expected file of target_lanes is used. The gap is the case's own
    // unless compress is set, or the block's lane count differs; then the
    // shortest gap that keeps exactly the same frames accepted is taken.
    function automatic void choose_schedule_body(input int target_lanes, input bit compress);
        Tracker target;
        Tracker trial;
        int     candidates [0:2];
        target = predict(cfg_gap, target_lanes);
        expected_file = target_lanes == 4 ? 0 : 1;
        if (target.end_index.size() != expected_frames[expected_file] || target.overruns != expected_overruns[expected_file])
            fail($sformatf("case %s: the bench accepts %0d frames with %0d overruns at %0d lanes, the expected file %0d and %0d",
                           case_name, target.end_index.size(), target.overruns, target_lanes,
                           expected_frames[expected_file], expected_overruns[expected_file]));
        if (target_lanes == lanes && !compress) begin
            schedule_gap = cfg_gap;
            return;
        end
        candidates[0] = slots > frame_stream_words ? slots - frame_stream_words : 0;
        candidates[1] = cfg_gap;
        candidates[2] = cfg_gap > slots ? cfg_gap : slots;
        foreach (candidates[i]) begin
            if (compress || candidates[i] >= cfg_gap || target_lanes != lanes) begin
                trial = predict(candidates[i], lanes);
                if (same_frames(trial, target)) begin
                    schedule_gap = candidates[i];
                    return;
                end
            end
        end
        fail($sformatf("case %s: no gap gives the frames of the %0d-lane expected file", case_name, target_lanes));
    endfunction

    // TABLES
    logic [31:0] shadow_phasor [0:2047];
    bit          shadow_phasor_known [0:2047];
    logic [31:0] shadow_loop [0:255];
    bit          shadow_loop_known [0:255];

    function automatic void forget_tables();
        for (int i = 0; i < 2048; i++)
            shadow_phasor_known[i] = 1'b0;
        for (int i = 0; i < 256; i++)
            shadow_loop_known[i] = 1'b0;
    endfunction

    // Writes the words that differ from what the bench knows is loaded.
    task automatic load_tables_body();
        int n;
        n = 0;
        ahb_acquire();
        for (int i = 0; i < 2048; i++)
            if (!shadow_phasor_known[i] || shadow_phasor[i] !== case_phasor[i]) begin
                ahb_set(n, 1'b1, ADDR_PHASOR + 16'(4 * i), case_phasor[i]);
                if (n > 0 && xfer_addr[n - 1] + 16'd4 == xfer_addr[n])
                    xfer_trans[n] = 2'b11;
                n++;
            end
        for (int i = 0; i < 256; i++)
            if (!shadow_loop_known[i] || shadow_loop[i] !== case_loop[i]) begin
                ahb_set(n, 1'b1, ADDR_LOOP + 16'(4 * i), case_loop[i]);
                if (n > 0 && xfer_addr[n - 1] + 16'd4 == xfer_addr[n])
                    xfer_trans[n] = 2'b11;
                n++;
            end
        ahb_run(n);
        for (int i = 0; i < n; i++)
            if (xfer_resp[i] != RESP_OKAY)
                fail($sformatf("table write to %h got %s", xfer_addr[i], resp_name(xfer_resp[i])));
        ahb_release();
        for (int i = 0; i < 2048; i++) begin
            shadow_phasor[i] = case_phasor[i];
            shadow_phasor_known[i] = 1'b1;
        end
        for (int i = 0; i < 256; i++) begin
            shadow_loop[i] = case_loop[i];
            shadow_loop_known[i] = 1'b1;
        end
        note($sformatf("wrote %0d table words", n));
        check_table_sample_body();
    endtask

    // Reads back a spread of phasor words (every macro, both ends of each)
    // and every loop word that the datapath does not write.
    task automatic check_table_sample_body();
        int n;
        int index;
        n = 0;
        ahb_acquire();
        for (int q = 0; q < 4; q++)
            for (int w = 0; w < 512; w += 73) begin
                index = q * 512 + (w ^ (q * 5));
                ahb_set(n, 1'b0, ADDR_PHASOR + 16'(4 * index), '0);
                n++;
            end
        for (int q = 0; q < 4; q++) begin
            ahb_set(n, 1'b0, ADDR_PHASOR + 16'(4 * (q * 512 + 511)), '0);
            n++;
        end
        for (int i = 0; i < 8'h70; i += 5) begin
            ahb_set(n, 1'b0, ADDR_LOOP + 16'(4 * i), '0);
            n++;
        end
        ahb_set(n, 1'b0, ADDR_LOOP + 16'(4 * 255), '0);
        n++;
        ahb_run(n);
        for (int i = 0; i < n; i++) begin
            if (xfer_resp[i] != RESP_OKAY)
                fail($sformatf("table read of %h got %s", xfer_addr[i], resp_name(xfer_resp[i])));
            index = int'(xfer_addr[i][12:2]);
            if (xfer_addr[i] >= ADDR_PHASOR) begin
                if (xfer_rdata[i] !== shadow_phasor[index])
                    fail($sformatf("phasor word %0d reads %h, written %h", index, xfer_rdata[i], shadow_phasor[index]));
            end else if (xfer_rdata[i] !== shadow_loop[index[7:0]]) begin
                fail($sformatf("loop word %0d reads %h, written %h", index, xfer_rdata[i], shadow_loop[index[7:0]]));
            end
        end
        ahb_release();
    endtask

    logic [31:0] loop_readback [0:255];

    task automatic read_loop_table_body();
        ahb_acquire();
        for (int i = 0; i < 256; i++) begin
            ahb_set(i, 1'b0, ADDR_LOOP + 16'(4 * i), '0);
            if (i > 0)
                xfer_trans[i] = 2'b11;
        end
        ahb_run(256);
        for (int i = 0; i < 256; i++) begin
            if (xfer_resp[i] != RESP_OKAY)
                fail($sformatf("loop table read of word %0d got %s", i, resp_name(xfer_resp[i])));
            loop_readback[i] = xfer_rdata[i];
        end
        ahb_release();
    endtask

    task automatic configure_case_body();
        write_ok(ADDR_ORDER, 32'(cfg_order));
        write_ok(ADDR_DUMPS_PER_FRAME, 32'(cfg_dumps));
        write_ok(ADDR_TRIAL_STEP, cfg_trial_step);
        write_ok(ADDR_WAVELENGTH, cfg_wavelength);
        write_ok(ADDR_WAVELENGTH_RECIP, cfg_recip);
        write_ok(ADDR_FRINGE_THRESHOLD, cfg_threshold);
        expect_reg(ADDR_ORDER, 32'(cfg_order), 32'h1, "ORDER");
        expect_reg(ADDR_DUMPS_PER_FRAME, 32'(cfg_dumps), 32'h7F, "DUMPS_PER_FRAME");
        expect_reg(ADDR_TRIAL_STEP, cfg_trial_step, 32'hFFFF, "TRIAL_STEP");
        expect_reg(ADDR_WAVELENGTH, cfg_wavelength, 32'hFFFF, "WAVELENGTH");
        expect_reg(ADDR_WAVELENGTH_RECIP, cfg_recip, 32'hFF_FFFF, "WAVELENGTH_RECIP");
        expect_reg(ADDR_FRINGE_THRESHOLD, cfg_threshold, 32'hFFFF_FFFF, "FRINGE_THRESHOLD");
    endtask

    // FRAME CHECKING
    int     packet_next;          // next received packet to compare
    int     expected_next;        // expected frame that it must match
    int     accepted_next;        // tracker frame end that it belongs to
    int     commits;              // packets since the last core reset
    int     order_errors_seen;
    int     overruns_seen;
    int     irq_probe;            // sticky bit whose first event also probes ahb_irq
    bit     frame_registers;      // read NOFRINGE, EXPONENT, FRAME_COUNT after each packet
    int     exponent_ahead;       // EXPONENT reads taken while a later frame was swept
    bit     latency_known;
    longint latency;
    longint shortest_frame;

    task automatic start_checking(input bit registers);
        packet_next = rx_packets;
        expected_next = 0;
        accepted_next = 0;
        order_errors_seen = 0;
        overruns_seen = 0;
        frame_registers = registers;
        exponent_ahead = 0;
        latency_known = 1'b0;
        latency = 0;
        shortest_frame = 0;
    endtask

    function automatic void check_latency(input int packet, input int accepted);
        longint measured;
        if (accepted >= tracker.end_cycle.size())
            fail($sformatf("packet %0d arrived before the bench saw the end of its frame", packet));
        measured = rx_cycle[packet] - tracker.end_cycle[accepted];
        if (measured > slots + 256)
            fail($sformatf("latency %0d exceeds %0d + 256", measured, slots));
        if (latency_known && measured != latency)
            fail($sformatf("latency %0d differs from the first frame's %0d", measured, latency));
        latency = measured;
        latency_known = 1'b1;
        if (accepted > 0 && (shortest_frame == 0 || tracker.end_cycle[accepted] - tracker.end_cycle[accepted - 1] < shortest_frame))
            shortest_frame = tracker.end_cycle[accepted] - tracker.end_cycle[accepted - 1];
    endfunction

    task automatic compare_packet(input int packet, input int frame);
        logic [31:0] expected;
        for (int t = 0; t < 6; t++) begin
            expected = expected_word(expected_file, expected_base(frame) + t);
            if (rx_beat[packet * 6 + t] !== expected)
                fail($sformatf("packet %0d (frame %0d of %s) beat %0d is %h, expected %h", packet, frame, case_name, t,
                               rx_beat[packet * 6 + t], expected));
        end
    endtask

    // EXPONENT holds the exponent that the most recent sweep latched, d (at
    // most 8) cycles after its frame's end. A read close to a frame end could
    // see either frame, and is not judged.
    task automatic check_exponent();
        logic [31:0] value;
        longint      start;
        int          swept;
        int          frame;
        start = core_cycle;
        read_ok(ADDR_EXPONENT, value);
        swept = -1;
        for (int k = 0; k < tracker.end_cycle.size(); k++) begin
            if (tracker.end_cycle[k] + 8 < start)
                swept = k;
            else if (tracker.end_cycle[k] <= core_cycle)
                return;
        end
        frame = swept - accepted_next + expected_next;
        if (swept < 0 || frame < 0 || frame >= expected_frames[expected_file])
            return;
        if (value[2:0] !== expected_word(expected_file, expected_base(frame) + 7) % 8)
            fail($sformatf("EXPONENT reads %0d while frame %0d is swept, expected %0d", value[2:0], frame,
                           expected_word(expected_file, expected_base(frame) + 7)));
        if (frame > expected_next)
            exponent_ahead++;
    endtask

    task automatic check_frame_registers(input int frame);
        int          base;
        logic [31:0] status;
        base = expected_base(frame);
        expect_reg(ADDR_NOFRINGE, expected_word(expected_file, base + 6), 32'h7FFF, $sformatf("NOFRINGE after frame %0d", frame));
        check_exponent();
        expect_reg(ADDR_FRAME_COUNT, 32'(commits), 32'hFFFF_FFFF, $sformatf("FRAME_COUNT after frame %0d", frame));
        read_status(status);
        if (status[STATUS_FRAME_DONE] !== 1'b1)
            fail($sformatf("FRAME_DONE not set after frame %0d", frame));
        if (tracker.order_errors == order_errors_seen && status[STATUS_ORDER_ERROR] !== 1'b0)
            fail($sformatf("ORDER_ERROR set after frame %0d with no order error sent", frame));
        if (tracker.overruns == overruns_seen && status[STATUS_OVERRUN] !== 1'b0)
            fail($sformatf("OVERRUN set after frame %0d with no overrun", frame));
        if (status[STATUS_OUT_OVERRUN] !== 1'b0)
            fail("OUT_OVERRUN set with the correction port free");
        if (status[STATUS_IDLE] !== 1'b0)
            fail("IDLE set while RUN is set");
        write_ok(ADDR_STATUS, 32'(1) << STATUS_FRAME_DONE);
        expect_status_bit(STATUS_FRAME_DONE, 1'b0, "FRAME_DONE after its clear");
    endtask

    // Each order error and overrun must set its sticky bit, which a write of
    // one clears. A bit must not be set without an event.
    task automatic service_sticky();
        logic [31:0] status;
        int          errors;
        int          overruns;
        errors = tracker.order_errors;
        overruns = tracker.overruns;
        if ((errors > order_errors_seen && core_cycle < tracker.last_error_cycle + 32)
            || (overruns > overruns_seen && core_cycle < tracker.last_overrun_cycle + 32)) begin
            wait_core(8);
            return;
        end
        read_status(status);
        if (errors == tracker.order_errors && status[STATUS_ORDER_ERROR] !== (errors > order_errors_seen))
            fail($sformatf("ORDER_ERROR is %b after %0d order errors, %0d of them cleared", status[STATUS_ORDER_ERROR], errors, order_errors_seen));
        if (overruns == tracker.overruns && status[STATUS_OVERRUN] !== (overruns > overruns_seen))
            fail($sformatf("OVERRUN is %b after %0d overruns, %0d of them cleared", status[STATUS_OVERRUN], overruns, overruns_seen));
        if (overruns > overruns_seen && irq_probe == STATUS_OVERRUN) begin
            check_irq_body(STATUS_OVERRUN, "OVERRUN");
            irq_probe = -1;
            overruns_seen = overruns;
        end
        if (errors > order_errors_seen && irq_probe == STATUS_ORDER_ERROR) begin
            check_irq_body(STATUS_ORDER_ERROR, "ORDER_ERROR");
            irq_probe = -1;
            order_errors_seen = errors;
        end
        if (errors > order_errors_seen || overruns > overruns_seen) begin
            write_ok(ADDR_STATUS, (32'(errors > order_errors_seen) << STATUS_ORDER_ERROR) | (32'(overruns > overruns_seen) << STATUS_OVERRUN));
            order_errors_seen = errors;
            overruns_seen = overruns;
        end
    endtask

    // Compares packets as they come until `count` expected frames are done.
    task automatic check_frames_body(input int count);
        int     stop;
        longint deadline;
        stop = expected_next + count;
        while (expected_next < stop) begin
            if (rx_packets > packet_next) begin
                if (expected_next >= expected_frames[expected_file])
                    fail("a correction packet more than the expected frames");
                compare_packet(packet_next, expected_next);
                commits++;
                check_latency(packet_next, accepted_next);
                if (frame_registers)
                    check_frame_registers(expected_next);
                packet_next++;
                expected_next++;
                accepted_next++;
            end else begin
                if (accepted_next < tracker.end_cycle.size()) begin
                    deadline = tracker.end_cycle[accepted_next] + slots + 256 + 32;
                    if (core_cycle > deadline)
                        fail($sformatf("no correction packet for expected frame %0d within %0d + 256 cycles of its end", expected_next, slots));
                end
                if (tracker.order_errors > order_errors_seen || tracker.overruns > overruns_seen)
                    service_sticky();
                else
                    wait_core(8);
            end
        end
    endtask

    // After the last frame: no further packet, sticky bits as the events left
    // them, and the loop table equal to the expected final state.
    task automatic finish_case_body(input bit check_table);
        logic [31:0] status;
        int          base;
        int          last;
        wait_stream_sent();
        wait_until_core(tx_last_cycle + slots + 300);
        if (rx_packets != packet_next)
            fail($sformatf("%0d correction packets more than expected", rx_packets - packet_next));
        if (tracker.end_cycle.size() != accepted_next)
            fail($sformatf("the bench saw %0d accepted frames, the block sent %0d packets", tracker.end_cycle.size(), accepted_next));
        while (tracker.order_errors > order_errors_seen || tracker.overruns > overruns_seen)
            service_sticky();
        read_status(status);
        if (status[STATUS_ORDER_ERROR] !== 1'b0 || status[STATUS_OVERRUN] !== 1'b0 || status[STATUS_OUT_OVERRUN] !== 1'b0)
            fail($sformatf("sticky bits %b set without an event", status[10:8]));
        last = expected_next - 1;
        if (last >= 0) begin
            base = expected_base(last);
            expect_reg(ADDR_NOFRINGE, expected_word(expected_file, base + 6), 32'h7FFF, "NOFRINGE of the last frame");
            check_exponent();
            expect_reg(ADDR_FRAME_COUNT, 32'(commits), 32'hFFFF_FFFF, "FRAME_COUNT at the end");
        end
        stop_run();
        if (check_table) begin
            if (expected_next != expected_frames[expected_file])
                fail("the final table is compared before every expected frame was seen");
            read_loop_table_body();
            base = expected_base(expected_frames[expected_file]) + 1;
            for (int i = 0; i < 256; i++)
                if (loop_readback[i] !== expected_word(expected_file, base + i))
                    fail($sformatf("final loop word %h is %h, expected %h", i, loop_readback[i], expected_word(expected_file, base + i)));
            for (int i = 0; i < 256; i++) begin
                shadow_loop[i] = loop_readback[i];
                shadow_loop_known[i] = 1'b1;
            end
        end else begin
            for (int i = 8'h70; i < 8'h8F; i++)
                shadow_loop_known[i] = 1'b0;
        end
    endtask

    // SERVICES
    // The larger tasks run in one process of their own and are called
    // through these wrappers, which keeps each test's own code small.
    localparam int SERVICE_LOAD_CASE    = 1;
    localparam int SERVICE_SCHEDULE     = 2;
    localparam int SERVICE_LOAD_TABLES  = 3;
    localparam int SERVICE_TABLE_SAMPLE = 4;
    localparam int SERVICE_READ_LOOP    = 5;
    localparam int SERVICE_CONFIGURE    = 6;
    localparam int SERVICE_FRAMES       = 7;
    localparam int SERVICE_FINISH       = 8;
    localparam int SERVICE_IRQ          = 9;

    int    service_op;
    bit    service_go;
    bit    service_done;
    string service_text;
    int    service_number;
    bit    service_flag;

    initial begin : services
        service_go = 1'b0;
        service_done = 1'b0;
        forever begin
            wait (service_go);
            service_go = 1'b0;
            case (service_op)
                SERVICE_LOAD_CASE:    load_case_body(service_text);
                SERVICE_SCHEDULE:     choose_schedule_body(service_number, service_flag);
                SERVICE_LOAD_TABLES:  load_tables_body();
                SERVICE_TABLE_SAMPLE: check_table_sample_body();
                SERVICE_READ_LOOP:    read_loop_table_body();
                SERVICE_CONFIGURE:    configure_case_body();
                SERVICE_FRAMES:       check_frames_body(service_number);
                SERVICE_FINISH:       finish_case_body(service_flag);
                SERVICE_IRQ:          check_irq_body(service_number, service_text);
                default:              fail("unknown service");
            endcase
            service_done = 1'b1;
        end
    end

    task automatic run_service(input int op, input string text, input int number, input bit flag);
        if (service_go || (service_op != 0 && !service_done))
            fail("a service was called while another ran");
        service_op = op;
        service_text = text;
        service_number = number;
        service_flag = flag;
        service_done = 1'b0;
        service_go = 1'b1;
        wait (service_done);
        service_op = 0;
    endtask

    task automatic load_case(input string name);
        run_service(SERVICE_LOAD_CASE, name, 0, 1'b0);
    endtask

    task automatic choose_schedule(input int target_lanes, input bit compress);
        run_service(SERVICE_SCHEDULE, "", target_lanes, compress);
    endtask

    task automatic load_tables();
        run_service(SERVICE_LOAD_TABLES, "", 0, 1'b0);
    endtask

    task automatic check_table_sample();
        run_service(SERVICE_TABLE_SAMPLE, "", 0, 1'b0);
    endtask

    task automatic read_loop_table();
        run_service(SERVICE_READ_LOOP, "", 0, 1'b0);
    endtask

    task automatic configure_case();
        run_service(SERVICE_CONFIGURE, "", 0, 1'b0);
    endtask

    task automatic check_frames(input int count);
        run_service(SERVICE_FRAMES, "", count, 1'b0);
    endtask

    task automatic finish_case(input bit check_table);
        run_service(SERVICE_FINISH, "", 0, check_table);
    endtask

    task automatic check_irq(input int index, input string what);
        run_service(SERVICE_IRQ, what, index, 1'b0);
    endtask

    // RUN
    task automatic stop_run();
        write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
        tracking = 1'b0;
        tracker.restart();
        wait_idle(slots + 2000);
    endtask

    // RUN rises while the correlator is mid-dump: the block must drop words
    // until the next dump_end without an order error.
    task automatic start_run_mid_dump();
        int first;
        int last;
        int start;
        start = 100 + int'($urandom_range(0, 400));
        first = tx_count;
        tx_append_mid_dump(cfg_order, start, WORDS_PER_DUMP - 2);
        last = tx_count;
        while (tx_pos < first + 16)
            @(negedge clk_core);
        write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
        if (tx_pos >= last - 8)
            fail("the RUN write did not complete within the dump");
        tracker = new(cfg_order, cfg_dumps, slots);
        tracking = 1'b1;
    endtask

    task automatic append_case_frames(input int first_frame, input int last_frame, input bit with_sync);
        if (with_sync)
            tx_append_word(case_stream[0]);
        for (int f = first_frame; f <= last_frame; f++) begin
            for (int i = 0; i < frame_stream_words; i++)
                tx_append_word(case_stream[1 + f * frame_stream_words + i]);
            tx_append_idle(schedule_gap);
        end
    endtask

    task automatic prepare_case(input string name, input int target_lanes, input bit compress);
        load_case(name);
        choose_schedule(target_lanes, compress);
        load_tables();
        configure_case();
        write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
        expect_reg(ADDR_CTRL, CTRL_TABLES_VALID, 32'h3, "CTRL");
    endtask

    // A whole case: the block's own expected file and the case's timing.
    task automatic run_case(input string name, input bit compress);
        prepare_case(name, lanes, compress);
        start_checking(1'b1);
        start_run_mid_dump();
        append_case_frames(0, cfg_frames - 1, 1'b1);
        check_frames(expected_frames[expected_file]);
        finish_case(1'b1);
        note($sformatf("case %s: %0d frames checked, %0d overruns, %0d order errors, latency %0d cycles, EXPONENT read %0d times during a later sweep",
                       name, expected_next, tracker.overruns, tracker.order_errors, latency, exponent_ahead));
        if (tracker.overruns != expected_overruns[expected_file])
            fail($sformatf("%0d overruns, the expected file has %0d", tracker.overruns, expected_overruns[expected_file]));
    endtask

    // BRING-UP
    task automatic release_resets();
        // resets have been low since power-up
        wait_fabric(12);
        @(negedge clk_fabric);
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
        tap_release_and_read_idcode();
    endtask

    // trst_n is low. TMS is low before the release, so the first TCK edge
    // after it enters Run-Test/Idle, and IDCODE is shifted out at once.
    task automatic tap_release_and_read_idcode();
        logic [127:0] captured;
        @(negedge tck);
        tms = 1'b0;
        #10;
        trst_n = 1'b1;
        tap_live = 1'b1;
        tap_shift_dr('0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE after the trst_n release reads %h", captured[31:0]));
    endtask

    // Whole dumps in order with random data.
    function automatic void tx_append_dumps(input int order, input int count);
        for (int d = 0; d < count; d++)
            for (int p = 0; p < WORDS_PER_DUMP; p++)
                tx_append_word({position_tuser(order, p), 32'($urandom)});
    endfunction

    task automatic read_caps();
        logic [31:0] caps;
        read_ok(ADDR_CAPS, caps);
        lanes = int'(caps[7:0]);
        if (lanes != 2 && lanes != 4)
            fail($sformatf("CAPS gives %0d lanes", lanes));
        trials_per_lane = 32 / lanes;
        if (caps[15:8] !== 8'(trials_per_lane))
            fail($sformatf("CAPS gives %0d trials per lane at %0d lanes", caps[15:8], lanes));
        slots = 30720 / lanes;
    endtask

    task automatic check_reset_values();
        expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        expect_reg(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
        expect_reg(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after reset");
        expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
        expect_reg(ADDR_ORDER, 32'h0, 32'hFFFF_FFFF, "ORDER after reset");
        expect_reg(ADDR_DUMPS_PER_FRAME, 32'd8, 32'hFFFF_FFFF, "DUMPS_PER_FRAME after reset");
        expect_reg(ADDR_TRIAL_STEP, 32'h0, 32'hFFFF_FFFF, "TRIAL_STEP after reset");
        expect_reg(ADDR_WAVELENGTH, 32'h0, 32'hFFFF_FFFF, "WAVELENGTH after reset");
        expect_reg(ADDR_WAVELENGTH_RECIP, 32'h0, 32'hFFFF_FFFF, "WAVELENGTH_RECIP after reset");
        expect_reg(ADDR_FRINGE_THRESHOLD, 32'h0, 32'hFFFF_FFFF, "FRINGE_THRESHOLD after reset");
        expect_reg(ADDR_NOFRINGE, 32'h0, 32'hFFFF_FFFF, "NOFRINGE after reset");
        expect_reg(ADDR_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after reset");
        expect_reg(ADDR_EXPONENT, 32'h0, 32'hFFFF_FFFF, "EXPONENT after reset");
        expect_reg(ADDR_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL");
        expect_reg(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after reset");
        commits = 0;
    endtask

    task automatic bring_up();
        release_resets();
        read_caps();
        check_reset_values();
        note($sformatf("%0d lanes, %0d slots a sweep", lanes, slots));
    endtask

    // TESTS
    `include "fringe_tracker_tb_tests.svh"
`ifdef FT_TB_INSIDE
    `include "fringe_tracker_tb_inside.svh"
`endif

    // MAIN
    initial begin : main
        longint limit_us;
        failed = 1'b0;
        test_started = 1'b0;
        service_op = 0;
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
        trst_n = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        commits = 0;
        irq_probe = -1;
        lanes = 4;
        slots = 7680;
        trials_per_lane = 8;
        schedule_gap = 0;
        expected_file = 0;
        forget_tables();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("cases=%s", cases_dir))
            cases_dir = "tests/cases";
        if (!$value$plusargs("case=%s", case_name))
            case_name = "";
        if (!$value$plusargs("timeout_us=%d", limit_us))
            limit_us = 4000;
        tracker = new(0, 8, 7680);
        fork
            begin
                #(limit_us * 1000.0);
                fail($sformatf("watchdog: the run is still going after %0d us", limit_us));
            end
        join_none
        case (test_name)
            "workload", "fringe", "overrun", "stream_errors", "backpressure", "resets", "access", "mbist", "tap": ;
`ifdef FT_TB_INSIDE
            "resets_inside", "mbist_fault": ;
`endif
            default: fail($sformatf("no test named %s", test_name));
        endcase

        // The resets start high and fall before the first clock edge. From a
        // random start state a reset set low at time zero may already be low,
        // and the simulator would then never reset the asynchronous flops.
        #0.5;
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        trst_n = 1'b0;
        test_started = 1'b1;
    end

    task automatic test_passed();
        if (!failed) begin
            $display("BENCH PASS");
            $finish;
        end
    endtask

    // Each test is a process of its own, so that its code stays apart.
    initial begin : workload_test
        wait (test_started);
        if (test_name == "workload") begin
            test_workload();
            test_passed();
        end
    end

    initial begin : fringe_test
        wait (test_started);
        if (test_name == "fringe") begin
            test_fringe();
            test_passed();
        end
    end

    initial begin : overrun_test
        wait (test_started);
        if (test_name == "overrun") begin
            test_overrun();
            test_passed();
        end
    end

    initial begin : stream_errors_test
        wait (test_started);
        if (test_name == "stream_errors") begin
            test_stream_errors();
            test_passed();
        end
    end

    initial begin : backpressure_test
        wait (test_started);
        if (test_name == "backpressure") begin
            test_backpressure();
            test_passed();
        end
    end

    initial begin : resets_test
        wait (test_started);
        if (test_name == "resets") begin
            test_resets();
            test_passed();
        end
    end

    initial begin : access_test
        wait (test_started);
        if (test_name == "access") begin
            test_access();
            test_passed();
        end
    end

    initial begin : mbist_test
        wait (test_started);
        if (test_name == "mbist") begin
            test_mbist();
            test_passed();
        end
    end

    initial begin : tap_test
        wait (test_started);
        if (test_name == "tap") begin
            test_tap();
            test_passed();
        end
    end

endmodule
