// ===========================================================================
// pmr_lane.sv : byte lane partition
// ===========================================================================

module pmr_lane
  import pmr_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_clk_tx,
  input  logic                   core_rst_n,

  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic [31:0]            rx_dq,
  input  logic [3:0]             rx_dbi_n,
  input  logic [3:0]             rx_crc,
  input  logic [3:0]             rx_frame,

  output logic                   tx_clk,
  output logic [31:0]            tx_dq,
  output logic [3:0]             tx_dbi_n,
  output logic                   tx_valid,

  input  logic                   wr_push,
  input  logic [WPQ_IDX_W-1:0]   wr_entry,
  input  logic [WLAT_W-1:0]      wr_wlat,
  output logic                   wr_rpt_valid,
  output logic [WPQ_IDX_W-1:0]   wr_rpt_entry,
  output logic                   wr_rpt_ok,
  output logic                   wr_rpt_crc,
  output logic                   wr_rpt_lane,
  output logic                   wr_extra,

  input  logic                   dr_valid,
  input  logic [WPQ_IDX_W-1:0]   dr_entry,
  input  logic                   dr_beat,
  output logic [31:0]            dr_data,

  input  logic                   rd_valid,
  input  logic [RR_IDX_W-1:0]    rd_entry,
  input  logic                   rd_beat,
  input  logic [31:0]            rd_data,

  input  logic                   fw_valid,
  input  logic [WPQ_IDX_W-1:0]   fw_src,
  input  logic [RR_IDX_W-1:0]    fw_dst,

  input  logic                   sd_valid,
  input  logic [RR_IDX_W-1:0]    sd_entry,

  input  logic                   tr_start,
  input  logic                   tr_measure,
  output logic                   tr_locked,
  output logic                   tr_trained,
  output logic [1:0]             tr_slip,
  output logic [5:0]             tr_delay,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic lane_clk;
  logic lane_rx_clk;

  pmr_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk)
  );

  pmr_clock_mux u_rx_clock_mux (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_rx_clk)
  );

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic core_reset_n;
  logic rx_reset_n;
  logic core_ready_rx;
  logic rx_ready_core;
  logic rx_link_rst_n;
  logic core_link_rst_n;

  pmr_reset_sync u_core_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  pmr_reset_sync u_rx_reset_sync (
    .clk       (lane_rx_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_reset_n)
  );

  // The FIFO and the training status are cleared by either reset. The other
  // domain's reset is synchronized and applied as a synchronous clear.
  pmr_sync u_core_ready_sync (
    .clk      (lane_rx_clk),
    .rst_n    (rx_reset_n),
    .async_in (core_reset_n),
    .sync_out (core_ready_rx)
  );

  pmr_sync u_rx_ready_sync (
    .clk      (lane_clk),
    .rst_n    (core_reset_n),
    .async_in (rx_reset_n),
    .sync_out (rx_ready_core)
  );

  assign rx_link_rst_n   = rx_reset_n & core_ready_rx;
  assign core_link_rst_n = core_reset_n & rx_ready_core;

  // -------------------------------------------------------------------------
  // Rx path
  // -------------------------------------------------------------------------

  logic        restart_toggle;
  logic        rx_word_valid;
  logic        rx_word_first;
  logic        rx_word_crc_ok;
  logic [31:0] rx_word_data;
  logic        rx_locked;
  logic [1:0]  rx_slip;

  pmr_lane_rx u_rx (
    .clk            (lane_rx_clk),
    .rst_n          (rx_link_rst_n),
    .rx_dq          (rx_dq),
    .rx_dbi_n       (rx_dbi_n),
    .rx_crc         (rx_crc),
    .rx_frame       (rx_frame),
    .restart_toggle (restart_toggle),
    .word_valid     (rx_word_valid),
    .word_first     (rx_word_first),
    .word_crc_ok    (rx_word_crc_ok),
    .word_data      (rx_word_data),
    .locked         (rx_locked),
    .slip           (rx_slip)
  );

  // -------------------------------------------------------------------------
  // Rx to core FIFO
  // -------------------------------------------------------------------------

  logic        core_word_valid;
  logic        core_word_first;
  logic        core_word_crc_ok;
  logic [31:0] core_word_data;
  logic        core_word_lost;

  pmr_lane_fifo u_fifo (
    .write_clk    (lane_rx_clk),
    .write_rst_n  (rx_link_rst_n),
    .write_valid  (rx_word_valid),
    .write_first  (rx_word_first),
    .write_crc_ok (rx_word_crc_ok),
    .write_data   (rx_word_data),
    .read_clk     (lane_clk),
    .read_rst_n   (core_link_rst_n),
    .read_valid   (core_word_valid),
    .read_first   (core_word_first),
    .read_crc_ok  (core_word_crc_ok),
    .read_data    (core_word_data),
    .read_lost    (core_word_lost)
  );

  // -------------------------------------------------------------------------
  // Write queue slice
  // -------------------------------------------------------------------------

  logic                copy_valid;
  logic [RR_IDX_W-1:0] copy_entry;
  logic [63:0]         copy_data;

  pmr_lane_wpq u_wpq (
    .clk            (lane_clk),
    .rst_n          (core_reset_n),
    .link_rst_n     (core_link_rst_n),
    .scan_en        (scan_en),
    .rx_valid       (core_word_valid),
    .rx_first       (core_word_first),
    .rx_crc_ok      (core_word_crc_ok),
    .rx_data        (core_word_data),
    .rx_lost        (core_word_lost),
    .rx_locked      (rx_locked),
    .rx_slip        (rx_slip),
    .restart_toggle (restart_toggle),
    .wr_push        (wr_push),
    .wr_entry       (wr_entry),
    .wr_wlat        (wr_wlat),
    .wr_rpt_valid   (wr_rpt_valid),
    .wr_rpt_entry   (wr_rpt_entry),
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

  // -------------------------------------------------------------------------
  // Read-return entries
  // -------------------------------------------------------------------------

  logic [RR_IDX_W-1:0] send_entry;
  logic [63:0]         send_line;

  pmr_lane_rrb u_rrb (
    .clk        (lane_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .rd_valid   (rd_valid),
    .rd_entry   (rd_entry),
    .rd_beat    (rd_beat),
    .rd_data    (rd_data),
    .copy_valid (copy_valid),
    .copy_entry (copy_entry),
    .copy_data  (copy_data),
    .read_entry (send_entry),
    .read_data  (send_line)
  );

  // -------------------------------------------------------------------------
  // Tx path
  // -------------------------------------------------------------------------

  // The tx group (launch registers and tx clock gate) is clocked from its
  // own pin, core_clk_tx, which the top drives with core_clk, or scan_clk in
  // shift, from the leaf that drives this lane's core_clk pin. The pin sits
  // inside the tx pin group and nothing buffers or selects its net here, so
  // that the lane's timing views see tx data and tx_clk leave one pin
  // (specification, tx launch clock pin).
  pmr_lane_tx u_tx (
    .clk        (lane_clk),
    .launch_clk (core_clk_tx),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .sd_valid   (sd_valid),
    .sd_entry   (sd_entry),
    .read_entry (send_entry),
    .read_data  (send_line),
    .tx_clk     (tx_clk),
    .tx_dq      (tx_dq),
    .tx_dbi_n   (tx_dbi_n),
    .tx_valid   (tx_valid)
  );

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
