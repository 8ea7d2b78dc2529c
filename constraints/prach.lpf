# link a, bank 7
# only the true ball of each pair is located, nextpnr takes the complement from the same PIC
FREQUENCY PORT "link_a_fclk" 245.76 MHz;
LOCATE COMP "link_a_fclk" SITE "P6";
LOCATE COMP "link_a_frame" SITE "N6";
LOCATE COMP "link_a_data[0]" SITE "L7";
LOCATE COMP "link_a_data[1]" SITE "N3";
LOCATE COMP "link_a_data[2]" SITE "K5";
LOCATE COMP "link_a_data[3]" SITE "K6";
LOCATE COMP "link_a_data[4]" SITE "H6";
LOCATE COMP "link_a_data[5]" SITE "J4";
LOCATE COMP "link_a_data[6]" SITE "L2";
LOCATE COMP "link_a_data[7]" SITE "K2";
IOBUF PORT "link_a_fclk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_a_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_a_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_a_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_a_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_a_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_a_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_a_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_a_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_a_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# link b, bank 2
FREQUENCY PORT "link_b_fclk" 245.76 MHz;
LOCATE COMP "link_b_fclk" SITE "P27";
LOCATE COMP "link_b_frame" SITE "N27";
LOCATE COMP "link_b_data[0]" SITE "L26";
LOCATE COMP "link_b_data[1]" SITE "N30";
LOCATE COMP "link_b_data[2]" SITE "K28";
LOCATE COMP "link_b_data[3]" SITE "K27";
LOCATE COMP "link_b_data[4]" SITE "H27";
LOCATE COMP "link_b_data[5]" SITE "J29";
LOCATE COMP "link_b_data[6]" SITE "L31";
LOCATE COMP "link_b_data[7]" SITE "K31";
IOBUF PORT "link_b_fclk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_b_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_b_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_b_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_b_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_b_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_b_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_b_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_b_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_b_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# reference clock, bank 0
FREQUENCY PORT "ref_clk" 25 MHz;
LOCATE COMP "ref_clk" SITE "B3";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;

