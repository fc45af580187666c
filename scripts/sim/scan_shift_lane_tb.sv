// ===========================================================================
// scan_shift_lane_tb.sv : lane netlist in shift mode
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_lane_tb;

  logic        scan_clk;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        tx_clk;
  logic [31:0] tx_dq;
  logic [3:0]  tx_dbi_n;
  logic        tx_valid;

  // Functional clocks stay low. Every reset is held asserted, because in
  // shift scan_mode must keep them from the chains.
  pmr_lane dut (
    .core_clk   (1'b0),
    // In shift the top gives the tx group's pin scan_clk
    .core_clk_tx (scan_clk),
    .core_rst_n (1'b0),
    .rx_clk     (1'b0),
    .rx_rst_n   (1'b0),
    .rx_dq      (32'd0),
    .rx_dbi_n   (4'hf),
    .rx_crc     (4'd0),
    .rx_frame   (4'd0),
    .tx_clk     (tx_clk),
    .tx_dq      (tx_dq),
    .tx_dbi_n   (tx_dbi_n),
    .tx_valid   (tx_valid),
    .wr_push    (1'b0),
    .wr_entry   (5'd0),
    .wr_wlat    (6'd0),
    .wr_rpt_valid (),
    .wr_rpt_entry (),
    .wr_rpt_ok  (),
    .wr_rpt_crc (),
    .wr_rpt_lane (),
    .wr_extra   (),
    .dr_valid   (1'b0),
    .dr_entry   (5'd0),
    .dr_beat    (1'b0),
    .dr_data    (),
    .rd_valid   (1'b0),
    .rd_entry   (4'd0),
    .rd_beat    (1'b0),
    .rd_data    (32'd0),
    .fw_valid   (1'b0),
    .fw_src     (5'd0),
    .fw_dst     (4'd0),
    .sd_valid   (1'b0),
    .sd_entry   (4'd0),
    .tr_start   (1'b0),
    .tr_measure (1'b0),
    .tr_locked  (),
    .tr_trained (),
    .tr_slip    (),
    .tr_delay   (),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift #(.CHAINS(4)) u_shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  tx_edge_check #(.LANES(1)) u_tx_edge (
    .scan_clk (scan_clk),
    .tx_clk   (tx_clk),
    .tx_dq    (tx_dq),
    .tx_dbi_n (tx_dbi_n),
    .tx_valid (tx_valid)
  );

endmodule
