// ===========================================================================
// drain_unit.sv : drain scheduler behind the core reset synchronizer
// ===========================================================================

module drain_unit
  import pmr_pkg::*;
#(
  parameter bit MASK_RESET = 1'b0
) (
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_mode,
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

  logic rst_n;
  logic drain_done;

  // The WPQ tags and the flush-done flag ignore a drained entry while reset
  assign drained_valid = MASK_RESET ? drain_done & rst_n : drain_done;

  pmr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  pmr_drain u_drain (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .tag_valid     (tag_valid),
    .tag_dropped   (tag_dropped),
    .tag_landed    (tag_landed),
    .tag_held      (tag_held),
    .tag_selected  (tag_selected),
    .tag_drained   (tag_drained),
    .tag_line      (tag_line),
    .tag_older     (tag_older),
    .claim_valid   (claim_valid),
    .claim_bank    (claim_bank),
    .select        (select),
    .dr_valid      (dr_valid),
    .dr_entry      (dr_entry),
    .dr_beat       (dr_beat),
    .drain_busy    (drain_busy),
    .drain_bank    (drain_bank),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .drained_valid (drain_done),
    .drained_entry (drained_entry),
    .flush_done    (flush_done)
  );

endmodule
