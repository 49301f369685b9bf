LOCATE COMP "clk" SITE "A2";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 60 MHZ;
FREQUENCY NET "late_clock" 60 MHZ;
LOCATE COMP "d" SITE "A10";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "A11";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
