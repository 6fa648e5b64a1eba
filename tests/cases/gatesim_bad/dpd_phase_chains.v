// Hand-written dpd_phase shell with five scan chains of four flops, two of them broken.
// Chain 1 is cut: its second flop takes a tie instead of the first flop's output. Chain 3
// has the scan inputs of its flops 1 and 3 swapped, so only flops 0 and 3 stay on it and
// flops 1 and 2 shift in a loop of their own.
module dpd_phase (clk, rst_n, phase_id, tap_valid, tap_set, tap_loaded, tap_sample_cur,
    tap_sample_prev, tap_index_cur, tap_index_prev, coef_valid, coef_tap, coef_addr,
    coef_half, coef_gain, coef_cross, mbist_clear, mbist_write, mbist_read, mbist_addr,
    mbist_data, mbist_fail, out_valid, out_data, test_se, mbist_select, test_si, test_so);
 input clk;
 input rst_n;
 input [1:0] phase_id;
 input tap_valid;
 input tap_set;
 input tap_loaded;
 input [127:0] tap_sample_cur;
 input [63:0] tap_sample_prev;
 input [23:0] tap_index_cur;
 input [17:0] tap_index_prev;
 input coef_valid;
 input [1:0] coef_tap;
 input [5:0] coef_addr;
 input coef_half;
 input [31:0] coef_gain;
 input [31:0] coef_cross;
 input mbist_clear;
 input mbist_write;
 input mbist_read;
 input [5:0] mbist_addr;
 input mbist_data;
 output [5:0] mbist_fail;
 output out_valid;
 output [31:0] out_data;
 input test_se;
 input mbist_select;
 input [4:0] test_si;
 output [4:0] test_so;

 wire [4:0] head;
 wire [3:0] chain0;
 wire [3:0] chain1;
 wire [3:0] chain2;
 wire [3:0] chain3;
 wire [3:0] chain4;
 wire tie_low;

 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(test_si[0]), .Y(head[0]));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(test_si[1]), .Y(head[1]));
 BUFx2_ASAP7_75t_L scan_in_buffer_2 (.A(test_si[2]), .Y(head[2]));
 BUFx2_ASAP7_75t_L scan_in_buffer_3 (.A(test_si[3]), .Y(head[3]));
 BUFx2_ASAP7_75t_L scan_in_buffer_4 (.A(test_si[4]), .Y(head[4]));
 TIELOx1_ASAP7_75t_L tie (.L(tie_low));

 SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(head[0]), .QN(chain0[0]));
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain0[0]), .QN(chain0[1]));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain0[1]), .QN(chain0[2]));
 SDFHx1_ASAP7_75t_SL chain0_flop3 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain0[2]), .QN(chain0[3]));

 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(head[1]), .QN(chain1[0]));
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(tie_low), .QN(chain1[1]));
 SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain1[1]), .QN(chain1[2]));
 SDFHx1_ASAP7_75t_L chain1_flop3 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain1[2]), .QN(chain1[3]));

 SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(head[2]), .QN(chain2[0]));
 SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain2[0]), .QN(chain2[1]));
 SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain2[1]), .QN(chain2[2]));
 SDFHx1_ASAP7_75t_L chain2_flop3 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain2[2]), .QN(chain2[3]));

 SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(head[3]), .QN(chain3[0]));
 SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain3[2]), .QN(chain3[1]));
 SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain3[1]), .QN(chain3[2]));
 SDFHx1_ASAP7_75t_L chain3_flop3 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain3[0]), .QN(chain3[3]));

 SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(head[4]), .QN(chain4[0]));
 SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain4[0]), .QN(chain4[1]));
 SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain4[1]), .QN(chain4[2]));
 SDFHx1_ASAP7_75t_L chain4_flop3 (.CLK(clk), .D(tie_low), .SE(test_se), .SI(chain4[2]), .QN(chain4[3]));

 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain0[3]), .Y(test_so[0]));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(chain1[3]), .Y(test_so[1]));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(chain2[3]), .Y(test_so[2]));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(chain3[3]), .Y(test_so[3]));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(chain4[3]), .Y(test_so[4]));
endmodule
