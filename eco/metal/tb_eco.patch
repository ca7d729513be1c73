--- a/tb/alpm_tb.sv
+++ b/tb/alpm_tb.sv
@@ -288,6 +288,8 @@
   longint apb_reset_f = -1;
   longint apb_reset_e = -1;
   int apb_max_wait = 0;
+  int apb_last_cycles = 0;
+  int read_only_writes = 0;
 
   logic [4:0] exp_errors = '0;
   longint exp_line_writes = 0;
@@ -747,6 +749,7 @@
     end
     if (waited > apb_max_wait)
       apb_max_wait = waited;
+    apb_last_cycles = waited + 2;
     read_data = apb_prdata;
     error = apb_pslverr;
     @(posedge apb_pclk);
@@ -1027,6 +1030,31 @@
     apb_checking = 1'b1;
   endtask
 
+  // Both resets as at the start, for a second sequence in the same run. The
+  // table is empty again, so lookups carry no key until the next phase.
+  task automatic restart_bench();
+    assert_core_reset();
+    @(posedge apb_pclk);
+    #1.0;
+    apb_presetn = 1'b0;
+    apb_reset_f = apb_cycle + 1;
+    apb_reset_e = -1;
+    lookup_start = 0;
+    lookup_count = 0;
+    exact_mode = 1'b0;
+    upd_pos = 0;
+    upd_end = 0;
+    wait_cycles(12);
+    @(posedge apb_pclk);
+    #1.0;
+    apb_presetn = 1'b1;
+    apb_reset_e = apb_cycle + 1;
+    release_core_reset();
+    wait (cycle >= core_reset_e + 3);
+    wait (apb_cycle >= apb_reset_e + 3);
+    @(posedge apb_pclk);
+  endtask
+
   // end of run
 
   task automatic final_checks();
