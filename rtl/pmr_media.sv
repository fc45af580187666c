// ===========================================================================
// pmr_media.sv : media banks, read slots, read and drain buses
// ===========================================================================

module pmr_media
  import pmr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     flush,

  input  logic                     md_valid,
  input  logic                     md_late,
  input  logic [1:0]               md_bank,
  input  logic [6:0]               md_word,
  input  logic [RR_IDX_W-1:0]      md_rr,
  input  logic [TRACKER_IDX_W-1:0] md_index,
  output logic [1:0]               bus_busy,

  input  logic                     write_valid,
  input  logic [1:0]               write_bank,
  input  logic [7:0]               write_addr,
  input  logic [31:0]              dr_data [LANES],

  output logic [1:0]               rd_valid,
  output logic [RR_IDX_W-1:0]      rd_entry [2],
  output logic [1:0]               rd_beat,
  output logic [31:0]              rd_data [LANES],

  output logic                     md_land_valid,
  output logic [TRACKER_IDX_W-1:0] md_land_index
);

  // -------------------------------------------------------------------------
  // Read slots: slot j holds the bank read j edges ahead
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic                     valid;
    logic [1:0]               bank;
    logic [7:0]               addr;
    logic [RR_IDX_W-1:0]      rr;
    logic                     beat;
    logic [TRACKER_IDX_W-1:0] index;
  } slot_t;

  slot_t slot [2:4];
  slot_t beat0;
  slot_t beat1;
  slot_t slot_next [2:4];
  slot_t empty;

  assign empty = '0;

  always_comb begin
    beat0.valid = 1'b1;
    beat0.bank  = md_bank;
    beat0.addr  = {md_word, 1'b0};
    beat0.rr    = md_rr;
    beat0.beat  = 1'b0;
    beat0.index = md_index;
    beat1       = beat0;
    beat1.addr  = {md_word, 1'b1};
    beat1.beat  = 1'b1;
  end

  assign bus_busy = {slot[4].valid, slot[3].valid};

  always_comb begin
    slot_next[2] = slot[3];
    slot_next[3] = slot[4];
    slot_next[4] = empty;
    if (md_valid && !md_late) begin
      slot_next[2] = beat0;
      slot_next[3] = beat1;
    end else if (md_valid) begin
      slot_next[3] = beat0;
      slot_next[4] = beat1;
    end
  end

  // On power-fail a read whose first beat is not yet issued is dropped, so
  // only the second beat of a read already at its bank is kept
  logic keep_second;

  assign keep_second = slot[3].valid && slot[3].beat && slot[2].valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot[2] <= empty;
      slot[3] <= empty;
      slot[4] <= empty;
    end else if (flush) begin
      slot[2] <= keep_second ? slot[3] : empty;
      slot[3] <= empty;
      slot[4] <= empty;
    end else begin
      slot[2] <= slot_next[2];
      slot[3] <= slot_next[3];
      slot[4] <= slot_next[4];
    end
  end

  // -------------------------------------------------------------------------
  // Macro inputs, one register set for each half next to its cluster
  // -------------------------------------------------------------------------

  logic [3:0]   bank_ce   [2];
  logic [3:0]   bank_we   [2];
  logic [7:0]   bank_addr [2][4];
  logic [127:0] bank_wdata [2];
  logic [127:0] bank_rdata [2][4];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int b = 0; b < 4; b++) begin
        if (!rst_n) begin
          bank_ce[h][b] <= 1'b0;
          bank_we[h][b] <= 1'b0;
        end else begin
          bank_ce[h][b] <= (slot[2].valid && (slot[2].bank == 2'(b)))
                        || (write_valid && (write_bank == 2'(b)));
          bank_we[h][b] <= write_valid && (write_bank == 2'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int b = 0; b < 4; b++) begin
        bank_addr[h][b] <= (write_valid && (write_bank == 2'(b))) ? write_addr : slot[2].addr;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Drain data register, loaded in the cycle before the bank write
  // -------------------------------------------------------------------------

  logic drain_clk;

  pmr_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    for (int h = 0; h < 2; h++) begin
      bank_wdata[h] <= {dr_data[4*h+3], dr_data[4*h+2], dr_data[4*h+1], dr_data[4*h]};
    end
  end

  // -------------------------------------------------------------------------
  // Macros: bank b, half h
  // -------------------------------------------------------------------------

  pmr_sram_256x128 u_bank0_half0 (
    .clk   (clk),
    .ce    (bank_ce[0][0]),
    .we    (bank_we[0][0]),
    .addr  (bank_addr[0][0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0][0])
  );

  pmr_sram_256x128 u_bank1_half0 (
    .clk   (clk),
    .ce    (bank_ce[0][1]),
    .we    (bank_we[0][1]),
    .addr  (bank_addr[0][1]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0][1])
  );

  pmr_sram_256x128 u_bank2_half0 (
    .clk   (clk),
    .ce    (bank_ce[0][2]),
    .we    (bank_we[0][2]),
    .addr  (bank_addr[0][2]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0][2])
  );

  pmr_sram_256x128 u_bank3_half0 (
    .clk   (clk),
    .ce    (bank_ce[0][3]),
    .we    (bank_we[0][3]),
    .addr  (bank_addr[0][3]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0][3])
  );

  pmr_sram_256x128 u_bank0_half1 (
    .clk   (clk),
    .ce    (bank_ce[1][0]),
    .we    (bank_we[1][0]),
    .addr  (bank_addr[1][0]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1][0])
  );

  pmr_sram_256x128 u_bank1_half1 (
    .clk   (clk),
    .ce    (bank_ce[1][1]),
    .we    (bank_we[1][1]),
    .addr  (bank_addr[1][1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1][1])
  );

  pmr_sram_256x128 u_bank2_half1 (
    .clk   (clk),
    .ce    (bank_ce[1][2]),
    .we    (bank_we[1][2]),
    .addr  (bank_addr[1][2]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1][2])
  );

  pmr_sram_256x128 u_bank3_half1 (
    .clk   (clk),
    .ce    (bank_ce[1][3]),
    .we    (bank_we[1][3]),
    .addr  (bank_addr[1][3]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1][3])
  );

  // -------------------------------------------------------------------------
  // Read return: access edge, then the bus register by the lane row
  // -------------------------------------------------------------------------

  slot_t issue_q;
  slot_t access_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q  <= empty;
      access_q <= empty;
    end else begin
      issue_q  <= slot[2];
      access_q <= issue_q;
    end
  end

  logic read_clk;

  pmr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_q.valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  logic [127:0] read_word [2];

  always_ff @(posedge read_clk) begin
    for (int h = 0; h < 2; h++) begin
      read_word[h] <= bank_rdata[h][access_q.bank];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rd_data[l] = read_word[l / 4][32 * (l % 4) +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= {2{access_q.valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      rd_entry[h] <= access_q.rr;
      rd_beat[h]  <= access_q.beat;
    end
  end

  // -------------------------------------------------------------------------
  // Landing: the lanes write the second word two edges after the bus register
  // -------------------------------------------------------------------------

  logic                     return_last_q;
  logic [TRACKER_IDX_W-1:0] return_index_q;
  logic                     land_q;
  logic [TRACKER_IDX_W-1:0] land_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_last_q <= 1'b0;
      land_q        <= 1'b0;
    end else begin
      return_last_q <= access_q.valid && access_q.beat;
      land_q        <= return_last_q;
    end
  end

  always_ff @(posedge clk) begin
    return_index_q <= access_q.index;
    land_index_q   <= return_index_q;
  end

  assign md_land_valid = land_q;
  assign md_land_index = land_index_q;

endmodule
