// Trona-DPD top: input stage, amplitude index and tap network, four dpd_phase partitions
// and the output register, plus the APB3 registers, coefficient staging and commit, output
// capture and the MBIST controller for all 27 macros. Everything runs on clk except the
// APB slave on pclk, which reaches the core only through a request and acknowledge
// handshake.
module trona_dpd
  import dpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [DATA_WIDTH-1:0]  in_data,
  output logic                   out_valid,
  output logic [DATA_WIDTH-1:0]  out_data,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [13:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,

  input  logic                   test_se,
  input  logic                   test_mode,
  input  logic                   test_mbist,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] test_si,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] test_so
);

  if (TAPS < 2 || TAPS > 3) begin : g_taps_check
    $error("TAPS must be 2 or 3, the commit limit and the macro count rule out %0d", TAPS);
  end

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_pclk;

  dpd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dpd_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // The APB slave reads the core reset as data, so it gets a plain synchronizer: its view
  // falls at a pclk edge as well as rising at one.
  dpd_sync u_core_reset_pclk (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_rst_n_pclk)
  );

  // MBIST mode in the core domain
  logic mbist_mode;

  dpd_sync u_mbist_mode_sync (
    .clk (clk),
    .d   (test_mbist),
    .q   (mbist_mode)
  );

  // stages 1 to 3
  logic                         index_valid;
  logic [DATA_WIDTH-1:0]        index_samples;
  logic [LANES*INDEX_WIDTH-1:0] index_values;

  dpd_input_stage u_input_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .index_valid   (index_valid),
    .index_samples (index_samples),
    .index_values  (index_values)
  );

  // stage 4
  logic                         set_next;
  logic [1:0]                   loaded_next;
  logic                         tap_valid;
  logic                         tap_set;
  logic                         tap_loaded;
  logic [DATA_WIDTH-1:0]        tap_sample_cur;
  logic [PREV_SAMPLE_WIDTH-1:0] tap_sample_prev;
  logic [LANES*INDEX_WIDTH-1:0] tap_index_cur;
  logic [PREV_INDEX_WIDTH-1:0]  tap_index_prev;

  dpd_tap_network u_tap_network (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .index_valid     (index_valid),
    .index_samples   (index_samples),
    .index_values    (index_values),
    .set_next        (set_next),
    .loaded_next     (loaded_next),
    .tap_valid       (tap_valid),
    .tap_set         (tap_set),
    .tap_loaded      (tap_loaded),
    .tap_sample_cur  (tap_sample_cur),
    .tap_sample_prev (tap_sample_prev),
    .tap_index_cur   (tap_index_cur),
    .tap_index_prev  (tap_index_prev)
  );

  // partitions, stages 5 to 12
  logic                   coef_valid;
  logic [1:0]             coef_tap;
  logic [INDEX_WIDTH-1:0] coef_addr;
  logic                   coef_half;
  logic [LANE_WIDTH-1:0]  coef_gain;
  logic [LANE_WIDTH-1:0]  coef_cross;

  logic                   mbist_select;
  logic                   mbist_clear;
  logic                   mbist_write;
  logic                   mbist_read;
  logic [INDEX_WIDTH-1:0] mbist_addr;
  logic                   mbist_data;

  // all four partitions give the same valid, and lane 0's is used
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]                  phase_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [DATA_WIDTH-1:0]             phase_data;
  logic [LANES*MACROS_PER_PHASE-1:0] phase_fail;

  dpd_phase u_phase0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .phase_id        (2'd0),
    .tap_valid       (tap_valid),
    .tap_set         (tap_set),
    .tap_loaded      (tap_loaded),
    .tap_sample_cur  (tap_sample_cur),
    .tap_sample_prev (tap_sample_prev),
    .tap_index_cur   (tap_index_cur),
    .tap_index_prev  (tap_index_prev),
    .coef_valid      (coef_valid),
    .coef_tap        (coef_tap),
    .coef_addr       (coef_addr),
    .coef_half       (coef_half),
    .coef_gain       (coef_gain),
    .coef_cross      (coef_cross),
    .mbist_select    (mbist_select),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_fail      (phase_fail[0*MACROS_PER_PHASE +: MACROS_PER_PHASE]),
    .out_valid       (phase_valid[0]),
    .out_data        (phase_data[0*LANE_WIDTH +: LANE_WIDTH]),
    .test_se         (test_se),
    .test_si         (test_si[SCAN_CHAINS_TOP+0*SCAN_CHAINS_PHASE +: SCAN_CHAINS_PHASE]),
    .test_so         (test_so[SCAN_CHAINS_TOP+0*SCAN_CHAINS_PHASE +: SCAN_CHAINS_PHASE])
  );

  dpd_phase u_phase1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .phase_id        (2'd1),
    .tap_valid       (tap_valid),
    .tap_set         (tap_set),
    .tap_loaded      (tap_loaded),
    .tap_sample_cur  (tap_sample_cur),
    .tap_sample_prev (tap_sample_prev),
    .tap_index_cur   (tap_index_cur),
    .tap_index_prev  (tap_index_prev),
    .coef_valid      (coef_valid),
    .coef_tap        (coef_tap),
    .coef_addr       (coef_addr),
    .coef_half       (coef_half),
    .coef_gain       (coef_gain),
    .coef_cross      (coef_cross),
    .mbist_select    (mbist_select),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_fail      (phase_fail[1*MACROS_PER_PHASE +: MACROS_PER_PHASE]),
    .out_valid       (phase_valid[1]),
    .out_data        (phase_data[1*LANE_WIDTH +: LANE_WIDTH]),
    .test_se         (test_se),
    .test_si         (test_si[SCAN_CHAINS_TOP+1*SCAN_CHAINS_PHASE +: SCAN_CHAINS_PHASE]),
    .test_so         (test_so[SCAN_CHAINS_TOP+1*SCAN_CHAINS_PHASE +: SCAN_CHAINS_PHASE])
  );

  dpd_phase u_phase2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .phase_id        (2'd2),
    .tap_valid       (tap_valid),
    .tap_set         (tap_set),
    .tap_loaded      (tap_loaded),
    .tap_sample_cur  (tap_sample_cur),
    .tap_sample_prev (tap_sample_prev),
    .tap_index_cur   (tap_index_cur),
    .tap_index_prev  (tap_index_prev),
    .coef_valid      (coef_valid),
    .coef_tap        (coef_tap),
    .coef_addr       (coef_addr),
    .coef_half       (coef_half),
    .coef_gain       (coef_gain),
    .coef_cross      (coef_cross),
    .mbist_select    (mbist_select),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_fail      (phase_fail[2*MACROS_PER_PHASE +: MACROS_PER_PHASE]),
    .out_valid       (phase_valid[2]),
    .out_data        (phase_data[2*LANE_WIDTH +: LANE_WIDTH]),
    .test_se         (test_se),
    .test_si         (test_si[SCAN_CHAINS_TOP+2*SCAN_CHAINS_PHASE +: SCAN_CHAINS_PHASE]),
    .test_so         (test_so[SCAN_CHAINS_TOP+2*SCAN_CHAINS_PHASE +: SCAN_CHAINS_PHASE])
  );

  dpd_phase u_phase3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .phase_id        (2'd3),
    .tap_valid       (tap_valid),
    .tap_set         (tap_set),
    .tap_loaded      (tap_loaded),
    .tap_sample_cur  (tap_sample_cur),
    .tap_sample_prev (tap_sample_prev),
    .tap_index_cur   (tap_index_cur),
    .tap_index_prev  (tap_index_prev),
    .coef_valid      (coef_valid),
    .coef_tap        (coef_tap),
    .coef_addr       (coef_addr),
    .coef_half       (coef_half),
    .coef_gain       (coef_gain),
    .coef_cross      (coef_cross),
    .mbist_select    (mbist_select),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_fail      (phase_fail[3*MACROS_PER_PHASE +: MACROS_PER_PHASE]),
    .out_valid       (phase_valid[3]),
    .out_data        (phase_data[3*LANE_WIDTH +: LANE_WIDTH]),
    .test_se         (test_se),
    .test_si         (test_si[SCAN_CHAINS_TOP+3*SCAN_CHAINS_PHASE +: SCAN_CHAINS_PHASE]),
    .test_so         (test_so[SCAN_CHAINS_TOP+3*SCAN_CHAINS_PHASE +: SCAN_CHAINS_PHASE])
  );

  // The top's own chains are stitched by the flow, so their outputs are tied here.
  assign test_so[SCAN_CHAINS_TOP-1:0] = '0;

  // stage 13
  dpd_output_stage u_output_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .mbist_mode  (mbist_mode),
    .phase_valid (phase_valid[0]),
    .phase_data  (phase_data),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  // APB slave and handshake
  logic        request;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_irq;

  dpd_apb_slave u_apb_slave (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .core_rst_n     (core_rst_n_pclk),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  dpd_sync u_irq_sync (
    .clk (pclk),
    .d   (core_irq),
    .q   (apb_irq)
  );

  // registers
  logic                   copy_busy;
  logic                   commit_done;
  logic                   commit_start;
  logic                   active_set;
  logic [1:0]             loaded;
  logic                   capture_armed;
  logic                   capture_wait;
  logic                   capture_write_pending;
  logic [9:0]             capture_count;
  logic                   capture_done;
  logic                   capture_arm;
  logic                   capture_on_commit;
  logic                   capture_abort;
  logic                   mbist_start;
  logic                   mbist_busy;
  logic                   mbist_done;
  logic                   mbist_finished;
  logic [23:0]            mbist_fail_phase;
  logic [2:0]             mbist_fail_top;

  logic                   staging_valid;
  logic                   staging_write;
  logic [7:0]             staging_entry;
  logic [TABLE_WIDTH-1:0] staging_wdata;
  logic [TABLE_WIDTH-1:0] staging_rdata;
  logic                   capture_read;
  logic [10:0]            capture_sample;
  logic [LANE_WIDTH-1:0]  capture_rdata;

  dpd_core_regs u_core_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .request               (request),
    .request_addr          (request_addr),
    .request_write         (request_write),
    .request_wdata         (request_wdata),
    .acknowledge           (acknowledge),
    .response_rdata        (response_rdata),
    .response_error        (response_error),
    .copy_busy             (copy_busy),
    .active_set            (active_set),
    .loaded                (loaded),
    .capture_armed         (capture_armed),
    .capture_wait          (capture_wait),
    .capture_write_pending (capture_write_pending),
    .capture_count         (capture_count),
    .mbist_busy            (mbist_busy),
    .mbist_done            (mbist_done),
    .mbist_mode            (mbist_mode),
    .mbist_fail_phase      (mbist_fail_phase),
    .mbist_fail_top        (mbist_fail_top),
    .commit_done           (commit_done),
    .capture_done          (capture_done),
    .mbist_finished        (mbist_finished),
    .commit_start          (commit_start),
    .capture_arm           (capture_arm),
    .capture_on_commit     (capture_on_commit),
    .capture_abort         (capture_abort),
    .staging_valid         (staging_valid),
    .staging_write         (staging_write),
    .staging_entry         (staging_entry),
    .staging_wdata         (staging_wdata),
    .staging_rdata         (staging_rdata),
    .capture_read          (capture_read),
    .capture_sample        (capture_sample),
    .capture_rdata         (capture_rdata),
    .irq                   (core_irq)
  );

  // staging and commit
  logic                   staging_ce;
  logic                   staging_we;
  logic [7:0]             staging_addr;
  logic [TABLE_WIDTH-1:0] staging_ram_wdata;
  logic [TABLE_WIDTH-1:0] staging_ram_rdata;

  dpd_commit u_commit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_se       (test_se),
    .commit_start  (commit_start),
    .mbist_start   (mbist_start),
    .copy_busy     (copy_busy),
    .commit_done   (commit_done),
    .active_set    (active_set),
    .loaded        (loaded),
    .set_next      (set_next),
    .loaded_next   (loaded_next),
    .staging_valid (staging_valid),
    .staging_write (staging_write),
    .staging_entry (staging_entry),
    .staging_wdata (staging_wdata),
    .staging_rdata (staging_rdata),
    .ram_ce        (staging_ce),
    .ram_we        (staging_we),
    .ram_addr      (staging_addr),
    .ram_wdata     (staging_ram_wdata),
    .ram_rdata     (staging_ram_rdata),
    .coef_valid    (coef_valid),
    .coef_tap      (coef_tap),
    .coef_addr     (coef_addr),
    .coef_half     (coef_half),
    .coef_gain     (coef_gain),
    .coef_cross    (coef_cross)
  );

  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;

  dpd_staging_ram u_staging (
    .clk        (clk),
    .test_se    (test_se),
    .test_mode  (test_mode),
    .bist_select (mbist_select),
    .ce         (staging_ce),
    .we         (staging_we),
    .addr       (staging_addr),
    .wdata      (staging_ram_wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .rdata      (staging_ram_rdata)
  );

  // capture
  logic [1:0]            capture_ce;
  logic                  capture_we;
  logic [7:0]            capture_addr;
  logic [DATA_WIDTH-1:0] capture_wdata;
  logic [DATA_WIDTH-1:0] capture0_rdata;
  logic [DATA_WIDTH-1:0] capture1_rdata;
  logic                  set_switch;

  assign set_switch = set_next ^ active_set;

  dpd_capture u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_se       (test_se),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .arm           (capture_arm),
    .on_commit     (capture_on_commit),
    .set_switch    (set_switch),
    .abort         (capture_abort),
    .mbist_start   (mbist_start),
    .armed         (capture_armed),
    .waiting       (capture_wait),
    .count         (capture_count),
    .done          (capture_done),
    .write_pending (capture_write_pending),
    .read          (capture_read),
    .read_sample   (capture_sample),
    .read_data     (capture_rdata),
    .ram_ce        (capture_ce),
    .ram_we        (capture_we),
    .ram_addr      (capture_addr),
    .ram_wdata     (capture_wdata),
    .ram0_rdata    (capture0_rdata),
    .ram1_rdata    (capture1_rdata)
  );

  dpd_capture_ram #(
    .OBSERVE_SHARED (1'b1)
  ) u_capture0 (
    .clk        (clk),
    .test_se    (test_se),
    .test_mode  (test_mode),
    .bist_select (mbist_select),
    .ce         (capture_ce[0]),
    .we         (capture_we),
    .addr       (capture_addr),
    .wdata      (capture_wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .rdata      (capture0_rdata)
  );

  dpd_capture_ram #(
    .OBSERVE_SHARED (1'b0)
  ) u_capture1 (
    .clk        (clk),
    .test_se    (test_se),
    .test_mode  (test_mode),
    .bist_select (mbist_select),
    .ce         (capture_ce[1]),
    .we         (capture_we),
    .addr       (capture_addr),
    .wdata      (capture_wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .rdata      (capture1_rdata)
  );

  // MBIST
  dpd_mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .mbist_mode     (mbist_mode),
    .start          (mbist_start),
    .select         (mbist_select),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .finished       (mbist_finished),
    .fail_phase     (mbist_fail_phase),
    .fail_top       (mbist_fail_top),
    .phase_clear    (mbist_clear),
    .phase_write    (mbist_write),
    .phase_read     (mbist_read),
    .phase_addr     (mbist_addr),
    .phase_data     (mbist_data),
    .phase_fail     (phase_fail),
    .ram_ce         (bist_ce),
    .ram_we         (bist_we),
    .ram_addr       (bist_addr),
    .ram_data       (bist_data),
    .staging_rdata  (staging_ram_rdata),
    .capture0_rdata (capture0_rdata),
    .capture1_rdata (capture1_rdata)
  );

endmodule
