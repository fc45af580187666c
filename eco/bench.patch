--- a/model/pmr_ref_model.sv
+++ b/model/pmr_ref_model.sv
@@ -88,7 +88,11 @@
   logic [7:0] held;
   logic [7:0] held_unsure;
   int         held_edge[8];
-  bit         settled;
+
+  // An event holds its lane only while that lane is settled and no lane is
+  // untrained. A lane stays settled while another lane trains again.
+  logic [7:0] settled;
+  logic [7:0] untrained;
 
   int errors;
 
@@ -114,7 +118,8 @@
     errors = 0;
     held = '0;
     held_unsure = '0;
-    settled = 1'b0;
+    settled = '0;
+    untrained = '1;
     clear_reads();
     clear_alerts();
   endfunction
@@ -184,7 +189,7 @@
         case (burst[lane])
           BURST_BAD:    causes[ALERT_CRC] = 1'b1;
           BURST_ABSENT: causes[ALERT_MISSING] = 1'b1;
-          BURST_EARLY:  causes[settled ? ALERT_LANE : ALERT_MISSING] = 1'b1;
+          BURST_EARLY:  causes[armed(lane) ? ALERT_LANE : ALERT_MISSING] = 1'b1;
           default:      ;
         endcase
       end
@@ -213,9 +218,14 @@
     return index;
   endfunction
 
+  // The lane's next event would hold it
+  function automatic bit armed(input int lane);
+    return settled[lane] && untrained == '0;
+  endfunction
+
   // A MISSING or EXTRA event from a trained lane
   function automatic void hold(input int lane, input int visible);
-    if (!settled || held[lane]) return;
+    if (!armed(lane) || held[lane]) return;
     held[lane] = 1'b1;
     held_unsure[lane] = 1'b0;
     held_edge[lane] = visible;
@@ -234,21 +244,28 @@
 
   // Every lane trained and the settling window after the last one passed
   function automatic void settle();
-    settled = 1'b1;
+    settled = '1;
+    untrained = '0;
+  endfunction
+
+  // Lanes trained again. Lanes that stayed settled are armed at once.
+  function automatic void lanes_trained(input logic [7:0] mask);
+    untrained = untrained & ~mask;
   endfunction
 
-  // Lanes lose training: their flags clear and the window starts again. A
-  // flag of another lane whose event may come after this edge may now never
-  // be set, and the writes that it alone dropped may land.
+  // Lanes lose training: their flags clear and their windows open. A flag of
+  // another lane whose event may come after this edge may now never be set,
+  // and the writes that it alone dropped may land.
   function automatic void lanes_untrained(input logic [7:0] mask, input int edge_index);
     logic [7:0] late;
     held = held & ~mask;
     held_unsure = held_unsure & ~mask;
+    settled = settled & ~mask;
+    untrained = untrained | mask;
     late = '0;
     for (int lane = 0; lane < 8; lane++) begin
       if (held[lane] && !held_unsure[lane] && held_edge[lane] > edge_index) late[lane] = 1'b1;
     end
-    settled = 1'b0;
     if (late == '0) return;
     held_unsure = held_unsure | late;
     for (int w = unsettled_from; w < writes.size(); w++) begin
--- a/tb/pmr_tb.sv
+++ b/tb/pmr_tb.sv
@@ -53,6 +53,12 @@
   localparam int HOLD_VISIBLE  = 32;
   localparam int SETTLE_CYCLES = 140;
 
+  // The design's settling window, and the cycles after WL of its pin cycle
+  // within which an event reaches the hold, for the lane delays of this
+  // testbench (up to 10 cycles)
+  localparam int WINDOW_CYCLES = 128;
+  localparam int EVENT_CYCLES  = 20;
+
   string    test_name;
   string    test_names[$];
   int       seed;
@@ -1130,6 +1136,14 @@
   bit         train_restart = 0;
   bit         train_request = 0;
 
+  // Settling window of the last training. The lanes were trained no earlier
+  // than window_start, and the window has surely passed at window_end.
+  // Without window_wait, train() returns as soon as TRAINED reads the lanes
+  // set, with CTRL.MEASURE still set, and close_window() ends the training.
+  bit         window_wait = 1;
+  int         window_start = 0;
+  int         window_end = 0;
+
   int         broken_cycles = 0;
   int         cut_cycles = 0;
   int         second_gap = 0;
@@ -1188,11 +1202,12 @@
     poll_train(0, mask, start + 140, start + 256, "slip search");
     apb_write(CTRL_REG, 32'(wlat) | 32'h100);
     step(1);
-    for (int lane = 0; lane < LANES; lane++) if (mask[lane]) pattern_on[lane] = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) pattern_on[lane] = 1'b0;
     idle_cycles = random_range(8, 12);
     request = make_request(OP_XWRITE, random_range(0, 15));
     request.force_issue = 1'b1;
     request.at_pin = cycle + idle_cycles + 2;
