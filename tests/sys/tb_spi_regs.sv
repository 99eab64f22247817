// Register block through its SPI pins
`timescale 1ps / 1fs

module tb_spi_regs;

  import bridge_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // clocks
  logic sys_clk = 1'b0;
  logic sys_rst = 1'b1;
  logic lane_clk = 1'b0, dec_clk = 1'b0;
  bit   camera_clocks_run = 1'b1;

  always #4000.0 sys_clk = ~sys_clk;
  always begin
    if (camera_clocks_run) #3333.333 lane_clk = ~lane_clk;
    else                   #1000.0;
  end
  always begin
    if (camera_clocks_run) #5555.556 dec_clk = ~dec_clk;
    else                   #1000.0;
  end

  // DUT
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic spi_miso, irq_n;
  lane_status_t [3:0] lane_status;
  logic [3:0]         lane_stale;
  dec_status_t  [3:0] dec_status;
  logic [3:0]         dec_stale;
  logic [3:0]         clock_good = 4'b1111;
  logic [3:0][15:0]   clock_count;
  logic               rgmii_clock_good = 1'b1;
  logic [15:0]        rgmii_clock_count = 16'd128;
  logic [3:0]         link_up = '0, locked = '0, port_live = '0, frame_status = '0;
  logic [3:0][15:0]   substitute_lines, blank_frames, partial_frames;
  logic               pll_sys_locked = 1'b1, pll_dec_locked = 1'b1;
  logic [3:0]         soft_reset_lane, soft_reset_dec, soft_reset_sys;
  logic [10:0]        active_lines;
  logic [15:0]        line_period;
  logic [7:0]         blank_lines;
  logic [15:0]        rgmii_rx_frames = 16'd0;
  logic [3:0][15:0]   dropped_lines = '0;
  logic               mdio_in = 1'b0;
  logic               mdc_out, mdio_out, mdio_oe, phy_reset;

  // Ethernet, address table and mailbox ports held still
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

  // Timestamp and VLAN ports held still
  logic [63:0]        time_count;
  logic [1:0]         time_epoch;
  logic [3:0]         frame_strobe = '0;
  logic [3:0][63:0]   frame_stamp = '0;
  logic [3:0][15:0]   frame_flags = '0, frame_count = '0;
  logic [3:0]         vlan_enable;
  logic [3:0][2:0]    vlan_pcp;
  logic [3:0][11:0]   vlan_vid;
  logic [3:0]         vlan_tag_drop = '0;
  logic               vlan_vid_drop = 1'b0;

  spi_regs dut (.*);

  // Camera 1 status arrives through the real push primitive from its own
  // clocks, the others are driven straight in sys_clk.
  lane_status_t lane_source [4];
  dec_status_t  dec_source [4];

  lane_status_t lane_pushed;
  dec_status_t  dec_pushed;
  logic         lane_pushed_stale, dec_pushed_stale;

  status_push #(.WIDTH ($bits(lane_status_t))) u_lane_push (
    .source_clk (lane_clk), .source_status (lane_source[1]),
    .dest_clk (sys_clk), .dest_rst (sys_rst), .dest_status (lane_pushed),
    .dest_stale (lane_pushed_stale)
  );

  status_push #(.WIDTH ($bits(dec_status_t))) u_dec_push (
    .source_clk (dec_clk), .source_status (dec_source[1]),
    .dest_clk (sys_clk), .dest_rst (sys_rst), .dest_status (dec_pushed),
    .dest_stale (dec_pushed_stale)
  );

  always_comb begin
    for (int camera = 0; camera < 4; camera++) begin
      lane_status[camera] = camera == 1 ? lane_pushed : lane_source[camera];
      dec_status[camera]  = camera == 1 ? dec_pushed : dec_source[camera];
      lane_stale[camera]  = camera == 1 ? lane_pushed_stale : 1'b0;
      dec_stale[camera]   = camera == 1 ? dec_pushed_stale : 1'b0;
    end
  end

  // distinct values in every field
  function automatic lane_status_t lane_pattern(input int seed);
    lane_status_t value;
    value.aligned       = seed[0];
    value.locked        = seed[1];
    value.searching     = seed[2];
    value.header_errors = 16'(seed * 7 + 1);
    value.searches      = 16'(seed * 5 + 2);
    for (int pair = 0; pair < 4; pair++) begin
      value.delay_tap[pair] = 7'(seed + 17 * pair + 3);
      value.bit_slip[pair]  = 2'(seed + pair);
      value.deskew[pair]    = 3'(seed + 2 * pair + 1);
    end
    value.beats = 32'(seed) * 32'h0101_0101 + 32'h1234_5678;
    return value;
  endfunction

  function automatic dec_status_t dec_pattern(input int seed);
    dec_status_t value;
    value.codewords           = 32'hA000_0000 + 32'(seed * 11);
    value.corrected_codewords = 32'hB000_0000 + 32'(seed * 13);
    value.corrected_symbols   = 32'hC000_0000 + 32'(seed * 17);
    value.uncorrectable       = 32'hD000_0000 + 32'(seed * 19);
    value.abandoned_matrices  = 16'(seed * 3 + 1);
    value.breaks              = 16'(seed * 3 + 2);
    value.sync_losses         = 16'(seed * 3 + 3);
    value.pointer_mismatches  = 16'(seed * 3 + 4);
    value.lines_committed     = 32'hE000_0000 + 32'(seed * 23);
    value.lines_aborted       = 16'(seed * 3 + 5);
    value.line_overflows      = 16'(seed * 3 + 6);
    value.ethernet_frames     = 16'(seed * 3 + 7);
    value.control_messages    = 16'(seed * 3 + 8);
    return value;
  endfunction

  // Register layout of a camera block, as documented
  function automatic logic [31:0] expected_camera(input int camera, input int index,
                                                 input logic [15:0] lock_losses,
                                                 input logic [15:0] dropouts);
    lane_status_t lane = lane_status[camera];
    dec_status_t  dec  = dec_status[camera];
    case (index)
      0:  return {clock_count[camera], 7'b0, frame_status[camera], port_live[camera],
                  clock_good[camera], dec_stale[camera], lane_stale[camera], lane.searching,
                  lane.aligned, locked[camera], link_up[camera]};
      1:  return {lane.searches, lane.header_errors};
      2:  return {1'b0, lane.delay_tap[3], 1'b0, lane.delay_tap[2], 1'b0, lane.delay_tap[1],
                  1'b0, lane.delay_tap[0]};
      3:  return {1'b0, lane.deskew[3], 1'b0, lane.deskew[2], 1'b0, lane.deskew[1],
                  1'b0, lane.deskew[0], 8'b0, lane.bit_slip};
      4:  return lane.beats;
      5:  return dec.codewords;
      6:  return dec.corrected_codewords;
      7:  return dec.corrected_symbols;
      8:  return dec.uncorrectable;
      9:  return {dec.breaks, dec.abandoned_matrices};
      10: return {dec.pointer_mismatches, dec.sync_losses};
      11: return dec.lines_committed;
      12: return {dec.line_overflows, dec.lines_aborted};
      13: return {dec.control_messages, dec.ethernet_frames};
      14: return {dropouts, lock_losses};
      15: return {partial_frames[camera], substitute_lines[camera]};
      16: return {16'b0, blank_frames[camera]};
      default: return '0;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // SPI host, mode 0

  real sck_half = 50000.0;               // 10 MHz

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address,
                           input logic [31:0] write_words[$], input int read_count,
                           output logic [31:0] read_words[$], input int stop_after_bits = -1);
    logic [7:0] bits[$];
    int         bit_total = 0;
    logic [31:0] word = '0;
    bit         reading = command == 8'h03;

    read_words.delete();
    spi_cs_n = 1'b0;
    #(sck_half);

    // command, address, then data or dummy and data
    for (int index = 7; index >= 0; index--) bits.push_back({7'b0, command[index]});
    for (int index = 15; index >= 0; index--) bits.push_back({7'b0, address[index]});
    if (reading)
      for (int index = 0; index < 8 + 32 * read_count; index++) bits.push_back(8'b0);
    else
      foreach (write_words[word_index])
        for (int index = 31; index >= 0; index--) bits.push_back({7'b0, write_words[word_index][index]});

    foreach (bits[index]) begin
      if (stop_after_bits >= 0 && bit_total == stop_after_bits) break;
      spi_mosi = bits[index][0];
      #(sck_half);
      spi_sck = 1'b1;
      if (reading && index >= 32) begin
        word = {word[30:0], spi_miso};
        if ((index - 32) % 32 == 31) read_words.push_back(word);
      end
      #(sck_half);
      spi_sck = 1'b0;
      bit_total++;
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

  task automatic read_burst(input logic [15:0] address, input int count, output logic [31:0] words[$]);
    spi_frame(8'h03, address, '{}, count, words);
  endtask

  // MISO may change only within 3 sys_clk cycles after a falling SCK edge
  realtime last_fall = 0.0;
  realtime worst_launch = 0.0;

  always @(negedge spi_sck) last_fall = $realtime;
  realtime delay;

  always @(spi_miso) begin
    if (!spi_cs_n && !sys_rst && $realtime > 0.0) begin
      delay = $realtime - last_fall;
      if (delay > worst_launch) worst_launch = delay;
      if (spi_sck || delay > 24000.0) begin
        failed++;
        $display("FAIL %0t: MISO changed %0.1f ns after SCK fell, SCK %0b", $time, delay / 1000.0, spi_sck);
      end
    end
  end

  // -------------------------------------------------------------------------
  // tests

  logic [31:0] value;
  logic [31:0] words[$];
  logic [31:0] singles[17];

  task automatic check_camera_block(input int camera, input logic [15:0] lock_losses,
                                    input logic [15:0] dropouts, input string name);
    for (int index = 0; index < 17; index++) begin
      read_register(16'h1000 + 16'(camera) * 16'h100 + 16'(index * 4), value);
      check(value == expected_camera(camera, index, lock_losses, dropouts),
            $sformatf("%s: register 0x%03h read %08h expected %08h", name, index * 4, value,
                      expected_camera(camera, index, lock_losses, dropouts)));
    end
  endtask

  initial begin
    for (int camera = 0; camera < 4; camera++) begin
      lane_source[camera] = lane_pattern(10 * camera + 1);
      dec_source[camera]  = dec_pattern(10 * camera + 1);
      clock_count[camera]      = 16'(150 + camera);
      substitute_lines[camera] = 16'(100 + camera);
      blank_frames[camera]     = 16'(200 + camera);
      partial_frames[camera]   = 16'(300 + camera);
    end

    #100000.0;
    @(negedge sys_clk)  sys_rst  = 1'b0;

    // An access in the first cycle after reset
    read_register(16'h0000, value);
    check(value == 32'h4553_5258, $sformatf("ID %08h", value));
    read_register(16'h0004, value);
    check(value == 32'h0001_0002, $sformatf("version %08h", value));

    // geometry defaults and outputs
    read_register(16'h0020, value);
    check(value == 32'd1536 && active_lines == 11'd1536, "active lines default");
    read_register(16'h0024, value);
    check(value == 32'd2604 && line_period == 16'd2604, "line period default");
    read_register(16'h0028, value);
    check(value == 32'd64 && blank_lines == 8'd64, "blank lines default");

    // scratch and a burst write then burst read of the geometry
    write_register(16'h002C, 32'hA5C3_0F96);
    read_register(16'h002C, value);
    check(value == 32'hA5C3_0F96, $sformatf("scratch %08h", value));
    spi_frame(8'h02, 16'h0020, '{32'd6, 32'd2700, 32'd3}, 0, words);
    read_burst(16'h0020, 4, words);
    check(words.size() == 4 && words[0] == 6 && words[1] == 2700 && words[2] == 3 &&
          words[3] == 32'hA5C3_0F96, "geometry burst");
    check(active_lines == 11'd6 && line_period == 16'd2700 && blank_lines == 8'd3,
          "geometry outputs");

    // an unmapped address reads zero and ignores writes, and so does a bad command
    write_register(16'h0400, 32'hFFFF_FFFF);
    read_register(16'h0400, value);
    check(value == '0, "unmapped address");
    spi_frame(8'h55, 16'h002C, '{32'h0}, 0, words);
    read_register(16'h002C, value);
    check(value == 32'hA5C3_0F96, "unknown command changed a register");

    // a write cut short by CS_N does nothing
    spi_frame(8'h02, 16'h002C, '{32'h1111_2222}, 0, words, 8 + 16 + 20);
    read_register(16'h002C, value);
    check(value == 32'hA5C3_0F96, "write cut by CS_N took effect");

    // address table access, where only the values 1 and 2 are commands
    write_register(16'h0060, 32'd481);
    write_register(16'h0064, 32'h3788_21E1);
    write_register(16'h0068, 32'h8001_0AB4);
    table_reads  = 0;
    table_writes = 0;
    foreach (ignored_commands[index]) begin
      write_register(16'h006C, ignored_commands[index]);
      read_register(16'h006C, value);
      check(value == '0, $sformatf("TABLE_COMMAND %08h left busy %08h", ignored_commands[index], value));
    end
    check(table_reads == 0 && table_writes == 0,
          $sformatf("ignored table commands gave %0d reads and %0d writes", table_reads, table_writes));
    read_burst(16'h0060, 3, words);
    check(words.size() == 3 && words[0] == 32'd481 && words[1] == 32'h3788_21E1 && words[2] == 32'h8001_0AB4,
          "ignored table commands changed the index or entry registers");
    write_register(16'h006C, 32'd2);
    check(table_writes == 1 && table_reads == 0 && table_index == 10'd481 &&
          table_write_entry == {1'b1, 1'b0, 2'd1, 48'h0AB4_3788_21E1},
          $sformatf("table write: %0d writes, index %0d, entry %013h", table_writes, table_index,
                    table_write_entry));
    table_read_entry = {1'b1, 1'b1, 2'd2, 48'h1234_5678_9ABC};
    write_register(16'h006C, 32'd1);
    read_burst(16'h0064, 3, words);
    check(table_reads == 1 && table_writes == 1 && words.size() == 3 && words[0] == 32'h5678_9ABC &&
          words[1] == 32'h8012_1234 && words[2] == '0, "table read");

    // soft resets, held until cleared
    write_register(16'h0010, 32'hFFFF_FFFF);
    #100000.0;
    check(soft_reset_lane == 4'hF && soft_reset_dec == 4'hF && soft_reset_sys == 4'hF, "soft resets set");
    read_register(16'h0010, value);
    check(value == 32'h1F0F_0F0F, $sformatf("soft reset read %08h", value));
    write_register(16'h0010, 32'h0002_0400);
    #100000.0;
    check(soft_reset_lane == 4'h0 && soft_reset_dec == 4'h4 && soft_reset_sys == 4'h2, "soft resets per bit");
    write_register(16'h0010, 32'h0);

    // global status
    link_up = 4'b0101;
    port_live = 4'b0100;
    pll_dec_locked = 1'b0;
    #100000.0;
    read_register(16'h0008, value);
    check(value == 32'h0000_4505, $sformatf("global status %08h", value));
    pll_dec_locked = 1'b1;
    read_register(16'h000C, value);
    check(value == 32'd128, "RGMII clock count");

    // health block of camera 0, single reads against a burst read
    locked = 4'b0001;
    frame_status = 4'b0001;
    #100000.0;
    check_camera_block(0, 16'd0, 16'd0, "camera 0");
    read_burst(16'h1000, 17, words);
    check(words.size() == 17, "burst length");
    for (int index = 0; index < 17 && index < words.size(); index++)
      check(words[index] == expected_camera(0, index, 0, 0), $sformatf("burst register %0d", index));

    // lock losses and dropouts counted on sys_clk
    for (int count = 0; count < 3; count++) begin
      locked[2] = 1'b1;
      link_up[2] = 1'b1;
      #200000.0;
      locked[2] = 1'b0;
      #200000.0;
      link_up[2] = 1'b0;
      #200000.0;
    end
    check_camera_block(2, 16'd3, 16'd3, "camera 2 link events");

    // DR-08: camera 1 with its lane and dec clocks stopped
    #20000000.0;
    check_camera_block(1, 16'd0, 16'd0, "camera 1 running");
    check(!lane_stale[1] && !dec_stale[1], "camera 1 stale while running");
    camera_clocks_run = 1'b0;
    #200000.0;
    lane_source[1] = lane_pattern(77);   // never pushed
    dec_source[1]  = dec_pattern(77);
    #80000000.0;
    check(lane_stale[1] && dec_stale[1], "camera 1 not stale with its clocks stopped");
    read_register(16'h1100, value);
    check(value[4] && value[5], "camera 1 stale bits not set in its status");
    check_camera_block(1, 16'd0, 16'd0, "camera 1 stale");
    check(lane_status[1] == lane_pattern(11) && dec_status[1] == dec_pattern(11),
          "camera 1 does not hold its last pushed status");
    read_burst(16'h1100, 17, words);
    check(words.size() == 17 && words[4] == lane_pattern(11).beats, "camera 1 stale burst");
    read_register(16'h1200, value);
    check(!value[4] && !value[5], "camera 2 marked stale");
    camera_clocks_run = 1'b1;
    #20000000.0;
    check(!lane_stale[1] && !dec_stale[1], "camera 1 still stale after its clocks return");
    read_register(16'h1110, value);
    check(value == lane_pattern(77).beats, "camera 1 not updated after its clocks return");

    // interrupts: link up and down, frame status, uncorrectable codewords
    write_register(16'h001C, 32'hFFFF_FFFF);
    write_register(16'h0018, 32'h0000_F00F);
    read_register(16'h0014, value);
    check(value == '0 && irq_n, $sformatf("IRQ status not clear: %08h", value));
    link_up[3] = 1'b1;
    #100000.0;
    check(!irq_n, "IRQ_N not asserted on link up");
    link_up[3] = 1'b0;
    frame_status[3] = 1'b1;
    #100000.0;
    read_register(16'h0014, value);
    check(value == 32'h0000_7000, $sformatf("IRQ status %08h after link up, down, frame status", value));
    write_register(16'h001C, 32'h0000_3000);
    read_register(16'h0014, value);
    check(value == 32'h0000_4000 && !irq_n, $sformatf("IRQ status %08h after a partial clear", value));
    write_register(16'h001C, 32'h0000_4000);
    #20000.0;
    check(irq_n, "IRQ_N still asserted after clear");

    dec_source[0].uncorrectable = dec_source[0].uncorrectable + 1;
    #100000.0;
    check(!irq_n, "IRQ_N not asserted on an uncorrectable codeword");
    read_register(16'h0014, value);
    check(value == 32'h0000_0008, $sformatf("IRQ status %08h after uncorrectable", value));

    // masked source sets the status without IRQ_N
    write_register(16'h001C, 32'hFFFF_FFFF);
    link_up[1] = 1'b1;
    #100000.0;
    check(irq_n, "masked event asserted IRQ_N");
    read_register(16'h0014, value);
    check(value == 32'h0000_0010, $sformatf("masked event status %08h", value));

    // a clear in the same cycle as an event leaves the bit set
    link_up[3] = 1'b0;
    #100000.0;
    write_register(16'h001C, 32'hFFFF_FFFF);
    clear_race = 1'b1;
    write_register(16'h001C, 32'h0000_1000);
    check(!clear_race, "clear and event did not meet");
    read_register(16'h0014, value);
    check(value[12] && !irq_n, "an event lost against a clear in the same cycle");

    // sys reset in mid-frame, then a frame in the first cycle after it
    fork
      begin
        read_register(16'h0000, value);
      end
      begin
        #1500000.0;
        sys_rst = 1'b1;
        #50000.0;
        @(negedge sys_clk) sys_rst = 1'b0;
      end
    join
    check(soft_reset_sys == '0 && irq_n && active_lines == 11'd1536, "reset values after reset");
    read_register(16'h0000, value);
    check(value == 32'h4553_5258, "read after a reset in mid-frame");
    sys_rst = 1'b1;
    #50000.0;
    @(negedge sys_clk) sys_rst = 1'b0;
    read_register(16'h0004, value);
    check(value == 32'h0001_0002, "read starting in the first cycle after reset");

    // a frame whose CS_N fell before the reset ended is ignored to its end
    spi_cs_n = 1'b0;
    sys_rst = 1'b1;
    #50000.0;
    @(negedge sys_clk) sys_rst = 1'b0;
    spi_frame(8'h02, 16'h002C, '{32'h7777_7777}, 0, words);
    read_register(16'h002C, value);
    check(value == '0, $sformatf("frame begun in reset was not ignored: scratch %08h", value));

    // Camera 1 with its clocks stopped across a sys reset. Its last snapshots
    // were taken before the reset, and no push follows it, so its lane and
    // dec values read zero and stale until the clocks return.
    do begin
      camera_clocks_run = 1'b1;
      wait (u_lane_push.toggle && u_dec_push.toggle);
      camera_clocks_run = 1'b0;
      #20000.0;
    end while (!(u_lane_push.toggle && u_dec_push.toggle));
    #200000.0;
    sys_rst = 1'b1;
    #50000.0;
    @(negedge sys_clk) sys_rst = 1'b0;
    #1000000.0;
    read_register(16'h1100, value);
    check(value[4] && value[5], $sformatf("camera 1 status %08h after a sys reset with its clocks stopped", value));
    read_register(16'h1110, value);
    check(value == '0, $sformatf("camera 1 BEATS %08h after a sys reset with its clocks stopped", value));
    check(lane_status[1] == '0 && dec_status[1] == '0 && lane_stale[1] && dec_stale[1],
          "camera 1 shows status from before the sys reset");
    camera_clocks_run = 1'b1;
    #20000000.0;
    check(!lane_stale[1] && !dec_stale[1] && lane_status[1] == lane_source[1] && dec_status[1] == dec_source[1],
          "camera 1 not updated after a sys reset once its clocks return");

    // slower SCK at another phase
    sck_half = 61300.0;
    read_register(16'h1010, value);
    check(value == lane_status[0].beats, "read at 8.2 MHz");

    check(worst_launch > 0.0, "MISO never changed");
    $display("worst MISO launch after SCK fall: %0.1f ns", worst_launch / 1000.0);
    $display("spi_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "spi_regs test failed");
    $finish;
  end

  // Table requests seen by the address table
  int table_reads = 0, table_writes = 0;
  logic [31:0] ignored_commands[] = '{32'd0, 32'd3, 32'd5, 32'd6, 32'h0000_0101, 32'h0000_0102,
                                      32'h8000_0001, 32'h4000_0002, 32'hFFFF_FFFE};

  always @(posedge sys_clk) begin
    if (table_read)  table_reads++;
    if (table_write) table_writes++;
  end

  // Raise link up on camera 3 so that its event lands with the clear strobe
  bit clear_race = 1'b0;

  always @(negedge sys_clk)
    if (clear_race && dut.u_slave.sck_rise && dut.u_slave.field == 3'd3 &&
        dut.u_slave.bit_count == 5'd31) begin
      link_up[3] = 1'b1;
      @(negedge sys_clk);
      check(dut.write_strobe && dut.g_camera[3].u_camera.events[0],
            "clear strobe and event not in the same cycle");
      clear_race = 1'b0;
    end

  initial begin
    #2000000000.0;
    $fatal(1, "spi_regs test timed out");
  end

endmodule
