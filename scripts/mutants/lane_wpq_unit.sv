// ===========================================================================
// lane_wpq_unit.sv : lane write queue behind the core reset synchronizer
// ===========================================================================

module lane_wpq_unit
  import pmr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 rx_reset_n,
  input  logic                 scan_mode,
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

  // Resets as the lane makes them, with the rx side's synchronized reset free
  logic core_reset_n;
  logic rx_ready_core;
  logic link_rst_n;

  pmr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  pmr_sync u_rx_ready_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (rx_reset_n),
    .sync_out (rx_ready_core)
  );

  assign link_rst_n = core_reset_n & rx_ready_core;

  // The top reads the entry field of a report only with its valid bit
  logic [WPQ_IDX_W-1:0] report_entry;

  assign wr_rpt_entry = wr_rpt_valid ? report_entry : '0;

  pmr_lane_wpq u_wpq (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .link_rst_n     (link_rst_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .rx_first       (rx_first),
    .rx_crc_ok      (rx_crc_ok),
    .rx_data        (rx_data),
    .rx_lost        (rx_lost),
    .rx_locked      (rx_locked),
    .rx_slip        (rx_slip),
    .restart_toggle (restart_toggle),
    .wr_push        (wr_push),
    .wr_entry       (wr_entry),
    .wr_wlat        (wr_wlat),
    .wr_rpt_valid   (wr_rpt_valid),
    .wr_rpt_entry   (report_entry),
    .wr_rpt_ok      (wr_rpt_ok),
    .wr_rpt_crc     (wr_rpt_crc),
    .wr_rpt_lane    (wr_rpt_lane),
    .wr_extra       (wr_extra),
    .dr_valid       (dr_valid),
    .dr_entry       (dr_entry),
    .dr_beat        (dr_beat),
    .dr_data        (dr_data),
    .fw_valid       (fw_valid),
    .fw_src         (fw_src),
    .fw_dst         (fw_dst),
    .copy_valid     (copy_valid),
    .copy_entry     (copy_entry),
    .copy_data      (copy_data),
    .tr_start       (tr_start),
    .tr_measure     (tr_measure),
    .tr_locked      (tr_locked),
    .tr_trained     (tr_trained),
    .tr_slip        (tr_slip),
    .tr_delay       (tr_delay)
  );

endmodule
