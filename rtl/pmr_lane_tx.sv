// ===========================================================================
// pmr_lane_tx.sv : send path, DBI encode and tx launch
// ===========================================================================

module pmr_lane_tx
  import pmr_pkg::*;
(
  input  logic                clk,
  input  logic                launch_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                sd_valid,
  input  logic [RR_IDX_W-1:0] sd_entry,
  output logic [RR_IDX_W-1:0] read_entry,
  input  logic [63:0]         read_data,

  output logic                tx_clk,
  output logic [31:0]         tx_dq,
  output logic [3:0]          tx_dbi_n,
  output logic                tx_valid
);

  // -------------------------------------------------------------------------
  // Lane input register (edge 4)
  // -------------------------------------------------------------------------

  logic send_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_q <= 1'b0;
    end else begin
      send_q <= sd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= sd_entry;
  end

  // -------------------------------------------------------------------------
  // RR read register (edge 5)
  // -------------------------------------------------------------------------

  logic [63:0] burst;
  logic        first_due;
  logic        second_due;

  always_ff @(posedge clk) begin
    if (send_q) begin
      burst <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_due  <= 1'b0;
      second_due <= 1'b0;
    end else begin
      first_due  <= send_q;
      second_due <= first_due;
    end
  end

  // -------------------------------------------------------------------------
  // DBI encode and launch register (edge 6)
  // -------------------------------------------------------------------------

  function automatic logic [8:0] dbi_encode(input logic [7:0] data_byte);
    logic [3:0] ones;
    ones = 4'd0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'b000, data_byte[i]};
    end
    return (ones < 4'd4) ? {1'b0, ~data_byte} : {1'b1, data_byte};
  endfunction

  logic [31:0] launch_word;
  logic [31:0] encoded_dq;
  logic [3:0]  encoded_dbi_n;

  assign launch_word = first_due ? burst[31:0] : burst[63:32];

  always_comb begin
    for (int ui = 0; ui < 4; ui++) begin
      {encoded_dbi_n[ui], encoded_dq[8*ui +: 8]} = dbi_encode(launch_word[8*ui +: 8]);
    end
  end

  // The launch registers hold the complement of the pins, so that each flop's
  // inverted output drives its pin with no gate between them. The tx window
  // has no room for an inverter's delay and its derate.
  logic        launch_valid_n;
  logic [31:0] launch_dq_n;
  logic [3:0]  launch_dbi;

  // The launch registers and the tx clock gate run on launch_clk, the same
  // clock as clk from a branch of its own
  always_ff @(posedge launch_clk) begin
    if (!rst_n) begin
      launch_valid_n <= 1'b1;
      launch_dq_n    <= 32'hFFFF_FFFF;
      launch_dbi     <= 4'h0;
    end else if (first_due || second_due) begin
      launch_valid_n <= 1'b0;
      launch_dq_n    <= ~encoded_dq;
      launch_dbi     <= ~encoded_dbi_n;
    end else begin
      launch_valid_n <= 1'b1;
      launch_dq_n    <= 32'hFFFF_FFFF;
      launch_dbi     <= 4'h0;
    end
  end

  assign tx_valid = ~launch_valid_n;
  assign tx_dq    = ~launch_dq_n;
  assign tx_dbi_n = ~launch_dbi;

  // -------------------------------------------------------------------------
  // Tx clock driver
  // -------------------------------------------------------------------------

  logic clock_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= 1'b1;
    end
  end

  pmr_clock_gate u_tx_clock_gate (
    .clk         (launch_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

endmodule
