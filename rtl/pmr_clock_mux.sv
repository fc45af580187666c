// ===========================================================================
// pmr_clock_mux.sv : functional or scan clock select
// ===========================================================================

module pmr_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // Kit cells are instantiated so that synthesis adds no consensus term,
  // which would keep the deselected clock live under case analysis
  INVx1_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (func_clk),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
