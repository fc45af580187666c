// ===========================================================================
// four_state_top_tb.sv : top outputs known after reset
// ===========================================================================

`timescale 1ns/1ps

module four_state_top_tb;

  import known_check_pkg::*;

  localparam real CORE_HALF_NS = 0.469;
  localparam real RX_HALF_NS   = 0.469;
  localparam real APB_HALF_NS  = 5.000;
  localparam real SAMPLE_NS    = 0.200;

  // Reset at the specification's minimum, then a few hundred cycles of idle
  // traffic with the window open from KNOWN_AFTER cycles after the release
  localparam int RESET_CYCLES = 48;
  localparam int RUN_CYCLES   = 400;
  localparam int KNOWN_AFTER  = 0;

  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         apb_clk     = 1'b0;
  logic         apb_rst_n   = 1'b0;
  logic         cmd_valid   = 1'b0;
  logic [1:0]   cmd_op      = '0;
  logic [8:0]   cmd_addr    = '0;
  logic [7:0]   cmd_id      = '0;
  logic         pwr_fail    = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [7:0]   rx_clk      = '0;
  logic [7:0]   rx_rst_n    = '0;
  logic [255:0] rx_dq       = '0;
  logic [31:0]  rx_dbi_n    = '1;
  logic [31:0]  rx_crc      = '0;
  logic [31:0]  rx_frame    = '0;
  logic [39:0]  scan_in     = '0;

  logic         rsp_ready;
  logic [7:0]   rsp_id;
  logic         rsp_wcredit;
  logic         rsp_alert;
  logic         pwr_flush_done;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   tx_clk;
  logic [255:0] tx_dq;
  logic [31:0]  tx_dbi_n;
  logic [7:0]   tx_valid;
  logic [39:0]  scan_out;

  pmr_top dut (.*, .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0));

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic sample = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(APB_HALF_NS) apb_clk = ~apb_clk;

  // Each lane's rx clock runs at the core frequency with its own phase
  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      #(0.1 * (lane + 1));
      forever #(RX_HALF_NS) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  always @(core_clk) sample <= #(SAMPLE_NS) core_clk;

  // ---------------------------------------------------------------------------
  // Checked outputs
  // ---------------------------------------------------------------------------

  // Left out as pure data: tx_dq and tx_dbi_n carry read-return entries,
  // which are not reset. scan_out is left out too, because in the netlist it
  // shows the last flop of each chain, which can be such an entry, and it is
  // read only in shift. apb_prdata is held known only while apb_pready is high.
  logic active = 1'b0;

  known_check #(.NAME("rsp_ready"),      .WIDTH(1))  u_rsp_ready      (.sample, .active, .valid(1'b1), .value(rsp_ready));
  known_check #(.NAME("rsp_id"),         .WIDTH(8))  u_rsp_id         (.sample, .active, .valid(1'b1), .value(rsp_id));
  known_check #(.NAME("rsp_wcredit"),    .WIDTH(1))  u_rsp_wcredit    (.sample, .active, .valid(1'b1), .value(rsp_wcredit));
  known_check #(.NAME("rsp_alert"),      .WIDTH(1))  u_rsp_alert      (.sample, .active, .valid(1'b1), .value(rsp_alert));
  known_check #(.NAME("pwr_flush_done"), .WIDTH(1))  u_pwr_flush_done (.sample, .active, .valid(1'b1), .value(pwr_flush_done));
  known_check #(.NAME("apb_pready"),     .WIDTH(1))  u_apb_pready     (.sample, .active, .valid(1'b1), .value(apb_pready));
  known_check #(.NAME("apb_pslverr"),    .WIDTH(1))  u_apb_pslverr    (.sample, .active, .valid(1'b1), .value(apb_pslverr));
  known_check #(.NAME("apb_prdata"),     .WIDTH(32)) u_apb_prdata     (.sample, .active, .valid(apb_pready), .value(apb_prdata));
  known_check #(.NAME("tx_clk"),         .WIDTH(8))  u_tx_clk         (.sample, .active, .valid(1'b1), .value(tx_clk));
  known_check #(.NAME("tx_valid"),       .WIDTH(8))  u_tx_valid       (.sample, .active, .valid(1'b1), .value(tx_valid));

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // +x_input=NAME drives that input unknown from 10 cycles after the release
  string x_input;

  initial begin
    if (!$value$plusargs("x_input=%s", x_input)) x_input = "";
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    rx_rst_n   = '1;
    $display("reset released at %0.3f ns", $realtime);

    repeat (KNOWN_AFTER) @(negedge core_clk);
    active = 1'b1;
    repeat (10) @(negedge core_clk);
    case (x_input)
      "":          ;
      "cmd_valid": cmd_valid = 1'bx;
      "pwr_fail":  pwr_fail  = 1'bx;
      "apb_psel":  apb_psel  = 1'bx;
      default:     $fatal(1, "no input %s to drive unknown", x_input);
    endcase
    if (x_input != "") $display("%s driven unknown at %0.3f ns", x_input, $realtime);

    repeat (RUN_CYCLES - KNOWN_AFTER - 10) @(negedge core_clk);
    $display("output           width last_unknown first_in_window samples status");
    -> report;
    #0.001;
    if (failures > 0) begin
      $error("FOUR-STATE FAIL: %0d outputs unknown after reset", failures);
    end else begin
      $display("FOUR-STATE PASS: pmr_top, %0d cycles checked", RUN_CYCLES - KNOWN_AFTER);
    end
    $finish;
  end

endmodule
