// ============================================================================
// fft_pkg.sv : FFT engine latency and saturation functions
// ============================================================================
package fft_pkg;

  // ---- unit latencies in steps ---------------------------------------------
  localparam int QUARTER_STEPS   = 1;
  localparam int EIGHTH_STEPS    = 3 + QUARTER_STEPS;
  localparam int SIXTEENTH_STEPS = 4 + QUARTER_STEPS;
  localparam int TWIDDLE_STEPS   = 5;

  localparam int STAGES  = 10;
  localparam int LATENCY = 1080;

  // ---- link delays ---------------------------------------------------------
  // Link s holds the butterfly output of stage s and link s + 10 the factor
  // output after it, so link 0 is the input delay. The frame position of the
  // value on a link trails the step counter by the link's delay. Every
  // butterfly adds its span and its output register. The input delay takes
  // up the rest of LATENCY.
  function automatic int factor_steps(input int s);
    case (s)
      1, 5, 9: return QUARTER_STEPS;
      2, 6:    return EIGHTH_STEPS;
      3, 7:    return SIXTEENTH_STEPS;
      4, 8:    return TWIDDLE_STEPS;
      default: return 0;
    endcase
  endfunction

  function automatic int pipeline_steps();
    int delay;
    delay = 0;
    for (int s = 1; s <= STAGES; s++)
      delay += 1 + (1 << (STAGES - s)) + factor_steps(s);
    return delay;
  endfunction

  localparam int INPUT_STEPS = LATENCY + 1 - pipeline_steps();

  function automatic int link_delay(input int link);
    int delay, result;
    delay  = INPUT_STEPS;
    result = delay;
    for (int s = 1; s <= STAGES; s++) begin
      delay += 1 + (1 << (STAGES - s));
      if (link == s)
        result = delay;
      delay += factor_steps(s);
      if (link == s + STAGES)
        result = delay;
    end
    return result;
  endfunction

  // ---- delay rings ---------------------------------------------------------
  // Rings up to 33 steps are LUT RAM with one register after the read, longer
  // ones block RAM with two. The read address leads the write address by the
  // value below, modulo the ring depth.
  function automatic bit ring_block(input int length);
    return length > 33;
  endfunction

  function automatic int ring_bits(input int length);
    return (length > 2) ? $clog2(length - 1) : 1;
  endfunction

  function automatic int ring_lead(input int length);
    return (2 ** ring_bits(length)) + (ring_block(length) ? 2 : 1) - length;
  endfunction

  // ---- saturation to 18 bits -----------------------------------------------
  function automatic logic signed [17:0] saturate19(input logic signed [18:0] value);
    if (value[18] != value[17])
      return {value[18], {17{~value[18]}}};
    return value[17:0];
  endfunction

  function automatic logic signed [17:0] saturate24(input logic signed [23:0] value);
    if (value[23:17] != {7{value[23]}})
      return {value[23], {17{~value[23]}}};
    return value[17:0];
  endfunction

  // ---- exact negation ------------------------------------------------------
  function automatic logic signed [17:0] negate(input logic signed [17:0] value);
    return saturate19(-{value[17], value});
  endfunction

endpackage
