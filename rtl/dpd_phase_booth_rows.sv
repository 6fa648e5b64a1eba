// Partial product rows of one Booth multiply, sample digits times a 17-bit gain sum
module dpd_phase_booth_rows
  import dpd_pkg::*;
#(
  parameter int WIDTH = 34
) (
  input  logic [SAMPLE_WIDTH/2-1:0] one,
  input  logic [SAMPLE_WIDTH/2-1:0] two,
  input  logic [SAMPLE_WIDTH/2-1:0] negative,
  input  logic invert,
  input  logic [SAMPLE_WIDTH:0] multiplicand,
  output logic [SAMPLE_WIDTH/2-1:0][WIDTH-1:0] rows,
  output logic last_flip
);

  localparam int DIGITS = SAMPLE_WIDTH / 2;
  localparam int ROW_WIDTH = SAMPLE_WIDTH + 2;

  logic [DIGITS-1:0] flip;

  assign last_flip = flip[DIGITS-1];

  // Each row is +-1 or +-2 times the multiplicand in 18 bits, with its sign bit inverted.
  // The caller adds a constant that undoes the inverted signs, and the +1 of a negated row
  // rides in the free bits of the next row.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : row_build
    logic [ROW_WIDTH-1:0] multiple;
    logic [ROW_WIDTH-1:0] signed_multiple;
    logic [WIDTH-1:0] placed;

    assign flip[digit] = negative[digit] ^ invert;
    assign multiple = ({ROW_WIDTH{one[digit]}} & {multiplicand[SAMPLE_WIDTH], multiplicand}) | ({ROW_WIDTH{two[digit]}} & {multiplicand, 1'b0});
    assign signed_multiple = multiple ^ {ROW_WIDTH{flip[digit]}};
    assign placed = WIDTH'({!signed_multiple[ROW_WIDTH-1], signed_multiple[ROW_WIDTH-2:0]}) << (2 * digit);

    if (digit == 0) begin : first
      assign rows[digit] = placed;
    end else begin : next
      assign rows[digit] = placed | (WIDTH'(flip[digit-1]) << (2 * digit - 2));
    end
  end

endmodule
