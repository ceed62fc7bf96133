// ============================================================================
// fft_twiddle.sv : general twiddle multiplier
// ============================================================================
module fft_twiddle #(
  parameter bit INVERSE  = 1'b0,
  parameter bit SATURATE = 1'b1
) (
  input  logic               clk,
  input  logic               step,
  input  logic signed [17:0] cos_read,
  input  logic signed [17:0] sin_read,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  import fft_pkg::*;

  typedef logic signed [36:0] wide_t;

  logic signed [17:0] cos_held, sin_held;
  logic signed [17:0] early_re, early_im, late_re, late_im;
  logic signed [35:0] re_cos, im_sin, im_cos, re_sin;
  wide_t              sum_re, sum_im;
  logic signed [23:0] scaled_re, scaled_im;

  assign scaled_re = 24'((sum_re + wide_t'(32768)) >>> 16);
  assign scaled_im = 24'((sum_im + wide_t'(32768)) >>> 16);

  always_ff @(posedge clk) begin
    if (step) begin
      early_re <= in_re;
      early_im <= in_im;
      late_re  <= early_re;
      late_im  <= early_im;
      cos_held <= cos_read;
      sin_held <= sin_read;

      re_cos <= late_re * cos_held;
      im_sin <= late_im * sin_held;
      im_cos <= late_im * cos_held;
      re_sin <= late_re * sin_held;

      if (INVERSE) begin
        sum_re <= wide_t'(re_cos) - wide_t'(im_sin);
        sum_im <= wide_t'(im_cos) + wide_t'(re_sin);
      end else begin
        sum_re <= wide_t'(re_cos) + wide_t'(im_sin);
        sum_im <= wide_t'(im_cos) - wide_t'(re_sin);
      end

      out_re <= SATURATE ? saturate24(scaled_re) : scaled_re[17:0];
      out_im <= SATURATE ? saturate24(scaled_im) : scaled_im[17:0];
    end
  end

`ifndef SYNTHESIS
  logic clipped;

  assign clipped = saturate24(scaled_re) != scaled_re[17:0] || saturate24(scaled_im) != scaled_im[17:0];
`endif

endmodule
