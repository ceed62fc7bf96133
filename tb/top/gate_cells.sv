// ============================================================================
// gate_cells.sv : ECP5 logic cell models for netlist simulation
// ============================================================================

`timescale 1ns / 1ps

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */

// ----------------------------------------------------------------------------
// LUT4
// ----------------------------------------------------------------------------

module LUT4 #(
    parameter logic [15:0] INIT = 16'h0000
) (
    input  logic A,
    input  logic B,
    input  logic C,
    input  logic D,
    output logic Z
);

    assign Z = INIT[{D, C, B, A}];

endmodule

// ----------------------------------------------------------------------------
// CCU2C, two bits of carry chain
// ----------------------------------------------------------------------------

// Each half propagates when its LUT4 is 1 and otherwise generates its LUT2
// (the low four INIT bits on A and B). INJECT1 set cuts the carry in and the
// generate term of that half.
module CCU2C #(
    parameter logic [15:0] INIT0     = 16'h0000,
    parameter logic [15:0] INIT1     = 16'h0000,
    parameter string       INJECT1_0 = "YES",
    parameter string       INJECT1_1 = "YES"
) (
    input  logic CIN,
    input  logic A0, B0, C0, D0,
    input  logic A1, B1, C1, D1,
    output logic S0,
    output logic S1,
    output logic COUT
);

    localparam bit CUT0 = INJECT1_0 == "YES";
    localparam bit CUT1 = INJECT1_1 == "YES";

    logic propagate0, propagate1, generate0, generate1, carry0;

    assign propagate0 = INIT0[{D0, C0, B0, A0}];
    assign propagate1 = INIT1[{D1, C1, B1, A1}];
    assign generate0  = CUT0 ? 1'b0 : INIT0[{2'b00, B0, A0}];
    assign generate1  = CUT1 ? 1'b0 : INIT1[{2'b00, B1, A1}];

    assign S0     = propagate0 ^ (CUT0 ? 1'b0 : CIN);
    assign carry0 = propagate0 ? CIN : generate0;
    assign S1     = propagate1 ^ (CUT1 ? 1'b0 : carry0);
    assign COUT   = propagate1 ? carry0 : generate1;

endmodule

// ----------------------------------------------------------------------------
// TRELLIS_FF
// ----------------------------------------------------------------------------

// The power-up value is the REGSET value, as the global set/reset leaves it
// after configuration.
module TRELLIS_FF #(
    parameter string GSR     = "ENABLED",
    parameter string CEMUX   = "1",
    parameter string CLKMUX  = "CLK",
    parameter string LSRMUX  = "LSR",
    parameter string LSRMODE = "LSR",
    parameter string REGSET  = "RESET",
    parameter string SRMODE  = "LSR_OVER_CE"
) (
    input  logic CLK,
    input  logic CE,
    input  logic LSR,
    input  logic DI,
    input  logic M,
    output logic Q
);

    localparam bit SET_VALUE = REGSET == "SET";
    localparam bit ASYNC     = SRMODE == "ASYNC";
    localparam bit PRELOAD   = LSRMODE == "PRLD";

    logic clock, enable, reset;

    assign clock  = (CLKMUX == "INV") ? ~CLK : CLK;
    assign enable = (CEMUX == "1") ? 1'b1 : (CEMUX == "INV") ? ~CE : (CEMUX == "0") ? 1'b0 : CE;
    assign reset  = (LSRMUX == "INV") ? ~LSR : (LSRMUX == "0") ? 1'b0 : LSR;

    initial Q = SET_VALUE;

    if (ASYNC) begin : g_async
        always @(posedge clock or posedge reset)
            if (reset)
                Q <= PRELOAD ? M : SET_VALUE;
            else if (enable)
                Q <= DI;
    end else begin : g_sync
        always @(posedge clock)
            if (reset)
                Q <= PRELOAD ? M : SET_VALUE;
            else if (enable)
                Q <= DI;
    end

endmodule

// ----------------------------------------------------------------------------
// TRELLIS_DPR16X4, distributed RAM
// ----------------------------------------------------------------------------

module TRELLIS_DPR16X4 #(
    parameter logic [63:0] INITVAL = 64'h0,
    parameter string       WCKMUX  = "WCK",
    parameter string       WREMUX  = "WRE"
) (
    input  logic [3:0] DI,
    input  logic [3:0] WAD,
    input  logic       WRE,
    input  logic       WCK,
    input  logic [3:0] RAD,
    output logic [3:0] DO
);

    logic [3:0] words [16];
    logic       clock, write;

    initial
        for (int i = 0; i < 16; i++)
            words[i] = INITVAL[4 * i +: 4];

    assign clock = (WCKMUX == "INV") ? ~WCK : WCK;
    assign write = (WREMUX == "INV") ? ~WRE : (WREMUX == "1") ? 1'b1 : (WREMUX == "0") ? 1'b0 : WRE;

    always @(posedge clock)
        if (write)
            words[WAD] <= DI;

    assign DO = words[RAD];

endmodule

// ----------------------------------------------------------------------------
// MULT18X18D, combinational or with input and output registers on CLK0
// ----------------------------------------------------------------------------

module MULT18X18D #(
    parameter string REG_INPUTA_CLK   = "NONE",
    parameter string REG_INPUTA_CE    = "CE0",
    parameter string REG_INPUTA_RST   = "RST0",
    parameter string REG_INPUTB_CLK   = "NONE",
    parameter string REG_INPUTB_CE    = "CE0",
    parameter string REG_INPUTB_RST   = "RST0",
    parameter string REG_INPUTC_CLK   = "NONE",
    parameter string REG_PIPELINE_CLK = "NONE",
    parameter string REG_OUTPUT_CLK   = "NONE",
    parameter string REG_OUTPUT_CE    = "CE0",
    parameter string REG_OUTPUT_RST   = "RST0",
    parameter string SOURCEB_MODE     = "B_SHIFT",
    parameter string GSR              = "ENABLED",
    parameter string RESETMODE        = "SYNC"
) (
    input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  logic C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  logic CE0, CE1, CE2, CE3, CLK0, CLK1, CLK2, CLK3, RST0, RST1, RST2, RST3,
    input  logic SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
    input  logic SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  logic SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
    input  logic SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
    output logic P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

    // Only the modes that the design uses are modelled: every register on
    // CLK0, no pipeline register, no reset and no GSR.
    initial begin
        if (REG_PIPELINE_CLK != "NONE" || REG_INPUTC_CLK != "NONE")
            $fatal(1, "%m: pipeline and C registers are not modelled");
        if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0") || (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0")
                || (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0"))
            $fatal(1, "%m: registers on a clock other than CLK0 are not modelled");
        if ((REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_OUTPUT_CLK != "NONE") && GSR != "DISABLED")
            $fatal(1, "%m: registers under GSR are not modelled");
    end

    function automatic logic enable(input string name, input logic ce0, ce1, ce2, ce3);
        return name == "CE0" ? ce0 : name == "CE1" ? ce1 : name == "CE2" ? ce2 : ce3;
    endfunction

    logic [17:0] a, b, a_reg, b_reg, a_used, b_used;
    logic [35:0] product, product_reg;

    assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    always @(posedge CLK0) begin
        if (enable(REG_INPUTA_CE, CE0, CE1, CE2, CE3)) a_reg <= a;
        if (enable(REG_INPUTB_CE, CE0, CE1, CE2, CE3)) b_reg <= b;
        if (enable(REG_OUTPUT_CE, CE0, CE1, CE2, CE3)) product_reg <= product;
    end

    assign a_used  = (REG_INPUTA_CLK == "NONE") ? a : a_reg;
    assign b_used  = (REG_INPUTB_CLK == "NONE") ? b : b_reg;
    assign product = 36'($signed({SIGNEDA & a_used[17], a_used}) * $signed({SIGNEDB & b_used[17], b_used}));

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0}
        = (REG_OUTPUT_CLK == "NONE") ? product : product_reg;

endmodule

// ----------------------------------------------------------------------------
// DP16KD, 18 Kbit true dual-port block RAM
// ----------------------------------------------------------------------------

// The array holds 1,024 words of 18 bits, and INITVAL_xx holds sixteen of
// them, each in the low 18 bits of a 20-bit field. A port of 9 bits or less
// addresses units within a word from AD[3:0], narrower units skipping the
// two ninth bits, and an 18-bit port takes byte enables on AD[1:0]. At 36
// bits the block is pseudo dual-port: port A writes words 2w and 2w + 1 of
// address AD[13:5] with byte enables on ADA[3:0], and port B reads them onto
// DOA and DOB. Writes land after the reads of the same edge, so a read of
// the address being written returns the old word.
module DP16KD #(
    parameter int    DATA_WIDTH_A        = 18,
    parameter int    DATA_WIDTH_B        = 18,
    parameter string REGMODE_A           = "NOREG",
    parameter string REGMODE_B           = "NOREG",
    parameter string RESETMODE           = "SYNC",
    parameter string ASYNC_RESET_RELEASE = "SYNC",
    parameter string CSDECODE_A          = "0b000",
    parameter string CSDECODE_B          = "0b000",
    parameter string WRITEMODE_A         = "NORMAL",
    parameter string WRITEMODE_B         = "NORMAL",
    parameter string CLKAMUX             = "CLKA",
    parameter string CLKBMUX             = "CLKB",
    parameter string GSR                 = "ENABLED",
    parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
    parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
    parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
    parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
    parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
    parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
    parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
    parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
    parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
    parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
    parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
    parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
    parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
    parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
    parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
    parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
    input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam logic [64*320-1:0] INIT = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    localparam bit WIDE  = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;
    localparam bit ASYNC = RESETMODE == "ASYNC";

    logic [17:0] words [1024];

    initial begin
        for (int w = 0; w < 1024; w++)
            words[w] = INIT[20 * w +: 18];
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "%m: output registers are not modelled");
        if (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36))
            $fatal(1, "%m: only 36 bits on both ports is modelled in the wide mode");
    end

    // ---- pins ----------------------------------------------------------------
    logic [13:0] address_a, address_b;
    logic [17:0] data_a, data_b;
    logic [17:0] out_a = '0, out_b = '0;
    logic        clock_a, clock_b, select_a, select_b;

    assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    assign data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    assign clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    assign clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

    function automatic logic [2:0] decode(input string text);
        logic [2:0] value;
        value = '0;
        for (int i = 0; i < 3; i++)
            value[i] = text[text.len() - 1 - i] == "1";
        return value;
    endfunction

    assign select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    assign select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

    // ---- one port of width 18 or less ----------------------------------------
    function automatic int unit_bit(input int width, input int unit, input int bit_index);
        int position;
        if (width >= 9)
            return unit * 9 + bit_index;
        position = unit * width + bit_index;
        return position + position / 8;
    endfunction

    function automatic int unit_of(input int width, input logic [13:0] address);
        case (width)
            1:       return int'(address[3:0]);
            2:       return int'(address[3:1]);
            4:       return int'(address[3:2]);
            9:       return int'(address[3]);
            default: return 0;
        endcase
    endfunction

    task automatic port_edge(input int width, input string mode, input logic [13:0] address,
                             input logic write, input logic [17:0] data, inout logic [17:0] out);
        int          word, unit;
        logic [17:0] old, merged;
        word = int'(address[13:4]);
        old  = words[word];
        if (width == 18) begin
            merged = old;
            if (address[0]) merged[8:0]  = data[8:0];
            if (address[1]) merged[17:9] = data[17:9];
            if (write)
                words[word] <= merged;
            if (!write || mode == "READBEFOREWRITE")
                out = old;
            else if (mode == "WRITETHROUGH")
                out = merged;
        end else begin
            unit = unit_of(width, address);
            merged = old;
            for (int b = 0; b < width; b++)
                merged[unit_bit(width, unit, b)] = data[b];
            if (write)
                words[word] <= merged;
            if (!write || mode == "READBEFOREWRITE" || mode == "WRITETHROUGH") begin
                logic [17:0] shown;
                shown = (write && mode == "WRITETHROUGH") ? merged : old;
                for (int b = 0; b < width; b++)
                    out[b] = shown[unit_bit(width, unit, b)];
            end
        end
    endtask

    // ---- ports -----------------------------------------------------------------
    logic reset_a, reset_b;

    assign reset_a = ASYNC && RSTA;
    assign reset_b = ASYNC && RSTB;

    if (WIDE) begin : g_wide
        always @(posedge clock_a)
            if (CEA && select_a && WEA) begin
                int          word;
                logic [35:0] merged, data;
                word   = 2 * int'(address_a[13:5]);
                merged = {words[word + 1], words[word]};
                data   = {data_b, data_a};
                for (int k = 0; k < 4; k++)
                    if (address_a[k])
                        merged[9 * k +: 9] = data[9 * k +: 9];
                words[word]     <= merged[17:0];
                words[word + 1] <= merged[35:18];
            end

        always @(posedge clock_b or posedge reset_b)
            if (reset_b || (!ASYNC && RSTB))
                {out_b, out_a} <= '0;
            else if (CEB && select_b) begin
                int word;
                word = 2 * int'(address_b[13:5]);
                {out_b, out_a} <= {words[word + 1], words[word]};
            end
    end else begin : g_dual
        always @(posedge clock_a or posedge reset_a)
            if (reset_a || (!ASYNC && RSTA))
                out_a <= '0;
            else if (CEA && select_a) begin
                logic [17:0] result;
                result = out_a;
                port_edge(DATA_WIDTH_A, WRITEMODE_A, address_a, WEA, data_a, result);
                out_a <= result;
            end

        always @(posedge clock_b or posedge reset_b)
            if (reset_b || (!ASYNC && RSTB))
                out_b <= '0;
            else if (CEB && select_b) begin
                logic [17:0] result;
                result = out_b;
                port_edge(DATA_WIDTH_B, WRITEMODE_B, address_b, WEB, data_b, result);
                out_b <= result;
            end
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule

// ----------------------------------------------------------------------------
// Tristate buffer left by synthesis on the SDRAM data pins
// ----------------------------------------------------------------------------

module \$_TBUF_ (
    input  logic A,
    input  logic E,
    output wire  Y
);

    assign Y = E ? A : 1'bz;

endmodule

/* verilator lint_on MULTITOP */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
