// ===========================================================================
// pmr_stage.sv : read staging, hazard lookup, forward or media read
// ===========================================================================

module pmr_stage
  import pmr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush,

  input  logic [TRACKER_DEPTH-1:0]            expired,
  output logic [TRACKER_DEPTH-1:0]            pick,
  input  logic [LINE_W-1:0]                   entry_line [TRACKER_DEPTH],
  input  logic [WPQ_DEPTH-1:0]                entry_mask [TRACKER_DEPTH],

  output logic                                act_valid,
  output logic [TRACKER_IDX_W-1:0]            act_index,
  output logic                                act_go,
  output logic [RR_IDX_W-1:0]                 act_rr,

  input  logic                                rr_return_valid,
  input  logic [RR_IDX_W-1:0]                 rr_return_entry,

  input  logic [WPQ_DEPTH-1:0]                tag_valid,
  input  logic [WPQ_DEPTH-1:0]                tag_dropped,
  input  logic [WPQ_DEPTH-1:0]                tag_landed,
  input  logic [LINE_W-1:0]                   tag_line [WPQ_DEPTH],
  input  logic [WPQ_DEPTH-1:0][WPQ_DEPTH-1:0] tag_older,
  input  logic [WPQ_DEPTH-1:0]                tag_freed,

  input  logic [1:0]                          bus_busy,
  input  logic [2:0]                          drain_busy,
  input  logic [1:0]                          drain_bank [3],

  output logic                                md_valid,
  output logic                                md_late,
  output logic [1:0]                          md_bank,
  output logic [6:0]                          md_word,
  output logic [RR_IDX_W-1:0]                 md_rr,
  output logic [TRACKER_IDX_W-1:0]            md_index,

  output logic                                claim_valid,
  output logic [1:0]                          claim_bank,

  output logic                                fw_valid,
  output logic [WPQ_IDX_W-1:0]                fw_src,
  output logic [RR_IDX_W-1:0]                 fw_dst,
  output logic                                fw_land_valid,
  output logic [TRACKER_IDX_W-1:0]            fw_land_index
);

  // -------------------------------------------------------------------------
  // RR entry free list
  // -------------------------------------------------------------------------

  logic [RR_DEPTH-1:0] rr_free;
  logic [RR_IDX_W-1:0] rr_next;

  always_comb begin
    rr_next = '0;
    for (int r = RR_DEPTH - 1; r >= 0; r--) begin
      if (rr_free[r]) begin
        rr_next = RR_IDX_W'(r);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pick: round robin over expired reads, one a cycle
  // -------------------------------------------------------------------------

  logic                     stall;
  logic                     bank_retry;
  logic [TRACKER_IDX_W-1:0] last_pick;
  logic [TRACKER_DEPTH-1:0] upper;
  logic [TRACKER_DEPTH-1:0] upper_first;
  logic [TRACKER_DEPTH-1:0] lower_first;
  logic [TRACKER_DEPTH-1:0] pick_vec;
  logic                     pick_valid;
  logic [TRACKER_IDX_W-1:0] pick_index;

  always_comb begin
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      upper[t] = expired[t] && (TRACKER_IDX_W'(t) > last_pick);
    end
  end

  always_comb begin
    upper_first = '0;
    lower_first = '0;
    for (int t = TRACKER_DEPTH - 1; t >= 0; t--) begin
      if (upper[t]) begin
        upper_first    = '0;
        upper_first[t] = 1'b1;
      end
      if (expired[t]) begin
        lower_first    = '0;
        lower_first[t] = 1'b1;
      end
    end
  end

  assign pick_valid = (|expired) && (|rr_free) && !flush && !stall;
  assign pick_vec   = (|upper) ? upper_first : lower_first;
  assign pick       = pick_valid ? pick_vec : '0;

  always_comb begin
    pick_index = '0;
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      if (pick_vec[t]) begin
        pick_index = pick_index | TRACKER_IDX_W'(t);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pipeline: pick, fetch, lookup, action
  // -------------------------------------------------------------------------

  logic                     pick_q;
  logic [TRACKER_IDX_W-1:0] pick_index_q;
  logic [RR_IDX_W-1:0]      pick_rr_q;

  logic                     fetch_q;
  logic [TRACKER_IDX_W-1:0] fetch_index_q;
  logic [RR_IDX_W-1:0]      fetch_rr_q;
  logic [LINE_W-1:0]        fetch_line_q;
  logic [WPQ_DEPTH-1:0]     fetch_mask_q;

  logic                     look_q;
  logic [TRACKER_IDX_W-1:0] look_index_q;
  logic [RR_IDX_W-1:0]      look_rr_q;
  logic [LINE_W-1:0]        look_line_q;
  logic                     look_hit_q;
  logic                     look_landed;
  logic [WPQ_DEPTH-1:0]     look_newest_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q  <= 1'b0;
      fetch_q <= 1'b0;
      look_q  <= 1'b0;
    end else if (!stall) begin
      pick_q  <= pick_valid;
      fetch_q <= pick_q;
      look_q  <= fetch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      pick_index_q  <= pick_index;
      pick_rr_q     <= rr_next;
      fetch_index_q <= pick_index_q;
      fetch_rr_q    <= pick_rr_q;
      fetch_line_q  <= entry_line[pick_index_q];
      look_index_q  <= fetch_index_q;
      look_rr_q     <= fetch_rr_q;
      look_line_q   <= fetch_line_q;
    end
  end

  // A held mask still loses the entries freed meanwhile, since a freed entry
  // may be taken by a younger write
  always_ff @(posedge clk) begin
    if (stall) begin
      fetch_mask_q <= fetch_mask_q & ~tag_freed;
    end else begin
      fetch_mask_q <= entry_mask[pick_index_q] & ~tag_freed;
    end
  end

  // -------------------------------------------------------------------------
  // Hazard lookup: newest valid, not dropped entry of the line in the mask
  // -------------------------------------------------------------------------

  logic [WPQ_DEPTH-1:0] match;
  logic [WPQ_DEPTH-1:0] newest;

  always_comb begin
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      match[e] = tag_valid[e] && !tag_dropped[e] && fetch_mask_q[e]
              && (tag_line[e] == fetch_line_q);
    end
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      newest[e] = match[e] && !(|(match & tag_older[e]));
    end
  end

  // A read waits in the act stage only when it matched nothing, so holding
  // its result is the same as clearing it
  always_ff @(posedge clk) begin
    look_hit_q    <= (|match) && !stall;
    look_newest_q <= stall ? '0 : newest;
  end

  // A landed entry cannot be dropped, so landing is read one edge later
  assign look_landed = |(look_newest_q & tag_landed);

  // -------------------------------------------------------------------------
  // Action: forward copy, media read or retry
  // -------------------------------------------------------------------------

  logic [WPQ_IDX_W-1:0] newest_index;
  logic [1:0]           look_bank;
  logic                 early_free;
  logic                 late_free;
  logic                 do_forward;
  logic                 do_media;

  always_comb begin
    newest_index = '0;
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      if (look_newest_q[e]) begin
        newest_index = newest_index | WPQ_IDX_W'(e);
      end
    end
  end

  // Media read slots: beats at r+2 and r+3, or at r+3 and r+4, where r is
  // the action edge. Drains hold their bank cycles from selection.
  logic early_bank;
  logic early_bus;
  logic late_bank;
  logic late_bus;

  assign look_bank  = look_line_q[1:0];
  assign early_bank = !(drain_busy[0] && (drain_bank[0] == look_bank))
                   && !(drain_busy[1] && (drain_bank[1] == look_bank));
  assign early_bus  = !bus_busy[0] && !bus_busy[1];
  assign late_bank  = !(drain_busy[1] && (drain_bank[1] == look_bank))
                   && !(drain_busy[2] && (drain_bank[2] == look_bank));
  assign late_bus   = !bus_busy[1];
  assign early_free = early_bank && early_bus;
  assign late_free  = late_bank && late_bus;

  // A media read that finds its bank free but the read bus taken waits in
  // the act stage, because the bus frees within three cycles; going back to
  // the expired state would let later reads overtake it. A read whose bank
  // is held by drains goes back instead.
  assign stall = look_q && !flush && !look_hit_q && !early_free && !late_free
              && (early_bank || late_bank);

  assign do_forward = look_q && !flush && look_hit_q && look_landed;
  assign do_media   = look_q && !flush && !look_hit_q && (early_free || late_free);

  assign bank_retry = look_q && !flush && !look_hit_q && !stall && !do_media;

  assign act_valid = look_q && !stall;
  assign act_index = look_index_q;
  assign act_go    = do_forward || do_media;
  assign act_rr    = look_rr_q;

  // A read sent back for want of bank cycles is the next one picked, so
  // that reads picked after it cannot keep overtaking it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= '0;
    end else if (bank_retry) begin
      last_pick <= look_index_q - 1'b1;
    end else if (pick_valid) begin
      last_pick <= pick_index;
    end
  end

  // Bank claim: after a read is sent back for its bank, drains leave that
  // bank alone until the read acts again, so its next try finds the cycles
  logic [TRACKER_IDX_W-1:0] claim_index;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      claim_valid <= 1'b0;
    end else if (bank_retry) begin
      claim_valid <= 1'b1;
    end else if (act_valid && (act_index == claim_index)) begin
      claim_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_retry) begin
      claim_index <= look_index_q;
      claim_bank  <= look_bank;
    end
  end

  assign md_valid = do_media;
  assign md_late  = !early_free;
  assign md_bank  = look_bank;
  assign md_word  = look_line_q[8:2];
  assign md_rr    = look_rr_q;
  assign md_index = look_index_q;

  // -------------------------------------------------------------------------
  // Forward copy register and its landing, three edges later
  // -------------------------------------------------------------------------

  logic                     fw_land1_q;
  logic [TRACKER_IDX_W-1:0] fw_land1_index_q;
  logic [TRACKER_IDX_W-1:0] fw_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_valid      <= 1'b0;
      fw_land1_q    <= 1'b0;
      fw_land_valid <= 1'b0;
    end else begin
      fw_valid      <= do_forward;
      fw_land1_q    <= fw_valid;
      fw_land_valid <= fw_land1_q;
    end
  end

  always_ff @(posedge clk) begin
    fw_src           <= newest_index;
    fw_dst           <= look_rr_q;
    fw_index_q       <= look_index_q;
    fw_land1_index_q <= fw_index_q;
    fw_land_index    <= fw_land1_index_q;
  end

  // -------------------------------------------------------------------------
  // RR free list update
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_free <= '1;
    end else begin
      for (int r = 0; r < RR_DEPTH; r++) begin
        if (pick_valid && (rr_next == RR_IDX_W'(r))) begin
          rr_free[r] <= 1'b0;
        end else if (act_valid && !act_go && (look_rr_q == RR_IDX_W'(r))) begin
          rr_free[r] <= 1'b1;
        end else if (rr_return_valid && (rr_return_entry == RR_IDX_W'(r))) begin
          rr_free[r] <= 1'b1;
        end
      end
    end
  end

endmodule
