// Scan shift testbench for the gate netlists of dpd_phase and trona_dpd
`timescale 1ns/1ps

module scan_tb #(
  parameter int CHAINS = 1
);

  localparam int MAX_CYCLES = 4096;
  localparam int MIN_COMPARED = 256;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] test_si = '0;
  wire  [CHAINS-1:0] test_so;

  // Shift mode, every other input held low
`ifdef GATESIM_TOP
  trona_dpd dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in_valid    (1'b0),
    .in_data     (128'd0),
    .out_valid   (),
    .out_data    (),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (14'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .apb_irq     (),
    .test_se     (1'b1),
    .test_mode   (1'b1),
    .test_mbist  (1'b0),
    .test_si     (test_si),
    .test_so     (test_so)
  );
`else
  dpd_phase dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .phase_id        (2'd0),
    .tap_valid       (1'b0),
    .tap_set         (1'b0),
    .tap_loaded      (1'b0),
    .tap_sample_cur  (128'd0),
    .tap_sample_prev (64'd0),
    .tap_index_cur   (24'd0),
    .tap_index_prev  (18'd0),
    .coef_valid      (1'b0),
    .coef_tap        (2'd0),
    .coef_addr       (6'd0),
    .coef_half       (1'b0),
    .coef_gain       (32'd0),
    .coef_cross      (32'd0),
    .mbist_clear     (1'b0),
    .mbist_write     (1'b0),
    .mbist_read      (1'b0),
    .mbist_addr      (6'd0),
    .mbist_data      (1'b0),
    .mbist_fail      (),
    .out_valid       (),
    .out_data        (),
    .test_se         (1'b1),
    .mbist_select    (1'b0),
    .test_si         (test_si),
    .test_so         (test_so)
  );
`endif

  logic [MAX_CYCLES-1:0] shifted_in [CHAINS];
  logic [MAX_CYCLES-1:0] shifted_out [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int seed;

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int length;
    int polarity;
    int unknown;
    int ones;
    logic found;
    logic match;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: +cycles=%0d is above %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e3779b9 * (chain + 1) + seed;
      if (lfsr[chain] == 0) begin
        lfsr[chain] = 32'h1;
      end
    end

    // Shift
    // Both clocks run in phase at 10 ns. The input bit of each edge is driven in the low
    // phase before it, and the output is sampled there too, so it shows the chain's state
    // after the previous edge.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][edge_index] = test_so[chain];
        shifted_in[chain][edge_index] = lfsr[chain][0];
        test_si[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      #5;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
    end

    // Length and polarity
    // The output of edge e must equal the input of edge e - length, inverted or not, in
    // every bit from the first one that has passed the whole chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 1'b0;
      length = 0;
      polarity = 0;
      for (int candidate = 0; candidate <= cycles - MIN_COMPARED && !found; candidate++) begin
        for (int inverted = 0; inverted < 2 && !found; inverted++) begin
          match = 1'b1;
          for (int edge_index = candidate; edge_index < cycles && match; edge_index++) begin
            if (shifted_out[chain][edge_index] !== (shifted_in[chain][edge_index - candidate] ^ inverted[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found = 1'b1;
            length = candidate;
            polarity = inverted;
          end
        end
      end
      if (found) begin
        if (polarity) begin
          $display("MEASURED chain %0d length %0d inverted", chain, length);
        end else begin
          $display("MEASURED chain %0d length %0d direct", chain, length);
        end
      end else begin
        unknown = 0;
        ones = 0;
        for (int edge_index = 0; edge_index < cycles; edge_index++) begin
          if (shifted_out[chain][edge_index] === 1'b1) begin
            ones++;
          end else if (shifted_out[chain][edge_index] !== 1'b0) begin
            unknown++;
          end
        end
        $display("MEASURED chain %0d length none %0d unknown and %0d ones in %0d bits",
                 chain, unknown, ones, cycles);
      end
    end
    $display("MEASURED done, %0d cycles", cycles);
    $finish;
  end

endmodule
