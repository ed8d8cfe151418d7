diff -ruN a/tb/fringe_tracker_tb.sv b/tb/fringe_tracker_tb.sv
--- a/tb/fringe_tracker_tb.sv	2026-12-23 17:21:38.747394267 +0000
+++ b/tb/fringe_tracker_tb.sv	2026-12-23 17:42:03.948685280 +0000
@@ -3,26 +3,8 @@
 module fringe_tracker_tb;
 
     // REGISTER MAP
-    localparam logic [15:0] ADDR_ID               = 16'h0000;
-    localparam logic [15:0] ADDR_CAPS             = 16'h0004;
-    localparam logic [15:0] ADDR_CTRL             = 16'h0008;
-    localparam logic [15:0] ADDR_STATUS           = 16'h000C;
-    localparam logic [15:0] ADDR_IRQ_ENABLE       = 16'h0010;
-    localparam logic [15:0] ADDR_ORDER            = 16'h0014;
-    localparam logic [15:0] ADDR_DUMPS_PER_FRAME  = 16'h0018;
-    localparam logic [15:0] ADDR_TRIAL_STEP       = 16'h001C;
-    localparam logic [15:0] ADDR_WAVELENGTH       = 16'h0020;
-    localparam logic [15:0] ADDR_WAVELENGTH_RECIP = 16'h0024;
-    localparam logic [15:0] ADDR_FRINGE_THRESHOLD = 16'h0028;
-    localparam logic [15:0] ADDR_NOFRINGE         = 16'h002C;
-    localparam logic [15:0] ADDR_FRAME_COUNT      = 16'h0030;
-    localparam logic [15:0] ADDR_EXPONENT         = 16'h0034;
-    localparam logic [15:0] ADDR_BIST_CTRL        = 16'h0038;
-    localparam logic [15:0] ADDR_BIST_STATUS      = 16'h003C;
-    localparam logic [15:0] ADDR_LOOP             = 16'h2000;
-    localparam logic [15:0] ADDR_PHASOR           = 16'h4000;
+    `include "ft_tb_registers.svh"
 
-    localparam logic [31:0] ID_VALUE     = 32'h4654_0100;
     localparam logic [31:0] IDCODE_VALUE = 32'h1F7A_0001;
 
     localparam logic [31:0] CTRL_RUN          = 32'h1;
@@ -652,12 +634,14 @@
     int     tready_low_runs;
     longint tready_low_cycles;
     longint tready_run_cycles;      // length of the latest low run
+    longint tready_fall_cycle;      // first cycle of the latest low run
     logic   tready_before;
 
     initial begin
         tready_low_runs = 0;
         tready_low_cycles = 0;
         tready_run_cycles = 0;
+        tready_fall_cycle = 0;
         tready_before = 1'b1;
     end
 
@@ -668,6 +652,7 @@
                 if (tready_before === 1'b1) begin
                     tready_low_runs++;
                     tready_run_cycles = 0;
+                    tready_fall_cycle = core_cycle;
                 end
                 tready_run_cycles++;
             end
@@ -792,12 +777,28 @@
             fail($sformatf("%s returned %h, expected %h (mask %h)", access, one_rdata & one_mask, one_value & one_mask, one_mask));
     endfunction
 
+    // CORE ANSWERS
+    // A transfer of a bad size or alignment, or one that meets a core reset,
+    // gets the slave's own ERROR, and ahb_hrdata then keeps the core's last
+    // answer. Only the core's answers are judged on their data. The margin of
+    // 8 fabric cycles covers the reset synchronizers of both domains.
+    longint core_up_cycles;         // fabric edges since rst_core_n was last low
+
+    initial core_up_cycles = 0;
+
+    always @(posedge clk_fabric) core_up_cycles <= (rst_core_n === 1'b1) ? core_up_cycles + 1 : 0;
+
+    function automatic bit core_answered(input int index, input longint taken);
+        return xfer_size[index] == 3'b010 && xfer_addr[index][1:0] == 2'b00 && core_up_cycles > fabric_cycle - taken + 8;
+    endfunction
+
     initial begin : ahb_master
         int  address_on;
         int  data_on;
         int  next;
         int  waits;
         bit  response;
+        longint data_taken;
         ahb_go = 1'b0;
         ahb_done = 1'b0;
         one_access = 1'b0;
@@ -835,8 +836,12 @@
                         xfer_rdata[data_on] = ahb_hrdata;
                         if (!xfer_write[data_on] && !response && $isunknown(ahb_hrdata))
                             fail($sformatf("read of %h returned unknown data", xfer_addr[data_on]));
+                        if (xfer_write[data_on] && xfer_addr[data_on] < 16'h0040 && core_answered(data_on, data_taken) && ahb_hrdata !== 32'd0)
+                            fail($sformatf("write of %h to %h returned data %h, not zero",
+                                           xfer_wdata[data_on], xfer_addr[data_on], ahb_hrdata));
                     end
                     data_on = address_on;
+                    data_taken = fabric_cycle;
                     address_on = -1;
                     if (next < ahb_count) begin
                         address_on = next;
diff -ruN a/tb/fringe_tracker_tb_tests.svh b/tb/fringe_tracker_tb_tests.svh
--- a/tb/fringe_tracker_tb_tests.svh	2026-12-23 17:21:38.747921073 +0000
+++ b/tb/fringe_tracker_tb_tests.svh	2026-12-23 17:21:38.754400020 +0000
@@ -52,6 +52,138 @@
     end
 endtask
 
+// READ-ONLY REGISTERS
+// A write to one ends with ERROR and leaves it as it was. NOFRINGE and FRAME_COUNT
+// may move with a frame commit between the reads, and EXPONENT with a sweep start, so
+// those are judged against the written value, which they cannot reach: EXPONENT never
+// exceeds 6, and FRAME_COUNT does not advance by 2^31 in a run.
+function automatic logic [15:0] read_only_address(input int index);
+    int count;
+    count = 0;
+    for (int r = 0; r < REGISTERS; r++)
+        if (REGISTER_READ_ONLY[r]) begin
+            if (count == index % 6)
+                return REGISTER_ADDRESS[r];
+            count++;
+        end
+    return ADDR_ID;
+endfunction
+
+function automatic logic [31:0] read_only_reset(input logic [15:0] addr);
+    case (addr)
+        ADDR_ID:   return ID_VALUE;
+        ADDR_CAPS: return {16'h0, 8'(trials_per_lane), 8'(lanes)};
+        default:   return 32'h0;
+    endcase
+endfunction
+
+task automatic refuse_read_only(input logic [15:0] addr, input string what);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] written;
+    logic [31:0] count [0:1];
+    bit          taken;
+    read_ok(ADDR_FRAME_COUNT, count[0]);
+    read_ok(addr, old_value);
+    case (addr)
+        ADDR_EXPONENT:    written = 32'hFFFF_FFFF;
+        ADDR_FRAME_COUNT: written = old_value ^ 32'h8000_0000;
+        default:          written = ~old_value;
+    endcase
+    write_error(addr, written, {"read-only register ", what});
+    read_ok(addr, new_value);
+    read_ok(ADDR_FRAME_COUNT, count[1]);
+    case (addr)
+        ADDR_EXPONENT:    taken = new_value[2:0] === 3'd7 || new_value[31:3] !== '0;
+        ADDR_FRAME_COUNT: taken = new_value - old_value > 32'd2;
+        ADDR_NOFRINGE:    taken = count[0] === count[1] ? new_value !== old_value : new_value === (written & 32'h7FFF);
+        default:          taken = new_value !== old_value;
+    endcase
+    if (taken)
+        fail($sformatf("a write of %h to read-only %h %s took effect: %h before, %h after", written, addr, what, old_value, new_value));
+endtask
+
+task automatic refuse_read_only_all(input string what);
+    for (int r = 0; r < REGISTERS; r++)
+        if (REGISTER_READ_ONLY[r])
+            refuse_read_only(REGISTER_ADDRESS[r], what);
+endtask
+
+// Every register written once with a value that changes nothing, while IDLE is set:
+// the read-only ones refuse it and every other one takes it.
+task automatic write_every_register(input string what);
+    logic [31:0] value;
+    for (int r = 0; r < REGISTERS; r++) begin
+        if (REGISTER_READ_ONLY[r]) begin
+            refuse_read_only(REGISTER_ADDRESS[r], what);
+        end else begin
+            value = 32'h0;
+            if (REGISTER_ADDRESS[r] != ADDR_STATUS && REGISTER_ADDRESS[r] != ADDR_BIST_CTRL)
+                read_ok(REGISTER_ADDRESS[r], value);
+            write_ok(REGISTER_ADDRESS[r], value);
+        end
+    end
+endtask
+
+// WRITES BEHIND A CORE RESET RELEASE
+// Twelve writes follow the release back to back, then a read of ID. Until the release
+// has crossed to the fabric side the slave refuses them itself, so the first write
+// that the core takes is the first access it sees after its reset. Calls alternate
+// between a read-only register, which must refuse every write, and IRQ_ENABLE, which
+// must take every write from the first it takes. The IRQ_ENABLE calls also show how
+// early the core takes a write.
+int core_releases;
+int release_probes;               // IRQ_ENABLE calls
+int release_earliest;             // first write taken, earliest and latest over those calls
+int release_latest;
+
+initial begin
+    core_releases = 0;
+    release_probes = 0;
+    release_earliest = 12;
+    release_latest = -1;
+end
+
+task automatic writes_after_core_release(input bit read_only);
+    logic [15:0] addr;
+    logic [31:0] data;
+    int          first_okay;
+    addr = read_only ? read_only_address(core_releases) : ADDR_IRQ_ENABLE;
+    data = read_only ? ~read_only_reset(addr) : 32'h0000_1F00;
+    core_releases++;
+    ahb_acquire();
+    for (int i = 0; i < 12; i++)
+        ahb_set(i, 1'b1, addr, data);
+    ahb_set(12, 1'b0, ADDR_ID, '0);
+    ahb_run(13);
+    first_okay = -1;
+    for (int i = 0; i < 12; i++) begin
+        if (read_only && xfer_resp[i] != RESP_ERROR)
+            fail($sformatf("write %0d of %h to read-only %h behind a core reset release got %s, not ERROR", i, data, addr,
+                           resp_name(xfer_resp[i])));
+        if (!read_only && xfer_resp[i] != RESP_OKAY && (first_okay >= 0 || xfer_resp[i] != RESP_ERROR))
+            fail($sformatf("IRQ_ENABLE write %0d behind a core reset release got %s", i, resp_name(xfer_resp[i])));
+        if (xfer_resp[i] == RESP_OKAY && first_okay < 0)
+            first_okay = i;
+    end
+    if (xfer_resp[12] != RESP_OKAY || xfer_rdata[12] !== ID_VALUE)
+        fail($sformatf("the ID read behind the writes after a core reset got %s, %h", resp_name(xfer_resp[12]), xfer_rdata[12]));
+    ahb_release();
+    if (read_only) begin
+        expect_reg(addr, read_only_reset(addr), 32'hFFFF_FFFF, "read-only register written behind a core reset release");
+    end else begin
+        if (first_okay < 0 || first_okay > 6)
+            fail($sformatf("the core took write %0d of 12 as its first after the reset", first_okay));
+        release_probes++;
+        if (first_okay < release_earliest)
+            release_earliest = first_okay;
+        if (first_okay > release_latest)
+            release_latest = first_okay;
+        expect_reg(ADDR_IRQ_ENABLE, data, 32'hFFFF_FFFF, "IRQ_ENABLE written behind a core reset release");
+        write_ok(ADDR_IRQ_ENABLE, 32'h0);
+    end
+endtask
+
 // Core reset alone, held for `hold` fabric cycles (at least four of each clock).
 task automatic pulse_core_reset(input int hold);
     rst_core_n = 1'b0;
@@ -59,6 +191,7 @@
     @(negedge clk_core);
     rst_core_n = 1'b1;
     commits = 0;
+    writes_after_core_release(core_releases % 2 == 0);
     await_core_access(fabric_cycle);
 endtask
 
@@ -356,11 +489,17 @@
     rst_fabric_n = 1'b1;
     fork
         begin
-            // first cycle after the fabric synchronizer
+            // first cycle after the fabric synchronizer, a write to ID and a read behind it
             repeat (2) @(posedge clk_fabric);
-            reg_read(ADDR_ID, data, resp);
-            if (resp != RESP_OKAY || data !== ID_VALUE)
-                fail($sformatf("first access after the resets got %s, %h", resp_name(resp), data));
+            ahb_acquire();
+            ahb_set(0, 1'b1, ADDR_ID, ~ID_VALUE);
+            ahb_set(1, 1'b0, ADDR_ID, '0);
+            ahb_run(2);
+            if (xfer_resp[0] != RESP_ERROR)
+                fail($sformatf("first access after the resets, a write to ID, got %s, not ERROR", resp_name(xfer_resp[0])));
+            if (xfer_resp[1] != RESP_OKAY || xfer_rdata[1] !== ID_VALUE)
+                fail($sformatf("the ID read behind the first access after the resets got %s, %h", resp_name(xfer_resp[1]), xfer_rdata[1]));
+            ahb_release();
         end
         begin
             repeat (2 - int'(tck_cycle)) @(posedge tck);
@@ -410,12 +549,21 @@
     @(negedge clk_fabric);
     rst_fabric_n = 1'b1;
 
-    // first cycle after the synchronizer
+    // first cycle after the synchronizer, a write to CAPS and a read behind it
     @(posedge clk_fabric);
     @(posedge clk_fabric);
-    reg_read(ADDR_IRQ_ENABLE, data, resp);
+    ahb_acquire();
+    ahb_set(0, 1'b1, ADDR_CAPS, 32'h0);
+    ahb_set(1, 1'b0, ADDR_IRQ_ENABLE, '0);
+    ahb_run(2);
+    if (xfer_resp[0] != RESP_ERROR)
+        fail($sformatf("first access after the fabric reset, a write to CAPS, got %s, not ERROR", resp_name(xfer_resp[0])));
+    resp = xfer_resp[1];
+    data = xfer_rdata[1];
+    ahb_release();
     if (resp != RESP_OKAY || data !== 32'(1) << STATUS_FRAME_DONE)
-        fail($sformatf("first access after the fabric reset got %s, %h (IRQ_ENABLE must be unchanged)", resp_name(resp), data));
+        fail($sformatf("the access behind the first after the fabric reset got %s, %h (IRQ_ENABLE must be unchanged)", resp_name(resp), data));
+    expect_reg(ADDR_CAPS, read_only_reset(ADDR_CAPS), 32'hFFFF_FFFF, "CAPS written after the fabric reset");
     wait_irq(1'b1, "after the fabric reset, FRAME_DONE still set");
     write_ok(ADDR_IRQ_ENABLE, 32'h0);
     write_ok(ADDR_STATUS, 32'(1) << STATUS_FRAME_DONE);
@@ -473,11 +621,14 @@
     held_from = fabric_cycle;
     read_error(ADDR_STATUS, "STATUS read while the core is in reset");
     write_error(ADDR_LOOP + 16'h3C0, 32'h1234_5678, "loop write while the core is in reset");
+    write_error(ADDR_FRAME_COUNT, 32'h8000_0000, "FRAME_COUNT write while the core is in reset");
+    write_error(ADDR_ID, ~ID_VALUE, "ID write while the core is in reset");
     while (fabric_cycle < held_from + 6)
         @(negedge clk_fabric);
     @(negedge clk_core);
     rst_core_n = 1'b1;
     commits = 0;
+    writes_after_core_release(1'b1);
     await_core_access(fabric_cycle);
 
     check_reset_values();
@@ -678,18 +829,20 @@
     int resp;
     logic [31:0] unmapped [0:9];
 
-    // read-only registers take writes with OKAY and keep their value
-    write_ok(ADDR_ID, ~ID_VALUE);
+    // read-only registers refuse writes with ERROR and keep their value
+    write_error(ADDR_ID, ~ID_VALUE, "ID is read-only");
     expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
-    write_ok(ADDR_CAPS, 32'h0);
+    write_error(ADDR_CAPS, 32'h0, "CAPS is read-only");
     expect_reg(ADDR_CAPS, {8'(trials_per_lane), 8'(lanes)}, 32'hFFFF, "CAPS after a write");
-    write_ok(ADDR_NOFRINGE, 32'hFFFF_FFFF);
-    write_ok(ADDR_FRAME_COUNT, 32'h5);
-    write_ok(ADDR_EXPONENT, 32'h7);
-    write_ok(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
+    write_error(ADDR_NOFRINGE, 32'hFFFF_FFFF, "NOFRINGE is read-only");
+    write_error(ADDR_FRAME_COUNT, 32'h5, "FRAME_COUNT is read-only");
+    write_error(ADDR_EXPONENT, 32'h7, "EXPONENT is read-only");
+    write_error(ADDR_BIST_STATUS, 32'hFFFF_FFFF, "BIST_STATUS is read-only");
     write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
     write_ok(ADDR_BIST_CTRL, 32'h0);
     check_reset_values();
+    write_every_register("at reset");
+    read_only_beside_tables();
 
     // sizes, alignment and holes
     for (int size = 0; size < 8; size++) begin
@@ -701,13 +854,18 @@
         access_sized(1'b0, ADDR_ID, 3'(size), 32'h0, resp);
         if (resp != RESP_ERROR)
             fail($sformatf("a read of size %0d got %s", size, resp_name(resp)));
+        access_sized(1'b1, read_only_address(size), 3'(size), 32'hFFFF_FFFF, resp);
+        if (resp != RESP_ERROR)
+            fail($sformatf("a read-only write of size %0d got %s", size, resp_name(resp)));
     end
     for (int offset = 1; offset < 4; offset++) begin
         write_error(ADDR_IRQ_ENABLE + 16'(offset), 32'h1F00, "misaligned register write");
+        write_error(read_only_address(offset) + 16'(offset), 32'hFFFF_FFFF, "misaligned read-only write");
         write_error(ADDR_LOOP + 16'h3C0 + 16'(offset), 32'hFFFF_FFFF, "misaligned table write");
         read_error(ADDR_ID + 16'(offset), "misaligned read");
     end
     expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after refused writes");
+    check_reset_values();
     unmapped = '{32'h0040, 32'h00FC, 32'h1000, 32'h1FFC, 32'h2400, 32'h3FFC, 32'h6000, 32'h8000, 32'hC3F0, 32'hFFFC};
     foreach (unmapped[i]) begin
         read_error(16'(unmapped[i]), "unmapped read");
@@ -739,7 +897,7 @@
     write_ok(ADDR_STATUS, 32'h0);
     write_ok(ADDR_CTRL, 32'h0);
     write_ok(ADDR_BIST_CTRL, 32'h0);
-    write_ok(ADDR_FRAME_COUNT, 32'h0);
+    write_error(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT is read-only");
     expect_reg(ADDR_IRQ_ENABLE, 32'h1F00, 32'h1F00, "IRQ_ENABLE after writes to other registers");
     write_ok(ADDR_IRQ_ENABLE, 32'h0);
     write_ok(ADDR_FRINGE_THRESHOLD, 32'hFFFF_FFFF);
@@ -760,6 +918,51 @@
     wait_idle(200);
 endtask
 
+// Read-only writes back to back with table accesses while IDLE is set: each table
+// access is answered on its own and the writes change nothing.
+task automatic read_only_beside_tables();
+    logic [31:0] loop_value [0:1];
+    logic [31:0] phasor_value;
+    int          expected [0:12];
+    loop_value[0] = $urandom;
+    loop_value[1] = $urandom;
+    phasor_value = $urandom;
+    ahb_acquire();
+    ahb_set(0, 1'b1, ADDR_LOOP + 16'h3C8, loop_value[0]);
+    ahb_set(1, 1'b1, ADDR_ID, ~ID_VALUE);
+    ahb_set(2, 1'b0, ADDR_LOOP + 16'h3C8, '0);
+    ahb_set(3, 1'b1, ADDR_BIST_STATUS, 32'hFFFF_FFFF);
+    ahb_set(4, 1'b1, ADDR_PHASOR + 16'h24, phasor_value);
+    ahb_set(5, 1'b1, ADDR_NOFRINGE, 32'h7FFF);
+    ahb_set(6, 1'b0, ADDR_PHASOR + 16'h24, '0);
+    ahb_set(7, 1'b1, ADDR_EXPONENT, 32'h7);
+    ahb_set(8, 1'b0, ADDR_LOOP + 16'h3C8, '0);
+    ahb_set(9, 1'b1, ADDR_FRAME_COUNT, 32'h8000_0000);
+    ahb_set(10, 1'b1, ADDR_LOOP + 16'h3CC, loop_value[1]);
+    ahb_set(11, 1'b1, ADDR_CAPS, 32'h0);
+    ahb_set(12, 1'b0, ADDR_LOOP + 16'h3CC, '0);
+    ahb_run(13);
+    for (int i = 0; i < 13; i++) begin
+        expected[i] = (xfer_addr[i] < ADDR_LOOP) ? RESP_ERROR : RESP_OKAY;
+        if (xfer_resp[i] != expected[i])
+            fail($sformatf("transfer %0d to %h among read-only writes and table accesses got %s, expected %s", i, xfer_addr[i],
+                           resp_name(xfer_resp[i]), resp_name(expected[i])));
+    end
+    if (xfer_rdata[2] !== loop_value[0] || xfer_rdata[8] !== loop_value[0] || xfer_rdata[12] !== loop_value[1])
+        fail($sformatf("loop words read %h, %h and %h between read-only writes, written %h and %h", xfer_rdata[2], xfer_rdata[8],
+                       xfer_rdata[12], loop_value[0], loop_value[1]));
+    if (xfer_rdata[6] !== phasor_value)
+        fail($sformatf("phasor word 9 reads %h between read-only writes, written %h", xfer_rdata[6], phasor_value));
+    ahb_release();
+    shadow_loop[8'hF2] = loop_value[0];
+    shadow_loop[8'hF3] = loop_value[1];
+    shadow_loop_known[8'hF2] = 1'b1;
+    shadow_loop_known[8'hF3] = 1'b1;
+    shadow_phasor[9] = phasor_value;
+    shadow_phasor_known[9] = 1'b1;
+    check_reset_values();
+endtask
+
 // Everything that needs IDLE is refused while frames run.
 task automatic refused_while_running();
     logic [19:0] result;
@@ -797,6 +1000,24 @@
     write_error(ADDR_CTRL, CTRL_RUN, "RUN with TABLES_VALID cleared");
     write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
     expect_reg(ADDR_CTRL, 32'h3, 32'h3, "CTRL while running");
+
+    // read-only writes between the frames, and back to back with refused table accesses
+    refuse_read_only_all("while running");
+    ahb_acquire();
+    ahb_set(0, 1'b1, ADDR_NOFRINGE, 32'h7FFF);
+    ahb_set(1, 1'b1, ADDR_LOOP + 16'h3C4, 32'h0BAD_F00D);
+    ahb_set(2, 1'b1, ADDR_FRAME_COUNT, 32'h8000_0000);
+    ahb_set(3, 1'b0, ADDR_PHASOR + 16'h190, '0);
+    ahb_set(4, 1'b1, ADDR_ID, ~ID_VALUE);
+    ahb_run(5);
+    for (int i = 0; i < 5; i++)
+        if (xfer_resp[i] != RESP_ERROR)
+            fail($sformatf("transfer %0d to %h among read-only writes and table accesses while running got %s, not ERROR", i,
+                           xfer_addr[i], resp_name(xfer_resp[i])));
+    ahb_release();
+    write_ok(ADDR_STATUS, 32'h0);
+    write_ok(ADDR_IRQ_ENABLE, 32'h0);
+    write_ok(ADDR_CTRL, CTRL_RUN | CTRL_TABLES_VALID);
 endtask
 
 // The same refusals while the datapath drains after RUN falls.
@@ -810,6 +1031,7 @@
     write_error(ADDR_WAVELENGTH_RECIP, cfg_recip ^ 32'h2, "WAVELENGTH_RECIP while draining");
     write_error(ADDR_FRINGE_THRESHOLD, cfg_threshold ^ 32'h2, "FRINGE_THRESHOLD while draining");
     write_error(ADDR_BIST_CTRL, 32'h1, "host BIST start while draining");
+    refuse_read_only_all("while draining");
     expect_status_bit(STATUS_IDLE, 1'b0, "while the sweep drains");
 endtask
 
@@ -979,6 +1201,91 @@
 endtask
 
 // MEMORY BIST
+// A host start with read-only writes in the transfers right behind it: the run starts,
+// the writes are refused and BIST_STATUS shows the run.
+task automatic host_start_beside_read_only();
+    logic [31:0] bist;
+    int          runs;
+    runs = tready_low_runs;
+    ahb_acquire();
+    ahb_set(0, 1'b1, ADDR_BIST_CTRL, 32'h1);
+    ahb_set(1, 1'b1, ADDR_BIST_STATUS, 32'hFFFF_FFFF);
+    ahb_set(2, 1'b1, ADDR_FRAME_COUNT, 32'h8000_0000);
+    ahb_set(3, 1'b0, ADDR_BIST_STATUS, '0);
+    ahb_run(4);
+    if (xfer_resp[0] != RESP_OKAY)
+        fail($sformatf("a host BIST start ahead of read-only writes got %s", resp_name(xfer_resp[0])));
+    if (xfer_resp[1] != RESP_ERROR || xfer_resp[2] != RESP_ERROR)
+        fail($sformatf("read-only writes right behind a host BIST start got %s and %s, not ERROR", resp_name(xfer_resp[1]),
+                       resp_name(xfer_resp[2])));
+    if (xfer_resp[3] != RESP_OKAY || xfer_rdata[3] !== 32'(1) << BIST_BUSY)
+        fail($sformatf("BIST_STATUS behind a host start and read-only writes got %s, %h", resp_name(xfer_resp[3]), xfer_rdata[3]));
+    ahb_release();
+    wait_bist_done(BIST_CYCLES + 4000, bist);
+    if (bist !== ((32'(1) << BIST_DONE) | (32'(1) << BIST_PASS)))
+        fail($sformatf("BIST_STATUS %h after a host start with read-only writes behind it", bist));
+    if (tready_low_runs != runs + 1)
+        fail($sformatf("a host start with read-only writes behind it made %0d BIST runs", tready_low_runs - runs));
+    expect_reg(ADDR_FRAME_COUNT, 32'(commits), 32'hFFFF_FFFF, "FRAME_COUNT written behind a host BIST start");
+    write_ok(ADDR_STATUS, 32'(1) << STATUS_BIST_DONE);
+    forget_tables();
+endtask
+
+// TAP starts against read-only writes, the write stepped by a quarter of a core cycle
+// across the window in which the access test's RUN writes meet the start. Every write
+// is refused and every start runs, and a core reset ends each run. A write is answered
+// about 8 core cycles after the core takes it, so answers from before s_axis_tready
+// falls to 16 cycles after it show that some write met the start cycle itself.
+task automatic tap_start_against_read_only();
+    logic [31:0] bist;
+    logic [15:0] addr;
+    realtime     offset;
+    int          resp;
+    int          runs;
+    longint      answered;
+    longint      earliest;
+    longint      latest;
+    earliest = 0;
+    latest = 0;
+    tap_instruction(IR_MBIST_START);
+    for (int step = 0; step < 96; step++) begin
+        addr = step % 2 == 0 ? ADDR_BIST_STATUS : read_only_address(step / 2);
+        runs = tready_low_runs;
+        offset = -20.0 + step * core_period / 4.0;
+        fork
+            tap_bist_start();
+            begin
+                @(negedge tck);
+                #(225.0 + offset - 10.0);
+                reg_write(addr, ~read_only_reset(addr), resp);
+                answered = core_cycle;
+            end
+        join
+        wait_core(40);
+        if (resp != RESP_ERROR)
+            fail($sformatf("a write to read-only %h against a TAP start got %s, not ERROR", addr, resp_name(resp)));
+        if (tready_low_runs != runs + 1)
+            fail($sformatf("a TAP start against a write to read-only %h made %0d BIST runs", addr, tready_low_runs - runs));
+        read_ok(ADDR_BIST_STATUS, bist);
+        if (bist !== 32'(1) << BIST_BUSY)
+            fail($sformatf("BIST_STATUS %h once a TAP start met a write to read-only %h", bist, addr));
+        if (addr != ADDR_BIST_STATUS)
+            expect_reg(addr, read_only_reset(addr), 32'hFFFF_FFFF, "read-only register written against a TAP start");
+        if (step == 0 || answered - tready_fall_cycle < earliest)
+            earliest = answered - tready_fall_cycle;
+        if (step == 0 || answered - tready_fall_cycle > latest)
+            latest = answered - tready_fall_cycle;
+        pulse_core_reset(6);
+        expect_reg(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after a core reset stopped the BIST");
+    end
+    note($sformatf("TAP start against a read-only write: answered %0d to %0d core cycles after s_axis_tready fell", earliest, latest));
+    note($sformatf("behind %0d core reset releases the core first took IRQ_ENABLE write %0d to %0d of 12", release_probes,
+                   release_earliest, release_latest));
+    if (earliest >= 0 || latest <= 16)
+        fail($sformatf("the read-only writes were answered %0d to %0d cycles after the TAP starts, not across them", earliest, latest));
+    forget_tables();
+endtask
+
 task automatic test_mbist();
     logic [31:0] bist;
     logic [31:0] status;
@@ -1010,6 +1317,7 @@
     write_error(ADDR_BIST_CTRL, 32'h1, "host start during the BIST");
     write_error(ADDR_LOOP + 16'h3C0, 32'h0, "table write during the BIST");
     write_error(ADDR_ORDER, 32'h1, "configuration write during the BIST");
+    refuse_read_only_all("during the BIST");
     tap_bist_start();
     wait_core(40);
     expect_reg(ADDR_BIST_STATUS, (32'(1) << BIST_BUSY) | (32'(1) << BIST_TAP_REFUSED), 32'hF_FFFF,
@@ -1048,6 +1356,9 @@
     check_irq(STATUS_BIST_DONE, "BIST_DONE");
     forget_tables();
 
+    host_start_beside_read_only();
+    tap_start_against_read_only();
+
     // reload, and the input resynchronizes for a frame
     prepare_case("workload_baseline", 4, 1'b0);
     start_checking(1'b1);
@@ -1214,6 +1525,8 @@
     wait_core(40);
     check_data_register(IR_MBIST_RESULT);
     expect_reg(ADDR_BIST_STATUS, 32'(1) << BIST_TAP_REFUSED, 32'hF_FFFF, "BIST_STATUS after a refused TAP start");
+    refuse_read_only(ADDR_BIST_STATUS, "after a refused TAP start");
+    check_data_register(IR_MBIST_RESULT);
     write_ok(ADDR_CTRL, 32'h0);
     wait_idle(200);
 
diff -ruN a/tb/ft_tb_registers.svh b/tb/ft_tb_registers.svh
--- a/tb/ft_tb_registers.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/ft_tb_registers.svh	2026-12-23 17:21:38.754915475 +0000
@@ -0,0 +1,25 @@
+// generated by python3 -m model.registers, do not edit
+localparam logic [15:0] ADDR_ID               = 16'h0000;
+localparam logic [15:0] ADDR_CAPS             = 16'h0004;
+localparam logic [15:0] ADDR_CTRL             = 16'h0008;
+localparam logic [15:0] ADDR_STATUS           = 16'h000C;
+localparam logic [15:0] ADDR_IRQ_ENABLE       = 16'h0010;
+localparam logic [15:0] ADDR_ORDER            = 16'h0014;
+localparam logic [15:0] ADDR_DUMPS_PER_FRAME  = 16'h0018;
+localparam logic [15:0] ADDR_TRIAL_STEP       = 16'h001C;
+localparam logic [15:0] ADDR_WAVELENGTH       = 16'h0020;
+localparam logic [15:0] ADDR_WAVELENGTH_RECIP = 16'h0024;
+localparam logic [15:0] ADDR_FRINGE_THRESHOLD = 16'h0028;
+localparam logic [15:0] ADDR_NOFRINGE         = 16'h002C;
+localparam logic [15:0] ADDR_FRAME_COUNT      = 16'h0030;
+localparam logic [15:0] ADDR_EXPONENT         = 16'h0034;
+localparam logic [15:0] ADDR_BIST_CTRL        = 16'h0038;
+localparam logic [15:0] ADDR_BIST_STATUS      = 16'h003C;
+localparam logic [15:0] ADDR_LOOP             = 16'h2000;
+localparam logic [15:0] ADDR_PHASOR           = 16'h4000;
+
+localparam logic [31:0] ID_VALUE = 32'h4654_0101;
+
+localparam int REGISTERS = 16;
+localparam logic [15:0] REGISTER_ADDRESS [REGISTERS] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C};
+localparam bit REGISTER_READ_ONLY [REGISTERS] = '{1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0, 1};
