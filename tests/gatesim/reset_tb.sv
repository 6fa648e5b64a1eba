// Four-state reset testbench: control outputs must be known once the resets have ended
`timescale 1ns/1ps

module reset_tb;

  `include "common.svh"

  real reset_ns = 100.0;
  real settle_ns = 40.0;
  real check_ns = 3000.0;
  logic checking = 1'b0;

  // No sample traffic, no APB access, test inputs low
`ifdef GATESIM_PHASE
  localparam int CONTROLS = 7;
  localparam int DATA = 32 + `PHASE_CHAINS;
  wire       out_valid;
  wire [5:0] mbist_fail;
  wire [31:0] out_data;
  wire [`PHASE_CHAINS-1:0] test_so;
  wire [CONTROLS-1:0] controls = {mbist_fail, out_valid};
  wire [DATA-1:0] data = {test_so, out_data};
  string control_names [CONTROLS] = '{"out_valid", "mbist_fail[0]", "mbist_fail[1]",
                                      "mbist_fail[2]", "mbist_fail[3]", "mbist_fail[4]",
                                      "mbist_fail[5]"};

  dpd_phase dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_id        (2'd0),
    .tap_valid       (1'b0),
    .tap_set         (1'b0),
    .tap_loaded      (1'b0),
    .tap_sample_cur  (128'd0),
    .tap_sample_prev (64'd0),
    .tap_index_cur   (24'd0),
    .tap_index_prev  (18'd0),
    .coef_valid      (1'b0),
    .coef_tap        (2'd0),
    .coef_addr       (6'd0),
    .coef_half       (1'b0),
    .coef_gain       (32'd0),
    .coef_cross      (32'd0),
    .mbist_clear     (1'b0),
    .mbist_write     (1'b0),
    .mbist_read      (1'b0),
    .mbist_addr      (6'd0),
    .mbist_data      (1'b0),
    .mbist_fail      (mbist_fail),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .test_se         (1'b0),
    .mbist_select    (1'b0),
    .test_si         ('0),
    .test_so         (test_so)
  );

  task automatic report_data();
    $display("DATA out_data %0d of 32 bits unknown", unknown_bits(data[31:0]));
    $display("DATA test_so %0d of %0d bits unknown%s", unknown_bits(data[DATA-1:32]),
             `PHASE_CHAINS, unknown_list(data[DATA-1:32], `PHASE_CHAINS));
  endtask
`else
  localparam int CONTROLS = 4;
  localparam int DATA = 128 + 32 + `ALL_CHAINS;
  wire [CONTROLS-1:0] controls = {apb_irq, apb_pslverr, apb_pready, out_valid};
  wire [DATA-1:0] data = {test_so, apb_prdata, out_data};
  string control_names [CONTROLS] = '{"out_valid", "apb_pready", "apb_pslverr", "apb_irq"};

  task automatic report_data();
    $display("DATA out_data %0d of 128 bits unknown", unknown_bits(data[127:0]));
    $display("DATA apb_prdata %0d of 32 bits unknown", unknown_bits(data[159:128]));
    $display("DATA test_so %0d of %0d bits unknown%s", unknown_bits(data[DATA-1:160]),
             `ALL_CHAINS, unknown_list(data[DATA-1:160], `ALL_CHAINS));
  endtask
`endif

  function automatic string unknown_list(logic [DATA-1:0] value, int width);
    string text = "";
    for (int index = 0; index < width; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        text = {text, $sformatf(" %0d", index)};
      end
    end
    if (text != "") begin
      text = {", bits", text};
    end
    return text;
  endfunction

  function automatic int unknown_bits(logic [DATA-1:0] value);
    int count = 0;
    for (int index = 0; index < DATA; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // Control outputs
  // Every change is checked while the window is open, and the first time each output is
  // known is reported for information.
  int errors = 0;
  realtime known_at [CONTROLS];

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      known_at[index] = -1.0;
    end
  end

  task automatic check_controls();
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[index] === 1'b0 || controls[index] === 1'b1) begin
        if (known_at[index] < 0.0) begin
          known_at[index] = $realtime;
        end
      end else begin
        known_at[index] = -1.0;
        if (checking) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR %s is %b at %0.3f ns, %0.3f ns after reset release",
                     control_names[index], controls[index], $realtime, $realtime - released_at);
          end
        end
      end
    end
  endtask

  always @(controls) begin
    check_controls();
  end

  initial begin
    int worst_data;
    int unknown;

    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("check_ns=%f", check_ns));

    release_resets(reset_ns);

    #(settle_ns);
    checking = 1'b1;
    $display("INFO window opens %0.3f ns after rst_n rises, for %0.1f ns", $realtime - released_at,
             check_ns);
    check_controls();

    worst_data = 0;
    for (int step = 0; step < int'(check_ns / 10.0); step++) begin
      #10.0;
      unknown = unknown_bits(data);
      if (unknown > worst_data) begin
        worst_data = unknown;
      end
    end
    checking = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      if (known_at[index] < 0.0) begin
        $display("CONTROL %s unknown at the end", control_names[index]);
      end else if (known_at[index] < released_at) begin
        $display("CONTROL %s known from %0.3f ns, %0.3f ns before rst_n rises",
                 control_names[index], known_at[index], released_at - known_at[index]);
      end else begin
        $display("CONTROL %s known from %0.3f ns, %0.3f ns after rst_n rises",
                 control_names[index], known_at[index], known_at[index] - released_at);
      end
    end
    report_data();
    $display("DATA at most %0d of %0d data bits unknown during the window", worst_data, DATA);
    $display("RESULT %0d unknown control values in the window", errors);
    $finish;
  end

endmodule
