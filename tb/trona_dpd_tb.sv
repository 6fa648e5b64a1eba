`timescale 1ns / 1ps
// Top-level testbench of trona_dpd, one scenario per +test= run
module trona_dpd_tb;
  import dpd_tb_model::*;

  // Register map
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_STATUS = 14'h004;
  localparam logic [13:0] ADDR_COMMIT = 14'h008;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h00C;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h010;
  localparam logic [13:0] ADDR_CAPTURE_CTRL = 14'h014;
  localparam logic [13:0] ADDR_CAPTURE_COUNT = 14'h018;
  localparam logic [13:0] ADDR_MBIST_FAIL_PHASE = 14'h01C;
  localparam logic [13:0] ADDR_MBIST_FAIL_TOP = 14'h020;
  localparam logic [13:0] STAGING_BASE = 14'h0800;
  localparam logic [13:0] CAPTURE_BASE = 14'h2000;
  localparam logic [31:0] ID_VALUE = 32'h5444_0203;

  localparam int COPY_BUSY = 0;
  localparam int ACTIVE_SET = 1;
  localparam int LOADED_A = 2;
  localparam int LOADED_B = 3;
  localparam int CAPTURE_ARMED = 4;
  localparam int MBIST_BUSY = 5;
  localparam int MBIST_DONE = 6;
  localparam int MBIST_MODE = 7;
  localparam int CAPTURE_WAIT = 8;

  localparam logic [3:0] IRQ_COMMIT_DONE = 4'b0001;
  localparam logic [3:0] IRQ_CAPTURE_DONE = 4'b0010;
  localparam logic [3:0] IRQ_MBIST_DONE = 4'b0100;
  localparam logic [3:0] IRQ_COMMIT_IGNORED = 4'b1000;

  localparam int APB_TIMEOUT = 40;
  localparam int MBIST_TIMEOUT = 45000;
  localparam int HISTORY_DEPTH = 4096;
  localparam int VECTOR_DEPTH = 4096;
  localparam string VECTOR_DIR = "tests/cases/model_vectors";

  // Traffic kinds
  localparam int IDLE = 0;
  localparam int RANDOM = 1;
  localparam int GAPS = 2;
  localparam int TONE = 3;
  localparam int EXTREME = 4;
  localparam int VECTORS = 5;
  localparam int TONE_GAPS = 6;

  // Design ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic [127:0] in_data;
  logic out_valid;
  logic [127:0] out_data;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [13:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic test_se;
  logic test_mode;
  logic test_mbist;
  logic [dpd_pkg::SCAN_CHAINS-1:0] test_si;
  logic [dpd_pkg::SCAN_CHAINS-1:0] test_so;

  trona_dpd dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .test_se(test_se),
    .test_mode(test_mode),
    .test_mbist(test_mbist),
    .test_si(test_si),
    .test_so(test_so)
  );

  // Run setup
  string test_name;
  bit bench_ready;
  int seed;
  real period_ns;
  real pclk_offset_ns;
  real pclk_hold_ns;

  // Clock bookkeeping
  int clk_edge;
  int pclk_count;

  // Reference model state
  logic [31:0] gain_table [2][TAPS][64];
  logic [31:0] cross_table [2][TAPS][64];
  bit gain_known [2][TAPS][64];
  bit cross_known [2][TAPS][64];
  bit loaded [2];
  int active_set;

  logic [31:0] staging [256][2];
  bit staging_known [256][2];

  // Commit in progress: snapshot of staging and the set it fills
  logic [31:0] next_gain [TAPS][64];
  logic [31:0] next_cross [TAPS][64];
  bit next_gain_known [TAPS][64];
  bit next_cross_known [TAPS][64];
  bit commit_open;
  int commit_id;
  int commit_target;
  bit switch_seen;
  int switch_out_edge;
  int switch_out_count;
  bit switch_exact;
  bit old_output_distinct;
  int commit_select_edge;
  int commit_setup_edge;
  real commit_setup_time;

  // Expected outputs by input edge, indexed modulo 32
  bit slot_valid [32];
  bit slot_old_known [32];
  bit slot_new_known [32];
  logic [127:0] slot_old [32];
  logic [127:0] slot_new [32];
  int slot_commit [32];
  int slot_vector [32];

  logic [127:0] history;
  int core_live;
  int judge_from_edge;
  bit outputs_checked;

  // MBIST output gate, as clk edge numbers taken from test_mbist at each edge
  // E is the first edge with test_mbist high and F the first with it low again.
  localparam int GATE_AFTER_RISE = 2;
  localparam int GATE_AFTER_FALL = 10;
  bit mbist_sampled;
  int gate_first_edge;
  int gate_last_edge;
  int gate_rise_edge;
  int gate_fall_edge;
  int gate_breach_edge;
  int gate_quiet_edges;

  // Output stream record for capture checks
  logic [127:0] out_history [HISTORY_DEPTH];
  int valid_out_count;
  int first_out_edge;
  int first_in_edge;

  // Traffic
  int traffic;
  int vector_line;
  int vector_count;
  logic [131:0] vector_in [VECTOR_DEPTH];
  logic [131:0] vector_out [VECTOR_DEPTH];

  // APB bookkeeping
  int apb_select_edge;
  int apb_setup_edge;
  real apb_setup_time;
  int apb_complete_edge;
  int apb_wait_cycles;
  logic [31:0] apb_last_rdata;
  bit apb_last_error;

  // Interrupt model
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  bit irq_checked;
  bit irq_expected;
  int irq_check_from;

  // MBIST fault plant
  string fault_text;
  logic [23:0] fault_phase_bits;
  logic [2:0] fault_top_bits;

  // Failure and pass

  bit finished;

  task automatic fail(input string reason);
    if (!finished) $display("BENCH FAIL %s (test %s, clk edge %0d, time %0t)", reason, test_name, clk_edge, $time);
    finished = 1;
    $finish;
  endtask

  task automatic pass();
    if (gate_breach_edge >= 0) fail(gate_breach_text());
    if (!finished) $display("BENCH PASS");
    finished = 1;
    $finish;
  endtask

  // Reference datapath

  function automatic logic [127:0] predict(input logic [127:0] current, input logic [127:0] previous,
                                           input bit use_next, input int set, output bit known);
    logic [31:0] window [8];
    logic [5:0] index [8];
    logic [127:0] result;
    longint acc_i;
    longint acc_q;
    int position;
    logic [31:0] gain;
    logic [31:0] cross_term;

    known = 1;
    for (int lane = 0; lane < 4; lane++) begin
      window[lane] = previous[32*lane +: 32];
      window[4 + lane] = current[32*lane +: 32];
    end
    for (int p = 0; p < 8; p++) index[p] = amplitude_index(window[p]);

    for (int lane = 0; lane < 4; lane++) begin
      acc_i = 0;
      acc_q = 0;
      for (int m = 0; m < TAPS; m++) begin
        position = 4 + lane - m;
        if (use_next) begin
          gain = next_gain[m][index[position]];
          cross_term = next_cross[m][index[position - 1]];
          if (!next_gain_known[m][index[position]] || !next_cross_known[m][index[position - 1]]) known = 0;
        end else begin
          gain = gain_table[set][m][index[position]];
          cross_term = cross_table[set][m][index[position - 1]];
          if (!gain_known[set][m][index[position]] || !cross_known[set][m][index[position - 1]]) known = 0;
        end
        tap_product(window[position], gain, cross_term, acc_i, acc_q);
      end
      result[32*lane +: 32] = {round_saturate(acc_q), round_saturate(acc_i)};
    end
    return result;
  endfunction

  // Clocks

  initial begin
    clk = 0;
    pclk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL no +period_ns given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // An odd number of picoseconds keeps every pclk edge off the clk edges,
    // which all fall on even picoseconds at 0.868 ns.
    pclk_offset_ns = real'(1 + 2 * ((seed * 7919) % 4999)) / 1000.0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_offset_ns);
        forever begin
          #5.0;
          if (pclk_hold_ns > 0.0) #(pclk_hold_ns);
          pclk_hold_ns = 0.0;
          pclk = 1;
          #5.0 pclk = 0;
        end
      end
    join_none
  end

  // Sample side of the model, one call per clk edge

  always @(posedge clk) begin
    int slot;
    bit taken;
    bit valid;
    bit known;
    bit known_new;
    logic [127:0] current;

    clk_edge = clk_edge + 1;
    if (!rst_n) core_live = 0;
    else if (core_live < 3) core_live = core_live + 1;

    // Gate window from the pin's rise and fall
    if (test_mbist === 1'b1 && !mbist_sampled) begin
      if (gate_last_edge < clk_edge) gate_first_edge = clk_edge + GATE_AFTER_RISE;
      gate_last_edge = 1 << 30;
      gate_rise_edge = clk_edge;
    end
    if (test_mbist !== 1'b1 && mbist_sampled) begin
      gate_last_edge = clk_edge + GATE_AFTER_FALL;
      gate_fall_edge = clk_edge;
    end
    mbist_sampled = test_mbist === 1'b1;

    taken = core_live == 3;
    valid = taken && in_valid;
    current = valid ? in_data : '0;
    slot = clk_edge % 32;

    slot_valid[slot] = valid;
    slot_old_known[slot] = 1;
    slot_new_known[slot] = 1;
    slot_old[slot] = '0;
    slot_new[slot] = '0;
    slot_commit[slot] = 0;
    slot_vector[slot] = (valid && traffic == VECTORS) ? vector_line - 1 : -1;
    if (valid) begin
      if (first_in_edge < 0) first_in_edge = clk_edge;
      if (loaded[active_set]) begin
        slot_old[slot] = predict(current, history, 0, active_set, known);
        slot_old_known[slot] = known;
      end
      if (commit_open) begin
        slot_new[slot] = predict(current, history, 1, 0, known_new);
        slot_commit[slot] = commit_id;
        slot_new_known[slot] = known_new;
      end
    end
    history = current;
  end

  // Output checks, one per clk cycle, then the next input

  function automatic string lanes_text(input logic [127:0] value);
    return $sformatf("%08h_%08h_%08h_%08h", value[127:96], value[95:64], value[63:32], value[31:0]);
  endfunction

  // Whether an output is the model's value for its input cycle, from either set during a commit
  function automatic bit reference_output(input int slot, input logic [127:0] value);
    if (!slot_valid[slot]) return value === '0;
    if (slot_old_known[slot] && value === slot_old[slot]) return 1;
    return slot_commit[slot] != 0 && slot_new_known[slot] && value === slot_new[slot];
  endfunction

  function automatic string gate_breach_text();
    return $sformatf("out_valid high at edge %0d, inside the MBIST gate from E + 2 = %0d to F + 10 = %0d (E = %0d, F = %0d)",
                     gate_breach_edge, gate_first_edge, gate_last_edge, gate_rise_edge, gate_fall_edge);
  endfunction

  task automatic check_output();
    int slot;
    int input_edge;
    logic [131:0] reference;

    if (out_valid) begin
      out_history[valid_out_count % HISTORY_DEPTH] = out_data;
      valid_out_count = valid_out_count + 1;
      if (first_out_edge < 0) first_out_edge = clk_edge;
    end

    // An early open gate is reported once its window has closed, so that a wrong sample let
    // out inside the window is reported first.
    if (gate_breach_edge >= 0 && clk_edge > gate_last_edge) fail(gate_breach_text());

    if (clk_edge < judge_from_edge) return;

    input_edge = clk_edge - (LATENCY - 1);
    slot = input_edge % 32;

    // MBIST gate
    if (clk_edge >= gate_first_edge && clk_edge <= gate_last_edge) begin
      if (out_valid === 1'b0 && out_data === '0) begin
        gate_quiet_edges = gate_quiet_edges + 1;
        return;
      end
      if (out_valid !== 1'b1 || (out_data !== '0 && !reference_output(slot, out_data)))
        fail($sformatf("out_valid %b out_data %s at edge E + %0d = %0d, neither gated, zero nor the reference %s (input edge %0d)",
                       out_valid, lanes_text(out_data), clk_edge - gate_rise_edge, clk_edge, lanes_text(slot_old[slot]),
                       input_edge));
      if (gate_breach_edge < 0) gate_breach_edge = clk_edge;
      return;
    end
    if (out_valid !== slot_valid[slot])
      fail($sformatf("out_valid %b, expected %b for the input of edge %0d", out_valid, slot_valid[slot], input_edge));
    // A valid bit stuck high in the partition of lane 2 or 3 is not seen here. Their taps reach back only to
    // lanes of the same input cycle, which are zero when that cycle is invalid, so the lane
    // output is zero either way.
    if (!slot_valid[slot]) begin
      if (out_data !== '0) fail($sformatf("out_data %s while out_valid is low", lanes_text(out_data)));
      return;
    end
    if (!slot_old_known[slot]) fail("prediction uses a table entry that the bench never wrote");

    if (slot_vector[slot] >= 0) begin
      reference = vector_out[slot_vector[slot]];
      if (reference[128] !== 1'b1 || out_data !== reference[127:0])
        fail($sformatf("model vector line %0d: out_data %s, out.hex %s", slot_vector[slot],
                       lanes_text(out_data), lanes_text(reference[127:0])));
    end

    if (slot_commit[slot] == 0) begin
      if (out_data !== slot_old[slot])
        fail($sformatf("out_data %s, expected %s for the input of edge %0d", lanes_text(out_data),
                       lanes_text(slot_old[slot]), input_edge));
    end else if (slot_commit[slot] == commit_id && !switch_seen) begin
      if (out_data === slot_old[slot]) begin
        old_output_distinct = slot_new_known[slot] && slot_old[slot] !== slot_new[slot];
        return;
      end
      if (!slot_new_known[slot]) fail($sformatf("out_data %s left the old set, and the new set holds entries the bench never wrote",
                                                lanes_text(out_data)));
      if (out_data !== slot_new[slot])
        fail($sformatf("out_data %s during commit, old set gives %s, new set %s (input edge %0d)",
                       lanes_text(out_data), lanes_text(slot_old[slot]), lanes_text(slot_new[slot]), input_edge));
      switch_seen = 1;
      switch_out_edge = clk_edge;
      switch_out_count = valid_out_count - 1;
      switch_exact = old_output_distinct;
      finish_commit();
    end else begin
      if (!slot_new_known[slot]) fail("prediction after the switch uses a table entry that the bench never wrote");
      if (out_data !== slot_new[slot])
        fail($sformatf("out_data %s after the switch, new set gives %s, old set %s (input edge %0d)",
                       lanes_text(out_data), lanes_text(slot_new[slot]), lanes_text(slot_old[slot]), input_edge));
    end
  endtask

  function automatic logic [15:0] random_component(input bit extremes);
    logic [15:0] raw;
    int pick;
    raw = 16'($urandom);
    if (extremes) begin
      pick = $urandom_range(0, 7);
      case (pick)
        0: return 16'h8000;
        1: return 16'h7FFF;
        2: return 16'h8001;
        3: return 16'h0000;
        default: return raw;
      endcase
    end
    return 16'(signed'(raw) >>> $urandom_range(0, 15));
  endfunction

  function automatic logic [31:0] random_sample(input bit extremes);
    return {random_component(extremes), random_component(extremes)};
  endfunction

  // A sample whose amplitude index is 19, at a random phase
  function automatic logic [31:0] tone_at_index_19();
    logic [31:0] sample;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      sample[15:0] = 16'($urandom_range(6000, 10239));
      sample[31:16] = 16'($urandom_range(0, 10239));
      if ($urandom_range(0, 1)) sample[15:0] = -sample[15:0];
      if ($urandom_range(0, 1)) sample[31:16] = -sample[31:16];
      if ($urandom_range(0, 1)) sample = {sample[15:0], sample[31:16]};
      if (amplitude_index(sample) == 6'd19) return sample;
    end
    return {16'd0, 16'd9900};
  endfunction

  task automatic drive_input();
    logic [131:0] line;
    case (traffic)
      RANDOM, GAPS, EXTREME: begin
        in_valid = (traffic == GAPS) ? ($urandom_range(0, 3) != 0) : 1'b1;
        for (int lane = 0; lane < 4; lane++) in_data[32*lane +: 32] = random_sample(traffic == EXTREME || $urandom_range(0, 15) == 0);
      end
      TONE, TONE_GAPS: begin
        in_valid = (traffic == TONE_GAPS) ? ($urandom_range(0, 3) != 0) : 1'b1;
        for (int lane = 0; lane < 4; lane++) in_data[32*lane +: 32] = tone_at_index_19();
      end
      VECTORS: begin
        if (vector_line < vector_count) begin
          line = vector_in[vector_line];
          vector_line = vector_line + 1;
          in_valid = line[128];
          in_data = line[127:0];
        end else begin
          in_valid = 0;
          in_data = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      default: begin
        in_valid = 0;
        in_data = {$urandom, $urandom, $urandom, $urandom};
      end
    endcase
  endtask

  always @(negedge clk) begin
    if (outputs_checked) check_output();
    drive_input();
  end

  // Commit model

  task automatic open_commit();
    for (int t = 0; t < TAPS; t++) begin
      for (int e = 0; e < 64; e++) begin
        next_gain[t][e] = staging[64*t + e][0];
        next_cross[t][e] = staging[64*t + e][1];
        next_gain_known[t][e] = staging_known[64*t + e][0];
        next_cross_known[t][e] = staging_known[64*t + e][1];
      end
    end
    commit_target = 1 - active_set;
    commit_id = commit_id + 1;
    switch_seen = 0;
    switch_out_edge = -1;
    switch_out_count = -1;
    switch_exact = 0;
    old_output_distinct = 0;
    commit_open = 1;
  endtask

  function automatic void finish_commit();
    for (int t = 0; t < TAPS; t++) begin
      for (int e = 0; e < 64; e++) begin
        gain_table[commit_target][t][e] = next_gain[t][e];
        cross_table[commit_target][t][e] = next_cross[t][e];
        gain_known[commit_target][t][e] = next_gain_known[t][e];
        cross_known[commit_target][t][e] = next_cross_known[t][e];
      end
    end
    active_set = commit_target;
    loaded[commit_target] = 1;
    commit_open = 0;
  endfunction

  // Interrupt check, every pclk cycle while the bench knows the level

  always @(negedge pclk) pclk_count = pclk_count + 1;

  always @(posedge pclk) begin
    if (irq_checked && pclk_count >= irq_check_from && apb_irq !== irq_expected)
      fail($sformatf("apb_irq %b, expected %b (IRQ_STATUS %h, IRQ_ENABLE %h in the model)", apb_irq,
                     irq_expected, irq_status, irq_enable));
  end

  function automatic void irq_hold();
    irq_checked = 0;
  endfunction

  function automatic void irq_settle(input int cycles = 6);
    irq_checked = 1;
    irq_expected = |(irq_status & irq_enable);
    irq_check_from = pclk_count + cycles;
  endfunction

  // APB master

  // Every access goes through this one process, which keeps the tasks that
  // post requests small. Verilator inlines tasks, and the protocol loop copied
  // into hundreds of call sites made the bench take minutes to compile.
  bit apb_request;
  bit apb_request_write;
  bit apb_request_keep;
  bit apb_request_now;
  logic [13:0] apb_request_address;
  logic [31:0] apb_request_data;
  real apb_request_release;
  int apb_request_check;
  logic [31:0] apb_request_expected;
  string apb_request_what;
  bit apb_first_cycle;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_OK = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;

  initial begin
    apb_request = 0;
    forever begin
      wait (apb_request);
      if (apb_request_now) #0.1;
      else @(negedge pclk);
      apb_select_edge = clk_edge;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : $urandom;
      @(posedge pclk);
      apb_setup_edge = clk_edge;
      apb_setup_time = $realtime;
      apb_first_cycle = ($realtime - apb_request_release) < 10.0;
      @(negedge pclk);
      apb_penable = 1;
      apb_wait_cycles = 0;
      forever begin
        @(posedge pclk);
        apb_wait_cycles = apb_wait_cycles + 1;
        if (apb_pready === 1'b1) break;
        if (apb_wait_cycles >= APB_TIMEOUT)
          fail($sformatf("APB %s at 0x%04h got no pready in %0d cycles", apb_request_write ? "write" : "read",
                         apb_request_address, APB_TIMEOUT));
      end
      apb_complete_edge = clk_edge;
      apb_last_rdata = apb_prdata;
      apb_last_error = apb_pslverr;
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail($sformatf("apb_pslverr unknown at 0x%04h", apb_request_address));
      if ((apb_request_write || apb_pslverr) && apb_prdata !== '0)
        fail($sformatf("apb_prdata %08h on a %s at 0x%04h", apb_prdata, apb_pslverr ? "failed access" : "write",
                       apb_request_address));
      case (apb_request_check)
        CHECK_OK, CHECK_VALUE: if (apb_last_error)
          fail($sformatf("%s: %s at 0x%04h got pslverr", apb_request_what, apb_request_write ? "write" : "read",
                         apb_request_address));
        CHECK_ERROR: if (!apb_last_error)
          fail($sformatf("%s: %s at 0x%04h ended without pslverr", apb_request_what,
                         apb_request_write ? "write" : "read", apb_request_address));
        default: ;
      endcase
      if (apb_request_check == CHECK_VALUE && apb_last_rdata !== apb_request_expected)
        fail($sformatf("%s: read %08h at 0x%04h, expected %08h", apb_request_what, apb_last_rdata,
                       apb_request_address, apb_request_expected));
      if (!apb_request_keep) begin
        @(negedge pclk);
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = $urandom_range(0, 1);
        apb_paddr = 14'($urandom);
      end
      apb_request = 0;
    end
  end

  task automatic apb_post(input bit write, input logic [13:0] address, input logic [31:0] data, input int check,
                          input logic [31:0] expected, input string what, input bit keep_select);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_check = check;
    apb_request_expected = expected;
    apb_request_what = what;
    apb_request_keep = keep_select;
    apb_request_now = 0;
    apb_request_release = -100.0;
    apb_request = 1;
    wait (!apb_request);
  endtask

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit keep_select = 0);
    apb_post(write, address, data, CHECK_NONE, '0, "", keep_select);
    read_data = apb_last_rdata;
    error = apb_last_error;
  endtask

  task automatic write_reg(input logic [13:0] address, input logic [31:0] data, input bit keep_select = 0);
    apb_post(1, address, data, CHECK_OK, '0, "register write", keep_select);
  endtask

  task automatic read_reg(input logic [13:0] address, output logic [31:0] data, input bit keep_select = 0);
    apb_post(0, address, '0, CHECK_OK, '0, "register read", keep_select);
    data = apb_last_rdata;
  endtask

  task automatic expect_reg(input logic [13:0] address, input logic [31:0] expected, input string what);
    apb_post(0, address, '0, CHECK_VALUE, expected, what, 0);
  endtask

  task automatic expect_error(input bit write, input logic [13:0] address, input string what,
                              input bit keep_select = 0);
    apb_post(write, address, $urandom, CHECK_ERROR, '0, what, keep_select);
  endtask

  task automatic write_irq_enable(input logic [3:0] value);
    irq_hold();
    write_reg(ADDR_IRQ_ENABLE, {28'($urandom), value});
    irq_enable = value;
    irq_settle();
  endtask

  task automatic clear_irq(input logic [3:0] bits);
    irq_hold();
    write_reg(ADDR_IRQ_STATUS, {28'($urandom), bits});
    irq_status = irq_status & ~bits;
    irq_settle();
  endtask

  task automatic expect_irq_status(input logic [3:0] expected, input string what);
    expect_reg(ADDR_IRQ_STATUS, {28'h0, expected}, what);
    irq_status = expected;
    irq_settle();
  endtask

  // STATUS as the model sees it when nothing is in progress
  function automatic logic [31:0] quiet_status(input bit mbist_done_bit, input bit mbist_mode_bit);
    logic [31:0] value;
    value = '0;
    value[ACTIVE_SET] = active_set[0];
    value[LOADED_A] = loaded[0];
    value[LOADED_B] = loaded[1];
    value[MBIST_DONE] = mbist_done_bit;
    value[MBIST_MODE] = mbist_mode_bit;
    return value;
  endfunction

  // Staging and coefficients

  function automatic logic [13:0] staging_address(input int entry, input int half);
    return STAGING_BASE + 14'(4 * (2 * entry + half));
  endfunction

  task automatic staging_write(input int entry, input int half, input logic [31:0] value, input bit keep_select = 0);
    write_reg(staging_address(entry, half), value, keep_select);
    staging[entry][half] = value;
    staging_known[entry][half] = 1;
  endtask

  task automatic staging_expect(input int entry, input int half);
    apb_post(0, staging_address(entry, half), '0, staging_known[entry][half] ? CHECK_VALUE : CHECK_OK,
             staging[entry][half], "staging read-back", 0);
  endtask

  function automatic logic [15:0] random_signed(input int span);
    return 16'($signed($urandom_range(0, 2 * span)) - span);
  endfunction

  function automatic logic [31:0] random_gain(input int tap);
    if ($urandom_range(0, 15) == 0) return $urandom;
    if (tap == 0) return {random_signed(4096), 16'(16'h4000 + random_signed(8192))};
    return {random_signed(4096), random_signed(4096)};
  endfunction

  function automatic logic [31:0] random_cross();
    if ($urandom_range(0, 15) == 0) return $urandom;
    return {random_signed(2048), random_signed(2048)};
  endfunction

  // All gain halves, then all cross-term halves, back to back
  task automatic load_staging(input logic [63:0] words [TAPS * 64]);
    for (int entry = 0; entry < TAPS * 64; entry++) staging_write(entry, 0, words[entry][31:0], 1);
    for (int entry = 0; entry < TAPS * 64; entry++)
      staging_write(entry, 1, words[entry][63:32], entry != TAPS * 64 - 1);
  endtask

  task automatic random_words(output logic [63:0] words [TAPS * 64]);
    for (int entry = 0; entry < TAPS * 64; entry++) words[entry] = {random_cross(), random_gain(entry / 64)};
  endtask

  task automatic read_back_sample(input int count);
    for (int i = 0; i < count; i++) begin
      staging_expect((i * 37 + 5) % (TAPS * 64), i % 2);
    end
    staging_expect(0, 0);
    staging_expect(TAPS * 64 - 1, 1);
  endtask

  // Commit helpers

  task automatic start_commit(input bit keep_select = 0);
    irq_hold();
    open_commit();
    write_reg(ADDR_COMMIT, 32'h1 | {$urandom} & 32'hFFFF_FFFE, keep_select);
    commit_select_edge = apb_select_edge;
    commit_setup_edge = apb_setup_edge;
    commit_setup_time = apb_setup_time;
  endtask

  // Poll until COPY_BUSY clears, then settle the model if the data never showed the switch
  task automatic wait_commit(input logic [3:0] extra_irq);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_reg(ADDR_STATUS, status);
      if (!status[COPY_BUSY]) break;
      polls = polls + 1;
      if (polls > 60) fail("COPY_BUSY still set long after the commit");
    end
    if (commit_open) finish_commit();
    if (status !== quiet_status(status[MBIST_DONE], 0))
      fail($sformatf("STATUS %08h after commit, expected %08h", status, quiet_status(status[MBIST_DONE], 0)));
    expect_irq_status(irq_status | IRQ_COMMIT_DONE | extra_irq, "IRQ_STATUS after commit");
  endtask

  // Resets

  task automatic core_reset_model();
    judge_from_edge = clk_edge + 2;
    for (int s = 0; s < 32; s++) begin
      slot_valid[s] = 0;
      slot_commit[s] = 0;
    end
    loaded[0] = 0;
    loaded[1] = 0;
    active_set = 0;
    commit_open = 0;
    irq_status = 0;
    irq_enable = 0;
    irq_checked = 1;
    irq_expected = 0;
    irq_check_from = pclk_count + 4;
  endtask

  // Both resets together for their minimum length
  task automatic reset_both();
    @(negedge clk);
    #0.1;
    rst_n = 0;
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    core_reset_model();
    #30.0;
    rst_n = 1;
    presetn = 1;
    repeat (5) @(negedge pclk);
  endtask

  task automatic core_reset(input real length_ns = 30.0);
    @(negedge clk);
    #0.1;
    rst_n = 0;
    core_reset_model();
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic apb_reset();
    irq_hold();
    @(negedge clk);
    #0.1;
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    #30.0;
    presetn = 1;
  endtask

  // Access driven now, so that its setup phase is sampled at the next pclk rise
  task automatic access_now(input bit write, input logic [13:0] address, input logic [31:0] data,
                            input real release_time, output bit error, output bit first_cycle);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_keep = 0;
    apb_request_check = CHECK_NONE;
    apb_request_now = 1;
    apb_request_release = release_time;
    apb_request = 1;
    wait (!apb_request);
    error = apb_last_error;
    first_cycle = apb_first_cycle;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // Capture helpers

  typedef struct {
    int arm_select_count;
    int arm_complete_count;
  } capture_window_t;

  task automatic arm_capture(output capture_window_t window);
    window.arm_select_count = valid_out_count;
    irq_hold();
    write_reg(ADDR_CAPTURE_CTRL, 32'h1);
    window.arm_complete_count = valid_out_count;
  endtask

  task automatic read_capture(input int sample, output logic [31:0] value);
    read_reg(CAPTURE_BASE + 14'(4 * sample), value);
  endtask

  // Reads the listed cycles and finds the one start in the window that explains every read
  task automatic check_capture(input capture_window_t window, input int cycles [$], input int stored,
                               output int start);
    logic [31:0] seen [$];
    int lanes [$];
    logic [31:0] value;
    bit consistent;
    logic [127:0] word;

    foreach (cycles[i]) begin
      int lane;
      lane = (cycles[i] + i) % 4;
      read_capture(4 * cycles[i] + lane, value);
      seen.push_back(value);
      lanes.push_back(lane);
    end

    start = -1;
    for (int candidate = window.arm_select_count; candidate <= window.arm_complete_count + 2; candidate++) begin
      consistent = 1;
      foreach (cycles[i]) begin
        if (cycles[i] < stored) begin
          word = out_history[(candidate + cycles[i]) % HISTORY_DEPTH];
          if (word[32*lanes[i] +: 32] !== seen[i]) consistent = 0;
        end
      end
      if (consistent) begin
        start = candidate;
        break;
      end
    end
    if (start < 0) fail($sformatf("captured samples match no output cycle after ARM (first read %08h)", seen[0]));
  endtask

  // MBIST

  int mbist_rise_edge;
  int mbist_rise_count;

  // test_mbist is driven from a clk register, so that it changes right after a rising edge and
  // is stable a full period ahead of the next.
  bit mbist_request;

  always @(posedge clk) test_mbist <= mbist_request;

  task automatic mbist_rise();
    mbist_request = 1;
    do @(negedge clk); while (test_mbist !== 1'b1);
    #0.1;
    mbist_rise_edge = clk_edge;
    mbist_rise_count = valid_out_count;
    loaded[0] = 0;
    loaded[1] = 0;
    commit_open = 0;
    for (int set = 0; set < 2; set++)
      for (int t = 0; t < TAPS; t++)
        for (int e = 0; e < 64; e++) begin
          gain_known[set][t][e] = 0;
          cross_known[set][t][e] = 0;
        end
  endtask

  task automatic mbist_prepare();
    write_irq_enable(IRQ_MBIST_DONE);
    clear_irq(IRQ_MBIST_DONE);
  endtask

  task automatic mbist_fall();
    mbist_request = 0;
    do @(negedge clk); while (test_mbist !== 1'b0);
    #0.1;
    for (int entry = 0; entry < 256; entry++) begin
      staging_known[entry][0] = 0;
      staging_known[entry][1] = 0;
    end
  endtask

  // Runs MBIST from the rise to MBIST_DONE and returns the cycle count
  task automatic run_mbist(output int cycles);
    logic [31:0] status;
    int rise_edge;

    irq_hold();
    mbist_rise();
    rise_edge = clk_edge;

    // Busy and mode, with the protected accesses refused
    wait_clk(10);
    read_reg(ADDR_STATUS, status);
    if (status[7:5] !== 3'b101 || status[COPY_BUSY] || status[CAPTURE_ARMED] || status[LOADED_A] || status[LOADED_B])
      fail($sformatf("STATUS %08h early in MBIST, expected MBIST_MODE and MBIST_BUSY only", status));
    if (status[ACTIVE_SET] !== active_set[0]) fail("ACTIVE_SET moved at MBIST entry");
    expect_error(1, staging_address(3, 0), "staging write in MBIST mode");
    expect_error(0, staging_address(3, 1), "staging read in MBIST mode");
    expect_error(0, CAPTURE_BASE + 14'h10, "capture read in MBIST mode");
    expect_error(1, ADDR_COMMIT, "COMMIT in MBIST mode");
    expect_error(1, ADDR_CAPTURE_CTRL, "CAPTURE_CTRL in MBIST mode");

    // Done is taken from apb_irq, which lags MBIST_DONE by its crossing, so the count is an upper bound
    while (apb_irq !== 1'b1) begin
      @(posedge pclk);
      if (clk_edge - rise_edge > MBIST_TIMEOUT) fail("MBIST_DONE not raised");
    end
    cycles = clk_edge - rise_edge;

    read_reg(ADDR_STATUS, status);
    if (status !== quiet_status(1, 1)) fail($sformatf("STATUS %08h after MBIST, expected %08h", status, quiet_status(1, 1)));
    irq_status = irq_status | IRQ_MBIST_DONE;
    expect_irq_status(irq_status, "IRQ_STATUS after MBIST");
  endtask

  // A table named without its partition is planted in all four, as the memory model matches
  // the name against every instance path.
  task automatic plant_expectation();
    int phase;
    int tap;
    bit phase_named;
    int flag;
    int position;
    fault_phase_bits = '0;
    fault_top_bits = '0;
    phase_named = 0;
    if (!$value$plusargs("mbist_fault=%s", fault_text)) begin
      fault_text = "";
      return;
    end
    for (int i = 0; i + 8 <= fault_text.len(); i++) begin
      if (fault_text.substr(i, i + 6) == "u_phase") begin
        phase = fault_text.getc(i + 7) - "0";
        phase_named = 1;
        position = i + 8;
      end
    end
    for (int i = 0; i + 5 <= fault_text.len(); i++) begin
      if (fault_text.substr(i, i + 4) == "u_tap") begin
        tap = fault_text.getc(i + 5) - "0";
        flag = (fault_text.substr(i + 7, fault_text.len() - 1) == "gain") ? 2 * tap : 2 * tap + 1;
        for (int lane = 0; lane < 4; lane++) begin
          if (!phase_named || lane == phase) fault_phase_bits[6 * lane + flag] = 1;
        end
      end
    end
    for (int i = 0; i + 9 <= fault_text.len(); i++) begin
      if (fault_text.substr(i, i + 8) == "u_staging") fault_top_bits[0] = 1;
      if (fault_text.substr(i, i + 9) == "u_capture0") fault_top_bits[1] = 1;
      if (fault_text.substr(i, i + 9) == "u_capture1") fault_top_bits[2] = 1;
    end
    if (fault_phase_bits == '0 && fault_top_bits == '0) fail({"+mbist_fault names no known macro: ", fault_text});
  endtask

  // Model vectors

  task automatic read_vectors(output logic [63:0] words [TAPS * 64]);
    logic [63:0] coef [256];
    int file;
    logic [127:0] previous;
    logic [127:0] current;
    logic [127:0] expected;
    bit known;

    foreach (coef[i]) coef[i] = {64{1'bx}};
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      vector_in[i] = {4'hF, 128'h0};
      vector_out[i] = {4'hF, 128'h0};
    end
    foreach (words[i]) words[i] = '0;

    file = $fopen({VECTOR_DIR, "/coef.hex"}, "r");
    if (file == 0) fail({"cannot open ", VECTOR_DIR, "/coef.hex"});
    $fclose(file);
    file = $fopen({VECTOR_DIR, "/in.hex"}, "r");
    if (file == 0) fail({"cannot open ", VECTOR_DIR, "/in.hex"});
    $fclose(file);
    file = $fopen({VECTOR_DIR, "/out.hex"}, "r");
    if (file == 0) fail({"cannot open ", VECTOR_DIR, "/out.hex"});
    $fclose(file);

    $readmemh({VECTOR_DIR, "/coef.hex"}, coef);
    $readmemh({VECTOR_DIR, "/in.hex"}, vector_in);
    $readmemh({VECTOR_DIR, "/out.hex"}, vector_out);

    for (int entry = 0; entry < TAPS * 64; entry++) begin
      if ($isunknown(coef[entry])) fail($sformatf("coef.hex has no entry %0d", entry));
      words[entry] = coef[entry];
    end
    vector_count = 0;
    while (vector_count < VECTOR_DEPTH && vector_in[vector_count][131:129] == 3'b000) vector_count++;
    if (vector_count == 0) fail("in.hex holds no lines");
    if (vector_out[vector_count - 1][131:129] != 3'b000 || vector_out[vector_count][131:129] == 3'b000)
      fail("out.hex and in.hex differ in length");

    // The bench model must agree with the reference vectors before the design is judged
    for (int t = 0; t < TAPS; t++) begin
      for (int e = 0; e < 64; e++) begin
        next_gain[t][e] = words[64*t + e][31:0];
        next_cross[t][e] = words[64*t + e][63:32];
        next_gain_known[t][e] = 1;
        next_cross_known[t][e] = 1;
      end
    end
    previous = '0;
    for (int line = 0; line < vector_count; line++) begin
      current = vector_in[line][128] ? vector_in[line][127:0] : '0;
      expected = vector_in[line][128] ? predict(current, previous, 1, 0, known) : '0;
      if (vector_out[line][128:0] !== {vector_in[line][128], expected})
        fail($sformatf("bench model and out.hex disagree at line %0d: %s against %s", line, lanes_text(expected),
                       lanes_text(vector_out[line][127:0])));
      previous = current;
    end
  endtask

  // Scenarios

  // Sustained full-rate traffic on the reference model's coefficients
  task automatic test_workload();
    logic [63:0] words [TAPS * 64];
    int window_start;
    int window_valid;
    int samples_per_kcycle;

    read_vectors(words);

    // R1: all low halves, then all high halves, read back before commit
    load_staging(words);
    read_back_sample(24);

    traffic = RANDOM;
    wait_clk(40);
    if (first_in_edge < 0 || first_out_edge < 0) fail("no output after the first input");
    start_commit();
    wait_commit(4'h0);
    clear_irq(IRQ_COMMIT_DONE);
    if (!switch_seen) fail("the commit switch was not seen in the output");

    // Model vectors after one zero cycle, which clears the history
    traffic = IDLE;
    wait_clk(2);
    vector_line = 0;
    traffic = VECTORS;
    wait_clk(vector_count + LATENCY + 2);

    // Throughput over a window of full-rate random traffic
    traffic = RANDOM;
    wait_clk(LATENCY + 2);
    window_start = valid_out_count;
    wait_clk(2000);
    window_valid = valid_out_count - window_start;
    samples_per_kcycle = (4 * window_valid * 1000) / 2000;

    $display("FIGURE out_samples_per_kcycle %0d", samples_per_kcycle);
    $display("FIGURE latency_cycles %0d", first_out_edge - first_in_edge + 1);
  endtask

  // Commits in mid-traffic, the same-sample switch and the commit collisions
  task automatic test_commit();
    logic [63:0] words [TAPS * 64];
    logic [31:0] status;
    bit error;
    bit first_cycle;
    int figure;

    // R1: lows then highs, read back before commit
    random_words(words);
    load_staging(words);
    read_back_sample(16);

    // First commit after reset fills set B, with a refused staging write and an ignored COMMIT in the copy
    traffic = GAPS;
    wait_clk(30);
    start_commit(1);
    expect_error(1, staging_address(70, 0), "staging write during copy", 1);
    write_reg(ADDR_COMMIT, 32'h1);
    wait_commit(IRQ_COMMIT_IGNORED);
    if (!switch_seen) fail("first commit not seen in the output");
    staging_expect(70, 0);
    if (active_set != 1) fail("first commit did not fill set B");
    write_irq_enable(4'hF);
    clear_irq(IRQ_COMMIT_IGNORED);
    clear_irq(IRQ_COMMIT_DONE);

    // R1: gain halves alone, cross terms must stay
    for (int entry = 0; entry < TAPS * 64; entry++) staging_write(entry, 0, random_gain(entry / 64), entry != TAPS * 64 - 1);
    read_back_sample(12);

    // Mid-traffic commit into set A, with an APB reset while the copy runs
    traffic = RANDOM;
    wait_clk(20);
    start_commit();
    apb_reset();
    wait_pclk(3);
    expect_reg(ADDR_ID, ID_VALUE, "ID after presetn during a copy");
    wait_commit(4'h0);
    if (!switch_seen) fail("mid-traffic commit not seen in the output");
    // Counted from the pclk edge that drives psel for the COMMIT write to the clk edge that presents
    // the first output computed with the new set, so it includes the output pipeline after the switch.
    figure = switch_out_edge - commit_select_edge;
    $display("FIGURE commit_cycles %0d", figure);
    clear_irq(IRQ_COMMIT_DONE);

    // R10: a tone at index 19 while the copy writes entry 19 of every tap
    // Two faults in the table write decode can't be seen at the ports. Outside a copy the
    // partitions keep the tap and entry of the last write, which is the last tap after a full
    // copy, and a copy cut short by rst_n or MBIST leaves no set loaded until the next copy has
    // rewritten every entry. A last-tap table written in every copy cycle still ends with its
    // own entries, since they come last, and the extra writes go to the shadow half.
    for (int t = 0; t < TAPS; t++) begin
      staging_write(64 * t + 19, 0, random_gain(t), 1);
      staging_write(64 * t + 19, 1, random_cross(), t != TAPS - 1);
    end
    traffic = TONE;
    wait_clk(20);
    start_commit(1);
    read_reg(ADDR_STATUS, status, 1);
    if (!status[COPY_BUSY]) fail($sformatf("STATUS %08h right after COMMIT, COPY_BUSY clear", status));
    write_reg(ADDR_COMMIT, 32'h1);
    wait_commit(IRQ_COMMIT_IGNORED);
    if (!switch_seen) fail("commit under the tone not seen in the output");
    clear_irq(IRQ_COMMIT_IGNORED | IRQ_COMMIT_DONE);

    // Core reset alone in mid-traffic, with an access in the first cycle after it
    staging_write(19, 0, random_gain(0));
    traffic = RANDOM;
    wait_clk(20);
    core_reset();
    access_now(1, staging_address(64 + 19, 1), 32'h1234_5678, $realtime, error, first_cycle);
    if (!error) fail("staging write in the first cycle after rst_n was accepted");
    wait_pclk(4);
    staging_expect(64 + 19, 1);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after rst_n");
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
    expect_irq_status(4'h0, "IRQ_STATUS after rst_n");

    // R4: first commit after the reset, set A holds old coefficients but is not loaded
    start_commit();
    wait_commit(4'h0);
    if (!switch_seen) fail("commit after reset not seen in the output");
    if (active_set != 1 || !loaded[1] || loaded[0]) fail("commit after reset did not fill set B alone");
    traffic = RANDOM;
    wait_clk(100);
  endtask

  // Capture, read-back, abort after the stream stops
  task automatic test_capture();
    logic [63:0] words [TAPS * 64];
    capture_window_t window;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value;
    logic [31:0] first_capture [16];
    int first_start;
    int start;
    int stored;
    int stop_count;
    int full_cycles [$];
    int part_cycles [$];

    // Entries in ascending order, both halves of each
    random_words(words);
    for (int entry = 0; entry < TAPS * 64; entry++) begin
      staging_write(entry, 1, words[entry][63:32], 1);
      staging_write(entry, 0, words[entry][31:0], entry != TAPS * 64 - 1);
    end
    traffic = GAPS;
    wait_clk(20);
    start_commit();
    wait_commit(4'h0);
    if (!switch_seen) fail("commit not seen in the output");
    clear_irq(IRQ_COMMIT_DONE);
    write_irq_enable(IRQ_CAPTURE_DONE);

    // Full capture with full-scale and most-negative samples
    arm_capture(window);
    expect_error(0, CAPTURE_BASE + 14'h104, "capture read while armed");
    read_reg(ADDR_CAPTURE_COUNT, count_before);
    write_reg(ADDR_CAPTURE_CTRL, 32'h1);
    read_reg(ADDR_CAPTURE_COUNT, count_after);
    if (count_after < count_before || count_after > 512)
      fail($sformatf("CAPTURE_COUNT went from %0d to %0d across a second ARM", count_before, count_after));
    traffic = EXTREME;
    wait_clk(200);
    traffic = GAPS;
    while (valid_out_count - window.arm_complete_count < 520) wait_clk(16);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after a full capture");
    expect_reg(ADDR_CAPTURE_COUNT, 32'd512, "CAPTURE_COUNT after a full capture");
    irq_status = irq_status | IRQ_CAPTURE_DONE;
    expect_irq_status(irq_status, "IRQ_STATUS after a full capture");

    full_cycles = '{0, 1, 2, 3, 4, 7, 8, 15, 16, 31, 32, 63, 64, 127, 128, 255, 256, 257, 300, 383, 384, 447, 510, 511};
    for (int i = 0; i < 8; i++) full_cycles.push_back($urandom_range(0, 511));
    check_capture(window, full_cycles, 512, first_start);
    for (int lane = 0; lane < 4; lane++) begin
      read_capture(4 * 511 + lane, value);
      if (value !== out_history[(first_start + 511) % HISTORY_DEPTH][32*lane +: 32])
        fail($sformatf("capture sample %0d reads %08h", 4 * 511 + lane, value));
    end
    for (int i = 0; i < 16; i++) begin
      read_capture(4 * (300 + i) + i % 4, first_capture[i]);
    end
    clear_irq(IRQ_CAPTURE_DONE);

    // R5: the stream stops after about 300 valid cycles, then ABORT
    traffic = RANDOM;
    arm_capture(window);
    while (valid_out_count - window.arm_complete_count < 280) wait_clk(1);
    traffic = IDLE;
    wait_clk(LATENCY + 10);
    stop_count = valid_out_count;
    read_reg(ADDR_CAPTURE_COUNT, count_before);
    expect_reg(ADDR_STATUS, quiet_status(0, 0) | (32'h1 << CAPTURE_ARMED), "STATUS while armed");
    expect_error(0, CAPTURE_BASE, "capture read while armed");
    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after ABORT");
    expect_reg(ADDR_CAPTURE_COUNT, count_before, "CAPTURE_COUNT after ABORT");
    expect_irq_status(irq_status, "IRQ_STATUS after ABORT");

    stored = int'(count_before);
    part_cycles = '{0, 1, 2, 5, 64, 128, 200, 255, 256, 257};
    part_cycles.push_back(stored - 1);
    check_capture(window, part_cycles, stored, start);
    if (stored != stop_count - start)
      fail($sformatf("CAPTURE_COUNT %0d, but %0d valid cycles left the block after the capture started", stored,
                     stop_count - start));
    for (int i = 0; i < 16; i++) begin
      if (300 + i >= stored) begin
        read_capture(4 * (300 + i) + i % 4, value);
        if (value !== first_capture[i]) fail($sformatf("capture sample %0d beyond the count was overwritten", 4 * (300 + i) + i % 4));
      end
    end

    // ABORT while idle, and writes to the capture window
    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
    expect_reg(ADDR_CAPTURE_COUNT, count_before, "CAPTURE_COUNT after ABORT while idle");
    expect_error(1, CAPTURE_BASE, "capture window write");
    expect_error(1, CAPTURE_BASE + 14'h1FFC, "capture window write");
    read_capture(0, value);
    if (value !== out_history[start % HISTORY_DEPTH][31:0]) fail("capture window write changed sample 0");
    expect_irq_status(irq_status, "IRQ_STATUS at the end");
  endtask

  // Register map, error responses and collisions on APB
  task automatic test_apb();
    logic [31:0] data;
    logic [13:0] unmapped [$];
    capture_window_t window;
    int entries [$];

    // Reset values and read-only or write-only behaviour
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_ID + 14'h3, ID_VALUE, "ID with address bits [1:0] set");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after reset");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after reset");
    expect_reg(ADDR_MBIST_FAIL_PHASE, 32'h0, "MBIST_FAIL_PHASE after reset");
    expect_reg(ADDR_MBIST_FAIL_TOP, 32'h0, "MBIST_FAIL_TOP after reset");
    expect_reg(ADDR_COMMIT, 32'h0, "COMMIT read");
    expect_reg(ADDR_CAPTURE_CTRL, 32'h0, "CAPTURE_CTRL read");
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_CAPTURE_COUNT, 32'hFFFF_FFFF);
    write_reg(ADDR_MBIST_FAIL_PHASE, 32'hFFFF_FFFF);
    write_reg(ADDR_MBIST_FAIL_TOP, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after a write");
    expect_reg(ADDR_MBIST_FAIL_PHASE, 32'h0, "MBIST_FAIL_PHASE after a write");
    expect_reg(ADDR_MBIST_FAIL_TOP, 32'h0, "MBIST_FAIL_TOP after a write");

    write_irq_enable(4'hF);
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    write_irq_enable(4'h5);
    expect_reg(ADDR_IRQ_ENABLE + 14'h2, 32'h5, "IRQ_ENABLE");
    write_irq_enable(4'hA);
    expect_reg(ADDR_IRQ_ENABLE, 32'hA, "IRQ_ENABLE");

    // R1 on a spread of entries, including those above the tables
    entries = '{0, 1, 2, 63, 64, 85, 127, 128, 170, 191, 192, 200, 255};
    foreach (entries[i]) staging_write(entries[i], 0, $urandom, 1);
    foreach (entries[i]) staging_write(entries[i], 1, $urandom, i != entries.size() - 1);
    foreach (entries[i]) begin
      staging_expect(entries[i], 0);
      staging_expect(entries[i], 1);
    end
    staging_write(85, 1, $urandom);
    staging_expect(85, 0);
    staging_expect(85, 1);
    write_reg(staging_address(128, 0) + 14'h1, 32'hA5A5_0F0F);
    staging[128][0] = 32'hA5A5_0F0F;
    staging_expect(128, 0);

    // Unmapped addresses, with writes that would alias registers or staging
    unmapped = '{14'h024, 14'h028, 14'h040, 14'h07C, 14'h100, 14'h400, 14'h7FC, 14'h1000, 14'h1008, 14'h100C,
                 14'h1010, 14'h1014, 14'h1800, 14'h1A00, 14'h1FFC};
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], "read of an unmapped address");
      expect_error(1, unmapped[i], "write to an unmapped address");
    end
    write_reg(ADDR_COMMIT, 32'hFFFF_FFFE);
    write_reg(ADDR_CAPTURE_CTRL, 32'hFFFF_FFFC);
    expect_reg(ADDR_IRQ_ENABLE, 32'hA, "IRQ_ENABLE after unmapped writes");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");
    staging_expect(0, 0);
    staging_expect(128, 0);

    // Capture window: writes refused, reads refused while armed
    expect_error(1, CAPTURE_BASE, "capture window write");
    expect_error(1, CAPTURE_BASE + 14'h1FFC, "capture window write");
    read_capture(5, data);
    write_irq_enable(4'h0);
    traffic = RANDOM;
    arm_capture(window);
    expect_error(0, CAPTURE_BASE + 14'h800, "capture read while armed");
    expect_reg(ADDR_STATUS, 32'h1 << CAPTURE_ARMED, "STATUS while armed");
    while (valid_out_count - window.arm_complete_count < 520) wait_clk(16);
    traffic = IDLE;
    expect_reg(ADDR_CAPTURE_COUNT, 32'd512, "CAPTURE_COUNT after a capture");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after a capture");
    irq_status = IRQ_CAPTURE_DONE;
    expect_irq_status(irq_status, "IRQ_STATUS after a capture");
    read_capture(2047, data);

    // Commit collisions: staging during the copy, COMMIT while busy
    start_commit(1);
    expect_error(0, staging_address(200, 1), "staging read during copy", 1);
    write_reg(ADDR_COMMIT, 32'h1);
    wait_commit(IRQ_COMMIT_IGNORED);
    start_commit(1);
    expect_error(1, staging_address(1, 0), "staging write during copy", 1);
    read_reg(ADDR_STATUS, data);
    if (!data[COPY_BUSY]) fail($sformatf("STATUS %08h during copy, COPY_BUSY clear", data));
    wait_commit(4'h0);
    staging_expect(1, 0);
    staging_expect(200, 1);
    expect_reg(ADDR_STATUS, 32'h1 << LOADED_A | 32'h1 << LOADED_B, "STATUS after two commits");

    // RW1C and the interrupt level
    expect_irq_status(IRQ_COMMIT_DONE | IRQ_CAPTURE_DONE | IRQ_COMMIT_IGNORED, "IRQ_STATUS before clearing");
    clear_irq(4'h0);
    expect_irq_status(IRQ_COMMIT_DONE | IRQ_CAPTURE_DONE | IRQ_COMMIT_IGNORED, "IRQ_STATUS after writing 0");
    write_irq_enable(IRQ_MBIST_DONE);
    wait_pclk(8);
    write_irq_enable(IRQ_CAPTURE_DONE);
    wait_pclk(8);
    clear_irq(IRQ_COMMIT_DONE);
    expect_irq_status(IRQ_CAPTURE_DONE | IRQ_COMMIT_IGNORED, "IRQ_STATUS after clearing COMMIT_DONE");
    wait_pclk(8);
    clear_irq(IRQ_CAPTURE_DONE);
    wait_pclk(8);
    write_irq_enable(IRQ_COMMIT_IGNORED);
    wait_pclk(8);
    write_irq_enable(IRQ_COMMIT_DONE | IRQ_MBIST_DONE);
    wait_pclk(8);
    clear_irq(4'hF);
    expect_irq_status(4'h0, "IRQ_STATUS after clearing all");
    wait_pclk(8);

    // Accesses while the core is held in reset end at once
    traffic = RANDOM;
    fork
      core_reset(250.0);
      begin
        wait_pclk(5);
        for (int i = 0; i < 3; i++) begin
          expect_error(i % 2, (i == 2) ? staging_address(0, 0) : ADDR_ID, "access during rst_n");
          if (apb_wait_cycles != 1) fail($sformatf("access during rst_n took %0d access cycles", apb_wait_cycles));
        end
      end
    join
    wait_pclk(5);
    staging_expect(0, 0);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after rst_n");
    wait_clk(40);
  endtask

  // One access with a reset of the given kind (0 rst_n, 1 presetn, 2 both) placed in pclk cycle `cycle` of it
  task automatic reset_in_transfer(input int kind, input int cycle, input int operation);
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] old_enable;
    logic [31:0] old_staging;
    bit write;
    bit error;
    bit done;
    bit abandoned;
    bit fallen;
    bit first_cycle;
    int rises_after_fall;
    int entry;
    real release_time;

    entry = 192 + cycle * 3 + kind;
    data = $urandom;
    case (operation)
      0: begin write = 1; address = ADDR_IRQ_ENABLE; data = {28'h0, 4'($urandom)}; end
      1: begin write = 0; address = ADDR_ID; end
      2: begin write = 1; address = staging_address(entry, 0); end
      default: begin write = 0; address = staging_address(entry, 0); end
    endcase
    old_enable = {28'h0, irq_enable};
    old_staging = staging[entry][0];
    done = 0;
    abandoned = 0;
    fallen = 0;
    error = 0;
    read_data = '0;
    rises_after_fall = 0;
    irq_hold();

    fork
      begin
        @(negedge pclk);
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk);
        if (fallen) rises_after_fall = rises_after_fall + 1;
        @(negedge pclk);
        if (apb_psel) apb_penable = 1;
        while (!done && !abandoned) begin
          @(posedge pclk);
          if (fallen) rises_after_fall = rises_after_fall + 1;
          if (!apb_psel) begin
            abandoned = 1;
          end else if (apb_pready === 1'b1) begin
            done = 1;
            read_data = apb_prdata;
            error = apb_pslverr;
          end else if (rises_after_fall > APB_TIMEOUT) begin
            fail("access did not end after rst_n");
          end
        end
        if (done) begin
          @(negedge pclk);
          apb_psel = 0;
          apb_penable = 0;
        end
      end
      begin
        @(negedge pclk);
        repeat (cycle) @(posedge pclk);
        #($urandom_range(300, 4000) / 1000.0);
        @(negedge clk);
        #0.1;
        fallen = 1;
        if (kind != 1) begin
          rst_n = 0;
          core_reset_model();
        end
        if (kind != 0) begin
          presetn = 0;
          apb_psel = 0;
          apb_penable = 0;
          irq_hold();
        end
        #30.0;
        rst_n = 1;
        presetn = 1;
        release_time = $realtime;
      end
    join

    // The access that met the reset. The pclk side may take up to three
    // cycles to see rst_n, and an answer already on its way may end normally.
    if (kind == 0 && !done) fail("access abandoned with presetn high");
    if (done && kind == 0 && rises_after_fall > 3 && !error)
      fail($sformatf("access ended without pslverr %0d pclk cycles into rst_n", rises_after_fall));
    if (done && (write || error) && read_data !== '0) fail("apb_prdata not zero on a write or failed access");
    if (done && !error && operation == 1 && read_data !== ID_VALUE) fail("ID read wrong across a reset");
    if (done && !error && operation == 3 && staging_known[entry][0] && read_data !== old_staging)
      fail("staging read wrong across a reset");

    // R3: an access in the first cycle after rst_n. After presetn it waits three
    // cycles here, and the first-cycle case is taken once at the end of the run.
    if (kind != 0) wait_pclk(3);
    access_now(1, staging_address(entry, 1), ~staging[entry][1], release_time, error, first_cycle);
    if (kind != 1 && first_cycle && !error) fail("write in the first cycle after rst_n was accepted");
    if (!error) staging[entry][1] = ~staging[entry][1];
    wait_pclk(4);

    // Core state after the reset
    if (kind != 1) begin
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after rst_n");
      expect_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
      expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after rst_n");
      expect_irq_status(4'h0, "IRQ_STATUS after rst_n");
    end else begin
      read_reg(ADDR_IRQ_ENABLE, read_data);
      if (operation == 0 && read_data !== old_enable && read_data !== data)
        fail($sformatf("IRQ_ENABLE %08h after presetn, neither %08h nor %08h", read_data, old_enable, data));
      if (operation != 0 && read_data !== old_enable) fail("IRQ_ENABLE changed by presetn");
      irq_enable = read_data[3:0];
      expect_irq_status(irq_status, "IRQ_STATUS after presetn");
    end
    staging_expect(entry, 1);
    read_reg(staging_address(entry, 0), read_data);
    if (operation == 2) begin
      if (read_data !== old_staging && read_data !== data)
        fail($sformatf("staging %08h after a reset in its write, neither %08h nor %08h", read_data, old_staging, data));
      if (done && !error && read_data !== data) fail("staging write completed but not stored");
    end else if (read_data !== old_staging) begin
      fail("staging entry changed by a reset");
    end
    staging[entry][0] = read_data;
    staging_known[entry][0] = 1;
  endtask

  task automatic test_resets();
    capture_window_t window;
    bit error;
    bit first_cycle;

    // Known staging entries for the sweep
    for (int entry = 192; entry < 216; entry++) begin
      staging_write(entry, 0, $urandom, 1);
      staging_write(entry, 1, $urandom, 1);
    end
    staging_write(230, 1, $urandom, 1);
    staging_write(230, 0, $urandom);

    // A full capture leaves CAPTURE_DONE set and apb_irq high
    traffic = RANDOM;
    write_irq_enable(IRQ_CAPTURE_DONE);
    arm_capture(window);
    while (valid_out_count - window.arm_complete_count < 520) wait_clk(16);
    irq_status = IRQ_CAPTURE_DONE;
    expect_irq_status(irq_status, "IRQ_STATUS after a capture");
    expect_reg(ADDR_CAPTURE_COUNT, 32'd512, "CAPTURE_COUNT after a capture");

    // R3: each reset, alone and together, in each pclk cycle of a transfer
    for (int cycle = 0; cycle < 7; cycle++) begin
      for (int kind = 0; kind < 3; kind++) begin
        traffic = (kind == 1) ? GAPS : RANDOM;
        reset_in_transfer(kind, cycle, (cycle + kind) % 4);
        if (cycle == 0 && kind == 0) begin
          write_irq_enable(IRQ_CAPTURE_DONE);
          arm_capture(window);
          while (valid_out_count - window.arm_complete_count < 520) wait_clk(16);
          irq_status = IRQ_CAPTURE_DONE;
          expect_irq_status(irq_status, "IRQ_STATUS after a capture");
        end
      end
    end

    // Staging survives every reset
    for (int entry = 192; entry < 216; entry++) staging_expect(entry, entry % 2);

    // An access in the first cycle after presetn alone, then after both resets
    for (int kind = 1; kind < 3; kind++) begin
      wait_pclk(2);
      @(negedge clk);
      #0.1;
      presetn = 0;
      if (kind == 2) begin
        rst_n = 0;
        core_reset_model();
      end
      irq_hold();
      #30.0;
      presetn = 1;
      rst_n = 1;
      access_now(1, staging_address(230, kind - 1), 32'hC0DE_0000 | kind, $realtime, error, first_cycle);
      if (kind == 2 && first_cycle && !error) fail("write in the first cycle after both resets was accepted");
      if (!error) begin
        staging[230][kind - 1] = 32'hC0DE_0000 | kind;
        staging_known[230][kind - 1] = 1;
      end
      wait_pclk(4);
      staging_expect(230, kind - 1);
      expect_irq_status(irq_status, "IRQ_STATUS after the last resets");
    end
    traffic = RANDOM;
    wait_clk(50);
  endtask

  task automatic test_mbist_pass();
    int cycles;
    logic [31:0] status;

    traffic = RANDOM;
    wait_clk(40);
    mbist_prepare();
    run_mbist(cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    expect_reg(ADDR_MBIST_FAIL_PHASE, 32'h0, "MBIST_FAIL_PHASE after a clean run");
    expect_reg(ADDR_MBIST_FAIL_TOP, 32'h0, "MBIST_FAIL_TOP after a clean run");
    write_irq_enable(4'h0);
    write_irq_enable(4'hF);
    clear_irq(IRQ_MBIST_DONE);
    mbist_fall();
    wait_pclk(2);
    expect_reg(ADDR_STATUS, quiet_status(1, 0), "STATUS after test_mbist falls");

    // Staging works again and outputs stay zero with no set loaded
    staging_write(17, 0, 32'h1357_9BDF);
    staging_write(17, 1, 32'h2468_ACE0);
    staging_expect(17, 0);
    staging_expect(17, 1);
    wait_clk(LATENCY + 40);

    // A second run clears MBIST_DONE at its start
    mbist_rise();
    wait_clk(10);
    read_reg(ADDR_STATUS, status);
    if (status[7:5] !== 3'b101) fail($sformatf("STATUS %08h at the start of a second MBIST run", status));
    irq_hold();
    while (apb_irq !== 1'b1) begin
      @(posedge pclk);
      if (clk_edge - mbist_rise_edge > MBIST_TIMEOUT) fail("second MBIST run did not finish");
    end
    expect_reg(ADDR_STATUS, quiet_status(1, 1), "STATUS after the second MBIST run");
    expect_reg(ADDR_MBIST_FAIL_PHASE, 32'h0, "MBIST_FAIL_PHASE after the second run");
    irq_status = IRQ_MBIST_DONE;
    expect_irq_status(irq_status, "IRQ_STATUS after the second run");
    mbist_fall();
    wait_clk(LATENCY + 40);
  endtask

  task automatic test_mbist_fault();
    int cycles;

    if (fault_text == "") fail("the fault run needs +mbist_fault=");
    traffic = RANDOM;
    wait_clk(20);
    mbist_prepare();
    run_mbist(cycles);
    expect_reg(ADDR_MBIST_FAIL_PHASE, {8'h0, fault_phase_bits}, {"MBIST_FAIL_PHASE with a fault in ", fault_text});
    expect_reg(ADDR_MBIST_FAIL_TOP, {29'h0, fault_top_bits}, {"MBIST_FAIL_TOP with a fault in ", fault_text});
    mbist_fall();
    wait_clk(LATENCY + 20);
    expect_reg(ADDR_MBIST_FAIL_PHASE, {8'h0, fault_phase_bits}, "MBIST_FAIL_PHASE after test_mbist falls");

    // The core reset clears the fail bits and MBIST_DONE
    core_reset();
    wait_pclk(6);
    expect_reg(ADDR_MBIST_FAIL_PHASE, 32'h0, "MBIST_FAIL_PHASE after rst_n");
    expect_reg(ADDR_MBIST_FAIL_TOP, 32'h0, "MBIST_FAIL_TOP after rst_n");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after rst_n");
    wait_clk(LATENCY + 20);

    // Run stopped before its first read
    // The first March element only writes, so a run that test_mbist ends after three cycles has
    // found nothing. A fail flag that outlived the core reset in a partition would show up here.
    mbist_rise();
    wait_clk(2);
    mbist_fall();
    wait_pclk(6);
    expect_reg(ADDR_MBIST_FAIL_PHASE, 32'h0, "MBIST_FAIL_PHASE after a run stopped at once");
    expect_reg(ADDR_MBIST_FAIL_TOP, 32'h0, "MBIST_FAIL_TOP after a run stopped at once");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after a run stopped at once");
    expect_irq_status(4'h0, "IRQ_STATUS after a run stopped at once");
    wait_clk(LATENCY + 20);
  endtask

  // R2: test_mbist rising during a capture and during a copy
  task automatic test_mbist_abort();
    capture_window_t window;
    int cycles;
    int low_bound;
    int high_bound;
    logic [31:0] count;
    logic [31:0] status;
    int switch_delay;

    // Capture at about 200 of 512 cycles
    traffic = RANDOM;
    mbist_prepare();
    arm_capture(window);
    while (valid_out_count - window.arm_complete_count < 200) wait_clk(1);
    run_mbist(cycles);
    low_bound = mbist_rise_count - window.arm_complete_count - 2;
    high_bound = mbist_rise_count - window.arm_select_count + 6;
    read_reg(ADDR_CAPTURE_COUNT, count);
    if (int'(count) < low_bound || int'(count) > high_bound)
      fail($sformatf("CAPTURE_COUNT %0d after MBIST, expected %0d to %0d", count, low_bound, high_bound));
    mbist_fall();
    wait_clk(700);
    expect_reg(ADDR_CAPTURE_COUNT, count, "CAPTURE_COUNT after MBIST with traffic");
    expect_reg(ADDR_STATUS, quiet_status(1, 0), "STATUS after a capture was cut by MBIST");
    expect_irq_status(IRQ_MBIST_DONE, "IRQ_STATUS after a capture was cut by MBIST");
    clear_irq(IRQ_MBIST_DONE);

    // Copy at about 100 cycles
    mbist_prepare();
    start_commit();
    wait_clk(100 - (clk_edge - apb_complete_edge));
    run_mbist(cycles);
    if (active_set != 0) fail("bench lost the active set");
    mbist_fall();
    wait_clk(400);
    expect_reg(ADDR_STATUS, quiet_status(1, 0), "STATUS after a copy was cut by MBIST");
    read_reg(ADDR_IRQ_STATUS, status);
    if (status[3:1] !== 3'b010) fail($sformatf("IRQ_STATUS %08h after a copy was cut by MBIST", status));
    irq_status = status[3:0];
    irq_settle();
    write_irq_enable(4'h0);
    clear_irq(4'hF);

    // Loading again brings the outputs back
    for (int t = 0; t < TAPS; t++) begin
      staging_write(64 * t, 0, random_gain(t), 1);
      staging_write(64 * t, 1, random_cross(), 1);
      staging_write(64 * t + 19, 0, random_gain(t), 1);
      staging_write(64 * t + 19, 1, random_cross(), t != TAPS - 1);
    end
    traffic = TONE;
    wait_clk(4);
    start_commit();
    wait_commit(4'h0);
    if (!switch_seen) fail("commit after MBIST not seen in the output");
    wait_clk(60);

    // test_mbist rising in each cycle around the switch
    // The run may start on either side of the switch, so ACTIVE_SET may or may not have moved,
    // but both loaded bits must read zero once MBIST has started. A stray last copy write at
    // MBIST entry would load the new set after they were cleared. Each step is timed from the
    // pclk edge that samples the COMMIT setup phase, which keeps the crossing's delay the same as
    // in the commit above, and test_mbist falls early to keep the step short. The same stray
    // write at a core reset is not seen, because it lands in set B, which is not loaded and which
    // the next commit rewrites in full.
    switch_delay = switch_out_edge - commit_setup_edge;
    write_irq_enable(4'h0);
    for (int offset = -22; offset <= -8; offset++) begin
      start_commit();
      while (clk_edge < commit_setup_edge + switch_delay + offset) wait_clk(1);
      mbist_rise();
      wait_clk(12);
      read_reg(ADDR_STATUS, status);
      if (status[7:5] !== 3'b101 || status[CAPTURE_ARMED] || status[COPY_BUSY] || status[LOADED_A] || status[LOADED_B])
        fail($sformatf("STATUS %08h in MBIST, sweep step %0d", status, offset));
      active_set = int'(status[ACTIVE_SET]);
      mbist_fall();
      wait_pclk(4);
      expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after a run stopped near the switch");
    end
    clear_irq(4'hF);
    expect_irq_status(4'h0, "IRQ_STATUS after the switch sweep");
    wait_clk(40);
  endtask

  // test_mbist pulses of one to eight cycles under full-rate traffic on a loaded set
  // A pulse clears both loaded bits and leaves the staging contents undefined, so every pulse
  // is preceded by a full staging load and a commit. The shared output check judges the gate
  // window and every output around it.
  task automatic test_mbist_pulse();
    logic [63:0] words [TAPS * 64];
    int quiet_before;

    write_irq_enable(4'hF);
    traffic = RANDOM;
    for (int length = 1; length <= 8; length++) begin
      random_words(words);
      load_staging(words);
      start_commit();
      wait_commit(4'h0);
      if (!switch_seen) fail($sformatf("commit ahead of the %0d-cycle pulse not seen in the output", length));
      clear_irq(IRQ_COMMIT_DONE);
      wait_clk($urandom_range(LATENCY, 3 * LATENCY));

      quiet_before = gate_quiet_edges;
      mbist_rise();
      wait_clk(length - 1);
      mbist_fall();
      wait_clk(1);
      if (gate_fall_edge - gate_rise_edge != length)
        fail($sformatf("test_mbist was high at %0d clk edges, wanted %0d", gate_fall_edge - gate_rise_edge, length));

      // Past the gate and the pipeline, with both sets unloaded
      wait_clk(GATE_AFTER_FALL + LATENCY);
      if (gate_quiet_edges - quiet_before != length + GATE_AFTER_FALL - GATE_AFTER_RISE + 1)
        fail($sformatf("%0d gated outputs judged after a %0d-cycle test_mbist pulse", gate_quiet_edges - quiet_before,
                       length));
      $display("%0d-cycle test_mbist pulse: high at edges %0d to %0d, output gated at edges %0d to %0d", length,
               gate_rise_edge, gate_fall_edge - 1, gate_first_edge, gate_last_edge);
      expect_reg(ADDR_STATUS, quiet_status(0, 0), $sformatf("STATUS after a %0d-cycle test_mbist pulse", length));
      expect_irq_status(irq_status, $sformatf("IRQ_STATUS after a %0d-cycle test_mbist pulse", length));
    end

    // A commit after the last pulse brings the outputs back
    random_words(words);
    load_staging(words);
    start_commit();
    wait_commit(4'h0);
    if (!switch_seen) fail("commit after the last pulse not seen in the output");
    wait_clk(100);
  endtask

  // Capture on commit

  function automatic logic [31:0] capture_status(input bit armed, input bit waiting);
    logic [31:0] value;
    value = quiet_status(0, 0);
    value[CAPTURE_ARMED] = armed;
    value[CAPTURE_WAIT] = waiting;
    return value;
  endfunction

  // The setup phase of this access is sampled exactly `cycles` clk periods after that of the last
  // COMMIT. We stretch one low phase of pclk to get there. Both accesses then cross at the same
  // clk phase, so the core executes this one exactly `cycles` cycles after the COMMIT.
  task automatic access_aligned(input bit write, input logic [13:0] address, input logic [31:0] data, input int cycles);
    real target;
    bit error;
    bit first_cycle;

    target = commit_setup_time + cycles * period_ns;
    @(negedge pclk);
    if (target < $realtime + 5.0) fail($sformatf("access %0d cycles after COMMIT can't be placed that early", cycles));
    pclk_hold_ns = target - ($realtime + 5.0);
    access_now(write, address, data, -100.0, error, first_cycle);
    if (error) fail($sformatf("aligned access at 0x%04h got pslverr", address));
    if (apb_setup_edge - commit_setup_edge != cycles || apb_setup_time - target > 0.0005 || target - apb_setup_time > 0.0005)
      fail($sformatf("aligned access sampled %0d clk edges after COMMIT, wanted %0d", apb_setup_edge - commit_setup_edge, cycles));
  endtask

  task automatic write_aligned(input logic [13:0] address, input logic [31:0] data, input int cycles);
    access_aligned(1, address, data, cycles);
  endtask

  task automatic wait_copy(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_reg(ADDR_STATUS, status);
      polls = polls + 1;
      if (polls > 60) fail("COPY_BUSY still set long after the commit");
    end while (status[COPY_BUSY]);
    if (commit_open) finish_commit();
  endtask

  task automatic commit_irq(input logic [3:0] extra_irq);
    irq_status = irq_status | IRQ_COMMIT_DONE | extra_irq;
    expect_irq_status(irq_status, "IRQ_STATUS after commit");
    clear_irq(IRQ_COMMIT_DONE | extra_irq);
  endtask

  // New tone entries, so that the next set gives other outputs than the active one
  task automatic load_tone_set(input bit with_zero = 0);
    for (int t = 0; t < TAPS; t++) begin
      if (with_zero) begin
        staging_write(64 * t, 0, random_gain(t), 1);
        staging_write(64 * t, 1, random_cross(), 1);
      end
      staging_write(64 * t + 19, 0, random_gain(t), 1);
      staging_write(64 * t + 19, 1, random_cross(), t != TAPS - 1);
    end
  endtask

  task automatic expect_capture(input int start, input int stored);
    logic [127:0] word;
    int sample;
    for (int cycle = 0; cycle < stored; cycle++) begin
      word = out_history[(start + cycle) % HISTORY_DEPTH];
      for (int lane = 0; lane < 4; lane++) begin
        sample = 4 * cycle + lane;
        apb_post(0, CAPTURE_BASE + 14'(4 * sample), '0, CHECK_VALUE, word[32*lane +: 32],
                 $sformatf("capture sample %0d", sample), sample != 4 * stored - 1);
      end
    end
  endtask

  // Traffic stops at the first output of the new set, which keeps the read-back short
  task automatic stop_at_switch();
    fork
      begin
        wait (switch_seen);
        traffic = IDLE;
      end
    join_none
  endtask

  // Waits for the first output of the new set, which must differ from the old set's
  task automatic wait_switch_out(input string what);
    int waited;

    waited = 0;
    while (!switch_seen) begin
      wait_clk(1);
      waited = waited + 1;
      if (waited > 1000) fail({what, ": the switch never showed at the output"});
    end
    if (!switch_exact) fail({what, ": both sets give the cycle before the switch, so it can't be placed"});
  endtask

  // Ends the capture with ABORT once the stream has stopped after the switch, and reads back
  // every stored sample
  task automatic expect_capture_from_switch(input string what, input logic [31:0] abort_data = 32'h2);
    int stored;

    wait_switch_out(what);
    traffic = IDLE;
    wait_clk(LATENCY + 4);

    stored = valid_out_count - switch_out_count;
    expect_reg(ADDR_STATUS, capture_status(1, 0), {what, ": STATUS while storing"});
    expect_reg(ADDR_CAPTURE_COUNT, stored, {what, ": CAPTURE_COUNT on a stopped stream"});
    write_reg(ADDR_CAPTURE_CTRL, abort_data);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), {what, ": STATUS after ABORT"});
    expect_capture(switch_out_count, stored);
  endtask

  // ARM with ON_COMMIT `cycles` core cycles after a COMMIT, and whether it took that commit's switch
  task automatic probe_switch(input int cycles, output bit caught);
    logic [31:0] status;

    start_commit();
    irq_settle();
    write_aligned(ADDR_CAPTURE_CTRL, 32'h5, cycles);
    wait_copy(status);
    wait_clk(3 * LATENCY);
    read_reg(ADDR_STATUS, status);
    if (!status[CAPTURE_ARMED]) fail($sformatf("STATUS %08h after a probe %0d cycles after COMMIT", status, cycles));
    caught = !status[CAPTURE_WAIT];
    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after ABORT of a probe");
    commit_irq(4'h0);
  endtask

  // Reads `address` while an ARM on commit waits, `cycles` core cycles after the COMMIT
  task automatic probe_first_store(input logic [13:0] address, input int cycles, output logic [31:0] value);
    logic [31:0] status;

    traffic = TONE;
    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
    start_commit();
    irq_settle();
    access_aligned(0, address, '0, cycles);
    value = apb_last_rdata;
    traffic = IDLE;
    wait_copy(status);
    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after ABORT of a store probe");
    commit_irq(4'h0);
  endtask

  // COMMIT at the clk phase of the last one, `cycles` core cycles after it
  task automatic start_commit_aligned(input int cycles);
    irq_hold();
    open_commit();
    write_aligned(ADDR_COMMIT, 32'h1, cycles);
    commit_select_edge = apb_select_edge;
    commit_setup_edge = apb_setup_edge;
    commit_setup_time = apb_setup_time;
  endtask

  task automatic test_capture_commit();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] kept [4];
    capture_window_t window;
    int early;
    int late;
    int middle;
    int boundary;
    int start;
    int stored;
    int stop_count;
    int polls;
    bit caught;
    int store_offset;
    int first_input;
    string what;

    // First set on the tone's entries
    load_tone_set(1);
    write_irq_enable(IRQ_CAPTURE_DONE);
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    wait_copy(status);
    if (!switch_seen) fail("first commit not seen in the output");
    commit_irq(4'h0);

    // Switch cycle as seen from the COMMIT
    // The last ARM that still takes the switch is the one in the switch cycle, and one cycle
    // later the capture must wait for the next commit. Both sets hold the same coefficients here,
    // so the probes read STATUS alone.
    early = 110;
    late = switch_out_edge - commit_setup_edge;
    probe_switch(early, caught);
    if (!caught) fail($sformatf("ARM %0d cycles after COMMIT did not take its switch", early));
    probe_switch(late, caught);
    if (caught) fail($sformatf("ARM %0d cycles after COMMIT, after the switch left the block, took it", late));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      probe_switch(middle, caught);
      if (caught) early = middle;
      else late = middle;
    end
    boundary = early;
    $display("capture on commit: the switch is %0d core cycles after the COMMIT write", boundary);

    // The same cycle seen in STATUS
    // ACTIVE_SET flips at the end of the switch cycle. A read executed in that cycle must still
    // show the old set, and one a cycle later the new set with COPY_BUSY held by the guard.
    for (int offset = 0; offset < 2; offset++) begin
      start_commit();
      irq_settle();
      access_aligned(0, ADDR_STATUS, '0, boundary + offset);
      status = apb_last_rdata;
      if (!status[COPY_BUSY] || status[ACTIVE_SET] !== ((offset == 0) ? active_set[0] : commit_target[0]))
        fail($sformatf("STATUS %08h read %0d cycles after COMMIT, next to the switch", status, boundary + offset));
      wait_copy(status);
      commit_irq(4'h0);
    end

    // ON_COMMIT without ARM
    read_reg(ADDR_CAPTURE_COUNT, count);
    write_reg(ADDR_CAPTURE_CTRL, 32'h4);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after ON_COMMIT alone");
    expect_reg(ADDR_CAPTURE_COUNT, count, "CAPTURE_COUNT after ON_COMMIT alone");

    // Basic case on a stream with gaps, through to CAPTURE_DONE
    load_tone_set();
    traffic = TONE_GAPS;
    write_reg(ADDR_CAPTURE_CTRL, 32'h5 | {$urandom} & 32'hFFFF_FFF8);
    expect_reg(ADDR_STATUS, capture_status(1, 1), "STATUS after ARM with ON_COMMIT");
    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after ARM with ON_COMMIT");
    expect_error(0, CAPTURE_BASE + 14'h40, "capture read while waiting");
    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
    write_reg(ADDR_CAPTURE_CTRL, 32'h1);
    wait_clk(100);
    expect_reg(ADDR_STATUS, capture_status(1, 1), "STATUS after ARM while waiting");
    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT while waiting with traffic");

    start_commit();
    irq_settle();
    polls = 0;
    do begin
      read_reg(ADDR_STATUS, status);
      if (!status[CAPTURE_ARMED]) fail($sformatf("STATUS %08h, CAPTURE_ARMED clear during the first stored cycles", status));
      if (!switch_seen && !status[CAPTURE_WAIT]) fail($sformatf("STATUS %08h, CAPTURE_WAIT clear before the switch left", status));
      if (switch_seen && apb_select_edge >= switch_out_edge + 2 && status[CAPTURE_WAIT])
        fail($sformatf("STATUS %08h, CAPTURE_WAIT set after the first new cycle was stored", status));
      polls = polls + 1;
      if (polls > 80) fail("capture on commit never left CAPTURE_WAIT");
    end while (status[CAPTURE_WAIT] || status[COPY_BUSY]);
    if (!switch_seen || !switch_exact) fail("basic capture on commit: switch not placed in the output");
    start = switch_out_count;

    while (valid_out_count - start < 500) wait_clk(8);
    irq_hold();
    while (valid_out_count - start < 520) wait_clk(8);
    traffic = IDLE;
    irq_status = irq_status | IRQ_CAPTURE_DONE | IRQ_COMMIT_DONE;
    expect_irq_status(irq_status, "IRQ_STATUS after a capture on commit");
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after a capture on commit");
    expect_reg(ADDR_CAPTURE_COUNT, 32'd512, "CAPTURE_COUNT after a capture on commit");
    expect_capture(start, 512);
    clear_irq(IRQ_CAPTURE_DONE | IRQ_COMMIT_DONE);

    // ARM during a copy, before its switch
    load_tone_set();
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    stop_at_switch();
    write_aligned(ADDR_CAPTURE_CTRL, 32'h5, boundary - 40);
    expect_capture_from_switch("ARM during a copy");
    commit_irq(4'h0);

    // COMMIT ignored while the capture waits on the running copy
    load_tone_set();
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    stop_at_switch();
    write_aligned(ADDR_CAPTURE_CTRL, 32'h5, early - 80);
    write_reg(ADDR_COMMIT, 32'h1);
    if (apb_setup_edge - commit_setup_edge > boundary - 2) fail("the second COMMIT came too late to be in the copy");
    expect_capture_from_switch("COMMIT ignored while waiting");
    commit_irq(IRQ_COMMIT_IGNORED);

    // ARM in the switch cycle
    load_tone_set();
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    stop_at_switch();
    write_aligned(ADDR_CAPTURE_CTRL, 32'h5, boundary);
    expect_capture_from_switch("ARM in the switch cycle");
    commit_irq(4'h0);

    // ARM one cycle after the switch waits for the next commit
    load_tone_set();
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    write_aligned(ADDR_CAPTURE_CTRL, 32'h5, boundary + 1);
    wait_copy(status);
    if (!switch_seen) fail("commit with ARM in its guard not seen in the output");
    wait_clk(3 * LATENCY);
    expect_reg(ADDR_STATUS, capture_status(1, 1), "STATUS after ARM in the guard");
    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after ARM in the guard");
    expect_error(0, CAPTURE_BASE + 14'h1FFC, "capture read while waiting");
    commit_irq(4'h0);
    load_tone_set();
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    stop_at_switch();
    expect_capture_from_switch("ARM in the guard");
    commit_irq(4'h0);

    // ARM alone during a copy starts at once, and ON_COMMIT while armed changes nothing
    load_tone_set();
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    fork
      arm_capture(window);
      begin
        wait (apb_psel);
        @(posedge pclk);
        wait_clk(16);
        traffic = IDLE;
      end
    join
    irq_settle();
    if (switch_seen) fail("plain ARM: the switch came before the traffic stopped");
    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
    read_reg(ADDR_STATUS, status);
    if (!status[CAPTURE_ARMED] || status[CAPTURE_WAIT]) fail($sformatf("STATUS %08h during a plain capture", status));
    wait_copy(status);
    wait_clk(LATENCY + 4);
    stop_count = valid_out_count;
    read_reg(ADDR_CAPTURE_COUNT, count);
    stored = int'(count);
    if (stored < 4) fail($sformatf("plain ARM: only %0d cycles stored before the stream stopped", stored));
    expect_reg(ADDR_STATUS, capture_status(1, 0), "STATUS of a plain capture on a stopped stream");
    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
    check_capture(window, '{0, 1}, stored, start);
    if (stored != stop_count - start)
      fail($sformatf("plain ARM: CAPTURE_COUNT %0d, but %0d valid cycles left after it started", stored, stop_count - start));
    expect_capture(start, stored);
    commit_irq(4'h0);
    for (int lane = 0; lane < 4; lane++) kept[lane] = out_history[start % HISTORY_DEPTH][32*lane +: 32];

    // ABORT while waiting on a running copy
    load_tone_set();
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
    if (apb_setup_edge - commit_setup_edge > boundary - 2) fail("ABORT came too late to be in the copy");
    read_reg(ADDR_STATUS, status);
    if (status[CAPTURE_ARMED] || status[CAPTURE_WAIT]) fail($sformatf("STATUS %08h after ABORT while waiting", status));
    wait_copy(status);
    if (!switch_seen) fail("commit after ABORT not seen in the output");
    wait_clk(3 * LATENCY);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after the switch with the capture aborted");
    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after ABORT while waiting");
    commit_irq(4'h0);
    for (int lane = 0; lane < 4; lane++)
      apb_post(0, CAPTURE_BASE + 14'(4 * lane), '0, CHECK_VALUE, kept[lane], "capture sample after ABORT while waiting", 0);

    // Core reset while waiting
    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
    wait_clk(30);
    core_reset();
    wait_pclk(4);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after rst_n while waiting");
    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after rst_n while waiting");
    expect_irq_status(4'h0, "IRQ_STATUS after rst_n while waiting");
    write_irq_enable(IRQ_CAPTURE_DONE);
    start_commit();
    irq_settle();
    wait_copy(status);
    if (!switch_seen) fail("commit after rst_n not seen in the output");
    wait_clk(3 * LATENCY);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after a commit that followed rst_n");
    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after a commit that followed rst_n");
    commit_irq(4'h0);
    for (int lane = 0; lane < 4; lane++)
      apb_post(0, CAPTURE_BASE + 14'(4 * lane), '0, CHECK_VALUE, kept[lane], "capture sample after rst_n while waiting", 0);

    // MBIST while waiting on a running copy, then with no copy
    load_tone_set();
    wait_clk(20);
    start_commit();
    irq_settle();
    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
    if (clk_edge - commit_setup_edge > boundary - 30) fail("MBIST came too late to be in the copy");
    for (int copy = 1; copy >= 0; copy--) begin
      if (copy == 0) write_reg(ADDR_CAPTURE_CTRL, 32'h5);
      mbist_rise();
      wait_clk(12);
      read_reg(ADDR_STATUS, status);
      if (status[8:5] !== 4'b0101 || status[CAPTURE_ARMED] || status[COPY_BUSY] || status[LOADED_A] || status[LOADED_B]
          || status[ACTIVE_SET] !== active_set[0])
        fail($sformatf("STATUS %08h in MBIST entered while waiting", status));
      mbist_fall();
      wait_pclk(4);
      expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after MBIST entered while waiting");
      expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after MBIST entered while waiting");
      expect_irq_status(irq_status, "IRQ_STATUS after MBIST entered while waiting");
    end

    // Loading again brings no capture with it
    load_tone_set(1);
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    wait_copy(status);
    if (!switch_seen) fail("commit after MBIST not seen in the output");
    wait_clk(3 * LATENCY);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after a commit that followed MBIST");
    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after a commit that followed MBIST");
    commit_irq(4'h0);

    // First store placed by a plain ARM
    // A plain ARM executed in core cycle C stores from the output of cycle C + 1. Written at a
    // known count after a COMMIT, it gives the core cycle that stores the first new-set output.
    load_tone_set();
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    stop_at_switch();
    window.arm_select_count = valid_out_count;
    write_aligned(ADDR_CAPTURE_CTRL, 32'h1, boundary - 20);
    window.arm_complete_count = valid_out_count;
    wait_switch_out("plain ARM before the switch");
    wait_clk(LATENCY + 4);
    read_reg(ADDR_CAPTURE_COUNT, count);
    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
    check_capture(window, '{0, 1}, int'(count), start);
    if (start > switch_out_count) fail("plain ARM before the switch started after the first new-set cycle");
    store_offset = boundary - 20 + 1 + switch_out_count - start;
    $display("capture on commit: the first new-set cycle is stored %0d core cycles after the switch cycle",
             store_offset - boundary);
    wait_copy(status);
    commit_irq(4'h0);

    // CAPTURE_WAIT clears with the first store
    // The first new-set cycle is stored at the end of the core cycle in which it leaves, the edge
    // at which CAPTURE_COUNT steps to 1. A read executed in that cycle still shows CAPTURE_WAIT and
    // a count of 0, and one a cycle later shows CAPTURE_WAIT clear and a count of 1.
    for (int offset = 0; offset < 2; offset++) begin
      probe_first_store(ADDR_STATUS, store_offset + offset, status);
      if (!status[CAPTURE_ARMED] || status[CAPTURE_WAIT] !== (offset == 0))
        fail($sformatf("STATUS %08h read %0d cycles after the core cycle that stores the first new-set cycle",
                       status, offset));
      probe_first_store(ADDR_CAPTURE_COUNT, store_offset + offset, count);
      if (count !== offset)
        fail($sformatf("CAPTURE_COUNT %0d read %0d cycles after the core cycle that stores the first new-set cycle",
                       count, offset));
    end

    // ARM with ABORT while idle starts a plain capture
    traffic = TONE;
    wait_clk(20);
    window.arm_select_count = valid_out_count;
    write_reg(ADDR_CAPTURE_CTRL, 32'h3 | {$urandom} & 32'hFFFF_FFF8);
    window.arm_complete_count = valid_out_count;
    traffic = IDLE;
    wait_clk(LATENCY + 4);
    stop_count = valid_out_count;
    expect_reg(ADDR_STATUS, capture_status(1, 0), "STATUS after ARM with ABORT while idle");
    read_reg(ADDR_CAPTURE_COUNT, count);
    stored = int'(count);
    if (stored < 1) fail("ARM with ABORT while idle stored nothing before the stream stopped");

    // ARM with ABORT and ON_COMMIT while storing
    write_reg(ADDR_CAPTURE_CTRL, 32'h7);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after ARM with ABORT and ON_COMMIT while storing");
    expect_reg(ADDR_CAPTURE_COUNT, stored, "CAPTURE_COUNT after ARM with ABORT and ON_COMMIT while storing");
    expect_irq_status(irq_status, "IRQ_STATUS after ARM with ABORT and ON_COMMIT while storing");
    check_capture(window, '{0, 1}, stored, start);
    if (stored != stop_count - start)
      fail($sformatf("ARM with ABORT: CAPTURE_COUNT %0d, but %0d valid cycles left after it started", stored,
                     stop_count - start));
    expect_capture(start, stored);
    for (int lane = 0; lane < 4; lane++) kept[lane] = out_history[start % HISTORY_DEPTH][32*lane +: 32];

    // ARM with ABORT and ON_COMMIT while idle, then ARM with ABORT while waiting
    for (int on_commit = 0; on_commit < 2; on_commit++) begin
      write_reg(ADDR_CAPTURE_CTRL, 32'h7);
      expect_reg(ADDR_STATUS, capture_status(1, 1), "STATUS after ARM with ABORT and ON_COMMIT while idle");
      expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after ARM with ABORT and ON_COMMIT while idle");
      what = on_commit ? "ARM with ABORT and ON_COMMIT while waiting" : "ARM with ABORT while waiting";
      write_reg(ADDR_CAPTURE_CTRL, on_commit ? 32'h7 : 32'h3);
      expect_reg(ADDR_STATUS, quiet_status(0, 0), {"STATUS after ", what});
      expect_reg(ADDR_CAPTURE_COUNT, 32'h0, {"CAPTURE_COUNT after ", what});
      expect_irq_status(irq_status, {"IRQ_STATUS after ", what});
    end

    load_tone_set();
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    wait_copy(status);
    if (!switch_seen) fail("commit after ARM with ABORT while waiting not seen in the output");
    wait_clk(3 * LATENCY);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after the switch with the wait ended by ARM with ABORT");
    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after the switch with the wait ended by ARM with ABORT");
    commit_irq(4'h0);
    for (int lane = 0; lane < 4; lane++)
      apb_post(0, CAPTURE_BASE + 14'(4 * lane), '0, CHECK_VALUE, kept[lane],
               "capture sample after ARM with ABORT while waiting", 0);

    // ARM with ABORT and ON_COMMIT starts at the switch, ARM with ABORT while storing stops it
    write_reg(ADDR_CAPTURE_CTRL, 32'h7);
    load_tone_set();
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    stop_at_switch();
    expect_capture_from_switch("ARM with ABORT and ON_COMMIT", 32'h3);
    expect_reg(ADDR_CAPTURE_COUNT, valid_out_count - switch_out_count,
               "CAPTURE_COUNT after ARM with ABORT while storing");
    commit_irq(4'h0);

    // Two switches with no valid input between
    // The reference commit gives its first new-set input edge as a count from the COMMIT setup
    // edge. The next two COMMIT writes keep its clk phase, so their switches fall on the same
    // count. The stream stops with the last input before the first switch and resumes with the
    // first input after the second.
    load_tone_set();
    traffic = TONE;
    wait_clk(20);
    start_commit();
    irq_settle();
    wait_copy(status);
    if (!switch_seen || !switch_exact) fail("reference commit: switch not placed in the output");
    first_input = switch_out_edge - (LATENCY - 1) - commit_setup_edge;
    commit_irq(4'h0);

    load_tone_set();
    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
    start_commit_aligned(clk_edge - commit_setup_edge + 40);
    irq_settle();
    if (clk_edge >= commit_setup_edge + first_input - 1)
      fail("first of two commits: COMMIT completed after its switch");
    wait (clk_edge >= commit_setup_edge + first_input - 1);
    traffic = IDLE;
    wait_copy(status);
    if (switch_seen) fail("first of two commits: an output left with the new set after the stream stopped");
    expect_reg(ADDR_STATUS, capture_status(1, 1), "STATUS between two switches with no valid input");
    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT between two switches with no valid input");
    commit_irq(4'h0);

    load_tone_set();
    start_commit_aligned(clk_edge - commit_setup_edge + 40);
    irq_settle();
    if (clk_edge >= commit_setup_edge + first_input - 1)
      fail("second of two commits: COMMIT completed after its switch");
    wait (clk_edge >= commit_setup_edge + first_input - 1);
    traffic = TONE;
    wait (clk_edge >= commit_setup_edge + first_input + 7);
    traffic = IDLE;
    wait_clk(LATENCY + 4);
    if (!switch_seen || switch_out_edge != commit_setup_edge + first_input + LATENCY - 1)
      fail("second of two commits: the first valid input after the switch did not leave with the new set");
    expect_reg(ADDR_STATUS, capture_status(1, 0), "STATUS after two switches and 8 valid cycles");
    expect_reg(ADDR_CAPTURE_COUNT, 32'd8, "CAPTURE_COUNT after two switches and 8 valid cycles");
    if (valid_out_count - switch_out_count != 8) fail("two switches: not 8 valid cycles after the second");
    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after ABORT of the capture after two switches");
    expect_capture(switch_out_count, 8);
    wait_copy(status);
    commit_irq(4'h0);
    wait_clk(40);
  endtask

  // Run

  initial begin
    rst_n = 1;
    presetn = 1;
    in_valid = 0;
    in_data = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_se = 0;
    test_mode = 0;
    test_mbist = 0;
    mbist_request = 0;
    test_si = '0;

    finished = 0;
    bench_ready = 0;
    clk_edge = 0;
    pclk_count = 0;
    pclk_hold_ns = 0.0;
    core_live = 0;
    history = '0;
    judge_from_edge = 1 << 30;
    outputs_checked = 0;
    mbist_sampled = 0;
    gate_first_edge = 0;
    gate_last_edge = -1;
    gate_rise_edge = -1;
    gate_fall_edge = -1;
    gate_breach_edge = -1;
    gate_quiet_edges = 0;
    valid_out_count = 0;
    first_out_edge = -1;
    first_in_edge = -1;
    traffic = IDLE;
    vector_line = 0;
    vector_count = 0;
    commit_open = 0;
    commit_id = 0;
    commit_target = 1;
    switch_seen = 0;
    switch_out_edge = -1;
    switch_out_count = -1;
    switch_exact = 0;
    old_output_distinct = 0;
    commit_select_edge = 0;
    active_set = 0;
    loaded[0] = 0;
    loaded[1] = 0;
    irq_status = 0;
    irq_enable = 0;
    irq_checked = 0;
    irq_expected = 0;
    irq_check_from = 0;
    apb_wait_cycles = 0;
    for (int s = 0; s < 32; s++) begin
      slot_valid[s] = 0;
      slot_old_known[s] = 1;
      slot_new_known[s] = 1;
      slot_old[s] = '0;
      slot_new[s] = '0;
      slot_commit[s] = 0;
      slot_vector[s] = -1;
    end
    for (int set = 0; set < 2; set++)
      for (int t = 0; t < TAPS; t++)
        for (int e = 0; e < 64; e++) begin
          gain_table[set][t][e] = '0;
          cross_table[set][t][e] = '0;
          gain_known[set][t][e] = 0;
          cross_known[set][t][e] = 0;
        end
    for (int entry = 0; entry < 256; entry++) begin
      staging[entry][0] = '0;
      staging[entry][1] = '0;
      staging_known[entry][0] = 0;
      staging_known[entry][1] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    plant_expectation();

    // Watchdog on simulated time
    // The read-back of a full capture in capture_commit and the nine staging loads of the
    // pulses in mbist_abort make these two the longest runs.
    fork
      begin
        #((test_name == "capture_commit") ? 300000.0 : (test_name == "mbist_abort") ? 500000.0 : 200000.0);
        fail("watchdog");
      end
    join_none

    // Both resets at their minimum length from whatever state the design starts in
    #0.5;
    reset_both();
    outputs_checked = 1;
    judge_from_edge = clk_edge;

    case (test_name)
      "workload", "commit", "capture", "apb", "resets", "mbist", "mbist_fault", "mbist_abort",
      "capture_commit":
        bench_ready = 1;
      default: fail({"unknown test ", test_name});
    endcase
  end

  // One process per scenario, so that each compiles as its own function
  task automatic end_test();
    wait_clk(LATENCY + 4);
    pass();
  endtask

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "commit") begin
      test_commit();
      end_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "capture") begin
      test_capture();
      end_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "apb") begin
      test_apb();
      end_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      test_resets();
      end_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "mbist") begin
      test_mbist_pass();
      end_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      end_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "mbist_abort") begin
      test_mbist_abort();
      test_mbist_pulse();
      end_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "capture_commit") begin
      test_capture_commit();
      end_test();
    end
  end

endmodule