# sdram address and control, bank 0
LOCATE COMP "sdram_ck" SITE "C17";
LOCATE COMP "sdram_cke" SITE "A16";
LOCATE COMP "sdram_cs_n" SITE "D16";
LOCATE COMP "sdram_ras_n" SITE "C16";
LOCATE COMP "sdram_cas_n" SITE "F16";
LOCATE COMP "sdram_we_n" SITE "E16";
LOCATE COMP "sdram_ba[0]" SITE "C15";
LOCATE COMP "sdram_ba[1]" SITE "A15";
LOCATE COMP "sdram_a[0]" SITE "F15";
LOCATE COMP "sdram_a[1]" SITE "D15";
LOCATE COMP "sdram_a[2]" SITE "B14";
LOCATE COMP "sdram_a[3]" SITE "A14";
LOCATE COMP "sdram_a[4]" SITE "D14";
LOCATE COMP "sdram_a[5]" SITE "C14";
LOCATE COMP "sdram_a[6]" SITE "F14";
LOCATE COMP "sdram_a[7]" SITE "E14";
LOCATE COMP "sdram_a[8]" SITE "C13";
LOCATE COMP "sdram_a[9]" SITE "A13";
LOCATE COMP "sdram_a[10]" SITE "F13";
LOCATE COMP "sdram_a[11]" SITE "D13";
LOCATE COMP "sdram_a[12]" SITE "B11";
LOCATE COMP "sdram_dqm[0]" SITE "D17";
LOCATE COMP "sdram_dqm[1]" SITE "A17";
LOCATE COMP "sdram_dqm[2]" SITE "B17";
LOCATE COMP "sdram_dqm[3]" SITE "B16";
IOBUF PORT "sdram_ck" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram data, bank 1
LOCATE COMP "sdram_dq[0]" SITE "A20";
LOCATE COMP "sdram_dq[1]" SITE "C20";
LOCATE COMP "sdram_dq[2]" SITE "D20";
LOCATE COMP "sdram_dq[3]" SITE "F20";
LOCATE COMP "sdram_dq[4]" SITE "A22";
LOCATE COMP "sdram_dq[5]" SITE "B22";
LOCATE COMP "sdram_dq[6]" SITE "C22";
LOCATE COMP "sdram_dq[7]" SITE "D22";
LOCATE COMP "sdram_dq[8]" SITE "E22";
LOCATE COMP "sdram_dq[9]" SITE "F22";
LOCATE COMP "sdram_dq[10]" SITE "A23";
LOCATE COMP "sdram_dq[11]" SITE "B23";
LOCATE COMP "sdram_dq[12]" SITE "C23";
LOCATE COMP "sdram_dq[13]" SITE "D23";
LOCATE COMP "sdram_dq[14]" SITE "E23";
LOCATE COMP "sdram_dq[15]" SITE "F23";
LOCATE COMP "sdram_dq[16]" SITE "A24";
LOCATE COMP "sdram_dq[17]" SITE "C24";
LOCATE COMP "sdram_dq[18]" SITE "D24";
LOCATE COMP "sdram_dq[19]" SITE "F24";
LOCATE COMP "sdram_dq[20]" SITE "A25";
LOCATE COMP "sdram_dq[21]" SITE "B25";
LOCATE COMP "sdram_dq[22]" SITE "C25";
LOCATE COMP "sdram_dq[23]" SITE "D25";
LOCATE COMP "sdram_dq[24]" SITE "E25";
LOCATE COMP "sdram_dq[25]" SITE "F25";
LOCATE COMP "sdram_dq[26]" SITE "A26";
LOCATE COMP "sdram_dq[27]" SITE "B26";
LOCATE COMP "sdram_dq[28]" SITE "C26";
LOCATE COMP "sdram_dq[29]" SITE "D26";
LOCATE COMP "sdram_dq[30]" SITE "A28";
LOCATE COMP "sdram_dq[31]" SITE "A29";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# rgmii receive, bank 1
FREQUENCY PORT "rgmii_rxc" 125 MHz;
LOCATE COMP "rgmii_rxc" SITE "A18";
LOCATE COMP "rgmii_rx_ctl" SITE "C18";
LOCATE COMP "rgmii_rxd[0]" SITE "E17";
LOCATE COMP "rgmii_rxd[1]" SITE "F17";
LOCATE COMP "rgmii_rxd[2]" SITE "D18";
LOCATE COMP "rgmii_rxd[3]" SITE "F18";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;

# rgmii transmit, bank 1
LOCATE COMP "rgmii_txc" SITE "A19";
LOCATE COMP "rgmii_tx_ctl" SITE "B19";
LOCATE COMP "rgmii_txd[0]" SITE "C19";
LOCATE COMP "rgmii_txd[1]" SITE "D19";
LOCATE COMP "rgmii_txd[2]" SITE "E19";
LOCATE COMP "rgmii_txd[3]" SITE "F19";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# phy management, bank 0
LOCATE COMP "mdc" SITE "A11";
LOCATE COMP "mdio" SITE "D11";
LOCATE COMP "phy_reset_n" SITE "C11";
LOCATE COMP "phy_int_n" SITE "F11";
IOBUF PORT "mdc" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "mdio" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "phy_int_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# host spi and interrupt, bank 0
LOCATE COMP "spi_sclk" SITE "E11";
LOCATE COMP "spi_cs_n" SITE "B10";
LOCATE COMP "spi_mosi" SITE "A10";
LOCATE COMP "spi_miso" SITE "D10";
LOCATE COMP "host_irq_n" SITE "C10";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "host_irq_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW OPENDRAIN=ON;

# status leds, bank 0
LOCATE COMP "led[0]" SITE "F10";
LOCATE COMP "led[1]" SITE "E10";
LOCATE COMP "led[2]" SITE "C9";
LOCATE COMP "led[3]" SITE "A9";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# configuration flash, bank 8
# flash_clk reaches CCLK through USRMCLK in the RTL, so it has no LOCATE
SYSCONFIG CONFIG_IOVOLTAGE=3.3;
LOCATE COMP "flash_cs_n" SITE "AJ3";
LOCATE COMP "flash_mosi" SITE "AK2";
LOCATE COMP "flash_miso" SITE "AJ2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
