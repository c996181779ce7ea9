--- a/design.json
+++ b/design.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/wfq_min_node.v",
     "rtl/wfq_min_level.v",
+    "rtl/wfq_tie_turn.v",
     "rtl/wfq_select_root.v",
     "rtl/wfq_clock_gate.v",
     "rtl/wfq_select.v",
@@ -16,6 +17,7 @@
     "rtl/wfq_weight_store.v",
     "rtl/wfq_bank_seq.v",
     "rtl/wfq_grant.v",
+    "rtl/wfq_zero_length.v",
     "rtl/wfq_slice.v"
   ],
   "inc": [],
--- a/rtl/wfq_select.v
+++ b/rtl/wfq_select.v
@@ -434,6 +434,9 @@
   wire [23:0] root_tag;
 
   wfq_select_root u_root (
+    .clk           (clk),
+    .reset         (reset),
+    .win_take      (win_take),
     .half0_valid   (half0_valid),
     .half0_flow    (half0_flow),
     .half0_tag     (half0_tag),
--- a/rtl/wfq_select_root.v
+++ b/rtl/wfq_select_root.v
@@ -3,12 +3,13 @@
 // We compare the bypass and the two tree candidates in pairs beside this
 // module, all at once, and turn the three results into the half select here
 // with a few gates, so no compare sits in series with the bypass merge. Equal
-// keys go to half 0. The key-equal term of the two candidates that meet here
-// and the half select are kept as nets through synthesis, so that a
-// metal-only change can alternate ties between the halves by gating the
-// select with a few spare cells. The select leaves through a kept buffer,
-// which synthesis cannot see through, so every winner mux reads it.
+// keys take turns between the halves. The key-equal term of the two
+// candidates that meet here and the half select are kept as nets through
+// synthesis, and the turn logic gates the select after them.
 module wfq_select_root (
+  input  wire        clk,
+  input  wire        reset,
+  input  wire        win_take,
   input  wire        half0_valid,
   input  wire [11:0] half0_flow,
   input  wire [23:0] half0_tag,
@@ -49,8 +50,19 @@
     .Y (take_half0)
   );
 
+  wire pick_half0;
+
+  wfq_tie_turn u_tie_turn (
+    .clk        (clk),
+    .reset      (reset),
+    .win_take   (win_take),
+    .key_equal  (key_equal),
+    .take_half0 (take_half0),
+    .pick_half0 (pick_half0)
+  );
+
   assign win_valid = half0_valid | half1_valid;
-  assign win_flow = take_half0 ? half0_flow : half1_flow;
-  assign win_tag = take_half0 ? half0_tag : half1_tag;
+  assign win_flow = pick_half0 ? half0_flow : half1_flow;
+  assign win_tag = pick_half0 ? half0_tag : half1_tag;
 
 endmodule
--- a/rtl/wfq_slice.v
+++ b/rtl/wfq_slice.v
@@ -133,6 +133,8 @@
   wire        entry_done;
   wire [31:0] entry_data;
   wire [2:0]  status_reserved;
+  wire [2:0]  tie_low;
+  wire        zero_length_seen;
 
   wfq_intake u_intake (
     .clk             (clk),
@@ -349,10 +351,23 @@
     .rpl_ready       (rpl_ready)
   );
 
+  // Status bit 1 is the zero-length flag. Its tie cell stays in place with
+  // the output left open, because the change uses metal alone.
   wfq_tie_low u_tie_low (
-    .low (status_reserved)
+    .low (tie_low)
   );
 
+  wfq_zero_length u_zero_length (
+    .clk        (clk),
+    .reset      (reset),
+    .deq_valid  (deq_valid),
+    .deq_ready  (deq_ready),
+    .deq_length (deq_data[25:12]),
+    .seen       (zero_length_seen)
+  );
+
+  assign status_reserved = {tie_low[2:1], zero_length_seen};
+
   // memories
   generate
     for (bank = 0; bank < 8; bank = bank + 1) begin : g_tag_bank
--- /dev/null
+++ b/rtl/wfq_tie_turn.v
@@ -0,0 +1,28 @@
+// Alternating tie-break at the root of the selection tree
+//
+// A tie between the two halves goes to the half that the turn flop names,
+// half 0 after reset, and the flop toggles whenever a tie decides a winner
+// that the loop takes. The A0 half select is 1 on every tie, so a tie is
+// handed to half 1 by clearing it, and no other case changes.
+module wfq_tie_turn (
+  input  wire clk,
+  input  wire reset,
+  input  wire win_take,
+  input  wire key_equal,
+  input  wire take_half0,
+  output wire pick_half0
+);
+
+  reg tie_half;
+
+  assign pick_half0 = take_half0 & ~(key_equal & tie_half);
+
+  always @(posedge clk) begin
+    if (reset) begin
+      tie_half <= 1'b0;
+    end else if (win_take && key_equal) begin
+      tie_half <= ~tie_half;
+    end
+  end
+
+endmodule
--- /dev/null
+++ b/rtl/wfq_zero_length.v
@@ -0,0 +1,19 @@
+// Sticky flag of a dequeue response that carries a length of 0
+module wfq_zero_length (
+  input  wire        clk,
+  input  wire        reset,
+  input  wire        deq_valid,
+  input  wire        deq_ready,
+  input  wire [13:0] deq_length,
+  output reg         seen
+);
+
+  always @(posedge clk) begin
+    if (reset) begin
+      seen <= 1'b0;
+    end else if (deq_valid && deq_ready && deq_length == 14'd0) begin
+      seen <= 1'b1;
+    end
+  end
+
+endmodule
