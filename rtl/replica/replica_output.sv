// ============================================================================
// replica_output.sv : subtractor, output select and power meters
// ============================================================================
module replica_output (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  phase,

  input  logic [11:0] rx_re,
  input  logic [11:0] rx_im,
  input  logic [13:0] replica_re,
  input  logic [13:0] replica_im,
  input  logic        tag_running,
  input  logic [1:0]  tag_mode,
  input  logic        tag_fe_lost,

  output logic [11:0] out_re,
  output logic [11:0] out_im,
  output logic [11:0] residual_re,
  output logic [11:0] residual_im,
  output logic [13:0] tap_replica_re,
  output logic [13:0] tap_replica_im,
  output logic [1:0]  tap_rx_sign,

  output logic [33:0] power_in,
  output logic [33:0] power_residual
);

  localparam logic [1:0] PASS     = 2'd0;
  localparam logic [1:0] CONVERGE = 2'd2;
  localparam logic [1:0] CANCEL   = 2'd3;
  localparam int         SYMBOL   = 1152;

  // ---- d20: residual and output --------------------------------------------------
  logic signed [11:0] rx_eff_re;
  logic signed [11:0] rx_eff_im;
  logic signed [13:0] replica_eff_re;
  logic signed [13:0] replica_eff_im;
  logic signed [11:0] residual_next_re;
  logic signed [11:0] residual_next_im;
  logic [11:0]        result_re;
  logic [11:0]        result_im;
  logic signed [11:0] rx_hold_re;
  logic signed [11:0] rx_hold_im;
  logic               subtract;

  assign rx_eff_re      = tag_fe_lost ? 12'sd0 : $signed(rx_re);
  assign rx_eff_im      = tag_fe_lost ? 12'sd0 : $signed(rx_im);
  assign replica_eff_re = (tag_running && tag_mode != PASS) ? $signed(replica_re) : 14'sd0;
  assign replica_eff_im = (tag_running && tag_mode != PASS) ? $signed(replica_im) : 14'sd0;
  assign subtract       = (tag_mode == CONVERGE || tag_mode == CANCEL);

  assign residual_next_re = subtract ? saturate12(15'(rx_eff_re) - 15'(replica_eff_re)) : rx_eff_re;
  assign residual_next_im = subtract ? saturate12(15'(rx_eff_im) - 15'(replica_eff_im)) : rx_eff_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_re         <= '0;
      out_im         <= '0;
      result_re      <= '0;
      result_im      <= '0;
      residual_re    <= '0;
      residual_im    <= '0;
      rx_hold_re     <= '0;
      rx_hold_im     <= '0;
      tap_replica_re <= '0;
      tap_replica_im <= '0;
    end else if (phase[0]) begin
      out_re         <= result_re;
      out_im         <= result_im;
      result_re      <= tag_fe_lost ? 12'd0 : (tag_mode == CANCEL ? residual_next_re : rx_eff_re);
      result_im      <= tag_fe_lost ? 12'd0 : (tag_mode == CANCEL ? residual_next_im : rx_eff_im);
      residual_re    <= residual_next_re;
      residual_im    <= residual_next_im;
      rx_hold_re     <= rx_eff_re;
      rx_hold_im     <= rx_eff_im;
      tap_replica_re <= replica_eff_re;
      tap_replica_im <= replica_eff_im;
    end
  end

  // ---- d21 to d24: power meters ------------------------------------------------------
  // Each square is added on its own, the real part at d22 and the imaginary
  // part at d23, so one adder serves each meter. A block's sum starts from
  // 63 times the average plus 32, so that the next average
  // a + rnd(sum - a, 6) is the sum shifted down by six bits.
  //
  // Each multiplier squares a register with no logic before it: the operand
  // takes the real part at the edge that loads the holds (phase 0) and the
  // imaginary part from the hold at the next edge. The square's enables are
  // copies of phase[1] and phase[2] made here from phase[0] and phase[1],
  // because the phase ring's own registers sit elsewhere in the path.
  logic signed [23:0] square_in;
  logic signed [23:0] square_residual;
  logic signed [11:0] operand_in;
  logic signed [11:0] operand_residual;
  logic               square_re_step;
  logic               square_im_step;
  logic [39:0]        sum_in;
  logic [39:0]        sum_residual;
  logic [10:0]        meter_count;
  logic               block_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_re_step <= 1'b0;
      square_im_step <= 1'b0;
    end else begin
      square_re_step <= phase[0];
      square_im_step <= phase[1];
    end
    operand_in       <= phase[0] ? rx_eff_re : rx_hold_im;
    operand_residual <= phase[0] ? residual_next_re : $signed(residual_im);
  end

  always_ff @(posedge clk) begin
    if (square_re_step || square_im_step) begin
      square_in       <= operand_in * operand_in;
      square_residual <= operand_residual * operand_residual;
    end
  end

`ifndef SYNTHESIS
  // The copies and operands equal the phases and holds that they stand for.
  always_ff @(posedge clk) begin
    if (!rst && (square_re_step != phase[1] || square_im_step != phase[2]))
      $error("replica_output: square steps %0b%0b, phase %b", square_re_step, square_im_step, phase);
    if (!rst && phase[1] && (operand_in != rx_hold_re || operand_residual != $signed(residual_re)))
      $error("replica_output: real operands differ from the holds");
    if (!rst && phase[2] && (operand_in != rx_hold_im || operand_residual != $signed(residual_im)))
      $error("replica_output: imaginary operands differ from the holds");
  end
`endif

  // The start of a block and the squares share each meter's adder, since
  // the start only replaces the low six bits of the first operand.
  logic        block_start;
  logic [39:0] next_in;
  logic [39:0] next_residual;

  assign block_start   = phase[0] && block_end;
  assign next_in       = meter_step(sum_in, square_in, block_start);
  assign next_residual = meter_step(sum_residual, square_residual, block_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_in         <= 40'd32;
      sum_residual   <= 40'd32;
      power_in       <= '0;
      power_residual <= '0;
      meter_count    <= '0;
      block_end      <= 1'b0;
    end else begin
      if (phase[2] || phase[3] || block_start) begin
        sum_in       <= next_in;
        sum_residual <= next_residual;
      end
      if (phase[3]) begin
        block_end   <= (meter_count == 11'(SYMBOL - 1));
        meter_count <= (meter_count == 11'(SYMBOL - 1)) ? 11'd0 : meter_count + 1'b1;
      end
      if (block_start) begin
        power_in       <= sum_in[39:6];
        power_residual <= sum_residual[39:6];
        block_end      <= 1'b0;
      end
    end
  end

  assign tap_rx_sign = {rx_hold_re[11], rx_hold_im[11]};

  function automatic logic [39:0] meter_step(input logic [39:0] sum, input logic [23:0] square,
                                             input logic start);
    logic [39:0] first;
    logic [39:0] second;
    first  = {sum[39:6], start ? 6'd32 : sum[5:0]};
    second = start ? ~{6'd0, sum[39:6]} : {16'd0, square};
    return first + second + 40'(start);
  endfunction

  function automatic logic [11:0] saturate12(input logic [14:0] value);
    if (value[14:11] != {4{value[14]}})
      return {value[14], {11{~value[14]}}};
    return value[11:0];
  endfunction

endmodule
