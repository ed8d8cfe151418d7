// COMMON STEPS

task automatic wait_frame_end(input int index);
    longint start;
    start = core_cycle;
    while (tracker.end_cycle.size() <= index) begin
        if (core_cycle - start > 4 * slots + 200000)
            fail($sformatf("accepted frame %0d never ended", index));
        wait_core(4);
    end
endtask

task automatic wait_packets(input int count, input int limit_cycles);
    longint start;
    start = core_cycle;
    while (rx_packets < count) begin
        if (core_cycle - start > limit_cycles)
            fail($sformatf("only %0d of %0d correction packets after %0d cycles", rx_packets, count, limit_cycles));
        @(negedge clk_core);
    end
endtask

task automatic wait_bist_done(input longint limit_cycles, output logic [31:0] bist_status);
    longint start;
    start = core_cycle;
    forever begin
        read_ok(ADDR_BIST_STATUS, bist_status);
        if (bist_status[BIST_BUSY] === 1'b0 && bist_status[BIST_DONE] === 1'b1)
            break;
        if (core_cycle - start > limit_cycles)
            fail($sformatf("BIST not done after %0d cycles (BIST_STATUS %h)", limit_cycles, bist_status));
        wait_core(1000);
    end
endtask

// After a core reset the fabric side may still answer ERROR while the
// release crosses back to it, for a few fabric cycles at most.
task automatic await_core_access(input longint released);
    logic [31:0] data;
    int          resp;
    forever begin
        reg_read(ADDR_ID, data, resp);
        if (resp == RESP_OKAY) begin
            if (data !== ID_VALUE)
                fail($sformatf("ID reads %h after a core reset", data));
            break;
        end
        if (resp != RESP_ERROR)
            fail($sformatf("an access after a core reset ended %s", resp_name(resp)));
        if (fabric_cycle > released + 16)
            fail("the AHB slave still answers ERROR 16 fabric cycles after the core reset ended");
    end
endtask

// Core reset alone, held for `hold` fabric cycles (at least four of each clock).
task automatic pulse_core_reset(input int hold);
    rst_core_n = 1'b0;
    wait_fabric(hold);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    commits = 0;
    await_core_access(fabric_cycle);
endtask

task automatic pulse_tap_reset();
    @(negedge tck);
    #7;
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    tap_release_and_read_idcode();
endtask

// Truncates the stream program after the dump now being sent.
task automatic cut_after_dump();
    int index;
    @(posedge clk_core);
    index = tx_pos;
    while (index < tx_count && !(tx_idle[index] == 0 && tx_word[index][42]))
        index++;
    if (index >= tx_count)
        fail("no dump end left in the stream program");
    tx_count = index + 1;
endtask

function automatic int dump_position(input logic [42:0] word);
    if (cfg_order == 0)
        return int'(word[41:38]) * 64 + int'(word[37:32]);
    return int'(word[37:32]) * 15 + int'(word[41:38]);
endfunction

// RUN rises while the stream is mid-dump. The dump must not end while the
// write crosses, so that the bench knows which dump_end ends the
// resynchronization.
task automatic run_rises_mid_dump();
    int first_index;
    while (tx_pos >= tx_count || tx_idle[tx_pos] != 0
           || dump_position(tx_word[tx_pos]) < 100 || dump_position(tx_word[tx_pos]) > 600)
        @(negedge clk_core);
    first_index = tx_pos;
    write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
    @(posedge clk_core);
    for (int i = first_index; i <= tx_pos; i++)
        if (tx_idle[i] == 0 && tx_word[i][42])
            fail("a dump ended while RUN was written");
    tracker.restart();
    tracking = 1'b1;
endtask

task automatic access_sized(input logic write, input logic [15:0] addr, input logic [2:0] size,
                            input logic [31:0] data, output int resp);
    ahb_acquire();
    ahb_set(0, write, addr, data);
    xfer_size[0] = size;
    ahb_run(1);
    resp = xfer_resp[0];
    ahb_release();
endtask

// Drives one address phase that the slave must not take.
task automatic present_untaken(input logic select, input logic [1:0] trans, input logic hold_ready_low, input string what);
    ahb_acquire();
    @(negedge clk_fabric);
    ahb_hsel = select;
    ahb_haddr = ADDR_IRQ_ENABLE;
    ahb_htrans = trans;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    hready_held_low = hold_ready_low;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_1F00;
    hready_held_low = 1'b0;
    repeat (4) begin
        @(posedge clk_fabric);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("the slave answered %s", what));
    end
    ahb_release();
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, $sformatf("IRQ_ENABLE after %s", what));
endtask

