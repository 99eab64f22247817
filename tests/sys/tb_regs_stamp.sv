// Register block: time counter, frame timestamp registers, VLAN tags and counters, over SPI
`timescale 1ps / 1fs

module tb_regs_stamp;

  import bridge_pkg::*;

  `include "checks.svh"

  localparam string NAME = "regs_stamp";

  localparam logic [15:0] TIME_COUNT_LOW       = 16'h0030;
  localparam logic [15:0] TIME_COUNT_HIGH      = 16'h0054;
  localparam logic [15:0] MAC_VLAN_DROPS       = 16'h0058;
  localparam logic [15:0] FRAME_TIMESTAMP_LOW  = 16'h44;
  localparam logic [15:0] VLAN_TAG             = 16'h48;
  localparam logic [15:0] FRAME_TIMESTAMP_HIGH = 16'h4C;
  localparam logic [15:0] FRAME_INFO           = 16'h70;
  localparam logic [15:0] VLAN_EVENTS          = 16'h74;

  function automatic logic [15:0] camera_register(input int camera, input logic [15:0] offset);
    return 16'h1000 + 16'(camera) * 16'h100 + offset;
  endfunction

  logic sys_clk = 1'b0;
  logic sys_rst = 1'b1;

  always #4000.0 sys_clk = ~sys_clk;

  // Ports of release 1.0, held still
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic spi_miso, irq_n;
  lane_status_t [3:0] lane_status = '0;
  logic [3:0]         lane_stale = '0;
  dec_status_t  [3:0] dec_status = '0;
  logic [3:0]         dec_stale = '0;
  logic [3:0]         clock_good = 4'b1111;
  logic [3:0][15:0]   clock_count = '0;
  logic               rgmii_clock_good = 1'b1;
  logic [15:0]        rgmii_clock_count = 16'd128;
  logic [3:0]         link_up = '0, locked = '0, port_live = '0, frame_status = '0;
  logic [3:0][15:0]   substitute_lines = '0, blank_frames = '0, partial_frames = '0;
  logic [3:0][15:0]   dropped_lines = '0;
  logic               pll_sys_locked = 1'b1, pll_dec_locked = 1'b1;
  logic [3:0]         soft_reset_lane, soft_reset_dec, soft_reset_sys;
  logic [10:0]        active_lines;
  logic [15:0]        line_period;
  logic [7:0]         blank_lines;
  logic [15:0]        rgmii_rx_frames = '0;
  logic               mdio_in = 1'b0;
  logic               mdc_out, mdio_out, mdio_oe, phy_reset;
  logic [31:0]        mac_tx_frames = '0, mac_rx_frames = '0;
  logic [15:0]        mac_tx_aborts = '0, mac_rx_fcs_errors = '0, mac_rx_length_errors = '0;
  logic [15:0]        mac_rx_overflows = '0, mac_floods = '0;
  logic [3:0][31:0]   down_frames = '0, return_packets = '0;
  logic [3:0][15:0]   down_drops = '0, return_aborts = '0;
  logic [3:0]         queue_write;
  logic [32:0]        queue_word;
  logic [3:0][9:0]    queue_free = {4{10'd512}};
  logic [3:0]         rx_message_valid = '0;
  logic [3:0][7:0]    rx_message_kind = '0;
  logic [3:0][6:0]    rx_message_length = '0;
  logic [3:0]         rx_read_index;
  logic [3:0][31:0]   rx_read_word = '0;
  logic [3:0]         rx_release;
  logic [3:0][47:0]   static_address;
  logic [3:0]         static_valid;
  logic [9:0]         table_index;
  logic               table_read, table_write;
  logic [51:0]        table_write_entry;
  logic               table_busy = 1'b0;
  logic [51:0]        table_read_entry = '0;
  logic [3:0]         soft_reset_ethernet;
  logic               soft_reset_rgmii;

  // Ports of release 1.1
  logic [63:0]        time_count;
  logic [1:0]         time_epoch;
  logic [3:0]         vlan_enable;
  logic [3:0][2:0]    vlan_pcp;
  logic [3:0][11:0]   vlan_vid;
  logic [3:0]         vlan_tag_drop = '0;
  logic               vlan_vid_drop = 1'b0;
  logic [3:0]         frame_strobe = '0;
  logic [3:0][63:0]   frame_stamp = '0;
  logic [3:0][15:0]   frame_flags = '0;
  logic [3:0][15:0]   frame_count = '0;

  spi_regs dut (.*);

  // -------------------------------------------------------------------------
  // SPI host, mode 0 at 10 MHz

  real     sck_half = 50000.0;
  realtime last_bit_rise;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address,
                           input logic [31:0] write_words[$], input int read_count,
                           output logic [31:0] read_words[$]);
    logic [7:0]  bits[$];
    logic [31:0] word = '0;
    bit          reading = command == 8'h03;

    read_words.delete();
    spi_cs_n = 1'b0;
    #(sck_half);
    for (int index = 7; index >= 0; index--) bits.push_back({7'b0, command[index]});
    for (int index = 15; index >= 0; index--) bits.push_back({7'b0, address[index]});
    if (reading)
      for (int index = 0; index < 8 + 32 * read_count; index++) bits.push_back(8'b0);
    else
      foreach (write_words[word_index])
        for (int index = 31; index >= 0; index--) bits.push_back({7'b0, write_words[word_index][index]});
    foreach (bits[index]) begin
      spi_mosi = bits[index][0];
      #(sck_half);
      spi_sck = 1'b1;
      last_bit_rise = $realtime;
      if (reading && index >= 32) begin
        word = {word[30:0], spi_miso};
        if ((index - 32) % 32 == 31) read_words.push_back(word);
      end
      #(sck_half);
      spi_sck = 1'b0;
    end
    #(sck_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * sck_half);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] nothing[$];
    spi_frame(8'h02, address, '{value}, 0, nothing);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    spi_frame(8'h03, address, '{}, 1, words);
    value = words.size() == 1 ? words[0] : 32'hDEAD_DEAD;
  endtask

  // -------------------------------------------------------------------------
  // Time counter monitor: one count per cycle, and every other step is a load
  // that is logged with its cycle

  longint      sys_cycle = 0;
  logic [63:0] previous_count;
  logic [1:0]  previous_epoch;
  bit          counting = 1'b0;
  int          bad_steps = 0, epoch_jumps = 0;

  typedef struct {
    longint      cycle;
    realtime     moment;
    logic [63:0] value;
    logic [1:0]  epoch_before;
    logic [1:0]  epoch_after;
  } load_seen_t;

  load_seen_t loads[$];

  always @(negedge sys_clk) begin
    sys_cycle++;
    if (sys_rst) counting = 1'b0;
    else begin
      if (counting) begin
        if (time_count != previous_count + 64'd1) begin
          loads.push_back('{sys_cycle, $realtime, time_count, previous_epoch, time_epoch});
        end else if (time_epoch != previous_epoch) begin
          epoch_jumps++;
          if (epoch_jumps <= 5)
            $display("FAIL %0.1f ns: %s: epoch moved from %0d to %0d without a load", $realtime / 1000.0,
                     NAME, previous_epoch, time_epoch);
        end
      end
      counting       = 1'b1;
      previous_count = time_count;
      previous_epoch = time_epoch;
    end
  end

  // Reads TIME_COUNT whole, and the range of the count over the read of the
  // low half
  task automatic read_time(output logic [63:0] value, output logic [63:0] earliest,
                           output logic [63:0] latest);
    logic [31:0] low, high;
    earliest = time_count;
    read_register(TIME_COUNT_LOW, low);
    latest = time_count;
    read_register(TIME_COUNT_HIGH, high);
    value = {high, low};
    if (fault("range")) value = value + 64'h0000_0001_0000_0000;
  endtask

  task automatic load_time(input logic [63:0] value, input string what);
    int          loads_before;
    realtime     written;
    load_seen_t  seen;
    logic [63:0] want = value;

    if (fault("load")) want = want + 64'd1;
    write_register(TIME_COUNT_HIGH, value[63:32]);
    check(loads.size() == int'(fault("steps")),
          $sformatf("%s: %s: the write of TIME_COUNT_HIGH loaded the count", NAME, what));
    loads.delete();
    write_register(TIME_COUNT_LOW, value[31:0]);
    written = last_bit_rise;
    check(loads.size() == 1 + int'(fault("steps")),
          $sformatf("%s: %s: %0d loads seen, expected 1", NAME, what, loads.size()));
    if (loads.size() == 0) return;
    seen = loads.pop_front();
    check(seen.value == want && seen.epoch_after == seen.epoch_before + 2'd1,
          $sformatf("%s: %s: count took %016h with epoch %0d to %0d, expected %016h and one step",
                    NAME, what, seen.value, seen.epoch_before, seen.epoch_after, want));
    check(seen.moment > written && seen.moment - written < (fault("late") ? 0.0 : 40000.0),
          $sformatf("%s: %s: load %0.1f ns after the last bit of the write, not within 40 ns", NAME,
                    what, (seen.moment - written) / 1000.0));
    loads.delete();
  endtask

  // -------------------------------------------------------------------------
  // Frame strobes from the video ports, one cycle each, with the stamp, flags
  // and count held from the strobe. Frame n of camera k carries fields that
  // name it in every half.

  typedef struct {
    logic [63:0] stamp;
    logic [15:0] flags;
    logic [15:0] count;
  } frame_fields_t;

  function automatic frame_fields_t frame_fields(input int camera, input int frame);
    frame_fields_t fields;
    fields.stamp = {16'(frame), 16'h5A00 + 16'(camera), 16'(frame), 16'hC300 + 16'(camera)};
    fields.flags = {8'(frame), 8'h01};
    fields.count = 16'(frame);
    return fields;
  endfunction

  function automatic int frame_from_low(input logic [31:0] low);
    return int'(low[31:16]);
  endfunction

  task automatic strobe(input int camera, input int frame);
    frame_fields_t fields = frame_fields(camera, frame);
    @(negedge sys_clk);
    frame_stamp[camera]  = fields.stamp;
    frame_flags[camera]  = fields.flags;
    frame_count[camera]  = fields.count;
    frame_strobe[camera] = 1'b1;
    @(negedge sys_clk);
    frame_strobe[camera] = 1'b0;
  endtask

  // The three registers of one frame, in the order LOW, HIGH, INFO
  task automatic read_frame(input int camera, output logic [31:0] low, output logic [31:0] high,
                            output logic [31:0] info);
    read_register(camera_register(camera, FRAME_TIMESTAMP_LOW), low);
    read_register(camera_register(camera, FRAME_TIMESTAMP_HIGH), high);
    read_register(camera_register(camera, FRAME_INFO), info);
  endtask

  function automatic bit frame_matches(input int camera, input int frame, input logic [31:0] low,
                                       input logic [31:0] high, input logic [31:0] info);
    frame_fields_t fields = frame_fields(camera, frame);
    return low == fields.stamp[31:0] && high == fields.stamp[63:32] &&
           info == {fields.count, fields.flags};
  endfunction

  // -------------------------------------------------------------------------
  // Drop pulses, one cycle each

  task automatic pulse_drops(input logic [3:0] cameras, input bit vid, input int count,
                             input int spacing);
    for (int index = 0; index < count; index++) begin
      @(negedge sys_clk);
      vlan_tag_drop = cameras;
      vlan_vid_drop = vid;
      @(negedge sys_clk);
      vlan_tag_drop = '0;
      vlan_vid_drop = 1'b0;
      repeat (spacing) @(negedge sys_clk);
    end
  endtask

  task automatic check_drop_counts(input int tags[4], input int vids, input string what);
    logic [31:0] value;
    for (int camera = 0; camera < 4; camera++) begin
      int want = fault("counter") && camera == 2 ? tags[camera] + 1 : tags[camera];
      read_register(camera_register(camera, VLAN_EVENTS), value);
      check(value == 32'(16'(want)),
            $sformatf("%s: %s: camera %0d VLAN_EVENTS %08h, expected %08h", NAME, what, camera,
                      value, 32'(16'(want))));
    end
    read_register(MAC_VLAN_DROPS, value);
    check(value[15:0] == 16'(vids + int'(fault("counter"))),
          $sformatf("%s: %s: MAC_VLAN_DROPS %08h, expected %04h in 15:0", NAME, what, value, 16'(vids)));
  endtask

  // -------------------------------------------------------------------------
  // VLAN_TAG: a write stores PCP and VID, and the enable only for a VID of
  // 1 to 4,094

  task automatic check_vlan(input int camera, input logic [31:0] written, input string what);
    logic [31:0] value, want;
    bit          enable = written[31] && written[11:0] != 12'd0 && written[11:0] != 12'hFFF;
    want = {enable, 15'b0, written[15:13], 1'b0, written[11:0]};
    if (fault("vlan")) want[31] = written[31];
    read_register(camera_register(camera, VLAN_TAG), value);
    check((value & 32'h8000_EFFF) == want,
          $sformatf("%s: %s: camera %0d VLAN_TAG %08h after writing %08h, expected %08h in bits 31, 15:13 and 11:0",
                    NAME, what, camera, value, written, want));
    check(vlan_enable[camera] == want[31] && vlan_pcp[camera] == want[15:13] && vlan_vid[camera] == want[11:0],
          $sformatf("%s: %s: camera %0d outputs enable %0b PCP %0d VID %0d, expected %0b %0d %0d", NAME, what,
                    camera, vlan_enable[camera], vlan_pcp[camera], vlan_vid[camera], want[31], want[15:13],
                    want[11:0]));
  endtask

  // -------------------------------------------------------------------------

  logic [31:0] value, want, low, high, info;
  logic [63:0] whole, earliest, latest;
  logic [31:0] written [4];

  initial begin
    #100000.0;
    @(negedge sys_clk);
    sys_rst = 1'b0;
    #1;
    check((time_count <= 64'd1) != fault("start"),
          $sformatf("%s: TIME_COUNT %0d in the first cycle after reset", NAME, time_count));

    read_register(16'h0004, value);
    want = fault("version") ? 32'h0001_0001 : 32'h0001_0002;
    check(value == want, $sformatf("%s: VERSION %08h, expected %08h", NAME, value, want));

    // TIME_COUNT read whole: the high half is latched by the read of the low
    // half, also across a carry into bit 32
    read_time(whole, earliest, latest);
    check(whole >= earliest && whole <= latest,
          $sformatf("%s: TIME_COUNT read %016h outside %016h to %016h", NAME, whole, earliest, latest));
    load_time(64'h0000_0005_FFFF_FFFF - 64'd1200, "load below a carry");
    read_register(TIME_COUNT_LOW, low);
    while (time_count[63:32] == 32'd5) @(negedge sys_clk);
    read_register(TIME_COUNT_HIGH, high);
    check(low[31:20] == 12'hFFF && high == (fault("latch") ? 32'd6 : 32'd5),
          $sformatf("%s: TIME_COUNT low %08h then high %08h after the carry, expected high 5", NAME, low, high));
    read_time(whole, earliest, latest);
    check(whole >= earliest && whole <= latest && whole[63:32] == 32'd6,
          $sformatf("%s: TIME_COUNT read %016h outside %016h to %016h", NAME, whole, earliest, latest));

    // a write of the high half alone loads nothing and is not what it reads
    loads.delete();
    write_register(TIME_COUNT_HIGH, 32'h1234_5678);
    read_register(TIME_COUNT_HIGH, high);
    check(loads.size() == 0 && high == (fault("alone") ? 32'h1234_5678 : 32'd6),
          $sformatf("%s: TIME_COUNT_HIGH reads %08h after a write of it alone (%0d loads), expected the latched 6",
                    NAME, high, loads.size()));

    // five loads, the epoch stepping through its wrap
    for (int count = 0; count < 5; count++) begin
      load_time({32'h8000_0000 >> count, 32'hFFFF_FF00 - 32'(count * 1000)}, $sformatf("load %0d", count));
      read_time(whole, earliest, latest);
      check(whole >= earliest && whole <= latest,
            $sformatf("%s: after load %0d TIME_COUNT read %016h outside %016h to %016h", NAME, count, whole,
                      earliest, latest));
    end

    // VLAN_TAG on every camera, then VID 0 and 4,095 with the enable bit set
    for (int camera = 0; camera < 4; camera++) begin
      check_vlan(camera, 32'h0, "after reset");
      written[camera] = {1'b1, 15'h7FFF, 3'(camera + 3), 1'b1, 12'(100 * camera + 7)};
      write_register(camera_register(camera, VLAN_TAG), written[camera]);
    end
    for (int camera = 0; camera < 4; camera++) check_vlan(camera, written[camera], "enabled");
    write_register(camera_register(1, VLAN_TAG), 32'h8000_A000);
    check_vlan(1, 32'h8000_A000, "VID 0 with the enable bit");
    write_register(camera_register(2, VLAN_TAG), 32'h8000_6FFF);
    check_vlan(2, 32'h8000_6FFF, "VID 4,095 with the enable bit");
    write_register(camera_register(3, VLAN_TAG), 32'h0000_2FFE);
    check_vlan(3, 32'h0000_2FFE, "VID 4,094 without the enable bit");
    write_register(camera_register(3, VLAN_TAG), 32'h8000_2FFE);
    check_vlan(3, 32'h8000_2FFE, "VID 4,094");
    write_register(camera_register(1, VLAN_TAG), 32'h8000_0001);
    check_vlan(1, 32'h8000_0001, "VID 1");
    check_vlan(0, written[0], "camera 0 untouched");

    // drop counters: single, back to back, on all cameras at once, and
    // around the wrap of 16 bits
    check_drop_counts('{0, 0, 0, 0}, 0, "after reset");
    pulse_drops(4'b0001, 1'b0, 3, 5);
    pulse_drops(4'b0100, 1'b1, 4, 0);
    pulse_drops(4'b1111, 1'b1, 2, 1);
    check_drop_counts('{5, 2, 6, 2}, 6, "after single and back-to-back pulses");
    pulse_drops(4'b1000, 1'b1, 65536, 0);
    check_drop_counts('{5, 2, 6, 2}, 6, "after 65,536 pulses, a whole wrap");

    // frame registers: latched at the strobe, read whole from the low half
    for (int camera = 0; camera < 4; camera++) strobe(camera, 10 + camera);
    for (int camera = 0; camera < 4; camera++) begin
      int want;
      want = fault("frame") ? 11 + camera : 10 + camera;
      read_frame(camera, low, high, info);
      check(frame_matches(camera, want, low, high, info),
            $sformatf("%s: camera %0d frame registers %08h %08h %08h, expected frame %0d", NAME, camera,
                      low, high, info, want));
    end

    // a frame that starts between the reads of one frame's registers
    read_register(camera_register(2, FRAME_TIMESTAMP_LOW), low);
    strobe(2, 40);
    read_register(camera_register(2, FRAME_TIMESTAMP_HIGH), high);
    read_register(camera_register(2, FRAME_INFO), info);
    check(frame_matches(2, fault("frame") ? 40 : 12, low, high, info),
          $sformatf("%s: frame 40 between the reads: %08h %08h %08h, expected frame 12 in all three", NAME,
                    low, high, info));
    read_frame(2, low, high, info);
    check(frame_matches(2, fault("frame") ? 12 : 40, low, high, info),
          $sformatf("%s: next read %08h %08h %08h, expected frame 40", NAME, low, high, info));

    // a strobe in every cycle around the capture of the low half: all three
    // registers from the same frame, and both outcomes seen
    begin
      int frame, newer, older;
      frame = 100;
      newer = 0;
      older = 0;
      for (int delay = 260; delay < 400; delay += 2) begin
        strobe(1, frame);
        fork
          read_frame(1, low, high, info);
          begin
            repeat (delay) @(negedge sys_clk);
            strobe(1, frame + 1);
          end
        join
        if (frame_matches(1, frame + 1 + 2 * int'(fault("mix")), low, high, info)) newer++;
        else if (frame_matches(1, frame + 2 * int'(fault("mix")), low, high, info)) older++;
        else check(1'b0, $sformatf("%s: strobe %0d cycles into the read: %08h %08h %08h mix frames %0d and %0d",
                                   NAME, delay, low, high, info, frame, frame + 1));
        frame += 2;
      end
      check(newer > 0 && older > 0,
            $sformatf("%s: the strobe sweep took the new frame %0d times and the old %0d times, expected both",
                      NAME, newer, older));
    end

    // a sys reset clears the tags, the counters and the count, and the
    // epoch steps only with loads
    @(negedge sys_clk);
    sys_rst = 1'b1;
    repeat (10) @(negedge sys_clk);
    sys_rst = 1'b0;
    #1;
    check((time_count <= 64'd1) != fault("start"),
          $sformatf("%s: TIME_COUNT %0d in the first cycle after a reset", NAME, time_count));
    check((vlan_enable == '0) != fault("vlan"), $sformatf("%s: VLAN enables %04b after a reset", NAME, vlan_enable));
    for (int camera = 0; camera < 4; camera++) check_vlan(camera, 32'h0, "after a reset");
    check_drop_counts('{0, 0, 0, 0}, 0, "after a reset");
    load_time(64'h0123_4567_89AB_CDEF, "load after a reset");

    check(loads.size() == int'(fault("steps")),
          $sformatf("%s: %0d steps of TIME_COUNT other than loads", NAME, loads.size()));
    check(epoch_jumps == int'(fault("steps")), $sformatf("%s: the epoch moved %0d times without a load", NAME, epoch_jumps));
    report(NAME);
  end

  initial begin
    #(20_000_000_000.0);
    time_out(NAME);
  end

endmodule
