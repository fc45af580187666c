// ===========================================================================
// pmr_lane_rrb.sv : read-return entries of the lane
// ===========================================================================

module pmr_lane_rrb
  import pmr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                rd_valid,
  input  logic [RR_IDX_W-1:0] rd_entry,
  input  logic                rd_beat,
  input  logic [31:0]         rd_data,

  input  logic                copy_valid,
  input  logic [RR_IDX_W-1:0] copy_entry,
  input  logic [63:0]         copy_data,

  input  logic [RR_IDX_W-1:0] read_entry,
  output logic [63:0]         read_data
);

  // -------------------------------------------------------------------------
  // Lane input register
  // -------------------------------------------------------------------------

  logic                media_q;
  logic [RR_IDX_W-1:0] media_entry_q;
  logic                media_beat_q;
  logic [31:0]         media_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      media_q <= 1'b0;
    end else begin
      media_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    media_entry_q <= rd_entry;
    media_beat_q  <= rd_beat;
    media_data_q  <= rd_data;
  end

  // -------------------------------------------------------------------------
  // Entry storage
  // -------------------------------------------------------------------------

  // A media word fills one half of an entry and a forward copy both, so each
  // half has its own clock gate. A copy and a media word for different
  // entries can land in the same cycle.
  logic [31:0] entry_word [RR_DEPTH][2];

  for (genvar entry = 0; entry < RR_DEPTH; entry++) begin : g_entry
    logic copy_hit;

    assign copy_hit = copy_valid & (copy_entry == RR_IDX_W'(entry));

    for (genvar word = 0; word < 2; word++) begin : g_word
      logic        media_hit;
      logic        word_clk;
      logic [31:0] data;

      assign media_hit = media_q & (media_entry_q == RR_IDX_W'(entry)) & (media_beat_q == 1'(word));

      pmr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (copy_hit | media_hit),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        data <= copy_hit ? copy_data[32*word +: 32] : media_data_q;
      end

      assign entry_word[entry][word] = data;
    end
  end

  // -------------------------------------------------------------------------
  // Send read
  // -------------------------------------------------------------------------

  assign read_data = {entry_word[read_entry][1], entry_word[read_entry][0]};

endmodule
