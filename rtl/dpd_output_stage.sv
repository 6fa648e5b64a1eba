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

  // The partitions' BIST select follows the mode two cycles late, and a table read leaves
  // this register seven edges after the read. The gate stays closed that long after the mode
  // falls, so no sample whose reads the BIST leg took gets out.
  localparam logic [3:0] DRAIN_CYCLES = 4'd9;

  logic [3:0] drain;
  logic       pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (mbist_mode) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != '0) begin
      drain <= drain - 4'd1;
    end
  end

  assign pass = rst_n & ~mbist_mode & (drain == '0);

  always_ff @(posedge clk) begin
    out_valid <= pass & phase_valid;
    out_data <= pass ? phase_data : '0;
  end

endmodule
