--- a/tb/trona_dpd_tb.sv
+++ b/tb/trona_dpd_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [13:0] ADDR_MBIST_FAIL_TOP = 14'h020;
   localparam logic [13:0] STAGING_BASE = 14'h0800;
   localparam logic [13:0] CAPTURE_BASE = 14'h2000;
-  localparam logic [31:0] ID_VALUE = 32'h5444_0103;
+  localparam logic [31:0] ID_VALUE = 32'h5444_0203;
 
   localparam int COPY_BUSY = 0;
   localparam int ACTIVE_SET = 1;
@@ -25,6 +25,7 @@
   localparam int MBIST_BUSY = 5;
   localparam int MBIST_DONE = 6;
   localparam int MBIST_MODE = 7;
+  localparam int CAPTURE_WAIT = 8;
 
   localparam logic [3:0] IRQ_COMMIT_DONE = 4'b0001;
   localparam logic [3:0] IRQ_CAPTURE_DONE = 4'b0010;
@@ -44,6 +45,7 @@
   localparam int TONE = 3;
   localparam int EXTREME = 4;
   localparam int VECTORS = 5;
+  localparam int TONE_GAPS = 6;
 
   // Design ports
   logic clk;
@@ -100,6 +102,7 @@
   int seed;
   real period_ns;
   real pclk_offset_ns;
+  real pclk_hold_ns;
 
   // Clock bookkeeping
   int clk_edge;
@@ -126,8 +129,12 @@
   int commit_target;
   bit switch_seen;
   int switch_out_edge;
+  int switch_out_count;
+  bit switch_exact;
+  bit old_output_distinct;
   int commit_select_edge;
   int commit_setup_edge;
+  real commit_setup_time;
 
   // Expected outputs by input edge, indexed modulo 32
   bit slot_valid [32];
@@ -161,6 +168,7 @@
   // APB bookkeeping
   int apb_select_edge;
   int apb_setup_edge;
+  real apb_setup_time;
   int apb_complete_edge;
   int apb_wait_cycles;
   logic [31:0] apb_last_rdata;
@@ -255,7 +263,13 @@
       forever #(period_ns / 2.0) clk = ~clk;
       begin
         #(pclk_offset_ns);
-        forever #5.0 pclk = ~pclk;
+        forever begin
+          #5.0;
+          if (pclk_hold_ns > 0.0) #(pclk_hold_ns);
+          pclk_hold_ns = 0.0;
+          pclk = 1;
+          #5.0 pclk = 0;
+        end
       end
     join_none
   end
@@ -351,7 +365,10 @@
         fail($sformatf("out_data %s, expected %s for the input of edge %0d", lanes_text(out_data),
                        lanes_text(slot_old[slot]), input_edge));
     end else if (slot_commit[slot] == commit_id && !switch_seen) begin
-      if (out_data === slot_old[slot]) return;
+      if (out_data === slot_old[slot]) begin
+        old_output_distinct = slot_new_known[slot] && slot_old[slot] !== slot_new[slot];
+        return;
+      end
       if (!slot_new_known[slot]) fail($sformatf("out_data %s left the old set, and the new set holds entries the bench never wrote",
                                                 lanes_text(out_data)));
       if (out_data !== slot_new[slot])
@@ -359,6 +376,8 @@
                        lanes_text(out_data), lanes_text(slot_old[slot]), lanes_text(slot_new[slot]), input_edge));
       switch_seen = 1;
       switch_out_edge = clk_edge;
+      switch_out_count = valid_out_count - 1;
+      switch_exact = old_output_distinct;
       finish_commit();
     end else begin
       if (!slot_new_known[slot]) fail("prediction after the switch uses a table entry that the bench never wrote");
@@ -410,8 +429,8 @@
         in_valid = (traffic == GAPS) ? ($urandom_range(0, 3) != 0) : 1'b1;
         for (int lane = 0; lane < 4; lane++) in_data[32*lane +: 32] = random_sample(traffic == EXTREME || $urandom_range(0, 15) == 0);
       end
-      TONE: begin
-        in_valid = 1;
+      TONE, TONE_GAPS: begin
+        in_valid = (traffic == TONE_GAPS) ? ($urandom_range(0, 3) != 0) : 1'b1;
         for (int lane = 0; lane < 4; lane++) in_data[32*lane +: 32] = tone_at_index_19();
       end
       VECTORS: begin