// WORKLOAD
task automatic test_workload();
    if (case_name == "")
        fail("the workload test needs +case=NAME");
    bring_up();
    run_case(case_name, 1'b0);
    if (!latency_known || shortest_frame == 0)
        fail("the workload gave fewer than two accepted frames to measure");
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE frame_cycles %0d", shortest_frame);
    $display("FIGURE latency_cycles %0d", latency);

    // Power window
    // Accumulation and a sweep both run from the first sweep's start, at most 8 cycles
    // after the first accepted frame end, until the last accepted frame end. Frame ends
    // are kept in cycles, so they are timed back from a core edge, at which core_cycle
    // has not yet counted that edge.
    @(posedge clk_core);
    $display("FIGURE sustained_from_ns %0.3f", $realtime - (core_cycle - tracker.end_cycle[0] - 8) * core_period);
    $display("FIGURE sustained_to_ns %0.3f", $realtime - (core_cycle - tracker.end_cycle[$]) * core_period);
endtask

// FRINGE TEST
// The case holds a zero baseline, a noise baseline and a steady baseline on
// the threshold while the block exponent moves. Beyond the comparison with
// the expected file, the case itself must still exercise those rules.
task automatic test_fringe();
    bit exponents [0:7];
    int distinct;
    logic [14:0] ever_without;
    logic [14:0] always_without;
    logic [31:0] nofringe;
    bring_up();
    run_case(case_name == "" ? "fringe_edge" : case_name, 1'b0);
    distinct = 0;
    foreach (exponents[e])
        exponents[e] = 1'b0;
    ever_without = '0;
    always_without = '1;
    for (int f = 0; f < expected_frames[expected_file]; f++) begin
        exponents[expected_word(expected_file, expected_base(f) + 7) & 7] = 1'b1;
        nofringe = expected_word(expected_file, expected_base(f) + 6);
        ever_without |= nofringe[14:0];
        always_without &= nofringe[14:0];
    end
    foreach (exponents[e])
        distinct += exponents[e];
    if (distinct < 2)
        fail("the fringe case does not move the block exponent");
    if (always_without == '0)
        fail("the fringe case has no baseline without a fringe in every frame");
    if (ever_without == '1)
        fail("the fringe case has no baseline with a fringe");
endtask

// OVERRUN
// Frames 7,675 cycles apart, then one-dump frames back to back. The first
// overrun also proves the interrupt.
task automatic test_overrun();
    bring_up();
    irq_probe = STATUS_OVERRUN;
    run_case("overrun", 1'b0);
    if (tracker.overruns == 0)
        fail("the overrun case gave no overrun");
    if (irq_probe >= 0)
        fail("the interrupt of OVERRUN was not probed");
    run_case("short", 1'b0);
    if (tracker.overruns == 0)
        fail("one-dump frames gave no overrun");
endtask

// STREAM ERRORS
// After the case, RUN falls while the block is mid-frame and rises again
// while the correlator is mid-dump. Words up to the next dump_end are dropped
// without an order error, and the frame after them gives its packet with the
// same latency.
task automatic restart_mid_dump();
    int packets;
    packets = rx_packets;
    tx_append_mid_dump(cfg_order, 0, 400);
    start_run_mid_dump();
    tx_append_word({position_tuser(cfg_order, WORDS_PER_DUMP - 1), 32'($urandom)});
    tx_append_dumps(cfg_order, cfg_dumps);
    wait_stream_sent();
    wait_until_core(tx_last_cycle + slots + 300);
    if (rx_packets != packets + 1 || tracker.end_cycle.size() != 1)
        fail("the frame after RUN rose mid-dump gave no packet");
    if (rx_cycle[packets] - tracker.end_cycle[0] != latency)
        fail($sformatf("latency %0d after the restart, %0d before", rx_cycle[packets] - tracker.end_cycle[0], latency));
    commits++;
    expect_status_bit(STATUS_ORDER_ERROR, 1'b0, "after RUN rose mid-dump");
    expect_reg(ADDR_FRAME_COUNT, 32'(commits), 32'hFFFF_FFFF, "FRAME_COUNT after the restart");
    stop_run();
endtask

task automatic test_stream_errors();
    bring_up();
    run_case("order_error", 1'b1);
    if (tracker.order_errors < 4)
        fail($sformatf("the order error case gave only %0d order errors", tracker.order_errors));
    restart_mid_dump();
endtask

// BACKPRESSURE
// m_axis_tready stays low while every frame of the case commits. Packet 0
// holds the port, three of its beats leave once the second packet waits, and
// each later packet replaces the waiting one. RUN then falls, and the rest
// leaves one beat at a time while IDLE must stay clear. The case's
// corrections are all negative, so their upper bits are set in every beat.

// Lets beats leave one at a time, each held for a few cycles first.
task automatic release_beats(input int count);
    int target;
    target = rx_beats + count;
    while (rx_beats < target) begin
        wait_core(1 + int'($urandom_range(0, 3)));
        out_ready_credit = 1;
        out_ready_mode = READY_CREDIT;
        while (out_ready_credit > 0)
            @(negedge clk_core);
    end
    out_ready_mode = READY_LOW;
endtask

task automatic test_backpressure();
    int base;
    int last;
    bring_up();
    prepare_case("offset_start", 4, 1'b0);
    last = expected_frames[expected_file] - 1;
    if (last < 2)
        fail("the backpressure test needs three accepted frames");
    start_checking(1'b0);
    out_ready_mode = READY_LOW;
    start_run_mid_dump();
    append_case_frames(0, cfg_frames - 1, 1'b1);

    wait_frame_end(1);
    wait_until_core(tracker.end_cycle[1] + slots + 300);
    if (rx_beats != 0)
        fail("a beat left with m_axis_tready low");
    if (m_axis_tvalid !== 1'b1)
        fail("no beat presented while two packets are queued");
    expect_status_bit(STATUS_OUT_OVERRUN, 1'b0, "with one packet waiting");

    out_ready_credit = 3;
    out_ready_mode = READY_CREDIT;
    while (rx_beats < 3)
        @(negedge clk_core);
    out_ready_mode = READY_LOW;

    for (int f = 2; f <= last; f++) begin
        wait_frame_end(f);
        wait_until_core(tracker.end_cycle[f] + slots + 300);
        expect_status_bit(STATUS_OUT_OVERRUN, 1'b1, $sformatf("after packet %0d found the queue full", f));
        if (f < last) begin
            write_ok(ADDR_STATUS, 32'(1) << STATUS_OUT_OVERRUN);
            expect_status_bit(STATUS_OUT_OVERRUN, 1'b0, "after its clear");
        end
    end
    check_irq(STATUS_OUT_OVERRUN, "OUT_OVERRUN");
    base = expected_base(last);
    expect_reg(ADDR_FRAME_COUNT, 32'(last + 1), 32'hFFFF_FFFF, "FRAME_COUNT after every commit");
    expect_reg(ADDR_NOFRINGE, expected_word(expected_file, base + 6), 32'h7FFF, "NOFRINGE of the last commit");
    expect_reg(ADDR_EXPONENT, expected_word(expected_file, base + 7), 32'h7, "EXPONENT of the last commit");
    if (rx_beats != 3)
        fail("beats left while m_axis_tready was low");

    // IDLE with both packets queued
    write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
    tracking = 1'b0;
    wait_core(300);
    expect_status_bit(STATUS_IDLE, 1'b0, "with two packets queued");
    read_error(ADDR_LOOP + 16'h3C0, "loop read with two packets queued");

    // rest of packet 0, then the waiting packet
    release_beats(3);
    wait_core(4);
    if (m_axis_tvalid !== 1'b1)
        fail("the waiting packet did not move to the port");
    expect_status_bit(STATUS_IDLE, 1'b0, "with a packet on the port");
    read_error(ADDR_LOOP + 16'h3C0, "loop read with a packet on the port");
    release_beats(6);
    compare_packet(packet_next, 0);
    compare_packet(packet_next + 1, last);
    wait_core(500);
    if (rx_beats != 12)
        fail($sformatf("%0d beats after the release, expected 12", rx_beats));

    out_ready_mode = READY_HIGH;
    wait_idle(2000);
    read_loop_table();
    base = expected_base(expected_frames[expected_file]) + 1;
    for (int i = 0; i < 256; i++)
        if (loop_readback[i] !== expected_word(expected_file, base + i))
            fail($sformatf("final loop word %h is %h, expected %h", i, loop_readback[i], expected_word(expected_file, base + i)));
endtask

// RESETS
// All three resets at their minimum lengths from the start state, then each
// reset alone in mid-traffic, then resets swept over an AHB transfer and a
// core reset swept over two pipelined reads.
task automatic resets_at_minimum();
    logic [31:0] data;
    int          resp;
    longint      core_edges;
    tx_append_mid_dump(0, 0, WORDS_PER_DUMP - 2);
    repeat (4) @(posedge clk_fabric);
    core_edges = core_cycle;
    #1.5;
    if (core_edges < 4)
        fail("fewer than four core edges in the reset");
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    fork
        begin
            // first cycle after the fabric synchronizer
            repeat (2) @(posedge clk_fabric);
            reg_read(ADDR_ID, data, resp);
            if (resp != RESP_OKAY || data !== ID_VALUE)
                fail($sformatf("first access after the resets got %s, %h", resp_name(resp), data));
        end
        begin
            repeat (2 - int'(tck_cycle)) @(posedge tck);
            tap_release_and_read_idcode();
        end
        begin
            repeat (6) @(posedge clk_core);
            if (s_axis_tready !== 1'b1)
                fail("s_axis_tready is not high six cycles after the core reset");
        end
    join
endtask

task automatic fabric_reset_mid_traffic();
    logic [31:0] data;
    int          resp;
    write_ok(ADDR_IRQ_ENABLE, 32'(1) << STATUS_FRAME_DONE);
    wait_irq(1'b1, "with FRAME_DONE set and enabled");

    // a read in its wait states when the reset comes
    fork
        begin
            reg_read(ADDR_CAPS, data, resp);
            if (resp != RESP_ABANDONED && !(resp == RESP_OKAY && data[15:0] === {8'(trials_per_lane), 8'(lanes)}))
                fail($sformatf("the read cut by the fabric reset ended %s with %h", resp_name(resp), data));
        end
        begin
            @(posedge clk_fabric);
            while (ahb_hreadyout !== 1'b0)
                @(posedge clk_fabric);
            #3.3;
            rst_fabric_n = 1'b0;
        end
    join

    // a write presented in reset is not taken
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_IRQ_ENABLE;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0;
    wait_fabric(3);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;

    // first cycle after the synchronizer
    @(posedge clk_fabric);
    @(posedge clk_fabric);
    reg_read(ADDR_IRQ_ENABLE, data, resp);
    if (resp != RESP_OKAY || data !== 32'(1) << STATUS_FRAME_DONE)
        fail($sformatf("first access after the fabric reset got %s, %h (IRQ_ENABLE must be unchanged)", resp_name(resp), data));
    wait_irq(1'b1, "after the fabric reset, FRAME_DONE still set");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    write_ok(ADDR_STATUS, 32'(1) << STATUS_FRAME_DONE);
endtask

task automatic tap_reset_mid_traffic();
    logic out;
    tap_instruction(IR_EXTEST);
    repeat (3) tap_move(1'b0);
    if (bsr_mode !== 1'b1)
        fail("bsr_mode is not high with EXTEST loaded");
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 7; i++)
        tap_step(1'b0, 1'($urandom), out);
    @(negedge tck);
    #9;
    trst_n = 1'b0;
    #0.1;
    if ({tdo_oe, bsr_mode, bsr_capture, bsr_shift, bsr_update} !== 5'b0)
        fail("TAP outputs not low at once after trst_n");
    repeat (2) @(posedge tck);
    tap_release_and_read_idcode();
endtask

// rst_core_n alone while the last frame is swept and the correlator goes on.
// The loop table survives in its macro, so that frame is sent again after the
// restart and the results must follow the expected file as if nothing had
// happened.
task automatic core_reset_mid_traffic(input int last);
    logic [31:0] data;
    int          resp;
    longint      swept_end;
    longint      held_from;
    swept_end = tracker.end_cycle[last];
    wait_until_core(swept_end + 3000);

    fork
        begin
            reg_read(ADDR_STATUS, data, resp);
            if (resp == RESP_OKAY && data[STATUS_IDLE] !== 1'b0)
                fail("STATUS answered before the core reset shows IDLE");
            if (resp != RESP_OKAY && resp != RESP_ERROR)
                fail($sformatf("the read cut by the core reset ended %s", resp_name(resp)));
        end
        begin
            @(posedge clk_fabric);
            while (ahb_hreadyout !== 1'b0)
                @(posedge clk_fabric);
            #2.1;
            rst_core_n = 1'b0;
        end
    join
    held_from = fabric_cycle;
    read_error(ADDR_STATUS, "STATUS read while the core is in reset");
    write_error(ADDR_LOOP + 16'h3C0, 32'h1234_5678, "loop write while the core is in reset");
    while (fabric_cycle < held_from + 6)
        @(negedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    commits = 0;
    await_core_access(fabric_cycle);

    check_reset_values();
    check_table_sample();
    expect_reg(ADDR_LOOP + 16'h3C0, shadow_loop[8'hF0], 32'hFFFF_FFFF, "loop word written while the core was in reset");
    wait_until_core(swept_end + slots + 300);
    if (rx_packets != packet_next)
        fail("the frame swept across the core reset still gave a packet");
    accepted_next = tracker.end_cycle.size();

    configure_case();
    write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
    run_rises_mid_dump();
    cut_after_dump();
    expected_next = last;
    append_case_frames(last, last, 1'b0);
endtask

// Resets swept over one AHB transfer, a quarter of a core cycle apart. The
// transfer must end, a register write is undone by a core reset, a table
// write answered OKAY is kept, and the next transfer gets its own answer.
int sweep_outcomes [0:1][0:3];    // reset kind, response

task automatic reset_over_transfer(input bit fabric, input int step);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] after;
    logic [15:0] addr;
    logic        write;
    int          resp;
    realtime     offset;
    bit          table_word;

    table_word = step % 3 == 1;
    write = step % 3 != 2;
    addr = table_word ? ADDR_LOOP + 16'(4 * (8'hF0 + step % 8)) : (write ? ADDR_IRQ_ENABLE : ADDR_CAPS);
    if (table_word) begin
        read_ok(addr, old_value);
    end else begin
        write_ok(ADDR_IRQ_ENABLE, 32'h0000_0300);
        old_value = 32'h0000_0300;
    end
    data = table_word ? $urandom : 32'h0000_1C00;
    offset = 0.5 + step * core_period / 4.0;

    fork
        begin
            if (write)
                reg_write(addr, data, resp);
            else
                reg_read(addr, after, resp);
        end
        begin
            @(negedge clk_fabric);
            while (!(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1))
                @(negedge clk_fabric);
            #(offset);
            if (fabric)
                rst_fabric_n = 1'b0;
            else
                rst_core_n = 1'b0;
            wait_fabric(5);
            if (fabric) begin
                @(negedge clk_fabric);
                rst_fabric_n = 1'b1;
            end else begin
                @(negedge clk_core);
                rst_core_n = 1'b1;
            end
        end
    join
    wait_fabric(4);
    if (!fabric)
        await_core_access(fabric_cycle);
    sweep_outcomes[fabric][resp]++;

    if (fabric && resp != RESP_ABANDONED && resp != RESP_OKAY)
        fail($sformatf("a transfer cut by the fabric reset ended %s", resp_name(resp)));
    if (!fabric && resp != RESP_OKAY && resp != RESP_ERROR)
        fail($sformatf("a transfer cut by the core reset ended %s", resp_name(resp)));
    if (!write && resp == RESP_OKAY && after[15:0] !== {8'(trials_per_lane), 8'(lanes)})
        fail($sformatf("CAPS read across a reset returned %h", after));

    read_ok(ADDR_ID, after);
    if (after !== ID_VALUE)
        fail($sformatf("the transfer after a reset returned %h for ID", after));
    read_ok(addr, after);
    if (table_word) begin
        if (resp == RESP_OKAY && after !== data)
            fail($sformatf("a table write answered OKAY before a reset is lost (%h)", after));
        if (after !== data && after !== old_value)
            fail($sformatf("a table word cut by a reset reads %h, neither %h nor %h", after, old_value, data));
        shadow_loop[addr[9:2]] = after;
    end else if (write) begin
        if (!fabric && after !== 32'h0)
            fail($sformatf("IRQ_ENABLE reads %h after a core reset", after));
        if (fabric && after !== data && after !== old_value)
            fail($sformatf("IRQ_ENABLE cut by a fabric reset reads %h", after));
        if (fabric && resp == RESP_OKAY && after !== data)
            fail("a write answered OKAY before a fabric reset is lost");
    end
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
endtask

// A core reset swept over two pipelined reads, a quarter of a core cycle
// apart. The second read waits for the core while the first is answered, so
// the reset also meets a transfer that has not yet been passed to the core.
int pair_outcomes [0:3][0:3];     // response of the first and of the second read

task automatic reset_over_pair(input int step);
    logic [31:0] expected [0:1];
    realtime     offset;
    offset = 0.5 + step * core_period / 4.0;
    expected[0] = ID_VALUE;
    expected[1] = {16'h0, 8'(trials_per_lane), 8'(lanes)};
    ahb_acquire();
    ahb_set(0, 1'b0, ADDR_ID, '0);
    ahb_set(1, 1'b0, ADDR_CAPS, '0);
    fork
        ahb_run(2);
        begin
            @(negedge clk_fabric);
            while (!(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1))
                @(negedge clk_fabric);
            #(offset);
            rst_core_n = 1'b0;
            wait_fabric(5);
            @(negedge clk_core);
            rst_core_n = 1'b1;
        end
    join
    for (int i = 0; i < 2; i++) begin
        if (xfer_resp[i] != RESP_OKAY && xfer_resp[i] != RESP_ERROR)
            fail($sformatf("read %0d of a pair cut by a core reset ended %s", i, resp_name(xfer_resp[i])));
        if (xfer_resp[i] == RESP_OKAY && xfer_rdata[i] !== expected[i])
            fail($sformatf("read of %h in a pair cut by a core reset returned %h", xfer_addr[i], xfer_rdata[i]));
    end
    pair_outcomes[xfer_resp[0]][xfer_resp[1]]++;
    ahb_release();
    wait_fabric(4);
    await_core_access(fabric_cycle);
endtask

task automatic test_resets();
    int last;
    resets_at_minimum();
    read_caps();
    check_reset_values();

    prepare_case("workload_baseline", 4, 1'b0);
    last = expected_frames[expected_file] - 1;
    if (last < 2 || cfg_frames != last + 1)
        fail("the reset test needs a case of three or more frames, all accepted");
    start_checking(1'b0);
    start_run_mid_dump();
    append_case_frames(0, last, 1'b1);
    tx_append_dumps(cfg_order, (slots + 6000) / WORDS_PER_DUMP + 4);
    check_frames(1);

    fabric_reset_mid_traffic();
    tap_reset_mid_traffic();
    check_frames(last - 1);
    if (rx_packets != packet_next)
        fail("a packet more than expected after the fabric and TAP resets");

    wait_frame_end(last);
    core_reset_mid_traffic(last);
    check_frames(1);
    finish_case(1'b1);

    foreach (sweep_outcomes[kind, resp])
        sweep_outcomes[kind][resp] = 0;
    for (int step = 0; step < 60; step++)
        reset_over_transfer(1'b0, step);
    for (int step = 0; step < 60; step++)
        reset_over_transfer(1'b1, step);
    note($sformatf("core reset over a transfer: %0d OKAY, %0d ERROR; fabric reset: %0d OKAY, %0d abandoned",
                   sweep_outcomes[0][RESP_OKAY], sweep_outcomes[0][RESP_ERROR], sweep_outcomes[1][RESP_OKAY],
                   sweep_outcomes[1][RESP_ABANDONED]));
    if (sweep_outcomes[0][RESP_OKAY] == 0 || sweep_outcomes[0][RESP_ERROR] == 0 || sweep_outcomes[1][RESP_ABANDONED] == 0)
        fail("the reset sweep did not cover the whole transfer");

    foreach (pair_outcomes[first, second])
        pair_outcomes[first][second] = 0;
    for (int step = 0; step < 100; step++)
        reset_over_pair(step);
    note($sformatf("core reset over two reads: both ERROR %0d, second ERROR %0d, both OKAY %0d",
                   pair_outcomes[RESP_ERROR][RESP_ERROR], pair_outcomes[RESP_OKAY][RESP_ERROR],
                   pair_outcomes[RESP_OKAY][RESP_OKAY]));
    if (pair_outcomes[RESP_ERROR][RESP_ERROR] == 0 || pair_outcomes[RESP_OKAY][RESP_ERROR] == 0
        || pair_outcomes[RESP_OKAY][RESP_OKAY] == 0)
        fail("the reset sweep over two reads did not cover both of them");
    check_reset_values();
endtask

// ACCESS RULES
task automatic register_map_checks();
    int resp;
    logic [31:0] unmapped [0:9];

    // read-only registers take writes with OKAY and keep their value
    write_ok(ADDR_ID, ~ID_VALUE);
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    write_ok(ADDR_CAPS, 32'h0);
    expect_reg(ADDR_CAPS, {8'(trials_per_lane), 8'(lanes)}, 32'hFFFF, "CAPS after a write");
    write_ok(ADDR_NOFRINGE, 32'hFFFF_FFFF);
    write_ok(ADDR_FRAME_COUNT, 32'h5);
    write_ok(ADDR_EXPONENT, 32'h7);
    write_ok(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    write_ok(ADDR_BIST_CTRL, 32'h0);
    check_reset_values();

    // sizes, alignment and holes
    for (int size = 0; size < 8; size++) begin
        if (size == 2)
            continue;
        access_sized(1'b1, ADDR_IRQ_ENABLE, 3'(size), 32'h1F00, resp);
        if (resp != RESP_ERROR)
            fail($sformatf("a write of size %0d got %s", size, resp_name(resp)));
        access_sized(1'b0, ADDR_ID, 3'(size), 32'h0, resp);
        if (resp != RESP_ERROR)
            fail($sformatf("a read of size %0d got %s", size, resp_name(resp)));
    end
    for (int offset = 1; offset < 4; offset++) begin
        write_error(ADDR_IRQ_ENABLE + 16'(offset), 32'h1F00, "misaligned register write");
        write_error(ADDR_LOOP + 16'h3C0 + 16'(offset), 32'hFFFF_FFFF, "misaligned table write");
        read_error(ADDR_ID + 16'(offset), "misaligned read");
    end
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after refused writes");
    unmapped = '{32'h0040, 32'h00FC, 32'h1000, 32'h1FFC, 32'h2400, 32'h3FFC, 32'h6000, 32'h8000, 32'hC3F0, 32'hFFFC};
    foreach (unmapped[i]) begin
        read_error(16'(unmapped[i]), "unmapped read");
        write_error(16'(unmapped[i]), 32'hFFFF_FFFF, "unmapped write");
    end

    // address phases that are not taken
    present_untaken(1'b1, 2'b01, 1'b0, "a BUSY transfer");
    present_untaken(1'b1, 2'b00, 1'b0, "an IDLE transfer");
    present_untaken(1'b0, 2'b10, 1'b0, "a NONSEQ transfer without ahb_hsel");
    present_untaken(1'b1, 2'b10, 1'b1, "a NONSEQ transfer with ahb_hready low");

    // field limits
    write_error(ADDR_DUMPS_PER_FRAME, 32'd0, "DUMPS_PER_FRAME 0");
    write_error(ADDR_DUMPS_PER_FRAME, 32'd65, "DUMPS_PER_FRAME 65");
    write_error(ADDR_DUMPS_PER_FRAME, 32'd127, "DUMPS_PER_FRAME 127");
    expect_reg(ADDR_DUMPS_PER_FRAME, 32'd8, 32'h7F, "DUMPS_PER_FRAME after refused writes");
    write_ok(ADDR_DUMPS_PER_FRAME, 32'd64);
    expect_reg(ADDR_DUMPS_PER_FRAME, 32'd64, 32'h7F, "DUMPS_PER_FRAME 64");
    write_ok(ADDR_DUMPS_PER_FRAME, 32'd1);
    expect_reg(ADDR_DUMPS_PER_FRAME, 32'd1, 32'h7F, "DUMPS_PER_FRAME 1");
    write_ok(ADDR_DUMPS_PER_FRAME, 32'd8);
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(ADDR_IRQ_ENABLE, 32'h1F00, 32'h1F00, "IRQ_ENABLE");

    // IRQ_ENABLE against writes elsewhere
    write_ok(ADDR_ORDER, 32'h0);
    write_ok(ADDR_TRIAL_STEP, 32'h0);
    write_ok(ADDR_STATUS, 32'h0);
    write_ok(ADDR_CTRL, 32'h0);
    write_ok(ADDR_BIST_CTRL, 32'h0);
    write_ok(ADDR_FRAME_COUNT, 32'h0);
    expect_reg(ADDR_IRQ_ENABLE, 32'h1F00, 32'h1F00, "IRQ_ENABLE after writes to other registers");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    write_ok(ADDR_FRINGE_THRESHOLD, 32'hFFFF_FFFF);
    write_ok(ADDR_STATUS, 32'h0000_1F00);
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'h1F00, "IRQ_ENABLE after writes of ones to other registers");
    write_ok(ADDR_FRINGE_THRESHOLD, 32'h0);
    if (ahb_irq !== 1'b0)
        fail("ahb_irq high with no sticky bit set");

    // RUN only together with or after TABLES_VALID
    write_error(ADDR_CTRL, CTRL_RUN, "RUN without TABLES_VALID");
    expect_reg(ADDR_CTRL, 32'h0, 32'h3, "CTRL after a refused RUN");
    write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
    expect_status_bit(STATUS_IDLE, 1'b0, "with RUN set");
    write_error(ADDR_CTRL, CTRL_RUN, "RUN while clearing TABLES_VALID");
    expect_reg(ADDR_CTRL, 32'h3, 32'h3, "CTRL after a refused write");
    write_ok(ADDR_CTRL, 32'h0);
    wait_idle(200);
endtask

// Everything that needs IDLE is refused while frames run.
task automatic refused_while_running();
    logic [19:0] result;
    int          runs;
    runs = tready_low_runs;
    read_error(ADDR_LOOP + 16'h180, "loop read while running");
    write_error(ADDR_LOOP + 16'h180, ~shadow_loop[8'h60], "gain write while running");
    write_error(ADDR_LOOP + 16'h3C4, 32'h0BAD_F00D, "free loop word write while running");
    read_error(ADDR_PHASOR + 16'h190, "phasor read while running");
    write_error(ADDR_PHASOR + 16'h0AF0, ~shadow_phasor[700], "phasor write while running");
    write_error(ADDR_ORDER, 32'(1 - cfg_order), "ORDER while running");
    write_error(ADDR_DUMPS_PER_FRAME, 32'(cfg_dumps == 8 ? 4 : 8), "DUMPS_PER_FRAME while running");
    write_error(ADDR_TRIAL_STEP, cfg_trial_step ^ 32'h1, "TRIAL_STEP while running");
    write_error(ADDR_WAVELENGTH, cfg_wavelength ^ 32'h1, "WAVELENGTH while running");
    write_error(ADDR_WAVELENGTH_RECIP, cfg_recip ^ 32'h1, "WAVELENGTH_RECIP while running");
    write_error(ADDR_FRINGE_THRESHOLD, cfg_threshold ^ 32'h1, "FRINGE_THRESHOLD while running");
    expect_reg(ADDR_ORDER, 32'(cfg_order), 32'h1, "ORDER after a refused write");
    expect_reg(ADDR_DUMPS_PER_FRAME, 32'(cfg_dumps), 32'h7F, "DUMPS_PER_FRAME after a refused write");
    expect_reg(ADDR_TRIAL_STEP, cfg_trial_step, 32'hFFFF, "TRIAL_STEP after a refused write");
    expect_reg(ADDR_WAVELENGTH, cfg_wavelength, 32'hFFFF, "WAVELENGTH after a refused write");
    expect_reg(ADDR_WAVELENGTH_RECIP, cfg_recip, 32'hFF_FFFF, "WAVELENGTH_RECIP after a refused write");
    expect_reg(ADDR_FRINGE_THRESHOLD, cfg_threshold, 32'hFFFF_FFFF, "FRINGE_THRESHOLD after a refused write");

    write_error(ADDR_BIST_CTRL, 32'h1, "host BIST start while running");
    tap_instruction(IR_MBIST_START);
    tap_bist_start();
    tap_instruction(IR_MBIST_RESULT);
    expect_reg(ADDR_BIST_STATUS, 32'(1) << BIST_TAP_REFUSED, 32'hF_FFFF, "BIST_STATUS after a TAP start while running");
    tap_read_result(result);
    if (result !== 20'(1) << BIST_TAP_REFUSED)
        fail($sformatf("MBIST_RESULT reads %h after a refused start", result));
    if (tready_low_runs != runs)
        fail("s_axis_tready dropped: a refused BIST start ran");

    write_error(ADDR_CTRL, CTRL_RUN, "RUN with TABLES_VALID cleared");
    write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
    expect_reg(ADDR_CTRL, 32'h3, 32'h3, "CTRL while running");
endtask

// The same refusals while the datapath drains after RUN falls.
task automatic refused_while_draining();
    read_error(ADDR_LOOP + 16'h1C0, "loop read while draining");
    write_error(ADDR_PHASOR + 16'h14, ~shadow_phasor[5], "phasor write while draining");
    write_error(ADDR_ORDER, 32'(1 - cfg_order), "ORDER while draining");
    write_error(ADDR_DUMPS_PER_FRAME, 32'(cfg_dumps == 8 ? 4 : 8), "DUMPS_PER_FRAME while draining");
    write_error(ADDR_TRIAL_STEP, cfg_trial_step ^ 32'h2, "TRIAL_STEP while draining");
    write_error(ADDR_WAVELENGTH, cfg_wavelength ^ 32'h2, "WAVELENGTH while draining");
    write_error(ADDR_WAVELENGTH_RECIP, cfg_recip ^ 32'h2, "WAVELENGTH_RECIP while draining");
    write_error(ADDR_FRINGE_THRESHOLD, cfg_threshold ^ 32'h2, "FRINGE_THRESHOLD while draining");
    write_error(ADDR_BIST_CTRL, 32'h1, "host BIST start while draining");
    expect_status_bit(STATUS_IDLE, 1'b0, "while the sweep drains");
endtask

task automatic accepted_once_idle();
    logic [31:0] value;
    expect_reg(ADDR_LOOP + 16'h180, shadow_loop[8'h60], 32'hFFFF_FFFF, "gain after a refused write");
    expect_reg(ADDR_LOOP + 16'h3C4, shadow_loop[8'hF1], 32'hFFFF_FFFF, "free loop word after a refused write");
    expect_reg(ADDR_PHASOR + 16'h0AF0, shadow_phasor[700], 32'hFFFF_FFFF, "phasor word after a refused write");
    expect_reg(ADDR_PHASOR + 16'h14, shadow_phasor[5], 32'hFFFF_FFFF, "phasor word after a refused write");
    value = $urandom;
    write_ok(ADDR_LOOP + 16'h3C4, value);
    expect_reg(ADDR_LOOP + 16'h3C4, value, 32'hFFFF_FFFF, "free loop word once IDLE");
    shadow_loop[8'hF1] = value;
    write_ok(ADDR_PHASOR + 16'h14, ~shadow_phasor[5]);
    expect_reg(ADDR_PHASOR + 16'h14, ~shadow_phasor[5], 32'hFFFF_FFFF, "phasor word once IDLE");
    write_ok(ADDR_PHASOR + 16'h14, shadow_phasor[5]);
    write_ok(ADDR_ORDER, 32'(1 - cfg_order));
    write_ok(ADDR_TRIAL_STEP, cfg_trial_step ^ 32'h3);
    write_ok(ADDR_FRINGE_THRESHOLD, ~cfg_threshold);
    expect_reg(ADDR_TRIAL_STEP, cfg_trial_step ^ 32'h3, 32'hFFFF, "TRIAL_STEP once IDLE");
    expect_reg(ADDR_FRINGE_THRESHOLD, ~cfg_threshold, 32'hFFFF_FFFF, "FRINGE_THRESHOLD once IDLE");
    configure_case();
endtask

// An order error on every word while its sticky bit is cleared: the bit
// must still read as set.
task automatic sticky_against_clear();
    int packets;
    packets = rx_packets;
    write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
    for (int i = 0; i < 600; i++)
        tx_append_word({1'b1, 4'd0, 6'd0, 32'($urandom)});
    while (tx_pos < tx_count - 400)
        @(negedge clk_core);
    write_ok(ADDR_STATUS, 32'(1) << STATUS_ORDER_ERROR);
    expect_status_bit(STATUS_ORDER_ERROR, 1'b1, "cleared while an order error came every cycle");
    wait_stream_sent();
    wait_core(16);
    write_ok(ADDR_STATUS, 32'(1) << STATUS_ORDER_ERROR);
    expect_status_bit(STATUS_ORDER_ERROR, 1'b0, "cleared after the errors stopped");
    tx_append_word({1'b1, 4'd0, 6'd0, 32'h0});
    wait_stream_sent();
    wait_core(16);
    expect_status_bit(STATUS_ORDER_ERROR, 1'b1, "after one more error");
    check_irq(STATUS_ORDER_ERROR, "ORDER_ERROR");
    write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
    wait_idle(200);
    if (rx_packets != packets)
        fail("order errors gave a correction packet");
endtask

// A TAP BIST start and a host write that sets RUN, swept against each other
// in steps of a fabric cycle. Whichever reaches the core first wins, and in
// the same core cycle the BIST does. Both orders must be seen, and every
// outcome must be whole.
task automatic tap_start_against_run();
    logic [31:0] ctrl;
    logic [31:0] bist;
    realtime     offset;
    int          resp;
    int          bist_first;
    int          run_first;
    bist_first = 0;
    run_first = 0;
    tap_instruction(IR_MBIST_START);
    for (int step = 0; step < 24; step++) begin
        write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
        offset = -110.0 + 10.0 * step + 0.37 * (step % 7);
        fork
            tap_bist_start();
            begin
                @(negedge tck);
                #(225.0 + offset - 10.0);
                reg_write(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID, resp);
            end
        join
        wait_core(40);
        read_ok(ADDR_BIST_STATUS, bist);
        read_ok(ADDR_CTRL, ctrl);
        if (resp == RESP_OKAY) begin
            if (ctrl[0] !== 1'b1 || bist[BIST_BUSY] !== 1'b0 || bist[BIST_TAP_REFUSED] !== 1'b1)
                fail($sformatf("RUN write won but CTRL %h, BIST_STATUS %h", ctrl, bist));
            run_first++;
            write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
            wait_idle(200);
        end else if (resp == RESP_ERROR) begin
            if (ctrl[0] !== 1'b0 || bist[BIST_BUSY] !== 1'b1 || bist[BIST_TAP_REFUSED] !== 1'b0)
                fail($sformatf("RUN write refused but CTRL %h, BIST_STATUS %h", ctrl, bist));
            bist_first++;
            pulse_core_reset(6);
            expect_reg(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after a core reset stopped the BIST");
            expect_status_bit(STATUS_IDLE, 1'b1, "after a core reset stopped the BIST");
            forget_tables();
        end else begin
            fail($sformatf("RUN write against a TAP start ended %s", resp_name(resp)));
        end
    end
    note($sformatf("TAP start against RUN write: BIST first %0d times, RUN first %0d times", bist_first, run_first));
    if (bist_first == 0 || run_first == 0)
        fail("the sweep did not see both orders of a TAP start and a RUN write");
endtask

// Host and TAP starts together make one run.
task automatic both_starts_once();
    logic [31:0] bist;
    int          resp;
    int          runs;
    runs = tready_low_runs;
    tap_instruction(IR_MBIST_START);
    fork
        tap_bist_start();
        begin
            @(negedge tck);
            #200.0;
            reg_write(ADDR_BIST_CTRL, 32'h1, resp);
        end
    join
    if (resp != RESP_OKAY && resp != RESP_ERROR)
        fail($sformatf("host BIST start ended %s", resp_name(resp)));
    wait_bist_done(8000000, bist);
    if (bist[12:0] !== '0 || bist[BIST_PASS] !== 1'b1)
        fail($sformatf("BIST result %h is no pass", bist));
    if (resp == RESP_ERROR && bist[BIST_TAP_REFUSED] === 1'b1)
        fail("both BIST starts were refused, yet a BIST ran");
    wait_core(500);
    read_ok(ADDR_BIST_STATUS, bist);
    if (bist[BIST_BUSY] !== 1'b0 || tready_low_runs != runs + 1)
        fail($sformatf("two starts made %0d BIST runs", tready_low_runs - runs));
    expect_reg(ADDR_CTRL, 32'h0, 32'h3, "CTRL after a BIST");
    expect_status_bit(STATUS_BIST_DONE, 1'b1, "after a BIST");
    check_irq(STATUS_BIST_DONE, "BIST_DONE");
    forget_tables();
endtask

task automatic test_access();
    bring_up();
    register_map_checks();

    prepare_case("workload_channel", 4, 1'b0);
    if (expected_frames[expected_file] < 2)
        fail("the access test needs two accepted frames");
    start_checking(1'b1);
    start_run_mid_dump();
    append_case_frames(0, 1, 1'b1);
    refused_while_running();
    check_frames(1);

    // RUN falls while frame 1 is swept: IDLE waits for its packet
    wait_frame_end(1);
    wait_core(200);
    write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
    tracking = 1'b0;
    refused_while_draining();
    frame_registers = 1'b0;
    check_frames(1);
    wait_idle(2000);
    expect_status_bit(STATUS_FRAME_DONE, 1'b1, "after the last packet");
    check_irq(STATUS_FRAME_DONE, "FRAME_DONE");
    for (int b = 0; b < BASELINES; b++)
        expect_reg(ADDR_LOOP + 16'(4 * (8'h80 + b)), expected_word(expected_file, expected_base(1) + 8 + b), 32'hFFFF_FFFF,
                   $sformatf("baseline word %0d after frame 1", b));
    accepted_once_idle();

    sticky_against_clear();
    tap_start_against_run();
    both_starts_once();
endtask

// MEMORY BIST
task automatic test_mbist();
    logic [31:0] bist;
    logic [31:0] status;
    logic [19:0] result;
    longint      taken;
    longint      taken_before;
    logic        ready_before;
    int          runs;
    longint      begin_cycle;
    bring_up();
    write_ok(ADDR_CTRL, CTRL_TABLES_VALID);
    tx_append_mid_dump(0, 0, WORDS_PER_DUMP - 2);
    runs = tready_low_runs;
    tap_instruction(IR_MBIST_START);
    begin_cycle = core_cycle;
    tap_bist_start();
    wait_core(40);
    taken = tx_accepted;
    if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high once the BIST has started");

    read_status(status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_IDLE] !== 1'b0)
        fail($sformatf("STATUS %h while the BIST runs", status));
    read_ok(ADDR_BIST_STATUS, bist);
    if (bist[BIST_BUSY] !== 1'b1 || bist[BIST_DONE] !== 1'b0)
        fail($sformatf("BIST_STATUS %h while the BIST runs", bist));
    write_error(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID, "RUN during the BIST");
    write_error(ADDR_BIST_CTRL, 32'h1, "host start during the BIST");
    write_error(ADDR_LOOP + 16'h3C0, 32'h0, "table write during the BIST");
    write_error(ADDR_ORDER, 32'h1, "configuration write during the BIST");
    tap_bist_start();
    wait_core(40);
    expect_reg(ADDR_BIST_STATUS, (32'(1) << BIST_BUSY) | (32'(1) << BIST_TAP_REFUSED), 32'hF_FFFF,
               "BIST_STATUS after a TAP start during the BIST");
    pulse_tap_reset();
    expect_status_bit(STATUS_BIST_BUSY, 1'b1, "after a TAP reset during the BIST");

    // the BIST is seen busy with s_axis_tready low and no word taken
    tap_instruction(IR_MBIST_RESULT);
    forever begin
        ready_before = s_axis_tready;
        taken_before = tx_accepted;
        tap_read_result(result);
        if (result[BIST_DONE] === 1'b1)
            break;
        if (ready_before !== 1'b0 || taken_before != taken)
            fail("the stream was taken while the BIST ran");
        if (core_cycle - begin_cycle > 8000000)
            fail("BIST not done");
        wait_core(500);
    end
    note($sformatf("BIST took about %0d core cycles", core_cycle - begin_cycle));
    if (result[12:0] !== '0 || result[BIST_PASS] !== 1'b1 || result[BIST_BUSY] !== 1'b0 || result[BIST_TAP_REFUSED] !== 1'b1)
        fail($sformatf("MBIST_RESULT %h: expected PASS, no FAIL bits, and the refused second start", result));
    expect_reg(ADDR_BIST_STATUS, 32'(result), 32'hF_FFFF, "BIST_STATUS against MBIST_RESULT");
    read_status(status);
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_IDLE] !== 1'b1)
        fail($sformatf("STATUS %h after the BIST", status));
    if (tready_low_runs != runs + 1)
        fail($sformatf("s_axis_tready went low %0d times, expected once", tready_low_runs - runs));
    // Whether the start cycle counts in the run's 11,275 cycles is left open, so one more is taken.
    if (tready_run_cycles != BIST_CYCLES && tready_run_cycles != BIST_CYCLES + 1)
        fail($sformatf("s_axis_tready was low for %0d core cycles, a BIST run takes %0d", tready_run_cycles, BIST_CYCLES));
    expect_reg(ADDR_CTRL, 32'h0, 32'h3, "CTRL after the BIST");
    write_error(ADDR_CTRL, CTRL_RUN, "RUN before the tables are reloaded");
    check_irq(STATUS_BIST_DONE, "BIST_DONE");
    forget_tables();

    // reload, and the input resynchronizes for a frame
    prepare_case("workload_baseline", 4, 1'b0);
    start_checking(1'b1);
    start_run_mid_dump();
    append_case_frames(0, 0, 1'b1);
    check_frames(1);
    finish_case(1'b0);
    for (int b = 0; b < BASELINES; b++)
        expect_reg(ADDR_LOOP + 16'(4 * (8'h80 + b)), expected_word(expected_file, expected_base(0) + 8 + b), 32'hFFFF_FFFF,
                   $sformatf("baseline word %0d after frame 0", b));
endtask

// TAP
function automatic int register_length(input logic [3:0] code);
    case (code)
        IR_EXTEST, IR_SAMPLE: return BOUNDARY_LENGTH + 1;
        IR_IDCODE:            return 32;
        IR_MBIST_START:       return 1;
        IR_MBIST_RESULT:      return 20;
        default:              return 1;
    endcase
endfunction

// Shifts the register of one instruction through, 16 bits past its length.
task automatic check_data_register(input logic [3:0] code);
    logic [127:0] pattern;
    logic [127:0] captured;
    logic [127:0] expected;
    logic [31:0]  bist;
    int           length;
    int           total;
    int           captures;
    int           updates;
    int           runs;
    length = register_length(code);
    total = length + 16;
    pattern = {$urandom, $urandom, $urandom, $urandom};
    pattern[total - 1] = 1'b0;
    pad_pins = {$urandom, $urandom};
    read_ok(ADDR_BIST_STATUS, bist);
    captures = pad_captures;
    updates = pad_updates;
    runs = tready_low_runs;
    tap_instruction(code);
    tap_shift_dr(pattern, total, captured);
    case (code)
        IR_EXTEST, IR_SAMPLE: expected = 128'({pad_pins, 1'b0});
        IR_IDCODE:            expected = 128'(IDCODE_VALUE);
        IR_MBIST_RESULT:      expected = 128'(bist[19:0]);
        default:              expected = '0;
    endcase
    for (int i = 0; i < total; i++) begin
        if (i >= length && captured[i] !== pattern[i - length])
            fail($sformatf("instruction %b: bit %0d out is %b, the bit shifted in %0d places earlier was %b",
                           code, i, captured[i], length, pattern[i - length]));
        if (i < length && code != IR_MBIST_START && captured[i] !== expected[i])
            fail($sformatf("instruction %b: captured bit %0d is %b, expected %b", code, i, captured[i], expected[i]));
    end
    wait_core(8);
    if (code == IR_EXTEST || code == IR_SAMPLE) begin
        if (pad_captures != captures + 1 || pad_updates != updates + 1)
            fail($sformatf("instruction %b: %0d captures and %0d updates of the boundary register", code,
                           pad_captures - captures, pad_updates - updates));
        if (pad_held !== pattern[total - 1 -: BOUNDARY_LENGTH])
            fail($sformatf("instruction %b: the boundary register update holds the wrong bits", code));
        if (pad_extest !== (code == IR_EXTEST))
            fail($sformatf("instruction %b: bsr_mode was %b at the update", code, pad_extest));
    end else if (pad_captures != captures || pad_updates != updates) begin
        fail($sformatf("instruction %b drove the boundary register", code));
    end
    if (tready_low_runs != runs)
        fail($sformatf("instruction %b started a BIST", code));
endtask

// A single one shifted in behind zeros reaches TDO after as many shifts as the
// register has cells. The return cell in the block adds one to the pad ring.
task automatic check_boundary_length(input logic [3:0] code);
    logic [127:0] captured;
    int           cells;
    int           total;
    cells = BOUNDARY_LENGTH + 1;
    total = cells + 16;
    pad_pins = '0;
    tap_instruction(code);
    tap_shift_dr(128'b1, total, captured);
    for (int i = 0; i < total; i++)
        if (captured[i] !== 1'(i == cells))
            fail($sformatf("instruction %b: bit %0d out is %b, the one shifted in first should leave after %0d shifts",
                           code, i, captured[i], cells));
endtask

task automatic test_tap();
    logic [15:0]  ir_out;
    logic [127:0] captured;
    logic [31:0]  id;
    logic         out;
    bring_up();

    // TMS sequence from the first edge after the release
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    tap_release_and_read_idcode();

    // Test-Logic-Reset by TMS brings back IDCODE
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_shift_dr('0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE after Test-Logic-Reset by TMS reads %h", captured[31:0]));

    // the instruction register is four bits and captures 0001
    tap_shift_ir(16'b1111_0110, 8, ir_out);
    if (ir_out[3:0] !== 4'b0001 || ir_out[7:4] !== 4'b0110)
        fail($sformatf("instruction register shifted out %b", ir_out[7:0]));
    tap_shift_dr(128'b1011, 4, captured);
    if (captured[3:0] !== 4'b0110)
        fail($sformatf("BYPASS after an 8-bit IR shift gave %b", captured[3:0]));

    // every code
    for (int code = 0; code < 16; code++)
        check_data_register(4'(code));

    // boundary register length from TDI to TDO
    check_boundary_length(IR_SAMPLE);
    check_boundary_length(IR_EXTEST);

    // EXTEST holds bsr_mode high in Run-Test/Idle
    tap_instruction(IR_EXTEST);
    repeat (4) tap_move(1'b0);
    if (bsr_mode !== 1'b1)
        fail("bsr_mode low in Run-Test/Idle with EXTEST");
    tap_instruction(IR_SAMPLE);
    tap_move(1'b0);
    if (bsr_mode !== 1'b0)
        fail("bsr_mode high with SAMPLE/PRELOAD");

    // IDCODE shifted with a pause in the middle
    tap_instruction(IR_IDCODE);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    id = '0;
    for (int i = 0; i < 16; i++) begin
        tap_step(i == 15, 1'b1, out);
        id[i] = out;
    end
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    for (int i = 16; i < 32; i++) begin
        tap_step(i == 31, 1'b1, out);
        id[i] = out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (id !== IDCODE_VALUE)
        fail($sformatf("IDCODE shifted across Pause-DR reads %h", id));

    // a refused start shows in MBIST_RESULT
    write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
    tap_instruction(IR_MBIST_START);
    tap_bist_start();
    wait_core(40);
    check_data_register(IR_MBIST_RESULT);
    expect_reg(ADDR_BIST_STATUS, 32'(1) << BIST_TAP_REFUSED, 32'hF_FFFF, "BIST_STATUS after a refused TAP start");
    write_ok(ADDR_CTRL, 32'h0);
    wait_idle(200);

    // Test-Logic-Reset from every state of the DR column
    for (int depth = 1; depth < 8; depth++) begin
        tap_instruction(IR_BYPASS);
        tap_move(1'b1);
        tap_move(1'b0);
        for (int i = 1; i < depth; i++)
            tap_move(i % 3 == 0);
        tap_reset_by_tms();
        tap_shift_dr('0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE after Test-Logic-Reset from depth %0d reads %h", depth, captured[31:0]));
    end
endtask
