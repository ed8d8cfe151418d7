`timescale 1ns/1ps

module fringe_tracker_reset_tb;

    // REGISTER MAP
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
    localparam logic [15:0] ADDR_FRAME_COUNT      = 16'h0030;
    localparam logic [15:0] ADDR_BIST_STATUS      = 16'h003C;
    localparam logic [15:0] ADDR_LOOP             = 16'h2000;
    localparam logic [15:0] ADDR_PHASOR           = 16'h4000;

    localparam logic [31:0] CTRL_RUN          = 32'h1;
    localparam logic [31:0] CTRL_TABLES_VALID = 32'h2;
    localparam logic [31:0] STATUS_FRAME_DONE = 32'h800;
    localparam logic [31:0] STATUS_STICKY     = 32'h1F00;
    localparam int          BIST_BUSY         = 16;

    localparam logic [3:0] IR_MBIST_START = 4'b1000;

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [1:0] TRANS_SEQ    = 2'b11;

    localparam int RESP_OKAY      = 0;
    localparam int RESP_ERROR     = 1;
    localparam int RESP_ABANDONED = 2;

    localparam int WORDS_PER_DUMP = 960;
    localparam int WAIT_LIMIT     = 200;    // fabric cycles for one answer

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

    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    logic        hready_forced;    // bus ready held high while the slave is in reset

    assign ahb_hready = hready_forced ? 1'b1 : ahb_hreadyout;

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
        .bsr_tdo       (1'b0),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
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

    initial begin
        core_cycle = 0;
        fabric_cycle = 0;
    end

    always @(posedge clk_core) core_cycle <= core_cycle + 1;
    always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

    // VERDICT
    string test_name;

    task automatic fail(input string reason);
        $display("BENCH FAIL: %s (%s, at %0.3f ns)", reason, test_name, $realtime);
        $fatal(1, "test %s failed", test_name);
    endtask

    function automatic void note(input string text);
        $display("[%0.1f ns] %s", $realtime, text);
    endfunction

    // CORRECTION PORT
    int     packets;
    int     beat;
    longint packet_cycle;

    initial begin
        m_axis_tready = 1'b1;
        packets = 0;
        beat = 0;
        packet_cycle = 0;
    end

    always @(posedge clk_core) begin
        if (rst_core_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            if (m_axis_tdata[26:24] !== 3'(beat) || m_axis_tlast !== (beat == 5))
                fail($sformatf("correction beat %0d carries %h with m_axis_tlast %b", beat, m_axis_tdata, m_axis_tlast));
            if (beat == 5) begin
                packets++;
                packet_cycle = core_cycle;
                beat = 0;
            end else begin
                beat++;
            end
        end
    end

    always @(negedge rst_core_n) beat = 0;

    // STREAM
    longint word_cycle;    // core cycle of the latest word taken

    initial begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = '0;
        word_cycle = 0;
    end

    task automatic send_word(input logic [10:0] user);
        @(negedge clk_core);
        s_axis_tvalid = 1'b1;
        s_axis_tuser = user;
        s_axis_tdata = $urandom;
        @(posedge clk_core);
        while (s_axis_tready !== 1'b1)
            @(posedge clk_core);
        word_cycle = core_cycle;
    endtask

    task automatic stream_stop();
        @(negedge clk_core);
        s_axis_tvalid = 1'b0;
    endtask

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

    task automatic send_positions(input int order, input int first, input int last);
        for (int p = first; p <= last; p++)
            send_word(position_tuser(order, p));
    endtask

    // AHB MASTER
    // One transfer at a time: address phase, then the data phase until the
    // slave is ready. A fabric reset during the data phase abandons it.
    initial begin
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = TRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_hwdata = '0;
        hready_forced = 1'b0;
    end

    function automatic string resp_name(input int resp);
        case (resp)
            RESP_OKAY:  return "OKAY";
            RESP_ERROR: return "ERROR";
            default:    return "no response";
        endcase
    endfunction

    task automatic ahb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output int resp);
        int waits;
        @(negedge clk_fabric);
        ahb_hsel = 1'b1;
        ahb_haddr = addr;
        ahb_htrans = TRANS_NONSEQ;
        ahb_hwrite = write;
        ahb_hsize = 3'b010;
        waits = 0;
        @(posedge clk_fabric);
        while (ahb_hreadyout !== 1'b1) begin
            if (++waits > WAIT_LIMIT)
                fail($sformatf("the slave never took the transfer to %h", addr));
            @(posedge clk_fabric);
        end
        @(negedge clk_fabric);
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_hwdata = wdata;
        waits = 0;
        forever begin
            @(posedge clk_fabric);
            if (rst_fabric_n !== 1'b1) begin
                resp = RESP_ABANDONED;
                break;
            end
            if (ahb_hreadyout === 1'b1) begin
                resp = ahb_hresp === 1'b0 ? RESP_OKAY : RESP_ERROR;
                rdata = ahb_hrdata;
                break;
            end
            if (++waits > WAIT_LIMIT)
                fail($sformatf("transfer to %h has no answer after %0d wait states", addr, waits));
        end
    endtask

    task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] ignored;
        int          resp;
        ahb_transfer(1'b1, addr, data, ignored, resp);
        if (resp != RESP_OKAY)
            fail($sformatf("write of %h to %h got %s", data, addr, resp_name(resp)));
    endtask

    task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
        int resp;
        ahb_transfer(1'b0, addr, '0, data, resp);
        if (resp != RESP_OKAY)
            fail($sformatf("read of %h got %s", addr, resp_name(resp)));
        if ($isunknown(data))
            fail($sformatf("read of %h returned %h", addr, data));
    endtask

    task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input string what);
        logic [31:0] data;
        read_ok(addr, data);
        if (data !== value)
            fail($sformatf("%s reads %h, expected %h", what, data, value));
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    task automatic wait_fabric(input int cycles);
        repeat (cycles) @(negedge clk_fabric);
    endtask

    task automatic wait_idle();
        logic [31:0] status;
        for (int n = 0; n < 200; n++) begin
            read_ok(ADDR_STATUS, status);
            if (status[0] === 1'b1)
                return;
            wait_core(100);
        end
        fail("IDLE not set after RUN was cleared");
    endtask

    // TAP DRIVER
    // TMS and TDI change on the falling edge of TCK, as a tester drives them.
    initial begin
        tms = 1'b1;
        tdi = 1'b0;
    end

    realtime tap_fall_time;    // latest falling edge where the driver changed TMS

    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tap_fall_time = $realtime;
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic tap_move(input logic tms_value);
        logic ignored;
        tap_step(tms_value, 1'b0, ignored);
    endtask

    // From Run-Test/Idle back to it, with the instruction register captured.
    task automatic tap_instruction(input logic [3:0] code);
        logic [3:0] captured;
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < 4; i++)
            tap_step(i == 3, code[i], captured[i]);
        tap_move(1'b1);
        tap_move(1'b0);
        if (captured !== 4'b0001)
            fail($sformatf("instruction register captured %b, not 0001", captured));
    endtask

    // From Run-Test/Idle with MBIST_START loaded, shifts a 1. The falling edge
    // in Update-DR is the sixth falling edge of the task, 250 ns after its first.
    task automatic tap_bist_start();
        logic ignored;
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_step(1'b1, 1'b1, ignored);
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // BRING-UP
    longint slots;

    task automatic bring_up();
        logic [31:0] caps;
        wait_fabric(12);
        @(negedge clk_fabric);
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
        @(negedge tck);
        tms = 1'b0;
        #10;
        trst_n = 1'b1;
        wait_fabric(8);
        read_ok(ADDR_CAPS, caps);
        if (caps[7:0] != 8'd2 && caps[7:0] != 8'd4)
            fail($sformatf("CAPS reads %h", caps));
        slots = 30720 / longint'(caps[7:0]);
        expect_reg(ADDR_STATUS, 32'h1, "STATUS after reset");
    endtask

    // RUN TOGGLE
    // A frame's packet comes a sweep and the tail after its last word.
    task automatic wait_packet(input int count, input longint frame_end, input string what);
        while (packets < count) begin
            if (core_cycle > frame_end + slots + 400)
                fail($sformatf("no correction packet for %s", what));
            @(negedge clk_core);
        end
    endtask

    task automatic expect_status(input logic [31:0] value, input string what);
        logic [31:0] status;
        read_ok(ADDR_STATUS, status);
        if (status !== value)
            fail($sformatf("STATUS reads %h %s, expected %h", status, what, value));
    endtask

    task automatic run_toggle_pass(input int order);
        int          first_packets;
        logic [31:0] first_count;
        longint      frame_end;

        write_ok(ADDR_ORDER, 32'(order));
        write_ok(ADDR_DUMPS_PER_FRAME, 32'd1);
        write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
        write_ok(ADDR_STATUS, STATUS_STICKY);
        read_ok(ADDR_FRAME_COUNT, first_count);
        first_packets = packets;

        // FRAME BEFORE THE TOGGLE
        send_word({1'b1, 4'd14, 6'd63});
        send_positions(order, 0, WORDS_PER_DUMP - 1);
        stream_stop();
        frame_end = word_cycle;
        wait_packet(first_packets + 1, frame_end, "the frame before the RUN toggle");
        expect_status(STATUS_FRAME_DONE, "after the frame before the RUN toggle");
        write_ok(ADDR_STATUS, STATUS_FRAME_DONE);

        // TOGGLE WITH THE STREAM IDLE
        write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
        write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
        wait_core(4);
        send_word({1'b1, 4'd7, 6'd9});
        send_positions(order, 0, WORDS_PER_DUMP - 1);
        stream_stop();
        frame_end = word_cycle;
        wait_packet(first_packets + 2, frame_end, "the frame after the RUN toggle");
        expect_status(STATUS_FRAME_DONE, "after the frame that follows the RUN toggle");
        expect_reg(ADDR_FRAME_COUNT, first_count + 2, "FRAME_COUNT after the RUN toggle");
        write_ok(ADDR_STATUS, STATUS_FRAME_DONE);

        // FRAME CUT BY RUN FALLING
        // The rest of the cut dump follows in order after the rise, so a frame
        // that was kept would complete on its dump_end and give a packet a dump
        // too early.
        send_positions(order, 0, 399);
        stream_stop();
        write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
        write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
        send_positions(order, 400, WORDS_PER_DUMP - 1);
        send_positions(order, 0, WORDS_PER_DUMP - 1);
        stream_stop();
        frame_end = word_cycle;
        while (core_cycle < frame_end + slots + 400)
            @(negedge clk_core);
        if (packets != first_packets + 3)
            fail($sformatf("%0d correction packets after the cut frame and the next dump, expected 1",
                           packets - first_packets - 2));
        if (packet_cycle - frame_end < slots)
            fail($sformatf("the packet came %0d cycles after the dump that follows the cut frame, less than a sweep of %0d",
                           packet_cycle - frame_end, slots));
        expect_status(STATUS_FRAME_DONE, "after the dump that follows the cut frame");
        expect_reg(ADDR_FRAME_COUNT, first_count + 3, "FRAME_COUNT after the cut frame");
        write_ok(ADDR_STATUS, STATUS_FRAME_DONE);

        write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
        wait_idle();
        note($sformatf("ORDER %0d: RUN toggled with the stream idle and across a frame, three packets", order));
    endtask

    task automatic test_run_toggle_idle();
        bring_up();
        run_toggle_pass(0);
        run_toggle_pass(1);
    endtask

    // FABRIC RESET OVER A WRITE
    localparam int REGISTERS = 8;

    logic [15:0] held_addr [REGISTERS];
    logic [31:0] held_value [REGISTERS];

    initial begin
        held_addr[0] = ADDR_CTRL;              held_value[0] = 32'h0000_0000;
        held_addr[1] = ADDR_IRQ_ENABLE;        held_value[1] = 32'h0000_1500;
        held_addr[2] = ADDR_ORDER;             held_value[2] = 32'h0000_0001;
        held_addr[3] = ADDR_DUMPS_PER_FRAME;   held_value[3] = 32'h0000_0005;
        held_addr[4] = ADDR_TRIAL_STEP;        held_value[4] = 32'h0000_2222;
        held_addr[5] = ADDR_WAVELENGTH;        held_value[5] = 32'h0000_3333;
        held_addr[6] = ADDR_WAVELENGTH_RECIP;  held_value[6] = 32'h0004_4444;
        held_addr[7] = ADDR_FRINGE_THRESHOLD;  held_value[7] = 32'h1111_1111;
    end

    int cut_kept;
    int cut_lost;

    // rst_fabric_n falls fall_ns after the edge that takes the cut write and is
    // held for length fabric cycles and at least four core cycles, while the
    // master presents writes to present_addr.
    task automatic cut_write(input logic [15:0] present_addr, input logic [1:0] trans, input real fall_ns,
                             input int length);
        logic [31:0] value;
        longint      core_start;
        longint      fabric_start;

        @(negedge clk_fabric);
        ahb_hsel = 1'b1;
        ahb_haddr = ADDR_FRINGE_THRESHOLD;
        ahb_htrans = TRANS_NONSEQ;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'b010;
        @(posedge clk_fabric);
        if (ahb_hreadyout !== 1'b1)
            fail("the slave is busy before the cut write");
        #5.0;
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_hwdata = 32'hCAFE_0003;
        #(fall_ns - 5.0);
        if (ahb_hreadyout !== 1'b0)
            fail("the cut write was answered before the fabric reset");

        // Presented from the reset's first instant, so that the slave's
        // address register sees them before the core can take the request.
        rst_fabric_n = 1'b0;
        hready_forced = 1'b1;
        ahb_hsel = 1'b1;
        ahb_haddr = present_addr;
        ahb_htrans = trans;
        ahb_hwrite = 1'b1;
        ahb_hwdata = 32'h5A5A_0000 | 32'($urandom_range(0, 16'hFFFF));
        core_start = core_cycle;
        fabric_start = fabric_cycle;
        while (fabric_cycle < fabric_start + longint'(length) || core_cycle < core_start + 4) begin
            @(negedge clk_fabric);
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
                fail("the slave does not answer OKAY and ready in the fabric reset");
        end
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        hready_forced = 1'b0;
        rst_fabric_n = 1'b1;
        repeat (6) begin
            @(posedge clk_fabric);
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
                fail("the slave gave a late answer after the fabric reset");
        end

        read_ok(ADDR_FRINGE_THRESHOLD, value);
        if (value === 32'hCAFE_0003) begin
            cut_kept++;
            write_ok(ADDR_FRINGE_THRESHOLD, held_value[7]);
        end else if (value === held_value[7]) begin
            cut_lost++;
        end else begin
            fail($sformatf("FRINGE_THRESHOLD reads %h after the cut write", value));
        end
        for (int r = 0; r < REGISTERS - 1; r++) begin
            read_ok(held_addr[r], value);
            if (value !== held_value[r])
                fail($sformatf("register %h reads %h after a fabric reset with writes to %h presented (%s, fall %0.2f ns, %0d cycles), expected %h",
                               held_addr[r], value, present_addr, trans == TRANS_SEQ ? "SEQ" : "NONSEQ", fall_ns, length,
                               held_value[r]));
        end
    endtask

    task automatic test_fabric_reset_cut_write();
        logic [15:0] targets [3];
        real         falls [4];
        int          lengths [2];

        targets[0] = ADDR_TRIAL_STEP;
        targets[1] = ADDR_IRQ_ENABLE;
        targets[2] = ADDR_CTRL;
        falls[0] = 15.1;
        falls[1] = 15.9;
        falls[2] = 16.7;
        falls[3] = 17.4;
        lengths[0] = 4;
        lengths[1] = 7;
        cut_kept = 0;
        cut_lost = 0;

        bring_up();
        for (int r = 0; r < REGISTERS; r++)
            write_ok(held_addr[r], held_value[r]);

        foreach (targets[t])
            for (int s = 0; s < 2; s++)
                foreach (falls[f])
                    foreach (lengths[l])
                        cut_write(targets[t], s == 0 ? TRANS_NONSEQ : TRANS_SEQ, falls[f], lengths[l]);
        note($sformatf("cut write kept %0d times, lost %0d times", cut_kept, cut_lost));
        if (cut_kept == 0)
            fail("the core never took the cut write, so no presented write met a taken request");
    endtask

    // TAP START IN CORE RESET
    localparam int TABLE_WORDS = 8;

    logic [15:0] table_addr [TABLE_WORDS];
    logic [31:0] table_value [TABLE_WORDS];

    initial begin
        table_addr[0] = ADDR_LOOP + 16'(4 * 8'h90);   table_value[0] = 32'h1234_5678;
        table_addr[1] = ADDR_LOOP + 16'(4 * 8'h91);   table_value[1] = 32'hFEDC_BA98;
        table_addr[2] = ADDR_LOOP + 16'(4 * 8'hA5);   table_value[2] = 32'h0F0F_0F0F;
        table_addr[3] = ADDR_LOOP + 16'(4 * 8'hFF);   table_value[3] = 32'hA5A5_5A5A;
        table_addr[4] = ADDR_PHASOR + 16'(4 * 0);     table_value[4] = 32'h0012_3456;
        table_addr[5] = ADDR_PHASOR + 16'(4 * 612);   table_value[5] = 32'h00AB_CDEF;
        table_addr[6] = ADDR_PHASOR + 16'(4 * 1281);  table_value[6] = 32'h0055_5AAA;
        table_addr[7] = ADDR_PHASOR + 16'(4 * 2047);  table_value[7] = 32'h00FF_F001;
    end

    realtime reset_fall_time;

    // Holds rst_core_n low for 40 ns from `after` ns past a falling edge of
    // TCK, and checks that the pulse has four edges of each core-side clock.
    task automatic core_reset_pulse(input real after);
        longint core_start;
        longint fabric_start;
        #(after);
        rst_core_n = 1'b0;
        reset_fall_time = $realtime;
        core_start = core_cycle;
        fabric_start = fabric_cycle;
        #40.0;
        if (core_cycle < core_start + 4 || fabric_cycle < fabric_start + 4)
            fail("the core reset pulse has fewer than four edges of a clock");
        rst_core_n = 1'b1;
    endtask

    // s_axis_tready must rise once the release has passed the synchronizer
    // and stay high, since a BIST is the only thing that drops it.
    task automatic watch_ready(input int cycles, input string what);
        wait_core(3);
        wait_fabric(3);
        for (int n = 0; n < cycles; n++) begin
            if (s_axis_tready !== 1'b1)
                fail($sformatf("s_axis_tready is low %0d cycles after the core reset %s", n, what));
            @(negedge clk_core);
        end
    endtask

    task automatic check_tables(input string what);
        for (int w = 0; w < TABLE_WORDS; w++)
            expect_reg(table_addr[w], table_value[w], $sformatf("table word %h %s", table_addr[w], what));
    endtask

    // A TAP start with rst_core_n falling `offset` ns after the falling edge in
    // Update-DR (before it if negative), which must not run a BIST.
    task automatic start_dropped(input int offset, input string what);
        real lag;
        fork
            tap_bist_start();
            begin
                @(negedge tck);
                core_reset_pulse(250.0 + offset);
            end
        join
        lag = reset_fall_time - tap_fall_time;
        if (lag < offset - 0.01 || lag > offset + 0.01)
            fail($sformatf("the core reset fell %0.3f ns after the falling edge in Update-DR, not %0d", lag, offset));
        watch_ready(400, what);
        expect_reg(ADDR_BIST_STATUS, 32'h0, $sformatf("BIST_STATUS after a TAP start and a core reset %s", what));
        expect_reg(ADDR_STATUS, 32'h1, $sformatf("STATUS after a TAP start and a core reset %s", what));
        check_tables($sformatf("after a core reset %s", what));
    endtask

    task automatic test_tap_start_in_core_reset();
        logic [31:0] bist;
        int          delays [5] = '{5, 15, 30, 45, 60};

        bring_up();
        for (int w = 0; w < TABLE_WORDS; w++)
            write_ok(table_addr[w], table_value[w]);
        write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
        check_tables("after loading");
        tap_instruction(IR_MBIST_START);

        // UPDATE-DR INSIDE THE RESET
        for (int lead = 35; lead >= 5; lead -= 5)
            start_dropped(-lead, $sformatf("whose fall came %0d ns before the falling edge in Update-DR", lead));

        // UPDATE-DR BEFORE THE RESET
        // Every point must drop the start and leave the tables alone. The TAP
        // raises tap_start_req at the second rising edge of TCK after the update,
        // 75 ns after it, and the request passes the core's synchronizer two core
        // edges later. A reset falling up to 60 ns after the update therefore
        // always finds the start still pending in the TAP, never a BIST to abandon.
        foreach (delays[d])
            start_dropped(delays[d], $sformatf("whose fall came %0d ns after the falling edge in Update-DR", delays[d]));

        // UPDATE-DR WELL AFTER THE RESET
        // The same start 10 TCK cycles after a reset must run, so that the
        // cases above are known to reach the BIST.
        @(negedge tck);
        core_reset_pulse(5.0);
        repeat (4) @(negedge tck);
        tap_bist_start();
        if (tap_fall_time - reset_fall_time < 450.0)
            fail("the control start came too close to the core reset");
        for (int n = 0; s_axis_tready === 1'b1; n++) begin
            if (n > 200)
                fail("a TAP start 10 TCK cycles after a core reset did not start a BIST");
            @(negedge clk_core);
        end
        read_ok(ADDR_BIST_STATUS, bist);
        if (bist[BIST_BUSY] !== 1'b1)
            fail($sformatf("BIST_STATUS reads %h with s_axis_tready low after a TAP start", bist));
        @(negedge tck);
        core_reset_pulse(5.0);
        watch_ready(40, "that ended the BIST");
        expect_reg(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset ended the BIST");
        expect_reg(ADDR_STATUS, 32'h1, "STATUS after a core reset ended the BIST");
    endtask

    // MAIN
    initial begin : main
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
        trst_n = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";

        // Resets fall after time zero, so that every asynchronous flop sees an
        // edge from whatever state it starts in.
        #0.5;
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        trst_n = 1'b0;

        case (test_name)
            "run_toggle_idle":         test_run_toggle_idle();
            "fabric_reset_cut_write":  test_fabric_reset_cut_write();
            "tap_start_in_core_reset": test_tap_start_in_core_reset();
            default:                   fail($sformatf("no test named '%s'", test_name));
        endcase
        $display("BENCH PASS");
        $finish;
    end

    initial begin : watchdog
        longint limit_us;
        if (!$value$plusargs("timeout_us=%d", limit_us))
            limit_us = 2000;
        #(limit_us * 1000.0);
        fail($sformatf("watchdog, still running after %0d us", limit_us));
    end

endmodule