@@ -1398,13 +1426,13 @@
     write_reg(CTRL, 32'h1);
     expect_reg(CTRL, 32'h1, "CTRL after writing 1");
 
-    // writes to read-only registers
-    write_reg(ID, 32'h0);
-    write_reg(STATUS, 32'hFFFF_FFFF);
-    write_reg(LINE_WRITES, 32'h1234);
-    write_reg(FENCES, 32'h55);
-    write_reg(LOOKUPS, 32'h99);
-    write_reg(DBG_DATA, 32'hFFFF_FFFF);
+    // writes to read-only registers fail
+    expect_error_access(1'b1, ID, "read-only register");
+    expect_error_access(1'b1, STATUS, "read-only register");
+    expect_error_access(1'b1, LINE_WRITES, "read-only register");
+    expect_error_access(1'b1, FENCES, "read-only register");
+    expect_error_access(1'b1, LOOKUPS, "read-only register");
+    expect_error_access(1'b1, DBG_DATA, "read-only register");
     expect_reg(ID, 32'h414C504D, "ID after a write");
     expect_reg(STATUS, 32'h2, "STATUS after a write");
     expect_reg(LINE_WRITES, 32'h0, "LINE_WRITES after a write");
@@ -1440,6 +1468,210 @@
     expect_reg(STATUS, 32'h2, "STATUS when idle");
   endtask
 
+  // A write of the complement of a read-only register's value must fail in as
+  // many APB cycles as the read before it, and the read after it must find the
+  // register unchanged. A counting register may only have moved on by one per
+  // core cycle, which the written value can never match.
+  task automatic expect_read_only(input logic [11:0] address, input bit counting, input string what);
+    logic [31:0] value_before;
+    logic [31:0] value_after;
+    logic [31:0] unused;
+    logic error;
+    int read_cycles;
+    longint start;
+    bit held;
+
+    start = cycle;
+    read_reg(address, value_before);
+    read_cycles = apb_last_cycles;
+    apb_access(1'b1, address, ~value_before, unused, error);
+    if (error !== 1'b1)
+      fail($sformatf("%s: write to read-only %03x completed with pslverr %b, expected 1", what, address, error));
+    if (apb_last_cycles != read_cycles)
+      fail($sformatf("%s: write to read-only %03x took %0d APB cycles from setup to pready, its read %0d", what,
+                     address, apb_last_cycles, read_cycles));
+    read_reg(address, value_after);
+    if (counting)
+      held = value_after >= value_before && longint'(value_after - value_before) <= cycle - start;
+    else
+      held = value_after === value_before;
+    if (!held)
+      fail($sformatf("%s: read-only %03x reads %08x after a write of %08x over %08x", what, address, value_after,
+                     ~value_before, value_before));
+    read_only_writes++;
+  endtask
+
+  // Only the idle and lookup counters may move, so the engine must not be
+  // working through commands.
+  task automatic expect_every_read_only(input string what);
+    expect_read_only(ID, 1'b0, what);
+    expect_read_only(STATUS, 1'b0, what);
+    expect_read_only(LINE_WRITES, 1'b0, what);
+    expect_read_only(COMMITS, 1'b0, what);
+    expect_read_only(HOLDS, 1'b0, what);
+    expect_read_only(FENCES, 1'b0, what);
+    expect_read_only(IDLE_CYCLES, 1'b1, what);
+    for (int k = 0; k < 4; k++) begin
+      expect_read_only(LOOKUPS + 12'(4 * k), 1'b1, what);
+      expect_read_only(PROTO_ERRS + 12'(4 * k), 1'b0, what);
+      expect_read_only(DBG_DATA + 12'(4 * k), 1'b0, what);
+    end
+  endtask
+
+  // An APB reset that ends just in time for an access whose setup cycle ends
+  // at edge E + 3, the first one allowed.
+  task automatic pulse_apb_reset();
+    @(posedge apb_pclk);
+    #1.0;
+    apb_presetn = 1'b0;
+    apb_reset_f = apb_cycle + 1;
+    apb_reset_e = -1;
+    repeat (6) @(posedge apb_pclk);
+    #1.0;
+    apb_presetn = 1'b1;
+    apb_reset_e = apb_cycle + 1;
+    wait (apb_cycle >= apb_reset_e + 2);
+    #1.0;
+  endtask
+
+  task automatic test_ro_write();
+    logic [31:0] value;
+    logic [31:0] unused;
+    logic error;
+    logic [127:0] line;
+    int id_cycles;
+    int unmapped_cycles;
+    int core_cycles;
+    int read_cycles;
+    int tries;
+
+    // reset values without traffic
+    expect_every_read_only("reset values");
+
+    // Setup and access cycle alone for ID, as for an unmapped offset. A core
+    // word fails only after its handshake.
+    expect_error_access(1'b1, ID, "ID write");
+    id_cycles = apb_last_cycles;
+    expect_error_access(1'b1, 12'h018, "unmapped write");
+    unmapped_cycles = apb_last_cycles;
+    expect_error_access(1'b1, LINE_WRITES, "core write");
+    core_cycles = apb_last_cycles;
+    read_reg(LINE_WRITES, value);
+    read_cycles = apb_last_cycles;
+    if (id_cycles != 2 || unmapped_cycles != 2 || core_cycles != read_cycles || core_cycles <= 2)
+      fail($sformatf("APB cycles from setup to pready: ID write %0d, unmapped %0d, core write %0d, core read %0d",
+                     id_cycles, unmapped_cycles, core_cycles, read_cycles));
+    $display("ro_write: APB cycles from setup to pready: ID write %0d, unmapped %0d, core write %0d, core read %0d",
+             id_cycles, unmapped_cycles, core_cycles, read_cycles);
+
+    // CTRL, bit 1 only where the revision has it
+    write_reg(CTRL, 32'h3);
+    read_reg(CTRL, value);
+    if (value !== 32'h1 && value !== 32'h3)
+      fail($sformatf("CTRL reads %08x after writing 3", value));
+    write_reg(CTRL, 32'h0);
+    expect_reg(CTRL, 32'h0, "CTRL after writing 0");
+
+    // traffic with a dropped request on every pipe
+    lookup_mode = MODE_FULL;
+    for (int pipe = 0; pipe < 4; pipe++) begin
+      inject_protocol_at_slot = 1'b0;
+      inject_protocol_pipe = pipe;
+      wait (inject_protocol_pipe < 0);
+    end
+    wait_cycles(LATENCY + 8);
+
+    // Phase 0 waits in the queue behind the cleared enable for as long as the
+    // writes take.
+    begin_phase(0, 1'b1);
+    wait_words_sent(4000);
+    wait_cycles(8);
+    expect_reg(STATUS, {20'h0, 9'(upd_end), 3'b000}, "STATUS with phase 0 queued");
+    expect_every_read_only("phase 0 queued");
+    expect_reg(STATUS, {20'h0, 9'(upd_end), 3'b000}, "STATUS after the writes");
+
+    // ERRORS in traffic
+    expect_reg(ERRORS, {27'h0, exp_errors}, "ERRORS after the dropped requests");
+    write_reg(ERRORS, 32'(ERR_PROTOCOL));
+    exp_errors &= ~ERR_PROTOCOL;
+    expect_reg(ERRORS, {27'h0, exp_errors}, "ERRORS after clearing PROTOCOL");
+
+    // the engine's counters as it starts on the queue
+    write_reg(CTRL, 32'h1);
+    expect_read_only(LINE_WRITES, 1'b1, "engine running");
+    expect_read_only(COMMITS, 1'b1, "engine running");
+    expect_read_only(FENCES, 1'b1, "engine running");
+    finish_phase(0, 32);
+
+    // Debug reads in traffic. The last one is the first entry again, an L1
+    // line with no zero word, so that every DBG_DATA word is written over data.
+    check_debug_reads();
+    debug_read(debug_table[1][138:136], debug_table[1][135:128], line);
+    if (line !== debug_table[1][127:0])
+      fail($sformatf("debug read of memory %0d line %02x: %032x, expected %032x", debug_table[1][138:136],
+                     debug_table[1][135:128], line, debug_table[1][127:0]));
+    expect_reg(DBG_ADDR, {21'h0, debug_table[1][138:128]}, "DBG_ADDR after the debug reads");
+    for (int k = 0; k < 4; k++)
+      expect_read_only(DBG_DATA + 12'(4 * k), 1'b0, "debug line");
+
+    // first access after an APB reset: a core word, ID, then CTRL
+    pulse_apb_reset();
+    apb_access_now(1'b1, COMMITS, 32'hFFFF_FFFF, unused, error);
+    if (error !== 1'b1 || apb_last_cycles != core_cycles)
+      fail($sformatf("COMMITS written first after the APB reset: pslverr %b after %0d APB cycles", error,
+                     apb_last_cycles));
+    expect_reg(COMMITS, 32'(exp_commits), "COMMITS after the APB reset");
+    pulse_apb_reset();
+    apb_access_now(1'b1, ID, 32'h0, unused, error);
+    if (error !== 1'b1 || apb_last_cycles != 2)
+      fail($sformatf("ID written first after the APB reset: pslverr %b after %0d APB cycles", error,
+                     apb_last_cycles));
+    expect_reg(ID, 32'h414C504D, "ID after the APB reset");
+    pulse_apb_reset();
+    apb_access_now(1'b1, CTRL, 32'h1, unused, error);
+    if (error !== 1'b0)
+      fail($sformatf("CTRL written first after the APB reset: pslverr %b", error));
+    expect_reg(CTRL, 32'h1, "CTRL written first after the APB reset");
+
+    // core reset in traffic: once the APB side sees it, accesses fail at once
+    assert_core_reset();
+    wait_cycles(32);
+    apb_access(1'b0, LOOKUPS, 32'h0, value, error);
+    if (error !== 1'b1 || value !== 32'h0 || apb_last_cycles != 2)
+      fail($sformatf("LOOKUPS0 read in core reset: pslverr %b data %08x after %0d APB cycles", error, value,
+                     apb_last_cycles));
+    apb_access(1'b1, LOOKUPS, 32'hFFFF_FFFF, unused, error);
+    if (error !== 1'b1 || apb_last_cycles != 2)
+      fail($sformatf("LOOKUPS0 written in core reset: pslverr %b after %0d APB cycles", error, apb_last_cycles));
+    release_core_reset();
+
+    // Back-to-back writes from the first APB cycle after the release, until
+    // one goes through the handshake. Every one of them must fail.
+    upd_pos = 0;
+    begin_phase(0, 1'b0);
+    tries = 0;
+    apb_access(1'b1, LINE_WRITES, 32'hFFFF_FFFF, unused, error);
+    forever begin
+      tries++;
+      if (error !== 1'b1)
+        fail($sformatf("write %0d to LINE_WRITES after the core reset completed with pslverr %b", tries, error));
+      if (apb_last_cycles != 2 || tries >= 32)
+        break;
+      apb_access_now(1'b1, LINE_WRITES, 32'hFFFF_FFFF, unused, error);
+    end
+    if (apb_last_cycles != core_cycles)
+      fail($sformatf("write %0d after the core reset: %0d APB cycles from setup to pready, expected %0d", tries,
+                     apb_last_cycles, core_cycles));
+    $display("ro_write: after the core reset, %0d writes failed without wait states, the next after its handshake",
+             tries - 1);
+    expect_reg(LINE_WRITES, 32'h0, "LINE_WRITES after the core reset");
+
+    // phase 0 again on the empty table
+    upd_running = 1'b1;
+    finish_phase(0, 32);
+    $display("ro_write: %0d writes to read-only registers checked", read_only_writes);
+  endtask
+
   task automatic expect_every_counter(input bit nonzero, input string what);
     logic [11:0] counters [4];
     logic [31:0] value;
@@ -2449,7 +2681,10 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    load_case(test_name);
+    if (test_name == "ro_write")
+      load_case("apb");
+    else
+      load_case(test_name);
     start_bench();
     case (test_name)
       "workload":
@@ -2460,8 +2695,12 @@
         test_slot_errors();
       "queue_full":
         test_queue_full();
-      "apb":
+      "apb": begin
         test_apb();
+        final_checks();
+        restart_bench();
+        test_ro_write();
+      end
       "core_reset":
         test_core_reset();
       "apb_reset":
@@ -2484,6 +2723,8 @@
         test_random(seed);
       "idle_commit":
         test_idle_commit();
+      "ro_write":
+        test_ro_write();
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
