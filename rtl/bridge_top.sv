// Four-camera link bridge
//
// Four lane captures feed four dec_clk decode paths through their lane FIFOs.
// Each decode path fills its camera's line buffer, read out on sys_clk to the
// camera's own video port, and passes Ethernet and control containers to the
// camera's store-and-forward FIFOs. The merge sends the cameras' frames on
// RGMII, received frames are steered to per-camera downstream FIFOs, and each
// camera's return framer sends them with the host's control messages. The
// register block sees every camera's health through periodic status pushes and
// level synchronizers.
/* verilator lint_off PINCONNECTEMPTY */
module bridge_top (
  input  logic        ref_clk,
  input  logic        dec_ref_clk,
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
  inout  wire         mdio,
  output logic        phy_reset_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n
);

  import bridge_pkg::*;

  // Pins as arrays
  logic [3:0]       cam_clk_pin;
  logic [3:0][3:0]  cam_data_pin;
  logic [3:0]       cam_ret;
  logic [3:0]       vid_clk;
  logic [3:0][15:0] vid_data;
  logic [3:0]       vid_fv, vid_lv, vid_flag;

  assign cam_clk_pin  = {cam3_clk_p, cam2_clk_p, cam1_clk_p, cam0_clk_p};
  assign cam_data_pin = {cam3_data_p, cam2_data_p, cam1_data_p, cam0_data_p};
  assign {cam3_ret_p, cam2_ret_p, cam1_ret_p, cam0_ret_p} = cam_ret;

  assign vid0_clk = vid_clk[0];  assign vid0_data = vid_data[0];
  assign vid0_fv  = vid_fv[0];   assign vid0_lv   = vid_lv[0];  assign vid0_flag = vid_flag[0];
  assign vid1_clk = vid_clk[1];  assign vid1_data = vid_data[1];
  assign vid1_fv  = vid_fv[1];   assign vid1_lv   = vid_lv[1];  assign vid1_flag = vid_flag[1];
  assign vid2_clk = vid_clk[2];  assign vid2_data = vid_data[2];
  assign vid2_fv  = vid_fv[2];   assign vid2_lv   = vid_lv[2];  assign vid2_flag = vid_flag[2];
  assign vid3_clk = vid_clk[3];  assign vid3_data = vid_data[3];
  assign vid3_fv  = vid_fv[3];   assign vid3_lv   = vid_lv[3];  assign vid3_flag = vid_flag[3];

  // PLL A: sys_clk 125 MHz, VCO 500 MHz, an even output divider for a 50 % duty cycle
  logic sys_clk, pll_sys_locked;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0)
  ) u_pll_sys (
    .CLKI (ref_clk), .CLKFB (sys_clk), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL0 (1'b0), .PHASESEL1 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (sys_clk), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (pll_sys_locked), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // PLL B: dec_clk 90 MHz from CLKOS, VCO 450 MHz, PFD 25 MHz
  //
  // With CLKOP feedback at 90 MHz the phase detector would run at 5 MHz, below
  // the data sheet's 10 MHz. CLKOP therefore runs at the 25 MHz PFD rate and
  // serves only as feedback, and dec_clk comes from CLKOS.
  logic dec_clk, pll_dec_feedback, pll_dec_locked;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "25", FREQUENCY_PIN_CLKOS = "90", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (18),
    .CLKOP_CPHASE     (17),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0)
  ) u_pll_dec (
    .CLKI (dec_ref_clk), .CLKFB (pll_dec_feedback), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL0 (1'b0), .PHASESEL1 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (pll_dec_feedback), .CLKOS (dec_clk), .CLKOS2 (), .CLKOS3 (),
    .LOCK (pll_dec_locked), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // Global resets
  logic sys_rst, dec_rst, rgmii_rx_rst;

  reset_sync u_sys_rst (.clk (sys_clk), .rst_in (!reset_n || !pll_sys_locked), .rst_out (sys_rst));
  reset_sync u_dec_rst (.clk (dec_clk), .rst_in (!reset_n || !pll_dec_locked), .rst_out (dec_rst));

  // Register block
  logic [15:0]        rgmii_rx_frames_sys;
  logic               mdio_in, mdc_out, mdio_out, mdio_oe, phy_reset;
  logic [31:0]        mac_tx_frames, mac_rx_frames;
  logic [15:0]        mac_tx_aborts, mac_rx_fcs_errors, mac_rx_length_errors, mac_rx_overflows;
  logic [15:0]        mac_floods;
  logic [3:0][31:0]   down_frames, return_packets;
  logic [3:0][15:0]   down_drops, return_aborts;
  logic [3:0]         queue_write;
  logic [32:0]        queue_word;
  logic [3:0][9:0]    queue_free;
  logic [3:0]         rx_message_valid, rx_release;
  logic [3:0][7:0]    rx_message_kind;
  logic [3:0][6:0]    rx_message_length;
  logic [3:0]         rx_read_index;
  logic [3:0][31:0]   rx_read_word;
  logic [3:0][47:0]   static_address;
  logic [3:0]         static_valid;
  logic [9:0]         table_index;
  logic               table_read, table_write, table_busy;
  logic [51:0]        table_write_entry, table_read_entry;
  logic [3:0]         soft_reset_ethernet;
  logic               soft_reset_rgmii;
  lane_status_t [3:0] lane_status_sys;
  dec_status_t  [3:0] dec_status_sys;
  logic [3:0]         lane_stale, dec_stale;
  logic [3:0]         clock_good;
  logic [3:0][15:0]   clock_count;
  logic               rgmii_clock_good;
  logic [15:0]        rgmii_clock_count;
  logic [3:0]         link_up, locked_sys;
  logic [3:0]         port_live, frame_status;
  logic [3:0][15:0]   substitute_lines, blank_frames, partial_frames, dropped_lines;
  logic [3:0]         soft_reset_lane, soft_reset_dec, soft_reset_sys;
  logic [10:0]        active_lines;
  logic [15:0]        line_period;
  logic [7:0]         blank_lines;
  logic [63:0]        time_count;
  logic [1:0]         time_epoch;
  logic [3:0]         frame_strobe;
  logic [3:0][63:0]   frame_stamp;
  logic [3:0][15:0]   frame_flags, frame_count;
  logic [3:0]         vlan_tag_drop;
  logic               vlan_vid_drop;
  // VLAN_TAG of each camera, for the merge and the downstream side
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]         vlan_enable;
  logic [3:0][2:0]    vlan_pcp;
  logic [3:0][11:0]   vlan_vid;
  /* verilator lint_on UNUSEDSIGNAL */

  spi_regs u_regs (
    .sys_clk           (sys_clk),
    .sys_rst           (sys_rst),
    .spi_sck           (spi_sck),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .irq_n             (irq_n),
    .lane_status       (lane_status_sys),
    .lane_stale        (lane_stale),
    .dec_status        (dec_status_sys),
    .dec_stale         (dec_stale),
    .clock_good        (clock_good),
    .clock_count       (clock_count),
    .rgmii_clock_good  (rgmii_clock_good),
    .rgmii_clock_count (rgmii_clock_count),
    .link_up           (link_up),
    .locked            (locked_sys),
    .port_live         (port_live),
    .frame_status      (frame_status),
    .substitute_lines  (substitute_lines),
    .blank_frames      (blank_frames),
    .partial_frames    (partial_frames),
    .dropped_lines     (dropped_lines),
    .pll_sys_locked    (pll_sys_locked),
    .pll_dec_locked    (pll_dec_locked),
    .soft_reset_lane   (soft_reset_lane),
    .soft_reset_dec    (soft_reset_dec),
    .soft_reset_sys    (soft_reset_sys),
    .active_lines      (active_lines),
    .line_period       (line_period),
    .blank_lines       (blank_lines),
    .rgmii_rx_frames   (rgmii_rx_frames_sys),
    .mdio_in           (mdio_in),
    .mdc_out           (mdc_out),
    .mdio_out          (mdio_out),
    .mdio_oe           (mdio_oe),
    .phy_reset         (phy_reset),
    .mac_tx_frames        (mac_tx_frames),
    .mac_tx_aborts        (mac_tx_aborts),
    .mac_rx_frames        (mac_rx_frames),
    .mac_rx_fcs_errors    (mac_rx_fcs_errors),
    .mac_rx_length_errors (mac_rx_length_errors),
    .mac_rx_overflows     (mac_rx_overflows),
    .mac_floods           (mac_floods),
    .down_frames          (down_frames),
    .down_drops           (down_drops),
    .return_packets       (return_packets),
    .return_aborts        (return_aborts),
    .queue_write          (queue_write),
    .queue_word           (queue_word),
    .queue_free           (queue_free),
    .rx_message_valid     (rx_message_valid),
    .rx_message_kind      (rx_message_kind),
    .rx_message_length    (rx_message_length),
    .rx_read_index        (rx_read_index),
    .rx_read_word         (rx_read_word),
    .rx_release           (rx_release),
    .static_address       (static_address),
    .static_valid         (static_valid),
    .table_index          (table_index),
    .table_read           (table_read),
    .table_write          (table_write),
    .table_write_entry    (table_write_entry),
    .table_busy           (table_busy),
    .table_read_entry     (table_read_entry),
    .soft_reset_ethernet  (soft_reset_ethernet),
    .soft_reset_rgmii     (soft_reset_rgmii),
    .time_count           (time_count),
    .time_epoch           (time_epoch),
    .frame_strobe         (frame_strobe),
    .frame_stamp          (frame_stamp),
    .frame_flags          (frame_flags),
    .frame_count          (frame_count),
    .vlan_enable          (vlan_enable),
    .vlan_pcp             (vlan_pcp),
    .vlan_vid             (vlan_vid),
    .vlan_tag_drop        (vlan_tag_drop),
    .vlan_vid_drop        (vlan_vid_drop)
  );

  // The merge and the downstream side do not count VLAN drops yet
  assign vlan_tag_drop = '0;
  assign vlan_vid_drop = 1'b0;

  // Merge, address table and downstream steering, all on sys_clk
  logic [3:0]      up_frame_ready, up_valid, up_last, up_in_reset, up_read;
  logic [3:0][7:0] up_data;
  logic [3:0]      down_frame_ready, down_read, down_last, down_in_reset;
  logic [3:0][7:0] down_data;
  logic [3:0]      ethernet_rst;
  logic [7:0]      tx_data;
  logic            tx_en, tx_er;
  logic            learn_valid, lookup_valid, result_valid, result_flood;
  logic [47:0]     learn_address, lookup_address;
  logic [1:0]      learn_camera;
  logic [3:0]      result_cameras;

  eth_transmit u_transmit (
    .clk            (sys_clk),
    .rst            (sys_rst),
    .up_frame_ready (up_frame_ready),
    .up_valid       (up_valid),
    .up_last        (up_last),
    .up_in_reset    (up_in_reset),
    .up_data        (up_data),
    .up_read        (up_read),
    .tx_data        (tx_data),
    .tx_en          (tx_en),
    .tx_er          (tx_er),
    .learn_valid    (learn_valid),
    .learn_address  (learn_address),
    .learn_camera   (learn_camera),
    .tx_frames      (mac_tx_frames),
    .tx_aborts      (mac_tx_aborts)
  );

  eth_address_table u_address_table (
    .clk              (sys_clk),
    .rst              (sys_rst),
    .learn_valid      (learn_valid),
    .learn_address    (learn_address),
    .learn_camera     (learn_camera),
    .lookup_valid     (lookup_valid),
    .lookup_address   (lookup_address),
    .result_valid     (result_valid),
    .result_cameras   (result_cameras),
    .result_flood     (result_flood),
    .static_address   (static_address),
    .static_valid     (static_valid),
    .host_index       (table_index),
    .host_read        (table_read),
    .host_write       (table_write),
    .host_write_entry (table_write_entry),
    .host_busy        (table_busy),
    .host_read_entry  (table_read_entry)
  );

  logic       received_ready, received_valid, received_last, received_in_reset, received_read;
  logic [7:0] received_data;

  eth_downstream u_downstream (
    .clk              (sys_clk),
    .rst              (sys_rst),
    .camera_rst       (ethernet_rst),
    .frame_ready      (received_ready),
    .valid            (received_valid),
    .last             (received_last),
    .in_reset         (received_in_reset),
    .data             (received_data),
    .read             (received_read),
    .lookup_valid     (lookup_valid),
    .lookup_address   (lookup_address),
    .result_valid     (result_valid),
    .result_cameras   (result_cameras),
    .result_flood     (result_flood),
    .down_frame_ready (down_frame_ready),
    .down_read        (down_read),
    .down_data        (down_data),
    .down_last        (down_last),
    .down_in_reset    (down_in_reset),
    .down_frames      (down_frames),
    .down_drops       (down_drops),
    .floods           (mac_floods)
  );

  // Cameras
  // nextpnr picks the edge clocks from the pins, so no placement is given
  localparam string ECLKSYNC_LOC [4] = '{"", "", "", ""};
  localparam string CLKDIV_LOC   [4] = '{"", "", "", ""};

  // Matrix marks from the lane captures, and the matrix and arrival offset of
  // each line from the decode paths, for the frame timestamps. Until those
  // units drive them they are tied to zero here, so no mark is taken and
  // every real frame is NO_MARK.
  logic [3:0]       lane_mark_toggle;
  logic [3:0][3:0]  lane_mark_number;
  logic [3:0][3:0]  lb_matrix;
  logic [3:0][12:0] lb_offset;

  assign {lane_mark_toggle, lane_mark_number, lb_matrix, lb_offset} = '0;

  for (genvar k = 0; k < 4; k++) begin : camera

    // Lane reset sequencing
    logic clock_divided;
    logic fifo_read_rst_request, fifo_read_rst_seen;
    logic lane_rst_async, eclk_stop, div_rst;

    lane_reset_sequencer u_sequencer (
      .sys_clk            (sys_clk),
      .sys_rst            (sys_rst),
      .clock_good         (clock_good[k]),
      .soft_reset         (soft_reset_lane[k]),
      .fifo_read_rst      (fifo_read_rst_request),
      .fifo_read_rst_seen (fifo_read_rst_seen),
      .lane_rst_async     (lane_rst_async),
      .eclk_stop          (eclk_stop),
      .div_rst            (div_rst)
    );

    // Lane capture
    logic         lane_clk, lane_rst;
    logic         beat_valid, beat_ready;
    logic [35:0]  beat_data;
    lane_status_t lane_status;
    logic         link_aligned;

    lane_capture #(
      .ECLKSYNC_LOC (ECLKSYNC_LOC[k]),
      .CLKDIV_LOC   (CLKDIV_LOC[k])
    ) u_lane (
      .clk_pin      (cam_clk_pin[k]),
      .data_pin     (cam_data_pin[k]),
      .eclk_stop    (eclk_stop),
      .div_rst      (div_rst),
      .rst_async    (lane_rst_async),
      .lane_clk     (lane_clk),
      .lane_rst     (lane_rst),
      .beat_valid   (beat_valid),
      .beat_data    (beat_data),
      .beat_ready   (beat_ready),
      .status       (lane_status),
      .link_aligned (link_aligned)
    );

    // Lane clock monitor
    clock_divider u_lane_divider (.clk (lane_clk), .divided (clock_divided));

    clock_monitor u_lane_monitor (
      .sys_clk      (sys_clk),
      .sys_rst      (sys_rst),
      .divided      (clock_divided),
      .clock_good   (clock_good[k]),
      .window_count (clock_count[k])
    );

    // Dec-side resets
    logic fifo_read_rst, cam_dec_rst, soft_dec_rst;

    reset_bridge u_fifo_read_rst (
      .clk (dec_clk), .local_rst (dec_rst), .foreign_rst (fifo_read_rst_request), .rst_out (fifo_read_rst)
    );
    reset_bridge u_soft_dec_rst (
      .clk (dec_clk), .local_rst (dec_rst), .foreign_rst (soft_reset_dec[k]), .rst_out (soft_dec_rst)
    );
    always_ff @(posedge dec_clk or posedge dec_rst)
      if (dec_rst) cam_dec_rst <= 1'b1;
      else         cam_dec_rst <= soft_dec_rst;

    sync_bit #(.RESET_VALUE (1'b1)) u_fifo_read_rst_seen (
      .clk (sys_clk), .rst (sys_rst), .in (fifo_read_rst), .out (fifo_read_rst_seen)
    );

    // Lane FIFO
    logic        fifo_ready, fifo_read;
    logic [35:0] fifo_data;

    async_fifo #(.WIDTH (36), .ADDR_BITS (9)) u_lane_fifo (
      .write_clk    (lane_clk),
      .write_rst    (lane_rst),
      .write_enable (beat_valid),
      .write_data   (beat_data),
      .write_full   (),
      .write_ready  (beat_ready),
      .read_clk     (dec_clk),
      .read_rst     (fifo_read_rst),
      .read_enable  (fifo_read),
      .read_data    (fifo_data),
      .read_empty   (),
      .read_ready   (fifo_ready)
    );

    // Decode path
    logic        lb_start, lb_write, lb_commit, lb_abort, lb_flagged, lb_ready;
    logic [9:0]  lb_address;
    logic [31:0] lb_data;
    logic [10:0] lb_line;
    logic [7:0]  lb_frame;
    dec_status_t dec_status;
    logic        payload_valid, payload_control, payload_start, payload_end, payload_abort;
    logic [31:0] payload_data;
    logic [2:0]  payload_count;
    logic [3:0]  payload_flag;
    logic [7:0]  payload_tag;
    logic [15:0] payload_length;
    logic [31:0] ethernet_up_frames;
    logic [15:0] ethernet_up_bad, ethernet_up_overflow, control_up_messages, control_up_dropped;

    dec_path u_dec (
      .dec_clk    (dec_clk),
      .dec_rst    (cam_dec_rst),
      .fifo_ready (fifo_ready),
      .fifo_read  (fifo_read),
      .fifo_data  (fifo_data),
      .lb_start   (lb_start),
      .lb_write   (lb_write),
      .lb_commit  (lb_commit),
      .lb_abort   (lb_abort),
      .lb_flagged (lb_flagged),
      .lb_address (lb_address),
      .lb_data    (lb_data),
      .lb_line    (lb_line),
      .lb_frame   (lb_frame),
      .lb_ready   (lb_ready),
      .payload_valid        (payload_valid),
      .payload_control      (payload_control),
      .payload_start        (payload_start),
      .payload_end          (payload_end),
      .payload_abort        (payload_abort),
      .payload_data         (payload_data),
      .payload_count        (payload_count),
      .payload_flag         (payload_flag),
      .payload_tag          (payload_tag),
      .payload_length       (payload_length),
      .ethernet_up_frames   (ethernet_up_frames),
      .ethernet_up_bad      (ethernet_up_bad),
      .ethernet_up_overflow (ethernet_up_overflow),
      .control_up_messages  (control_up_messages),
      .control_up_dropped   (control_up_dropped),
      .status     (dec_status)
    );

    // Link state in sys_clk
    logic aligned_sys, lane_locked_sys, dec_rst_sys, cam_sys_rst;

    sync_bit u_aligned_sync (.clk (sys_clk), .rst (sys_rst), .in (link_aligned), .out (aligned_sys));
    sync_bit u_locked_sync  (.clk (sys_clk), .rst (sys_rst), .in (lane_status.locked), .out (lane_locked_sys));
    sync_bit #(.RESET_VALUE (1'b1)) u_dec_rst_sync (
      .clk (sys_clk), .rst (sys_rst), .in (cam_dec_rst), .out (dec_rst_sys)
    );

    // Link up as the specification defines it, so the registers, the
    // interrupt and the port all see a dec reset as a link down
    assign link_up[k]    = aligned_sys && !lane_rst_async && !fifo_read_rst_request && !dec_rst_sys;
    assign locked_sys[k] = lane_locked_sys;

    // Asserts with sys_rst and follows the soft reset, from one flop
    always_ff @(posedge sys_clk or posedge sys_rst)
      if (sys_rst) cam_sys_rst <= 1'b1;
      else         cam_sys_rst <= soft_reset_sys[k];

    // Matrix marks on sys_clk, looked up by the port for line 0's matrix
    logic [3:0]  lookup_matrix;
    logic [63:0] lookup_time;
    logic [1:0]  lookup_epoch;

    stamp_marks u_marks (
      .sys_clk       (sys_clk),
      .sys_rst       (cam_sys_rst),
      .mark_toggle   (lane_mark_toggle[k]),
      .mark_number   (lane_mark_number[k]),
      .time_count    (time_count),
      .time_epoch    (time_epoch),
      .lookup_matrix (lookup_matrix),
      .lookup_time   (lookup_time),
      .lookup_epoch  (lookup_epoch)
    );

    // Video line buffer and port
    logic [15:0] vid_data_core;
    logic        vid_fv_core, vid_lv_core, vid_flag_core;
    logic        port_frame_strobe;
    logic [63:0] port_frame_stamp;
    logic [15:0] port_frame_flags, port_frame_count;

    video_port u_video (
      .dec_clk          (dec_clk),
      .dec_rst          (cam_dec_rst),
      .lb_start         (lb_start),
      .lb_write         (lb_write),
      .lb_commit        (lb_commit),
      .lb_abort         (lb_abort),
      .lb_flagged       (lb_flagged),
      .lb_address       (lb_address),
      .lb_data          (lb_data),
      .lb_line          (lb_line),
      .lb_frame         (lb_frame),
      .lb_matrix        (lb_matrix[k]),
      .lb_offset        (lb_offset[k]),
      .lb_ready         (lb_ready),
      .sys_clk          (sys_clk),
      .sys_rst          (cam_sys_rst),
      .link_up          (link_up[k]),
      .active_lines     (active_lines),
      .line_period      (line_period),
      .blank_lines      (blank_lines),
      .vid_data         (vid_data_core),
      .vid_fv           (vid_fv_core),
      .vid_lv           (vid_lv_core),
      .vid_flag         (vid_flag_core),
      .frame_status     (frame_status[k]),
      .substitute_lines (substitute_lines[k]),
      .blank_frames     (blank_frames[k]),
      .partial_frames   (partial_frames[k]),
      .dropped_lines    (dropped_lines[k]),
      .port_live        (port_live[k]),
      .time_count       (time_count),
      .time_epoch       (time_epoch),
      .lookup_matrix    (lookup_matrix),
      .lookup_time      (lookup_time),
      .lookup_epoch     (lookup_epoch),
      .frame_strobe     (port_frame_strobe),
      .frame_stamp      (port_frame_stamp),
      .frame_flags      (port_frame_flags),
      .frame_count      (port_frame_count)
    );

    // The register block takes the frame values a cycle late, from these
    // flops. In the cycle VFV rises the port gives them straight from
    // TIME_COUNT, and the register block's own latch would close a path from
    // the register block through the port and back within one cycle.
    always_ff @(posedge sys_clk or posedge sys_rst)
      if (sys_rst) begin
        frame_strobe[k] <= 1'b0;
        frame_stamp[k]  <= '0;
        frame_flags[k]  <= '0;
        frame_count[k]  <= '0;
      end else begin
        frame_strobe[k] <= port_frame_strobe;
        frame_stamp[k]  <= port_frame_stamp;
        frame_flags[k]  <= port_frame_flags;
        frame_count[k]  <= port_frame_count;
      end

    // VCLK leaves inverted, so the receiver's rising edge falls mid-bit
    ODDRX1F u_vclk (.SCLK (sys_clk), .RST (1'b0), .D0 (1'b0), .D1 (1'b1), .Q (vid_clk[k]));

    // Port outputs leave from I/O-cell registers, like VCLK, so the
    // clock-to-out skew between VCLK and data is the pad's own. An ODDRX1F
    // with both halves equal is the output register we can be sure of.
    logic [18:0] port_bits, port_pins;

    assign port_bits = {vid_flag_core, vid_lv_core, vid_fv_core, vid_data_core};
    assign {vid_flag[k], vid_lv[k], vid_fv[k], vid_data[k]} = port_pins;

    for (genvar bit_index = 0; bit_index < 19; bit_index++) begin : port_register
      ODDRX1F u_out (
        .SCLK (sys_clk), .RST (1'b0),
        .D0 (port_bits[bit_index]), .D1 (port_bits[bit_index]), .Q (port_pins[bit_index])
      );
    end

    // Status to sys_clk
    status_push #(.WIDTH ($bits(lane_status_t)), .INTERVAL (256), .STALE_CYCLES (8192)) u_lane_push (
      .source_clk    (lane_clk),
      .source_status (lane_status),
      .dest_clk      (sys_clk),
      .dest_rst      (sys_rst),
      .dest_status   (lane_status_sys[k]),
      .dest_stale    (lane_stale[k])
    );

    status_push #(.WIDTH ($bits(dec_status_t)), .INTERVAL (256), .STALE_CYCLES (8192)) u_dec_push (
      .source_clk    (dec_clk),
      .source_status (dec_status),
      .dest_clk      (sys_clk),
      .dest_rst      (sys_rst),
      .dest_status   (dec_status_sys[k]),
      .dest_stale    (dec_stale[k])
    );

    // Ethernet reset of this camera in sys: its upstream FIFO and its
    // downstream FIFO, also with the camera's sys side
    logic camera_ethernet_rst;

    always_ff @(posedge sys_clk or posedge sys_rst)
      if (sys_rst) camera_ethernet_rst <= 1'b1;
      else         camera_ethernet_rst <= soft_reset_ethernet[k] || soft_reset_sys[k];

    assign ethernet_rst[k] = camera_ethernet_rst;

    // Upstream Ethernet and control
    eth_upstream u_ethernet_up (
      .dec_clk         (dec_clk),
      .dec_rst         (cam_dec_rst),
      .payload_valid   (payload_valid),
      .payload_control (payload_control),
      .payload_start   (payload_start),
      .payload_end     (payload_end),
      .payload_abort   (payload_abort),
      .payload_data    (payload_data),
      .payload_count   (payload_count),
      .payload_flag    (payload_flag),
      .payload_tag     (payload_tag),
      .payload_length  (payload_length),
      .up_frames       (ethernet_up_frames),
      .up_bad          (ethernet_up_bad),
      .up_overflow     (ethernet_up_overflow),
      .sys_clk         (sys_clk),
      .sys_rst         (ethernet_rst[k]),
      .frame_ready     (up_frame_ready[k]),
      .read            (up_read[k]),
      .valid           (up_valid[k]),
      .data            (up_data[k]),
      .last            (up_last[k]),
      .in_reset        (up_in_reset[k])
    );

    control_upstream u_control_up (
      .dec_clk         (dec_clk),
      .dec_rst         (cam_dec_rst),
      .payload_valid   (payload_valid),
      .payload_control (payload_control),
      .payload_start   (payload_start),
      .payload_end     (payload_end),
      .payload_abort   (payload_abort),
      .payload_data    (payload_data),
      .payload_count   (payload_count),
      .payload_flag    (payload_flag),
      .payload_tag     (payload_tag),
      .payload_length  (payload_length),
      .up_messages     (control_up_messages),
      .up_dropped      (control_up_dropped),
      .sys_clk         (sys_clk),
      .sys_rst         (sys_rst),
      .message_valid   (rx_message_valid[k]),
      .message_kind    (rx_message_kind[k]),
      .message_length  (rx_message_length[k]),
      .read_index      (rx_read_index),
      .read_word       (rx_read_word[k]),
      .release_message (rx_release[k])
    );

    // Return pair
    logic ret_serial;

    return_framer u_return (
      .clk              (sys_clk),
      .rst              (sys_rst),
      .queue_rst        (cam_sys_rst),
      .queue_write      (queue_write[k]),
      .queue_word       (queue_word),
      .queue_free       (queue_free[k]),
      .down_frame_ready (down_frame_ready[k]),
      .down_last        (down_last[k]),
      .down_in_reset    (down_in_reset[k]),
      .down_data        (down_data[k]),
      .down_read        (down_read[k]),
      .serial           (ret_serial),
      .packets          (return_packets[k]),
      .aborts           (return_aborts[k])
    );

    ODDRX1F u_ret (.SCLK (sys_clk), .RST (1'b0), .D0 (ret_serial), .D1 (ret_serial), .Q (cam_ret[k]));

  end

  // RGMII receive clock monitor and reset. The receive domain is held in
  // reset while its clock is missing, like a lane domain, so a PHY that stops
  // RXC cannot leave half a frame in the receive FIFO.
  logic rgmii_divided, rgmii_rx_rst_request;

  clock_divider u_rgmii_divider (.clk (rgmii_rxc), .divided (rgmii_divided));

  clock_monitor #(.EXPECTED (128), .TOLERANCE (6)) u_rgmii_monitor (
    .sys_clk      (sys_clk),
    .sys_rst      (sys_rst),
    .divided      (rgmii_divided),
    .clock_good   (rgmii_clock_good),
    .window_count (rgmii_clock_count)
  );

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) rgmii_rx_rst_request <= 1'b1;
    else         rgmii_rx_rst_request <= soft_reset_rgmii || !rgmii_clock_good;

  reset_sync u_rgmii_rx_rst (.clk (rgmii_rxc), .rst_in (rgmii_rx_rst_request), .rst_out (rgmii_rx_rst));

  // RGMII receive cells: DELAYG compensates the global clock's insertion
  // delay, then IDDRX1F on the receive clock
  logic [4:0] rx_pin, rx_delayed, rx_rise, rx_fall;

  assign rx_pin = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : rx_cell
    DELAYG #(.DEL_MODE ("SCLK_CENTERED")) u_delay (.A (rx_pin[bit_index]), .Z (rx_delayed[bit_index]));
    IDDRX1F u_iddr (
      .D (rx_delayed[bit_index]), .SCLK (rgmii_rxc), .RST (1'b0),
      .Q0 (rx_rise[bit_index]), .Q1 (rx_fall[bit_index])
    );
  end

  // RGMII receive MAC and receive FIFO
  logic [31:0] rx_frames;
  logic [15:0] rx_fcs_errors, rx_length_errors, rx_overflows, rx_started;

  eth_receive u_receive (
    .rx_clk           (rgmii_rxc),
    .rx_rst           (rgmii_rx_rst),
    .rxd_rise         (rx_rise[3:0]),
    .rxd_fall         (rx_fall[3:0]),
    .rx_ctl_rise      (rx_rise[4]),
    .rx_ctl_fall      (rx_fall[4]),
    .rx_frames        (rx_frames),
    .rx_fcs_errors    (rx_fcs_errors),
    .rx_length_errors (rx_length_errors),
    .rx_overflows     (rx_overflows),
    .rx_started       (rx_started),
    .sys_clk          (sys_clk),
    .sys_rst          (sys_rst),
    .frame_ready      (received_ready),
    .read             (received_read),
    .valid            (received_valid),
    .data             (received_data),
    .last             (received_last),
    .in_reset         (received_in_reset)
  );

  // Receive counters to sys_clk in one snapshot
  logic [95:0] rx_counters_sys;

  status_push #(.WIDTH (96), .INTERVAL (256), .STALE_CYCLES (8192)) u_rgmii_push (
    .source_clk    (rgmii_rxc),
    .source_status ({rx_started, rx_overflows, rx_length_errors, rx_fcs_errors, rx_frames}),
    .dest_clk      (sys_clk),
    .dest_rst      (sys_rst),
    .dest_status   (rx_counters_sys),
    .dest_stale    ()
  );

  assign {rgmii_rx_frames_sys, mac_rx_overflows, mac_rx_length_errors, mac_rx_fcs_errors,
          mac_rx_frames} = rx_counters_sys;

  // RGMII transmit: one byte per sys_clk cycle, low nibble on the rising
  // edge. TXC leaves edge-aligned with the data, and the PHY's internal
  // transmit delay centres it.
  ODDRX1F u_txc (.SCLK (sys_clk), .RST (1'b0), .D0 (1'b1), .D1 (1'b0), .Q (rgmii_txc));
  ODDRX1F u_tx_ctl (.SCLK (sys_clk), .RST (1'b0), .D0 (tx_en), .D1 (tx_en ^ tx_er), .Q (rgmii_tx_ctl));
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : txd
    ODDRX1F u_txd (
      .SCLK (sys_clk), .RST (1'b0),
      .D0 (tx_data[bit_index]), .D1 (tx_data[bit_index + 4]), .Q (rgmii_txd[bit_index])
    );
  end

  // PHY management
  assign mdc     = mdc_out;
  assign mdio    = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in = mdio;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) phy_reset_n <= 1'b0;
    else         phy_reset_n <= !phy_reset;

endmodule
/* verilator lint_on PINCONNECTEMPTY */
