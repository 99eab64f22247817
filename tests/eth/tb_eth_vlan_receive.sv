// RGMII receive and downstream steering with per-camera VLAN tags
`timescale 1ps / 1fs

module tb_eth_vlan_receive;

  `include "checks.svh"
  `include "ethernet.svh"
  `include "vlan.svh"

  localparam string NAME = "eth_vlan_receive";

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

  eth_receive u_receive (
    .rx_clk, .rx_rst, .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .rx_frames, .rx_fcs_errors, .rx_length_errors, .rx_overflows, .rx_started,
    .sys_clk, .sys_rst, .frame_ready, .read, .valid, .data, .last, .in_reset
  );

  // downstream with VLAN settings, and the table
  logic [3:0]       camera_rst = '0;
  logic             lookup_valid, result_valid, result_flood;
  logic [47:0]      lookup_address;
  logic [3:0]       result_cameras;
  logic [3:0]       down_frame_ready, down_read = '0, down_last, down_in_reset;
  logic [3:0][7:0]  down_data;
  logic [3:0][31:0] down_frames;
  logic [3:0][15:0] down_drops;
  logic [15:0]      floods;
  logic [3:0]       vlan_enable = '0;
  logic [3:0][11:0] vlan_vid = '0;
  logic             vlan_vid_drop;

  eth_downstream u_downstream (
    .clk (sys_clk), .rst (sys_rst), .camera_rst, .frame_ready, .valid, .last, .in_reset, .data,
    .read, .lookup_valid, .lookup_address, .result_valid, .result_cameras, .result_flood,
    .down_frame_ready, .down_read, .down_data, .down_last, .down_in_reset, .down_frames,
    .down_drops, .floods, .vlan_enable, .vlan_vid, .vlan_vid_drop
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
  // Camera readers, one byte a cycle. Every copy must be exactly the bytes
  // expected for its frame, in order.

  typedef struct {
    int           id;
    byte unsigned bytes[$];
  } copy_t;

  copy_t        expected[4][$];
  byte unsigned collecting[4][$];
  bit           pending[4];
  int           delivered[4] = '{0, 0, 0, 0}, wrong_copies = 0;
  byte unsigned first_copy[int][$];

  always @(negedge sys_clk) begin
    for (int camera = 0; camera < 4; camera++) begin
      if (sys_rst || down_in_reset[camera]) begin
        collecting[camera].delete();
        pending[camera]   = 1'b0;
        down_read[camera] = 1'b0;
        continue;
      end
      if (pending[camera]) begin
        collecting[camera].push_back(down_data[camera]);
        if (down_last[camera]) finish_copy(camera);
      end
      down_read[camera] = down_frame_ready[camera];
      pending[camera]   = down_read[camera];
    end
  end

  function automatic void finish_copy(input int camera);
    int    id = tagged_id(collecting[camera]);
    copy_t want;
    bit    right;

    if (expected[camera].size() == 0) begin
      want.id = -1;
      want.bytes.delete();
    end else begin
      want = expected[camera].pop_front();
    end
    if (fault("pad") && want.bytes.size() == 64) want.bytes[58] = 8'h01;
    right = id == want.id && collecting[camera] == want.bytes;
    check(right, $sformatf("%s: camera %0d got frame %0d, %s, expected frame %0d, %s", NAME, camera, id,
                           describe(collecting[camera]), want.id, describe(want.bytes)));
    if (right) delivered[camera]++;
    else wrong_copies++;
    // every camera that a frame reaches gets the same bytes
    if (first_copy.exists(id))
      check((first_copy[id] == collecting[camera]) != fault("same"),
            $sformatf("%s: camera %0d got other bytes of frame %0d than the camera before it", NAME, camera, id));
    else first_copy[id] = collecting[camera];
    collecting[camera].delete();
  endfunction

  // -------------------------------------------------------------------------
  // The rules of the interface document: the set of cameras a VID selects,
  // the address rules inside it, and the bytes a camera receives

  int next_id = 1;
  int vid_drops_expected = 0, floods_expected = 0;
  int vid_drop_pulses = 0;

  always @(negedge sys_clk) if (!sys_rst && vlan_vid_drop) vid_drop_pulses++;

  function automatic bit [3:0] vid_set(input byte unsigned bytes[$]);
    bit [3:0] cameras = '0;
    int       vid = has_tag(bytes) ? vid_of(bytes) : 0;
    for (int camera = 0; camera < 4; camera++)
      if (vid == 0) cameras[camera] = !vlan_enable[camera];
      else if (vid != 4095) cameras[camera] = vlan_enable[camera] && vlan_vid[camera] == 12'(vid);
    if (fault("select") && vid > 0 && vid < 4095) cameras = cameras ^ 4'b1000;
    return cameras;
  endfunction

  // Static addresses, then learned ones, as the table is loaded by the test
  logic [47:0] learned[$];
  int          learned_camera[$];

  function automatic int owner(input logic [47:0] address);
    for (int camera = 0; camera < 4; camera++)
      if (static_valid[camera] && static_address[camera] == address) return camera;
    foreach (learned[index]) if (learned[index] == address) return learned_camera[index];
    return -1;
  endfunction

  function automatic void delivered_bytes(input byte unsigned bytes[$], output byte unsigned result[$]);
    result = bytes;
    if (has_tag(result)) repeat (4) result.delete(12);
    repeat (4) void'(result.pop_back());
    while (result.size() < 60) result.push_back(8'h00);
    result.push_back(8'h00);
    result.push_back(8'h00);
    result.push_back(8'h00);
    result.push_back(8'h00);
    fresh_fcs(result);
  endfunction

  task automatic send(input byte unsigned bytes[$], input int gap = 12);
    byte unsigned line_bytes[$] = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (bytes[index]) line_bytes.push_back(bytes[index]);
    foreach (line_bytes[index]) begin
      @(negedge rx_clk);
      rxd_rise    = line_bytes[index][3:0];
      rxd_fall    = line_bytes[index][7:4];
      rx_ctl_rise = 1'b1;
      rx_ctl_fall = 1'b1;
    end
    repeat (gap) begin
      @(negedge rx_clk);
      rxd_rise    = '0;
      rxd_fall    = '0;
      rx_ctl_rise = 1'b0;
      rx_ctl_fall = 1'b0;
    end
  endtask

  // Sends a frame and records where its copies are due, from the settings at
  // the time of the call. accepted = 0 marks a frame the MAC must drop.
  task automatic send_frame(input logic [47:0] destination, input int length, input int tag = -1,
                            input bit accepted = 1'b1, input bit [3:0] override = '0,
                            input bit use_override = 1'b0);
    Frame         frame = make_vlan_frame(destination, 48'h02_0000_0000AA, length, next_id++, tag);
    byte unsigned bytes[$];
    bit [3:0]     cameras;
    int           found;

    if (accepted) begin
      cameras = vid_set(frame.data);
      if (cameras == '0) vid_drops_expected++;
      else if (!destination[40]) begin
        found = owner(destination);
        if (found >= 0 && cameras[found]) cameras = 4'b0001 << found;
        else floods_expected++;
      end
      if (use_override) cameras = override;
      delivered_bytes(frame.data, bytes);
      for (int camera = 0; camera < 4; camera++)
        if (cameras[camera]) expected[camera].push_back('{frame.id, bytes});
    end
    send(frame.data);
  endtask

  task automatic settle(input int count = 3000);
    repeat (count) @(negedge sys_clk);
  endtask

  function automatic int missing();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  task automatic set_vlan(input int camera, input bit enable, input int vid);
    vlan_enable[camera] = enable;
    vlan_vid[camera]    = 12'(vid);
  endtask

  task automatic learn(input logic [47:0] address, input int camera);
    @(negedge sys_clk);
    learn_valid   = 1'b1;
    learn_address = address;
    learn_camera  = 2'(camera);
    @(negedge sys_clk);
    learn_valid = 1'b0;
    learned.push_back(address);
    learned_camera.push_back(camera);
    settle(20);
  endtask

  int copied_bytes = 0;

  always @(negedge sys_clk)
    if (valid) copied_bytes = last ? 0 : copied_bytes + 1;

  localparam logic [47:0] BROADCAST = 48'hFF_FFFF_FFFF_FF;
  localparam logic [47:0] MULTICAST = 48'h01_005E_0000_07;
  localparam logic [47:0] STATIC_0  = 48'h02_0000_0000_C0;
  localparam logic [47:0] STATIC_2  = 48'h02_0000_0000_C2;
  localparam logic [47:0] STATIC_3  = 48'h02_0000_0000_C3;
  localparam logic [47:0] LEARNED_1 = 48'h02_0000_0000_B1;
  localparam logic [47:0] UNKNOWN   = 48'h02_0000_0000_EE;

  int length_errors_before, frames_before, floods_before, expected_before, vid_drops_before;

  initial begin
    repeat (5) @(negedge sys_clk);
    sys_rst = 1'b0;
    @(negedge rx_clk);
    rx_rst = 1'b0;

    static_address[0] = STATIC_0;
    static_address[2] = STATIC_2;
    static_address[3] = STATIC_3;
    static_valid      = 4'b1101;
    learn(LEARNED_1, 1);

    // the example of the interface document: camera 0 on VID 100, camera 1
    // on VID 200, cameras 2 and 3 off
    set_vlan(0, 1'b1, 100);
    set_vlan(1, 1'b1, 200);
    settle(10);
    floods_before = floods;
    send_frame(BROADCAST, 64, tci(0, 100));
    send_frame(BROADCAST, 100, tci(3, 200));
    send_frame(BROADCAST, 100);
    send_frame(BROADCAST, 100, tci(0, 300));
    settle();
    check(missing() == 0, $sformatf("%s: the interface example: %0d copies missing", NAME, missing()));

    // receive lengths: tagged 64 to 1,522 and untagged 64 to 1,518
    length_errors_before = rx_length_errors;
    frames_before        = rx_frames;
    send_frame(BROADCAST, 1522, tci(1, 100));
    send_frame(BROADCAST, 1523, tci(1, 100), 1'b0);
    send_frame(BROADCAST, 1518);
    send_frame(BROADCAST, 1519, -1, 1'b0);
    send_frame(BROADCAST, 1520, -1, 1'b0);
    send_frame(BROADCAST, 63, tci(1, 100), 1'b0);
    send_frame(BROADCAST, 64, tci(1, 100));
    settle();
    check(rx_length_errors - length_errors_before == 16'(fault("length") ? 3 : 4) &&
          rx_frames - frames_before == 3,
          $sformatf("%s: lengths: %0d length errors and %0d frames, expected 4 and 3", NAME,
                    rx_length_errors - length_errors_before, rx_frames - frames_before));
    check(missing() == 0, $sformatf("%s: lengths: %0d copies missing", NAME, missing()));

    // tags removed and short frames padded to 64 bytes with a fresh FCS,
    // priority tags included (LR-02)
    for (int length = 64; length <= 69; length++) begin
      send_frame(BROADCAST, length, tci(5, 100));
      send_frame(BROADCAST, length, tci(5, 0));
    end
    send_frame(BROADCAST, 1522, tci(7, 0));
    send_frame(MULTICAST, 1522, tci(7, 200));
    send_frame(BROADCAST, 64);
    settle();
    check(missing() == 0, $sformatf("%s: tag removal and padding: %0d copies missing", NAME, missing()));

    // the address rules inside the set a VID selects: cameras 0 and 1 on VID
    // 100, camera 2 on VID 200, camera 3 off
    set_vlan(1, 1'b1, 100);
    set_vlan(2, 1'b1, 200);
    set_vlan(3, 1'b0, 0);
    settle(10);
    floods_before   = floods;
    expected_before = floods_expected;
    send_frame(STATIC_0, 80, tci(0, 100));
    send_frame(LEARNED_1, 81, tci(0, 100));
    send_frame(BROADCAST, 82, tci(0, 100));
    send_frame(MULTICAST, 83, tci(0, 100));
    send_frame(UNKNOWN, 84, tci(0, 100));
    send_frame(STATIC_2, 85, tci(0, 100));
    send_frame(STATIC_3, 86, tci(0, 100));
    send_frame(STATIC_2, 87, tci(0, 200));
    send_frame(UNKNOWN, 88, tci(0, 200));
    send_frame(BROADCAST, 89, tci(0, 200));
    send_frame(STATIC_3, 90);
    send_frame(STATIC_3, 91, tci(2, 0));
    send_frame(STATIC_0, 92);
    send_frame(LEARNED_1, 93, tci(2, 0));
    send_frame(BROADCAST, 94);
    send_frame(UNKNOWN, 95);
    settle();
    check(missing() == 0, $sformatf("%s: address rules in a VID: %0d copies missing", NAME, missing()));
    check(floods - floods_before == 16'(floods_expected - expected_before + int'(fault("flood"))),
          $sformatf("%s: address rules in a VID: floods up by %0d, expected %0d", NAME, floods - floods_before,
                    floods_expected - expected_before));

    // a VID that selects no camera, 4,095 and an unused one, is dropped and
    // counted, whatever the address
    vid_drops_before = vid_drop_pulses;
    send_frame(BROADCAST, 100, tci(0, 4095));
    send_frame(STATIC_0, 100, tci(0, 4095));
    send_frame(BROADCAST, 100, tci(0, 300));
    send_frame(UNKNOWN, 100, tci(0, 4094));
    send_frame(STATIC_2, 100, tci(0, 1));
    settle();
    check(vid_drop_pulses - vid_drops_before == 5 + int'(fault("vid")),
          $sformatf("%s: %0d vlan_vid_drop pulses for 5 frames that selected no camera", NAME,
                    vid_drop_pulses - vid_drops_before));
    check(missing() == 0, $sformatf("%s: unselected VIDs: %0d copies missing", NAME, missing()));

    // every camera off: untagged and priority-tagged frames to all four
    for (int camera = 0; camera < 4; camera++) set_vlan(camera, 1'b0, 100 + camera);
    settle(10);
    send_frame(BROADCAST, 300, tci(1, 0));
    send_frame(BROADCAST, 64);
    send_frame(BROADCAST, 64, tci(1, 100));
    settle();
    check(missing() == 0, $sformatf("%s: every camera off: %0d copies missing", NAME, missing()));

    // VLAN_TAG written while a frame is copied: the frame keeps the set it
    // took at its first byte, and the next frame takes the new one
    set_vlan(0, 1'b1, 100);
    set_vlan(1, 1'b1, 200);
    settle(10);
    fork
      send_frame(BROADCAST, 1500, tci(0, 100));
      begin
        while (copied_bytes < 200) @(negedge sys_clk);
        set_vlan(0, 1'b1, 500);
        set_vlan(1, 1'b1, 100);
      end
    join
    settle();
    send_frame(BROADCAST, 200, tci(0, 100));
    send_frame(BROADCAST, 200, tci(0, 500));
    settle();
    fork
      send_frame(BROADCAST, 1000, tci(0, 500));
      begin
        while (copied_bytes < 100) @(negedge sys_clk);
        set_vlan(0, 1'b0, 500);
        set_vlan(2, 1'b1, 500);
      end
    join
    send_frame(BROADCAST, 200, tci(0, 500));
    settle();
    check(missing() == 0, $sformatf("%s: VLAN_TAG written in mid-frame: %0d copies missing", NAME, missing()));

    // random frames, settings changed only between them
    for (int count = 0; count < 150; count++) begin
      int          length, vid, kind;
      logic [47:0] destination;
      if (count % 30 == 0) begin
        settle(3000);
        for (int camera = 0; camera < 4; camera++)
          set_vlan(camera, $urandom_range(0, 2) != 0, $urandom_range(0, 3) == 0 ? 7 : 10 + $urandom_range(0, 2));
        settle(10);
      end
      kind   = $urandom_range(0, 3);
      length = $urandom_range(64, 1518);
      vid    = $urandom_range(0, 13);
      destination = kind == 0 ? BROADCAST : kind == 1 ? STATIC_2 : kind == 2 ? LEARNED_1 : UNKNOWN;
      if (vid >= 10) send_frame(destination, length + 4, tci($urandom_range(0, 7), vid));
      else if (vid == 0) send_frame(destination, length + 4, tci($urandom_range(0, 7), 0));
      else send_frame(destination, length);
    end
    settle(6000);
    check(missing() == 0, $sformatf("%s: random frames: %0d copies missing", NAME, missing()));

    check(floods == 16'(floods_expected) && vid_drop_pulses == vid_drops_expected + int'(fault("vid")),
          $sformatf("%s: floods %0d and %0d vlan_vid_drop pulses, expected %0d and %0d", NAME, floods,
                    vid_drop_pulses, floods_expected, vid_drops_expected));
    check(wrong_copies == int'(fault("wrong")), $sformatf("%s: %0d wrong copies", NAME, wrong_copies));
    for (int camera = 0; camera < 4; camera++)
      check(down_frames[camera] == delivered[camera] + int'(fault("frames")),
            $sformatf("%s: camera %0d down_frames %0d, %0d copies delivered", NAME, camera, down_frames[camera],
                      delivered[camera]));
    $display("%s: copies delivered %0d %0d %0d %0d, %0d frames dropped for their VID", NAME, delivered[0],
             delivered[1], delivered[2], delivered[3], vid_drop_pulses);
    report(NAME);
  end

  initial begin
    #(100_000_000_000.0);
    time_out(NAME);
  end

endmodule
