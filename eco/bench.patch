--- a/model/pmr_ref_model.sv
+++ b/model/pmr_ref_model.sv
@@ -18,6 +18,7 @@
     int           line;
     logic [511:0] data;
     int           status;
+    logic [7:0]   holding;
   } write_t;
 
   write_t writes[$];
@@ -64,6 +65,31 @@
   logic [6:0] alert_bits_sure;
   logic [6:0] alert_bits_maybe;
 
+  // ALERT register bits
+  localparam int ALERT_CRC     = 0;
+  localparam int ALERT_MISSING = 1;
+  localparam int ALERT_EXTRA   = 2;
+  localparam int ALERT_LANE    = 3;
+
+  // ---------------------------------------------------------------------------
+  // Lane hold
+  // ---------------------------------------------------------------------------
+
+  // One lane's burst of a write, as the host sends it
+  localparam int BURST_GOOD   = 0;
+  localparam int BURST_BAD    = 1;
+  localparam int BURST_ABSENT = 2;
+  localparam int BURST_EARLY  = 3;
+
+  // A flag counts as set from the issue of the write or stray burst that
+  // sets it, because every later report of that lane follows the event.
+  // held_edge is the edge by which TRAIN surely shows it. A flag whose event
+  // may have met another lane's training loss is unsure: it may never be set.
+  logic [7:0] held;
+  logic [7:0] held_unsure;
+  int         held_edge[8];
+  bit         settled;
+
   int errors;
 
   function automatic void fail(input string text);
@@ -86,6 +112,9 @@
     end
     unsettled_from = 0;
     errors = 0;
+    held = '0;
+    held_unsure = '0;
+    settled = 1'b0;
     clear_reads();
     clear_alerts();
   endfunction
@@ -128,6 +157,7 @@
     entry.line = line;
     entry.data = data;
     entry.status = status;
+    entry.holding = '0;
     writes.push_back(entry);
     line_writes[line].push_back(writes.size() - 1);
     return writes.size() - 1;
@@ -137,6 +167,113 @@
     writes[index].status = status;
   endfunction
 
