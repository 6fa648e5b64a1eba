// Carry-save reduction of a set of rows to a sum and a carry row
module dpd_phase_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 34
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int count_at(int level);
    int count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count = ROWS;
    int levels = 0;
    for (int step = 0; step < 32; step++) begin
      if (count > 2) begin
        count = count / 3 * 2 + count % 3;
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Each level adds rows in groups of three and passes the remainder on
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = count_at(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : inputs
      assign row = rows;
    end else begin : compress
      localparam int PREVIOUS = count_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : full_adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;

        assign first = tree[level-1].row[3*group];
        assign second = tree[level-1].row[3*group+1];
        assign third = tree[level-1].row[3*group+2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign row[2*group] = first ^ second ^ third;
        assign row[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : pass
        assign row[2*GROUPS+rest] = tree[level-1].row[3*GROUPS+rest];
      end
    end
  end

  assign sum = tree[LEVELS].row[0];
  assign carry = tree[LEVELS].row[1];

endmodule
