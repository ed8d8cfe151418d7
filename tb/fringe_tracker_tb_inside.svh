// TESTS THAT LOOK INSIDE
// Built with FT_TB_INSIDE as a second bench: macro enables and synchronizers at a reset
// asserted between clock edges, and a memory fault that only March C-'s read and write
// pairs can find.

// CORE RESET ASSERTION
// Judged 10 ps after rst_core_n falls, unless a core edge came in between. The reset at
// power-up is not judged: the simulator may start the reset synchronizer low, so that
// its output has no falling edge to act on.
localparam realtime INSIDE_SETTLE = 0.01;

bit      inside_core_released;
realtime inside_core_edge;
int      inside_core_judged;
bit      inside_hit [ft_tb_inside::MOST];    // macros found enabled when a judged reset fell

initial begin
    inside_core_released = 1'b0;
    inside_core_edge = -1.0;
    inside_core_judged = 0;
    foreach (inside_hit[m])
        inside_hit[m] = 1'b0;
end

always @(posedge rst_core_n) inside_core_released = test_started;
always @(posedge clk_core) inside_core_edge = $realtime;

function automatic string inside_macros_on();
    string text;
    text = "";
    for (int m = 0; m < ft_tb_inside::macros; m++)
        if (ft_tb_inside::macro_men[m] !== 1'b0 || ft_tb_inside::macro_bist_en[m] !== 1'b0
            || ft_tb_inside::macro_bist_men[m] !== 1'b0)
            text = {text, $sformatf(" %s (MEN %b, BIST_EN %b, BIST_MEN %b)", ft_tb_inside::macro_name[m],
                                    ft_tb_inside::macro_men[m], ft_tb_inside::macro_bist_en[m], ft_tb_inside::macro_bist_men[m])};
    return text;
endfunction

always @(negedge rst_core_n) begin
    realtime fell;
    bit      was_on [ft_tb_inside::MOST];
    string   still_on;
    fell = $realtime;
    for (int m = 0; m < ft_tb_inside::macros; m++)
        was_on[m] = ft_tb_inside::macro_men[m] === 1'b1;
    #(INSIDE_SETTLE);
    if (inside_core_released && rst_core_n === 1'b0 && inside_core_edge < fell) begin
        inside_core_judged++;
        still_on = inside_macros_on();
        if (still_on != "")
            fail($sformatf("%0.3f ns after rst_core_n fell these macros are still enabled:%s", INSIDE_SETTLE, still_on));
        for (int m = 0; m < ft_tb_inside::macros; m++)
            if (was_on[m])
                inside_hit[m] = 1'b1;
    end
end

// SYNCHRONIZERS
// Their probes judge themselves; the bench reports the first wrong one. The flattened
// netlists of the mutation check have no synchronizer instances, and then this check
// has nothing to judge.
always @(posedge clk_core or posedge clk_fabric or posedge tck) begin
    if (ft_tb_inside::sync_wrong != 0)
        fail($sformatf("a synchronizer is not at its reset value %0.3f ns after its reset fell: %s", INSIDE_SETTLE,
                       ft_tb_inside::sync_first));
end

// RESETS ASSERTED IN MID-OPERATION
// A core reset is asserted 2.5 ns after the rising edge at which a macro of the given
// kind that no judged reset has yet found enabled is enabled, held for five fabric
// cycles (six core cycles) and released on a falling core edge, above the minimum
// lengths of the specification.
int inside_kind_hits [3];

function automatic bit inside_fresh_on(input int kind);
    for (int m = 0; m < ft_tb_inside::macros; m++)
        if (ft_tb_inside::macro_kind[m] == kind && !inside_hit[m] && ft_tb_inside::macro_men[m] === 1'b1)
            return 1'b1;
    return 1'b0;
endfunction

function automatic int inside_hits_of(input int kind);
    int count;
    count = 0;
    for (int m = 0; m < ft_tb_inside::macros; m++)
        if (ft_tb_inside::macro_kind[m] == kind && inside_hit[m])
            count++;
    return count;
endfunction

task automatic inside_reset_when(input int kind, input string what);
    int n;
    for (n = 0; n < 2000; n++) begin
        @(posedge clk_core);
        #1.0;
        if (inside_fresh_on(kind))
            break;
    end
    if (n == 2000)
        fail($sformatf("no %s was enabled within 2000 core cycles", what));
    #1.5;
    rst_core_n = 1'b0;
    wait_fabric(5);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    commits = 0;
endtask

// An accumulator macro while the first dump of a frame writes it. The input
// resynchronizes when RUN rises, so a word with dump_end goes first.
task automatic inside_reset_over_stream();
    write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
    tx_append_mid_dump(0, WORDS_PER_DUMP - 1, WORDS_PER_DUMP - 1);
    tx_append_mid_dump(0, 0, 15);
    inside_reset_when(ft_tb_inside::KIND_256X48, "accumulator macro");
    await_core_access(fabric_cycle);
    wait_stream_sent();
endtask

// A table read that the core is passing to its macro.
task automatic inside_reset_over_table(input logic [15:0] addr, input int kind, input string what);
    logic [31:0] data;
    int          resp;
    fork
        reg_read(addr, data, resp);
        inside_reset_when(kind, what);
    join
    if (resp != RESP_OKAY && resp != RESP_ERROR)
        fail($sformatf("a %s read cut by the core reset ended %s", what, resp_name(resp)));
    await_core_access(fabric_cycle);
endtask

task automatic test_resets_inside();
    int judged;
    int sync_judged;
    bring_up();
    if (ft_tb_inside::macros != 13)
        fail($sformatf("%0d macro probes, the block has 13 macros", ft_tb_inside::macros));
    judged = inside_core_judged;
    sync_judged = ft_tb_inside::sync_judged;

    // the four banks' first buffers, the four phasor macros and the loop table
    for (int bank = 0; bank < 4; bank++)
        inside_reset_over_stream();
    for (int q = 0; q < 4; q++)
        inside_reset_over_table(ADDR_PHASOR + 16'(q * 16'h800) + 16'h40, ft_tb_inside::KIND_512X32, "phasor macro");
    inside_reset_over_table(ADDR_LOOP + 16'h240, ft_tb_inside::KIND_256X32, "loop table macro");
    if (inside_core_judged - judged != 9)
        fail($sformatf("%0d of 9 core resets were judged before a core edge", inside_core_judged - judged));
    if (inside_hits_of(ft_tb_inside::KIND_256X48) != 4 || inside_hits_of(ft_tb_inside::KIND_512X32) != 4
        || inside_hits_of(ft_tb_inside::KIND_256X32) != 1)
        fail($sformatf("the core resets found %0d accumulator, %0d phasor and %0d loop macros enabled, not 4, 4 and 1",
                       inside_hits_of(ft_tb_inside::KIND_256X48), inside_hits_of(ft_tb_inside::KIND_512X32),
                       inside_hits_of(ft_tb_inside::KIND_256X32)));
    check_reset_values();

    // fabric reset while no transfer is under way
    wait_fabric(8);
    @(posedge clk_fabric);
    #3.0;
    rst_fabric_n = 1'b0;
    #(INSIDE_SETTLE);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0)
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b, ahb_irq %b %0.3f ns after rst_fabric_n fell",
                       ahb_hreadyout, ahb_hresp, ahb_irq, INSIDE_SETTLE));
    wait_fabric(5);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    wait_fabric(6);

    // TAP reset while a refused start sets the result bit that crosses into the TAP
    write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
    tap_instruction(IR_MBIST_START);
    tap_bist_start();
    repeat (8) @(posedge tck);
    pulse_tap_reset();
    write_ok(ADDR_CTRL, 32'h0);

    if (ft_tb_inside::syncs > 0 && (ft_tb_inside::sync_judged == sync_judged || ft_tb_inside::sync_moved == 0))
        fail($sformatf("the synchronizers' resets were judged %0d times, %0d of them away from the reset value",
                       ft_tb_inside::sync_judged - sync_judged, ft_tb_inside::sync_moved));
    note($sformatf("%0d core resets judged at once; synchronizers: %0d, judged %0d times, %0d of them away from the reset value",
                   inside_core_judged, ft_tb_inside::syncs, ft_tb_inside::sync_judged, ft_tb_inside::sync_moved));
endtask

// A FAULT ONLY THE READ AND WRITE PAIRS OF MARCH C- SEE
// Bit FAULT_BIT of loop table word FAULT_WORD cannot rise (a transition fault). The
// word is one that the table leaves unused. Its background bit is 0 in both March
// backgrounds and the LFSR pass writes 0 there, so the elements that read alone expect
// the 0 that the cell holds, which the probe confirms; only the reads of the pairs
// expect a 1.
localparam int FAULT_WORD = 'h93;
localparam int FAULT_BIT  = 20;
localparam int LOOP_FAIL  = 12;

task automatic test_mbist_fault();
    logic [31:0] bist;
    bring_up();
    ft_tb_inside::fault_word = FAULT_WORD;
    ft_tb_inside::fault_bit = FAULT_BIT;
    @(posedge clk_core);
    ft_tb_inside::fault_on = 1'b1;
    write_ok(ADDR_BIST_CTRL, 32'h1);
    wait_bist_done(BIST_CYCLES + 4000, bist);
    ft_tb_inside::fault_on = 1'b0;
    note($sformatf("BIST_STATUS %h; word %h bit %0d: %0d rises blocked, %0d reads in pairs (%0d wrong), %0d alone (%0d wrong)",
                   bist, FAULT_WORD, FAULT_BIT, ft_tb_inside::fault_blocked, ft_tb_inside::pair_reads,
                   ft_tb_inside::pair_wrong, ft_tb_inside::lone_reads, ft_tb_inside::lone_wrong));
    if (bist[12:0] !== 13'(1) << LOOP_FAIL || bist[BIST_PASS] !== 1'b0 || bist[BIST_DONE] !== 1'b1)
        fail($sformatf("BIST_STATUS %h with a transition fault in the loop table: expected FAIL of macro %0d alone and no PASS",
                       bist, LOOP_FAIL));
    // March C-: per background four reads each followed by a write of the word and one
    // read alone; the LFSR pass one read alone.
    if (ft_tb_inside::pair_reads != 8 || ft_tb_inside::lone_reads != 3)
        fail($sformatf("the BIST read the word %0d times each followed by its write and %0d times alone; March C- on two backgrounds and the LFSR pass give 8 and 3",
                       ft_tb_inside::pair_reads, ft_tb_inside::lone_reads));
    if (ft_tb_inside::fault_blocked == 0 || ft_tb_inside::lone_wrong != 0)
        fail($sformatf("the fault is not one that only the read and write pairs see (%0d rises blocked, %0d lone reads wrong)",
                       ft_tb_inside::fault_blocked, ft_tb_inside::lone_wrong));
endtask

initial begin : resets_inside_test
    wait (test_started);
    if (test_name == "resets_inside") begin
        test_resets_inside();
        test_passed();
    end
end

initial begin : mbist_fault_test
    wait (test_started);
    if (test_name == "mbist_fault") begin
        test_mbist_fault();
        test_passed();
    end
end
