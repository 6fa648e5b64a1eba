// One coefficient table, a 64x64 two-port macro with write mask
module dpd_table_ram
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic read_enable,
  input  logic [INDEX_WIDTH-1:0] read_address,
  output logic [TABLE_WIDTH-1:0] read_data,
  input  logic write_enable,
  input  logic [INDEX_WIDTH-1:0] write_address,
  input  logic [TABLE_WIDTH-1:0] write_data,
  input  logic [TABLE_WIDTH-1:0] write_mask
);

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(read_data)
  );

endmodule
