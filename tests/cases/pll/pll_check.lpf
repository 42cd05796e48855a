# Reference and LEDs on the pins of the FPGA top
LOCATE COMP "clk_ref" SITE "A12";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_ref" 10 MHZ;

LOCATE COMP "led[0]" SITE "D5";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "C5";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "E6";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "D6";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
