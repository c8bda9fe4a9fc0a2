LOCATE COMP "osc_25m" SITE "C25";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_25m" 25 MHZ;
FREQUENCY NET "core_clk" 60 MHZ;

LOCATE COMP "led[0]" SITE "A4";
LOCATE COMP "led[1]" SITE "D5";
LOCATE COMP "led[2]" SITE "C5";
LOCATE COMP "led[3]" SITE "E6";
LOCATE COMP "led[4]" SITE "D6";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33;
