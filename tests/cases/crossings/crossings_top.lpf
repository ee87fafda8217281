# Pins and clocks of the crossing check design

# clocks
FREQUENCY PORT "clk25" 25 MHZ;
FREQUENCY PORT "clk_pin" 100 MHZ;

# pins
LOCATE COMP "clk25" SITE "A4";
LOCATE COMP "clk_pin" SITE "B12";
LOCATE COMP "rst_n_pin" SITE "G19";
LOCATE COMP "result[0]" SITE "D11";
LOCATE COMP "result[1]" SITE "E11";
LOCATE COMP "result[2]" SITE "C12";
LOCATE COMP "result[3]" SITE "D12";
LOCATE COMP "result[4]" SITE "E12";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_pin" IO_TYPE=LVCMOS33;
IOBUF PORT "rst_n_pin" IO_TYPE=LVCMOS33;
IOBUF PORT "result[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[4]" IO_TYPE=LVCMOS33;
