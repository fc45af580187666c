// ===========================================================================
// scan_shift.sv : shift driver and checker for every chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift #(
  parameter int  CHAINS    = 4,
  parameter real PERIOD_NS = 10.0
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Bit 31 of each word is the chain's inversion, the rest its length
  logic [31:0] expected [CHAINS];
  string       expect_file;

  int longest;
  int cycles;
  int length     [CHAINS];
  bit inversion  [CHAINS];
  int first_out  [CHAINS];
  int mismatches [CHAINS];
  int compared   [CHAINS];
  int first_bad  [CHAINS];

  // One pseudo-random stream a chain, kept for the whole run
  bit stream [CHAINS][$];

  initial begin
    scan_clk = 1'b0;
    scan_in  = '0;
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "scan_shift: no +expect=FILE");
    end
    $readmemh(expect_file, expected);
  end

  always #(PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  function automatic bit next_bit(inout logic [31:0] state);
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // scan_in changes and scan_out is sampled at the falling edges, the first
  // before any rising edge, so a bit applied at sample n is due at scan_out
  // at sample n + length.
  initial begin
    logic [31:0] state [CHAINS];
    int failed;

    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]     = int'(expected[chain][30:0]);
      inversion[chain]  = expected[chain][31];
      first_out[chain]  = -1;
      mismatches[chain] = 0;
      compared[chain]   = 0;
      first_bad[chain]  = -1;
      state[chain]      = 32'h1234_5678 + 32'h9e37_79b9 * (chain + 1);
      if (length[chain] > longest) longest = length[chain];
    end

    // Every chain is flushed past its end by at least 300 bits
    cycles = longest + 300;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[chain];
        if (first_out[chain] < 0 && !$isunknown(observed)) first_out[chain] = cycle;
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (observed !== (stream[chain][cycle - length[chain]] ^ inversion[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
        stream[chain].push_back(next_bit(state[chain]));
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // A chain passes when its output stays unknown for exactly its length,
    // since the flops start unknown, and then matches every bit
    failed = 0;
    $display(" chain length inversion first_out compared mismatches first_bad status");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = mismatches[chain] == 0 && first_out[chain] == length[chain] && length[chain] > 0;
      if (!pass) failed++;
      $display("%6d %6d %9d %9d %8d %10d %9d %s", chain, length[chain], inversion[chain],
               first_out[chain], compared[chain], mismatches[chain], first_bad[chain],
               pass ? "PASS" : "FAIL");
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
