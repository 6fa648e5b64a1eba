// Round half up at bit 14, saturate to 16 bits and gate the output sample
module dpd_phase_round
  import dpd_pkg::*;
#(
  parameter int WIDTH = 36
) (
  input  logic clk,
  input  logic enable,
  input  logic [WIDTH-1:0] total_real,
  input  logic [WIDTH-1:0] total_imag,
  output logic [LANE_WIDTH-1:0] sample
);

  logic [SAMPLE_WIDTH-1:0] rounded_real;
  logic [SAMPLE_WIDTH-1:0] rounded_imag;

  dpd_phase_saturate #(.WIDTH(WIDTH)) u_real (
    .total(total_real),
    .result(rounded_real)
  );

  dpd_phase_saturate #(.WIDTH(WIDTH)) u_imag (
    .total(total_imag),
    .result(rounded_imag)
  );

  always_ff @(posedge clk) begin
    sample <= enable ? {rounded_imag, rounded_real} : '0;
  end

endmodule
