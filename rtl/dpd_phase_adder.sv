// Parallel-prefix (Kogge-Stone) adder, sum modulo 2^WIDTH
module dpd_phase_adder #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // The prefix tree is written out because a generic synthesis of + gave a ripple carry
  // on the 34- and 36-bit adds, several hundred picoseconds too slow at the slow corner.
  logic [WIDTH-1:0] propagate;

  assign propagate = first ^ second;

  for (genvar level = 0; level <= LEVELS; level++) begin : prefix
    logic [WIDTH-1:0] generated;
    logic [WIDTH-1:0] passed;

    if (level == 0) begin : bits
      assign generated = first & second;
      assign passed = propagate;
    end else begin : merge
      localparam int DISTANCE = 1 << (level - 1);

      for (genvar position = 0; position < WIDTH; position++) begin : node
        if (position < DISTANCE) begin : keep
          assign generated[position] = prefix[level-1].generated[position];
          assign passed[position] = prefix[level-1].passed[position];
        end else begin : combine
          assign generated[position] = prefix[level-1].generated[position] || (prefix[level-1].passed[position] && prefix[level-1].generated[position-DISTANCE]);
          assign passed[position] = prefix[level-1].passed[position] && prefix[level-1].passed[position-DISTANCE];
        end
      end
    end
  end

  assign sum = propagate ^ {prefix[LEVELS].generated[WIDTH-2:0], 1'b0};

endmodule
