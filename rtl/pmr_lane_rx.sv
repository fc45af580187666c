// ===========================================================================
// pmr_lane_rx.sv : rx capture, bit slip, training and CRC check
// ===========================================================================

module pmr_lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] rx_dq,
  input  logic [3:0]  rx_dbi_n,
  input  logic [3:0]  rx_crc,
  input  logic [3:0]  rx_frame,
  input  logic        restart_toggle,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_crc_ok,
  output logic [31:0] word_data,
  output logic        locked,
  output logic [1:0]  slip
);

  localparam logic [31:0] PATTERN_FIRST  = 32'hA3A2A1A0;
  localparam logic [31:0] PATTERN_SECOND = 32'hA7A6A5A4;
  localparam logic [4:0]  SLIP_CYCLES    = 5'd31;
  localparam logic [3:0]  LOCK_BURSTS    = 4'd8;

  // -------------------------------------------------------------------------
  // Input registers
  // -------------------------------------------------------------------------

  // One UI of the lane: {frame, crc, dbi_n, dq byte}
  logic [3:0][10:0] raw_ui;
  logic [3:0][10:0] last_ui;
  logic [7:0][10:0] stream_ui;
  logic [3:0][10:0] aligned_ui;

  always_ff @(posedge clk) begin
    for (int ui = 0; ui < 4; ui++) begin
      raw_ui[ui] <= {rx_frame[ui], rx_crc[ui], rx_dbi_n[ui], rx_dq[8*ui +: 8]};
    end
    last_ui <= raw_ui;
  end

  // -------------------------------------------------------------------------
  // Bit slip
  // -------------------------------------------------------------------------

  // A slip of k UI starts the word at UI k of the previous raw word. The
  // select is a one-hot copy of the slip, a cycle behind it.
  logic [3:0]       slip_select;
  logic [3:0][10:0] slipped_ui;

  assign stream_ui = {raw_ui, last_ui};

  always_ff @(posedge clk) begin
    slip_select <= 4'b0001 << slip;
  end

  always_comb begin
    for (int ui = 0; ui < 4; ui++) begin
      slipped_ui[ui] = '0;
      for (int shift = 0; shift < 4; shift++) begin
        if (slip_select[shift]) begin
          slipped_ui[ui] = slipped_ui[ui] | stream_ui[ui + shift];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    aligned_ui <= slipped_ui;
  end

  logic [31:0] aligned_dq;
  logic [3:0]  aligned_dbi_n;
  logic [3:0]  aligned_crc;
  logic [3:0]  aligned_frame;

  always_comb begin
    for (int ui = 0; ui < 4; ui++) begin
      aligned_dq[8*ui +: 8] = aligned_ui[ui][7:0];
      aligned_dbi_n[ui]     = aligned_ui[ui][8];
      aligned_crc[ui]       = aligned_ui[ui][9];
      aligned_frame[ui]     = aligned_ui[ui][10];
    end
  end

  // -------------------------------------------------------------------------
  // Burst framing
  // -------------------------------------------------------------------------

  logic last_first;
  logic is_first;

  // The word after a word 0 is always word 1, whatever its frame bits
  assign is_first = (aligned_frame == 4'hF) & ~last_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_first <= 1'b0;
    end else begin
      last_first <= is_first;
    end
  end

  // -------------------------------------------------------------------------
  // DBI decode and CRC shares
  // -------------------------------------------------------------------------

  // Each CRC bit is the parity of a fixed set of the 72 wire bits D[71:0]
  // (dbi_n of word 1, dbi_n of word 0, DQ word 1, DQ word 0). The sets are
  // built once from the serial rule, so that every bit is a balanced tree.
  function automatic logic [7:0][71:0] crc8_masks();
    logic [7:0][71:0] masks;
    logic [7:0]       crc;
    logic             feedback;
    for (int position = 0; position < 72; position++) begin
      crc = 8'h00;
      for (int i = 0; i < 72; i++) begin
        feedback = crc[7] ^ (i == position);
        crc      = {crc[6:0], 1'b0} ^ {5'b00000, feedback, feedback, feedback};
      end
      for (int j = 0; j < 8; j++) begin
        masks[j][position] = crc[j];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][71:0] CRC_MASKS = crc8_masks();

  // The CRC is linear, so each word's share is found on its own and the
  // check after word 1 is one XOR and a compare
  logic [71:0] first_bits;
  logic [71:0] second_bits;
  logic        checked_second;
  logic [31:0] checked_data;
  logic [3:0]  checked_crc;
  logic [7:0]  first_share;
  logic [7:0]  second_share;

  assign first_bits  = {4'h0, aligned_dbi_n, 32'h0, aligned_dq};
  assign second_bits = {aligned_dbi_n, 4'h0, aligned_dq, 32'h0};

  // last_first marks the checked word as a word 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_second <= 1'b0;
    end else begin
      checked_second <= last_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int ui = 0; ui < 4; ui++) begin
      checked_data[8*ui +: 8] <= aligned_dbi_n[ui] ? aligned_dq[8*ui +: 8] : ~aligned_dq[8*ui +: 8];
    end
    checked_crc <= aligned_crc;
    for (int j = 0; j < 8; j++) begin
      first_share[j]  <= ^(first_bits & CRC_MASKS[j]);
      second_share[j] <= ^(second_bits & CRC_MASKS[j]);
    end
  end

  // -------------------------------------------------------------------------
  // Burst CRC check
  // -------------------------------------------------------------------------

  logic [7:0] first_share_saved;
  logic [3:0] first_crc;

  always_ff @(posedge clk) begin
    if (last_first) begin
      first_share_saved <= first_share;
      first_crc         <= checked_crc;
    end
  end

  // -------------------------------------------------------------------------
  // Word register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_first  <= 1'b0;
      word_crc_ok <= 1'b0;
    end else begin
      word_valid  <= locked;
      word_first  <= last_first;
      word_crc_ok <= checked_second & ((first_share_saved ^ second_share) == {checked_crc, first_crc});
    end
  end

  always_ff @(posedge clk) begin
    word_data <= checked_data;
  end

  // -------------------------------------------------------------------------
  // Restart request
  // -------------------------------------------------------------------------

  logic restart_level;
  logic restart_seen;
  logic restart;

  pmr_sync u_restart_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (restart_toggle),
    .sync_out (restart_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_seen <= 1'b0;
    end else begin
      restart_seen <= restart_level;
    end
  end

  assign restart = restart_level ^ restart_seen;

  // -------------------------------------------------------------------------
  // Slip search
  // -------------------------------------------------------------------------

  logic       match_first;
  logic       match_second;
  logic [4:0] slip_timer;
  logic [3:0] match_count;
  logic       expect_second;
  logic       settling;
  logic       lock_now;

  assign match_first  = (aligned_dq == PATTERN_FIRST) & (aligned_frame == 4'hF);
  assign match_second = (aligned_dq == PATTERN_SECOND) & (aligned_frame == 4'h0);

  // The aligned word still holds the previous slip for two cycles after a change
  assign settling = slip_timer < 5'd2;
  assign lock_now = ~settling & expect_second & match_second & (match_count == LOCK_BURSTS - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      locked        <= 1'b0;
      slip          <= 2'd0;
      slip_timer    <= 5'd0;
      match_count   <= 4'd0;
      expect_second <= 1'b0;
    end else if (!locked) begin
      slip_timer <= slip_timer + 5'd1;
      if (lock_now) begin
        locked <= 1'b1;
      end else if (slip_timer == SLIP_CYCLES) begin
        slip          <= slip + 2'd1;
        match_count   <= 4'd0;
        expect_second <= 1'b0;
      end else if (settling) begin
        match_count   <= 4'd0;
        expect_second <= 1'b0;
      end else if (expect_second) begin
        expect_second <= 1'b0;
        match_count   <= match_second ? match_count + 4'd1 : 4'd0;
      end else if (match_first) begin
        expect_second <= 1'b1;
      end else begin
        match_count <= 4'd0;
      end
    end
  end

endmodule
