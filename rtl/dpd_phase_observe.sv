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

  localparam int READ_NETS = (TAPS + 1) * INDEX_WIDTH + 2;
  localparam int READ_GROUPS = READ_NETS / 8;
  localparam int CONTROL_NETS = TAPS + INDEX_WIDTH + 1;
  localparam int DATA_GROUP = 8;
  localparam int DATA_GROUPS = LANE_WIDTH / DATA_GROUP;
  localparam int GROUPS = READ_GROUPS + 1 + 2 * DATA_GROUPS;

  // Every distinct net enters exactly one group of 8 to 16. A net taken twice would cancel,
  // so the read addresses and write data that several macros share are taken once.
  logic [READ_NETS-1:0] read_nets;
  logic [CONTROL_NETS-1:0] control_nets;
  logic [GROUPS-1:0] parities;

  // The two mask halves are complements in functional mode, so a fault on the half select
  // flips both. They sit in different groups to keep it visible.
  assign read_nets = {write_mask_high, read_enable, read_address};
  assign control_nets = {write_enable, write_mask_low, write_address};

  // Read port
  for (genvar group = 0; group < READ_GROUPS; group++) begin : read_group
    localparam int FIRST = group * READ_NETS / READ_GROUPS;
    localparam int NEXT = (group + 1) * READ_NETS / READ_GROUPS;

    dpd_phase_parity #(.WIDTH(NEXT - FIRST)) u_parity (
      .bits(read_nets[NEXT-1:FIRST]),
      .parity(parities[group])
    );
  end

  // Write enables, address and mask
  dpd_phase_parity #(.WIDTH(CONTROL_NETS)) u_write_control (
    .bits(control_nets),
    .parity(parities[READ_GROUPS])
  );

  // Write data
  for (genvar group = 0; group < DATA_GROUPS; group++) begin : data_group
    dpd_phase_parity #(.WIDTH(DATA_GROUP)) u_gain (
      .bits(gain_write_data[DATA_GROUP*group +: DATA_GROUP]),
      .parity(parities[READ_GROUPS+1+group])
    );

    dpd_phase_parity #(.WIDTH(DATA_GROUP)) u_cross (
      .bits(cross_write_data[DATA_GROUP*group +: DATA_GROUP]),
      .parity(parities[READ_GROUPS+1+DATA_GROUPS+group])
    );
  end

  // These are the only registers in the partition that no functional output reads. They
  // are there for scan capture, and keep stops synthesis from removing them.
  (* keep *) logic [GROUPS-1:0] observed;

  always_ff @(posedge clk) begin
    observed <= parities;
  end

endmodule
