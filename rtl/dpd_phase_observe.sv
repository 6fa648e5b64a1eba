// Scan observation of the table macro inputs behind the BIST muxes
module dpd_phase_observe
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic read_enable,
  input  logic [TAPS:0][INDEX_WIDTH-1:0] read_address,
  input  logic [TAPS-1:0] write_enable,
  input  logic [INDEX_WIDTH-1:0] write_address,
  input  logic write_mask_low,
  input  logic write_mask_high,
  input  logic [LANE_WIDTH-1:0] gain_write_data,
  input  logic [LANE_WIDTH-1:0] cross_write_data
);

  localparam int DATA_GROUP = 8;
  localparam int DATA_GROUPS = LANE_WIDTH / DATA_GROUP;
  localparam int GROUPS = TAPS + 1 + 2 + 2 * DATA_GROUPS;

  // Every distinct net enters exactly one group. A net that entered a group twice would
  // cancel, so the shared read addresses and write data are taken once, not per macro.
  logic [GROUPS-1:0] parities;

  // Read addresses, with the read enable in the first group
  dpd_phase_parity #(.WIDTH(INDEX_WIDTH + 1)) u_read_first (
    .bits({read_enable, read_address[0]}),
    .parity(parities[0])
  );

  for (genvar delay = 1; delay <= TAPS; delay++) begin : read_group
    dpd_phase_parity #(.WIDTH(INDEX_WIDTH)) u_parity (
      .bits(read_address[delay]),
      .parity(parities[delay])
    );
  end

  // Write control
  dpd_phase_parity #(.WIDTH(INDEX_WIDTH + 2)) u_write_control (
    .bits({write_mask_high, write_mask_low, write_address}),
    .parity(parities[TAPS+1])
  );

  dpd_phase_parity #(.WIDTH(TAPS)) u_write_enable (
    .bits(write_enable),
    .parity(parities[TAPS+2])
  );

  // Write data
  for (genvar group = 0; group < DATA_GROUPS; group++) begin : data_group
    dpd_phase_parity #(.WIDTH(DATA_GROUP)) u_gain (
      .bits(gain_write_data[DATA_GROUP*group +: DATA_GROUP]),
      .parity(parities[TAPS+3+group])
    );

    dpd_phase_parity #(.WIDTH(DATA_GROUP)) u_cross (
      .bits(cross_write_data[DATA_GROUP*group +: DATA_GROUP]),
      .parity(parities[TAPS+3+DATA_GROUPS+group])
    );
  end

  // These are the only registers in the partition that no functional output reads. They
  // exist for scan capture, and keep stops synthesis from removing them.
  (* keep *) logic [GROUPS-1:0] observed;

  always_ff @(posedge clk) begin
    observed <= parities;
  end

endmodule
