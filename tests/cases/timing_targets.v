module pmr_lane (a, clk, y);
 input a;
 input clk;
 output y;
 wire n1;
 wire n2;
 BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(n1));
 INVx1_ASAP7_75t_L u_inverter (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(y));
 TAPCELL_ASAP7_75t_R tap_0 ();
 FILLERxp5_ASAP7_75t_R fill_0 ();
endmodule
module pmr_top (a, clk, y);
 input a;
 input clk;
 output [1:0] y;
 wire n1;
 BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(n1));
 pmr_lane u_lane0 (.a(n1), .clk(clk), .y(y[0]));
 pmr_lane u_lane1 (.a(n1), .clk(clk), .y(y[1]));
endmodule
