# Pins of the lane timing harness: camera 0 as in bridge.lpf, the clocks a third above their targets
LOCATE COMP "cam0_clk_p" SITE "R7";
IOBUF PORT "cam0_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "cam0_clk_p" 400 MHZ;
LOCATE COMP "cam0_data_p[0]" SITE "T4";
IOBUF PORT "cam0_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "cam0_data_p[1]" SITE "R3";
IOBUF PORT "cam0_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "cam0_data_p[2]" SITE "U2";
IOBUF PORT "cam0_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "cam0_data_p[3]" SITE "W3";
IOBUF PORT "cam0_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# sys_clk on the RGMII receive clock's pin
LOCATE COMP "sys_clk_pin" SITE "P27";
IOBUF PORT "sys_clk_pin" IO_TYPE=LVCMOS25;
FREQUENCY PORT "sys_clk_pin" 167 MHZ;

LOCATE COMP "reset_n" SITE "AJ32";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS18;
LOCATE COMP "clock_good_pin" SITE "AM29";
IOBUF PORT "clock_good_pin" IO_TYPE=LVCMOS18;
LOCATE COMP "ready_pin" SITE "AL28";
IOBUF PORT "ready_pin" IO_TYPE=LVCMOS18;
LOCATE COMP "lane_parity" SITE "AK28";
IOBUF PORT "lane_parity" IO_TYPE=LVCMOS18;
LOCATE COMP "sys_parity" SITE "AK32";
IOBUF PORT "sys_parity" IO_TYPE=LVCMOS18;
