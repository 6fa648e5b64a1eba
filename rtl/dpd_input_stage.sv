// Pipeline stages 1 to 3: input register at the west pins and the amplitude index.
// The index is a = max(|I|,|Q|) + min/4 + min/8, saturated to 15 bits, and its top six
// bits a[14:9]. Samples ride along unchanged so that stage 3 hands the tap network both.
module dpd_input_stage
  import dpd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         in_valid,
  input  logic [DATA_WIDTH-1:0]        in_data,

  output logic                         index_valid,
  output logic [DATA_WIDTH-1:0]        index_samples,
  output logic [LANES*INDEX_WIDTH-1:0] index_values
);

  localparam int MAGNITUDE_WIDTH = SAMPLE_WIDTH + 1;

  logic                  input_valid;
  logic [DATA_WIDTH-1:0] input_samples;

  logic                        magnitude_valid;
  logic [DATA_WIDTH-1:0]       magnitude_samples;
  logic [SAMPLE_WIDTH-1:0]     larger [LANES];
  logic [SAMPLE_WIDTH-1:0]     smaller [LANES];

  // stage 1: input register
  always_ff @(posedge clk) begin
    if (!rst_n || !in_valid) begin
      input_valid <= 1'b0;
      input_samples <= '0;
    end else begin
      input_valid <= 1'b1;
      input_samples <= in_data;
    end
  end

  // stage 2: absolute values, max and min
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_samples <= input_samples;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_magnitude
    logic signed [SAMPLE_WIDTH-1:0] sample_i;
    logic signed [SAMPLE_WIDTH-1:0] sample_q;
    logic [SAMPLE_WIDTH-1:0]        abs_i;
    logic [SAMPLE_WIDTH-1:0]        abs_q;

    assign sample_i = input_samples[lane*LANE_WIDTH +: SAMPLE_WIDTH];
    assign sample_q = input_samples[lane*LANE_WIDTH+SAMPLE_WIDTH +: SAMPLE_WIDTH];

    // |-32768| is 32768, which still fits the unsigned 16-bit result
    assign abs_i = sample_i[SAMPLE_WIDTH-1] ? SAMPLE_WIDTH'(-sample_i) : SAMPLE_WIDTH'(sample_i);
    assign abs_q = sample_q[SAMPLE_WIDTH-1] ? SAMPLE_WIDTH'(-sample_q) : SAMPLE_WIDTH'(sample_q);

    always_ff @(posedge clk) begin
      if (abs_i >= abs_q) begin
        larger[lane] <= abs_i;
        smaller[lane] <= abs_q;
      end else begin
        larger[lane] <= abs_q;
        smaller[lane] <= abs_i;
      end
    end
  end

  // stage 3: magnitude sum, saturation and index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_samples <= magnitude_samples;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_index
    // verilator lint_off UNUSEDSIGNAL
    logic [MAGNITUDE_WIDTH-1:0] magnitude;
    // verilator lint_on UNUSEDSIGNAL

    assign magnitude = MAGNITUDE_WIDTH'(larger[lane])
                     + MAGNITUDE_WIDTH'(smaller[lane] >> 2)
                     + MAGNITUDE_WIDTH'(smaller[lane] >> 3);

    always_ff @(posedge clk) begin
      if (magnitude[MAGNITUDE_WIDTH-1:15] != '0) begin
        index_values[lane*INDEX_WIDTH +: INDEX_WIDTH] <= '1;
      end else begin
        index_values[lane*INDEX_WIDTH +: INDEX_WIDTH] <= magnitude[14:9];
      end
    end
  end

endmodule
