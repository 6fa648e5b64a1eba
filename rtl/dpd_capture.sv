// Output capture: stores the next 512 valid output cycles after an arm in the two capture
// macros, macro 0 first, and serves APB reads one sample at a time while disarmed. An arm on
// commit holds the stores back until the next set switch, then for the nine cycles that the
// first new-set sample takes from the tap register to the output register, so the first
// cycle stored is computed with the new set. The write path has a register at the east
// output and one next to the macros at the west edge.
module dpd_capture
  import dpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_se,

  input  logic                  out_valid,
  input  logic [DATA_WIDTH-1:0] out_data,

  input  logic                  arm,
  input  logic                  on_commit,
  input  logic                  set_switch,
  input  logic                  abort,
  input  logic                  mbist_start,
  output logic                  armed,
  output logic                  waiting,
  output logic [9:0]            count,
  output logic                  done,
  output logic                  write_pending,

  input  logic                  read,
  input  logic [10:0]           read_sample,
  output logic [LANE_WIDTH-1:0] read_data,

  output logic [1:0]            ram_ce,
  output logic                  ram_we,
  output logic [7:0]            ram_addr,
  output logic [DATA_WIDTH-1:0] ram_wdata,
  input  logic [DATA_WIDTH-1:0] ram0_rdata,
  input  logic [DATA_WIDTH-1:0] ram1_rdata
);

  localparam logic [9:0] LAST_CYCLE = 10'(CAPTURE_CYCLES - 1);

  // The switch edge loads the tap register (stage 4) with the first new-set cycle, and
  // LATENCY - 4 edges later it is in the output register. The count stops at 1, which lets
  // stores through, so it is loaded with one more than that.
  localparam logic [3:0] WAIT_SWITCH = 4'd15;
  localparam logic [3:0] WAIT_OUTPUT = 4'(LATENCY - 4 + 1);

  logic [3:0]            wait_count;
  logic                  armed_valid;
  logic                  store;
  logic                  east_valid;
  logic [8:0]            east_addr;
  logic [DATA_WIDTH-1:0] east_data;
  logic                  east_clk;
  logic                  west_clk;

  logic                  port_read;
  logic                  port_macro;
  logic [1:0]            port_lane;
  logic                  macro_read;
  logic                  macro_select;
  logic [1:0]            macro_lane;
  logic [DATA_WIDTH-1:0] macro_rdata;

  assign armed_valid = armed & out_valid;
  assign store = armed_valid & ~|wait_count[3:1];
  assign waiting = |wait_count;
  assign done = store && count == LAST_CYCLE && !abort && !mbist_start;
  assign write_pending = east_valid;

  // arm, abort and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      count <= '0;
    end else begin
      if (store) begin
        count <= count + 10'd1;
      end

      if (arm) begin
        armed <= 1'b1;
        count <= '0;
      end else if (abort || mbist_start || (store && count == LAST_CYCLE)) begin
        armed <= 1'b0;
      end
    end
  end

  // wait for the set switch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (arm && on_commit) begin
      wait_count <= set_switch ? WAIT_OUTPUT : WAIT_SWITCH;
    end else if (abort || mbist_start || store) begin
      wait_count <= '0;
    end else if (wait_count == WAIT_SWITCH) begin
      if (set_switch) begin
        wait_count <= WAIT_OUTPUT;
      end
    end else if (wait_count > 4'd1) begin
      wait_count <= wait_count - 4'd1;
    end
  end

  // east register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    east_addr <= count[8:0];
  end

  // The east gate is enabled by armed_valid and not by store, to keep the release 1.2 gate
  // as it is. It also loads east_data while a capture waits, which nothing reads because
  // east_valid stays low.
  dpd_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (armed_valid),
    .test_enable (test_se),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_data <= out_data;
  end

  // west register, the macros' functional port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= 1'b0;
      port_read <= 1'b0;
    end else begin
      ram_ce <= '0;
      ram_we <= 1'b0;
      port_read <= 1'b0;
      if (east_valid) begin
        ram_ce[east_addr[8]] <= 1'b1;
        ram_we <= 1'b1;
      end else if (read) begin
        ram_ce[read_sample[10]] <= 1'b1;
        port_read <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= east_valid ? east_addr[7:0] : read_sample[9:2];
    port_macro <= read_sample[10];
    port_lane <= read_sample[1:0];
  end

  dpd_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (east_valid),
    .test_enable (test_se),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    ram_wdata <= east_data;
  end

  // APB read: one sample of the word read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    macro_select <= port_macro;
    macro_lane <= port_lane;
  end

  assign macro_rdata = macro_select ? ram1_rdata : ram0_rdata;

  always_ff @(posedge clk) begin
    if (macro_read) begin
      read_data <= macro_rdata[macro_lane*LANE_WIDTH +: LANE_WIDTH];
    end
  end

endmodule
