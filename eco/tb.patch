--- a/tb/alpm_tb.sv
+++ b/tb/alpm_tb.sv
@@ -46,6 +46,7 @@
   localparam int MODE_IDLE_GAP = 3;
   localparam int MODE_COUNTED = 4;
   localparam int MODE_TIMED = 5;
+  localparam int MODE_IDLE_RICH = 6;
 
   // Phase flags, with the lookup pipes in bits 7:4 and a reset or lookup
   // offset in 15:8. Bit 37 of the phase word marks a phase whose lookups come
@@ -250,6 +251,11 @@
   int phase_index [MAX_PHASE_IDS];
   bit commit_cycle [WATCHDOG_CYCLES + 1];
   bit idle_commits = 1'b0;
+  bit full_cycle [WATCHDOG_CYCLES + 1];
+  bit windows_frozen = 1'b0;
+  string setting_name [2] = '{"clear", "set"};
+  longint commit_word_cycle [MAX_PHASE_IDS];
+  int phase_ids [MAX_PHASES + 1];
   int idle_cycle_commits = 0;
   bit versions_checked = 1'b0;
   // The bounds of the loops over these records are variables, so that the
@@ -340,6 +346,8 @@
         return counted_left[pipe] > 0;
       MODE_TIMED:
         return slot_cycle(at + lookup_offset);
+      MODE_IDLE_RICH:
+        return (at - SLOT_OFFSET) % 4 != 2;
       default:
         return 1'b0;
     endcase
@@ -389,8 +397,10 @@
     present = slot & ~valid;
     if (present != 4'h0 && present != 4'hF)
       exp_errors |= ERR_SLOT_MISMATCH;
-    if (cycle <= WATCHDOG_CYCLES)
+    if (cycle <= WATCHDOG_CYCLES) begin
       commit_cycle[cycle] = present == 4'hF || (idle_commits && valid == 4'h0);
+      full_cycle[cycle] = valid == 4'hF && slot == 4'h0;
+    end
 
     for (int pipe = 0; pipe < 4; pipe++) begin
       taken = valid[pipe] && !slot[pipe] && !(cycle >= no_take_from && cycle <= no_take_until);
@@ -647,7 +657,8 @@
     end
 
     // results per frame, counted at the result pins
-    if (cycle >= SLOT_OFFSET + LATENCY && (cycle - SLOT_OFFSET - LATENCY) % FRAME == FRAME - 1) begin
+    if (!windows_frozen && cycle >= SLOT_OFFSET + LATENCY
+        && (cycle - SLOT_OFFSET - LATENCY) % FRAME == FRAME - 1) begin
       window_steady = full_since >= 0 && full_since <= cycle - FRAME + 1 - LATENCY - 1;
       if (window_steady) begin
         steady_windows++;
@@ -666,6 +677,8 @@
       if (upd_gap_watch && upd_last_accept >= 0 && cycle - upd_last_accept > upd_max_gap)
         upd_max_gap = int'(cycle - upd_last_accept);
       upd_last_accept = cycle;
