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

  always_ff @(posedge clk) begin
    sum_i <= {gain[I_SIGN], gain[I_SIGN:0]} + {cross_term[I_SIGN], cross_term[I_SIGN:0]};
    sum_q <= {gain[Q_SIGN], gain[Q_SIGN:SAMPLE_WIDTH]} + {cross_term[Q_SIGN], cross_term[Q_SIGN:SAMPLE_WIDTH]};
  end

endmodule
