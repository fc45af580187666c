// ===========================================================================
// pmr_wpq_tags.sv : WPQ line tags, age order and lane status
// ===========================================================================

module pmr_wpq_tags
  import pmr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                flush,

  input  logic                                alloc,
  input  logic [LINE_W-1:0]                   alloc_line,
  input  logic                                all_trained,
  input  logic [TRACKER_DEPTH-1:0]            alloc_hold,
  output logic                                free_any,
  output logic [4:0]                          valid_count,

  output logic                                push_valid,
  output logic [WPQ_IDX_W-1:0]                push_entry,

  input  logic [LANES-1:0]                    rpt_valid,
  input  logic [WPQ_IDX_W-1:0]                rpt_entry [LANES],
  input  logic [LANES-1:0]                    rpt_ok,
  input  logic [LANES-1:0]                    rpt_crc,
  input  logic [LANES-1:0]                    rpt_lane,

  input  logic [TRACKER_DEPTH-1:0]            hold_clear,

  input  logic [WPQ_DEPTH-1:0]                select,
  input  logic                                drained_valid,
  input  logic [WPQ_IDX_W-1:0]                drained_entry,

  output logic [WPQ_DEPTH-1:0]                valid,
  output logic [WPQ_DEPTH-1:0]                dropped,
  output logic [WPQ_DEPTH-1:0]                landed,
  output logic [WPQ_DEPTH-1:0]                held,
  output logic [WPQ_DEPTH-1:0]                selected,
  output logic [WPQ_DEPTH-1:0]                drained,
  output logic [LINE_W-1:0]                   line [WPQ_DEPTH],
  output logic [WPQ_DEPTH-1:0][WPQ_DEPTH-1:0] older,
  output logic [WPQ_DEPTH-1:0]                freed,

  output logic                                credit_free,
  output logic                                drop_alert,
  output logic [2:0]                          alert_set
);

  localparam int PAIRS = WPQ_DEPTH * (WPQ_DEPTH - 1) / 2;

  // Upper-triangle position of pair (i, j), i < j
  function automatic int pair(input int i, input int j);
    return i * WPQ_DEPTH - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  logic [WPQ_DEPTH-1:0]     valid_q;
  logic [WPQ_DEPTH-1:0]     dropped_q;
  logic [WPQ_DEPTH-1:0]     selected_q;
  logic [WPQ_DEPTH-1:0]     drained_q;
  logic [WPQ_DEPTH-1:0]     owed_q;
  logic [LANES-1:0]         landed_q   [WPQ_DEPTH];
  logic [LANES-1:0]         reported_q [WPQ_DEPTH];
  logic [TRACKER_DEPTH-1:0] hold_q     [WPQ_DEPTH];
  logic [LINE_W-1:0]        line_q     [WPQ_DEPTH];
  logic [PAIRS-1:0]         age_q;
  logic [WPQ_DEPTH-1:0]     alloc_late_q;
  logic [TRACKER_DEPTH-1:0] hold_late_q;

  // -------------------------------------------------------------------------
  // Allocation
  // -------------------------------------------------------------------------

  logic [WPQ_DEPTH-1:0] alloc_vec;
  logic [WPQ_IDX_W-1:0] alloc_index;
  logic [WPQ_DEPTH-1:0] next_free;
  logic [WPQ_DEPTH-1:0] next_free_q;
  logic [WPQ_IDX_W-1:0] next_index;
  logic [WPQ_IDX_W-1:0] next_index_q;

  // The next free entry is chosen one edge ahead, without the entry taken at
  // that edge; an entry freed at that edge waits one more cycle
  logic [WPQ_DEPTH-1:0] keep_free;
  logic [WPQ_DEPTH-1:0] skip_free;
  logic [WPQ_IDX_W-1:0] keep_index;
  logic [WPQ_IDX_W-1:0] skip_index;

  always_comb begin
    keep_free  = '0;
    keep_index = '0;
    skip_free  = '0;
    skip_index = '0;
    for (int e = WPQ_DEPTH - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        keep_free    = '0;
        keep_free[e] = 1'b1;
        keep_index   = WPQ_IDX_W'(e);
      end
      if (!valid_q[e] && !next_free_q[e]) begin
        skip_free    = '0;
        skip_free[e] = 1'b1;
        skip_index   = WPQ_IDX_W'(e);
      end
    end
  end

  assign next_free  = alloc ? skip_free : keep_free;
  assign next_index = alloc ? skip_index : keep_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_free_q <= '0;
    end else begin
      next_free_q <= next_free;
    end
  end

  always_ff @(posedge clk) begin
    next_index_q <= next_index;
  end

  assign alloc_vec   = alloc ? next_free_q : '0;
  assign alloc_index = next_index_q;

  assign free_any = |next_free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    push_entry <= alloc_index;
  end

  // -------------------------------------------------------------------------
  // Lane reports
  // -------------------------------------------------------------------------

  logic [LANES-1:0] report_hit [WPQ_DEPTH];
  logic [WPQ_DEPTH-1:0] report_bad;
  logic [WPQ_DEPTH-1:0] new_drop;
  logic [WPQ_DEPTH-1:0] flush_drop;
  logic [WPQ_DEPTH-1:0] landed_all;

  always_comb begin
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      for (int l = 0; l < LANES; l++) begin
        report_hit[e][l] = rpt_valid[l] && (rpt_entry[l] == WPQ_IDX_W'(e));
      end
      report_bad[e]  = |(report_hit[e] & ~rpt_ok);
      landed_all[e]  = &landed_q[e];
      new_drop[e]    = valid_q[e] && !dropped_q[e] && report_bad[e];
      flush_drop[e]  = flush && valid_q[e] && !dropped_q[e] && !landed_all[e];
    end
  end

  // ALERT takes the cause of every bad report, also for an entry that an
  // earlier report dropped, so that its bits do not depend on which lane
  // reports first. A report always names a valid entry.
  logic [2:0] reason;

  always_comb begin
    reason = '0;
    for (int l = 0; l < LANES; l++) begin
      if (rpt_valid[l] && !rpt_ok[l] && !flush) begin
        if (rpt_crc[l]) begin
          reason[0] = 1'b1;
        end else if (rpt_lane[l]) begin
          reason[2] = 1'b1;
        end else begin
          reason[1] = 1'b1;
        end
      end
    end
    if (alloc && !all_trained) begin
      reason[2] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_set <= '0;
    end else begin
      alert_set <= reason;
    end
  end

  // -------------------------------------------------------------------------
  // Freeing: every lane reported, and drained or dropped
  // -------------------------------------------------------------------------

  logic [WPQ_DEPTH-1:0] free_ready;

  always_comb begin
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      free_ready[e] = valid_q[e] && (&reported_q[e]) && (drained_q[e] || dropped_q[e]);
    end
  end

  // One entry a cycle, picked one edge ahead of the free itself, so that one
  // credit pulse covers it and the free reaches the order masks from a register
  logic [WPQ_DEPTH-1:0] free_pick;

  always_comb begin
    free_pick = '0;
    for (int e = WPQ_DEPTH - 1; e >= 0; e--) begin
      if (free_ready[e] && !freed[e]) begin
        free_pick    = '0;
        free_pick[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= '0;
    end else begin
      freed <= free_pick;
    end
  end

  assign credit_free = |freed;

  // -------------------------------------------------------------------------
  // Entry state
  // -------------------------------------------------------------------------

  logic [WPQ_DEPTH-1:0] drained_vec;

  always_comb begin
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      drained_vec[e] = drained_valid && (drained_entry == WPQ_IDX_W'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= '0;
      dropped_q  <= '0;
      selected_q <= '0;
      drained_q  <= '0;
    end else begin
      for (int e = 0; e < WPQ_DEPTH; e++) begin
        if (alloc_vec[e]) begin
          valid_q[e]    <= 1'b1;
          dropped_q[e]  <= !all_trained;
          selected_q[e] <= 1'b0;
          drained_q[e]  <= 1'b0;
        end else begin
          if (freed[e]) begin
            valid_q[e] <= 1'b0;
          end
          if (new_drop[e] || flush_drop[e]) begin
            dropped_q[e] <= 1'b1;
          end
          if (select[e]) begin
            selected_q[e] <= 1'b1;
          end
          if (drained_vec[e]) begin
            drained_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Lane status, read holds and tag, each entry on its own gated clock
  logic [WPQ_DEPTH-1:0] entry_enable;

  always_comb begin
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      entry_enable[e] = !rst_n
                     || alloc_vec[e]
                     || alloc_late_q[e]
                     || (|report_hit[e])
                     || (|(hold_q[e] & hold_clear));
    end
  end

  for (genvar e = 0; e < WPQ_DEPTH; e++) begin : g_entry

    logic                     entry_clk;
    logic [LANES-1:0]         entry_landed;
    logic [LANES-1:0]         entry_reported;
    logic [TRACKER_DEPTH-1:0] entry_hold;
    logic [LINE_W-1:0]        entry_line;

    pmr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n || alloc_vec[e]) begin
        entry_landed   <= '0;
        entry_reported <= '0;
        entry_hold     <= '0;
      end else begin
        entry_reported <= entry_reported | report_hit[e];
        if (!dropped_q[e]) begin
          entry_landed <= entry_landed | (report_hit[e] & rpt_ok);
        end
        if (alloc_late_q[e]) begin
          entry_hold <= hold_late_q & ~hold_clear;
        end else begin
          entry_hold <= entry_hold & ~hold_clear;
        end
      end
    end

    always_ff @(posedge entry_clk) begin
      if (alloc_vec[e]) begin
        entry_line <= alloc_line;
      end
    end

    assign landed_q[e]   = entry_landed;
    assign reported_q[e] = entry_reported;
    assign hold_q[e]     = entry_hold;
    assign line_q[e]     = entry_line;

  end

  // -------------------------------------------------------------------------
  // Age triangle, rewritten for the new entry's row and column
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int i = 0; i < WPQ_DEPTH; i++) begin
      for (int j = i + 1; j < WPQ_DEPTH; j++) begin
        if (alloc_vec[j]) begin
          age_q[pair(i, j)] <= 1'b1;
        end else if (alloc_vec[i]) begin
          age_q[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // The read holds of a new entry are written one edge late. Only the
  // entry's own drain reads them, and it cannot have landed by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_late_q <= '0;
    end else begin
      alloc_late_q <= alloc_vec;
    end
  end

  always_ff @(posedge clk) begin
    hold_late_q <= alloc_hold & ~hold_clear;
  end

  // older[i][j]: entry i was allocated before entry j
  always_comb begin
    for (int i = 0; i < WPQ_DEPTH; i++) begin
      for (int j = 0; j < WPQ_DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = age_q[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = !age_q[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Alerts owed for dropped writes, one pulse a cycle
  // -------------------------------------------------------------------------

  logic [WPQ_DEPTH-1:0] owed_pick;

  always_comb begin
    owed_pick = '0;
    for (int e = WPQ_DEPTH - 1; e >= 0; e--) begin
      if (owed_q[e]) begin
        owed_pick    = '0;
        owed_pick[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q     <= '0;
      drop_alert <= 1'b0;
    end else begin
      for (int e = 0; e < WPQ_DEPTH; e++) begin
        if (alloc_vec[e]) begin
          owed_q[e] <= !all_trained || (owed_q[e] && !owed_pick[e]);
        end else if (new_drop[e]) begin
          owed_q[e] <= 1'b1;
        end else if (owed_pick[e]) begin
          owed_q[e] <= 1'b0;
        end
      end
      drop_alert <= |owed_q;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      landed[e] = landed_all[e];
      line[e]   = line_q[e];
    end
  end

  // A hold only clears while the entry waits, or is set before its burst
  // can land, so the drain may see it one edge late
  always_ff @(posedge clk) begin
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      held[e] <= |hold_q[e];
    end
  end

  assign valid    = valid_q;
  assign dropped  = dropped_q;
  assign selected = selected_q;
  assign drained  = drained_q;

  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 5'(alloc) - 5'(credit_free);
    end
  end

  assign valid_count = count;

endmodule
