// Sample and index window of this lane, picked from the tap bus by phase_id
module dpd_phase_window
  import dpd_pkg::*;
(
  input  logic [1:0] phase,
  input  logic [DATA_WIDTH-1:0] sample_cur,
  input  logic [DATA_WIDTH-1:0] sample_prev,
  input  logic [LANES*INDEX_WIDTH-1:0] index_cur,
  input  logic [LANES*INDEX_WIDTH-1:0] index_prev,
  output logic [TAPS-1:0][LANE_WIDTH-1:0] samples,
  output logic [TAPS:0][INDEX_WIDTH-1:0] indices
);

  // History, oldest first
  logic [2*LANES-1:0][LANE_WIDTH-1:0] sample_history;
  logic [2*LANES-1:0][INDEX_WIDTH-1:0] index_history;

  assign sample_history = {sample_cur, sample_prev};
  assign index_history = {index_cur, index_prev};

  // x(n-delay) sits at LANES + phase - delay
  for (genvar delay = 0; delay < TAPS; delay++) begin : sample_select
    logic [LANES-1:0][LANE_WIDTH-1:0] choices;

    for (genvar lane = 0; lane < LANES; lane++) begin : choice
      assign choices[lane] = sample_history[LANES + lane - delay];
    end

    assign samples[delay] = choices[phase];
  end

  // idx(n-delay), one more than the samples for the cross-term tables
  for (genvar delay = 0; delay <= TAPS; delay++) begin : index_select
    logic [LANES-1:0][INDEX_WIDTH-1:0] choices;

    for (genvar lane = 0; lane < LANES; lane++) begin : choice
      assign choices[lane] = index_history[LANES + lane - delay];
    end

    assign indices[delay] = choices[phase];
  end

endmodule
