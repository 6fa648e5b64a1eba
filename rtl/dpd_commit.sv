// Coefficient commit: owns the staging macro's functional port, copies staging entries
// 0 to TAPS*64-1 one per cycle onto the coefficient broadcast, and flips the active set in
// stage 4 once the last write is in every table. Each read passes the port register, the
// macro, a read register, a mid-way register and the spine register, so the write of the
// last entry is presented to the partitions four cycles after its read is issued.
module dpd_commit
  import dpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_se,

  input  logic                   commit_start,
  input  logic                   mbist_start,
  output logic                   copy_busy,
  output logic                   commit_done,
  output logic                   active_set,
  output logic [1:0]             loaded,
  output logic                   set_next,
  output logic [1:0]             loaded_next,

  input  logic                   staging_valid,
  input  logic                   staging_write,
  input  logic [7:0]             staging_entry,
  input  logic [TABLE_WIDTH-1:0] staging_wdata,
  output logic [TABLE_WIDTH-1:0] staging_rdata,

  output logic                   ram_ce,
  output logic                   ram_we,
  output logic [7:0]             ram_addr,
  output logic [TABLE_WIDTH-1:0] ram_wdata,
  input  logic [TABLE_WIDTH-1:0] ram_rdata,

  output logic                   coef_valid,
  output logic [1:0]             coef_tap,
  output logic [INDEX_WIDTH-1:0] coef_addr,
  output logic                   coef_half,
  output logic [LANE_WIDTH-1:0]  coef_gain,
  output logic [LANE_WIDTH-1:0]  coef_cross
);

  localparam logic [7:0] LAST_ENTRY = 8'(STAGING_WORDS_USED - 1);

  // A sample that enters stage 4 at the flip edge S reads its table at S+2, so the old set
  // is last read at S+1. Four cycles keep the next copy's first write well clear of it.
  localparam logic [2:0] GUARD_CYCLES = 3'd4;

  logic                   copying;
  logic [7:0]             copy_entry;

  logic                   port_copy;
  logic                   port_last;
  logic                   macro_copy;
  logic                   macro_last;
  logic                   macro_read;
  logic [7:0]             macro_entry;
  logic                   read_copy;
  logic                   read_last;
  logic [7:0]             read_entry;
  logic                   mid_copy;
  logic                   mid_last;
  logic [7:0]             mid_entry;
  logic [TABLE_WIDTH-1:0] mid_data;
  logic                   coef_last;

  logic                   flip;
  logic                   guarding;
  logic [2:0]             guard;

  logic                   wdata_load;
  logic                   wdata_clk;
  logic                   read_clk;
  logic                   mid_clk;
  logic                   coef_clk;

  // copy sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || mbist_start) begin
      copying <= 1'b0;
      copy_entry <= '0;
    end else if (commit_start) begin
      copying <= 1'b1;
      copy_entry <= '0;
    end else if (copying) begin
      copy_entry <= copy_entry + 8'd1;
      if (copy_entry == LAST_ENTRY) begin
        copying <= 1'b0;
      end
    end
  end

  // staging port register, shared with APB
  assign wdata_load = staging_valid & staging_write & ~copying;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= copying | staging_valid;
      ram_we <= wdata_load;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= copying ? copy_entry : staging_entry;
  end

  dpd_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (test_se),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ram_wdata <= staging_wdata;
  end

  // copy tags, cleared by an MBIST start so that no flip follows
  always_ff @(posedge clk) begin
    if (!rst_n || mbist_start) begin
      port_copy <= 1'b0;
      macro_copy <= 1'b0;
      read_copy <= 1'b0;
      mid_copy <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      port_copy <= copying;
      macro_copy <= port_copy;
      read_copy <= macro_copy;
      mid_copy <= read_copy;
      coef_valid <= mid_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= ram_ce & ~ram_we;
    end
  end

  always_ff @(posedge clk) begin
    port_last <= copy_entry == LAST_ENTRY;
    macro_last <= port_last;
    macro_entry <= ram_addr;
    read_last <= macro_last;
    read_entry <= macro_entry;
    mid_last <= read_last;
    mid_entry <= read_entry;
    coef_last <= mid_last;
    coef_tap <= mid_entry[7:6];
    coef_addr <= mid_entry[5:0];
    coef_half <= ~active_set;
  end

  // read register next to the macro
  dpd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (test_se),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    staging_rdata <= ram_rdata;
  end

  // broadcast registers on the way to the spine
  dpd_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (read_copy),
    .test_enable (test_se),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_data <= staging_rdata;
  end

  dpd_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (mid_copy),
    .test_enable (test_se),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_gain <= mid_data[LANE_WIDTH-1:0];
    coef_cross <= mid_data[TABLE_WIDTH-1:LANE_WIDTH];
  end

  // set switch and loaded bits
  assign flip = coef_valid & coef_last & ~mbist_start;
  assign set_next = active_set ^ flip;

  always_comb begin
    loaded_next = loaded;
    if (mbist_start) begin
      loaded_next = '0;
    end else if (flip) begin
      loaded_next[~active_set] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      loaded <= '0;
    end else begin
      active_set <= set_next;
      loaded <= loaded_next;
    end
  end

  // busy until the guard after the flip has run out
  assign commit_done = guarding && guard == '0 && !mbist_start;

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_start) begin
      copy_busy <= 1'b0;
      guarding <= 1'b0;
      guard <= '0;
    end else if (commit_start) begin
      copy_busy <= 1'b1;
    end else if (flip) begin
      guarding <= 1'b1;
      guard <= GUARD_CYCLES - 3'd1;
    end else if (guarding) begin
      if (guard == '0) begin
        guarding <= 1'b0;
        copy_busy <= 1'b0;
      end else begin
        guard <= guard - 3'd1;
      end
    end
  end

endmodule