+      if (cmd_words[upd_pos][63:60] == 4'h7 && phase_id < MAX_PHASE_IDS)
+        commit_word_cycle[phase_id] = cycle;
       upd_pos++;
     end else if (upd_ready !== 1'b0 && upd_ready !== 1'b1) begin
       fail("upd_ready is unknown");
@@ -862,6 +875,7 @@
     phase_id++;
     if (phase_id < MAX_PHASE_IDS)
       phase_index[phase_id] = index;
+    phase_ids[index] = phase_id;
     lookup_start = int'(entry[111:96]);
     lookup_count = int'(entry[95:80]);
     for (int pipe = 0; pipe < 4; pipe++)
@@ -972,11 +986,13 @@
   endtask
 
   task automatic start_bench();
-    for (int id = 0; id < phase_id_limit; id++)
+    for (int id = 0; id < phase_id_limit; id++) begin
+      commit_word_cycle[id] = -1;
       for (int stage = 0; stage <= phase_stages; stage++) begin
         last_older[id][stage] = -1;
         first_newer[id][stage] = -1;
       end
+    end
     for (int pipe = 0; pipe < 4; pipe++) begin
       req_key[pipe] = '0;
       req_tag[pipe] = '0;
@@ -1068,6 +1084,141 @@
       run_phase(index, exact_cycles);
   endtask
 
+  // The sustained workload with CTRL bit 1 clear and then set, each setting
+  // measured on its own, and then the time a commit waits in both settings.
+  task automatic test_workload();
+    logic [31:0] value;
+    bit revised;
+    int half;
+    int windows [2];
+    int lowest [2];
+    int highest [2];
+    int latency [2];
+
+    write_reg(CTRL, 32'h1);
+    run_phase(0, 32);
+    lookup_mode = MODE_FULL;
+    half = (phase_total + 1) / 2;
+    for (int setting = 0; setting < 2; setting++) begin
+      if (setting == 1) begin
+        write_reg(CTRL, 32'h3);
+        read_reg(CTRL, value);
+        revised = value[1];
+        idle_commits = revised;
+        mid_frame_allowed = revised;
+      end
+      steady_windows = 0;
+      min_window = 1000;
+      max_window = 0;
+      max_latency = 0;
+      for (int index = setting == 0 ? 1 : half; index < (setting == 0 ? half : phase_total); index++)
+        run_phase(index, 64);
+      windows[setting] = steady_windows;
+      lowest[setting] = min_window;
+      highest[setting] = max_window;
+      latency[setting] = max_latency;
+      $display("workload: CTRL bit 1 %s: %0d steady frames, %0d to %0d results per frame, latency %0d cycles",
+               setting_name[setting], windows[setting], lowest[setting], highest[setting], latency[setting]);
+      if (windows[setting] == 0 || lowest[setting] != 4 * (FRAME - 1) || highest[setting] != 4 * (FRAME - 1)
+          || latency[setting] != LATENCY)
+        fail($sformatf("workload with CTRL bit 1 %s: %0d steady frames, %0d to %0d results per frame, latency %0d",
+                       setting_name[setting], windows[setting], lowest[setting], highest[setting],
+                       latency[setting]));
+    end
+
+    // the figures cover both settings, and power is taken up to here
+    steady_windows = windows[0] + windows[1];
+    min_window = lowest[0] < lowest[1] ? lowest[0] : lowest[1];
+    max_window = highest[0] > highest[1] ? highest[0] : highest[1];
+    max_latency = latency[0] > latency[1] ? latency[0] : latency[1];
+    lookup_mode = MODE_OFF;
+    wait_cycles(LATENCY + 8);
+    $display("FIGURE workload_end_ns %0d", longint'($realtime));
+    windows_frozen = 1'b1;
+    measure_commit_delay(revised);
+  endtask
+
+  // Lone commits that switch one entry between two versions, in traffic with
+  // an idle cycle in every four, first with CTRL bit 1 clear and then set.
+  // A commit's delay runs from the cycle its COMMIT word is taken to the cycle
+  // in which it takes effect. The idle cycles lie two cycles off each slot, so
+  // the lookups on either side pin that cycle down. The delay includes the
+  // engine's own time from the word to the head of its work, which is the
+  // same in both settings.
+  task automatic measure_commit_delay(input bit revised);
+    int first;
+    int count;
+    longint taken;
+    longint delay;
+    longint total [2];
+    longint longest [2];
+    longint shortest [2];
+    int pinned [2];
+
+    // the vectors start from an empty table
+    upd_running = 1'b0;
+    assert_core_reset();
+    wait_cycles(8);
+    release_core_reset();
+    wait (cycle >= core_reset_e + 3);
+    load_case("commit_delay");
+    upd_pos = 0;
+    idle_commits = 1'b0;
+    mid_frame_allowed = 1'b0;
+    write_reg(CTRL, 32'h1);
+    run_phase(0, 32);
+    run_phase(1, 32);
+
+    first = 2;
+    count = (phase_total - first) / 2;
+    lookup_mode = MODE_IDLE_RICH;
+    for (int setting = 0; setting < 2; setting++) begin
+      if (setting == 1) begin
+        write_reg(CTRL, 32'h3);
+        wait_cycles(4);
+        idle_commits = revised;
+        mid_frame_allowed = revised;
+      end
+      for (int index = first + setting * count; index < first + (setting + 1) * count; index++)
+        run_phase(index, 16);
+    end
+    lookup_mode = MODE_OFF;
+    wait_cycles(LATENCY + 8);
+
+    for (int setting = 0; setting < 2; setting++) begin
+      total[setting] = 0;
+      longest[setting] = 0;
+      shortest[setting] = 1000;
+      pinned[setting] = 0;
+      for (int index = first + setting * count; index < first + (setting + 1) * count; index++) begin
+        taken = commit_taken(phase_ids[index], 1);
+        if (taken < 0 || commit_word_cycle[phase_ids[index]] < 0) begin
+          fail($sformatf("commit delay: the commit of phase %0d is not pinned to one cycle", index));
+          continue;
+        end
+        delay = taken - commit_word_cycle[phase_ids[index]];
+        pinned[setting]++;
+        total[setting] += delay;
+        if (delay > longest[setting])
+          longest[setting] = delay;
+        if (delay < shortest[setting])
+          shortest[setting] = delay;
+      end
+      if (pinned[setting] == 0)
+        pinned[setting] = 1;
+      $display("commit delay, CTRL bit 1 %s: %0.1f cycles on average, %0d to %0d, over %0d commits",
+               setting_name[setting], real'(total[setting]) / pinned[setting], shortest[setting],
+               longest[setting], pinned[setting]);
+    end
+    $display("FIGURE commit_delay_base_cycles %0.1f", real'(total[0]) / pinned[0]);
+    $display("FIGURE commit_delay_idle_cycles %0.1f", real'(total[1]) / pinned[1]);
+    if (revised && total[1] * pinned[0] >= total[0] * pinned[1])
+      fail($sformatf("commit delay with CTRL bit 1 set, %0.1f cycles, not below clear, %0.1f cycles",
+                     real'(total[1]) / pinned[1], real'(total[0]) / pinned[0]));
+    if (!revised)
+      $display("commit delay: base revision, CTRL bit 1 has no effect");
+  endtask
+
   task automatic test_slot_errors();
     logic [31:0] value;
     longint writes_before;
@@ -1510,6 +1661,7 @@
   task automatic test_idle_commit();
     logic [31:0] value;
     bit revised;
+    longint taken;
 
     write_reg(CTRL, 32'h3);
     read_reg(CTRL, value);
@@ -1531,6 +1683,27 @@
       fail("late-change revision: no commit took effect in an idle cycle");
     $display("idle_commit: %0d table changes inside a frame, %0d commits placed in an idle cycle",
              mid_frame_switches, idle_cycle_commits);
+
+    // Phases 1 and 2 reuse and remove an entry. With the bit set, each commit
+    // must take effect in an idle cycle and the next cycle holds a lookup on
+    // every pipe, all of them answered from the new entry.
+    if (revised) begin
+      for (int index = 1; index <= 2; index++) begin
+        taken = commit_taken(phase_ids[index], 1);
+        if (taken < 0 || slot_cycle(taken))
+          fail($sformatf("idle_commit: the commit of phase %0d did not take effect in an idle cycle", index));
+        else
+          $display("idle_commit: phase %0d commits in idle cycle %0d, cycle %0d has %s", index, taken, taken + 1,
+                   full_cycle[taken + 1] ? "a lookup on every pipe" : "no lookup on some pipe");
+      end
+    end
+
+    // Phases 3 and 4 hold a line write at a slot with a commit behind it and
+    // idle cycles before the next slot. The holds are counted per phase, and
+    // a commit that overtook the write would show in the versions above.
+    for (int index = 3; index <= 4; index++)
+      $display("idle_commit: phase %0d commits take effect in cycles %0d and %0d (-1: not pinned to one cycle)",
+               index, commit_taken(phase_ids[index], 1), commit_taken(phase_ids[index], 2));
   endtask
 
   task automatic test_random(input int seed);
@@ -2280,7 +2453,7 @@
     start_bench();
     case (test_name)
       "workload":
-        run_stream(64, MODE_FULL);
+        test_workload();
       "split_merge", "interlock", "tag_installed", "pivot_select":
         run_stream(96, MODE_FULL);
       "slot_errors":
