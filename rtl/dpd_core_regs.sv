// Core side of the APB handshake: address decode, registers and the interrupt level.
// Each access is executed once when the synchronized request rises, and its answer is
// held until the request drops. Staging and capture accesses go through the macros and
// answer after three cycles. A staging write reads the 64-bit entry first and writes it
// back with the new half, because the macro has no write mask.
module dpd_core_regs
  import dpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   request,
  input  logic [11:0]            request_addr,
  input  logic                   request_write,
  input  logic [31:0]            request_wdata,
  output logic                   acknowledge,
  output logic [31:0]            response_rdata,
  output logic                   response_error,

  input  logic                   copy_busy,
  input  logic                   active_set,
  input  logic [1:0]             loaded,
  input  logic                   capture_armed,
  input  logic                   capture_wait,
  input  logic                   capture_write_pending,
  input  logic [9:0]             capture_count,
  input  logic                   mbist_busy,
  input  logic                   mbist_done,
  input  logic                   mbist_mode,
  input  logic [23:0]            mbist_fail_phase,
  input  logic [2:0]             mbist_fail_top,

  input  logic                   commit_done,
  input  logic                   capture_done,
  input  logic                   mbist_finished,

  output logic                   commit_start,
  output logic                   capture_arm,
  output logic                   capture_on_commit,
  output logic                   capture_abort,

  output logic                   staging_valid,
  output logic                   staging_write,
  output logic [7:0]             staging_entry,
  output logic [TABLE_WIDTH-1:0] staging_wdata,
  input  logic [TABLE_WIDTH-1:0] staging_rdata,

  output logic                   capture_read,
  output logic [10:0]            capture_sample,
  input  logic [LANE_WIDTH-1:0]  capture_rdata,

  output logic                   irq
);

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] COMMIT = 4'd2;
  localparam logic [3:0] IRQ_STATUS = 4'd3;
  localparam logic [3:0] IRQ_ENABLE = 4'd4;
  localparam logic [3:0] CAPTURE_CTRL = 4'd5;
  localparam logic [3:0] CAPTURE_COUNT = 4'd6;
  localparam logic [3:0] MBIST_FAIL_PHASE = 4'd7;
  localparam logic [3:0] MBIST_FAIL_TOP = 4'd8;

  localparam logic [1:0] MACRO_DATA_STEP = 2'd3;

  logic        request_sync;
  logic        busy;
  logic [1:0]  step;
  logic [11:0] addr;
  logic        write;
  logic [31:0] wdata;

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_events;
  logic        commit_ignored;

  logic        is_register;
  logic        is_staging;
  logic        is_capture;
  logic [3:0]  index;
  logic        error;
  logic        register_write;
  logic        finish;
  logic [31:0] register_rdata;
  logic [31:0] finish_rdata;

  dpd_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // decode
  assign index = addr[3:0];
  assign is_register = addr[11:9] == 3'b000 && addr[8:4] == '0 && index <= MBIST_FAIL_TOP;
  assign is_staging = addr[11:9] == 3'b001;
  assign is_capture = addr[11];

  always_comb begin
    error = 1'b0;
    if (is_staging) begin
      error = copy_busy | mbist_mode;
    end else if (is_capture) begin
      error = write | capture_armed | mbist_mode;
    end else if (is_register) begin
      error = write & (index == COMMIT || index == CAPTURE_CTRL) & mbist_mode;
    end else begin
      error = 1'b1;
    end
  end

  // staging and capture requests
  assign staging_entry = addr[8:1];
  assign capture_sample = addr[10:0];

  always_comb begin
    staging_valid = 1'b0;
    staging_write = 1'b0;
    staging_wdata = staging_rdata;
    capture_read = 1'b0;

    if (busy && is_staging && !error) begin
      if (step == 2'd0) begin
        staging_valid = 1'b1;
      end else if (step == MACRO_DATA_STEP && write) begin
        staging_valid = 1'b1;
        staging_write = 1'b1;
      end
    end

    if (addr[0]) begin
      staging_wdata[63:32] = wdata;
    end else begin
      staging_wdata[31:0] = wdata;
    end

    if (busy && is_capture && !error && step == 2'd0 && !capture_write_pending) begin
      capture_read = 1'b1;
    end
  end

  // completion
  always_comb begin
    finish = 1'b0;
    finish_rdata = '0;
    if (busy) begin
      if (step == 2'd0 && (error || is_register)) begin
        finish = 1'b1;
        finish_rdata = (error || write) ? '0 : register_rdata;
      end else if (step == MACRO_DATA_STEP) begin
        finish = 1'b1;
        if (error) begin
          finish_rdata = '0;
        end else if (is_capture) begin
          finish_rdata = capture_rdata;
        end else if (!write) begin
          finish_rdata = addr[0] ? staging_rdata[63:32] : staging_rdata[31:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      acknowledge <= 1'b0;
    end else begin
      if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end

      if (request_sync && !acknowledge && !busy) begin
        busy <= 1'b1;
        step <= '0;
      end else if (finish) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end else if (busy && (step != 2'd0 || !is_capture || capture_read)) begin
        step <= step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync && !acknowledge && !busy) begin
      addr <= request_addr;
      write <= request_write;
      wdata <= request_wdata;
    end
    if (finish) begin
      response_rdata <= finish_rdata;
      response_error <= error;
    end
  end

  // register writes
  assign register_write = busy && step == 2'd0 && is_register && write && !error;

  assign commit_start = register_write && index == COMMIT && wdata[0] && !copy_busy;
  assign commit_ignored = register_write && index == COMMIT && wdata[0] && copy_busy;
  assign capture_arm = register_write && index == CAPTURE_CTRL && wdata[0] && !capture_armed;
  assign capture_on_commit = wdata[2];
  assign capture_abort = register_write && index == CAPTURE_CTRL && wdata[1] && capture_armed;
  assign irq_clear = (register_write && index == IRQ_STATUS) ? wdata[3:0] : '0;

  // a new event wins over a clear of the same bit
  assign irq_events = {commit_ignored, mbist_finished, capture_done, commit_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (register_write && index == IRQ_ENABLE) begin
        irq_enable <= wdata[3:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // register reads
  always_comb begin
    register_rdata = '0;
    case (index)
      ID: register_rdata = {16'h5444, 8'h02, 8'(TAPS)};
      STATUS: register_rdata = {23'd0, capture_wait, mbist_mode, mbist_done, mbist_busy,
                                capture_armed, loaded, active_set, copy_busy};
      IRQ_STATUS: register_rdata = {28'd0, irq_status};
      IRQ_ENABLE: register_rdata = {28'd0, irq_enable};
      CAPTURE_COUNT: register_rdata = {22'd0, capture_count};
      MBIST_FAIL_PHASE: register_rdata = {8'd0, mbist_fail_phase};
      MBIST_FAIL_TOP: register_rdata = {29'd0, mbist_fail_top};
      default: register_rdata = '0;
    endcase
  end

endmodule
