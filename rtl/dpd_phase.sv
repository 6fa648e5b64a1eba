// Phase partition: computes output lane phase_id of the predistortion actuator.
// We register the tap bus, pick this lane's window of samples and indices, and read the
// gain and cross-term tables of every tap in one fixed SRAM cycle. The gain sums are
// multiplied by the delayed samples, summed over the taps, rounded and saturated. The
// coefficient broadcast and the MBIST command stream share the tables' ports through
// muxes that the registered mbist_select chooses.
module dpd_phase
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] phase_id,
  input  logic tap_valid,
  input  logic tap_set,
  input  logic tap_loaded,
  input  logic [DATA_WIDTH-1:0] tap_sample_cur,
  input  logic [PREV_SAMPLE_WIDTH-1:0] tap_sample_prev,
  input  logic [LANES*INDEX_WIDTH-1:0] tap_index_cur,
  input  logic [PREV_INDEX_WIDTH-1:0] tap_index_prev,
  input  logic coef_valid,
  input  logic [1:0] coef_tap,
  input  logic [INDEX_WIDTH-1:0] coef_addr,
  input  logic coef_half,
  input  logic [LANE_WIDTH-1:0] coef_gain,
  input  logic [LANE_WIDTH-1:0] coef_cross,
  input  logic mbist_select,
  input  logic mbist_clear,
  input  logic mbist_write,
  input  logic mbist_read,
  input  logic [INDEX_WIDTH-1:0] mbist_addr,
  input  logic mbist_data,
  output logic [MACROS_PER_PHASE-1:0] mbist_fail,
  output logic out_valid,
  output logic [LANE_WIDTH-1:0] out_data,
  input  logic test_se,
  input  logic [SCAN_CHAINS_PHASE-1:0] test_si,
  output logic [SCAN_CHAINS_PHASE-1:0] test_so
);

  // Four taps would need 256 staging reads plus the broadcast pipeline, over the 256-cycle
  // commit limit, and 35 macros in all.
  if (TAPS < 2 || TAPS > 3) begin : taps_out_of_range
    $error("dpd_phase: TAPS must be 2 or 3");
  end

  localparam int SUM_WIDTH = SAMPLE_WIDTH + 1;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + SUM_WIDTH + 1;
  localparam int TOTAL_WIDTH = PRODUCT_WIDTH + $clog2(TAPS);
  localparam int DIGITS = SAMPLE_WIDTH / 2;

  // Scan chains are stitched by the flow
  assign test_so = '0;

  // Reset fan-out register
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Stage 5, partition edge registers
  logic tap_valid_q;
  logic tap_set_q;
  logic tap_loaded_q;
  logic coef_valid_q;
  logic mbist_select_q;
  logic mbist_clear_q;
  logic mbist_write_q;
  logic mbist_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tap_valid_q <= 1'b0;
      tap_set_q <= 1'b0;
      tap_loaded_q <= 1'b0;
      coef_valid_q <= 1'b0;
      mbist_select_q <= 1'b0;
      mbist_clear_q <= 1'b0;
      mbist_write_q <= 1'b0;
      mbist_read_q <= 1'b0;
    end else begin
      tap_valid_q <= tap_valid;
      tap_set_q <= tap_set;
      tap_loaded_q <= tap_loaded;
      coef_valid_q <= coef_valid;
      mbist_select_q <= mbist_select;
      mbist_clear_q <= mbist_clear;
      mbist_write_q <= mbist_write;
      mbist_read_q <= mbist_read;
    end
  end

  logic [1:0] phase_id_q;
  logic [DATA_WIDTH-1:0] tap_sample_cur_q;
  logic [PREV_SAMPLE_WIDTH-1:0] tap_sample_prev_q;
  logic [LANES*INDEX_WIDTH-1:0] tap_index_cur_q;
  logic [PREV_INDEX_WIDTH-1:0] tap_index_prev_q;
  logic [INDEX_WIDTH-1:0] mbist_addr_q;
  logic mbist_data_q;

  always_ff @(posedge clk) begin
    phase_id_q <= phase_id;
    tap_sample_cur_q <= tap_sample_cur;
    tap_sample_prev_q <= tap_sample_prev;
    tap_index_cur_q <= tap_index_cur;
    tap_index_prev_q <= tap_index_prev;
    mbist_addr_q <= mbist_addr;
    mbist_data_q <= mbist_data;
  end

  // Coefficient entry, loaded only with coef_valid. The gate's enable comes straight from
  // the port, so the clock gate's setup is part of the input budget.
  logic coef_clk;
  logic [1:0] coef_tap_q;
  logic [INDEX_WIDTH-1:0] coef_addr_q;
  logic coef_half_q;
  logic [LANE_WIDTH-1:0] coef_gain_q;
  logic [LANE_WIDTH-1:0] coef_cross_q;

  dpd_clock_gate u_coef_gate (
    .clk(clk),
    .enable(coef_valid),
    .test_enable(test_se),
    .gated_clk(coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_tap_q <= coef_tap;
    coef_addr_q <= coef_addr;
    coef_half_q <= coef_half;
    coef_gain_q <= coef_gain;
    coef_cross_q <= coef_cross;
  end

  // Stage 6, window select and table inputs
  logic [TAPS-1:0][LANE_WIDTH-1:0] window_samples;
  logic [TAPS:0][INDEX_WIDTH-1:0] window_indices;

  dpd_phase_window u_window (
    .phase(phase_id_q),
    .sample_cur(tap_sample_cur_q),
    .sample_prev(tap_sample_prev_q),
    .index_cur(tap_index_cur_q),
    .index_prev(tap_index_prev_q),
    .samples(window_samples),
    .indices(window_indices)
  );

  logic read_enable;
  logic [TAPS:0][INDEX_WIDTH-1:0] read_address;
  logic [TAPS-1:0] write_enable;
  logic [INDEX_WIDTH-1:0] write_address;
  logic write_mask_low;
  logic write_mask_high;
  logic [LANE_WIDTH-1:0] gain_write_data;
  logic [LANE_WIDTH-1:0] cross_write_data;

  dpd_phase_macro_inputs u_macro_inputs (
    .bist_select(mbist_select_q),
    .tap_valid(tap_valid_q),
    .window_indices(window_indices),
    .coef_valid(coef_valid_q),
    .coef_tap(coef_tap_q),
    .coef_addr(coef_addr_q),
    .coef_half(coef_half_q),
    .coef_gain(coef_gain_q),
    .coef_cross(coef_cross_q),
    .mbist_write(mbist_write_q),
    .mbist_read(mbist_read_q),
    .mbist_addr(mbist_addr_q),
    .mbist_data(mbist_data_q),
    .read_enable(read_enable),
    .read_address(read_address),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_mask_low(write_mask_low),
    .write_mask_high(write_mask_high),
    .gain_write_data(gain_write_data),
    .cross_write_data(cross_write_data)
  );

  dpd_phase_observe u_observe (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_mask_low(write_mask_low),
    .write_mask_high(write_mask_high),
    .gain_write_data(gain_write_data),
    .cross_write_data(cross_write_data)
  );

  logic [TAPS-1:0][LANE_WIDTH-1:0] samples_s6;
  logic set_s6;
  logic valid_s6;
  logic loaded_s6;

  always_ff @(posedge clk) begin
    samples_s6 <= window_samples;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      set_s6 <= 1'b0;
      valid_s6 <= 1'b0;
      loaded_s6 <= 1'b0;
    end else begin
      set_s6 <= tap_set_q;
      valid_s6 <= tap_valid_q;
      loaded_s6 <= tap_loaded_q;
    end
  end

  // Tables. Tap m reads its gain at idx(n-m) and its cross-term at idx(n-m-1).
  logic [TABLE_WIDTH-1:0] write_mask;
  logic [TAPS-1:0][TABLE_WIDTH-1:0] gain_read_data;
  logic [TAPS-1:0][TABLE_WIDTH-1:0] cross_read_data;

  assign write_mask = {{LANE_WIDTH{write_mask_high}}, {LANE_WIDTH{write_mask_low}}};

  dpd_table_ram u_tap0_gain (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address[0]),
    .read_data(gain_read_data[0]),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data({gain_write_data, gain_write_data}),
    .write_mask(write_mask)
  );

  dpd_table_ram u_tap0_cross (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address[1]),
    .read_data(cross_read_data[0]),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data({cross_write_data, cross_write_data}),
    .write_mask(write_mask)
  );

  dpd_table_ram u_tap1_gain (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address[1]),
    .read_data(gain_read_data[1]),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data({gain_write_data, gain_write_data}),
    .write_mask(write_mask)
  );

  dpd_table_ram u_tap1_cross (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address[2]),
    .read_data(cross_read_data[1]),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data({cross_write_data, cross_write_data}),
    .write_mask(write_mask)
  );

  if (TAPS > 2) begin : tap2
    dpd_table_ram u_tap2_gain (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address[2]),
      .read_data(gain_read_data[2]),
      .write_enable(write_enable[2]),
      .write_address(write_address),
      .write_data({gain_write_data, gain_write_data}),
      .write_mask(write_mask)
    );

    dpd_table_ram u_tap2_cross (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address[3]),
      .read_data(cross_read_data[2]),
      .write_enable(write_enable[2]),
      .write_address(write_address),
      .write_data({cross_write_data, cross_write_data}),
      .write_mask(write_mask)
    );
  end

  // Stage 7, half select into the read registers
  logic [TAPS-1:0][LANE_WIDTH-1:0] gain_s7;
  logic [TAPS-1:0][LANE_WIDTH-1:0] cross_s7;
  logic [TAPS-1:0][LANE_WIDTH-1:0] samples_s7;
  logic valid_s7;
  logic loaded_s7;

  for (genvar tap = 0; tap < TAPS; tap++) begin : read_register
    dpd_phase_half_select u_gain (
      .clk(clk),
      .set(set_s6),
      .read_data(gain_read_data[tap]),
      .entry(gain_s7[tap])
    );

    dpd_phase_half_select u_cross (
      .clk(clk),
      .set(set_s6),
      .read_data(cross_read_data[tap]),
      .entry(cross_s7[tap])
    );
  end

  always_ff @(posedge clk) begin
    samples_s7 <= samples_s6;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_s7 <= 1'b0;
      loaded_s7 <= 1'b0;
    end else begin
      valid_s7 <= valid_s6;
      loaded_s7 <= loaded_s6;
    end
  end

  // MBIST compare, flag bit 2t for the gain table of tap t and 2t + 1 for its cross-term
  logic [MACROS_PER_PHASE-1:0][TABLE_WIDTH-1:0] macro_read_data;

  for (genvar tap = 0; tap < TAPS; tap++) begin : bist_order
    assign macro_read_data[2*tap] = gain_read_data[tap];
    assign macro_read_data[2*tap+1] = cross_read_data[tap];
  end

  dpd_phase_bist_compare u_bist_compare (
    .clk(clk),
    .rst_n(rst_n_q),
    .test_se(test_se),
    .read(mbist_read_q && mbist_select_q),
    .clear(mbist_clear_q),
    .expected(mbist_data_q),
    .read_data(macro_read_data),
    .fail(mbist_fail)
  );

  // Stage 8, gain sums and Booth digits of the samples
  logic [TAPS-1:0][SUM_WIDTH-1:0] sum_i_s8;
  logic [TAPS-1:0][SUM_WIDTH-1:0] sum_q_s8;
  logic [TAPS-1:0][DIGITS-1:0] one_i_s8;
  logic [TAPS-1:0][DIGITS-1:0] two_i_s8;
  logic [TAPS-1:0][DIGITS-1:0] negative_i_s8;
  logic [TAPS-1:0][DIGITS-1:0] one_q_s8;
  logic [TAPS-1:0][DIGITS-1:0] two_q_s8;
  logic [TAPS-1:0][DIGITS-1:0] negative_q_s8;

  for (genvar tap = 0; tap < TAPS; tap++) begin : gain_stage
    dpd_phase_gain_sum u_sum (
      .clk(clk),
      .gain(gain_s7[tap]),
      .cross_term(cross_s7[tap]),
      .sum_i(sum_i_s8[tap]),
      .sum_q(sum_q_s8[tap])
    );

    dpd_phase_booth_encode u_encode_i (
      .clk(clk),
      .sample(samples_s7[tap][SAMPLE_WIDTH-1:0]),
      .one(one_i_s8[tap]),
      .two(two_i_s8[tap]),
      .negative(negative_i_s8[tap])
    );

    dpd_phase_booth_encode u_encode_q (
      .clk(clk),
      .sample(samples_s7[tap][LANE_WIDTH-1:SAMPLE_WIDTH]),
      .one(one_q_s8[tap]),
      .two(two_q_s8[tap]),
      .negative(negative_q_s8[tap])
    );
  end

  // Stages 9 and 10, complex multiply
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] product_real_s10;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] product_imag_s10;

  for (genvar tap = 0; tap < TAPS; tap++) begin : multiply_stage
    dpd_phase_complex_multiply #(.WIDTH(PRODUCT_WIDTH)) u_multiply (
      .clk(clk),
      .one_i(one_i_s8[tap]),
      .two_i(two_i_s8[tap]),
      .negative_i(negative_i_s8[tap]),
      .one_q(one_q_s8[tap]),
      .two_q(two_q_s8[tap]),
      .negative_q(negative_q_s8[tap]),
      .gain_i(sum_i_s8[tap]),
      .gain_q(sum_q_s8[tap]),
      .product_real(product_real_s10[tap]),
      .product_imag(product_imag_s10[tap])
    );
  end

  // Stage 11, tap sum
  logic [TOTAL_WIDTH-1:0] total_real_s11;
  logic [TOTAL_WIDTH-1:0] total_imag_s11;

  dpd_phase_tap_sum #(.PRODUCT_WIDTH(PRODUCT_WIDTH), .WIDTH(TOTAL_WIDTH)) u_tap_sum (
    .clk(clk),
    .products_real(product_real_s10),
    .products_imag(product_imag_s10),
    .total_real(total_real_s11),
    .total_imag(total_imag_s11)
  );

  // Valid and loaded bits through stages 8 to 11
  logic [11:8] valid_stage;
  logic [11:8] loaded_stage;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_stage <= '0;
      loaded_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[10:8], valid_s7};
      loaded_stage <= {loaded_stage[10:8], loaded_s7};
    end
  end

  // Stage 12, round, saturate and output register
  dpd_phase_round #(.WIDTH(TOTAL_WIDTH)) u_round (
    .clk(clk),
    .enable(valid_stage[11] && loaded_stage[11]),
    .total_real(total_real_s11),
    .total_imag(total_imag_s11),
    .sample(out_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_stage[11];
    end
  end

endmodule