@@ -452,6 +471,9 @@
     commit_id = commit_id + 1;
     switch_seen = 0;
     switch_out_edge = -1;
+    switch_out_count = -1;
+    switch_exact = 0;
+    old_output_distinct = 0;
     commit_open = 1;
   endtask
 
@@ -525,6 +547,7 @@
       apb_pwdata = apb_request_write ? apb_request_data : $urandom;
       @(posedge pclk);
       apb_setup_edge = clk_edge;
+      apb_setup_time = $realtime;
       apb_first_cycle = ($realtime - apb_request_release) < 10.0;
       @(negedge pclk);
       apb_penable = 1;
@@ -698,6 +721,7 @@
     write_reg(ADDR_COMMIT, 32'h1 | {$urandom} & 32'hFFFF_FFFE, keep_select);
     commit_select_edge = apb_select_edge;
     commit_setup_edge = apb_setup_edge;
+    commit_setup_time = apb_setup_time;
   endtask
 
   // Poll until COPY_BUSY clears, then settle the model if the data never showed the switch
@@ -1745,6 +1769,596 @@
     wait_clk(40);
   endtask
 
+  // Capture on commit
+
+  function automatic logic [31:0] capture_status(input bit armed, input bit waiting);
+    logic [31:0] value;
+    value = quiet_status(0, 0);
+    value[CAPTURE_ARMED] = armed;
+    value[CAPTURE_WAIT] = waiting;
+    return value;
+  endfunction
+
+  // The setup phase of this access is sampled exactly `cycles` clk periods after that of the last
+  // COMMIT. We stretch one low phase of pclk to get there. Both accesses then cross at the same
+  // clk phase, so the core executes this one exactly `cycles` cycles after the COMMIT.
+  task automatic access_aligned(input bit write, input logic [13:0] address, input logic [31:0] data, input int cycles);
+    real target;
+    bit error;
+    bit first_cycle;
+
+    target = commit_setup_time + cycles * period_ns;
+    @(negedge pclk);
+    if (target < $realtime + 5.0) fail($sformatf("access %0d cycles after COMMIT can't be placed that early", cycles));
+    pclk_hold_ns = target - ($realtime + 5.0);
+    access_now(write, address, data, -100.0, error, first_cycle);
+    if (error) fail($sformatf("aligned access at 0x%04h got pslverr", address));
+    if (apb_setup_edge - commit_setup_edge != cycles || apb_setup_time - target > 0.0005 || target - apb_setup_time > 0.0005)
+      fail($sformatf("aligned access sampled %0d clk edges after COMMIT, wanted %0d", apb_setup_edge - commit_setup_edge, cycles));
+  endtask
+
+  task automatic write_aligned(input logic [13:0] address, input logic [31:0] data, input int cycles);
+    access_aligned(1, address, data, cycles);
+  endtask
+
+  task automatic wait_copy(output logic [31:0] status);
+    int polls;
+    polls = 0;
+    do begin
+      read_reg(ADDR_STATUS, status);
+      polls = polls + 1;
+      if (polls > 60) fail("COPY_BUSY still set long after the commit");
+    end while (status[COPY_BUSY]);
+    if (commit_open) finish_commit();
+  endtask
+
+  task automatic commit_irq(input logic [3:0] extra_irq);
+    irq_status = irq_status | IRQ_COMMIT_DONE | extra_irq;
+    expect_irq_status(irq_status, "IRQ_STATUS after commit");
+    clear_irq(IRQ_COMMIT_DONE | extra_irq);
+  endtask
+
+  // New tone entries, so that the next set gives other outputs than the active one
+  task automatic load_tone_set(input bit with_zero = 0);
+    for (int t = 0; t < TAPS; t++) begin
+      if (with_zero) begin
+        staging_write(64 * t, 0, random_gain(t), 1);
+        staging_write(64 * t, 1, random_cross(), 1);
+      end
+      staging_write(64 * t + 19, 0, random_gain(t), 1);
+      staging_write(64 * t + 19, 1, random_cross(), t != TAPS - 1);
+    end
+  endtask
+
+  task automatic expect_capture(input int start, input int stored);
+    logic [127:0] word;
+    int sample;
+    for (int cycle = 0; cycle < stored; cycle++) begin
+      word = out_history[(start + cycle) % HISTORY_DEPTH];
+      for (int lane = 0; lane < 4; lane++) begin
+        sample = 4 * cycle + lane;
+        apb_post(0, CAPTURE_BASE + 14'(4 * sample), '0, CHECK_VALUE, word[32*lane +: 32],
+                 $sformatf("capture sample %0d", sample), sample != 4 * stored - 1);
+      end
+    end
+  endtask
+
+  // Traffic stops at the first output of the new set, which keeps the read-back short
+  task automatic stop_at_switch();
+    fork
+      begin
+        wait (switch_seen);
+        traffic = IDLE;
+      end
+    join_none
+  endtask
+
+  // Waits for the first output of the new set, which must differ from the old set's
+  task automatic wait_switch_out(input string what);
+    int waited;
+
+    waited = 0;
+    while (!switch_seen) begin
+      wait_clk(1);
+      waited = waited + 1;
+      if (waited > 1000) fail({what, ": the switch never showed at the output"});
+    end
+    if (!switch_exact) fail({what, ": both sets give the cycle before the switch, so it can't be placed"});
+  endtask
+
+  // Ends the capture with ABORT once the stream has stopped after the switch, and reads back
+  // every stored sample
+  task automatic expect_capture_from_switch(input string what, input logic [31:0] abort_data = 32'h2);
+    int stored;
+
+    wait_switch_out(what);
+    traffic = IDLE;
+    wait_clk(LATENCY + 4);
+
+    stored = valid_out_count - switch_out_count;
+    expect_reg(ADDR_STATUS, capture_status(1, 0), {what, ": STATUS while storing"});
+    expect_reg(ADDR_CAPTURE_COUNT, stored, {what, ": CAPTURE_COUNT on a stopped stream"});
+    write_reg(ADDR_CAPTURE_CTRL, abort_data);
+    expect_reg(ADDR_STATUS, quiet_status(0, 0), {what, ": STATUS after ABORT"});
+    expect_capture(switch_out_count, stored);
+  endtask
+
+  // ARM with ON_COMMIT `cycles` core cycles after a COMMIT, and whether it took that commit's switch
+  task automatic probe_switch(input int cycles, output bit caught);
+    logic [31:0] status;
+
+    start_commit();
+    irq_settle();
+    write_aligned(ADDR_CAPTURE_CTRL, 32'h5, cycles);
+    wait_copy(status);
+    wait_clk(3 * LATENCY);
+    read_reg(ADDR_STATUS, status);
+    if (!status[CAPTURE_ARMED]) fail($sformatf("STATUS %08h after a probe %0d cycles after COMMIT", status, cycles));
+    caught = !status[CAPTURE_WAIT];
+    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
+    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after ABORT of a probe");
+    commit_irq(4'h0);
+  endtask
+
+  // Reads `address` while an ARM on commit waits, `cycles` core cycles after the COMMIT
+  task automatic probe_first_store(input logic [13:0] address, input int cycles, output logic [31:0] value);
+    logic [31:0] status;
+
+    traffic = TONE;
+    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
+    start_commit();
+    irq_settle();
+    access_aligned(0, address, '0, cycles);
+    value = apb_last_rdata;
+    traffic = IDLE;
+    wait_copy(status);
+    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
+    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after ABORT of a store probe");
+    commit_irq(4'h0);
+  endtask
+
+  // COMMIT at the clk phase of the last one, `cycles` core cycles after it
+  task automatic start_commit_aligned(input int cycles);
+    irq_hold();
+    open_commit();
+    write_aligned(ADDR_COMMIT, 32'h1, cycles);
+    commit_select_edge = apb_select_edge;
+    commit_setup_edge = apb_setup_edge;
+    commit_setup_time = apb_setup_time;
+  endtask
+
+  task automatic test_capture_commit();
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] kept [4];
+    capture_window_t window;
+    int early;
+    int late;
+    int middle;
+    int boundary;
+    int start;
+    int stored;
+    int stop_count;
+    int polls;
+    bit caught;
+    int store_offset;
+    int first_input;
+    string what;
+
+    // First set on the tone's entries
+    load_tone_set(1);
+    write_irq_enable(IRQ_CAPTURE_DONE);
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    wait_copy(status);
+    if (!switch_seen) fail("first commit not seen in the output");
+    commit_irq(4'h0);
+
+    // Switch cycle as seen from the COMMIT
+    // The last ARM that still takes the switch is the one in the switch cycle, and one cycle
+    // later the capture must wait for the next commit. Both sets hold the same coefficients here,
+    // so the probes read STATUS alone.
+    early = 110;
+    late = switch_out_edge - commit_setup_edge;
+    probe_switch(early, caught);
+    if (!caught) fail($sformatf("ARM %0d cycles after COMMIT did not take its switch", early));
+    probe_switch(late, caught);
+    if (caught) fail($sformatf("ARM %0d cycles after COMMIT, after the switch left the block, took it", late));
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      probe_switch(middle, caught);
+      if (caught) early = middle;
+      else late = middle;
+    end
+    boundary = early;
+    $display("capture on commit: the switch is %0d core cycles after the COMMIT write", boundary);
+
+    // The same cycle seen in STATUS
+    // ACTIVE_SET flips at the end of the switch cycle. A read executed in that cycle must still
+    // show the old set, and one a cycle later the new set with COPY_BUSY held by the guard.
+    for (int offset = 0; offset < 2; offset++) begin
+      start_commit();
+      irq_settle();
+      access_aligned(0, ADDR_STATUS, '0, boundary + offset);
+      status = apb_last_rdata;
+      if (!status[COPY_BUSY] || status[ACTIVE_SET] !== ((offset == 0) ? active_set[0] : commit_target[0]))
+        fail($sformatf("STATUS %08h read %0d cycles after COMMIT, next to the switch", status, boundary + offset));
+      wait_copy(status);
+      commit_irq(4'h0);
+    end
+
+    // ON_COMMIT without ARM
+    read_reg(ADDR_CAPTURE_COUNT, count);
+    write_reg(ADDR_CAPTURE_CTRL, 32'h4);
+    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after ON_COMMIT alone");
+    expect_reg(ADDR_CAPTURE_COUNT, count, "CAPTURE_COUNT after ON_COMMIT alone");
+
+    // Basic case on a stream with gaps, through to CAPTURE_DONE
+    load_tone_set();
+    traffic = TONE_GAPS;
+    write_reg(ADDR_CAPTURE_CTRL, 32'h5 | {$urandom} & 32'hFFFF_FFF8);
+    expect_reg(ADDR_STATUS, capture_status(1, 1), "STATUS after ARM with ON_COMMIT");
+    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after ARM with ON_COMMIT");
+    expect_error(0, CAPTURE_BASE + 14'h40, "capture read while waiting");
+    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
+    write_reg(ADDR_CAPTURE_CTRL, 32'h1);
+    wait_clk(100);
+    expect_reg(ADDR_STATUS, capture_status(1, 1), "STATUS after ARM while waiting");
+    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT while waiting with traffic");
+
+    start_commit();
+    irq_settle();
+    polls = 0;
+    do begin
+      read_reg(ADDR_STATUS, status);
+      if (!status[CAPTURE_ARMED]) fail($sformatf("STATUS %08h, CAPTURE_ARMED clear during the first stored cycles", status));
+      if (!switch_seen && !status[CAPTURE_WAIT]) fail($sformatf("STATUS %08h, CAPTURE_WAIT clear before the switch left", status));
+      if (switch_seen && apb_select_edge >= switch_out_edge + 2 && status[CAPTURE_WAIT])
+        fail($sformatf("STATUS %08h, CAPTURE_WAIT set after the first new cycle was stored", status));
+      polls = polls + 1;
+      if (polls > 80) fail("capture on commit never left CAPTURE_WAIT");
+    end while (status[CAPTURE_WAIT] || status[COPY_BUSY]);
+    if (!switch_seen || !switch_exact) fail("basic capture on commit: switch not placed in the output");
+    start = switch_out_count;
+
+    while (valid_out_count - start < 500) wait_clk(8);
+    irq_hold();
+    while (valid_out_count - start < 520) wait_clk(8);
+    traffic = IDLE;
+    irq_status = irq_status | IRQ_CAPTURE_DONE | IRQ_COMMIT_DONE;
+    expect_irq_status(irq_status, "IRQ_STATUS after a capture on commit");
+    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after a capture on commit");
+    expect_reg(ADDR_CAPTURE_COUNT, 32'd512, "CAPTURE_COUNT after a capture on commit");
+    expect_capture(start, 512);
+    clear_irq(IRQ_CAPTURE_DONE | IRQ_COMMIT_DONE);
+
+    // ARM during a copy, before its switch
+    load_tone_set();
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    stop_at_switch();
+    write_aligned(ADDR_CAPTURE_CTRL, 32'h5, boundary - 40);
+    expect_capture_from_switch("ARM during a copy");
+    commit_irq(4'h0);
+
+    // COMMIT ignored while the capture waits on the running copy
+    load_tone_set();
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    stop_at_switch();
+    write_aligned(ADDR_CAPTURE_CTRL, 32'h5, early - 80);
+    write_reg(ADDR_COMMIT, 32'h1);
+    if (apb_setup_edge - commit_setup_edge > boundary - 2) fail("the second COMMIT came too late to be in the copy");
+    expect_capture_from_switch("COMMIT ignored while waiting");
+    commit_irq(IRQ_COMMIT_IGNORED);
+
+    // ARM in the switch cycle
+    load_tone_set();
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    stop_at_switch();
+    write_aligned(ADDR_CAPTURE_CTRL, 32'h5, boundary);
+    expect_capture_from_switch("ARM in the switch cycle");
+    commit_irq(4'h0);
+
+    // ARM one cycle after the switch waits for the next commit
+    load_tone_set();
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    write_aligned(ADDR_CAPTURE_CTRL, 32'h5, boundary + 1);
+    wait_copy(status);
+    if (!switch_seen) fail("commit with ARM in its guard not seen in the output");
+    wait_clk(3 * LATENCY);
+    expect_reg(ADDR_STATUS, capture_status(1, 1), "STATUS after ARM in the guard");
+    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after ARM in the guard");
+    expect_error(0, CAPTURE_BASE + 14'h1FFC, "capture read while waiting");
+    commit_irq(4'h0);
+    load_tone_set();
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    stop_at_switch();
+    expect_capture_from_switch("ARM in the guard");
+    commit_irq(4'h0);
+
+    // ARM alone during a copy starts at once, and ON_COMMIT while armed changes nothing
+    load_tone_set();
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    fork
+      arm_capture(window);
+      begin
+        wait (apb_psel);
+        @(posedge pclk);
+        wait_clk(16);
+        traffic = IDLE;
+      end
+    join
+    irq_settle();
+    if (switch_seen) fail("plain ARM: the switch came before the traffic stopped");
+    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
+    read_reg(ADDR_STATUS, status);
+    if (!status[CAPTURE_ARMED] || status[CAPTURE_WAIT]) fail($sformatf("STATUS %08h during a plain capture", status));
+    wait_copy(status);
+    wait_clk(LATENCY + 4);
+    stop_count = valid_out_count;
+    read_reg(ADDR_CAPTURE_COUNT, count);
+    stored = int'(count);
+    if (stored < 4) fail($sformatf("plain ARM: only %0d cycles stored before the stream stopped", stored));
+    expect_reg(ADDR_STATUS, capture_status(1, 0), "STATUS of a plain capture on a stopped stream");
+    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
+    check_capture(window, '{0, 1}, stored, start);
+    if (stored != stop_count - start)
+      fail($sformatf("plain ARM: CAPTURE_COUNT %0d, but %0d valid cycles left after it started", stored, stop_count - start));
+    expect_capture(start, stored);
+    commit_irq(4'h0);
+    for (int lane = 0; lane < 4; lane++) kept[lane] = out_history[start % HISTORY_DEPTH][32*lane +: 32];
+
+    // ABORT while waiting on a running copy
+    load_tone_set();
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
+    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
+    if (apb_setup_edge - commit_setup_edge > boundary - 2) fail("ABORT came too late to be in the copy");
+    read_reg(ADDR_STATUS, status);
+    if (status[CAPTURE_ARMED] || status[CAPTURE_WAIT]) fail($sformatf("STATUS %08h after ABORT while waiting", status));
+    wait_copy(status);
+    if (!switch_seen) fail("commit after ABORT not seen in the output");
+    wait_clk(3 * LATENCY);
+    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after the switch with the capture aborted");
+    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after ABORT while waiting");
+    commit_irq(4'h0);
+    for (int lane = 0; lane < 4; lane++)
+      apb_post(0, CAPTURE_BASE + 14'(4 * lane), '0, CHECK_VALUE, kept[lane], "capture sample after ABORT while waiting", 0);
+
+    // Core reset while waiting
+    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
+    wait_clk(30);
+    core_reset();
+    wait_pclk(4);
+    expect_reg(ADDR_STATUS, 32'h0, "STATUS after rst_n while waiting");
+    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after rst_n while waiting");
+    expect_irq_status(4'h0, "IRQ_STATUS after rst_n while waiting");
+    write_irq_enable(IRQ_CAPTURE_DONE);
+    start_commit();
+    irq_settle();
+    wait_copy(status);
+    if (!switch_seen) fail("commit after rst_n not seen in the output");
+    wait_clk(3 * LATENCY);
+    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after a commit that followed rst_n");
+    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after a commit that followed rst_n");
+    commit_irq(4'h0);
+    for (int lane = 0; lane < 4; lane++)
+      apb_post(0, CAPTURE_BASE + 14'(4 * lane), '0, CHECK_VALUE, kept[lane], "capture sample after rst_n while waiting", 0);
+
+    // MBIST while waiting on a running copy, then with no copy
+    load_tone_set();
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
+    if (clk_edge - commit_setup_edge > boundary - 30) fail("MBIST came too late to be in the copy");
+    for (int copy = 1; copy >= 0; copy--) begin
+      if (copy == 0) write_reg(ADDR_CAPTURE_CTRL, 32'h5);
+      mbist_rise();
+      wait_clk(12);
+      read_reg(ADDR_STATUS, status);
+      if (status[8:5] !== 4'b0101 || status[CAPTURE_ARMED] || status[COPY_BUSY] || status[LOADED_A] || status[LOADED_B]
+          || status[ACTIVE_SET] !== active_set[0])
+        fail($sformatf("STATUS %08h in MBIST entered while waiting", status));
+      mbist_fall();
+      wait_pclk(4);
+      expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after MBIST entered while waiting");
+      expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after MBIST entered while waiting");
+      expect_irq_status(irq_status, "IRQ_STATUS after MBIST entered while waiting");
+    end
+
+    // Loading again brings no capture with it
+    load_tone_set(1);
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    wait_copy(status);
+    if (!switch_seen) fail("commit after MBIST not seen in the output");
+    wait_clk(3 * LATENCY);
+    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after a commit that followed MBIST");
+    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after a commit that followed MBIST");
+    commit_irq(4'h0);
+
+    // First store placed by a plain ARM
+    // A plain ARM executed in core cycle C stores from the output of cycle C + 1. Written at a
+    // known count after a COMMIT, it gives the core cycle that stores the first new-set output.
+    load_tone_set();
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    stop_at_switch();
+    window.arm_select_count = valid_out_count;
+    write_aligned(ADDR_CAPTURE_CTRL, 32'h1, boundary - 20);
+    window.arm_complete_count = valid_out_count;
+    wait_switch_out("plain ARM before the switch");
+    wait_clk(LATENCY + 4);
+    read_reg(ADDR_CAPTURE_COUNT, count);
+    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
+    check_capture(window, '{0, 1}, int'(count), start);
+    if (start > switch_out_count) fail("plain ARM before the switch started after the first new-set cycle");
+    store_offset = boundary - 20 + 1 + switch_out_count - start;
+    $display("capture on commit: the first new-set cycle is stored %0d core cycles after the switch cycle",
+             store_offset - boundary);
+    wait_copy(status);
+    commit_irq(4'h0);
+
+    // CAPTURE_WAIT clears with the first store
+    // The first new-set cycle is stored at the end of the core cycle in which it leaves, the edge
+    // at which CAPTURE_COUNT steps to 1. A read executed in that cycle still shows CAPTURE_WAIT and
+    // a count of 0, and one a cycle later shows CAPTURE_WAIT clear and a count of 1.
+    for (int offset = 0; offset < 2; offset++) begin
+      probe_first_store(ADDR_STATUS, store_offset + offset, status);
+      if (!status[CAPTURE_ARMED] || status[CAPTURE_WAIT] !== (offset == 0))
+        fail($sformatf("STATUS %08h read %0d cycles after the core cycle that stores the first new-set cycle",
+                       status, offset));
+      probe_first_store(ADDR_CAPTURE_COUNT, store_offset + offset, count);
+      if (count !== offset)
+        fail($sformatf("CAPTURE_COUNT %0d read %0d cycles after the core cycle that stores the first new-set cycle",
+                       count, offset));
+    end
+
+    // ARM with ABORT while idle starts a plain capture
+    traffic = TONE;
+    wait_clk(20);
+    window.arm_select_count = valid_out_count;
+    write_reg(ADDR_CAPTURE_CTRL, 32'h3 | {$urandom} & 32'hFFFF_FFF8);
+    window.arm_complete_count = valid_out_count;
+    traffic = IDLE;
+    wait_clk(LATENCY + 4);
+    stop_count = valid_out_count;
+    expect_reg(ADDR_STATUS, capture_status(1, 0), "STATUS after ARM with ABORT while idle");
+    read_reg(ADDR_CAPTURE_COUNT, count);
+    stored = int'(count);
+    if (stored < 1) fail("ARM with ABORT while idle stored nothing before the stream stopped");
+
+    // ARM with ABORT and ON_COMMIT while storing
+    write_reg(ADDR_CAPTURE_CTRL, 32'h7);
+    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after ARM with ABORT and ON_COMMIT while storing");
+    expect_reg(ADDR_CAPTURE_COUNT, stored, "CAPTURE_COUNT after ARM with ABORT and ON_COMMIT while storing");
+    expect_irq_status(irq_status, "IRQ_STATUS after ARM with ABORT and ON_COMMIT while storing");
+    check_capture(window, '{0, 1}, stored, start);
+    if (stored != stop_count - start)
+      fail($sformatf("ARM with ABORT: CAPTURE_COUNT %0d, but %0d valid cycles left after it started", stored,
+                     stop_count - start));
+    expect_capture(start, stored);
+    for (int lane = 0; lane < 4; lane++) kept[lane] = out_history[start % HISTORY_DEPTH][32*lane +: 32];
+
+    // ARM with ABORT and ON_COMMIT while idle, then ARM with ABORT while waiting
+    for (int on_commit = 0; on_commit < 2; on_commit++) begin
+      write_reg(ADDR_CAPTURE_CTRL, 32'h7);
+      expect_reg(ADDR_STATUS, capture_status(1, 1), "STATUS after ARM with ABORT and ON_COMMIT while idle");
+      expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after ARM with ABORT and ON_COMMIT while idle");
+      what = on_commit ? "ARM with ABORT and ON_COMMIT while waiting" : "ARM with ABORT while waiting";
+      write_reg(ADDR_CAPTURE_CTRL, on_commit ? 32'h7 : 32'h3);
+      expect_reg(ADDR_STATUS, quiet_status(0, 0), {"STATUS after ", what});
+      expect_reg(ADDR_CAPTURE_COUNT, 32'h0, {"CAPTURE_COUNT after ", what});
+      expect_irq_status(irq_status, {"IRQ_STATUS after ", what});
+    end
+
+    load_tone_set();
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    wait_copy(status);
+    if (!switch_seen) fail("commit after ARM with ABORT while waiting not seen in the output");
+    wait_clk(3 * LATENCY);
+    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after the switch with the wait ended by ARM with ABORT");
+    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after the switch with the wait ended by ARM with ABORT");
+    commit_irq(4'h0);
+    for (int lane = 0; lane < 4; lane++)
+      apb_post(0, CAPTURE_BASE + 14'(4 * lane), '0, CHECK_VALUE, kept[lane],
+               "capture sample after ARM with ABORT while waiting", 0);
+
+    // ARM with ABORT and ON_COMMIT starts at the switch, ARM with ABORT while storing stops it
+    write_reg(ADDR_CAPTURE_CTRL, 32'h7);
+    load_tone_set();
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    stop_at_switch();
+    expect_capture_from_switch("ARM with ABORT and ON_COMMIT", 32'h3);
+    expect_reg(ADDR_CAPTURE_COUNT, valid_out_count - switch_out_count,
+               "CAPTURE_COUNT after ARM with ABORT while storing");
+    commit_irq(4'h0);
+
+    // Two switches with no valid input between
+    // The reference commit gives its first new-set input edge as a count from the COMMIT setup
+    // edge. The next two COMMIT writes keep its clk phase, so their switches fall on the same
+    // count. The stream stops with the last input before the first switch and resumes with the
+    // first input after the second.
+    load_tone_set();
+    traffic = TONE;
+    wait_clk(20);
+    start_commit();
+    irq_settle();
+    wait_copy(status);
+    if (!switch_seen || !switch_exact) fail("reference commit: switch not placed in the output");
+    first_input = switch_out_edge - (LATENCY - 1) - commit_setup_edge;
+    commit_irq(4'h0);
+
+    load_tone_set();
+    write_reg(ADDR_CAPTURE_CTRL, 32'h5);
+    start_commit_aligned(clk_edge - commit_setup_edge + 40);
+    irq_settle();
+    if (clk_edge >= commit_setup_edge + first_input - 1)
+      fail("first of two commits: COMMIT completed after its switch");
+    wait (clk_edge >= commit_setup_edge + first_input - 1);
+    traffic = IDLE;
+    wait_copy(status);
+    if (switch_seen) fail("first of two commits: an output left with the new set after the stream stopped");
+    expect_reg(ADDR_STATUS, capture_status(1, 1), "STATUS between two switches with no valid input");
+    expect_reg(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT between two switches with no valid input");
+    commit_irq(4'h0);
+
+    load_tone_set();
+    start_commit_aligned(clk_edge - commit_setup_edge + 40);
+    irq_settle();
+    if (clk_edge >= commit_setup_edge + first_input - 1)
+      fail("second of two commits: COMMIT completed after its switch");
+    wait (clk_edge >= commit_setup_edge + first_input - 1);
+    traffic = TONE;
+    wait (clk_edge >= commit_setup_edge + first_input + 7);
+    traffic = IDLE;
+    wait_clk(LATENCY + 4);
+    if (!switch_seen || switch_out_edge != commit_setup_edge + first_input + LATENCY - 1)
+      fail("second of two commits: the first valid input after the switch did not leave with the new set");
+    expect_reg(ADDR_STATUS, capture_status(1, 0), "STATUS after two switches and 8 valid cycles");
+    expect_reg(ADDR_CAPTURE_COUNT, 32'd8, "CAPTURE_COUNT after two switches and 8 valid cycles");
+    if (valid_out_count - switch_out_count != 8) fail("two switches: not 8 valid cycles after the second");
+    write_reg(ADDR_CAPTURE_CTRL, 32'h2);
+    expect_reg(ADDR_STATUS, quiet_status(0, 0), "STATUS after ABORT of the capture after two switches");
+    expect_capture(switch_out_count, 8);
+    wait_copy(status);
+    commit_irq(4'h0);
+    wait_clk(40);
+  endtask
+
   // Run
 
   initial begin
@@ -1766,6 +2380,7 @@
     bench_ready = 0;
     clk_edge = 0;
     pclk_count = 0;
+    pclk_hold_ns = 0.0;
     core_live = 0;
     history = '0;
     judge_from_edge = 1 << 30;
@@ -1783,6 +2398,9 @@
     commit_target = 1;
     switch_seen = 0;
     switch_out_edge = -1;
+    switch_out_count = -1;
+    switch_exact = 0;
+    old_output_distinct = 0;
     commit_select_edge = 0;
     active_set = 0;
     loaded[0] = 0;
@@ -1821,9 +2439,10 @@
     plant_expectation();
 
     // Watchdog on simulated time
+    // The read-back of a full capture makes capture_commit the longest run
     fork
       begin
-        #200000.0;
+        #((test_name == "capture_commit") ? 300000.0 : 200000.0);
         fail("watchdog");
       end
     join_none
@@ -1835,7 +2454,8 @@
     judge_from_edge = clk_edge;
 
     case (test_name)
-      "workload", "commit", "capture", "apb", "resets", "mbist", "mbist_fault", "mbist_abort": bench_ready = 1;
+      "workload", "commit", "capture", "apb", "resets", "mbist", "mbist_fault", "mbist_abort", "capture_commit":
+        bench_ready = 1;
       default: fail({"unknown test ", test_name});
     endcase
   end
@@ -1909,5 +2529,13 @@
       end_test();
     end
   end
+
+  initial begin
+    wait (bench_ready);
+    if (test_name == "capture_commit") begin
+      test_capture_commit();
+      end_test();
+    end
+  end
 
 endmodule
