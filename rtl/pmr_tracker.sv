// ===========================================================================
// pmr_tracker.sv : outstanding XREAD entries and order masks
// ===========================================================================

module pmr_tracker
  import pmr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     alloc,
  input  logic [LINE_W-1:0]        alloc_line,
  input  logic [ID_W-1:0]          alloc_id,
  output logic                     free_any,
  output logic [5:0]               outstanding,

  input  logic [7:0]               latency,

  input  logic [WPQ_DEPTH-1:0]     wpq_valid,
  input  logic [WPQ_DEPTH-1:0]     wpq_freed,

  input  logic [LINE_W-1:0]        write_line,
  output logic [TRACKER_DEPTH-1:0] write_hold,

  output logic [TRACKER_DEPTH-1:0] expired,
  input  logic [TRACKER_DEPTH-1:0] pick,
  output logic [LINE_W-1:0]        entry_line [TRACKER_DEPTH],
  output logic [WPQ_DEPTH-1:0]     entry_mask [TRACKER_DEPTH],

  input  logic                     act_valid,
  input  logic [TRACKER_IDX_W-1:0] act_index,
  input  logic                     act_go,
  input  logic [RR_IDX_W-1:0]      act_rr,

  input  logic                     fw_land_valid,
  input  logic [TRACKER_IDX_W-1:0] fw_land_index,
  input  logic                     md_land_valid,
  input  logic [TRACKER_IDX_W-1:0] md_land_index,
  output logic [TRACKER_DEPTH-1:0] land_now,

  output logic [TRACKER_DEPTH-1:0] landed,
  output logic [ID_W-1:0]          entry_id [TRACKER_DEPTH],
  output logic [RR_IDX_W-1:0]      entry_rr [TRACKER_DEPTH],
  input  logic [TRACKER_DEPTH-1:0] release_pick,
  input  logic                     free_valid,
  input  logic [TRACKER_IDX_W-1:0] free_index
);

  typedef enum logic [2:0] {
    ST_FREE     = 3'd0,
    ST_LOAD     = 3'd1,
    ST_TIMING   = 3'd2,
    ST_EXPIRED  = 3'd3,
    ST_STAGING  = 3'd4,
    ST_INFLIGHT = 3'd5,
    ST_LANDED   = 3'd6,
    ST_RELEASED = 3'd7
  } state_t;

  state_t                  state [TRACKER_DEPTH];
  logic [7:0]              timer [TRACKER_DEPTH];
  logic [LINE_W-1:0]       line  [TRACKER_DEPTH];
  logic [ID_W-1:0]         id    [TRACKER_DEPTH];
  logic [RR_IDX_W-1:0]     rr    [TRACKER_DEPTH];
  logic [WPQ_DEPTH-1:0]    mask  [TRACKER_DEPTH];

  // -------------------------------------------------------------------------
  // Free entry and allocation
  // -------------------------------------------------------------------------

  logic [TRACKER_DEPTH-1:0] free_vec;
  logic [TRACKER_DEPTH-1:0] alloc_vec;
  logic [TRACKER_DEPTH-1:0] sent_vec;
  logic [TRACKER_DEPTH-1:0] keep_free;
  logic [TRACKER_DEPTH-1:0] skip_free;
  logic [TRACKER_DEPTH-1:0] next_free_q;

  always_comb begin
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      free_vec[t] = (state[t] == ST_FREE);
      sent_vec[t] = free_valid && (free_index == TRACKER_IDX_W'(t));
    end
  end

  // The entry for the next XREAD is chosen one edge ahead. An entry freed
  // by a SEND at that edge counts, so that an XREAD with the next pin cycle
  // finds it.
  always_comb begin
    keep_free = '0;
    skip_free = '0;
    for (int t = TRACKER_DEPTH - 1; t >= 0; t--) begin
      if (free_vec[t] || sent_vec[t]) begin
        keep_free    = '0;
        keep_free[t] = 1'b1;
      end
      if ((free_vec[t] && !next_free_q[t]) || sent_vec[t]) begin
        skip_free    = '0;
        skip_free[t] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_free_q <= '0;
    end else begin
      next_free_q <= alloc ? skip_free : keep_free;
    end
  end

  assign alloc_vec = alloc ? next_free_q : '0;
  assign free_any  = |next_free_q;

  // Latency, taken as 4 when smaller, loaded as L - 2 so that expiry falls
  // on edge c + L + 2, the decode edge of a command with pin cycle c + L
  logic [7:0] timer_load;

  assign timer_load = (latency < 8'd4) ? 8'd2 : (latency - 8'd2);

  // -------------------------------------------------------------------------
  // Event decode
  // -------------------------------------------------------------------------

  logic [TRACKER_DEPTH-1:0] act_vec;
  logic [TRACKER_DEPTH-1:0] fw_land_vec;
  logic [TRACKER_DEPTH-1:0] md_land_vec;
  logic [TRACKER_DEPTH-1:0] send_vec;
  logic [TRACKER_DEPTH-1:0] snapshot;
  logic [TRACKER_DEPTH-1:0] past_order;

  always_comb begin
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      act_vec[t]     = act_valid && (act_index == TRACKER_IDX_W'(t));
      fw_land_vec[t] = fw_land_valid && (fw_land_index == TRACKER_IDX_W'(t));
      md_land_vec[t] = md_land_valid && (md_land_index == TRACKER_IDX_W'(t));
      send_vec[t]    = free_valid && (free_index == TRACKER_IDX_W'(t));
      snapshot[t]    = (state[t] == ST_TIMING) && (timer[t] == 8'd0);
      // A read already in flight holds no new write: that write cannot land
      // before the read's bank access, at most four cycles after its action
      past_order[t]  = snapshot[t]
                    || (state[t] == ST_EXPIRED)
                    || (state[t] == ST_STAGING);
    end
  end

  assign land_now = (fw_land_vec | md_land_vec) & ~free_vec;

  // -------------------------------------------------------------------------
  // Entry state
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TRACKER_DEPTH; t++) begin
        state[t] <= ST_FREE;
      end
    end else begin
      for (int t = 0; t < TRACKER_DEPTH; t++) begin
        case (state[t])
          ST_FREE: begin
            if (alloc_vec[t]) begin
              state[t] <= ST_LOAD;
            end
          end
          ST_LOAD: begin
            state[t] <= ST_TIMING;
          end
          ST_TIMING: begin
            if (timer[t] == 8'd0) begin
              state[t] <= ST_EXPIRED;
            end
          end
          ST_EXPIRED: begin
            if (pick[t]) begin
              state[t] <= ST_STAGING;
            end
          end
          ST_STAGING: begin
            if (act_vec[t]) begin
              state[t] <= act_go ? ST_INFLIGHT : ST_EXPIRED;
            end
          end
          ST_INFLIGHT: begin
            if (fw_land_vec[t] || md_land_vec[t]) begin
              state[t] <= ST_LANDED;
            end
          end
          ST_LANDED: begin
            if (release_pick[t]) begin
              state[t] <= ST_RELEASED;
            end
          end
          ST_RELEASED: begin
            if (send_vec[t]) begin
              state[t] <= ST_FREE;
            end
          end
          default: begin
            state[t] <= ST_FREE;
          end
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------
  // Entry fields, each entry on its own gated clock
  // -------------------------------------------------------------------------

  logic [TRACKER_DEPTH-1:0] entry_enable;

  always_comb begin
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      entry_enable[t] = alloc_vec[t]
                     || act_vec[t]
                     || (state[t] == ST_LOAD)
                     || ((state[t] == ST_TIMING) && (timer[t] != 8'd0))
                     || snapshot[t]
                     || (|(mask[t] & wpq_freed));
    end
  end

  for (genvar t = 0; t < TRACKER_DEPTH; t++) begin : g_entry

    logic                 entry_clk;
    logic [7:0]           timer_q;
    logic [LINE_W-1:0]    line_q;
    logic [ID_W-1:0]      id_q;
    logic [RR_IDX_W-1:0]  rr_q;
    logic [WPQ_DEPTH-1:0] mask_q;

    pmr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable[t]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Timer
    always_ff @(posedge entry_clk) begin
      if (state[t] == ST_LOAD) begin
        timer_q <= timer_load;
      end else if ((state[t] == ST_TIMING) && (timer_q != 8'd0)) begin
        timer_q <= timer_q - 8'd1;
      end
    end

    // Command fields and RR entry
    always_ff @(posedge entry_clk) begin
      if (alloc_vec[t]) begin
        line_q <= alloc_line;
        id_q   <= alloc_id;
      end
      if (act_vec[t] && act_go) begin
        rr_q <= act_rr;
      end
    end

    // Order mask: the WPQ entries valid before the expiry edge, so exactly
    // the writes with a pin cycle before the order point; freed entries
    // drop out
    always_ff @(posedge entry_clk) begin
      if (snapshot[t]) begin
        mask_q <= wpq_valid & ~wpq_freed;
      end else begin
        mask_q <= mask_q & ~wpq_freed;
      end
    end

    assign timer[t] = timer_q;
    assign line[t]  = line_q;
    assign id[t]    = id_q;
    assign rr[t]    = rr_q;
    assign mask[t]  = mask_q;

  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      expired[t]    = (state[t] == ST_EXPIRED);
      landed[t]     = (state[t] == ST_LANDED);
      write_hold[t] = past_order[t] && (line[t] == write_line);
      entry_line[t] = line[t];
      entry_mask[t] = mask[t];
      entry_id[t]   = id[t];
      entry_rr[t]   = rr[t];
    end
  end

  logic [5:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 6'(alloc) - 6'(free_valid);
    end
  end

  assign outstanding = count;

endmodule
