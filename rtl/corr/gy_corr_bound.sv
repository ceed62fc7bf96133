// ============================================================================
// gy_corr_bound.sv : outward search bound from a span, serial
// ============================================================================
module gy_corr_bound (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        return_bit,
  input  logic        loss_bit,
  input  logic [31:0] rate,
  output logic [5:0]  index,
  output logic        done,
  output logic [22:0] bound
);

  // The span, return less loss modulo 2^48, is formed one bit a cycle from
  // the LSB and multiplies the rate as it comes, so only the upper 32 bits of
  // the product need an adder. Bits 47:40 of the product are the last eight
  // to leave that adder. The stamp bits arrive a cycle after their index,
  // and the stamps and the rate must hold until done.
  logic [31:0] upper;
  logic [32:0] upper_next;
  logic [7:0]  lower;
  logic        borrow;
  logic        outage_bit;
  logic        busy;
  logic        primed;

  assign outage_bit = return_bit ^ loss_bit ^ borrow;
  assign upper_next = {1'b0, upper} + (outage_bit ? {1'b0, rate} : 33'd0);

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
      upper  <= '0;
      lower  <= '0;
      borrow <= 1'b0;
    end else if (busy && primed) begin
      upper  <= upper_next[32:1];
      lower  <= {upper_next[0], lower[7:1]};
      borrow <= (!return_bit && loss_bit) || (!(return_bit ^ loss_bit) && borrow);
    end
  end

  // The lag window's own reach of 511 samples is added to every bound. B
  // above 2^23 - 1 allows every offset up to the cap, so it saturates there.
  logic [23:0] reach;

  assign reach = {1'b0, upper[14:0], lower} + 24'd511;
  assign bound = (upper[31:15] != 0 || reach[23]) ? 23'h7FFFFF : reach[22:0];

endmodule
