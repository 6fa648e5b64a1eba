// MBIST run of trona_dpd with its result read over APB
`timescale 1ns/1ps

module mbist_tb;

  `include "common.svh"

  localparam int PHASE_MACROS = 24;
  localparam int TOP_MACROS = 3;
  localparam int MACROS = PHASE_MACROS + TOP_MACROS;
  localparam int REQUIRED_CYCLES = 40000;
  localparam int APB_TIMEOUT = 40;

  // Result
  task automatic finish_fail(input string reason);
    $display("MBIST FAIL: %s", reason);
    $finish;
  endtask

  function automatic string macro_name(input int index);
    string top_names [TOP_MACROS] = '{"u_staging", "u_capture0", "u_capture1"};
    string table_names [2] = '{"gain", "cross"};
    if (index < PHASE_MACROS) begin
      return $sformatf("u_phase%0d.u_tap%0d_%s", index / 6, (index % 6) / 2, table_names[index % 2]);
    end
    return top_names[index - PHASE_MACROS];
  endfunction

  // APB3 master
  task automatic apb_transfer(input logic write, input logic [13:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      finish_fail($sformatf("no apb_pready within %0d pclk cycles at 0x%03h", APB_TIMEOUT, address));
    end
    if (apb_pslverr !== 1'b0) begin
      finish_fail($sformatf("apb_pslverr is %b at 0x%03h", apb_pslverr, address));
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, value, ignored);
  endtask

  task automatic read_register(input logic [13:0] address, input string name,
                               output logic [31:0] value);
    apb_transfer(1'b0, address, 32'd0, value);
    if ($isunknown(value)) begin
      finish_fail($sformatf("%s read back as %b", name, value));
    end
    $display("INFO %s 0x%08h", name, value);
  endtask

  // Core cycles from the rise of test_mbist
  // Done is taken from apb_irq, which follows MBIST_DONE through the interrupt logic and the
  // pclk synchronizer, so the count is a few pclk periods above the controller's own figure.
  int cycle_limit = REQUIRED_CYCLES;
  int cycles = 0;
  logic counting = 1'b0;
  logic irq_unknown = 1'b0;
  logic limit_reached = 1'b0;

  always @(posedge clk) begin
    if (counting) begin
      cycles++;
      if (cycles % 500 == 0) begin
        $display("PROGRESS %0d core cycles", cycles);
        $fflush();
      end
      if (apb_irq === 1'b1) begin
        counting = 1'b0;
      end else if (apb_irq !== 1'b0) begin
        irq_unknown = 1'b1;
        counting = 1'b0;
      end else if (cycles >= cycle_limit) begin
        limit_reached = 1'b1;
        counting = 1'b0;
      end
    end
  end

  // Limit and watchdog
  initial begin
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    $display("INFO cycle limit %0d", cycle_limit);
    #(20000.0 + 0.868 * cycle_limit);
    finish_fail("simulation time ran out before the result was read");
  end

  initial begin
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] fail_phase;
    logic [31:0] fail_top;
    logic [MACROS-1:0] failed;
    string failed_names;
    int failed_count;

    // Reset
    release_resets(100.0);
    repeat (8) @(posedge pclk);

    // Quiet after reset
    read_register(ADDR_STATUS, "STATUS after reset", status);
    if (status[MBIST_MODE:MBIST_BUSY] !== 3'b000) begin
      finish_fail($sformatf("STATUS 0x%08h after reset, MBIST bits not clear", status));
    end
    if (apb_irq !== 1'b0) begin
      finish_fail($sformatf("apb_irq is %b after reset", apb_irq));
    end

    // Interrupt on MBIST_DONE
    write_register(ADDR_IRQ_ENABLE, IRQ_MBIST_DONE);
    write_register(ADDR_IRQ_STATUS, 32'hF);

    // Start
    @(negedge clk);
    #0.1;
    test_mbist = 1'b1;
    counting = 1'b1;

    read_register(ADDR_STATUS, "STATUS while running", status);
    if (status[MBIST_MODE:MBIST_BUSY] !== 3'b101) begin
      finish_fail($sformatf("STATUS 0x%08h while running, expected MBIST_MODE and MBIST_BUSY", status));
    end

    // Done
    wait (!counting);
    if (irq_unknown) begin
      finish_fail($sformatf("apb_irq unknown %0d core cycles after the start", cycles));
    end
    if (limit_reached) begin
      finish_fail($sformatf("MBIST_DONE not raised within %0d core cycles", cycle_limit));
    end
    $display("INFO apb_irq high %0d core cycles after the start", cycles);

    read_register(ADDR_STATUS, "STATUS when done", status);
    if (status[MBIST_MODE:MBIST_BUSY] !== 3'b110) begin
      finish_fail($sformatf("STATUS 0x%08h when done, expected MBIST_MODE and MBIST_DONE", status));
    end
    read_register(ADDR_IRQ_STATUS, "IRQ_STATUS when done", irq_status);
    if (irq_status[3:0] !== IRQ_MBIST_DONE[3:0]) begin
      finish_fail($sformatf("IRQ_STATUS 0x%08h when done, expected MBIST_DONE alone", irq_status));
    end

    // Per-macro status
    read_register(ADDR_MBIST_FAIL_PHASE, "MBIST_FAIL_PHASE", fail_phase);
    read_register(ADDR_MBIST_FAIL_TOP, "MBIST_FAIL_TOP", fail_top);
    if (fail_phase[31:PHASE_MACROS] !== '0 || fail_top[31:TOP_MACROS] !== '0) begin
      finish_fail($sformatf("unused fail bits set, MBIST_FAIL_PHASE 0x%08h MBIST_FAIL_TOP 0x%08h",
                            fail_phase, fail_top));
    end
    failed = {fail_top[TOP_MACROS-1:0], fail_phase[PHASE_MACROS-1:0]};
    failed_names = "";
    failed_count = 0;
    for (int index = 0; index < MACROS; index++) begin
      if (failed[index]) begin
        if (failed_count != 0) begin
          failed_names = {failed_names, " "};
        end
        failed_names = {failed_names, macro_name(index)};
        failed_count++;
      end
    end
    if (failed_count != 0) begin
      finish_fail($sformatf("%0d of %0d macros failed: %s, %0d core cycles", failed_count, MACROS,
                            failed_names, cycles));
    end
    if (cycles > REQUIRED_CYCLES) begin
      finish_fail($sformatf("%0d macros passed in %0d core cycles, more than %0d", MACROS, cycles,
                            REQUIRED_CYCLES));
    end
    $display("MBIST PASS: %0d macros, %0d core cycles", MACROS, cycles);
    $finish;
  end

endmodule
