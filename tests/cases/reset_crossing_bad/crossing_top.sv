// Two clock domains whose APB-side flag samples the core reset as data
module crossing_top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       poll,
  output logic [3:0] count,
  output logic       started,
  output logic       ready
);

  logic core_rst_n;
  logic apb_rst_n;

  crossing_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  crossing_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // core counter, reset synchronously
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count <= '0;
    end else begin
      count <= count + 4'd1;
    end
  end

  // cleared by the synchronized reset, a legal reset tree
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  crossing_status u_status (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .core_rst_n (core_rst_n),
    .poll       (poll),
    .ready      (ready)
  );

endmodule
