# banks
BANK 0 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# crossing reference, dedicated input of the upper-left pll
LOCATE COMP "ref_clk" SITE "A2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 40 MHZ;

# host port
LOCATE COMP "spi_sck" SITE "A12";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
FREQUENCY PORT "spi_sck" 25 MHZ;
LOCATE COMP "spi_cs_n" SITE "A10";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_mosi" SITE "A11";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "C10";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;

# left input lanes
LOCATE COMP "rx_p[0]" SITE "H2";
IOBUF PORT "rx_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[1]" SITE "K3";
IOBUF PORT "rx_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[2]" SITE "K1";
IOBUF PORT "rx_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[3]" SITE "N3";
IOBUF PORT "rx_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[4]" SITE "P6";
IOBUF PORT "rx_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[5]" SITE "R6";
IOBUF PORT "rx_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[6]" SITE "U6";
IOBUF PORT "rx_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[7]" SITE "W5";
IOBUF PORT "rx_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[8]" SITE "R3";
IOBUF PORT "rx_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[9]" SITE "T2";
IOBUF PORT "rx_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[10]" SITE "U1";
IOBUF PORT "rx_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[11]" SITE "W2";
IOBUF PORT "rx_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# left output lanes
LOCATE COMP "tx_p[0]" SITE "C2";
IOBUF PORT "tx_p[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[1]" SITE "D4";
IOBUF PORT "tx_p[1]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[2]" SITE "D2";
IOBUF PORT "tx_p[2]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[3]" SITE "F2";
IOBUF PORT "tx_p[3]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[4]" SITE "F5";
IOBUF PORT "tx_p[4]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[5]" SITE "J6";
IOBUF PORT "tx_p[5]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[6]" SITE "K5";
IOBUF PORT "tx_p[6]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[7]" SITE "K4";
IOBUF PORT "tx_p[7]" IO_TYPE=LVDS;

# right input lanes
LOCATE COMP "rx_p[12]" SITE "H25";
IOBUF PORT "rx_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[13]" SITE "K24";
IOBUF PORT "rx_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[14]" SITE "K26";
IOBUF PORT "rx_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[15]" SITE "N24";
IOBUF PORT "rx_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[16]" SITE "P21";
IOBUF PORT "rx_p[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[17]" SITE "R21";
IOBUF PORT "rx_p[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[18]" SITE "U21";
IOBUF PORT "rx_p[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[19]" SITE "W22";
IOBUF PORT "rx_p[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[20]" SITE "R24";
IOBUF PORT "rx_p[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[21]" SITE "T25";
IOBUF PORT "rx_p[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[22]" SITE "U26";
IOBUF PORT "rx_p[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_p[23]" SITE "W25";
IOBUF PORT "rx_p[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# right output lanes
LOCATE COMP "tx_p[8]" SITE "C25";
IOBUF PORT "tx_p[8]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[9]" SITE "D23";
IOBUF PORT "tx_p[9]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[10]" SITE "D25";
IOBUF PORT "tx_p[10]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[11]" SITE "F25";
IOBUF PORT "tx_p[11]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[12]" SITE "F22";
IOBUF PORT "tx_p[12]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[13]" SITE "J21";
IOBUF PORT "tx_p[13]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[14]" SITE "K22";
IOBUF PORT "tx_p[14]" IO_TYPE=LVDS;
LOCATE COMP "tx_p[15]" SITE "K23";
IOBUF PORT "tx_p[15]" IO_TYPE=LVDS;
