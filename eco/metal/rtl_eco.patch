--- a/rtl/top/alpm_apb.sv
+++ b/rtl/top/alpm_apb.sv
@@ -3,7 +3,8 @@
 // A core access raises the request level once the previous handshake has returned to zero,
 // loading the word address, direction and write data, which stay stable until the request
 // falls, and completes when the synchronized acknowledge rises. A core seen in reset ends the
-// access at once with an error, also one that waits.
+// access at once with an error, also one that waits. A write to a read-only register completes
+// with an error and changes nothing: ID at once, a core word when its acknowledge returns.
 module alpm_apb (
   input  logic        apb_pclk,
   input  logic        reset_n,
@@ -76,6 +77,15 @@
     endcase
   end
 
+  // Read-only core words
+  // Only mapped words reach the core, and of those only ERRORS (5'h05) and DBG_ADDR (5'h18)
+  // take a write. This decode separates the two from the read-only words with the fewest gates,
+  // since the rule was added in metal. The core side ignores such a write, as it always has.
+  logic read_only_word;
+
+  assign read_only_word = (request_word[4] ^ request_word[3]) |
+                          (request_word[2] & (request_word[3] | ~request_word[0]));
+
   // Access sequence
   typedef enum logic [1:0] {
     IDLE,
@@ -109,7 +119,7 @@
             state <= WAIT_START;
           end else if (setup) begin
             done <= 1'b1;
-            error <= ~ctrl_hit & ~id_hit;
+            error <= ~ctrl_hit & ~(id_hit & ~apb_pwrite);
             if (!apb_pwrite && ctrl_hit)
               read_data <= {30'd0, ctrl_idle_commit, ctrl_enable};
             if (!apb_pwrite && id_hit)
@@ -133,7 +143,7 @@
           if (acknowledge_sync) begin
             state <= IDLE;
             done <= 1'b1;
-            error <= response_error;
+            error <= response_error | (request_write & read_only_word);
             if (!apb_pwrite)
               read_data <= response_data;
           end else if (!core_up) begin
