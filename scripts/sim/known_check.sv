// ===========================================================================
// known_check.sv : one output held to 0 or 1
// ===========================================================================

`timescale 1ns/1ps

package known_check_pkg;

  int   failures = 0;
  event report;

endpackage

module known_check #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             sample,
  input logic             active,
  input logic             valid,
  input logic [WIDTH-1:0] value
);

  import known_check_pkg::*;

  int  unknown_samples = 0;
  real first_unknown   = -1.0;
  real last_unknown    = -1.0;

  // Unknowns before the window opens are only reported. A field that a valid
  // qualifies is held known only while the valid is high, and the valid
  // itself must then be known too.
  always @(sample) begin
    if (valid !== 1'b0 && $isunknown({valid, value})) begin
      last_unknown = $realtime;
      if (active) begin
        if (unknown_samples == 0) begin
          first_unknown = $realtime;
          failures++;
        end
        unknown_samples++;
      end
    end
  end

  always @(report) begin
    string name;
    name = NAME;
    while (name.len() < 16) name = {name, " "};
    $display("%s %5d %12.3f %12.3f %8d %s", name, WIDTH, last_unknown, first_unknown,
             unknown_samples, unknown_samples == 0 ? "PASS" : "FAIL");
  end

endmodule
