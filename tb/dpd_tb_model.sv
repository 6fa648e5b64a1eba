// Reference arithmetic of the predistortion datapath, used by the testbench
package dpd_tb_model;

  // Fixed by the specification, not taken from the design package, so that a
  // changed design constant shows up as a failure.
  localparam int TAPS = 3;
  localparam int LATENCY = 13;
  localparam int CAPTURE_CYCLES = 512;

  function automatic int magnitude(input logic [15:0] value);
    int signed_value;
    signed_value = int'(signed'(value));
    return (signed_value < 0) ? -signed_value : signed_value;
  endfunction

  function automatic logic [5:0] amplitude_index(input logic [31:0] sample);
    int mag_i;
    int mag_q;
    int larger;
    int smaller;
    int amplitude;
    mag_i = magnitude(sample[15:0]);
    mag_q = magnitude(sample[31:16]);
    larger = (mag_i > mag_q) ? mag_i : mag_q;
    smaller = (mag_i > mag_q) ? mag_q : mag_i;
    amplitude = larger + (smaller >> 2) + (smaller >> 3);
    if (amplitude > 32767) amplitude = 32767;
    return amplitude[14:9];
  endfunction

  // x * (G + C), with the 17-bit gain sum and full-width products
  function automatic void tap_product(input logic [31:0] sample, input logic [31:0] gain,
                                      input logic [31:0] cross_term,
                                      inout longint acc_i, inout longint acc_q);
    longint x_i;
    longint x_q;
    longint s_i;
    longint s_q;
    x_i = longint'(signed'(sample[15:0]));
    x_q = longint'(signed'(sample[31:16]));
    s_i = longint'(signed'(gain[15:0])) + longint'(signed'(cross_term[15:0]));
    s_q = longint'(signed'(gain[31:16])) + longint'(signed'(cross_term[31:16]));
    acc_i += x_i * s_i - x_q * s_q;
    acc_q += x_i * s_q + x_q * s_i;
  endfunction

  // round half up at bit 14, then saturate to 16 bits
  function automatic logic [15:0] round_saturate(input longint acc);
    longint rounded;
    rounded = (acc + 64'sd8192) >>> 14;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return rounded[15:0];
  endfunction

endpackage
