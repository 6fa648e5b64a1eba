// Gain plus cross-term of one tap, 17-bit signed I and Q
module dpd_phase_gain_sum
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic [LANE_WIDTH-1:0] gain,
  input  logic [LANE_WIDTH-1:0] cross_term,
  output logic [SAMPLE_WIDTH:0] sum_i,
  output logic [SAMPLE_WIDTH:0] sum_q
);

  localparam int I_SIGN = SAMPLE_WIDTH - 1;
  localparam int Q_SIGN = LANE_WIDTH - 1;

  logic [SAMPLE_WIDTH:0] next_i;
  logic [SAMPLE_WIDTH:0] next_q;

  dpd_phase_adder #(.WIDTH(SAMPLE_WIDTH + 1)) u_add_i (
    .first({gain[I_SIGN], gain[I_SIGN:0]}),
    .second({cross_term[I_SIGN], cross_term[I_SIGN:0]}),
    .sum(next_i)
  );

  dpd_phase_adder #(.WIDTH(SAMPLE_WIDTH + 1)) u_add_q (
    .first({gain[Q_SIGN], gain[Q_SIGN:SAMPLE_WIDTH]}),
    .second({cross_term[Q_SIGN], cross_term[Q_SIGN:SAMPLE_WIDTH]}),
    .sum(next_q)
  );

  always_ff @(posedge clk) begin
    sum_i <= next_i;
    sum_q <= next_q;
  end

endmodule
