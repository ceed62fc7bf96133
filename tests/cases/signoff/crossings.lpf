# ============================================================================
# crossings.lpf : pins and clocks of the crossing case
# ============================================================================

LOCATE COMP "clk_a" SITE "B11";
LOCATE COMP "clk_b" SITE "B12";
LOCATE COMP "d[0]" SITE "E8";
LOCATE COMP "d[1]" SITE "D8";
LOCATE COMP "d[2]" SITE "C8";
LOCATE COMP "d[3]" SITE "B8";
LOCATE COMP "q[0]" SITE "A7";
LOCATE COMP "q[1]" SITE "A8";
LOCATE COMP "q[2]" SITE "D9";
LOCATE COMP "q[3]" SITE "E9";
LOCATE COMP "owner[0]" SITE "C9";
LOCATE COMP "owner[1]" SITE "D10";
LOCATE COMP "owner[2]" SITE "E10";
LOCATE COMP "mark" SITE "B9";
LOCATE COMP "parity" SITE "A9";
LOCATE COMP "gated" SITE "B10";
LOCATE COMP "rst_n" SITE "C10";
LOCATE COMP "request" SITE "A10";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
IOBUF PORT "d[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "owner[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "owner[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "owner[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "mark" IO_TYPE=LVCMOS33;
IOBUF PORT "parity" IO_TYPE=LVCMOS33;
IOBUF PORT "gated" IO_TYPE=LVCMOS33;
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;
IOBUF PORT "request" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 75 MHZ;
