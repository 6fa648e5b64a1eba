// Core-ready flag on pclk
module crossing_status (
  input  logic pclk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic poll,
  output logic ready
);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!core_rst_n) begin
      ready <= 1'b0;
    end else if (poll) begin
      ready <= 1'b1;
    end
  end

endmodule
