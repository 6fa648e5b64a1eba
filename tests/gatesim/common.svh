// Clocks, resets and the trona_dpd instance of the gate-level testbenches

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.434 clk = ~clk;

  initial begin
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  // Resets
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  realtime released_at;

  // Both resets end off any clock edge, presetn a little after rst_n
  task automatic release_resets(input real held_ns);
    #(held_ns);
    #0.3;
    rst_n = 1'b1;
    released_at = $realtime;
    #1.4;
    presetn = 1'b1;
  endtask

`ifndef GATESIM_PHASE
  // Register map
  localparam logic [13:0] ADDR_STATUS = 14'h004;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h00C;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h010;
  localparam logic [13:0] ADDR_MBIST_FAIL_PHASE = 14'h01C;
  localparam logic [13:0] ADDR_MBIST_FAIL_TOP = 14'h020;

  localparam int MBIST_BUSY = 5;
  localparam int MBIST_DONE = 6;
  localparam int MBIST_MODE = 7;
  localparam logic [31:0] IRQ_MBIST_DONE = 32'h4;

  // No sample traffic, scan off
  logic        test_mbist = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire         out_valid;
  wire [127:0] out_data;
  wire [`ALL_CHAINS-1:0] test_so;

  trona_dpd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_data     (128'd0),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .test_se     (1'b0),
    .test_mode   (1'b0),
    .test_mbist  (test_mbist),
    .test_si     ('0),
    .test_so     (test_so)
  );
`endif
