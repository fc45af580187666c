// ===========================================================================
// wpq_tags_unit.sv : WPQ tags behind the core reset synchronizer
// ===========================================================================

module wpq_tags_unit
  import pmr_pkg::*;
#(
  parameter bit MASK_IDLE = 1'b0
) (
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_mode,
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

  logic rst_n;
  logic [WPQ_DEPTH-1:0] entry_landed;
  logic [WPQ_DEPTH-1:0] entry_held;

  // The lookup reads landed only of valid entries, and the drain reads held
  // only of valid entries that have landed
  assign landed = MASK_IDLE ? entry_landed & valid : entry_landed;
  assign held   = MASK_IDLE ? entry_held & valid & entry_landed : entry_held;

  pmr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  pmr_wpq_tags u_wpq_tags (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .alloc         (alloc),
    .alloc_line    (alloc_line),
    .all_trained   (all_trained),
    .alloc_hold    (alloc_hold),
    .free_any      (free_any),
    .valid_count   (valid_count),
    .push_valid    (push_valid),
    .push_entry    (push_entry),
    .rpt_valid     (rpt_valid),
    .rpt_entry     (rpt_entry),
    .rpt_ok        (rpt_ok),
    .rpt_crc       (rpt_crc),
    .rpt_lane      (rpt_lane),
    .hold_clear    (hold_clear),
    .select        (select),
    .drained_valid (drained_valid),
    .drained_entry (drained_entry),
    .valid         (valid),
    .dropped       (dropped),
    .landed        (entry_landed),
    .held          (entry_held),
    .selected      (selected),
    .drained       (drained),
    .line          (line),
    .older         (older),
    .freed         (freed),
    .credit_free   (credit_free),
    .drop_alert    (drop_alert),
    .alert_set     (alert_set)
  );

endmodule
