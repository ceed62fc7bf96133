// ============================================================================
// gy_corr_bound.sv : outward search bound from a span, serial
// ============================================================================
module gy_corr_bound (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        carry_in,
  input  logic        end_bit,
  input  logic        begin_bit,
  input  logic        extra_bit,
  input  logic [31:0] rate,
  output logic [5:0]  index,
  output logic        done,
  output logic [22:0] bound
);

  // The span, end + ~begin + extra + carry_in modulo 2^48, is formed one bit
  // a cycle from the LSB and multiplies the rate as it comes, so only the
  // upper 32 bits of the product need an adder. Bits 47:40 of the product
  // are the last eight to leave that adder. The operand bits arrive a cycle
  // after their index, and the operands, the carry in and the rate must hold
  // until done. With carry_in set and no extra bits the span is end less
  // begin.
  logic [31:0] upper;
  logic [32:0] upper_next;
  logic [7:0]  lower;
  logic [1:0]  carry;
  logic [2:0]  bit_sum;
  logic        span_bit;
  logic        busy;
  logic        primed;

  assign bit_sum    = 3'(end_bit) + 3'(!begin_bit) + 3'(extra_bit) + 3'(carry);
  assign span_bit   = bit_sum[0];
  assign upper_next = {1'b0, upper} + (span_bit ? {1'b0, rate} : 33'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy   <= 1'b0;
      primed <= 1'b0;
      done   <= 1'b0;
      index  <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy   <= 1'b1;
        primed <= 1'b0;
        index  <= '0;
      end else if (busy) begin
        index  <= index + 1'b1;
        primed <= 1'b1;
        if (index == 6'd48) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      upper <= '0;
      lower <= '0;
      carry <= {1'b0, carry_in};
    end else if (busy && primed) begin
      upper <= upper_next[32:1];
      lower <= {upper_next[0], lower[7:1]};
      carry <= bit_sum[2:1];
    end
  end

  // B above 2^23 - 1 allows every offset up to the cap, so it saturates there.
  assign bound = (upper[31:15] != 0) ? 23'h7FFFFF : {upper[14:0], lower};

endmodule
