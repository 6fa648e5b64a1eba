// Radix-4 Booth digits of one 16-bit sample, registered ahead of the multiplier
module dpd_phase_booth_encode
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic [SAMPLE_WIDTH-1:0] sample,
  output logic [SAMPLE_WIDTH/2-1:0] one,
  output logic [SAMPLE_WIDTH/2-1:0] two,
  output logic [SAMPLE_WIDTH/2-1:0] negative
);

  localparam int DIGITS = SAMPLE_WIDTH / 2;

  logic [SAMPLE_WIDTH:0] extended;

  assign extended = {sample, 1'b0};

  // Digit value is -2 * high + middle + low
  for (genvar digit = 0; digit < DIGITS; digit++) begin : encode
    logic low;
    logic middle;
    logic high;

    assign low = extended[2*digit];
    assign middle = extended[2*digit+1];
    assign high = extended[2*digit+2];

    always_ff @(posedge clk) begin
      one[digit] <= middle ^ low;
      two[digit] <= (high && !middle && !low) || (!high && middle && low);
      negative[digit] <= high;
    end
  end

endmodule
