`timescale 1ns / 1ps
// Stuck-at faults on the table inputs of dpd_phase against its observation flops
module observe_tb;
  import dpd_pkg::*;

  localparam realtime PERIOD = 0.868;
  localparam int BOUND = 100;
  localparam int WARM_UP = 4;
  localparam int SETTLE = 2;
  localparam int CONTROL_CYCLES = 500;
  localparam int PASSES = 2;

  // Sites 0 to 9 are nets that enter the observation. Sites 10 to 13 are faults that the
  // parity cannot see and run only with +unobserved: branches beyond the fork to the
  // observation.
  localparam int NET_SITES = 10;
  localparam int SITES = 14;

  // Shared inputs of both copies
  logic clk;
  logic rst_n;
  logic [1:0] phase_id;
  logic tap_valid;
  logic tap_set;
  logic tap_loaded;
  logic [DATA_WIDTH-1:0] tap_sample_cur;
  logic [PREV_SAMPLE_WIDTH-1:0] tap_sample_prev;
  logic [LANES*INDEX_WIDTH-1:0] tap_index_cur;
  logic [PREV_INDEX_WIDTH-1:0] tap_index_prev;
  logic coef_valid;
  logic [1:0] coef_tap;
  logic [INDEX_WIDTH-1:0] coef_addr;
  logic coef_half;
  logic [LANE_WIDTH-1:0] coef_gain;
  logic [LANE_WIDTH-1:0] coef_cross;
  logic mbist_clear;
  logic mbist_write;
  logic mbist_read;
  logic [INDEX_WIDTH-1:0] mbist_addr;
  logic mbist_data;
  logic test_se;
  logic mbist_select;
  logic [SCAN_CHAINS_PHASE-1:0] test_si;

  // Outputs, unused
  logic [MACROS_PER_PHASE-1:0] good_fail;
  logic good_valid;
  logic [LANE_WIDTH-1:0] good_data;
  logic [SCAN_CHAINS_PHASE-1:0] good_so;
  logic [MACROS_PER_PHASE-1:0] faulty_fail;
  logic faulty_valid;
  logic [LANE_WIDTH-1:0] faulty_data;
  logic [SCAN_CHAINS_PHASE-1:0] faulty_so;

  dpd_phase u_good (
    .clk(clk),
    .rst_n(rst_n),
    .phase_id(phase_id),
    .tap_valid(tap_valid),
    .tap_set(tap_set),
    .tap_loaded(tap_loaded),
    .tap_sample_cur(tap_sample_cur),
    .tap_sample_prev(tap_sample_prev),
    .tap_index_cur(tap_index_cur),
    .tap_index_prev(tap_index_prev),
    .coef_valid(coef_valid),
    .coef_tap(coef_tap),
    .coef_addr(coef_addr),
    .coef_half(coef_half),
    .coef_gain(coef_gain),
    .coef_cross(coef_cross),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(good_fail),
    .out_valid(good_valid),
    .out_data(good_data),
    .test_se(test_se),
    .mbist_select(mbist_select),
    .test_si(test_si),
    .test_so(good_so)
  );

  dpd_phase u_faulty (
    .clk(clk),
    .rst_n(rst_n),
    .phase_id(phase_id),
    .tap_valid(tap_valid),
    .tap_set(tap_set),
    .tap_loaded(tap_loaded),
    .tap_sample_cur(tap_sample_cur),
    .tap_sample_prev(tap_sample_prev),
    .tap_index_cur(tap_index_cur),
    .tap_index_prev(tap_index_prev),
    .coef_valid(coef_valid),
    .coef_tap(coef_tap),
    .coef_addr(coef_addr),
    .coef_half(coef_half),
    .coef_gain(coef_gain),
    .coef_cross(coef_cross),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(faulty_fail),
    .out_valid(faulty_valid),
    .out_data(faulty_data),
    .test_se(test_se),
    .mbist_select(mbist_select),
    .test_si(test_si),
    .test_so(faulty_so)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Fault sites
  function automatic string site_name(input int site);
    case (site)
      0: site_name = "read_address[1][5] stuck-at-0, tap-1 gain and tap-0 cross read address bit 5";
      1: site_name = "read_address[3][2] stuck-at-1, tap-2 cross read address bit 2";
      2: site_name = "read_enable stuck-at-0, read enable of all six tables";
      3: site_name = "write_address[4] stuck-at-1, write address bit 4";
      4: site_name = "write_enable[2] stuck-at-0, write enable of the tap-2 tables";
      5: site_name = "write_mask_low stuck-at-0, mask of the low halves";
      6: site_name = "write_mask_high stuck-at-1, mask of the high halves";
      7: site_name = "gain_write_data[9] stuck-at-1, gain write data bit 9";
      8: site_name = "cross_write_data[30] stuck-at-0, cross-term write data bit 30";
      10: site_name = "u_tap1_gain read_address[5] stuck-at-0, pin branch of read_address[1][5]";
      11: site_name = "tap2.u_tap2_cross read_address[2] stuck-at-1, pin branch of read_address[3][2]";
      12: site_name = "u_tap1_gain write_data[41] stuck-at-0, pin branch of gain_write_data[9]";
      13: site_name = "write_mask[3] stuck-at-0, mask bit 3 of every table, branch of write_mask_low";
      9: site_name = "coef_half_q stuck-at-0, drives both mask halves, which sit in different groups";
      default: site_name = "unknown site";
    endcase
  endfunction

  // Sites 10 to 12 are ports connected by a part-select or a concatenation, so the simulator
  // keeps them apart from the net in dpd_phase. The forces sit in an always block because
  // Icarus refuses the port drive of a variable that a task forces.
  int forced_site;

  always @(forced_site) begin
    release u_faulty.read_address[1][5];
    release u_faulty.read_address[3][2];
    release u_faulty.read_enable;
    release u_faulty.write_address[4];
    release u_faulty.write_enable[2];
    release u_faulty.write_mask_low;
    release u_faulty.write_mask_high;
    release u_faulty.gain_write_data[9];
    release u_faulty.cross_write_data[30];
    release u_faulty.u_tap1_gain.read_address[5];
    release u_faulty.tap2.u_tap2_cross.read_address[2];
    release u_faulty.u_tap1_gain.write_data[41];
    release u_faulty.write_mask[3];
    release u_faulty.coef_half_q;
    case (forced_site)
      0: force u_faulty.read_address[1][5] = 1'b0;
      1: force u_faulty.read_address[3][2] = 1'b1;
      2: force u_faulty.read_enable = 1'b0;
      3: force u_faulty.write_address[4] = 1'b1;
      4: force u_faulty.write_enable[2] = 1'b0;
      5: force u_faulty.write_mask_low = 1'b0;
      6: force u_faulty.write_mask_high = 1'b1;
      7: force u_faulty.gain_write_data[9] = 1'b1;
      8: force u_faulty.cross_write_data[30] = 1'b0;
      10: force u_faulty.u_tap1_gain.read_address[5] = 1'b0;
      11: force u_faulty.tap2.u_tap2_cross.read_address[2] = 1'b1;
      12: force u_faulty.u_tap1_gain.write_data[41] = 1'b0;
      13: force u_faulty.write_mask[3] = 1'b0;
      9: force u_faulty.coef_half_q = 1'b0;
      default: ;
    endcase
  end

  task set_fault(input int site, input bit active);
    forced_site = active ? site : -1;
  endtask

  // Good and faulty value of one site
  function automatic logic [1:0] site_values(input int site);
    case (site)
      0: site_values = {u_good.read_address[1][5], u_faulty.read_address[1][5]};
      1: site_values = {u_good.read_address[3][2], u_faulty.read_address[3][2]};
      2: site_values = {u_good.read_enable, u_faulty.read_enable};
      3: site_values = {u_good.write_address[4], u_faulty.write_address[4]};
      4: site_values = {u_good.write_enable[2], u_faulty.write_enable[2]};
      5: site_values = {u_good.write_mask_low, u_faulty.write_mask_low};
      6: site_values = {u_good.write_mask_high, u_faulty.write_mask_high};
      7: site_values = {u_good.gain_write_data[9], u_faulty.gain_write_data[9]};
      8: site_values = {u_good.cross_write_data[30], u_faulty.cross_write_data[30]};
      10: site_values = {u_good.u_tap1_gain.read_address[5], u_faulty.u_tap1_gain.read_address[5]};
      11: site_values = {u_good.tap2.u_tap2_cross.read_address[2], u_faulty.tap2.u_tap2_cross.read_address[2]};
      12: site_values = {u_good.u_tap1_gain.write_data[41], u_faulty.u_tap1_gain.write_data[41]};
      13: site_values = {u_good.write_mask[3], u_faulty.write_mask[3]};
      // The half select reaches the macros only through the masks, which MBIST holds high
      9: site_values = {u_good.write_mask_high, u_faulty.write_mask_high};
      default: site_values = 2'bxx;
    endcase
  endfunction

  // Stimulus. Every input is random except the reset and the scan controls, since the
  // observation flops capture with test_se low. phase_id is random as well, because
  // phase_id_q is a scan flop and can hold any value in a capture cycle.
  integer seed;

  task drive_inputs();
    phase_id = $random(seed);
    tap_valid = $random(seed);
    tap_set = $random(seed);
    tap_loaded = $random(seed);
    tap_sample_cur = {$random(seed), $random(seed), $random(seed), $random(seed)};
    tap_sample_prev = {$random(seed), $random(seed), $random(seed), $random(seed)};
    tap_index_cur = $random(seed);
    tap_index_prev = $random(seed);
    coef_valid = $random(seed);
    coef_tap = $random(seed);
    coef_addr = $random(seed);
    coef_half = $random(seed);
    coef_gain = $random(seed);
    coef_cross = $random(seed);
    mbist_clear = $random(seed);
    mbist_write = $random(seed);
    mbist_read = $random(seed);
    mbist_addr = $random(seed);
    mbist_data = $random(seed);
    test_si = $random(seed);
  endtask

  // One cycle from a falling edge to the next. The site is sampled in the low phase, and the
  // rising edge in between captures its parity.
  int unknown_cycles;

  task automatic run_cycle(input int site, output bit excited, output bit differed);
    logic [1:0] values;

    drive_inputs();
    #(PERIOD / 4);
    values = site_values(site);
    excited = !$isunknown(values) && values[1] !== values[0];
    @(negedge clk);
    if ($isunknown(u_good.u_observe.observed)) begin
      unknown_cycles++;
    end
    differed = u_good.u_observe.observed !== u_faulty.u_observe.observed;
  endtask

  // Results
  int passed;
  int failed;

  task report(input bit pass, input string text);
    if (pass) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  function automatic string pass_name(input int pass);
    pass_name = pass ? "mbist" : "functional";
  endfunction

  // Control, no force
  task run_control();
    bit excited;
    bit differed;
    int differences;
    int unknown_before;

    differences = 0;
    unknown_before = unknown_cycles;
    for (int pass = 0; pass < PASSES; pass++) begin
      mbist_select = pass;
      for (int step = 0; step < CONTROL_CYCLES; step++) begin
        run_cycle(-1, excited, differed);
        differences += differed;
      end
    end
    report(differences == 0 && unknown_cycles == unknown_before,
           $sformatf("control without force: %0d differences and %0d unknown cycles in %0d cycles",
                     differences, unknown_cycles - unknown_before, PASSES * CONTROL_CYCLES));
  endtask

  // One fault in both passes. The fault passes when it is excited in at least one pass and
  // every pass that excites it shows a difference within BOUND cycles. No difference may
  // remain once the force is released.
  task run_fault(input int site);
    bit excited;
    bit differed;
    int excitations;
    int differences;
    int first;
    int stray;
    bit caught;
    bit any_excited;
    string detail;

    caught = 1'b1;
    any_excited = 1'b0;
    stray = 0;
    detail = "";
    for (int pass = 0; pass < PASSES; pass++) begin
      mbist_select = pass;
      for (int step = 0; step < WARM_UP; step++) begin
        run_cycle(site, excited, differed);
        stray += differed;
      end

      excitations = 0;
      differences = 0;
      first = 0;
      set_fault(site, 1'b1);
      for (int step = 1; step <= BOUND; step++) begin
        run_cycle(site, excited, differed);
        excitations += excited;
        differences += differed;
        if (differed && first == 0) begin
          first = step;
        end
      end
      set_fault(site, 1'b0);

      for (int step = 0; step < SETTLE; step++) begin
        run_cycle(site, excited, differed);
        stray += differed;
      end

      if (excitations > 0) begin
        any_excited = 1'b1;
        if (differences == 0) begin
          caught = 1'b0;
        end
      end
      if (differences > 0) begin
        detail = {detail, $sformatf("; %s: excited %0d, differed %0d, first in cycle %0d",
                                    pass_name(pass), excitations, differences, first)};
      end else begin
        detail = {detail, $sformatf("; %s: excited %0d, no difference", pass_name(pass),
                                    excitations)};
      end
    end

    if (stray > 0) begin
      detail = {detail, $sformatf("; %0d differences without force", stray)};
    end
    report(caught && any_excited && stray == 0, {site_name(site), detail});
  endtask

  // Sequence
  int first_site;
  int last_site;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($test$plusargs("unobserved")) begin
      first_site = NET_SITES;
      last_site = SITES - 1;
    end else begin
      first_site = 0;
      last_site = NET_SITES - 1;
    end
    passed = 0;
    failed = 0;
    unknown_cycles = 0;
    forced_site = -1;

    // Reset, and one coefficient write so that the coef_ registers are known
    rst_n = 1'b0;
    test_se = 1'b0;
    mbist_select = 1'b0;
    drive_inputs();
    coef_valid = 1'b1;
    repeat (2) @(negedge clk);
    repeat (WARM_UP) begin
      drive_inputs();
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (WARM_UP) begin
      drive_inputs();
      @(negedge clk);
    end

    run_control();
    for (int site = first_site; site <= last_site; site++) begin
      run_fault(site);
    end

    if (unknown_cycles > 0) begin
      report(1'b0, $sformatf("observation flops unknown in %0d cycles", unknown_cycles));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "observation test failed");
    end
    $finish;
  end

endmodule
