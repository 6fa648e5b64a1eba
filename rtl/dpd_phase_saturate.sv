// (total + 2^13) >>> 14, saturated to a signed 16-bit value
module dpd_phase_saturate
  import dpd_pkg::*;
#(
  parameter int WIDTH = 36
) (
  input  logic [WIDTH-1:0] total,
  output logic [SAMPLE_WIDTH-1:0] result
);

  localparam int FRACTION = 14;
  localparam int KEPT = WIDTH - FRACTION + 1;
  localparam logic [SAMPLE_WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(SAMPLE_WIDTH-1){1'b0}}};
  localparam logic [SAMPLE_WIDTH-1:0] MOST_POSITIVE = {1'b0, {(SAMPLE_WIDTH-1){1'b1}}};

  // Adding one at bit 13 and dropping 14 bits is the same as adding one to
  // total[WIDTH-1:13] and dropping its lowest bit
  logic [KEPT:0] incremented;
  logic [KEPT-1:0] shifted;
  logic overflow;

  dpd_phase_adder #(.WIDTH(KEPT + 1)) u_round (
    .first({total[WIDTH-1], total[WIDTH-1:FRACTION-1]}),
    .second({{KEPT{1'b0}}, 1'b1}),
    .sum(incremented)
  );

  assign shifted = incremented[KEPT:1];
  assign overflow = shifted[KEPT-1:SAMPLE_WIDTH-1] != {(KEPT-SAMPLE_WIDTH+1){shifted[KEPT-1]}};
  assign result = !overflow ? shifted[SAMPLE_WIDTH-1:0] : shifted[KEPT-1] ? MOST_NEGATIVE : MOST_POSITIVE;

endmodule
