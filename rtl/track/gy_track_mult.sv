// ============================================================================
// gy_track_mult.sv : tracker multiplier with registered operands and product
// ============================================================================

module gy_track_mult (
    input  logic               clk,
    input  logic               load,
    input  logic signed [17:0] a_next,
    input  logic signed [17:0] b_next,
    output logic signed [35:0] product
);

`ifdef GY_ECP5_DSP
    // The operand registers are those of the MULT18X18D itself and the
    // product register is in the fabric, so each cycle carries one route
    // between the slice and the tracker's logic: the operands' into the
    // slice, or the unregistered product's out to a register that the placer
    // can put beside the adder that reads it.
    // The cascade inputs have no fabric route and stay open.
    logic signed [35:0] p_comb;

    MULT18X18D #(
        .REG_INPUTA_CLK  ("CLK0"),
        .REG_INPUTA_CE   ("CE0"),
        .REG_INPUTA_RST  ("RST0"),
        .REG_INPUTB_CLK  ("CLK0"),
        .REG_INPUTB_CE   ("CE0"),
        .REG_INPUTB_RST  ("RST0"),
        .REG_OUTPUT_CLK  ("NONE"),
        .GSR             ("DISABLED"),
        .RESETMODE       ("SYNC")
    ) dsp (
        .A17(a_next[17]), .A16(a_next[16]), .A15(a_next[15]), .A14(a_next[14]), .A13(a_next[13]),
        .A12(a_next[12]), .A11(a_next[11]), .A10(a_next[10]), .A9(a_next[9]),   .A8(a_next[8]),
        .A7(a_next[7]),   .A6(a_next[6]),   .A5(a_next[5]),   .A4(a_next[4]),   .A3(a_next[3]),
        .A2(a_next[2]),   .A1(a_next[1]),   .A0(a_next[0]),
        .B17(b_next[17]), .B16(b_next[16]), .B15(b_next[15]), .B14(b_next[14]), .B13(b_next[13]),
        .B12(b_next[12]), .B11(b_next[11]), .B10(b_next[10]), .B9(b_next[9]),   .B8(b_next[8]),
        .B7(b_next[7]),   .B6(b_next[6]),   .B5(b_next[5]),   .B4(b_next[4]),   .B3(b_next[3]),
        .B2(b_next[2]),   .B1(b_next[1]),   .B0(b_next[0]),
        .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0), .C10(1'b0),
        .C9(1'b0),  .C8(1'b0),  .C7(1'b0),  .C6(1'b0),  .C5(1'b0),  .C4(1'b0),  .C3(1'b0),  .C2(1'b0),
        .C1(1'b0),  .C0(1'b0),
        .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
        .P35(p_comb[35]), .P34(p_comb[34]), .P33(p_comb[33]), .P32(p_comb[32]), .P31(p_comb[31]),
        .P30(p_comb[30]), .P29(p_comb[29]), .P28(p_comb[28]), .P27(p_comb[27]), .P26(p_comb[26]),
        .P25(p_comb[25]), .P24(p_comb[24]), .P23(p_comb[23]), .P22(p_comb[22]), .P21(p_comb[21]),
        .P20(p_comb[20]), .P19(p_comb[19]), .P18(p_comb[18]), .P17(p_comb[17]), .P16(p_comb[16]),
        .P15(p_comb[15]), .P14(p_comb[14]), .P13(p_comb[13]), .P12(p_comb[12]), .P11(p_comb[11]),
        .P10(p_comb[10]), .P9(p_comb[9]),   .P8(p_comb[8]),   .P7(p_comb[7]),   .P6(p_comb[6]),
        .P5(p_comb[5]),   .P4(p_comb[4]),   .P3(p_comb[3]),   .P2(p_comb[2]),   .P1(p_comb[1]),
        .P0(p_comb[0])
    );

    always_ff @(posedge clk)
        if (load)
            product <= p_comb;
`else
    logic signed [17:0] a, b;

    always_ff @(posedge clk) begin
        a <= a_next;
        b <= b_next;
        if (load)
            product <= a * b;
    end
`endif

endmodule
