// Coefficient write decode and BIST muxes in front of the table macros
module dpd_phase_macro_inputs
  import dpd_pkg::*;
(
  input  logic bist_select,
  input  logic tap_valid,
  input  logic [TAPS:0][INDEX_WIDTH-1:0] window_indices,
  input  logic coef_valid,
  input  logic [1:0] coef_tap,
  input  logic [INDEX_WIDTH-1:0] coef_addr,
  input  logic coef_half,
  input  logic [LANE_WIDTH-1:0] coef_gain,
  input  logic [LANE_WIDTH-1:0] coef_cross,
  input  logic mbist_write,
  input  logic mbist_read,
  input  logic [INDEX_WIDTH-1:0] mbist_addr,
  input  logic mbist_data,
  output logic read_enable,
  output logic [TAPS:0][INDEX_WIDTH-1:0] read_address,
  output logic [TAPS-1:0] write_enable,
  output logic [INDEX_WIDTH-1:0] write_address,
  output logic write_mask_low,
  output logic write_mask_high,
  output logic [LANE_WIDTH-1:0] gain_write_data,
  output logic [LANE_WIDTH-1:0] cross_write_data
);

  // Read port. Invalid cycles skip the read, since their outputs are zero.
  assign read_enable = bist_select ? mbist_read : tap_valid;

  for (genvar delay = 0; delay <= TAPS; delay++) begin : read_select
    assign read_address[delay] = bist_select ? mbist_addr : window_indices[delay];
  end

  // Write port, both tables of one tap together
  for (genvar tap = 0; tap < TAPS; tap++) begin : write_select
    assign write_enable[tap] = bist_select ? mbist_write : coef_valid && coef_tap == tap;
  end

  assign write_address = bist_select ? mbist_addr : coef_addr;
  assign write_mask_low = bist_select || !coef_half;
  assign write_mask_high = bist_select || coef_half;
  assign gain_write_data = bist_select ? {LANE_WIDTH{mbist_data}} : coef_gain;
  assign cross_write_data = bist_select ? {LANE_WIDTH{mbist_data}} : coef_cross;

endmodule
