// Bench wrapper: the bridge, plus holds on the sources of the sys, dec and rgmii_rx resets
module tb_top (
  input  logic        ref_clk,
  input  logic        reset_n,

  input  logic        cam0_clk_p,
  input  logic [3:0]  cam0_data_p,
  output logic        cam0_ret_p,
  input  logic        cam1_clk_p,
  input  logic [3:0]  cam1_data_p,
  output logic        cam1_ret_p,
  input  logic        cam2_clk_p,
  input  logic [3:0]  cam2_data_p,
  output logic        cam2_ret_p,
  input  logic        cam3_clk_p,
  input  logic [3:0]  cam3_data_p,
  output logic        cam3_ret_p,

  output logic        vid0_clk,
  output logic [15:0] vid0_data,
  output logic        vid0_fv,
  output logic        vid0_lv,
  output logic        vid0_flag,
  output logic        vid1_clk,
  output logic [15:0] vid1_data,
  output logic        vid1_fv,
  output logic        vid1_lv,
  output logic        vid1_flag,
  output logic        vid2_clk,
  output logic [15:0] vid2_data,
  output logic        vid2_fv,
  output logic        vid2_lv,
  output logic        vid2_flag,
  output logic        vid3_clk,
  output logic [15:0] vid3_data,
  output logic        vid3_fv,
  output logic        vid3_lv,
  output logic        vid3_flag,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  output logic        mdio_out,
  output logic        phy_reset_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  input  logic        hold_sys_pll_unlocked,
  input  logic        hold_dec_pll_unlocked,
  input  logic        pulse_rgmii_rx_reset,
  input  logic        hold_rgmii_rxc_low,
  input  logic        phy_mdio_enable,
  input  logic        phy_mdio_data,
  input  logic        phy_mdio_pull_down,

  output logic        sys_rst_seen,
  output logic        dec_rst_seen,
  output logic        rgmii_rx_rst_seen,
  output logic [3:0]  lane_rst_seen,
  output logic [51:0] down_fifo_used,
  output logic [3:0]  port_rst_seen,
  output logic [1:0]  time_epoch_seen,
  output logic [3:0]  mark_toggle_seen,
  output logic [63:0] vlan_seen
);

  wire  mdio;
  logic rgmii_rxc_gated;

  // The PHY's MDIO driver and the board's pull-up. The bench can turn the
  // pull-up into a pull-down for part of a bit, to tell a released line from
  // one the design drives high.
  assign mdio = phy_mdio_enable ? phy_mdio_data : 1'bz;
  assign (weak0, weak1) mdio = !phy_mdio_pull_down;

  // The bench stops RXC only while it is low, so no short pulse reaches the design
  assign rgmii_rxc_gated = rgmii_rxc && !hold_rgmii_rxc_low;

  // One oscillator drives both PLL reference balls, as the board's fan-out buffer does
  bridge_top dut (
    .ref_clk, .dec_ref_clk (ref_clk), .reset_n,
    .cam0_clk_p, .cam0_data_p, .cam0_ret_p,
    .cam1_clk_p, .cam1_data_p, .cam1_ret_p,
    .cam2_clk_p, .cam2_data_p, .cam2_ret_p,
    .cam3_clk_p, .cam3_data_p, .cam3_ret_p,
    .vid0_clk, .vid0_data, .vid0_fv, .vid0_lv, .vid0_flag,
    .vid1_clk, .vid1_data, .vid1_fv, .vid1_lv, .vid1_flag,
    .vid2_clk, .vid2_data, .vid2_fv, .vid2_lv, .vid2_flag,
    .vid3_clk, .vid3_data, .vid3_fv, .vid3_lv, .vid3_flag,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rgmii_rxc (rgmii_rxc_gated), .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_reset_n,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n
  );

  assign mdio_out = mdio;

`ifndef GATE_LEVEL
  // Internal resets and the receive frame count, for the reset tests
  assign sys_rst_seen         = dut.sys_rst;
  assign dec_rst_seen         = dut.dec_rst;
  assign rgmii_rx_rst_seen    = dut.rgmii_rx_rst;
  assign lane_rst_seen        = {dut.camera[3].lane_rst, dut.camera[2].lane_rst,
                                 dut.camera[1].lane_rst, dut.camera[0].lane_rst};

  // Each port's own sys reset, the time base epoch, the lane mark toggles and
  // the VLAN_TAG values, for the timestamp and VLAN tests
  assign time_epoch_seen  = dut.time_epoch;
  assign mark_toggle_seen = dut.lane_mark_toggle;
  for (genvar k = 0; k < 4; k++) begin : g_camera_seen
    assign port_rst_seen[k]      = dut.camera[k].cam_sys_rst;
    assign vlan_seen[16*k +: 16] = {dut.vlan_enable[k], dut.vlan_pcp[k], dut.vlan_vid[k]};
  end

  // Bytes written and not yet read in each downstream FIFO, for the return capacity test
  for (genvar k = 0; k < 4; k++) begin : g_down_fifo
    assign down_fifo_used[13*k +: 13] = dut.u_downstream.g_camera[k].u_fifo.write_bin
                                      - dut.u_downstream.g_camera[k].u_fifo.read_bin;
  end

  // A PLL that loses lock is what resets sys or dec alone, so we drop the LOCK
  // output of the PLL model and let the reset synchronizer do the rest. The
  // rgmii_rx reset comes from SOFT_RESET bit 28 and the RGMII clock monitor
  // as well, but neither gives a reset of only three receive clock cycles, so
  // we also set its synchronizer directly.
  // Nets are not forced because Verilator keeps a released net at its forced
  // value until the net's driver changes.
  always @(posedge hold_sys_pll_unlocked) dut.u_pll_sys.LOCK = 1'b0;
  always @(negedge hold_sys_pll_unlocked) dut.u_pll_sys.LOCK = 1'b1;
  always @(posedge hold_dec_pll_unlocked) dut.u_pll_dec.LOCK = 1'b0;
  always @(negedge hold_dec_pll_unlocked) dut.u_pll_dec.LOCK = 1'b1;
  always @(posedge pulse_rgmii_rx_reset) dut.u_rgmii_rx_rst.stage = '1;
`else
  assign sys_rst_seen         = dut.sys_rst;
  assign dec_rst_seen         = 1'b0;
  assign rgmii_rx_rst_seen    = 1'b0;
  assign lane_rst_seen        = '0;
  assign down_fifo_used       = '0;

  // The netlist keeps these nets by name, which the timestamp checks need:
  // the end of the sys reset starts TIME_COUNT
  assign port_rst_seen        = {dut.\camera[3].cam_sys_rst , dut.\camera[2].cam_sys_rst ,
                                 dut.\camera[1].cam_sys_rst , dut.\camera[0].cam_sys_rst };
  assign time_epoch_seen      = dut.time_epoch;
  assign mark_toggle_seen     = '0;
  assign vlan_seen            = '0;
`endif

endmodule
