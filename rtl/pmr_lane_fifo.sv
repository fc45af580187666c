// ===========================================================================
// pmr_lane_fifo.sv : rx to core word FIFO
// ===========================================================================

module pmr_lane_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic        write_first,
  input  logic        write_crc_ok,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic        read_first,
  output logic        read_crc_ok,
  output logic [31:0] read_data,
  output logic        read_lost
);

  localparam int               DEPTH      = 8;
  localparam int               PTR_W      = 4;
  localparam logic [PTR_W-1:0] PRIME_FILL = 4'd2;
  localparam logic [PTR_W-1:0] HIGH_FILL  = 4'd6;

  logic [34:0] storage [DEPTH];

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_next;
  logic [PTR_W-1:0] write_gray;

  assign write_next = write_ptr + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else begin
      write_ptr  <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst_n) begin
      storage[write_ptr[2:0]] <= {write_valid, write_first, write_crc_ok, write_data};
    end
  end

  // -------------------------------------------------------------------------
  // Read side
  // -------------------------------------------------------------------------

  logic [PTR_W-1:0] write_gray_sync;
  logic [PTR_W-1:0] write_ptr_sync;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] fill;
  logic             primed;

  pmr_sync #(
    .WIDTH (PTR_W)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < PTR_W; i++) begin
      write_ptr_sync[i] = ^(write_gray_sync >> i);
    end
  end

  assign fill = write_ptr_sync - read_ptr;

  // Priming sets the read pointer a fixed distance behind the synchronized
  // write pointer, so the latency does not depend on which side left reset
  // first. A fill outside the normal band means lost words, and the read
  // side primes again.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_ptr    <= '0;
      primed      <= 1'b0;
      read_valid  <= 1'b0;
      read_first  <= 1'b0;
      read_crc_ok <= 1'b0;
      read_lost   <= 1'b0;
    end else if (!primed) begin
      read_valid  <= 1'b0;
      read_first  <= 1'b0;
      read_crc_ok <= 1'b0;
      read_lost   <= 1'b0;
      if (fill >= PRIME_FILL) begin
        primed   <= 1'b1;
        read_ptr <= write_ptr_sync - PRIME_FILL;
      end
    end else if (fill == 4'd0 || fill > HIGH_FILL) begin
      primed      <= 1'b0;
      read_valid  <= 1'b0;
      read_first  <= 1'b0;
      read_crc_ok <= 1'b0;
      read_lost   <= 1'b1;
    end else begin
      read_ptr    <= read_ptr + 4'd1;
      read_valid  <= storage[read_ptr[2:0]][34];
      read_first  <= storage[read_ptr[2:0]][33];
      read_crc_ok <= storage[read_ptr[2:0]][32];
      read_lost   <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    read_data <= storage[read_ptr[2:0]][31:0];
  end

endmodule
