// Read register of one table, holding the half of the sample's set
module dpd_phase_half_select
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic set,
  input  logic [TABLE_WIDTH-1:0] read_data,
  output logic [LANE_WIDTH-1:0] entry
);

  // One mux between the macro pins and the flop
  always_ff @(posedge clk) begin
    entry <= set ? read_data[TABLE_WIDTH-1:LANE_WIDTH] : read_data[LANE_WIDTH-1:0];
  end

endmodule
