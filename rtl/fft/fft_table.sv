// ============================================================================
// fft_table.sv : twiddle table shared by stages 4 and 8
// ============================================================================
module fft_table #(
  parameter string TABLE = "rtl/tables/twiddle1024.mem"
) (
  input  logic               clk,
  input  logic               step,
  input  logic [9:0]         exponent_four,
  input  logic [9:0]         exponent_eight,
  output logic signed [17:0] cos_four,
  output logic signed [17:0] sin_four,
  output logic signed [17:0] cos_eight,
  output logic signed [17:0] sin_eight
);

  // The file holds cos and sin words in turn, so entry e sits at words 2e
  // and 2e + 1. Each stage reads both words of its entry through one port of
  // the two block RAMs.
  logic [17:0] words [2048];

  initial $readmemh(TABLE, words);

  always_ff @(posedge clk) begin
    if (step) begin
      cos_four  <= words[{exponent_four, 1'b0}];
      sin_four  <= words[{exponent_four, 1'b1}];
      cos_eight <= words[{exponent_eight, 1'b0}];
      sin_eight <= words[{exponent_eight, 1'b1}];
    end
  end

endmodule
