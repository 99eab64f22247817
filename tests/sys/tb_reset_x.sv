// Four-state check: no unknown control output after reset (Icarus)
`timescale 1ns / 1ps

module tb_reset_x;

  import bridge_pkg::*;

  logic sys_clk = 1'b0, dec_clk = 1'b0, lane_clk = 1'b0;
  logic sys_rst = 1'b1, dec_rst = 1'b1;

  always #4.0   sys_clk  = ~sys_clk;
  always #5.556 dec_clk  = ~dec_clk;
  always #3.333 lane_clk = ~lane_clk;

  // video port with an idle write port and the link down, and its mark
  // table with the lane's toggle still
  logic        lb_ready, vid_fv, vid_lv, vid_flag, frame_status, port_live;
  logic [15:0] vid_data, substitute_lines, blank_frames, partial_frames;
  logic [63:0] time_count, lookup_time, frame_stamp;
  logic [1:0]  time_epoch, lookup_epoch;
  logic [3:0]  lookup_matrix;
  logic        frame_strobe;
  logic [15:0] frame_flags, frame_count;

  video_port u_port (
    .dec_clk (dec_clk), .dec_rst (dec_rst),
    .lb_start (1'b0), .lb_write (1'b0), .lb_commit (1'b0), .lb_abort (1'b0), .lb_flagged (1'b0),
    .lb_address (10'd0), .lb_data (32'd0), .lb_line (11'd0), .lb_frame (8'd0),
    .lb_matrix (4'd0), .lb_offset (13'd0), .lb_ready (lb_ready),
    .sys_clk (sys_clk), .sys_rst (sys_rst), .link_up (1'b0),
    .active_lines (11'd4), .line_period (16'd2604), .blank_lines (8'd2),
    .vid_data (vid_data), .vid_fv (vid_fv), .vid_lv (vid_lv), .vid_flag (vid_flag),
    .frame_status (frame_status), .substitute_lines (substitute_lines),
    .blank_frames (blank_frames), .partial_frames (partial_frames), .port_live (port_live),
    .time_count (time_count), .time_epoch (time_epoch), .lookup_matrix (lookup_matrix),
    .lookup_time (lookup_time), .lookup_epoch (lookup_epoch), .frame_strobe (frame_strobe),
    .frame_stamp (frame_stamp), .frame_flags (frame_flags), .frame_count (frame_count)
  );

  stamp_marks u_marks (
    .sys_clk (sys_clk), .sys_rst (sys_rst), .mark_toggle (1'b0), .mark_number (4'd0),
    .time_count (time_count), .time_epoch (time_epoch), .lookup_matrix (lookup_matrix),
    .lookup_time (lookup_time), .lookup_epoch (lookup_epoch)
  );

  // register block with its pins idle
  logic        spi_miso, irq_n;
  logic [3:0]  soft_reset_lane, soft_reset_dec, soft_reset_sys;
  logic [10:0] active_lines;
  logic [15:0] line_period;
  logic [7:0]  blank_lines;
  logic        mdc_out, mdio_out, mdio_oe, phy_reset;
  logic [3:0]  queue_write, rx_read_index, rx_release, static_valid, soft_reset_ethernet;
  logic [32:0] queue_word;
  logic [3:0][47:0] static_address;
  logic [9:0]  table_index;
  logic        table_read, table_write, soft_reset_rgmii;
  logic [51:0] table_write_entry;
  logic [3:0]  vlan_enable;
  logic [3:0][2:0]  vlan_pcp;
  logic [3:0][11:0] vlan_vid;

  spi_regs u_regs (
    .sys_clk (sys_clk), .sys_rst (sys_rst),
    .spi_sck (1'b0), .spi_cs_n (1'b1), .spi_mosi (1'b0), .spi_miso (spi_miso), .irq_n (irq_n),
    .lane_status ('0), .lane_stale (4'hF), .dec_status ('0), .dec_stale (4'hF),
    .clock_good (4'h0), .clock_count ('0), .rgmii_clock_good (1'b0), .rgmii_clock_count (16'd0),
    .link_up (4'h0), .locked (4'h0), .port_live (4'h0), .frame_status (4'h0),
    .substitute_lines ('0), .blank_frames ('0), .partial_frames ('0), .dropped_lines ('0),
    .pll_sys_locked (1'b1), .pll_dec_locked (1'b1),
    .soft_reset_lane (soft_reset_lane), .soft_reset_dec (soft_reset_dec),
    .soft_reset_sys (soft_reset_sys), .active_lines (active_lines),
    .line_period (line_period), .blank_lines (blank_lines),
    .rgmii_rx_frames (16'd0), .mdio_in (1'b0), .mdc_out (mdc_out), .mdio_out (mdio_out),
    .mdio_oe (mdio_oe), .phy_reset (phy_reset),
    .mac_tx_frames ('0), .mac_tx_aborts ('0), .mac_rx_frames ('0), .mac_rx_fcs_errors ('0),
    .mac_rx_length_errors ('0), .mac_rx_overflows ('0), .mac_floods ('0),
    .down_frames ('0), .down_drops ('0), .return_packets ('0), .return_aborts ('0),
    .queue_write (queue_write), .queue_word (queue_word), .queue_free ({4{10'd512}}),
    .rx_message_valid (4'h0), .rx_message_kind ('0), .rx_message_length ('0),
    .rx_read_index (rx_read_index), .rx_read_word ('0), .rx_release (rx_release),
    .static_address (static_address), .static_valid (static_valid),
    .table_index (table_index), .table_read (table_read), .table_write (table_write),
    .table_write_entry (table_write_entry), .table_busy (1'b0), .table_read_entry ('0),
    .soft_reset_ethernet (soft_reset_ethernet), .soft_reset_rgmii (soft_reset_rgmii),
    .time_count (time_count), .time_epoch (time_epoch),
    .frame_strobe ({3'b0, frame_strobe}), .frame_stamp ({192'b0, frame_stamp}),
    .frame_flags ({48'b0, frame_flags}), .frame_count ({48'b0, frame_count}),
    .vlan_enable (vlan_enable), .vlan_pcp (vlan_pcp), .vlan_vid (vlan_vid),
    .vlan_tag_drop (4'h0), .vlan_vid_drop (1'b0)
  );

  // clock monitor on a running lane clock
  logic        divided, clock_good;
  logic [15:0] window_count;

  clock_divider u_divider (.clk (lane_clk), .divided (divided));
  clock_monitor u_monitor (
    .sys_clk (sys_clk), .sys_rst (sys_rst), .divided (divided),
    .clock_good (clock_good), .window_count (window_count)
  );

  int passed = 0, failed = 0;

  task check_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      failed++;
      $display("FAIL %0t: %s unknown (%h)", $time, name, value);
    end else passed++;
  endtask

  task check_all;
    check_known("lb_ready", lb_ready);
    check_known("vid_data", vid_data);
    check_known("vid_fv vid_lv vid_flag", {vid_fv, vid_lv, vid_flag});
    check_known("frame_status port_live", {frame_status, port_live});
    check_known("port counters", {substitute_lines, blank_frames, partial_frames});
    check_known("spi_miso irq_n", {spi_miso, irq_n});
    check_known("soft resets", {soft_reset_lane, soft_reset_dec, soft_reset_sys});
    check_known("geometry", {active_lines, line_period, blank_lines});
    check_known("phy management", {mdc_out, mdio_out, mdio_oe, phy_reset});
    check_known("control queues", {queue_write, queue_word, rx_read_index, rx_release});
    for (int camera = 0; camera < 4; camera++)
      check_known("static address", {static_valid[camera], static_address[camera]});
    check_known("address table access", {table_index, table_read, table_write});
    check_known("address table entry", {12'b0, table_write_entry});
    check_known("soft resets of the Ethernet side", {soft_reset_ethernet, soft_reset_rgmii});
    check_known("time count", {time_count});
    check_known("frame stamp", {frame_strobe, frame_stamp});
    check_known("frame flags and count", {frame_flags, frame_count});
    check_known("VLAN tags", {vlan_enable, vlan_pcp, vlan_vid});
    check_known("clock monitor", {clock_good, window_count});
  endtask

  initial begin
    #100;
    check_all();
    @(negedge dec_clk) dec_rst = 1'b0;
    @(negedge sys_clk) sys_rst = 1'b0;
    repeat (3) begin
      #20000;
      check_all();
    end
    $display("reset_x: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset_x test failed");
    $finish;
  end

endmodule
