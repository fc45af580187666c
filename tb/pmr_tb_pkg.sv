// ===========================================================================
// pmr_tb_pkg.sv : wire format helpers for the testbench
// ===========================================================================

package pmr_tb_pkg;

  // ---------------------------------------------------------------------------
  // Write status
  // ---------------------------------------------------------------------------

  localparam int WRITE_GOOD    = 0;
  localparam int WRITE_DROPPED = 1;
  localparam int WRITE_MAYBE   = 2;

  // ---------------------------------------------------------------------------
  // Burst CRC-8, polynomial 0x07, D[0] first
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] crc8(input logic [71:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int j = 0; j < 72; j++) begin
      feedback = crc[7] ^ bits[j];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // ---------------------------------------------------------------------------
  // DBI, DC balancing per byte
  // ---------------------------------------------------------------------------

  function automatic int zero_bits(input logic [7:0] value);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++) begin
      if (!value[b]) count++;
    end
    return count;
  endfunction

  // Returns {dbi_n, wire byte}
  function automatic logic [8:0] dbi_encode(input logic [7:0] value);
    if (zero_bits(value) > 4) return {1'b0, ~value};
    return {1'b1, value};
  endfunction

  // One lane word of four bytes: {dbi_n[3:0], dq[31:0]}
  function automatic logic [35:0] dbi_encode_word(input logic [31:0] word);
    logic [31:0] dq;
    logic [3:0]  dbi_n;
    logic [8:0]  coded;
    for (int u = 0; u < 4; u++) begin
      coded = dbi_encode(word[8*u +: 8]);
      dq[8*u +: 8] = coded[7:0];
      dbi_n[u] = coded[8];
    end
    return {dbi_n, dq};
  endfunction

  function automatic logic [31:0] dbi_decode_word(input logic [31:0] dq, input logic [3:0] dbi_n);
    logic [31:0] word;
    for (int u = 0; u < 4; u++) begin
      word[8*u +: 8] = dbi_n[u] ? dq[8*u +: 8] : ~dq[8*u +: 8];
    end
    return word;
  endfunction

endpackage
