// Complex product of one tap, x(n-m) times the gain sum, over two pipeline stages.
// The first stage builds the Booth rows of both real products and both imaginary products
// and reduces each part to a carry-save pair. The second stage adds each pair.
// The real part negates its Q by Q product through the Booth digits.
module dpd_phase_complex_multiply
  import dpd_pkg::*;
#(
  parameter int WIDTH = 34
) (
  input  logic clk,
  input  logic [SAMPLE_WIDTH/2-1:0] one_i,
  input  logic [SAMPLE_WIDTH/2-1:0] two_i,
  input  logic [SAMPLE_WIDTH/2-1:0] negative_i,
  input  logic [SAMPLE_WIDTH/2-1:0] one_q,
  input  logic [SAMPLE_WIDTH/2-1:0] two_q,
  input  logic [SAMPLE_WIDTH/2-1:0] negative_q,
  input  logic [SAMPLE_WIDTH:0] gain_i,
  input  logic [SAMPLE_WIDTH:0] gain_q,
  output logic [WIDTH-1:0] product_real,
  output logic [WIDTH-1:0] product_imag
);

  localparam int DIGITS = SAMPLE_WIDTH / 2;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LAST_FLIP = 2 * DIGITS - 2;

  // Undoes the inverted sign bits of all rows of two products
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(2) << (SAMPLE_WIDTH + 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // Real part, xI * gI - xQ * gQ
  logic [DIGITS-1:0][WIDTH-1:0] real_first_rows;
  logic [DIGITS-1:0][WIDTH-1:0] real_second_rows;
  logic real_first_flip;
  logic real_second_flip;
  logic [WIDTH-1:0] real_constant;
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;

  dpd_phase_booth_rows #(.WIDTH(WIDTH)) u_real_first (
    .one(one_i),
    .two(two_i),
    .negative(negative_i),
    .invert(1'b0),
    .multiplicand(gain_i),
    .rows(real_first_rows),
    .last_flip(real_first_flip)
  );

  dpd_phase_booth_rows #(.WIDTH(WIDTH)) u_real_second (
    .one(one_q),
    .two(two_q),
    .negative(negative_q),
    .invert(1'b1),
    .multiplicand(gain_q),
    .rows(real_second_rows),
    .last_flip(real_second_flip)
  );

  // The two last +1 bits share a weight, so they enter the constant row as a half adder
  assign real_constant = SIGN_CONSTANT | (WIDTH'(real_first_flip && real_second_flip) << (LAST_FLIP + 1)) | (WIDTH'(real_first_flip ^ real_second_flip) << LAST_FLIP);

  dpd_phase_csa_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_real_tree (
    .rows({real_constant, real_second_rows, real_first_rows}),
    .sum(real_sum),
    .carry(real_carry)
  );

  // Imaginary part, xI * gQ + xQ * gI
  logic [DIGITS-1:0][WIDTH-1:0] imag_first_rows;
  logic [DIGITS-1:0][WIDTH-1:0] imag_second_rows;
  logic imag_first_flip;
  logic imag_second_flip;
  logic [WIDTH-1:0] imag_constant;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  dpd_phase_booth_rows #(.WIDTH(WIDTH)) u_imag_first (
    .one(one_i),
    .two(two_i),
    .negative(negative_i),
    .invert(1'b0),
    .multiplicand(gain_q),
    .rows(imag_first_rows),
    .last_flip(imag_first_flip)
  );

  dpd_phase_booth_rows #(.WIDTH(WIDTH)) u_imag_second (
    .one(one_q),
    .two(two_q),
    .negative(negative_q),
    .invert(1'b0),
    .multiplicand(gain_i),
    .rows(imag_second_rows),
    .last_flip(imag_second_flip)
  );

  assign imag_constant = SIGN_CONSTANT | (WIDTH'(imag_first_flip && imag_second_flip) << (LAST_FLIP + 1)) | (WIDTH'(imag_first_flip ^ imag_second_flip) << LAST_FLIP);

  dpd_phase_csa_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_imag_tree (
    .rows({imag_constant, imag_second_rows, imag_first_rows}),
    .sum(imag_sum),
    .carry(imag_carry)
  );

  // Carry-save register
  logic [WIDTH-1:0] real_sum_q;
  logic [WIDTH-1:0] real_carry_q;
  logic [WIDTH-1:0] imag_sum_q;
  logic [WIDTH-1:0] imag_carry_q;

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // Carry-propagate add
  logic [WIDTH-1:0] next_real;
  logic [WIDTH-1:0] next_imag;

  dpd_phase_adder #(.WIDTH(WIDTH)) u_add_real (
    .first(real_sum_q),
    .second(real_carry_q),
    .sum(next_real)
  );

  dpd_phase_adder #(.WIDTH(WIDTH)) u_add_imag (
    .first(imag_sum_q),
    .second(imag_carry_q),
    .sum(next_imag)
  );

  always_ff @(posedge clk) begin
    product_real <= next_real;
    product_imag <= next_imag;
  end

endmodule
