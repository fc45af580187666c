// ===========================================================================
// pmr_lane_wpq.sv : write queue slice, burst pairing and training status
// ===========================================================================

module pmr_lane_wpq
  import pmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_rst_n,
  input  logic                 scan_en,

  input  logic                 rx_valid,
  input  logic                 rx_first,
  input  logic                 rx_crc_ok,
  input  logic [31:0]          rx_data,
  input  logic                 rx_lost,
  input  logic                 rx_locked,
  input  logic [1:0]           rx_slip,
  output logic                 restart_toggle,

  input  logic                 wr_push,
  input  logic [WPQ_IDX_W-1:0] wr_entry,
  input  logic [WLAT_W-1:0]    wr_wlat,
  output logic                 wr_rpt_valid,
  output logic [WPQ_IDX_W-1:0] wr_rpt_entry,
  output logic                 wr_rpt_ok,
  output logic                 wr_rpt_crc,
  output logic                 wr_rpt_lane,
  output logic                 wr_extra,

  input  logic                 dr_valid,
  input  logic [WPQ_IDX_W-1:0] dr_entry,
  input  logic                 dr_beat,
  output logic [31:0]          dr_data,

  input  logic                 fw_valid,
  input  logic [WPQ_IDX_W-1:0] fw_src,
  input  logic [RR_IDX_W-1:0]  fw_dst,
  output logic                 copy_valid,
  output logic [RR_IDX_W-1:0]  copy_entry,
  output logic [63:0]          copy_data,

  input  logic                 tr_start,
  input  logic                 tr_measure,
  output logic                 tr_locked,
  output logic                 tr_trained,
  output logic [1:0]           tr_slip,
  output logic [5:0]           tr_delay
);

  localparam int QUEUE_DEPTH = WPQ_DEPTH;
  localparam int COUNT_W     = WPQ_IDX_W + 1;

  // -------------------------------------------------------------------------
  // Lane input register
  // -------------------------------------------------------------------------

  logic                 push_q;
  logic [WPQ_IDX_W-1:0] push_entry_q;
  logic [WLAT_W-1:0]    wlat_q;
  logic                 drain_q;
  logic [WPQ_IDX_W-1:0] drain_entry_q;
  logic                 drain_beat_q;
  logic [WPQ_IDX_W-1:0] copy_src_q;
  logic                 start_q;
  logic                 measure_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q     <= 1'b0;
      drain_q    <= 1'b0;
      copy_valid <= 1'b0;
      start_q    <= 1'b0;
      measure_q  <= 1'b0;
    end else begin
      push_q     <= wr_push;
      drain_q    <= dr_valid;
      copy_valid <= fw_valid;
      start_q    <= tr_start;
      measure_q  <= tr_measure;
    end
  end

  always_ff @(posedge clk) begin
    push_entry_q  <= wr_entry;
    wlat_q        <= wr_wlat;
    drain_entry_q <= dr_entry;
    drain_beat_q  <= dr_beat;
    copy_src_q    <= fw_src;
    copy_entry    <= fw_dst;
  end

  // -------------------------------------------------------------------------
  // Training status
  // -------------------------------------------------------------------------

  logic locked_sync;
  logic lock_shown;
  logic restart_wait;
  logic measure_pair;
  logic [6:0] measure_count;
  logic [5:0] measure_delay;

  pmr_sync u_locked_sync (
    .clk      (clk),
    .rst_n    (link_rst_n),
    .async_in (rx_locked),
    .sync_out (locked_sync)
  );

  // The lock is hidden from start_q until the synchronized lock has fallen,
  // because until then it still shows the old slip search, and a word 0 in
  // those cycles would end a measurement and train the lane
  assign lock_shown = locked_sync & ~start_q & ~restart_wait;

  // The rx slip is held from before lock until the next restart, so it is
  // taken once, as the shown lock rises, and shown with it
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      tr_locked      <= 1'b0;
      tr_slip        <= 2'd0;
      restart_toggle <= 1'b0;
      restart_wait   <= 1'b0;
    end else begin
      tr_locked <= lock_shown;
      if (lock_shown && !tr_locked) begin
        tr_slip <= rx_slip;
      end
      if (start_q) begin
        restart_toggle <= ~restart_toggle;
        restart_wait   <= 1'b1;
      end else if (!locked_sync) begin
        restart_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n || start_q) begin
      tr_delay <= 6'd0;
    end else if (measure_pair) begin
      tr_delay <= measure_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n || start_q || rx_lost) begin
      tr_trained <= 1'b0;
    end else if (measure_pair) begin
      tr_trained <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Push queue
  // -------------------------------------------------------------------------

  logic [7:0]           now;
  logic [WPQ_IDX_W-1:0] queue_entry [QUEUE_DEPTH];
  logic [7:0]           queue_due   [QUEUE_DEPTH];
  logic [WPQ_IDX_W-1:0] queue_follow;
  logic [WPQ_IDX_W-1:0] queue_tail;
  logic [COUNT_W-1:0]   queue_count;
  logic                 head_measure;
  logic                 head_valid;
  logic                 head_fire;
  logic                 head_paired;
  logic                 measure_start;
  logic [7:0]           push_due;

  function automatic logic [WPQ_IDX_W-1:0] next_slot(input logic [WPQ_IDX_W-1:0] slot);
    return (slot == WPQ_IDX_W'(QUEUE_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  assign head_valid    = queue_count != '0;
  assign push_due      = now + {2'b00, wlat_q} + {2'b00, tr_delay};
  assign measure_start = push_q & measure_q & tr_locked & ~tr_trained & ~head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 8'd0;
    end else begin
      now <= now + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_q) begin
      queue_entry[queue_tail] <= push_entry_q;
      queue_due[queue_tail]   <= push_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_follow <= WPQ_IDX_W'(1);
      queue_tail   <= '0;
      queue_count  <= '0;
      head_measure <= 1'b0;
    end else begin
      if (push_q) begin
        queue_tail <= next_slot(queue_tail);
      end
      if (head_fire) begin
        queue_follow <= next_slot(queue_follow);
      end
      queue_count <= queue_count + COUNT_W'(push_q) - COUNT_W'(head_fire);
      if (measure_start) begin
        head_measure <= 1'b1;
      end else if (head_fire) begin
        head_measure <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Head register
  // -------------------------------------------------------------------------

  // The head keeps its entry and its distance from the due cycle (now - due)
  // in registers, so that the due check does not wait for the queue read. A
  // push into the slot that becomes the head bypasses the queue.
  logic [WPQ_IDX_W-1:0] head_entry;
  logic [7:0]           head_offset;
  logic [WPQ_IDX_W-1:0] follow_entry;
  logic [7:0]           follow_due;
  logic [7:0]           follow_offset;
  logic [7:0]           push_offset;

  always_comb begin
    follow_entry = '0;
    follow_due   = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (queue_follow == WPQ_IDX_W'(slot)) begin
        follow_entry = follow_entry | queue_entry[slot];
        follow_due   = follow_due | queue_due[slot];
      end
    end
  end

  assign follow_offset = now + 8'd1 - follow_due;
  assign push_offset   = 8'd1 - {2'b00, wlat_q} - {2'b00, tr_delay};

  always_ff @(posedge clk) begin
    if (head_fire && push_q && queue_tail == queue_follow) begin
      head_entry  <= push_entry_q;
      head_offset <= push_offset;
    end else if (head_fire) begin
      head_entry  <= follow_entry;
      head_offset <= follow_offset;
    end else if (push_q && !head_valid) begin
      head_entry  <= push_entry_q;
      head_offset <= push_offset;
    end else begin
      head_offset <= head_offset + 8'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Due check and pairing
  // -------------------------------------------------------------------------

  logic       head_on_time;
  logic       head_reached;
  logic       rx_word0;
  logic       measure_arrival;
  logic       measure_expired;

  assign head_on_time = head_offset == 8'd0;
  assign head_reached = ~head_offset[7];
  assign rx_word0     = rx_valid & rx_first;

  // A measured push counts its delay beyond WL from -WL on, takes the first
  // word 0 that follows at least 8 words without a word 0 (the host's idle
  // before the training write) once the count is not negative, and gives up
  // at 63. A pattern burst still on its way through a slow lane follows no
  // idle, so it is not taken. A FIFO loss ends it unpaired, because words
  // after the loss may come late.
  logic [3:0] idle_words;

  always_ff @(posedge clk) begin
    if (!link_rst_n || rx_word0) begin
      idle_words <= 4'd0;
    end else if (rx_valid && !idle_words[3]) begin
      idle_words <= idle_words + 4'd1;
    end
  end

  assign measure_delay   = measure_count[5:0];
  assign measure_arrival = rx_word0 & idle_words[3] & ~measure_count[6];
  assign measure_expired = measure_count == 7'd63;

  always_comb begin
    if (head_measure) begin
      head_fire   = measure_arrival | measure_expired | ~tr_locked | rx_lost;
      head_paired = measure_arrival & tr_locked;
    end else begin
      head_fire   = head_valid & head_reached;
      head_paired = head_valid & head_on_time & tr_trained & rx_word0;
    end
  end

  assign measure_pair = head_measure & head_paired;

  always_ff @(posedge clk) begin
    if (measure_start) begin
      measure_count <= 7'd1 - {1'b0, wlat_q};
    end else begin
      measure_count <= measure_count + 7'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Reports
  // -------------------------------------------------------------------------

  logic                 pair_valid;
  logic [WPQ_IDX_W-1:0] pair_entry;
  logic                 pair_landing;
  logic                 pair_untrained;
  logic [31:0]          first_word;
  logic                 burst_good;

  assign burst_good = rx_valid & rx_crc_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid     <= 1'b0;
      pair_landing   <= 1'b0;
      pair_untrained <= 1'b0;
      wr_rpt_valid   <= 1'b0;
      wr_rpt_ok      <= 1'b0;
      wr_rpt_crc     <= 1'b0;
      wr_rpt_lane    <= 1'b0;
      wr_extra       <= 1'b0;
    end else begin
      pair_valid     <= head_fire;
      pair_landing   <= head_paired;
      pair_untrained <= head_fire & (head_measure ? ~head_paired : ~tr_trained);
      wr_rpt_valid   <= pair_valid;
      wr_rpt_ok      <= pair_landing & burst_good & tr_trained;
      wr_rpt_crc     <= pair_landing & ~burst_good & tr_trained;
      wr_rpt_lane    <= pair_untrained | (pair_valid & ~tr_trained);
      wr_extra       <= rx_word0 & tr_trained & ~head_paired;
    end
  end

  always_ff @(posedge clk) begin
    pair_entry   <= head_entry;
    wr_rpt_entry <= pair_entry;
    if (head_paired) begin
      first_word <= rx_data;
    end
  end

  // -------------------------------------------------------------------------
  // Entry storage
  // -------------------------------------------------------------------------

  logic [63:0]          entry_data  [WPQ_DEPTH];
  logic [WPQ_DEPTH-1:0] entry_write;
  logic [WPQ_DEPTH-1:0] entry_clk;
  logic [63:0]          write_line;

  assign write_line = {rx_data, first_word};

  for (genvar entry = 0; entry < WPQ_DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = pair_landing & (pair_entry == WPQ_IDX_W'(entry));

    pmr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [63:0] line;

    always_ff @(posedge entry_clk[entry]) begin
      line <= write_line;
    end

    assign entry_data[entry] = line;
  end

  // -------------------------------------------------------------------------
  // Drain and forward reads
  // -------------------------------------------------------------------------

  logic [63:0] drain_line;
  logic [63:0] copy_line;

  always_comb begin
    drain_line = '0;
    copy_line  = '0;
    for (int entry = 0; entry < WPQ_DEPTH; entry++) begin
      if (drain_entry_q == WPQ_IDX_W'(entry)) begin
        drain_line = drain_line | entry_data[entry];
      end
      if (copy_src_q == WPQ_IDX_W'(entry)) begin
        copy_line = copy_line | entry_data[entry];
      end
    end
  end

  assign copy_data = copy_line;

  always_ff @(posedge clk) begin
    if (drain_q) begin
      dr_data <= drain_beat_q ? drain_line[63:32] : drain_line[31:0];
    end
  end

endmodule
