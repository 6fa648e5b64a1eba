// Two flops behind a clock buffer, for the hand-off bad cases
module handoff_case (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;

  wire clk_leaf;
  wire d_gated;
  wire first;
  wire second;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  AND2x2_ASAP7_75t_R reset_gate (.A(d), .B(rst_n), .Y(d_gated));
  DFFHQNx1_ASAP7_75t_R first_flop (.CLK(clk_leaf), .D(d_gated), .QN(first));
  DFFHQNx1_ASAP7_75t_R second_flop (.CLK(clk_leaf), .D(first), .QN(second));
  INVx1_ASAP7_75t_R output_inverter (.A(second), .Y(q));
endmodule
