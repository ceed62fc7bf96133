// ============================================================================
// fft_quarter.sv : exact quarter-turn rotation
// ============================================================================
module fft_quarter #(
  parameter bit INVERSE  = 1'b0,
  parameter bit SATURATE = 1'b1
) (
  input  logic               clk,
  input  logic               step,
  input  logic               rotate,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  // The negation wraps only for -2^17, and inverting the wrapped result gives
  // the saturated 2^17 - 1.
  logic signed [17:0] source, negative, negated;

  assign source   = INVERSE ? in_im : in_re;
  assign negative = -source;
  assign negated  = negative ^ {18{SATURATE && negative[17] && source[17]}};

  // forward -j, inverse +j
  always_ff @(posedge clk) begin
    if (step) begin
      if (!rotate) begin
        out_re <= in_re;
        out_im <= in_im;
      end else if (INVERSE) begin
        out_re <= negated;
        out_im <= in_re;
      end else begin
        out_re <= in_im;
        out_im <= negated;
      end
    end
  end

`ifndef SYNTHESIS
  logic clipped;

  assign clipped = rotate && source == 18'sh20000;
`endif

endmodule
