// ===========================================================================
// release_unit.sv : release arbiter behind the core reset synchronizer
// ===========================================================================

module release_unit
  import pmr_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_mode,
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

  logic rst_n;

  pmr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  pmr_release u_release (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .landed          (landed),
    .entry_id        (entry_id),
    .entry_rr        (entry_rr),
    .release_pick    (release_pick),
    .rsp_ready       (rsp_ready),
    .rsp_id          (rsp_id),
    .queue_empty     (queue_empty),
    .send            (send),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .sd_valid        (sd_valid),
    .sd_entry        (sd_entry),
    .rr_return_valid (rr_return_valid),
    .rr_return_entry (rr_return_entry)
  );

endmodule
