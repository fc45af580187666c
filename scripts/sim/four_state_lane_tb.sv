// ===========================================================================
// four_state_lane_tb.sv : lane outputs known after reset
// ===========================================================================

`timescale 1ns/1ps

module four_state_lane_tb;

  import known_check_pkg::*;

  localparam real CORE_HALF_NS = 0.469;
  localparam real RX_HALF_NS   = 0.469;
  localparam real RX_PHASE_NS  = 0.300;
  localparam real SAMPLE_NS    = 0.200;

  // Reset at the specification's minimum, then a few hundred cycles of idle
  // traffic with the window open from KNOWN_AFTER cycles after the release
  localparam int RESET_CYCLES = 48;
  localparam int RUN_CYCLES   = 400;
  localparam int KNOWN_AFTER  = 0;

  logic        core_clk   = 1'b0;
  logic        rx_clk     = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n   = 1'b0;
  logic [31:0] rx_dq      = '0;
  logic [3:0]  rx_dbi_n   = '1;
  logic [3:0]  rx_crc     = '0;
  logic [3:0]  rx_frame   = '0;
  logic        wr_push    = 1'b0;
  logic [4:0]  wr_entry   = '0;
  logic [5:0]  wr_wlat    = 6'd8;
  logic        dr_valid   = 1'b0;
  logic [4:0]  dr_entry   = '0;
  logic        dr_beat    = 1'b0;
  logic        rd_valid   = 1'b0;
  logic [3:0]  rd_entry   = '0;
  logic        rd_beat    = 1'b0;
  logic [31:0] rd_data    = '0;
  logic        fw_valid   = 1'b0;
  logic [4:0]  fw_src     = '0;
  logic [3:0]  fw_dst     = '0;
  logic        sd_valid   = 1'b0;
  logic [3:0]  sd_entry   = '0;
  logic        tr_start   = 1'b0;
  logic        tr_measure = 1'b0;
  logic [3:0]  scan_in    = '0;

  logic        tx_clk;
  logic [31:0] tx_dq;
  logic [3:0]  tx_dbi_n;
  logic        tx_valid;
  logic        wr_rpt_valid;
  logic [4:0]  wr_rpt_entry;
  logic        wr_rpt_ok;
  logic        wr_rpt_crc;
  logic        wr_rpt_lane;
  logic        wr_extra;
  logic [31:0] dr_data;
  logic        tr_locked;
  logic        tr_trained;
  logic [1:0]  tr_slip;
  logic [5:0]  tr_delay;
  logic [3:0]  scan_out;

  // The top gives the tx group's pin core_clk in functional mode
  pmr_lane dut (.*, .core_clk_tx(core_clk), .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0));

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic sample = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(RX_PHASE_NS);
    forever #(RX_HALF_NS) rx_clk = ~rx_clk;
  end

  always @(core_clk) sample <= #(SAMPLE_NS) core_clk;

  // ---------------------------------------------------------------------------
  // Checked outputs
  // ---------------------------------------------------------------------------

  // Left out as pure data: tx_dq and tx_dbi_n carry read-return entries and
  // dr_data carries queue entries, none of which is reset. scan_out is left
  // out too, because in the netlist it shows the last flop of each chain,
  // which can be such an entry, and it is read only in shift. wr_rpt_entry
  // names the entry of a report and is held known only with wr_rpt_valid.
  logic active = 1'b0;

  known_check #(.NAME("tx_clk"),       .WIDTH(1)) u_tx_clk       (.sample, .active, .valid(1'b1), .value(tx_clk));
  known_check #(.NAME("tx_valid"),     .WIDTH(1)) u_tx_valid     (.sample, .active, .valid(1'b1), .value(tx_valid));
  known_check #(.NAME("wr_rpt_valid"), .WIDTH(1)) u_wr_rpt_valid (.sample, .active, .valid(1'b1), .value(wr_rpt_valid));
  known_check #(.NAME("wr_rpt_entry"), .WIDTH(5)) u_wr_rpt_entry (.sample, .active, .valid(wr_rpt_valid), .value(wr_rpt_entry));
  known_check #(.NAME("wr_rpt_ok"),    .WIDTH(1)) u_wr_rpt_ok    (.sample, .active, .valid(1'b1), .value(wr_rpt_ok));
  known_check #(.NAME("wr_rpt_crc"),   .WIDTH(1)) u_wr_rpt_crc   (.sample, .active, .valid(1'b1), .value(wr_rpt_crc));
  known_check #(.NAME("wr_rpt_lane"),  .WIDTH(1)) u_wr_rpt_lane  (.sample, .active, .valid(1'b1), .value(wr_rpt_lane));
  known_check #(.NAME("wr_extra"),     .WIDTH(1)) u_wr_extra     (.sample, .active, .valid(1'b1), .value(wr_extra));
  known_check #(.NAME("tr_locked"),    .WIDTH(1)) u_tr_locked    (.sample, .active, .valid(1'b1), .value(tr_locked));
  known_check #(.NAME("tr_trained"),   .WIDTH(1)) u_tr_trained   (.sample, .active, .valid(1'b1), .value(tr_trained));
  known_check #(.NAME("tr_slip"),      .WIDTH(2)) u_tr_slip      (.sample, .active, .valid(1'b1), .value(tr_slip));
  known_check #(.NAME("tr_delay"),     .WIDTH(6)) u_tr_delay     (.sample, .active, .valid(1'b1), .value(tr_delay));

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
    rx_rst_n   = 1'b1;
    $display("reset released at %0.3f ns", $realtime);

    repeat (KNOWN_AFTER) @(negedge core_clk);
    active = 1'b1;
    repeat (10) @(negedge core_clk);
    case (x_input)
      "":         ;
      "wr_push":  wr_push  = 1'bx;
      "tr_start": tr_start = 1'bx;
      "rx_frame": rx_frame = 'x;
      default:    $fatal(1, "no input %s to drive unknown", x_input);
    endcase
    if (x_input != "") $display("%s driven unknown at %0.3f ns", x_input, $realtime);

    repeat (RUN_CYCLES - KNOWN_AFTER - 10) @(negedge core_clk);
    $display("output           width last_unknown first_in_window samples status");
    -> report;
    #0.001;
    if (failures > 0) begin
      $error("FOUR-STATE FAIL: %0d outputs unknown after reset", failures);
    end else begin
      $display("FOUR-STATE PASS: pmr_lane, %0d cycles checked", RUN_CYCLES - KNOWN_AFTER);
    end
    $finish;
  end

endmodule
