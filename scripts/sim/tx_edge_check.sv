// ===========================================================================
// tx_edge_check.sv : tx data change only with a rising edge of their tx_clk
// ===========================================================================

`timescale 1ns/1ps

// In shift the tx clock gate forwards scan_clk, and the PHY can take tx
// data only with that clock. This check holds the netlist to the relation
// that the functional window rests on, in shift too: every change of a
// lane's tx data, dbi or valid falls in the time step of a rising edge of
// that lane's tx_clk. It is judged at the next falling edge of scan_clk.

module tx_edge_check #(
  parameter int LANES = 1
) (
  input logic                scan_clk,
  input logic [LANES-1:0]    tx_clk,
  input logic [32*LANES-1:0] tx_dq,
  input logic [4*LANES-1:0]  tx_dbi_n,
  input logic [LANES-1:0]    tx_valid
);

  int changes;
  int edges;
  int faults;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wire [36:0] data = {tx_valid[lane], tx_dbi_n[4*lane +: 4], tx_dq[32*lane +: 32]};
    realtime    change_time;
    realtime    edge_time;
    bit         changed;

    initial begin
      change_time = -1.0;
      edge_time   = -2.0;
      changed     = 1'b0;
    end

    always @(data) begin
      change_time = $realtime;
      changed     = 1'b1;
    end

    always @(posedge tx_clk[lane]) begin
      edge_time = $realtime;
      edges++;
    end

    always @(negedge scan_clk) begin
      if (changed) begin
        changes++;
        if (change_time != edge_time) begin
          faults++;
          if (faults <= 5) begin
            $error("TX EDGE: lane %0d tx data changed at %0.3f ns, last tx_clk rise at %0.3f ns",
                   lane, change_time, edge_time);
          end
        end
        changed = 1'b0;
      end
    end
  end

  final begin
    if (faults > 0 || changes == 0 || edges == 0) begin
      $error("TX EDGE FAIL: %0d of %0d tx data changes off a tx_clk rise, %0d tx_clk rises",
             faults, changes, edges);
    end else begin
      $display("TX EDGE PASS: %0d tx data changes, each with a tx_clk rise (%0d rises)", changes, edges);
    end
  end

endmodule
