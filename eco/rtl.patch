--- a/rtl/top/alpm.sv
+++ b/rtl/top/alpm.sv
@@ -211,6 +211,7 @@
   logic         line_pending;
   logic         commit_pending;
   logic         writes_landed;
+  logic         idle_commit;
 
   alpm_slot_decision u_slot_decision (
     .clk            (clk),
@@ -219,6 +220,7 @@
     .lookup_valid   ({lkp3_req_valid, lkp2_req_valid, lkp1_req_valid, lkp0_req_valid}),
     .lookup_slot    ({lkp3_req_slot, lkp2_req_slot, lkp1_req_slot, lkp0_req_slot}),
     .hz_conflict    (hz_conflict),
+    .idle_commit    (idle_commit),
     .valid_captured (valid_captured),
     .slot_captured  (slot_captured),
     .hold           (hold),
@@ -350,6 +352,7 @@
 
   // Registers
   logic        ctrl_enable;
+  logic        ctrl_idle_commit;
   logic        request;
   logic [4:0]  request_word;
   logic        request_write;
@@ -364,6 +367,8 @@
     .scan_en              (scan_en),
     .ctrl_enable          (ctrl_enable),
     .engine_enable        (engine_enable),
+    .ctrl_idle_commit     (ctrl_idle_commit),
+    .idle_commit          (idle_commit),
     .request              (request),
     .request_word         (request_word),
     .request_write        (request_write),
@@ -403,6 +408,7 @@
     .apb_pready     (apb_pready),
     .apb_pslverr    (apb_pslverr),
     .ctrl_enable    (ctrl_enable),
+    .ctrl_idle_commit (ctrl_idle_commit),
     .request        (request),
     .request_word   (request_word),
     .request_write  (request_write),
--- a/rtl/top/alpm_apb.sv
+++ b/rtl/top/alpm_apb.sv
@@ -22,6 +22,7 @@
   output logic        apb_pslverr,
 
   output logic        ctrl_enable,
+  output logic        ctrl_idle_commit,
 
   output logic        request,
   output logic [4:0]  request_word,
@@ -97,6 +98,7 @@
       read_data <= '0;
       error <= 1'b0;
       ctrl_enable <= 1'b0;
+      ctrl_idle_commit <= 1'b0;
     end else begin
       done <= 1'b0;
       read_data <= '0;
@@ -109,11 +111,13 @@
             done <= 1'b1;
             error <= ~ctrl_hit & ~id_hit;
             if (!apb_pwrite && ctrl_hit)
-              read_data <= {31'd0, ctrl_enable};
+              read_data <= {30'd0, ctrl_idle_commit, ctrl_enable};
             if (!apb_pwrite && id_hit)
               read_data <= BLOCK_ID;
-            if (apb_pwrite && ctrl_hit)
+            if (apb_pwrite && ctrl_hit) begin
               ctrl_enable <= apb_pwdata[0];
+              ctrl_idle_commit <= apb_pwdata[1];
+            end
           end
         end
         WAIT_START: begin
--- a/rtl/top/alpm_core_regs.sv
+++ b/rtl/top/alpm_core_regs.sv
@@ -10,6 +10,8 @@
 
   input  logic         ctrl_enable,
   output logic         engine_enable,
+  input  logic         ctrl_idle_commit,
+  output logic         idle_commit,
 
   input  logic         request,
   input  logic [4:0]   request_word,
@@ -65,6 +67,12 @@
     .q   (engine_enable)
   );
 
+  alpm_sync u_idle_commit_sync (
+    .clk (clk),
+    .d   (ctrl_idle_commit),
+    .q   (idle_commit)
+  );
+
   // Access
   logic debug_pending;
   logic debug_read;
--- a/rtl/top/alpm_slot_decision.sv
+++ b/rtl/top/alpm_slot_decision.sv
@@ -13,6 +13,7 @@
   input  logic [3:0]   lookup_valid,
   input  logic [3:0]   lookup_slot,
   input  logic [3:0]   hz_conflict,
+  input  logic         idle_commit,
   output logic [3:0]   valid_captured,
   output logic [3:0]   slot_captured,
   output logic         hold,
@@ -61,6 +62,7 @@
   logic commit_go;
   logic slot_ok;
   logic conflict;
+  logic idle;
   logic issue_line;
   logic issue_commit;
 
@@ -71,7 +73,11 @@
   assign slot_ok = &(lookup_slot & ~lookup_valid);
   assign conflict = |hz_conflict;
   assign issue_line = slot_ok & line_go & ~conflict;
-  assign issue_commit = slot_ok & commit_go & ~(line_ahead & conflict);
+
+  // An idle cycle serves a commit as a slot does, but only with no line write ahead of it,
+  // so a held line write is never overtaken.
+  assign idle = idle_commit & ~|lookup_valid;
+  assign issue_commit = (slot_ok & commit_go & ~(line_ahead & conflict)) | (idle & commit_go & ~line_ahead);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