+  // An accepted XWRITE, with the lanes trained when it is sampled and each
+  // lane's burst. A write sampled while any lane is held is dropped with
+  // ALERT.LANE, and so is every report of a held lane.
+  function automatic int xwrite(input int pin, input int line, input logic [511:0] data,
+                                input logic [7:0] trained, input int burst[8], input int visible);
+    logic [6:0] causes;
+    logic [7:0] holding;
+    int         index;
+    causes = '0;
+    holding = held;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (!trained[lane]) begin
+        causes[ALERT_LANE] = 1'b1;
+      end else if (!held[lane]) begin
+        case (burst[lane])
+          BURST_BAD:    causes[ALERT_CRC] = 1'b1;
+          BURST_ABSENT: causes[ALERT_MISSING] = 1'b1;
+          BURST_EARLY:  causes[settled ? ALERT_LANE : ALERT_MISSING] = 1'b1;
+          default:      ;
+        endcase
+      end
+    end
+
+    // Its own events hold lanes for every later write
+    for (int lane = 0; lane < 8; lane++) begin
+      if (trained[lane] && (burst[lane] == BURST_ABSENT || burst[lane] == BURST_EARLY)) hold(lane, visible);
+    end
+
+    if (causes != '0 || (holding & ~held_unsure) != '0) begin
+      index = write(pin, line, data, WRITE_DROPPED);
+      if (causes == '0) writes[index].holding = holding;
+      if ((holding & ~held_unsure) != '0) causes[ALERT_LANE] = 1'b1;
+      alert_min++;
+      alert_max++;
+      alert_bits_sure = alert_bits_sure | causes;
+      alert_bits_maybe = alert_bits_maybe | causes;
+    end else if (holding != '0) begin
+      index = write(pin, line, data, WRITE_MAYBE);
+      expect_alert(ALERT_LANE, 1'b0);
+    end else begin
+      index = write(pin, line, data, WRITE_GOOD);
+    end
+    if ((holding & held_unsure) != '0) alert_bits_maybe[ALERT_LANE] = 1'b1;
+    return index;
+  endfunction
+
+  // A MISSING or EXTRA event from a trained lane
+  function automatic void hold(input int lane, input int visible);
+    if (!settled || held[lane]) return;
+    held[lane] = 1'b1;
+    held_unsure[lane] = 1'b0;
+    held_edge[lane] = visible;
+  endfunction
+
+  // Bursts that arrive on the lanes in mask with nothing due. Lanes that see
+  // theirs in one cycle share one alert pulse.
+  function automatic void stray_bursts(input logic [7:0] mask, input int visible);
+    if (mask == '0) return;
+    expect_alert(ALERT_EXTRA, 1'b1);
+    alert_max = alert_max + $countones(mask) - 1;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (mask[lane]) hold(lane, visible);
+    end
+  endfunction
+
+  // Every lane trained and the settling window after the last one passed
+  function automatic void settle();
+    settled = 1'b1;
+  endfunction
+
+  // Lanes lose training: their flags clear and the window starts again. A
+  // flag of another lane whose event may come after this edge may now never
+  // be set, and the writes that it alone dropped may land.
+  function automatic void lanes_untrained(input logic [7:0] mask, input int edge_index);
+    logic [7:0] late;
+    held = held & ~mask;
+    held_unsure = held_unsure & ~mask;
+    late = '0;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (held[lane] && !held_unsure[lane] && held_edge[lane] > edge_index) late[lane] = 1'b1;
+    end
+    settled = 1'b0;
+    if (late == '0) return;
+    held_unsure = held_unsure | late;
+    for (int w = unsettled_from; w < writes.size(); w++) begin
+      if (writes[w].status != WRITE_DROPPED || writes[w].holding == '0) continue;
+      if ((writes[w].holding & ~held_unsure) != '0) continue;
+      writes[w].status = WRITE_MAYBE;
+      alert_min--;
+      alert_bits_sure[ALERT_LANE] = 1'b0;
+    end
+  endfunction
+
+  // TRAIN.HELD at an edge: set lanes and lanes that may read either way
+  function automatic logic [7:0] held_shown(input int edge_index);
+    logic [7:0] shown;
+    shown = '0;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (held[lane] && !held_unsure[lane] && held_edge[lane] <= edge_index) shown[lane] = 1'b1;
+    end
+    return shown;
+  endfunction
+
+  function automatic logic [7:0] held_open(input int edge_index);
+    return held & ~held_shown(edge_index);
+  endfunction
+
   // Every issued write has drained or been dropped (all credits are home)
   function automatic void queue_empty();
     unsettled_from = writes.size();
@@ -287,7 +424,8 @@
   // Core reset
   // ---------------------------------------------------------------------------
 
-  function automatic void core_reset();
+  function automatic void core_reset(input int edge_index);
+    lanes_untrained('1, edge_index);
     queue_lost();
     clear_reads();
   endfunction
--- a/tb/pmr_tb.sv
+++ b/tb/pmr_tb.sv
@@ -45,8 +45,16 @@
   localparam int FAULT_DBI     = 3;
   localparam int FAULT_MISSING = 4;
   localparam int FAULT_SHIFT   = 5;
+  localparam int FAULT_FRAME   = 6;
+
+  // Lane hold: TRAIN shows a flag within this many cycles after WL of its
+  // event, and the 128-cycle settling window after training is waited out
+  // with some margin
+  localparam int HOLD_VISIBLE  = 32;
+  localparam int SETTLE_CYCLES = 140;
 
   string    test_name;
+  string    test_names[$];
   int       seed;
   real      core_period;
   longint   watchdog_cycles;
@@ -233,6 +241,7 @@
     int           id;
     int           at_pin;
     bit           force_issue;
+    bit           burst_anyway;
     logic [511:0] data;
     int           fault[8];
     int           fault_arg[8];
@@ -403,42 +412,46 @@
     send_queue.push_back(entry);
   endfunction
 
+  function automatic int burst_kind(input int fault, input int argument);
+    case (fault)
+      FAULT_CRC, FAULT_DATA, FAULT_DBI: return model.BURST_BAD;
+      FAULT_MISSING, FAULT_FRAME:       return model.BURST_ABSENT;
+      FAULT_SHIFT:                      return (argument > 0) ? model.BURST_ABSENT :
+                                               (argument < 0) ? model.BURST_EARLY : model.BURST_GOOD;
+      default:                          return model.BURST_GOOD;
+    endcase
+  endfunction
+
+  function automatic logic [7:0] trained_lanes();
+    logic [7:0] mask;
+    for (int lane = 0; lane < LANES; lane++) mask[lane] = lane_trained[lane];
+    return mask;
+  endfunction
+
   function automatic void issue_write(input request_t request, input int pin);
-    int  status = 0;
-    bit  faulty = 0;
-    bit  untrained = 0;
-    int  fault_kind = 0;
+    int burst[8];
     last_xwrite_pin = pin;
+
+    // An ignored XWRITE whose burst still comes is a stray burst on every lane
     if (credits == 0) begin
       model.expect_alert(ALERT_CREDIT, 1'b1);
+      if (request.burst_anyway) begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          schedule_burst(lane, pin + wlat + lane_skew[lane], request.data, FAULT_NONE, 0);
+        end
+        model.stray_bursts(trained_lanes(), pin + wlat + HOLD_VISIBLE);
+      end
       return;
     end
+
     credits--;
-    faulty = 1'b0;
-    untrained = 1'b0;
-    fault_kind = FAULT_NONE;
     for (int lane = 0; lane < LANES; lane++) begin
       schedule_burst(lane, pin + wlat + lane_skew[lane], request.data, request.fault[lane],
                      request.fault_arg[lane]);
-      if (request.fault[lane] != FAULT_NONE) begin
-        faulty = 1'b1;
-        fault_kind = request.fault[lane];
-      end
-      if (!lane_trained[lane]) untrained = 1'b1;
-    end
-    status = WRITE_GOOD;
-    if (untrained && !faulty) begin
-      status = WRITE_DROPPED;
-      model.expect_alert(ALERT_LANE, 1'b1);
-    end else if (faulty) begin
-      status = WRITE_DROPPED;
-      case (fault_kind)
-        FAULT_MISSING: model.expect_alert(ALERT_MISSING, 1'b1);
-        FAULT_SHIFT:   model.expect_alert(ALERT_MISSING, 1'b1);
-        default:       model.expect_alert(ALERT_CRC, 1'b1);
-      endcase
+      burst[lane] = burst_kind(request.fault[lane], request.fault_arg[lane]);
     end
-    last_write_index = model.write(pin, request.line, request.data, status);
+    last_write_index = model.xwrite(pin, request.line, request.data, trained_lanes(), burst,
+                                    pin + wlat + HOLD_VISIBLE);
   endfunction
 
   // ===========================================================================
@@ -469,20 +482,23 @@
     logic [35:0] coded0;
     logic [35:0] coded1;
     logic [7:0]  crc;
+    logic [3:0]  frame0;
     int          start = 0;
     coded0 = dbi_encode_word(data[64*lane +: 32]);
     coded1 = dbi_encode_word(data[64*lane+32 +: 32]);
     crc = crc8({coded1[35:32], coded0[35:32], coded1[31:0], coded0[31:0]});
     start = rx_cycle;
+    frame0 = 4'hF;
     case (fault)
       FAULT_CRC:     crc[fault_arg % 8] = ~crc[fault_arg % 8];
       FAULT_DATA:    coded1[fault_arg % 32] = ~coded1[fault_arg % 32];
       FAULT_DBI:     coded0[32 + fault_arg % 4] = ~coded0[32 + fault_arg % 4];
       FAULT_MISSING: return;
       FAULT_SHIFT:   start = rx_cycle + fault_arg;
+      FAULT_FRAME:   frame0[fault_arg % 4] = 1'b0;
       default:       ;
     endcase
-    put_word(lane, start, {4'hF, crc[3:0], coded0});
+    put_word(lane, start, {frame0, crc[3:0], coded0});
     put_word(lane, start + 1, {4'h0, crc[7:4], coded1});
     if (lane == 0 && measure_rx) rx_measured[longint'(start)] = 1'b1;
   endfunction
@@ -957,6 +973,7 @@
     request.id = 0;
     request.at_pin = -1;
     request.force_issue = 1'b0;
+    request.burst_anyway = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
       request.fault[lane] = FAULT_NONE;
       request.fault_arg[lane] = 0;
@@ -1003,6 +1020,7 @@
   // Every read sent, every credit home, then alerts and the ALERT register
   string      checkpoint_label = "";
   bit         checkpoint_request = 0;
+  bit         keep_held = 0;
 
   task automatic checkpoint(input string label);
     checkpoint_label = label;
@@ -1017,21 +1035,17 @@
   end
 
   task automatic checkpoint_body(input string label);
-    int          waited = 0;
     logic [31:0] value;
     auto_send = 1'b1;
     wait_queue(4000);
-    waited = 0;
-    while ((model.outstanding > 0 || credits < WPQ_DEPTH || send_queue.size() > 0 || tx_phase != 0)
-           && waited < 2000) begin
-      step(1);
-      waited++;
-    end
-    if (model.outstanding > 0) begin
-      fail($sformatf("%s: %0d reads never returned (%0d READY and not sent)", label, model.outstanding,
-                     model.unsent_ready()));
+    wait_idle(label);
+
+    // Held lanes are released by TRAIN.START and both training steps
+    read_train(label, value);
+    if (model.held != '0 && !keep_held) begin
+      train('1, 1'b1);
+      wait_idle($sformatf("%s, retrained", label));
     end
-    if (credits != WPQ_DEPTH) fail($sformatf("%s: %0d of %0d credits home when idle", label, credits, WPQ_DEPTH));
     step(16);
     if (alert_count < model.alert_min || alert_count > model.alert_max) begin
       fail($sformatf("%s: %0d alerts, expected %0d to %0d", label, alert_count, model.alert_min,
@@ -1057,6 +1071,44 @@
              lines_checked);
   endtask
 
+  task automatic wait_idle(input string label);
+    int waited = 0;
+    waited = 0;
+    while ((model.outstanding > 0 || credits < WPQ_DEPTH || send_queue.size() > 0 || tx_phase != 0)
+           && waited < 2000) begin
+      step(1);
+      waited++;
+    end
+    if (model.outstanding > 0) begin
+      fail($sformatf("%s: %0d reads never returned (%0d READY and not sent)", label, model.outstanding,
+                     model.unsent_ready()));
+    end
+    if (credits != WPQ_DEPTH) fail($sformatf("%s: %0d of %0d credits home when idle", label, credits, WPQ_DEPTH));
+  endtask
+
+  // TRAIN against the lanes' training and the model's held flags. A flag
+  // whose event is recent may read either way.
+  function automatic void check_train(input logic [31:0] value, input int edge_index, input string label);
+    logic [7:0] trained;
+    logic [7:0] shown;
+    logic [7:0] open;
+    trained = trained_lanes();
+    shown = model.held_shown(edge_index);
+    open = model.held_open(edge_index);
+    if (value[31:24] != '0 || ((value[23:16] ^ shown) & ~open) != '0 ||
+        ((value[15:8] ^ (trained & ~shown)) & ~open) != '0 || (value[7:0] & trained) != trained) begin
+      fail($sformatf("%s: TRAIN reads %h, expected HELD %b, TRAINED %b, LOCKED set for %b (either way %b)", label,
+                     value, shown, trained & ~shown, trained, open));
+    end
+  endfunction
+
+  task automatic read_train(input string label, output logic [31:0] value);
+    int start = 0;
+    start = cycle;
+    apb_read(TRAIN_REG, value);
+    check_train(value, start, label);
+  endtask
+
   // Polls TRAIN from the given cycle on; the bit must be set by the deadline
   task automatic poll_train(input int field, input logic [7:0] mask, input int first_poll, input int deadline,
                             input string label);
@@ -1078,34 +1130,43 @@
 
   int         broken_cycles = 0;
   int         cut_cycles = 0;
+  int         second_gap = 0;
 
-  task automatic train(input logic [7:0] mask, input bit restart, input int broken = 0, input int cut = 0);
+  task automatic train(input logic [7:0] mask, input bit restart, input int broken = 0, input int cut = 0,
+                       input int second = 0);
     train_mask = mask;
     train_restart = restart;
     broken_cycles = broken;
     cut_cycles = cut;
+    second_gap = second;
     train_request = 1'b1;
     wait (!train_request);
   endtask
 
   initial forever begin
     wait (train_request);
-    train_body(train_mask, train_restart, broken_cycles, cut_cycles);
+    train_body(train_mask, train_restart, broken_cycles, cut_cycles, second_gap);
     train_request = 1'b0;
   end
 
   // A restart writes TRAIN.START before the pattern starts, because a pattern
   // word 0 on a lane that is still trained is an EXTRA event. A cut ends the
-  // training with a core reset that many cycles after the training write.
-  task automatic train_body(input logic [7:0] mask, input bit restart, input int broken, input int cut);
+  // training with a core reset that many cycles after the training write. A
+  // second write follows the training write by the given gap; it is pushed
+  // before the lanes know their delay, so its burst may give a MISSING and an
+  // EXTRA on each lane in training.
+  task automatic train_body(input logic [7:0] mask, input bit restart, input int broken, input int cut,
+                            input int second);
     request_t    request;
     logic [31:0] value;
     int          idle_cycles = 0;
     int          start = 0;
+    int          trained_edge = 0;
     while (credits == 0) step(1);
     for (int lane = 0; lane < LANES; lane++) if (mask[lane]) lane_trained[lane] = 1'b0;
     if (restart) begin
       apb_write(TRAIN_REG, 32'h1);
+      model.lanes_untrained('1, cycle);
       step(START_CYCLES);
     end
     for (int lane = 0; lane < LANES; lane++) if (mask[lane]) pattern_on[lane] = 1'b1;
@@ -1131,6 +1192,15 @@
     request.force_issue = 1'b1;
     request.at_pin = cycle + idle_cycles + 2;
     cmd_queue.push_front(request);
+    if (second > 0) begin
+      request = make_request(OP_XWRITE, random_range(0, 15));
+      request.force_issue = 1'b1;
+      request.at_pin = cmd_queue[0].at_pin + second;
+      cmd_queue.insert(1, request);
+      model.alert_max = model.alert_max + $countones(mask);
+      model.alert_bits_maybe[ALERT_MISSING] = 1'b1;
+      model.alert_bits_maybe[ALERT_EXTRA] = 1'b1;
+    end
     wait_queue(100);
     if (cut > 0) begin
       step(cut);
@@ -1138,8 +1208,13 @@
       return;
     end
     poll_train(1, mask, cycle + wlat + 30, cycle + wlat + 100, "latency measure");
+    trained_edge = cycle;
     apb_write(CTRL_REG, 32'(wlat));
     for (int lane = 0; lane < LANES; lane++) if (mask[lane]) lane_trained[lane] = 1'b1;
+
+    // No flag is set until the settling window has passed
+    while (cycle < trained_edge + SETTLE_CYCLES) step(1);
+    model.settle();
     if (check_slip) begin
       apb_read(SLIP_REG, value);
       for (int lane = 0; lane < LANES; lane++) begin
@@ -1159,6 +1234,16 @@
 
   task automatic power_on();
     logic [31:0] value;
+
+    // In a run of several tests each one starts here, with the media kept
+    if (clocks_on) begin
+      assert_core_reset();
+      keep_held = 1'b0;
+      traffic_on = 1'b0;
+      junk_on_idle = 1'b0;
+      check_slip = 1'b0;
+      auto_send = 1'b1;
+    end
     core_rst_n = 1'b0;
     apb_rst_n = 1'b0;
     rx_rst_n = '0;
@@ -1252,7 +1337,7 @@
     core_reset_edge = cycle + 1;
     commands_allowed = 1'b0;
     cmd_queue.delete();
-    model.core_reset();
+    model.core_reset(cycle);
     // Alerts raised before the reset are not counted again, and ALERT may keep or lose them
     model.alert_min = 0;
     model.alert_max = 0;
@@ -1370,8 +1455,7 @@
           if (value != 32'(wlat)) fail($sformatf("CTRL reads %h during traffic, WL is %0d", value, wlat));
         end
         default: begin
-          apb_read(TRAIN_REG, value);
-          if (value[15:0] != 16'hFFFF) fail($sformatf("TRAIN reads %h during traffic", value));
+          read_train("TRAIN during traffic", value);
         end
       endcase
     end
@@ -1483,6 +1567,12 @@
     wait_ready(RR_DEPTH, "filling the RR entries");
   endtask
 
+  // Held lanes are released as the datasheet asks, by TRAIN.START and both
+  // training steps, so that later writes of the run land
+  task automatic release_held();
+    if (model.held != '0) train('1, 1'b1);
+  endtask
+
   // Rx reset of the lanes in mask, then their training
   task automatic rx_reset(input logic [7:0] mask, input int length);
     write_percent = 0;
@@ -1494,6 +1584,7 @@
     end
     @(negedge core_clk);
     rx_rst_n = rx_rst_n & ~mask;
+    model.lanes_untrained(mask, cycle);
     writes_unsure(cycle - wlat - 12);
     step(length);
     rx_rst_n = '1;
@@ -1590,6 +1681,7 @@
         step(1);
       end
       for (int stop = 0; stop < LANES; stop++) rx_stopped[stop] = stopped[stop];
+      model.lanes_untrained(stopped, cycle);
       step(12);
       for (int stop = 0; stop < LANES; stop++) rx_stopped[stop] = 1'b0;
       step(20);
@@ -1647,6 +1739,7 @@
       queue_read(line);
       wait_queue(100);
       step(wlat + 12);
+      release_held();
     end
     checkpoint("CRC, data, DBI and missing bursts");
 
@@ -1657,6 +1750,7 @@
       wait_queue(100);
       step(wlat + 14);
       model.expect_alert(ALERT_EXTRA, 1'b1);
+      release_held();
     end
     checkpoint("misplaced bursts");
 
@@ -1664,7 +1758,7 @@
     for (int lane = 0; lane < LANES; lane++) begin
       step(4);
       schedule_extra(lane, cycle + 3);
-      model.expect_alert(ALERT_EXTRA, 1'b1);
+      model.stray_bursts(8'(1 << lane), cycle + 3 + HOLD_VISIBLE);
       step(6);
     end
     checkpoint("extra bursts");
@@ -2074,6 +2168,7 @@
         rx_rst_n[lane] = 1'b0;
         pattern_on[lane] = 1'b1;
         lane_trained[lane] = 1'b0;
+        model.lanes_untrained(8'(1 << lane), cycle);
       end
       // Lanes reset after their word left the FIFO may still land it
       model.set_status(index, group == 0 ? WRITE_DROPPED : WRITE_MAYBE);
@@ -2315,6 +2410,362 @@
   endfunction
 
   // ===========================================================================
+  // Lane hold runs
+  // ===========================================================================
+
+  // TRAIN.HELD must read exactly these lanes
+  task automatic expect_held(input logic [7:0] mask, input string label);
+    logic [31:0] value;
+    read_train(label, value);
+    if (value[23:16] != mask) fail($sformatf("%s: TRAIN.HELD reads %b, expected %b", label, value[23:16], mask));
+  endtask
+
+  function automatic void queue_faulty_write_at(input int line, input int lane, input int fault, input int argument,
+                                                input int pin);
+    queue_faulty_write(line, lane, fault, argument);
+    cmd_queue[cmd_queue.size() - 1].at_pin = pin;
+  endfunction
+
+  // Lines written and landed, so that a read of each has one answer
+  task automatic write_lines(input int first_line, input int count);
+    for (int line = first_line; line < first_line + count; line++) queue_write(line);
+    wait_queue(100);
+    step(wlat + 20);
+  endtask
+
+  task automatic read_back(input int first_line, input int count);
+    for (int line = first_line; line < first_line + count; line++) queue_read(line);
+    wait_queue(100);
+  endtask
+
+  // A write with a missing burst on each lane of the mask, then time for TRAIN to show the holds
+  task automatic hold_lanes(input logic [7:0] mask, input int first_line);
+    int line = 0;
+    line = first_line;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (mask[lane]) begin
+        queue_faulty_write(line, lane, FAULT_MISSING, 0);
+        line++;
+      end
+    end
+    wait_queue(50);
+    step(wlat + HOLD_VISIBLE);
+  endtask
+
+  // Ordinary traffic on lines 0 to 15, which must land
+  task automatic plain_traffic(input int cycles, input string label);
+    traffic_line_base = 0;
+    traffic_lines = 16;
+    write_percent = 40;
+    read_percent = 40;
+    fault_percent = 0;
+    traffic_on = 1'b1;
+    traffic(cycles);
+    checkpoint(label);
+  endtask
+
+  // The latency step alone, which the datasheet gives for a lane that reads
+  // LOCKED but not TRAINED
+  task automatic latency_step();
+    request_t request;
+    apb_write(CTRL_REG, 32'(wlat) | 32'h100);
+    step(random_range(8, 12));
+    request = make_request(OP_XWRITE, random_range(0, 15));
+    request.force_issue = 1'b1;
+    request.at_pin = cycle + 2;
+    cmd_queue.push_front(request);
+    wait_queue(20);
+    step(wlat + 40);
+    apb_write(CTRL_REG, 32'(wlat));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // hold_late
+  // ---------------------------------------------------------------------------
+
+  // A burst moved late onto the due cycle of the write two cycles after its
+  // own. Its own write reports MISSING first, and the lane must be held before
+  // the next report, so that the next write is dropped and not landed.
+  task automatic run_hold_late();
+    int lane = 0;
+    int pin = 0;
+    setup(8);
+
+    // One burst late, where the next write's own burst is absent
+    lane = (seed + 2) % LANES;
+    write_lines(1, 3);
+    pin = cycle + 3;
+    queue_faulty_write_at(1, lane, FAULT_SHIFT, 2, pin);
+    queue_faulty_write_at(2, lane, FAULT_MISSING, 0, pin + 2);
+    queue_write_at(3, pin + 4);
+    wait_queue(20);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << lane), "one burst late");
+    read_back(1, 3);
+    checkpoint("one burst late onto the next write");
+
+    // Every burst of one lane late by two cycles; the last one finds nothing due
+    lane = (seed + 5) % LANES;
+    write_lines(4, 4);
+    pin = cycle + 3;
+    for (int k = 0; k < 4; k++) queue_faulty_write_at(4 + k, lane, FAULT_SHIFT, 2, pin + 2 * k);
+    wait_queue(20);
+    model.stray_bursts(8'(1 << lane), pin + 6 + wlat + HOLD_VISIBLE);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << lane), "lane late");
+    read_back(4, 4);
+    checkpoint("every burst of a lane late");
+
+    plain_traffic(300, "traffic after retraining");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // hold_early
+  // ---------------------------------------------------------------------------
+
+  // Every burst of one lane two cycles early. The first finds nothing due and
+  // gives EXTRA, and the lane must be held before the next burst pairs with
+  // the first write.
+  task automatic run_hold_early();
+    int lane = 0;
+    int pin = 0;
+    setup(8);
+    lane = (seed + 3) % LANES;
+    write_lines(8, 4);
+    pin = cycle + 3;
+    for (int k = 0; k < 4; k++) queue_faulty_write_at(8 + k, lane, FAULT_SHIFT, -2, pin + 2 * k);
+    wait_queue(20);
+    model.expect_alert(ALERT_EXTRA, 1'b1);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << lane), "lane early");
+    read_back(8, 4);
+    checkpoint("every burst of a lane early");
+
+    plain_traffic(300, "traffic after retraining");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // hold_training
+  // ---------------------------------------------------------------------------
+
+  task automatic run_hold_training();
+    request_t request;
+    int       lane = 0;
+    int       training_pin = 0;
+    int       start = 0;
+
+    // Training with a second XWRITE two cycles after the training write
+    power_on();
+    fork
+      program_table(0, 8, 4, 20);
+      train('1, 1'b0, 0, 0, 2);
+    join
+    expect_held('0, "training with a second write");
+    checkpoint("training with a second write");
+    plain_traffic(300, "traffic after training");
+
+    // The settling window: a MISSING about 100 cycles after the last lane is
+    // trained holds no lane, one about 180 cycles after does. A write's MISSING
+    // comes as long after its pin cycle as the training write's pairing did.
+    write_lines(12, 4);
+    apb_write(TRAIN_REG, 32'h1);
+    model.lanes_untrained('1, cycle);
+    for (int l = 0; l < LANES; l++) begin
+      lane_trained[l] = 1'b0;
+      pattern_on[l] = 1'b1;
+    end
+    step(START_CYCLES);
+    start = cycle;
+    poll_train(0, '1, start + 140, start + 256, "slip search");
+    apb_write(CTRL_REG, 32'(wlat) | 32'h100);
+    step(1);
+    for (int l = 0; l < LANES; l++) pattern_on[l] = 1'b0;
+    training_pin = cycle + random_range(8, 12) + 2;
+    request = make_request(OP_XWRITE, 0);
+    request.force_issue = 1'b1;
+    request.at_pin = training_pin;
+    cmd_queue.push_back(request);
+    lane = seed % LANES;
+    queue_faulty_write_at(12, lane, FAULT_MISSING, 0, training_pin + 100);
+    queue_write_at(13, training_pin + 102);
+    queue_faulty_write_at(14, (lane + 4) % LANES, FAULT_MISSING, 0, training_pin + 180);
+    queue_write_at(15, training_pin + 182);
+    while (cycle < training_pin + wlat + 30) step(1);
+    for (int l = 0; l < LANES; l++) lane_trained[l] = 1'b1;
+    poll_train(1, '1, cycle, cycle + 40, "latency measure");
+    if (cycle > training_pin + 140) fail("bench: latency poll ended after the settling window");
+    while (cycle < training_pin + 140) step(1);
+    model.settle();
+    apb_write(CTRL_REG, 32'(wlat));
+    wait_queue(100);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << ((lane + 4) % LANES)), "settling window");
+    read_back(12, 4);
+    checkpoint("settling window");
+
+    // One lane's training after its rx reset, with a second write
+    lane = (seed + 1) % LANES;
+    rx_reset(8'(1 << lane), 16);
+    step(2);
+    train(8'(1 << lane), 1'b0, 0, 0, 2);
+    expect_held('0, "one lane trained with a second write");
+    plain_traffic(300, "traffic after one lane's training");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // hold_retrain
+  // ---------------------------------------------------------------------------
+
+  task automatic run_hold_retrain();
+    int lane = 0;
+    setup(8);
+    keep_held = 1'b1;
+
+    // The write after the missing burst has a CRC error on the held lane,
+    // which must count as a LANE report
+    lane = (seed + 4) % LANES;
+    write_lines(5, 2);
+    queue_faulty_write(5, lane, FAULT_MISSING, 0);
+    queue_faulty_write(6, lane, FAULT_CRC, 3);
+    wait_queue(20);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << lane), "missing burst");
+    read_back(5, 2);
+    checkpoint("lane held by a missing burst");
+
+    // The lane is still trained inside, so the latency step alone keeps it held
+    latency_step();
+    expect_held(8'(1 << lane), "latency step alone");
+    queue_write(6);
+    wait_queue(20);
+    step(wlat + 20);
+    read_back(6, 1);
+    checkpoint("latency step alone");
+
+    keep_held = 1'b0;
+    train('1, 1'b1);
+    expect_held('0, "TRAIN.START and both steps");
+    plain_traffic(300, "traffic after retraining");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // hold_events
+  // ---------------------------------------------------------------------------
+
+  task automatic run_hold_events();
+    request_t request;
+    int       lane = 0;
+    setup(8);
+    keep_held = 1'b1;
+    table_write(0, 8'd4);
+
+    // An XWRITE without credit is ignored, but its burst comes to every lane
+    fill_release(8);
+    queue_read(0);
+    wait_queue(20);
+    step(10);
+    for (int k = 0; k < WPQ_DEPTH; k++) queue_write(0);
+    wait_queue(400);
+    step(wlat + 20);
+    if (credits != 0) fail($sformatf("bench: %0d credits left with the queue held", credits));
+    request = make_request(OP_XWRITE, 2);
+    request.force_issue = 1'b1;
+    request.burst_anyway = 1'b1;
+    cmd_queue.push_back(request);
+    wait_queue(20);
+    step(wlat + HOLD_VISIBLE);
+    expect_held('1, "burst of an XWRITE without credit");
+    checkpoint("burst of an XWRITE without credit");
+    train('1, 1'b1);
+    expect_held('0, "TRAIN.START after the credit case");
+    plain_traffic(200, "traffic after the credit case");
+
+    // A frame bit error in word 0 makes that lane report MISSING
+    lane = (seed + 6) % LANES;
+    write_lines(9, 2);
+    queue_faulty_write(9, lane, FAULT_FRAME, random_range(0, 3));
+    queue_write(10);
+    wait_queue(20);
+    step(wlat + HOLD_VISIBLE);
+    expect_held(8'(1 << lane), "frame bit error");
+    read_back(9, 2);
+    checkpoint("frame bit error in word 0");
+    train('1, 1'b1);
+    expect_held('0, "TRAIN.START after the frame case");
+
+    // A CRC error is neither MISSING nor EXTRA, so it holds no lane
+    lane = (seed + 2) % LANES;
+    queue_faulty_write(9, lane, FAULT_CRC, random_range(0, 7));
+    queue_write(10);
+    wait_queue(20);
+    step(wlat + HOLD_VISIBLE);
+    expect_held('0, "CRC error");
+    read_back(9, 2);
+    checkpoint("CRC error");
+    plain_traffic(200, "traffic after the frame case");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // hold_resets
+  // ---------------------------------------------------------------------------
+
+  task automatic run_hold_resets();
+    logic [7:0] pair;
+    int         lane = 0;
+    setup(8);
+    keep_held = 1'b1;
+    pair = 8'(1 << (seed % LANES)) | 8'(1 << ((seed + 3) % LANES));
+
+    // Core reset releases every lane
+    hold_lanes(pair, 12);
+    expect_held(pair, "before core reset");
+    core_reset(48);
+    while (!first_credit_seen) step(1);
+    step(WPQ_DEPTH + 4);
+    expect_held('0, "after core reset");
+    train('1, 1'b0);
+    plain_traffic(200, "traffic after core reset");
+
+    // An rx reset releases its own lane only
+    hold_lanes(pair, 12);
+    expect_held(pair, "before the rx resets");
+    lane = seed % LANES;
+    rx_reset(8'(1 << lane), 16);
+    step(2);
+    expect_held(pair & ~8'(1 << lane), "after one rx reset");
+    train(8'(1 << lane), 1'b0);
+    expect_held(pair & ~8'(1 << lane), "one lane retrained");
+    queue_write(14);
+    wait_queue(20);
+    step(wlat + 20);
+    read_back(14, 1);
+    checkpoint("rx reset of one held lane");
+    lane = (seed + 3) % LANES;
+    rx_reset(8'(1 << lane), 16);
+    step(2);
+    train(8'(1 << lane), 1'b0);
+    expect_held('0, "after both rx resets");
+    plain_traffic(200, "traffic after both rx resets");
+
+    // An APB reset keeps the flags, as it keeps the registers
+    lane = (seed + 5) % LANES;
+    hold_lanes(8'(1 << lane), 15);
+    @(negedge apb_clk);
+    apb_rst_n = 1'b0;
+    repeat (5) @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+    expect_held(8'(1 << lane), "after APB reset");
+    queue_write(11);
+    wait_queue(20);
+    step(wlat + 20);
+    read_back(11, 1);
+    checkpoint("APB reset with a lane held");
+    train('1, 1'b1);
+    expect_held('0, "TRAIN.START after APB reset");
+    plain_traffic(200, "traffic after APB reset");
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -2352,22 +2803,42 @@
     last_xwrite_pin = -10;
     last_send_pin = -10;
     auto_send = 1'b1;
-    watchdog_cycles = 20000;
     model.power_on();
-    $display("run %s, seed %0d, period %0.3f ns", test_name, seed, core_period);
 
-    case (test_name)
-      "workload": run_workload();
-      "random":   run_random();
-      "training":    run_training();
-      "errors":      run_errors();
-      "powerfail":   run_powerfail();
-      "reset_alone": run_reset_alone();
-      "reset_min":   run_reset_min();
-      "apb_table":   run_apb_table();
-      "ordering":    run_ordering();
-      default:       fail($sformatf("unknown run %s", test_name));
-    endcase
+    // +test takes one name or several, separated by commas
+    test_names.delete();
+    begin
+      int first = 0;
+      for (int k = 0; k <= test_name.len(); k++) begin
+        if (k == test_name.len() || test_name[k] == ",") begin
+          test_names.push_back(test_name.substr(first, k - 1));
+          first = k + 1;
+        end
+      end
+    end
+    watchdog_cycles = 40000 * test_names.size();
+
+    foreach (test_names[k]) begin
+      $display("run %s, seed %0d, period %0.3f ns", test_names[k], seed, core_period);
+      case (test_names[k])
+        "workload":     run_workload();
+        "random":       run_random();
+        "training":     run_training();
+        "errors":       run_errors();
+        "powerfail":    run_powerfail();
+        "reset_alone":  run_reset_alone();
+        "reset_min":    run_reset_min();
+        "apb_table":    run_apb_table();
+        "ordering":     run_ordering();
+        "hold_late":    run_hold_late();
+        "hold_early":   run_hold_early();
+        "hold_training": run_hold_training();
+        "hold_retrain": run_hold_retrain();
+        "hold_events":  run_hold_events();
+        "hold_resets":  run_hold_resets();
+        default:        fail($sformatf("unknown run %s", test_names[k]));
+      endcase
+    end
     finish_run();
   end
 
