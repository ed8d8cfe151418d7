`timescale 1ns/1ps

module ft_gate_tb;

    localparam int CHAINS = 8;
    localparam int SCAN_PERIOD_NS = 50;
    localparam int WALK_BITS = 48;      // walking-one section of the scan pattern
    localparam int SCAN_TAIL = 128;     // shifts beyond the longest chain

    localparam logic [31:0] ID_VALUE = 32'h4654_0100;
    localparam logic [15:0] ADDR_ID         = 16'h0000;
    localparam logic [15:0] ADDR_STATUS     = 16'h000C;
    localparam logic [15:0] ADDR_BIST_STATUS = 16'h003C;

    localparam logic [3:0] IR_SAMPLE       = 4'b0001;
    localparam logic [3:0] IR_IDCODE       = 4'b0010;
    localparam logic [3:0] IR_MBIST_START  = 4'b1000;
    localparam logic [3:0] IR_MBIST_RESULT = 4'b1001;

    localparam int BIST_BUSY        = 16;
    localparam int BIST_DONE        = 17;
    localparam int BIST_PASS        = 18;
    localparam int BIST_TAP_REFUSED = 19;
    localparam longint BIST_LIMIT_CYCLES = 30000;   // a run takes 11,275 core cycles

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
    logic        bsr_tdo;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    // +held_low holds every functional input at 0 through the scan test, AHB ready included, as
    // the shift mode of releases 1.0, 1.1 and 1.0-L4 held them by case analysis.
    bit          held_low;
    initial held_low = $test$plusargs("held_low");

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
        .ahb_hready    (held_low ? 1'b0 : ahb_hreadyout),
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

    // VERDICT
    string test_name;
    string label;
    string fail_reason;
    bit    failed;

    function automatic void fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            fail_reason = reason;
        end
    endfunction

    task automatic finish(input string summary);
        if (failed) begin
            $display("GATE %s FAIL %s: %s (at %0.1f ns)", test_name.toupper(), label, fail_reason, $realtime);
            $error("%s", fail_reason);
        end else begin
            $display("GATE %s PASS %s: %s", test_name.toupper(), label, summary);
        end
        $finish;
    endtask

    initial begin : stop_on_failure
        wait (failed);
        #100;
        finish("");
    end

    // INPUTS AT REST
    initial begin
        clk_core = 1'b0;
        clk_fabric = 1'b0;
        tck = 1'b0;
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        trst_n = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = '0;
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b1;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = '0;
        tms = 1'b1;
        tdi = 1'b0;
        bsr_tdo = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";
        if (!$value$plusargs("label=%s", label))
            label = "netlist";
    end

    // FUNCTIONAL CLOCKS
    // Off in the scan test, which drives both core and fabric clocks itself.
    bit functional_clocks;

    initial begin : core_clock
        #1.3;
        wait (functional_clocks);
        forever begin
            clk_core = 1'b1;
            #4.167;
            clk_core = 1'b0;
            #4.166;
        end
    end

    initial begin : fabric_clock
        #2.7;
        wait (functional_clocks);
        forever begin
            clk_fabric = 1'b1;
            #5.0;
            clk_fabric = 1'b0;
            #5.0;
        end
    end

    initial begin : tap_clock
        #4.1;
        wait (functional_clocks);
        forever begin
            tck = 1'b1;
            #25.0;
            tck = 1'b0;
            #25.0;
        end
    end

    longint core_cycle;
    always @(posedge clk_core) core_cycle <= core_cycle + 1;

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    // RESET
    task automatic reset_all();
        functional_clocks = 1'b1;
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        trst_n = 1'b0;
        wait_core(40);
        #0.5;
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
        trst_n = 1'b1;
    endtask

    // AHB MASTER
    task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
        int waited;
        @(posedge clk_fabric);
        #1;
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        waited = 0;
        do begin
            @(posedge clk_fabric);
            if (++waited > 100)
                fail($sformatf("AHB address phase at %h not taken", address));
        end while (ahb_hreadyout !== 1'b1 && !failed);
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        waited = 0;
        do begin
            @(posedge clk_fabric);
            if (++waited > 100)
                fail($sformatf("AHB read of %h not answered", address));
        end while (ahb_hreadyout !== 1'b1 && !failed);
        data = ahb_hrdata;
        error = ahb_hresp;
    endtask

    // TAP DRIVER
    // TMS and TDI change on the falling edge of TCK, and TDO is taken on the rising edge.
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

    // From Run-Test/Idle through Shift-xR and back, LSB first.
    task automatic tap_shift(input bit instruction, input logic [31:0] bits, input int length,
                             output logic [31:0] captured);
        logic out;
        captured = '0;
        tap_move(1'b1);
        if (instruction)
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
        logic [31:0] captured;
        tap_shift(1'b1, 32'(code), 4, captured);
        if (captured[3:0] !== 4'b0001)
            fail($sformatf("instruction register captured %b, not 0001", captured[3:0]));
    endtask

    // SCAN SHIFT
    // Each chain gets a walking one at its own position, then 0011 at its own phase, so a
    // link crossed between two chains of equal length still shows.
    int chain_length [CHAINS];

    function automatic logic scan_bit(input int chain, input int index);
        if (index < WALK_BITS)
            return index == 4 + 5 * chain;
        return logic'(((index + chain) >> 1) & 1) ^ logic'(chain >= 4);
    endfunction

    task automatic test_scan();
        int longest;
        int total;
        int shifts;
        int unknown [CHAINS];
        int wrong [CHAINS];
        string lengths;
        string broken;
        logic expected;

        longest = 0;
        total = 0;
        lengths = "";
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1)
                fail($sformatf("no length given for chain %0d", chain));
            longest = chain_length[chain] > longest ? chain_length[chain] : longest;
            total += chain_length[chain];
            lengths = {lengths, $sformatf(" %0d", chain_length[chain])};
            unknown[chain] = 0;
            wrong[chain] = 0;
        end
        if (failed)
            return;

        // Resets stay released: in test mode they reach the flops straight from the pins.
        test_mode = 1'b1;
        scan_en = 1'b1;
        if (held_low) begin
            ahb_hsize = '0;
            m_axis_tready = 1'b0;
        end
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
        trst_n = 1'b0;
        #100;

        shifts = longest + SCAN_TAIL;
        for (int n = 0; n < shifts; n++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = scan_bit(chain, n);
            #(SCAN_PERIOD_NS / 4);
            clk_core = 1'b1;
            clk_fabric = 1'b1;
            #(SCAN_PERIOD_NS / 2);
            clk_core = 1'b0;
            clk_fabric = 1'b0;

            // After shift n the last flop of a chain of length L holds bit n - L + 1.
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (n < chain_length[chain] - 1)
                    continue;
                expected = scan_bit(chain, n - chain_length[chain] + 1);
                if ($isunknown(scan_out[chain])) begin
                    if (unknown[chain]++ == 0)
                        $display("chain %0d: scan_out X after shift %0d", chain, n);
                end else if (scan_out[chain] !== expected) begin
                    if (wrong[chain]++ == 0)
                        $display("chain %0d: scan_out %b after shift %0d, expected %b", chain, scan_out[chain], n, expected);
                end
            end
            #(SCAN_PERIOD_NS / 4);
        end

        broken = "";
        for (int chain = 0; chain < CHAINS; chain++)
            if (unknown[chain] + wrong[chain] > 0)
                broken = {broken, $sformatf(" %0d (%0d wrong, %0d unknown)", chain, wrong[chain], unknown[chain])};
        if (broken != "")
            fail($sformatf("bits at scan_out differ on chains%s", broken));
        finish($sformatf("%0d chains, %0d flops, lengths%s, %0d shifts%s", CHAINS, total, lengths, shifts,
                         held_low ? ", every functional input held at 0" : ""));
    endtask

    // CONTROL OUTPUTS AFTER RESET
    bit    watching;
    int    unknown_samples;
    string first_unknown;

    function automatic string unknown_outputs();
        string names;
        names = "";
        if ($isunknown(s_axis_tready)) names = {names, " s_axis_tready"};
        if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
        if ($isunknown(m_axis_tlast))  names = {names, " m_axis_tlast"};
        if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
        if ($isunknown(ahb_hresp))     names = {names, " ahb_hresp"};
        if ($isunknown(ahb_irq))       names = {names, " ahb_irq"};
        if ($isunknown(tdo_oe))        names = {names, " tdo_oe"};
        if ($isunknown(bsr_mode))      names = {names, " bsr_mode"};
        if ($isunknown(bsr_capture))   names = {names, " bsr_capture"};
        if ($isunknown(bsr_shift))     names = {names, " bsr_shift"};
        if ($isunknown(bsr_update))    names = {names, " bsr_update"};
        return names;
    endfunction

    task automatic sample_outputs();
        string names;
        if (!watching)
            return;
        names = unknown_outputs();
        if (names != "") begin
            if (unknown_samples++ == 0) begin
                first_unknown = names;
                $display("[%0.1f ns] unknown:%s", $realtime, names);
            end
        end
    endtask

    always @(posedge clk_core) sample_outputs();
    always @(posedge clk_fabric) sample_outputs();
    always @(tck) sample_outputs();

    task automatic test_xcheck();
        logic [31:0] data;
        logic [31:0] captured;
        logic        error;

        reset_all();
        watching = 1'b1;
        wait_core(60);

        ahb_read(ADDR_ID, data, error);
        if (error !== 1'b0 || data !== ID_VALUE)
            fail($sformatf("ID reads %h (error %b)", data, error));
        ahb_read(ADDR_STATUS, data, error);

        tap_reset_by_tms();
        tap_instruction(IR_IDCODE);
        tap_shift(1'b0, 32'h0, 32, captured);
        tap_instruction(IR_SAMPLE);
        tap_shift(1'b0, 32'h0, 8, captured);
        tap_reset_by_tms();
        wait_core(40);

        if (unknown_samples > 0)
            fail($sformatf("%0d samples with an unknown control output, first:%s", unknown_samples, first_unknown));
        finish($sformatf("11 control outputs known in every sample from reset release to %0d core cycles", core_cycle));
    endtask

    // MEMORY BIST
    task automatic test_mbist();
        logic [31:0] captured;
        logic [31:0] status;
        logic [19:0] result;
        logic        error;
        longint      start_cycle;

        reset_all();
        wait_core(60);
        tap_reset_by_tms();
        tap_instruction(IR_MBIST_START);
        start_cycle = core_cycle;
        tap_shift(1'b0, 32'h1, 1, captured);
        wait_core(40);
        if (s_axis_tready !== 1'b0)
            fail("s_axis_tready is not low once the BIST has started");

        tap_instruction(IR_MBIST_RESULT);
        forever begin
            tap_shift(1'b0, 32'h0, 20, captured);
            result = captured[19:0];
            if (failed || result[BIST_DONE] === 1'b1)
                break;
            if (core_cycle - start_cycle > BIST_LIMIT_CYCLES)
                fail($sformatf("BIST not done after %0d core cycles (MBIST_RESULT %h)", BIST_LIMIT_CYCLES, result));
            wait_core(1000);
        end
        if (failed)
            finish("");

        if ($isunknown(result) || result[12:0] !== '0 || result[BIST_PASS] !== 1'b1 || result[BIST_BUSY] !== 1'b0
            || result[BIST_TAP_REFUSED] !== 1'b0)
            fail($sformatf("MBIST_RESULT %h: FAIL bits %b, PASS %b", result, result[12:0], result[BIST_PASS]));

        ahb_read(ADDR_BIST_STATUS, status, error);
        if (error !== 1'b0 || status !== 32'(result))
            fail($sformatf("BIST_STATUS reads %h (error %b), MBIST_RESULT %h", status, error, result));
        if (s_axis_tready !== 1'b1)
            fail("s_axis_tready is not high after the BIST");
        finish($sformatf("MBIST_RESULT and BIST_STATUS %h, done within %0d core cycles", result, core_cycle - start_cycle));
    endtask

    // MAIN
    initial begin : main
        #1;
        case (test_name)
            "scan":   test_scan();
            "xcheck": test_xcheck();
            "mbist":  test_mbist();
            default: begin
                fail($sformatf("unknown test '%s'", test_name));
                finish("");
            end
        endcase
    end

    initial begin : watchdog
        #400us;
        fail("watchdog");
        finish("");
    end

endmodule
