// Pipeline stage 13: output register at the east pins
module dpd_output_stage
  import dpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mbist_mode,

  input  logic                  phase_valid,
  input  logic [DATA_WIDTH-1:0] phase_data,

  output logic                  out_valid,
  output logic [DATA_WIDTH-1:0] out_data
);

  logic pass;

  assign pass = rst_n & ~mbist_mode;

  always_ff @(posedge clk) begin
    out_valid <= pass & phase_valid;
    out_data <= pass ? phase_data : '0;
  end

endmodule
