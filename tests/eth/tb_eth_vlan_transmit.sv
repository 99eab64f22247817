// Merge and MAC transmitter with per-camera VLAN tags
`timescale 1ps / 1fs

module tb_eth_vlan_transmit;

  `include "checks.svh"
  `include "ethernet.svh"
  `include "vlan.svh"

  localparam string NAME = "eth_vlan_transmit";

  logic clk = 1'b0, rst = 1'b1;
  always #4000 clk = ~clk;

  logic [3:0]       up_frame_ready = '0, up_valid = '0, up_last = '0, up_in_reset = '0, up_tagged = '0;
  logic [3:0][7:0]  up_data = '0;
  logic [3:0]       up_read;
  logic [7:0]       tx_data;
  logic             tx_en, tx_er;
  logic             learn_valid;
  logic [47:0]      learn_address;
  logic [1:0]       learn_camera;
  logic [31:0]      tx_frames;
  logic [15:0]      tx_aborts;
  logic [3:0]       vlan_enable = '0;
  logic [3:0][2:0]  vlan_pcp = '0;
  logic [3:0][11:0] vlan_vid = '0;
  logic [3:0]       vlan_tag_drop;

  eth_transmit dut (.*);

  // -------------------------------------------------------------------------
  // Upstream FIFOs as in the merge testbench: after frame_ready the merge
  // holds read high and gets one byte a cycle until last. up_tagged is bit 35
  // of the frame's first word at the head of the FIFO, set when bytes 12 and
  // 13 hold the TPID.

  Frame    pending[4][$];
  bit      sending[4], armed[4] = '{1, 1, 1, 1};
  int      position[4];
  realtime read_start[4];

  always @(posedge clk) begin
    Frame head;
    for (int camera = 0; camera < 4; camera++) begin
      if (rst) begin
        sending[camera]         = 1'b0;
        up_valid[camera]       <= 1'b0;
        up_last[camera]        <= 1'b0;
        up_frame_ready[camera] <= 1'b0;
        up_tagged[camera]      <= 1'b0;
        continue;
      end
      if (!up_read[camera]) armed[camera] = 1'b1;
      if (!sending[camera] && up_read[camera] && armed[camera] && pending[camera].size() != 0) begin
        sending[camera]    = 1'b1;
        position[camera]   = 0;
        read_start[camera] = $realtime;
      end
      up_valid[camera] <= 1'b0;
      up_last[camera]  <= 1'b0;
      if (sending[camera]) begin
        head = pending[camera][0];
        up_valid[camera] <= 1'b1;
        up_data[camera]  <= head.data[position[camera]];
        up_last[camera]  <= position[camera] == head.data.size() - 1;
        position[camera]++;
        if (position[camera] == head.data.size()) begin
          void'(pending[camera].pop_front());
          sending[camera] = 1'b0;
          armed[camera]   = 1'b0;
        end
      end
      up_frame_ready[camera] <= pending[camera].size() != 0;
      up_tagged[camera]      <= pending[camera].size() != 0 && has_tag(pending[camera][0].data);
    end
  end

  // -------------------------------------------------------------------------
  // VLAN settings, with the time each took effect

  typedef struct {
    realtime   from;
    bit        enable;
    int        pcp;
    int        vid;
  } setting_t;

  setting_t history[4][$];

  task automatic set_vlan(input int camera, input bit enable, input int pcp, input int vid);
    vlan_enable[camera] = enable;
    vlan_pcp[camera]    = 3'(pcp);
    vlan_vid[camera]    = 12'(vid);
    history[camera].push_back('{$realtime, enable, pcp, vid});
  endtask

  function automatic setting_t setting_at(input int camera, input realtime moment);
    setting_t found = '{0.0, 1'b0, 0, 0};
    foreach (history[camera][index])
      if (history[camera][index].from <= moment) found = history[camera][index];
    return found;
  endfunction

  // -------------------------------------------------------------------------
  // Frames offered, and what each must look like on the wire

  Frame sent_by_id[int];
  bit   drop_expected[int];
  int   drops_expected[4] = '{0, 0, 0, 0};
  int   next_id = 1;

  function automatic logic [47:0] camera_source(input int camera);
    return {40'h02_1122_3344, 8'(camera)};
  endfunction

  // A camera frame, tagged by the camera itself when own_tag >= 0. It must be
  // dropped when its camera's VLAN is on at its read.
  task automatic load(input int camera, input int length, input int own_tag = -1,
                      input logic [47:0] destination = 48'h0200_0000_0001);
    Frame frame = make_vlan_frame(destination, camera_source(camera), length, next_id++, own_tag);
    frame.camera = camera;
    sent_by_id[frame.id] = frame;
    pending[camera].push_back(frame);
  endtask

  function automatic void expected_wire(input Frame frame, input setting_t setting,
                                        output byte unsigned bytes[$]);
    logic [15:0] field = tci(setting.pcp, setting.vid);
    bytes.delete();
    for (int index = 0; index < frame.data.size(); index++) begin
      if (index == 12 && setting.enable) begin
        bytes.push_back(TPID[15:8]);
        bytes.push_back(TPID[7:0]);
        bytes.push_back(field[15:8]);
        bytes.push_back(field[7:0]);
      end
      bytes.push_back(frame.data[index]);
    end
    fresh_fcs(bytes);
  endfunction

  // -------------------------------------------------------------------------
  // Wire monitor

  int           frames_seen = 0, wrong_frames = 0, unknown_frames = 0, short_gaps = 0, aborts_seen = 0;
  int           in_frame = 0, gap = 1000;
  byte unsigned line_bytes[$];
  realtime      frame_start;
  int           wire_lengths[int];

  always @(negedge clk) begin
    if (tx_en) begin
      if (!in_frame) begin
        if (gap < 12) short_gaps++;
        line_bytes.delete();
        frame_start = $realtime;
        in_frame    = 1;
      end
      line_bytes.push_back(tx_data);
      if (tx_er) aborts_seen++;
    end else begin
      if (in_frame) finish_frame();
      in_frame = 0;
      gap++;
    end
  end

  function automatic void finish_frame();
    byte unsigned frame[$], want[$];
    int           id;
    string        note = "";
    bit           preamble_ok = line_bytes.size() >= 8 && line_bytes[7] == 8'hD5;

    gap = 0;
    for (int index = 0; index < 7; index++) if (line_bytes[index] != 8'h55) preamble_ok = 1'b0;
    for (int index = 8; index < line_bytes.size(); index++) frame.push_back(line_bytes[index]);
    id = tagged_id(frame);
    if (!sent_by_id.exists(id)) begin
      unknown_frames++;
      check(1'b0, $sformatf("%s: frame of %0d bytes with unknown id %0d", NAME, frame.size(), id));
      return;
    end
    frames_seen++;
    expected_wire(sent_by_id[id], setting_at(sent_by_id[id].camera, frame_start), want);
    if (fault("tag") && want.size() > 64 && has_tag(want)) want[15] = want[15] ^ 8'h01;
    if (fault("fcs")) want[want.size() - 1] = want[want.size() - 1] ^ 8'h80;
    wire_lengths[id] = frame.size();
    if (drop_expected.exists(id)) note = " or none as a drop";
    if (!preamble_ok || frame != want || drop_expected.exists(id)) wrong_frames++;
    check(preamble_ok && frame == want && !drop_expected.exists(id),
          $sformatf("%s: frame %0d of camera %0d: %s on the wire, expected %s%s", NAME, id,
                    sent_by_id[id].camera, describe(frame), describe(want), note));
    sent_by_id.delete(id);
  endfunction

  // One-cycle drop pulses per camera
  int drop_pulses[4] = '{0, 0, 0, 0};

  always @(negedge clk)
    if (!rst)
      for (int camera = 0; camera < 4; camera++)
        if (vlan_tag_drop[camera]) drop_pulses[camera]++;

  // -------------------------------------------------------------------------

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit = 400000);
    int quiet = 0;
    for (int count = 0; count < limit && quiet < 40; count++) begin
      @(negedge clk);
      if (!tx_en && up_read == '0 &&
          pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() == 0) quiet++;
      else quiet = 0;
    end
    check((quiet >= 40) != fault("testbench"), $sformatf("%s: frames still waiting after %0d cycles", NAME, limit));
  endtask

  // Marks a loaded frame as one the merge must drop
  task automatic expect_drop(input int camera);
    drop_expected[next_id - 1] = 1'b1;
    drops_expected[camera]++;
  endtask

  task automatic wire_byte(input int count);
    while (!(in_frame && line_bytes.size() == 8 + count)) @(negedge clk);
  endtask

  int frames_before;

  initial begin
    cycles(10);
    rst = 1'b0;

    // every camera on, each with its own VID and PCP, shortest and longest
    set_vlan(0, 1'b1, 0, 100);
    set_vlan(1, 1'b1, 3, 200);
    set_vlan(2, 1'b1, 7, 4094);
    set_vlan(3, 1'b1, 5, 1);
    for (int camera = 0; camera < 4; camera++) begin
      load(camera, 64);
      load(camera, 1518);
      load(camera, 100 + camera);
    end
    wait_idle();
    foreach (wire_lengths[id])
      check((wire_lengths[id] inside {68, 1522} || wire_lengths[id] inside {[104:107]}) != fault("length"),
            $sformatf("%s: frame %0d was %0d bytes on the wire", NAME, id, wire_lengths[id]));

    // cameras 1 and 3 off, the others on
    set_vlan(1, 1'b0, 3, 200);
    set_vlan(3, 1'b0, 5, 1);
    for (int camera = 0; camera < 4; camera++) begin
      load(camera, 64);
      load(camera, 1518);
    end
    wait_idle();

    // a frame the camera tagged itself: dropped whole with its camera's VLAN
    // on and counted, passed unchanged with it off
    frames_before = tx_frames;
    load(0, 200, tci(2, 55));
    expect_drop(0);
    load(0, 90);
    load(1, 300, tci(0, 77));
    load(2, 64, tci(0, 1));
    expect_drop(2);
    load(3, 1518, tci(1, 4094));
    load(2, 1518, tci(4, 9));
    expect_drop(2);
    load(2, 80);
    wait_idle();
    check(tx_frames == frames_before + 4 + int'(fault("count")),
          $sformatf("%s: tx_frames up by %0d with drops among the frames, expected 4", NAME,
                    tx_frames - frames_before));

    // VLAN_TAG written between frames
    set_vlan(0, 1'b1, 6, 300);
    load(0, 500);
    wait_idle();
    set_vlan(0, 1'b0, 6, 300);
    load(0, 500);
    wait_idle();
    set_vlan(0, 1'b1, 1, 3000);
    load(0, 500);
    wait_idle();

    // VLAN_TAG written in mid-frame: the frame keeps the value it read, and
    // a frame of that camera waiting behind it takes the new one
    load(1, 1518);
    load(1, 600);
    wire_byte(40);
    set_vlan(1, 1'b1, 2, 222);
    wait_idle();
    load(1, 1000);
    load(3, 1000);
    wire_byte(20);
    set_vlan(1, 1'b0, 2, 222);
    set_vlan(3, 1'b1, 4, 444);
    wire_byte(500);
    set_vlan(3, 1'b1, 5, 555);
    wait_idle();

    // the value read for a self-tagged frame decides its drop, whatever is
    // written once its first byte is on its way
    load(3, 400, tci(0, 12));
    expect_drop(3);
    while (!sending[3]) @(negedge clk);
    cycles(40);
    set_vlan(3, 1'b0, 5, 555);
    wait_idle();
    load(1, 400, tci(0, 13));
    while (!sending[1]) @(negedge clk);
    cycles(40);
    set_vlan(1, 1'b1, 7, 13);
    wait_idle();

    // random traffic with every camera on or off and some self-tagged frames
    for (int camera = 0; camera < 4; camera++)
      set_vlan(camera, camera != 2, camera + 1, 1000 + camera);
    for (int count = 0; count < 200; count++) begin
      int camera;
      bit own;
      camera = $urandom_range(0, 3);
      own    = $urandom_range(0, 9) == 0;
      load(camera, $urandom_range(64, 1518), own ? tci(0, 5) : -1);
      if (own && vlan_enable[camera]) expect_drop(camera);
      cycles($urandom_range(0, 400));
    end
    wait_idle();

    for (int camera = 0; camera < 4; camera++)
      check(drop_pulses[camera] == drops_expected[camera] + int'(fault("pulse") && camera == 2),
            $sformatf("%s: camera %0d: %0d vlan_tag_drop pulses, expected %0d", NAME, camera,
                      drop_pulses[camera], drops_expected[camera]));
    foreach (sent_by_id[id])
      if (!drop_expected.exists(id) || fault("drop"))
        check(1'b0, $sformatf("%s: frame %0d of camera %0d never sent", NAME, id, sent_by_id[id].camera));
    check(sent_by_id.num() == (fault("drop") ? 0 : drop_expected.num()),
          $sformatf("%s: %0d frames not sent, expected %0d drops", NAME, sent_by_id.num(), drop_expected.num()));
    check(tx_frames == frames_seen + int'(fault("count")) && aborts_seen == 0 && tx_aborts == 0,
          $sformatf("%s: tx_frames %0d, frames seen %0d, aborts %0d and %0d", NAME, tx_frames, frames_seen,
                    aborts_seen, tx_aborts));
    check(short_gaps == int'(fault("gap")), $sformatf("%s: %0d gaps under 12 bytes", NAME, short_gaps));
    check(wrong_frames == int'(fault("wrong")) && unknown_frames == 0,
          $sformatf("%s: %0d wrong and %0d unknown frames on the wire", NAME, wrong_frames, unknown_frames));
    $display("%s: %0d frames on the wire, drops %0d %0d %0d %0d", NAME, frames_seen, drop_pulses[0],
             drop_pulses[1], drop_pulses[2], drop_pulses[3]);
    report(NAME);
  end

  initial begin
    #(500_000_000_000.0);
    time_out(NAME);
  end

endmodule
