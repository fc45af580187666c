// ===========================================================================
// pmr_release.sv : release arbiter, READY, release queue and SEND
// ===========================================================================

module pmr_release
  import pmr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,

  input  logic [TRACKER_DEPTH-1:0] landed,
  input  logic [ID_W-1:0]          entry_id [TRACKER_DEPTH],
  input  logic [RR_IDX_W-1:0]      entry_rr [TRACKER_DEPTH],
  output logic [TRACKER_DEPTH-1:0] release_pick,

  output logic                     rsp_ready,
  output logic [ID_W-1:0]          rsp_id,

  output logic                     queue_empty,
  input  logic                     send,
  output logic                     free_valid,
  output logic [TRACKER_IDX_W-1:0] free_index,

  output logic                     sd_valid,
  output logic [RR_IDX_W-1:0]      sd_entry,
  output logic                     rr_return_valid,
  output logic [RR_IDX_W-1:0]      rr_return_entry
);

  // -------------------------------------------------------------------------
  // Release arbiter: round robin over landed reads
  // -------------------------------------------------------------------------

  logic [TRACKER_IDX_W-1:0] last_release;
  logic [TRACKER_DEPTH-1:0] upper;
  logic [TRACKER_DEPTH-1:0] upper_first;
  logic [TRACKER_DEPTH-1:0] lower_first;
  logic [TRACKER_DEPTH-1:0] release_vec;
  logic                     release_valid;
  logic [TRACKER_IDX_W-1:0] release_index;

  always_comb begin
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      upper[t] = landed[t] && (TRACKER_IDX_W'(t) > last_release);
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
      if (landed[t]) begin
        lower_first    = '0;
        lower_first[t] = 1'b1;
      end
    end
  end

  assign release_valid = |landed;
  assign release_vec   = (|upper) ? upper_first : lower_first;
  assign release_pick  = release_valid ? release_vec : '0;

  always_comb begin
    release_index = '0;
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      if (release_vec[t]) begin
        release_index = release_index | TRACKER_IDX_W'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_release <= '0;
    end else if (release_valid) begin
      last_release <= release_index;
    end
  end

  // -------------------------------------------------------------------------
  // READY pipeline and queue push
  // -------------------------------------------------------------------------

  // The push is delayed so that a SEND sampled at the edge that first sees
  // READY at the pins still finds the queue as it stood before that READY
  logic                     arb_q;
  logic [TRACKER_IDX_W-1:0] arb_index_q;
  logic                     ready_q;
  logic [ID_W-1:0]          ready_id_q;
  logic [TRACKER_IDX_W-1:0] ready_index_q;
  logic [RR_IDX_W-1:0]      ready_rr_q;
  logic [2:0]               push_q;
  logic [TRACKER_IDX_W-1:0] push_index_q [3];
  logic [RR_IDX_W-1:0]      push_rr_q    [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_q     <= 1'b0;
      ready_q   <= 1'b0;
      rsp_ready <= 1'b0;
      rsp_id    <= '0;
      push_q    <= '0;
    end else begin
      arb_q     <= release_valid;
      ready_q   <= arb_q;
      rsp_ready <= ready_q && !flush;
      rsp_id    <= (ready_q && !flush) ? ready_id_q : '0;
      push_q    <= {push_q[1:0], ready_q};
    end
  end

  always_ff @(posedge clk) begin
    arb_index_q     <= release_index;
    ready_id_q      <= entry_id[arb_index_q];
    ready_index_q   <= arb_index_q;
    ready_rr_q      <= entry_rr[arb_index_q];
    push_index_q[0] <= ready_index_q;
    push_rr_q[0]    <= ready_rr_q;
    push_index_q[1] <= push_index_q[0];
    push_rr_q[1]    <= push_rr_q[0];
    push_index_q[2] <= push_index_q[1];
    push_rr_q[2]    <= push_rr_q[1];
  end

  // -------------------------------------------------------------------------
  // Release queue
  // -------------------------------------------------------------------------

  logic [TRACKER_IDX_W-1:0] queue_index [RR_DEPTH];
  logic [RR_IDX_W-1:0]      queue_rr    [RR_DEPTH];
  logic [RR_IDX_W-1:0]      head;
  logic [RR_IDX_W-1:0]      tail;
  logic [RR_IDX_W:0]        count;
  logic                     push;

  assign push        = push_q[2];
  assign queue_empty = (count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (send) begin
        head <= head + 1'b1;
      end
      count <= count + (RR_IDX_W + 1)'(push) - (RR_IDX_W + 1)'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_index[tail] <= push_index_q[2];
      queue_rr[tail]    <= push_rr_q[2];
    end
  end

  // -------------------------------------------------------------------------
  // SEND: pop at edge 2, tracker entry freed there, RR entry one edge later
  // -------------------------------------------------------------------------

  assign free_valid = send;
  assign free_index = queue_index[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_valid        <= 1'b0;
      rr_return_valid <= 1'b0;
    end else begin
      sd_valid        <= send;
      rr_return_valid <= sd_valid;
    end
  end

  always_ff @(posedge clk) begin
    sd_entry        <= queue_rr[head];
    rr_return_entry <= sd_entry;
  end

endmodule
