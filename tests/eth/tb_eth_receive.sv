// RGMII receive, downstream steering and the address table together
`timescale 1ps / 1fs

module tb_eth_receive;

  `include "checks.svh"
  `include "ethernet.svh"

  localparam string NAME = "eth_receive";

  // The PHY clock runs 100 ppm fast and sys_clk 100 ppm slow
  logic rx_clk = 1'b0, sys_clk = 1'b0;
  logic rx_rst = 1'b1, sys_rst = 1'b1;
  always #3999.6 rx_clk = ~rx_clk;
  always #4000.4 sys_clk = ~sys_clk;

  // receive side
  logic [3:0]  rxd_rise = '0, rxd_fall = '0;
  logic        rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;
  logic [31:0] rx_frames;
  logic [15:0] rx_fcs_errors, rx_length_errors, rx_overflows, rx_started;
  logic        frame_ready, read, valid, last, in_reset;
  logic [7:0]  data;

  // The downstream side's reads pass a hold, so the test can stop the drain
  logic        downstream_read, read_hold = 1'b0;

  assign read = downstream_read && !read_hold;

  eth_receive u_receive (
    .rx_clk, .rx_rst, .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .rx_frames, .rx_fcs_errors, .rx_length_errors, .rx_overflows, .rx_started,
    .sys_clk, .sys_rst, .frame_ready, .read, .valid, .data, .last, .in_reset
  );

  // downstream and table
  logic [3:0]       camera_rst = '0;
  logic             lookup_valid, result_valid, result_flood;
  logic [47:0]      lookup_address;
  logic [3:0]       result_cameras;
  logic [3:0]       down_frame_ready, down_read = '0, down_last, down_in_reset;
  logic [3:0][7:0]  down_data;
  logic [3:0][31:0] down_frames;
  logic [3:0][15:0] down_drops;
  logic [15:0]      floods;

  eth_downstream u_downstream (
    .clk (sys_clk), .rst (sys_rst), .camera_rst, .frame_ready, .valid, .last, .in_reset, .data,
    .read (downstream_read), .lookup_valid, .lookup_address, .result_valid, .result_cameras, .result_flood,
    .vlan_enable (4'b0000), .vlan_vid ('0), .down_frame_ready, .down_read, .down_data, .down_last,
    .down_in_reset, .down_frames, .down_drops, .floods, .vlan_vid_drop ()
  );

  logic             learn_valid = 1'b0;
  logic [47:0]      learn_address = '0;
  logic [1:0]       learn_camera = '0;
  logic [3:0][47:0] static_address = '0;
  logic [3:0]       static_valid = '0;
  logic             host_busy;
  logic [51:0]      host_read_entry;

  eth_address_table #(.AGE_CYCLES (64'd1_000_000_000)) u_table (
    .clk (sys_clk), .rst (sys_rst), .learn_valid, .learn_address, .learn_camera,
    .lookup_valid, .lookup_address, .result_valid, .result_cameras, .result_flood,
    .static_address, .static_valid, .host_index (10'd0), .host_read (1'b0), .host_write (1'b0),
    .host_write_entry (52'd0), .host_busy, .host_read_entry
  );

  // -------------------------------------------------------------------------
  // Camera readers: one byte a cycle while down_frame_ready, data the cycle
  // after down_read

  Frame sent_by_id[int];
  int   expected[4][$];
  bit   reader_run[4] = '{1, 1, 1, 1};
  bit   pending[4];
  bit   skips_allowed[4];
  byte unsigned collecting[4][$];
  int   delivered[4] = '{0, 0, 0, 0}, wrong_frames = 0, voided = 0;

  always @(negedge sys_clk) begin
    for (int camera = 0; camera < 4; camera++) begin
      if (sys_rst || down_in_reset[camera]) begin
        if (collecting[camera].size() != 0) voided++;
        collecting[camera].delete();
        pending[camera]   = 1'b0;
        down_read[camera] = 1'b0;
        continue;
      end
      if (pending[camera]) begin
        collecting[camera].push_back(down_data[camera]);
        if (down_last[camera]) finish_copy(camera);
      end
      down_read[camera] = reader_run[camera] && down_frame_ready[camera];
      pending[camera]   = down_read[camera];
    end
  end

  function automatic void finish_copy(input int camera);
    int   id = id_of(collecting[camera]);
    bit   matched = 1'b0;

    while (expected[camera].size() != 0) begin
      if (expected[camera][0] == id) begin
        matched = 1'b1;
        void'(expected[camera].pop_front());
        break;
      end
      if (!skips_allowed[camera]) break;
      void'(expected[camera].pop_front());
    end
    if (matched && sent_by_id.exists(id)) begin
      Frame frame = sent_by_id[id];
      matched = frame.data.size() == collecting[camera].size();
      foreach (frame.data[index])
        if (matched && frame.data[index] != collecting[camera][index]) matched = 1'b0;
    end
    if (matched) delivered[camera]++;
    else begin
      wrong_frames++;
      check(1'b0, $sformatf("%s: camera %0d got frame %0d (%0d bytes), expected %0d", NAME, camera, id,
                            collecting[camera].size(),
                            expected[camera].size() ? expected[camera][0] : -1));
    end
    collecting[camera].delete();
  endfunction

  // -------------------------------------------------------------------------
  // RGMII receive driver, one byte per rx_clk cycle

  int next_id = 1;

  // bytes of the current frame taken from the receive FIFO
  int copied_bytes = 0;

  always @(negedge sys_clk)
    if (valid) copied_bytes = last ? 0 : copied_bytes + 1;
    else if (in_reset) copied_bytes = 0;

  // Cycles from a frame's last byte to the next frame's first, when the next
  // one was already waiting
  int  since_last = -1, widest_gap = 0, gaps_seen = 0;
  bit  next_waiting = 1'b0;

  always @(negedge sys_clk) begin
    if (valid && last) begin
      since_last   = 0;
      next_waiting = 1'b0;
    end else if (valid && since_last >= 0) begin
      if (next_waiting) begin
        gaps_seen++;
        if (since_last > widest_gap) widest_gap = since_last;
      end
      since_last = -1;
    end else if (since_last >= 0) begin
      since_last++;
      if (since_last == 1 && frame_ready) next_waiting = 1'b1;
    end
    if (in_reset || read_hold) since_last = -1;
  end

  task automatic send(input byte unsigned bytes[$], input int error_at = -1, input int gap = 12);
    byte unsigned line_bytes[$] = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (bytes[index]) line_bytes.push_back(bytes[index]);
    foreach (line_bytes[index]) begin
      @(negedge rx_clk);
      rxd_rise    = line_bytes[index][3:0];
      rxd_fall    = line_bytes[index][7:4];
      rx_ctl_rise = 1'b1;
      rx_ctl_fall = !(error_at >= 0 && index == error_at + 8);
    end
    repeat (gap) begin
      @(negedge rx_clk);
      rxd_rise    = '0;
      rxd_fall    = '0;
      rx_ctl_rise = 1'b0;
      rx_ctl_fall = 1'b0;
    end
  endtask

  // Sends a frame and records where its copies are due
  task automatic send_frame(input logic [47:0] destination, input int length, input bit [3:0] cameras,
                            input bit good_fcs = 1'b1, input int error_at = -1);
    Frame frame = make_frame(destination, 48'h0200_0000_00AA, length, next_id++, good_fcs);
    sent_by_id[frame.id] = frame;
    for (int camera = 0; camera < 4; camera++)
      if (cameras[camera]) expected[camera].push_back(frame.id);
    send(frame.data, error_at);
  endtask

  task automatic settle(input int count = 3000);
    repeat (count) @(negedge sys_clk);
  endtask

  function automatic bit all_delivered();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() == 0;
  endfunction

  // Table index of an address, from the interface document
  function automatic logic [9:0] fold(input logic [47:0] address);
    return address[9:0] ^ address[19:10] ^ address[29:20] ^ address[39:30] ^ {2'b00, address[47:40]};
  endfunction

  localparam logic [47:0] BROADCAST = 48'hFF_FFFF_FFFF_FF;
  localparam logic [47:0] STATIC_2  = 48'h02_0000_0000_C2;
  localparam logic [47:0] LEARNED_1 = 48'h02_0000_0000_B1;
  localparam logic [47:0] UNKNOWN   = 48'h02_0000_0000_EE;

  initial begin
    int floods_before, batch_start;
    int drops_before[4];

    repeat (5) @(negedge sys_clk);
    check(!frame_ready && down_frame_ready == 0, $sformatf("%s: frame ready in reset", NAME));
    sys_rst = 1'b0;
    @(negedge rx_clk);
    rx_rst = 1'b0;

    // first access after reset: a frame from the first rx_clk cycle
    send_frame(BROADCAST, 64, 4'b1111);
    settle();
    check(all_delivered(), $sformatf("%s: frame sent in the first cycle after reset not delivered", NAME));

    // good, bad and out-of-range frames
    send_frame(BROADCAST, 65, 4'b1111);
    send_frame(BROADCAST, 100, 4'b0000, 1'b0);
    send_frame(BROADCAST, 1518, 4'b1111);
    send_frame(BROADCAST, 200, 4'b0000, 1'b1, 50);
    send_frame(BROADCAST, 63, 4'b0000);
    send_frame(BROADCAST, 60, 4'b0000);
    send_frame(BROADCAST, 1519, 4'b0000);
    send_frame(BROADCAST, 1600, 4'b0000);
    settle();
    check(all_delivered(), $sformatf("%s: good frames missing after the error mix", NAME));
    check(rx_started == 9 && rx_frames == 3 && rx_fcs_errors == 2 && rx_length_errors == 4,
          $sformatf("%s: counters started %0d frames %0d fcs %0d length %0d, expected 9 3 2 4", NAME,
                    rx_started, rx_frames, rx_fcs_errors, rx_length_errors));

    // steering by destination
    static_address[2] = STATIC_2;
    static_valid[2]   = 1'b1;
    @(negedge sys_clk);
    learn_valid   = 1'b1;
    learn_address = LEARNED_1;
    learn_camera  = 2'd1;
    @(negedge sys_clk);
    learn_valid = 1'b0;
    settle(20);
    floods_before = floods;
    send_frame(STATIC_2, 80, 4'b0100);
    send_frame(LEARNED_1, 81, 4'b0010);
    send_frame(UNKNOWN, 82, 4'b1111);
    send_frame(48'h01_005E_0000_01, 83, 4'b1111);
    settle();
    check(all_delivered(), $sformatf("%s: steered frames missing", NAME));
    check(floods == floods_before + 1, $sformatf("%s: floods %0d, expected %0d", NAME, floods, floods_before + 1));

    // two learned addresses in one table entry: the later learn stays, and a
    // frame to the other is flooded and counted
    begin
      logic [47:0] loser, winner;
      loser  = 48'h02_0000_5A5A_01;
      winner = loser ^ 48'h00_0000_0004_01;
      check(fold(loser) == fold(winner), $sformatf("%s: the colliding addresses do not share an index", NAME));
      @(negedge sys_clk);
      learn_valid   = 1'b1;
      learn_address = loser;
      learn_camera  = 2'd1;
      @(negedge sys_clk);
      learn_valid = 1'b0;
      @(negedge sys_clk);
      learn_valid   = 1'b1;
      learn_address = winner;
      learn_camera  = 2'd2;
      @(negedge sys_clk);
      learn_valid = 1'b0;
      settle(20);
      floods_before = floods;
      send_frame(loser, 90, 4'b1111);
      send_frame(winner, 91, 4'b0100);
      settle();
      check(all_delivered(), $sformatf("%s: frames to colliding addresses missing", NAME));
      check(floods == floods_before + 1,
            $sformatf("%s: floods %0d after a frame to an evicted address, expected %0d", NAME, floods,
                      floods_before + 1));
    end

    // a full downstream FIFO drops its own copy only
    reader_run[3] = 1'b0;
    drops_before = '{down_drops[0], down_drops[1], down_drops[2], down_drops[3]};
    for (int count = 0; count < 6; count++) send_frame(BROADCAST, 1000, count < 4 ? 4'b1111 : 4'b0111);
    send_frame(LEARNED_1, 500, 4'b0010);
    settle();
    check(down_drops[3] == drops_before[3] + 2 && down_drops[0] == drops_before[0] &&
          down_drops[1] == drops_before[1] && down_drops[2] == drops_before[2],
          $sformatf("%s: drops %0d %0d %0d %0d, expected camera 3 up by 2 only", NAME, down_drops[0],
                    down_drops[1], down_drops[2], down_drops[3]));
    reader_run[3] = 1'b1;
    settle(6000);
    check(all_delivered(), $sformatf("%s: copies missing after a full FIFO", NAME));

    // camera 1 reset alone while frames flow
    batch_start = next_id;
    fork
      for (int count = 0; count < 6; count++) send_frame(BROADCAST, 1000, 4'b1111);
      begin
        while (!(next_id >= batch_start + 3 && collecting[1].size() > 200)) @(negedge sys_clk);
        skips_allowed[1] = 1'b1;
        camera_rst[1] = 1'b1;
        repeat (20) @(negedge sys_clk);
        check(down_in_reset[1] && !down_frame_ready[1], $sformatf("%s: camera 1 FIFO active in its reset", NAME));
        camera_rst[1] = 1'b0;
      end
    join
    settle();
    send_frame(BROADCAST, 64, 4'b1111);
    settle();
    check(all_delivered() && voided >= 1,
          $sformatf("%s: after camera 1 reset: %0d %0d %0d %0d copies missing, %0d voided", NAME,
                    expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size(), voided));
    skips_allowed[1] = 1'b0;

    // rgmii_rx reset alone while one frame is copied and the next received,
    // then a frame from the first rx_clk cycle after it
    begin
      int   voided_before;
      Frame copied, cut;
      voided_before = voided;
      copied = make_frame(BROADCAST, 48'h0200_0000_00AA, 1518, next_id++, 1'b1);
      cut    = make_frame(BROADCAST, 48'h0200_0000_00AA, 1000, next_id++, 1'b1);
      sent_by_id[copied.id] = copied;
      sent_by_id[cut.id]    = cut;
      fork
        begin
          send(copied.data);
          send(cut.data);
        end
        begin
          while (copied_bytes < 200) @(negedge sys_clk);
          @(negedge rx_clk);
          rx_rst = 1'b1;
          repeat (5) @(negedge rx_clk);
          rx_rst = 1'b0;
        end
      join
      check(frame_ready == 1'b0 && down_frame_ready == 0,
            $sformatf("%s: a frame waits after an rgmii_rx reset in mid-frame", NAME));
      send_frame(BROADCAST, 64, 4'b1111);
      settle();
      check(all_delivered() && voided == voided_before,
            $sformatf("%s: after an rgmii_rx reset: %0d copies missing, %0d copies read in part", NAME,
                      expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size(),
                      voided - voided_before));
      check(rx_started == 1 && rx_frames == 1,
            $sformatf("%s: after an rgmii_rx reset: started %0d frames %0d, expected 1 1", NAME,
                      rx_started, rx_frames));
    end

    // back-to-back frames with the PHY clock 200 ppm ahead of sys_clk
    gaps_seen  = 0;
    widest_gap = 0;
    for (int count = 0; count < 300; count++) send_frame(BROADCAST, 64, 4'b1111);
    for (int count = 0; count < 30; count++) send_frame(BROADCAST, 1518, 4'b1111);
    for (int count = 0; count < 100; count++) send_frame(BROADCAST, count % 2 ? 64 : 1518, 4'b1111);
    settle(10000);
    check(all_delivered() && rx_overflows == 0,
          $sformatf("%s: back-to-back burst: %0d copies missing, %0d receive FIFO overflows", NAME,
                    expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size(),
                    rx_overflows));
    $display("%s: back-to-back burst: %0d frames taken with the next waiting, at most %0d idle cycles between",
             NAME, gaps_seen, widest_gap);
    check(gaps_seen > 20 && widest_gap <= 2,
          $sformatf("%s: the downstream side left %0d idle cycles between waiting frames (%0d seen), not 2 at most",
                    NAME, widest_gap, gaps_seen));

    // downstream side held: the receive FIFO fills, the frame that does not
    // fit is dropped whole, and the frames before and after it come out whole
    begin
      int overflows_before, frames_before, held_delivered[4];

      settle();
      overflows_before = rx_overflows;
      frames_before    = rx_frames;
      held_delivered   = delivered;
      read_hold = 1'b1;
      send_frame(BROADCAST, 1518, 4'b1111);
      send_frame(BROADCAST, 1518, 4'b1111);
      send_frame(BROADCAST, 1518, 4'b0000);
      send_frame(BROADCAST, 1000, 4'b1111);
      settle();
      check(rx_overflows == overflows_before + 1 && rx_frames == frames_before + 3,
            $sformatf("%s: downstream held: overflows up by %0d and frames by %0d, expected 1 and 3", NAME,
                      rx_overflows - overflows_before, rx_frames - frames_before));
      check(delivered == held_delivered && frame_ready,
            $sformatf("%s: a copy left the receive FIFO while the downstream side was held", NAME));
      read_hold = 1'b0;
      settle(8000);
      check(all_delivered(), $sformatf("%s: frames around the overflow missing", NAME));
      send_frame(BROADCAST, 1518, 4'b1111);
      send_frame(LEARNED_1, 64, 4'b0010);
      send_frame(BROADCAST, 700, 4'b1111);
      settle(8000);
      check(all_delivered() && rx_overflows == overflows_before + 1,
            $sformatf("%s: frames after the overflow: %0d copies missing, %0d overflows", NAME,
                      expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size(),
                      rx_overflows - overflows_before));
    end

    check(wrong_frames == 0, $sformatf("%s: %0d wrong frames delivered", NAME, wrong_frames));
    $display("%s: copies delivered %0d %0d %0d %0d, down_frames %0d %0d %0d %0d", NAME, delivered[0],
             delivered[1], delivered[2], delivered[3], down_frames[0], down_frames[1], down_frames[2],
             down_frames[3]);
    check(down_frames[0] == delivered[0] && down_frames[2] == delivered[2] && down_frames[3] == delivered[3],
          $sformatf("%s: down_frames differ from the copies delivered", NAME));
    report(NAME);
  end

  initial begin
    #(100_000_000_000.0);
    time_out(NAME);
  end

endmodule
