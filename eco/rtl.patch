--- a/rtl/pmr_top.sv
+++ b/rtl/pmr_top.sv
@@ -200,13 +200,37 @@
     end
   end
 
-  // Only the lane's own trained low (rx reset, core reset, TRAIN.START, FIFO
-  // loss) releases its flag
+  // Each lane has its own settled flag: cleared while the lane's raw
+  // tr_trained is low and at core reset, set once the shared count has
+  // reached 128. A lane that stays trained keeps its flag while another lane
+  // trains again, since the writes pushed to it meanwhile are due in the
+  // usual cycles.
+  logic [LANES-1:0]         lane_settled_q;
+
+  // Out of reset with every lane trained: the settling count's restart term,
+  // kept as a net so that a change in the metal layers can take it from there
+  (* keep *) logic          all_trained;
+
+  assign all_trained = rst_n && (&lane_trained);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lane_settled_q <= '0;
+    end else begin
+      lane_settled_q <= lane_trained & (lane_settled_q | {LANES{settled}});
+    end
+  end
+
+  // An event sets a lane's flag only while the lane is settled and every lane
+  // is trained: while a lane is untrained no XWRITE lands, and the training
+  // pattern that the host may send on every lane is an EXTRA on each trained
+  // one. Only the lane's own trained low (rx reset, core reset, TRAIN.START,
+  // FIFO loss) releases its flag.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       held_q <= '0;
     end else begin
-      held_q <= lane_trained & (held_q | ({LANES{settled}} & (missing | extra_q)));
+      held_q <= lane_trained & (held_q | (lane_settled_q & {LANES{all_trained}} & (missing | extra_q)));
     end
   end
 
