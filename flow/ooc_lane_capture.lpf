# Camera 0 of the pin plan. The harness clock and inputs sit on RGMII receive pins
# and the outputs on video pins, in banks of their own standards.
LOCATE COMP "cam0_clk_p" SITE "R7";
IOBUF PORT "cam0_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "cam0_data_p[0]" SITE "T4";
IOBUF PORT "cam0_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "cam0_data_p[1]" SITE "R3";
IOBUF PORT "cam0_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "cam0_data_p[2]" SITE "U2";
IOBUF PORT "cam0_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "cam0_data_p[3]" SITE "W3";
IOBUF PORT "cam0_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# A third above the 300 MHz edge clock, so lane_clk is derived at 200 MHz
FREQUENCY PORT "cam0_clk_p" 400 MHZ;

# sys_clk a third above 125 MHz, on a primary clock pin
LOCATE COMP "sys_clk" SITE "P27";
IOBUF PORT "sys_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "sys_clk" 167 MHZ;

LOCATE COMP "sys_rst" SITE "K27";
IOBUF PORT "sys_rst" IO_TYPE=LVCMOS25;
LOCATE COMP "clock_good" SITE "K26";
IOBUF PORT "clock_good" IO_TYPE=LVCMOS25;
LOCATE COMP "soft_reset" SITE "K28";
IOBUF PORT "soft_reset" IO_TYPE=LVCMOS25;
LOCATE COMP "beat_hold" SITE "L29";
IOBUF PORT "beat_hold" IO_TYPE=LVCMOS25;

LOCATE COMP "beat_q[0]" SITE "A2";
IOBUF PORT "beat_q[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[1]" SITE "A3";
IOBUF PORT "beat_q[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[2]" SITE "A4";
IOBUF PORT "beat_q[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[3]" SITE "A5";
IOBUF PORT "beat_q[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[4]" SITE "D7";
IOBUF PORT "beat_q[4]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[5]" SITE "C7";
IOBUF PORT "beat_q[5]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[6]" SITE "B7";
IOBUF PORT "beat_q[6]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[7]" SITE "A7";
IOBUF PORT "beat_q[7]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[8]" SITE "F8";
IOBUF PORT "beat_q[8]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[9]" SITE "E8";
IOBUF PORT "beat_q[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[10]" SITE "D8";
IOBUF PORT "beat_q[10]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[11]" SITE "C8";
IOBUF PORT "beat_q[11]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[12]" SITE "B8";
IOBUF PORT "beat_q[12]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[13]" SITE "A8";
IOBUF PORT "beat_q[13]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[14]" SITE "F9";
IOBUF PORT "beat_q[14]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[15]" SITE "D9";
IOBUF PORT "beat_q[15]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[16]" SITE "C9";
IOBUF PORT "beat_q[16]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[17]" SITE "A9";
IOBUF PORT "beat_q[17]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[18]" SITE "F10";
IOBUF PORT "beat_q[18]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[19]" SITE "E10";
IOBUF PORT "beat_q[19]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[20]" SITE "D10";
IOBUF PORT "beat_q[20]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[21]" SITE "C10";
IOBUF PORT "beat_q[21]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[22]" SITE "B10";
IOBUF PORT "beat_q[22]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[23]" SITE "A10";
IOBUF PORT "beat_q[23]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[24]" SITE "F11";
IOBUF PORT "beat_q[24]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[25]" SITE "E11";
IOBUF PORT "beat_q[25]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[26]" SITE "D11";
IOBUF PORT "beat_q[26]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[27]" SITE "C11";
IOBUF PORT "beat_q[27]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[28]" SITE "B11";
IOBUF PORT "beat_q[28]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[29]" SITE "A11";
IOBUF PORT "beat_q[29]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[30]" SITE "F13";
IOBUF PORT "beat_q[30]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[31]" SITE "D13";
IOBUF PORT "beat_q[31]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[32]" SITE "C13";
IOBUF PORT "beat_q[32]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[33]" SITE "A13";
IOBUF PORT "beat_q[33]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[34]" SITE "F14";
IOBUF PORT "beat_q[34]" IO_TYPE=LVCMOS18;
LOCATE COMP "beat_q[35]" SITE "E14";
IOBUF PORT "beat_q[35]" IO_TYPE=LVCMOS18;
LOCATE COMP "status_q" SITE "D14";
IOBUF PORT "status_q" IO_TYPE=LVCMOS18;
LOCATE COMP "status_stale" SITE "C14";
IOBUF PORT "status_stale" IO_TYPE=LVCMOS18;
