// Sum of the complex products over all taps, at full width
module dpd_phase_tap_sum
  import dpd_pkg::*;
#(
  parameter int PRODUCT_WIDTH = 34,
  parameter int WIDTH = 36
) (
  input  logic clk,
  input  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] products_real,
  input  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] products_imag,
  output logic [WIDTH-1:0] total_real,
  output logic [WIDTH-1:0] total_imag
);

  // Sign extension
  logic [TAPS-1:0][WIDTH-1:0] extended_real;
  logic [TAPS-1:0][WIDTH-1:0] extended_imag;

  for (genvar tap = 0; tap < TAPS; tap++) begin : extend
    assign extended_real[tap] = {{(WIDTH-PRODUCT_WIDTH){products_real[tap][PRODUCT_WIDTH-1]}}, products_real[tap]};
    assign extended_imag[tap] = {{(WIDTH-PRODUCT_WIDTH){products_imag[tap][PRODUCT_WIDTH-1]}}, products_imag[tap]};
  end

  // Carry-save, then one add
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  dpd_phase_csa_tree #(.ROWS(TAPS), .WIDTH(WIDTH)) u_real_tree (
    .rows(extended_real),
    .sum(real_sum),
    .carry(real_carry)
  );

  dpd_phase_csa_tree #(.ROWS(TAPS), .WIDTH(WIDTH)) u_imag_tree (
    .rows(extended_imag),
    .sum(imag_sum),
    .carry(imag_carry)
  );

  logic [WIDTH-1:0] next_real;
  logic [WIDTH-1:0] next_imag;

  dpd_phase_adder #(.WIDTH(WIDTH)) u_add_real (
    .first(real_sum),
    .second(real_carry),
    .sum(next_real)
  );

  dpd_phase_adder #(.WIDTH(WIDTH)) u_add_imag (
    .first(imag_sum),
    .second(imag_carry),
    .sum(next_imag)
  );

  always_ff @(posedge clk) begin
    total_real <= next_real;
    total_imag <= next_imag;
  end

endmodule