+    window_start = request.at_pin + wlat;
     cmd_queue.push_front(request);
     if (second > 0) begin
       request = make_request(OP_XWRITE, random_range(0, 15));
@@ -1209,14 +1224,15 @@
       core_reset(48);
       return;
     end
-    poll_train(1, mask, cycle + wlat + 30, cycle + wlat + 100, "latency measure");
+    // Inside the window the first poll comes early, so that the events that
+    // follow still fall inside it
+    poll_train(1, mask, cycle + wlat + (window_wait ? 30 : 8), cycle + wlat + 100, "latency measure");
     trained_edge = cycle;
-    apb_write(CTRL_REG, 32'(wlat));
     for (int lane = 0; lane < LANES; lane++) if (mask[lane]) lane_trained[lane] = 1'b1;
-
-    // No flag is set until the settling window has passed
-    while (cycle < trained_edge + SETTLE_CYCLES) step(1);
-    model.settle();
+    model.lanes_trained(mask);
+    window_end = trained_edge + SETTLE_CYCLES;
+    if (!window_wait) return;
+    close_window();
     if (check_slip) begin
       apb_read(SLIP_REG, value);
       for (int lane = 0; lane < LANES; lane++) begin
@@ -1228,6 +1244,13 @@
     end
   endtask
 
+  // No flag of a lane just trained is set until the settling window has passed
+  task automatic close_window();
+    apb_write(CTRL_REG, 32'(wlat));
+    while (cycle < window_end) step(1);
+    model.settle();
+  endtask
+
   task automatic program_table(input int first_word, input int count, input int low, input int high);
     for (int word = first_word; word < first_word + count; word++) begin
       table_write(word, 8'(random_range(low, high)));
@@ -2932,6 +2955,238 @@
   endtask
 
   // ===========================================================================
+  // Settling window of each lane
+  // ===========================================================================
+
+  // Training that returns as soon as TRAINED reads the lanes set, inside
+  // their settling window
+  task automatic train_in_window(input logic [7:0] mask, input bit restart, input int second = 0);
+    window_wait = 1'b0;
+    train(mask, restart, 0, 0, second);
+    window_wait = 1'b1;
+  endtask
+
+  // Training of the lanes in mask with the training pattern on every lane.
+  // Each pattern burst may raise an EXTRA alert on every other lane.
+  task automatic train_with_pattern(input logic [7:0] mask, input bit settle);
+    int pattern_start = 0;
+    for (int lane = 0; lane < LANES; lane++) pattern_on[lane] = 1'b1;
+    pattern_start = cycle;
+    if (settle) train(mask, 1'b0);
+    else train_in_window(mask, 1'b0);
+    model.expect_alert(ALERT_EXTRA, 1'b1);
+    model.alert_max = model.alert_max + (LANES - $countones(mask)) * ((cycle - pattern_start) / 2 + 2);
+  endtask
+
+  // An event of a write with this pin cycle reaches the hold before the
+  // settling window of the lanes just trained has ended
+  task automatic expect_in_window(input int pin, input string label);
+    if (pin + wlat + EVENT_CYCLES >= window_start + WINDOW_CYCLES) begin
+      fail($sformatf("bench: %s at pin %0d comes after the settling window (trained from edge %0d)", label, pin,
+                     window_start));
+    end
+  endtask
+
+  // A write with a missing burst on one lane, issued now
+  task automatic miss_burst(input int lane, input int line, input string label, input bit in_window);
+    int pin = 0;
+    pin = cycle + 3;
+    if (in_window) expect_in_window(pin, label);
+    queue_faulty_write_at(line, lane, FAULT_MISSING, 0, pin);
+    wait_queue(20);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // hold_lane_retrain
+  // ---------------------------------------------------------------------------
+
+  // A lane released by its rx reset and trained again. Every other lane stays
+  // settled, so a burst moved late on one of them right after the training
+  // must hold it before the burst pairs with the next write.
+  task automatic run_hold_lane_retrain();
+    int lane = 0;
+    int other = 0;
+    int pin = 0;
+    setup(8);
+    lane = (seed + 5) % LANES;
+    other = (seed + 2) % LANES;
+    write_lines(1, 3);
+    hold_lanes(8'(1 << lane), 12);
+    expect_held(8'(1 << lane), "before the rx reset");
+    rx_reset(8'(1 << lane), 16);
+    step(2);
+    train_in_window(8'(1 << lane), 1'b0);
+
+    pin = cycle + 3;
+    expect_in_window(pin, "late burst");
+    queue_faulty_write_at(1, other, FAULT_SHIFT, 2, pin);
+    queue_faulty_write_at(2, other, FAULT_MISSING, 0, pin + 2);
+    queue_write_at(3, pin + 4);
+    wait_queue(20);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << other), "burst late after another lane's rx reset");
+    close_window();
+    read_back(1, 3);
+    checkpoint("burst late after another lane's rx reset");
+    plain_traffic(200, "traffic after retraining");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // hold_pattern
+  // ---------------------------------------------------------------------------
+
+  // The host sends the training pattern on every lane while one lane searches
+  // its slip. Each pattern burst is an EXTRA on every trained lane, and must
+  // hold none of them. Once the last lane is trained, a lane whose bursts all
+  // come early is held again at once.
+  task automatic run_hold_pattern();
+    int lane = 0;
+    int other = 0;
+    int pin = 0;
+    setup(8);
+    lane = (seed + 1) % LANES;
+    other = (seed + 6) % LANES;
+    write_lines(8, 4);
+
+    // Every other lane in turn, each trained with the pattern on all lanes
+    for (int l = 0; l < LANES; l++) begin
+      if (l == lane) continue;
+      rx_reset(8'(1 << l), 16);
+      step(2);
+      train_with_pattern(8'(1 << l), 1'b1);
+      expect_held('0, $sformatf("pattern on every lane while lane %0d trained", l));
+    end
+
+    // A held lane released by its rx reset, then the early stream
+    hold_lanes(8'(1 << lane), 12);
+    rx_reset(8'(1 << lane), 16);
+    step(2);
+    train_with_pattern(8'(1 << lane), 1'b0);
+
+    pin = cycle + 3;
+    expect_in_window(pin, "early stream");
+    for (int k = 0; k < 4; k++) queue_faulty_write_at(8 + k, other, FAULT_SHIFT, -2, pin + 2 * k);
+    wait_queue(20);
+    model.expect_alert(ALERT_EXTRA, 1'b1);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << other), "early stream after the pattern on every lane");
+    close_window();
+    read_back(8, 4);
+    checkpoint("early stream after the pattern on every lane");
+    plain_traffic(200, "traffic after retraining");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // hold_window
+  // ---------------------------------------------------------------------------
+
+  // A lane trained again after its rx reset, with a second XWRITE two cycles
+  // after the training write, which gives a MISSING and an EXTRA on that lane
+  // alone. Inside the lane's window neither these nor its own missing burst
+  // hold it, while a missing burst on another lane in the same cycles does.
+  // After the window the lane is held like any other.
+  task automatic run_hold_window();
+    int lane = 0;
+    int other = 0;
+    setup(8);
+    keep_held = 1'b1;
+    lane = (seed + 3) % LANES;
+    other = (seed + 7) % LANES;
+    rx_reset(8'(1 << lane), 16);
+    step(2);
+    train_in_window(8'(1 << lane), 1'b0, 2);
+
+    miss_burst(lane, 4, "missing burst on the retrained lane", 1'b1);
+    miss_burst(other, 5, "missing burst on another lane", 1'b1);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << other), "inside the window of one lane");
+    close_window();
+    expect_held(8'(1 << other), "after the window of one lane");
+
+    miss_burst(lane, 6, "missing burst after the window", 1'b0);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << lane) | 8'(1 << other), "missing burst after the window");
+    checkpoint("events inside and after one lane's window");
+
+    keep_held = 1'b0;
+    train('1, 1'b1);
+    expect_held('0, "TRAIN.START after the window");
+    plain_traffic(200, "traffic after retraining");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // hold_rearm
+  // ---------------------------------------------------------------------------
+
+  // TRAIN.START and core reset open every lane's window, so neither a second
+  // XWRITE two cycles after the training write nor a missing burst right
+  // after the training holds a lane, and a missing burst after the window
+  // holds.
+  // The FIFO loss of one lane releases that lane only and opens its window
+  // alone: another lane is held at once, the lane itself after its window.
+  task automatic run_hold_rearm();
+    int lane = 0;
+    int other = 0;
+    int third = 0;
+    setup(8);
+    keep_held = 1'b1;
+    lane = (seed + 4) % LANES;
+    other = (seed + 1) % LANES;
+    third = (seed + 6) % LANES;
+
+    // TRAIN.START
+    hold_lanes(8'(1 << lane), 12);
+    expect_held(8'(1 << lane), "before TRAIN.START");
+    train_in_window('1, 1'b1, 2);
+    miss_burst(other, 4, "missing burst after TRAIN.START", 1'b1);
+    step(wlat + HOLD_VISIBLE);
+    expect_held('0, "inside the window after TRAIN.START");
+    close_window();
+    miss_burst(other, 5, "missing burst after the window", 1'b0);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << other), "after the window of TRAIN.START");
+    checkpoint("windows after TRAIN.START");
+
+    // Core reset
+    core_reset(48);
+    while (!first_credit_seen) step(1);
+    step(WPQ_DEPTH + 4);
+    expect_held('0, "after core reset");
+    train_in_window('1, 1'b0);
+    miss_burst(lane, 6, "missing burst after core reset", 1'b1);
+    step(wlat + HOLD_VISIBLE);
+    expect_held('0, "inside the window after core reset");
+    close_window();
+    miss_burst(lane, 7, "missing burst after the window", 1'b0);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << lane), "after the window of core reset");
+    checkpoint("windows after core reset");
+
+    // FIFO loss of one lane, with another held
+    train('1, 1'b1);
+    hold_lanes(8'(1 << lane) | 8'(1 << third), 12);
+    stop_rx_clocks(8'(1 << lane), 12);
+    step(20);
+    expect_lost(8'(1 << lane), "after the FIFO loss");
+    expect_held(8'(1 << third), "after the FIFO loss");
+    train_in_window(8'(1 << lane), 1'b0);
+    miss_burst(lane, 8, "missing burst on the lane after its FIFO loss", 1'b1);
+    miss_burst(other, 9, "missing burst on another lane", 1'b1);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << other) | 8'(1 << third), "inside the window of the FIFO loss");
+    close_window();
+    miss_burst(lane, 10, "missing burst after the window", 1'b0);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << lane) | 8'(1 << other) | 8'(1 << third), "after the window of the FIFO loss");
+    checkpoint("windows after one lane's FIFO loss");
+
+    keep_held = 1'b0;
+    train('1, 1'b1);
+    expect_held('0, "TRAIN.START after the FIFO loss");
+    plain_traffic(200, "traffic after retraining");
+  endtask
+
+  // ===========================================================================
   // FIFO loss, forwarding and scan runs
   // ===========================================================================
 
@@ -3240,6 +3495,10 @@
         "fifo_loss":    run_fifo_loss();
         "forward_ready": run_forward_ready();
         "scan_rx":      run_scan_rx();
+        "hold_lane_retrain": run_hold_lane_retrain();
+        "hold_pattern": run_hold_pattern();
+        "hold_window":  run_hold_window();
+        "hold_rearm":   run_hold_rearm();
         default:        fail($sformatf("unknown run %s", test_names[k]));
       endcase
     end
