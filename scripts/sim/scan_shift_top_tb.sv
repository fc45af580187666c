// ===========================================================================
// scan_shift_top_tb.sv : top netlist with its lanes in shift mode
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  logic         scan_clk;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic [7:0]   tx_clk;
  logic [255:0] tx_dq;
  logic [31:0]  tx_dbi_n;
  logic [7:0]   tx_valid;

  // Functional clocks stay low. Every reset is held asserted, because in
  // shift scan_mode must keep them from the chains.
  pmr_top dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b0),
    .apb_clk        (1'b0),
    .apb_rst_n      (1'b0),
    .cmd_valid      (1'b0),
    .cmd_op         (2'd0),
    .cmd_addr       (9'd0),
    .cmd_id         (8'd0),
    .rsp_ready      (),
    .rsp_id         (),
    .rsp_wcredit    (),
    .rsp_alert      (),
    .pwr_fail       (1'b0),
    .pwr_flush_done (),
    .apb_paddr      (12'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .rx_clk         (8'd0),
    .rx_rst_n       (8'h00),
    .rx_dq          (256'd0),
    .rx_dbi_n       ({32{1'b1}}),
    .rx_crc         (32'd0),
    .rx_frame       (32'd0),
    .tx_clk         (tx_clk),
    .tx_dq          (tx_dq),
    .tx_dbi_n       (tx_dbi_n),
    .tx_valid       (tx_valid),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift #(.CHAINS(40)) u_shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  tx_edge_check #(.LANES(8)) u_tx_edge (
    .scan_clk (scan_clk),
    .tx_clk   (tx_clk),
    .tx_dq    (tx_dq),
    .tx_dbi_n (tx_dbi_n),
    .tx_valid (tx_valid)
  );

endmodule
