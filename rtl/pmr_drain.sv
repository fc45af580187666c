// ===========================================================================
// pmr_drain.sv : drain scheduler, drain pipeline and power-fail flush
// ===========================================================================

module pmr_drain
  import pmr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush,

  input  logic [WPQ_DEPTH-1:0]                tag_valid,
  input  logic [WPQ_DEPTH-1:0]                tag_dropped,
  input  logic [WPQ_DEPTH-1:0]                tag_landed,
  input  logic [WPQ_DEPTH-1:0]                tag_held,
  input  logic [WPQ_DEPTH-1:0]                tag_selected,
  input  logic [WPQ_DEPTH-1:0]                tag_drained,
  input  logic [LINE_W-1:0]                   tag_line [WPQ_DEPTH],
  input  logic [WPQ_DEPTH-1:0][WPQ_DEPTH-1:0] tag_older,

  input  logic                                claim_valid,
  input  logic [1:0]                          claim_bank,

  output logic [WPQ_DEPTH-1:0]                select,

  output logic                                dr_valid,
  output logic [WPQ_IDX_W-1:0]                dr_entry,
  output logic                                dr_beat,

  output logic [2:0]                          drain_busy,
  output logic [1:0]                          drain_bank [3],

  output logic                                write_valid,
  output logic [1:0]                          write_bank,
  output logic [7:0]                          write_addr,

  output logic                                drained_valid,
  output logic [WPQ_IDX_W-1:0]                drained_entry,

  output logic                                flush_done
);

  // -------------------------------------------------------------------------
  // Candidates
  // -------------------------------------------------------------------------

  // Same-line writes drain oldest first without a check of their own. Each
  // lane reports in push order, so an older write has landed or been dropped
  // by the time a younger one lands, and every read that holds the older
  // write also holds the younger one, so the older is always eligible first.
  logic [WPQ_DEPTH-1:0] claimed_q;
  logic [WPQ_DEPTH-1:0] eligible;
  logic [WPQ_DEPTH-1:0] oldest;

  // Entries of the bank that a sent-back read has claimed
  always_ff @(posedge clk) begin
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      claimed_q[e] <= claim_valid && (tag_line[e][1:0] == claim_bank);
    end
  end

  always_comb begin
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      eligible[e] = tag_valid[e] && !tag_dropped[e] && !tag_selected[e] && tag_landed[e]
                 && (flush || (!tag_held[e] && !claimed_q[e]));
    end
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      oldest[e] = 1'b0;
      if (eligible[e]) begin
        oldest[e] = 1'b1;
        for (int j = 0; j < WPQ_DEPTH; j++) begin
          if (eligible[j] && tag_older[j][e]) begin
            oldest[e] = 1'b0;
          end
        end
      end
    end
  end

  logic [WPQ_IDX_W-1:0] oldest_index;

  always_comb begin
    oldest_index = '0;
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      if (oldest[e]) begin
        oldest_index = oldest_index | WPQ_IDX_W'(e);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Selection: one line every two cycles
  // -------------------------------------------------------------------------

  logic                 sel_q;
  logic                 sel_beat_q;
  logic [WPQ_IDX_W-1:0] sel_entry_q;
  logic [WPQ_DEPTH-1:0] sel_onehot_q;
  logic [1:0]           sel_bank;
  logic [6:0]           sel_word;
  logic                 slot_open;
  logic                 select_valid;

  assign slot_open    = !(sel_q && !sel_beat_q);
  assign select_valid = slot_open && (|eligible);
  assign select       = slot_open ? oldest : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q      <= 1'b0;
      sel_beat_q <= 1'b0;
    end else if (!slot_open) begin
      sel_beat_q <= 1'b1;
    end else begin
      sel_q      <= select_valid;
      sel_beat_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      sel_entry_q  <= oldest_index;
      sel_onehot_q <= oldest;
    end
  end

  // The tag of a selected entry holds until it is freed, after its writes.
  // Its bank reaches the staging pipeline in the cycle after selection, so
  // the line is taken from the one-hot choice.
  always_comb begin
    sel_bank = '0;
    sel_word = '0;
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      if (sel_onehot_q[e]) begin
        sel_bank = sel_bank | tag_line[e][1:0];
        sel_word = sel_word | tag_line[e][LINE_W-1:2];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Drain pipeline: select, lane select, lane data, top data, bank write
  // -------------------------------------------------------------------------

  localparam int STAGES = 4;

  logic                 pipe_valid [STAGES];
  logic                 pipe_beat  [STAGES];
  logic [WPQ_IDX_W-1:0] pipe_entry [STAGES];
  logic [1:0]           pipe_bank  [STAGES];
  logic [6:0]           pipe_word  [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        pipe_valid[s] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= sel_q;
      for (int s = 1; s < STAGES; s++) begin
        pipe_valid[s] <= pipe_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_beat[0]  <= sel_beat_q;
    pipe_entry[0] <= sel_entry_q;
    pipe_bank[0]  <= sel_bank;
    pipe_word[0]  <= sel_word;
    for (int s = 1; s < STAGES; s++) begin
      pipe_beat[s]  <= pipe_beat[s-1];
      pipe_entry[s] <= pipe_entry[s-1];
      pipe_bank[s]  <= pipe_bank[s-1];
      pipe_word[s]  <= pipe_word[s-1];
    end
  end

  assign dr_valid = sel_q;
  assign dr_entry = sel_entry_q;
  assign dr_beat  = sel_beat_q;

  // Bank cycles held by drains, seen from the stage's action edge r:
  // stage 1 writes at r+2, stage 0 at r+3, the selection at r+4
  assign drain_busy[0] = pipe_valid[1];
  assign drain_bank[0] = pipe_bank[1];
  assign drain_busy[1] = pipe_valid[0];
  assign drain_bank[1] = pipe_bank[0];
  assign drain_busy[2] = sel_q;
  assign drain_bank[2] = sel_bank;

  // Stage 2 loads the macro inputs, so the bank writes at the next edge
  assign write_valid = pipe_valid[2];
  assign write_bank  = pipe_bank[2];
  assign write_addr  = {pipe_word[2], pipe_beat[2]};

  // Stage 3 holds the write in the macro, so the entry is drained from here
  assign drained_valid = pipe_valid[3] && pipe_beat[3];
  assign drained_entry = pipe_entry[3];

  // -------------------------------------------------------------------------
  // Flush done, set at the edge of the last bank write
  // -------------------------------------------------------------------------

  logic [WPQ_DEPTH-1:0] drained_now;
  logic                 work_left;

  always_comb begin
    for (int e = 0; e < WPQ_DEPTH; e++) begin
      drained_now[e] = drained_valid && (drained_entry == WPQ_IDX_W'(e));
    end
  end

  assign work_left = (|(tag_valid & ~tag_dropped & ~tag_drained & ~drained_now))
                  || sel_q
                  || pipe_valid[0]
                  || pipe_valid[1]
                  || pipe_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else if (flush && !work_left) begin
      flush_done <= 1'b1;
    end
  end

endmodule
