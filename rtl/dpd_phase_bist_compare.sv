// MBIST read compare and sticky fail flags for the six tables.
// The expected bit travels with the read command and is compared with every bit of each
// macro's read data, in groups of eight so that the path from the macro pins stays a few
// gates deep. The flags take the group results one cycle later.
module dpd_phase_bist_compare
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_se,
  input  logic read,
  input  logic clear,
  input  logic expected,
  input  logic [MACROS_PER_PHASE-1:0][TABLE_WIDTH-1:0] read_data,
  output logic [MACROS_PER_PHASE-1:0] fail
);

  localparam int GROUP = 8;
  localparam int GROUPS = TABLE_WIDTH / GROUP;

  // Command at the macro address register
  logic read_issued;
  logic clear_issued;
  logic expected_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      clear_issued <= 1'b0;
    end else begin
      read_issued <= read;
      clear_issued <= clear;
    end
  end

  always_ff @(posedge clk) begin
    expected_issued <= expected;
  end

  // Group compare, clocked only for reads
  logic compare_clk;
  logic [MACROS_PER_PHASE-1:0][GROUPS-1:0] mismatch;

  dpd_clock_gate u_compare_gate (
    .clk(clk),
    .enable(read_issued),
    .test_enable(test_se),
    .gated_clk(compare_clk)
  );

  for (genvar macro = 0; macro < MACROS_PER_PHASE; macro++) begin : compare
    for (genvar group = 0; group < GROUPS; group++) begin : group_compare
      always_ff @(posedge compare_clk) begin
        mismatch[macro][group] <= |(read_data[macro][GROUP*group +: GROUP] ^ {GROUP{expected_issued}});
      end
    end
  end

  // Sticky flags
  logic read_compared;
  logic clear_compared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_compared <= 1'b0;
      clear_compared <= 1'b0;
    end else begin
      read_compared <= read_issued;
      clear_compared <= clear_issued;
    end
  end

  // A clear and a read presented in the same cycle reach the flags together. The clear drops
  // the older results and the read still sets its flag.
  for (genvar macro = 0; macro < MACROS_PER_PHASE; macro++) begin : flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fail[macro] <= 1'b0;
      end else begin
        fail[macro] <= (fail[macro] && !clear_compared) || (read_compared && |mismatch[macro]);
      end
    end
  end

endmodule
