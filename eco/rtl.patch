--- a/rtl/pmr_csr.sv
+++ b/rtl/pmr_csr.sv
@@ -29,6 +29,7 @@
   input  logic                      flush_done,
   input  logic [LANES-1:0]          lane_locked,
   input  logic [LANES-1:0]          lane_trained,
+  input  logic [LANES-1:0]          lane_held,
   input  logic [2*LANES-1:0]        lane_slip,
   input  logic [WLAT_W*LANES-1:0]   lane_delay,
 
@@ -228,7 +229,7 @@
     case (word_addr)
       ADDR_ID:     reg_rdata = {24'h504D52, 8'(WPQ_DEPTH)};
       ADDR_CTRL:   reg_rdata = {23'd0, ctrl_measure, 2'd0, ctrl_wl};
-      ADDR_TRAIN:  reg_rdata = {16'd0, lane_trained, lane_locked};
+      ADDR_TRAIN:  reg_rdata = {8'd0, lane_held, lane_trained, lane_locked};
       ADDR_SLIP:   reg_rdata = {16'd0, lane_slip};
       ADDR_DELAY0: reg_rdata = lane_delay_word[0];
       ADDR_DELAY1: reg_rdata = lane_delay_word[1];
--- a/rtl/pmr_top.sv
+++ b/rtl/pmr_top.sv
@@ -146,6 +146,10 @@
   logic [2*LANES-1:0]       slip_q;
   logic [WLAT_W*LANES-1:0]  delay_q;
 
+  // A held lane's reports count as LANE reports and its trained bit reads
+  // low, so the flag acts at the input registers and nothing later changes
+  logic [LANES-1:0]         held_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rpt_valid_q <= '0;
@@ -156,22 +160,57 @@
       rpt_valid_q <= lane_rpt_valid;
       extra_q     <= lane_extra;
       locked_q    <= lane_locked;
-      trained_q   <= lane_trained;
+      trained_q   <= lane_trained & ~held_q;
     end
   end
 
   always_ff @(posedge clk) begin
     for (int l = 0; l < LANES; l++) begin
       rpt_entry_q[l]                <= lane_rpt_entry[l];
-      rpt_ok_q[l]                   <= lane_rpt_ok[l];
-      rpt_crc_q[l]                  <= lane_rpt_crc[l];
-      rpt_lane_q[l]                 <= lane_rpt_lane[l];
+      rpt_ok_q[l]                   <= lane_rpt_ok[l] & ~held_q[l];
+      rpt_crc_q[l]                  <= lane_rpt_crc[l] & ~held_q[l];
+      rpt_lane_q[l]                 <= lane_rpt_lane[l] | held_q[l];
       slip_q[2*l +: 2]              <= lane_slip[l];
       delay_q[WLAT_W*l +: WLAT_W]   <= lane_delay[l];
     end
   end
 
   // =========================================================================
+  // Lane hold
+  // =========================================================================
+
+  // Writes pushed before a lane knew its delay fire unpaired after training,
+  // so events set no flag until 128 cycles after the last lane is trained.
+  // That covers the largest WL (47) and measured delay (62) with the command,
+  // pairing and report pipelines.
+  localparam int SETTLE_W = 7;
+
+  logic [SETTLE_W:0]        settle_count;
+  logic                     settled;
+  logic [LANES-1:0]         missing;
+
+  assign settled = settle_count[SETTLE_W];
+  assign missing = rpt_valid_q & ~rpt_ok_q & ~rpt_crc_q & ~rpt_lane_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !(&lane_trained)) begin
+      settle_count <= '0;
+    end else if (!settled) begin
+      settle_count <= settle_count + 1'b1;
+    end
+  end
+
+  // Only the lane's own trained low (rx reset, core reset, TRAIN.START, FIFO
+  // loss) releases its flag
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_q <= '0;
+    end else begin
+      held_q <= lane_trained & (held_q | ({LANES{settled}} & (missing | extra_q)));
+    end
+  end
+
+  // =========================================================================
   // Control core
   // =========================================================================
 
@@ -500,6 +539,7 @@
     .flush_done   (flush_done),
     .lane_locked  (locked_q),
     .lane_trained (trained_q),
+    .lane_held    (held_q),
     .lane_slip    (slip_q),
     .lane_delay   (delay_q),
     .table_free   (!xread_pending),
