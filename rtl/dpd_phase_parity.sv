// Balanced XOR tree built from kit cells
module dpd_phase_parity #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] bits,
  output logic parity
);

  function automatic int count_at(int level);
    int count = WIDTH;
    for (int step = 0; step < level; step++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count = WIDTH;
    int levels = 0;
    for (int step = 0; step < 32; step++) begin
      if (count > 1) begin
        count = (count + 1) / 2;
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Kit cells keep synthesis from folding the tree into the logic that drives its inputs,
  // which would leave those nets unobserved.
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = count_at(level);
    logic [COUNT-1:0] node;

    if (level == 0) begin : leaves
      assign node = bits;
    end else begin : gates
      localparam int PREVIOUS = count_at(level - 1);

      for (genvar pair = 0; pair < PREVIOUS / 2; pair++) begin : pair_xor
        XOR2x1_ASAP7_75t_R u_xor (
          .A(tree[level-1].node[2*pair]),
          .B(tree[level-1].node[2*pair+1]),
          .Y(node[pair])
        );
      end

      if (PREVIOUS % 2 == 1) begin : odd
        assign node[COUNT-1] = tree[level-1].node[PREVIOUS-1];
      end
    end
  end

  assign parity = tree[LEVELS].node[0];

endmodule
