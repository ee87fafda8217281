# Pin, I/O standard and clock constraints for the LFE5U-85F-8BG381

# clocks
FREQUENCY PORT "clk25" 25 MHZ;
FREQUENCY PORT "fh_clk_p" 300 MHZ;
FREQUENCY PORT "usb_clk" 100 MHZ;
FREQUENCY NET "clk_fh" 150 MHZ;
FREQUENCY NET "clk_sdram" 143 MHZ;
FREQUENCY NET "clk_core" 50 MHZ;
FREQUENCY NET "clk_rpt" 150 MHZ;

# board clock and reset
LOCATE COMP "clk25" SITE "A4";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33;
LOCATE COMP "rst_n_pin" SITE "G19";
IOBUF PORT "rst_n_pin" IO_TYPE=LVCMOS33 PULLMODE=UP;

# fronthaul, bank 6, 2.5 V
LOCATE COMP "fh_clk_p" SITE "G2";
IOBUF PORT "fh_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fh_data_p[0]" SITE "K2";
IOBUF PORT "fh_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fh_data_p[1]" SITE "H1";
IOBUF PORT "fh_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fh_data_p[2]" SITE "L4";
IOBUF PORT "fh_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fh_data_p[3]" SITE "M4";
IOBUF PORT "fh_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# report link, bank 3, 2.5 V, true LVDS outputs on A pins
LOCATE COMP "rpt_p[0]" SITE "N19";
IOBUF PORT "rpt_p[0]" IO_TYPE=LVDS;
LOCATE COMP "rpt_p[1]" SITE "P20";
IOBUF PORT "rpt_p[1]" IO_TYPE=LVDS;

# SDRAM, banks 7 and 0, 3.3 V
LOCATE COMP "sd_dq[0]" SITE "A5";
IOBUF PORT "sd_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[1]" SITE "B5";
IOBUF PORT "sd_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[2]" SITE "C5";
IOBUF PORT "sd_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[3]" SITE "C4";
IOBUF PORT "sd_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[4]" SITE "B4";
IOBUF PORT "sd_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[5]" SITE "A3";
IOBUF PORT "sd_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[6]" SITE "B3";
IOBUF PORT "sd_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[7]" SITE "E4";
IOBUF PORT "sd_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[8]" SITE "D5";
IOBUF PORT "sd_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[9]" SITE "C3";
IOBUF PORT "sd_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[10]" SITE "D3";
IOBUF PORT "sd_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[11]" SITE "F4";
IOBUF PORT "sd_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[12]" SITE "E3";
IOBUF PORT "sd_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[13]" SITE "E5";
IOBUF PORT "sd_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[14]" SITE "F5";
IOBUF PORT "sd_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[15]" SITE "A2";
IOBUF PORT "sd_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[16]" SITE "B1";
IOBUF PORT "sd_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[17]" SITE "B2";
IOBUF PORT "sd_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[18]" SITE "C2";
IOBUF PORT "sd_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[19]" SITE "C1";
IOBUF PORT "sd_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[20]" SITE "D1";
IOBUF PORT "sd_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[21]" SITE "D2";
IOBUF PORT "sd_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[22]" SITE "E1";
IOBUF PORT "sd_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[23]" SITE "H4";
IOBUF PORT "sd_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[24]" SITE "G5";
IOBUF PORT "sd_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[25]" SITE "H5";
IOBUF PORT "sd_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[26]" SITE "H3";
IOBUF PORT "sd_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[27]" SITE "G3";
IOBUF PORT "sd_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[28]" SITE "F3";
IOBUF PORT "sd_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[29]" SITE "F2";
IOBUF PORT "sd_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[30]" SITE "E2";
IOBUF PORT "sd_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dq[31]" SITE "A6";
IOBUF PORT "sd_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[0]" SITE "B6";
IOBUF PORT "sd_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[1]" SITE "E6";
IOBUF PORT "sd_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[2]" SITE "D6";
IOBUF PORT "sd_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_dqm[3]" SITE "E7";
IOBUF PORT "sd_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_clk" SITE "D7";
IOBUF PORT "sd_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_cke" SITE "C6";
IOBUF PORT "sd_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_cs_n" SITE "C7";
IOBUF PORT "sd_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_ras_n" SITE "E8";
IOBUF PORT "sd_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_cas_n" SITE "D8";
IOBUF PORT "sd_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_we_n" SITE "C8";
IOBUF PORT "sd_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_ba[0]" SITE "B8";
IOBUF PORT "sd_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_ba[1]" SITE "A7";
IOBUF PORT "sd_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[0]" SITE "A8";
IOBUF PORT "sd_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[1]" SITE "D9";
IOBUF PORT "sd_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[2]" SITE "E9";
IOBUF PORT "sd_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[3]" SITE "C9";
IOBUF PORT "sd_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[4]" SITE "D10";
IOBUF PORT "sd_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[5]" SITE "E10";
IOBUF PORT "sd_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[6]" SITE "B9";
IOBUF PORT "sd_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[7]" SITE "C10";
IOBUF PORT "sd_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[8]" SITE "A9";
IOBUF PORT "sd_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[9]" SITE "B10";
IOBUF PORT "sd_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[10]" SITE "A10";
IOBUF PORT "sd_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sd_a[11]" SITE "A11";
IOBUF PORT "sd_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# USB FIFO bridge, banks 1 and 2, 3.3 V
LOCATE COMP "usb_clk" SITE "B12";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "D11";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[1]" SITE "E11";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[2]" SITE "C12";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[3]" SITE "D12";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[4]" SITE "E12";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[5]" SITE "A12";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[6]" SITE "A13";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[7]" SITE "B13";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[8]" SITE "C13";
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[9]" SITE "D13";
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[10]" SITE "E13";
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[11]" SITE "A14";
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[12]" SITE "C14";
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[13]" SITE "D14";
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[14]" SITE "E14";
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[15]" SITE "A15";
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[16]" SITE "B15";
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[17]" SITE "C15";
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[18]" SITE "D15";
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[19]" SITE "E15";
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[20]" SITE "A16";
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[21]" SITE "B16";
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[22]" SITE "C16";
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[23]" SITE "D16";
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[24]" SITE "B17";
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[25]" SITE "C17";
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[26]" SITE "A17";
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[27]" SITE "B18";
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[28]" SITE "A18";
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[29]" SITE "B19";
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[30]" SITE "A19";
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[31]" SITE "B20";
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_be[0]" SITE "C18";
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_be[1]" SITE "D17";
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_be[2]" SITE "E16";
IOBUF PORT "usb_be[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_be[3]" SITE "F16";
IOBUF PORT "usb_be[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_rxf_n" SITE "D18";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "E17";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "E18";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "F18";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_oe_n" SITE "F17";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_siwu_n" SITE "G18";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_reset_n" SITE "G16";
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wakeup_n" SITE "H16";
IOBUF PORT "usb_wakeup_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_gpio[0]" SITE "H18";
IOBUF PORT "usb_gpio[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_gpio[1]" SITE "H17";
IOBUF PORT "usb_gpio[1]" IO_TYPE=LVCMOS33;

# status LEDs, bank 2, 3.3 V
LOCATE COMP "led_n[0]" SITE "J17";
IOBUF PORT "led_n[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led_n[1]" SITE "J16";
IOBUF PORT "led_n[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led_n[2]" SITE "K16";
IOBUF PORT "led_n[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led_n[3]" SITE "K17";
IOBUF PORT "led_n[3]" IO_TYPE=LVCMOS33;
