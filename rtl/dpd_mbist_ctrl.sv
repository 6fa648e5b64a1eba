// MBIST controller for all 27 macros. A rising edge of the synchronized test_mbist clears
// the partition flags and runs March C- on the 64-word partition tables, one command stream
// to all four partitions, and then on the three 256-word top macros together. Top read data
// is compared here. The run ends once the last partition flag has had time to arrive, and
// the partition flags are taken at that point.
module dpd_mbist_ctrl
  import dpd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           mbist_mode,

  output logic                           start,
  output logic                           select,
  output logic                           busy,
  output logic                           done,
  output logic                           finished,
  output logic [23:0]                    fail_phase,
  output logic [2:0]                     fail_top,

  output logic                           phase_clear,
  output logic                           phase_write,
  output logic                           phase_read,
  output logic [INDEX_WIDTH-1:0]         phase_addr,
  output logic                           phase_data,
  input  logic [LANES*MACROS_PER_PHASE-1:0] phase_fail,

  output logic                           ram_ce,
  output logic                           ram_we,
  output logic [7:0]                     ram_addr,
  output logic                           ram_data,
  input  logic [TABLE_WIDTH-1:0]         staging_rdata,
  input  logic [DATA_WIDTH-1:0]          capture0_rdata,
  input  logic [DATA_WIDTH-1:0]          capture1_rdata
);

  // A partition read sets its flag four cycles after it is presented. With the spine and
  // flag registers at the top, eight cycles after the last command cover it with margin.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;
  localparam int GROUPS = 8;

  logic                   mode_previous;
  logic                   clear;
  logic                   table_busy;
  logic                   table_write;
  logic                   table_read;
  logic [INDEX_WIDTH-1:0] table_addr;
  logic                   table_data;
  logic                   tables_running;
  logic                   top_start;
  logic                   top_busy;
  logic                   top_read;
  logic                   top_write;
  logic [LANES*MACROS_PER_PHASE-1:0] phase_fail_sampled;
  logic [3:0]             settle;
  logic                   marching;
  logic                   stop;

  logic                   compare_valid;
  logic                   compare_data;
  logic [GROUPS-1:0]      staging_group_fail;
  logic [GROUPS-1:0]      capture0_group_fail;
  logic [GROUPS-1:0]      capture1_group_fail;
  logic                   groups_valid;

  // start on the rising edge only, so a reset with test_mbist held high does not restart
  always_ff @(posedge clk) begin
    mode_previous <= mbist_mode;
  end

  assign start = rst_n & mbist_mode & ~mode_previous;

  // test_mbist falling before the end stops the run without a result
  assign stop = busy & ~mbist_mode;

  // sequencers
  dpd_mbist_march #(
    .ADDR_WIDTH (INDEX_WIDTH)
  ) u_table_march (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .stop  (stop),
    .busy  (table_busy),
    .write (table_write),
    .read  (table_read),
    .addr  (table_addr),
    .data  (table_data)
  );

  dpd_mbist_march #(
    .ADDR_WIDTH (8)
  ) u_top_march (
    .clk   (clk),
    .rst_n (rst_n),
    .start (top_start),
    .stop  (stop),
    .busy  (top_busy),
    .write (top_write),
    .read  (top_read),
    .addr  (ram_addr),
    .data  (ram_data)
  );

  assign ram_ce = top_write | top_read;
  assign ram_we = top_write;

  // tables first, then the top macros
  assign top_start = tables_running & ~table_busy & ~start;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      tables_running <= 1'b0;
    end else if (start) begin
      tables_running <= 1'b1;
    end else if (top_start) begin
      tables_running <= 1'b0;
    end
  end

  // partition command stream, registered again in the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
      phase_clear <= 1'b0;
      phase_write <= 1'b0;
      phase_read <= 1'b0;
    end else begin
      clear <= start;
      phase_clear <= clear;
      phase_write <= table_write;
      phase_read <= table_read;
    end
  end

  // BIST mux select for every macro. It follows the mode one cycle late, so an access that
  // the registers accepted before the mode rose still reaches its macro on the functional leg.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
    end else begin
      select <= mbist_mode;
    end
  end

  always_ff @(posedge clk) begin
    phase_addr <= table_addr;
    phase_data <= table_data;
    phase_fail_sampled <= phase_fail;
  end

  // top compare, split over two cycles to keep the read data path short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      groups_valid <= 1'b0;
    end else begin
      compare_valid <= top_read;
      groups_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_data <= ram_data;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_compare
    localparam int STAGING_BITS = TABLE_WIDTH / GROUPS;
    localparam int CAPTURE_BITS = DATA_WIDTH / GROUPS;

    always_ff @(posedge clk) begin
      staging_group_fail[group] <=
        |(staging_rdata[group*STAGING_BITS +: STAGING_BITS] ^ {STAGING_BITS{compare_data}});
      capture0_group_fail[group] <=
        |(capture0_rdata[group*CAPTURE_BITS +: CAPTURE_BITS] ^ {CAPTURE_BITS{compare_data}});
      capture1_group_fail[group] <=
        |(capture1_rdata[group*CAPTURE_BITS +: CAPTURE_BITS] ^ {CAPTURE_BITS{compare_data}});
    end
  end

  // run control and fail bits
  assign marching = start | tables_running | table_busy | top_busy;
  assign finished = busy && mbist_mode && !marching && settle == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      settle <= '0;
      fail_phase <= '0;
      fail_top <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      settle <= SETTLE_CYCLES;
      fail_phase <= '0;
      fail_top <= '0;
    end else if (stop) begin
      busy <= 1'b0;
      for (int phase = 0; phase < LANES; phase++) begin
        fail_phase[phase*6 +: MACROS_PER_PHASE] <=
          phase_fail_sampled[phase*MACROS_PER_PHASE +: MACROS_PER_PHASE];
      end
    end else if (busy) begin
      if (groups_valid) begin
        fail_top <= fail_top | {|capture1_group_fail, |capture0_group_fail, |staging_group_fail};
      end
      if (marching) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != '0) begin
        settle <= settle - 4'd1;
      end
      if (finished) begin
        busy <= 1'b0;
        done <= 1'b1;
        for (int phase = 0; phase < LANES; phase++) begin
          fail_phase[phase*6 +: MACROS_PER_PHASE] <=
            phase_fail_sampled[phase*MACROS_PER_PHASE +: MACROS_PER_PHASE];
        end
      end
    end
  end

endmodule
