// Coefficient staging memory, 256 x 64, with its MBIST input mux
module dpd_staging_ram (
  input  logic        clk,
  input  logic        test_se,
  input  logic        test_mode,
  input  logic        bist_select,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,

  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,

  output logic [63:0] rdata
);

  localparam int DATA_GROUPS = 4;
  localparam int GROUP_BITS = 64 / DATA_GROUPS;

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        observe_clk;

  assign macro_ce = bist_select ? bist_ce : ce;
  assign macro_we = bist_select ? bist_we : we;
  assign macro_addr = bist_select ? bist_addr : addr;
  assign macro_wdata = bist_select ? {64{bist_data}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Scan observation of the mux outputs, which no other flop captures. Nothing
  // functional reads these flops, and keep holds them through synthesis.
  dpd_clock_gate u_observe_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (test_se),
    .gated_clk   (observe_clk)
  );

  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [DATA_GROUPS:0] observed;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge observe_clk) begin
    observed[0] <= ^{macro_ce, macro_we, macro_addr};
    for (int group = 0; group < DATA_GROUPS; group++) begin
      observed[group+1] <= ^macro_wdata[group*GROUP_BITS +: GROUP_BITS];
    end
  end

endmodule
