// Merge and MAC transmitter against four modelled upstream FIFOs
`timescale 1ps / 1fs

module tb_eth_transmit;

  `include "checks.svh"
  `include "ethernet.svh"

  localparam string NAME = "eth_transmit";

  logic clk = 1'b0, rst = 1'b1;
  always #4000 clk = ~clk;

  // unit under test
  logic [3:0]      up_frame_ready = '0, up_valid = '0, up_last = '0, up_in_reset = '0;
  logic [3:0][7:0] up_data = '0;
  logic [3:0]      up_read;
  logic [7:0]      tx_data;
  logic            tx_en, tx_er;
  logic            learn_valid;
  logic [47:0]     learn_address;
  logic [1:0]      learn_camera;
  logic [31:0]     tx_frames;
  logic [15:0]     tx_aborts;

  // VLAN off on every camera
  logic [3:0]       up_tagged = '0, vlan_enable = '0, vlan_tag_drop;
  logic [3:0][2:0]  vlan_pcp = '0;
  logic [3:0][11:0] vlan_vid = '0;

  eth_transmit dut (.*);

  // -------------------------------------------------------------------------
  // Upstream read sides. After frame_ready the merge holds read high and gets
  // one byte per cycle, the first one latency cycles after read rises, until
  // last. A frame is voided by in_reset.

  Frame pending[4][$];
  int   latency = 1;
  bit   sending[4], armed[4] = '{1, 1, 1, 1};
  int   position[4], wait_cycles[4];
  int   read_drops = 0, multiple_reads = 0, reads_in_reset = 0;

  always @(posedge clk) begin
    Frame head;

    if ($countones(up_read) > 1) multiple_reads++;
    if (rst && up_read != 0) reads_in_reset++;

    for (int camera = 0; camera < 4; camera++) begin
      if (up_in_reset[camera] || rst) begin
        sending[camera]        = 1'b0;
        armed[camera]          = 1'b0;
        up_valid[camera]      <= 1'b0;
        up_last[camera]       <= 1'b0;
        up_frame_ready[camera] <= 1'b0;
        pending[camera].delete();
        continue;
      end

      if (!up_read[camera]) armed[camera] = 1'b1;

      if (!sending[camera] && up_read[camera] && armed[camera] && pending[camera].size() != 0) begin
        sending[camera]     = 1'b1;
        position[camera]    = 0;
        wait_cycles[camera] = latency - 1;
      end

      up_valid[camera] <= 1'b0;
      up_last[camera]  <= 1'b0;
      if (sending[camera]) begin
        if (!up_read[camera] && position[camera] != 0) read_drops++;
        if (wait_cycles[camera] > 0) wait_cycles[camera]--;
        else begin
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
      end
      up_frame_ready[camera] <= pending[camera].size() != 0;
    end
  end

  // -------------------------------------------------------------------------
  // Transmit monitor

  Frame        sent_by_id[int];
  int          served[$];
  int          frames_seen = 0, aborts_seen = 0, bad_preambles = 0, bad_fcs = 0, bad_content = 0;
  int          short_gaps = 0, er_outside = 0, output_in_reset = 0, unknown_frames = 0;
  int          er_cycles = 0, learn_errors = 0, cut_by_reset = 0;
  bit          gap_after_cut = 1'b0;
  int          gap = 1000, in_frame = 0;
  byte unsigned line_bytes[$];
  int          learn_count = 0;
  logic [47:0] learn_last_address;
  logic [1:0]  learn_last_camera;
  int          last_abort_length = -1, last_abort_camera = -1;
  bit          last_frame_aborted;
  realtime     abort_time;

  always @(negedge clk) begin
    if (rst && (tx_en || tx_er || tx_data != 0)) output_in_reset++;

    if (learn_valid) begin
      learn_count++;
      learn_last_address = learn_address;
      learn_last_camera  = learn_camera;
    end

    // A frame cut by a sys reset is dropped by the far end for its FCS
    if (rst && in_frame) begin
      in_frame = 0;
      cut_by_reset++;
      gap = 0;
      gap_after_cut = 1'b1;
      learn_count = 0;
    end

    if (tx_en) begin
      if (!in_frame) begin
        if (gap < 12) begin
          short_gaps++;
          check(1'b0, $sformatf("%s: gap of %0d bytes%s", NAME, gap,
                                gap_after_cut ? " after a frame cut by a sys reset" : ""));
        end
        gap_after_cut = 1'b0;
        line_bytes.delete();
        er_cycles = 0;
        in_frame  = 1;
      end
      line_bytes.push_back(tx_data);
      if (tx_er) er_cycles++;
    end else begin
      if (tx_er) er_outside++;
      if (in_frame) finish_frame();
      in_frame = 0;
      gap++;
    end
  end

  function automatic void finish_frame();
    byte unsigned frame[$];
    bit preamble_ok = line_bytes.size() >= 8 && line_bytes[7] == 8'hD5;

    for (int index = 0; index < 7 && index < line_bytes.size(); index++)
      if (line_bytes[index] != 8'h55) preamble_ok = 1'b0;
    if (!preamble_ok) bad_preambles++;
    for (int index = 8; index < line_bytes.size(); index++) frame.push_back(line_bytes[index]);
    gap = 0;

    if (er_cycles != 0) begin
      aborts_seen++;
      last_frame_aborted = 1'b1;
      last_abort_length  = frame.size();
      last_abort_camera  = frame.size() >= 12 ? int'(frame[11]) : -1;
      check(er_cycles == 1 && line_bytes.size() > 0,
            $sformatf("%s: aborted frame with tx_er high for %0d bytes", NAME, er_cycles));
      learn_count = 0;
      return;
    end

    last_frame_aborted = 1'b0;
    frames_seen++;
    begin
      int   id = id_of(frame);
      Frame expected;
      if (!sent_by_id.exists(id)) begin
        unknown_frames++;
        check(1'b0, $sformatf("%s: frame of %0d bytes with unknown id %0d", NAME, frame.size(), id));
        learn_count = 0;
        return;
      end
      expected = sent_by_id[id];
      sent_by_id.delete(id);
      served.push_back(expected.camera);
      if (!fcs_good(frame)) bad_fcs++;
      if (frame.size() != expected.data.size()) bad_content++;
      else
        for (int index = 0; index < frame.size() - 4; index++)
          if (frame[index] != expected.data[index]) begin
            bad_content++;
            break;
          end

      // learn: one pulse for a unicast source, none for a group source
      if (expected.data[6][0]) begin
        if (learn_count != 0) learn_errors++;
      end else if (learn_count != 1 || learn_last_address != address_at(expected.data, 6) ||
                   learn_last_camera != 2'(expected.camera)) begin
        learn_errors++;
        check(1'b0, $sformatf("%s: frame %0d: %0d learn pulses, address %012h camera %0d", NAME, id,
                              learn_count, learn_last_address, learn_last_camera));
      end
      learn_count = 0;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Common routines

  int next_id = 1;

  function automatic logic [47:0] camera_source(input int camera, input bit group = 1'b0);
    return {7'h01, group, 32'h2233_4455, 8'(camera)};
  endfunction

  function automatic Frame new_frame(input int camera, input int length, input bit good_fcs = 1'b1,
                                     input bit group_source = 1'b0);
    Frame frame = make_frame(48'h0200_0000_0001, camera_source(camera, group_source), length,
                             next_id++, good_fcs);
    frame.camera = camera;
    sent_by_id[frame.id] = frame;
    return frame;
  endfunction

  // Frames are queued at a falling edge, so every camera in one call shows
  // frame_ready from the same rising edge.
  task automatic load(input int camera, input int length, input bit good_fcs = 1'b1,
                      input bit group_source = 1'b0);
    pending[camera].push_back(new_frame(camera, length, good_fcs, group_source));
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit = 200000);
    int quiet = 0;
    for (int count = 0; count < limit && quiet < 40; count++) begin
      @(negedge clk);
      if (!tx_en && pending[0].size() + pending[1].size() + pending[2].size() +
                    pending[3].size() == 0) quiet++;
      else quiet = 0;
    end
    check(quiet >= 40, $sformatf("%s: frames still waiting after %0d cycles", NAME, limit));
  endtask

  // Order after camera last: last + 1, last + 2, last + 3, last
  function automatic void expect_order(input int last, input int counts[4], input string what);
    int expected[$];
    int left[4] = counts;
    int total = counts[0] + counts[1] + counts[2] + counts[3];

    if (last < 0) begin
      last = served.size() ? (served[0] + 3) % 4 : 0;
    end
    while (expected.size() < total)
      for (int step = 1; step <= 4; step++) begin
        int camera = (last + step) % 4;
        if (left[camera] != 0) begin
          expected.push_back(camera);
          left[camera]--;
          last = camera;
          break;
        end
      end
    check(served == expected, $sformatf("%s: %s: order %p, expected %p", NAME, what, served, expected));
  endfunction

  int last_served = -1;

  task automatic round_robin(input bit [3:0] cameras, input string what);
    int counts[4];

    served.delete();
    for (int camera = 0; camera < 4; camera++) begin
      counts[camera] = cameras[camera] ? 2 : 0;
      if (cameras[camera]) begin
        load(camera, 64 + 10 * camera);
        load(camera, 90 + 10 * camera);
      end
    end
    wait_idle();
    expect_order(last_served, counts, what);
    if (served.size()) last_served = served[$];
  endtask

  // -------------------------------------------------------------------------

  initial begin
    int frames_before, aborts_before, start_cycle;

    cycles(10);
    check(output_in_reset == 0 && reads_in_reset == 0,
          $sformatf("%s: outputs or up_read active in reset", NAME));

    // first access: a frame ready in the first cycle after reset
    rst = 1'b0;
    load(2, 64);
    wait_idle();
    check(frames_seen == 1 && tx_frames == 1 && tx_aborts == 0,
          $sformatf("%s: first frame after reset: seen %0d, tx_frames %0d tx_aborts %0d", NAME,
                    frames_seen, tx_frames, tx_aborts));
    last_served = 2;

    // one camera, back to back, shortest and longest
    load(0, 64);
    load(0, 1518);
    load(0, 100);
    load(0, 65);
    wait_idle();
    last_served = 0;
    check(frames_seen == 5, $sformatf("%s: %0d frames of 5 sent", NAME, frames_seen));

    // cameras ready in the same cycle
    round_robin(4'b1010, "two cameras");
    round_robin(4'b0111, "three cameras");
    round_robin(4'b1111, "four cameras");
    round_robin(4'b1111, "four cameras again");
    round_robin(4'b1001, "cameras 0 and 3");

    // FCS recomputed, not copied
    for (int camera = 0; camera < 4; camera++) load(camera, 70 + camera, 1'b0);
    wait_idle();
    last_served = served[$];

    // group source addresses are not learned
    load(1, 80, 1'b1, 1'b1);
    load(3, 80, 1'b1, 1'b1);
    wait_idle();
    last_served = served[$];

    // a camera reset 700 bytes into a 1,518-byte frame
    frames_before = frames_seen;
    aborts_before = tx_aborts;
    served.delete();
    load(1, 1518);
    load(3, 200);
    while (!(in_frame && line_bytes.size() == 8 + 700)) @(negedge clk);
    load(2, 300);
    up_in_reset[1] = 1'b1;
    start_cycle = line_bytes.size();
    cycles(3);
    check(!in_frame || er_cycles == 1, $sformatf("%s: camera reset: frame not ended 3 cycles later", NAME));
    while (in_frame) @(negedge clk);
    check(last_frame_aborted && line_bytes.size() <= start_cycle + 3,
          $sformatf("%s: camera reset: frame ended %0d bytes after the reset, aborted %0b", NAME,
                    line_bytes.size() - start_cycle, last_frame_aborted));
    cycles(30);
    up_in_reset[1] = 1'b0;
    wait_idle();
    check(served.size() == 2 && served[0] == 2 && served[1] == 3, $sformatf("%s: after the aborted frame of camera 1: order %p, expected '{2, 3}",
                                       NAME, served));
    check(tx_aborts == aborts_before + 1 && frames_seen == frames_before + 2,
          $sformatf("%s: camera reset: tx_aborts %0d (was %0d), frames %0d", NAME, tx_aborts,
                    aborts_before, frames_seen - frames_before));
    sent_by_id.delete(next_id - 3);

    // first access after the camera reset
    load(1, 64);
    wait_idle();
    check(served[$] == 1, $sformatf("%s: camera 1 not served after its reset", NAME));
    last_served = 1;

    // a camera reset while another camera is served
    served.delete();
    load(0, 1000);
    while (!in_frame) @(negedge clk);
    load(3, 100);
    while (!(in_frame && line_bytes.size() == 300)) @(negedge clk);
    up_in_reset[3] = 1'b1;
    cycles(5);
    up_in_reset[3] = 1'b0;
    sent_by_id.delete(next_id - 1);
    wait_idle();
    check(served.size() == 1 && served[0] == 0 && !last_frame_aborted,
          $sformatf("%s: reset of a waiting camera disturbed the frame in progress: %p", NAME, served));
    last_served = 0;

    // upstream latency of three cycles
    latency = 3;
    served.delete();
    for (int camera = 0; camera < 4; camera++) load(camera, 64 + camera);
    wait_idle();
    check(served.size() == 4, $sformatf("%s: latency 3: %0d frames of 4", NAME, served.size()));
    latency = 1;
    last_served = served[$];

    // sys reset in mid-frame, then a frame in the first cycle after it
    load(2, 1518);
    while (!(in_frame && line_bytes.size() == 500)) @(negedge clk);
    #(1000);
    rst = 1'b1;
    #(100);
    check(!tx_en, $sformatf("%s: tx_en high in reset", NAME));
    sent_by_id.delete(next_id - 1);
    cycles(5);
    @(negedge clk);
    rst = 1'b0;
    frames_before = frames_seen;
    load(0, 64);
    wait_idle();
    check(frames_seen == frames_before + 1 && tx_frames == 1 && tx_aborts == 0,
          $sformatf("%s: after a sys reset: frames %0d, tx_frames %0d, tx_aborts %0d", NAME,
                    frames_seen - frames_before, tx_frames, tx_aborts));

    // random traffic
    frames_before = frames_seen;
    aborts_before = aborts_seen;
    for (int count = 0; count < 300; count++) begin
      load($urandom_range(0, 3), $urandom_range(64, 1518));
      cycles($urandom_range(0, 600));
    end
    wait_idle();
    check(sent_by_id.num() == 0, $sformatf("%s: %0d frames never sent", NAME, sent_by_id.num()));
    check(tx_frames == frames_seen - frames_before + 1,
          $sformatf("%s: tx_frames %0d, frames seen %0d", NAME, tx_frames, frames_seen - frames_before + 1));

    check(bad_preambles == 0, $sformatf("%s: %0d frames without 7 x 0x55 and 0xD5", NAME, bad_preambles));
    check(bad_fcs == 0, $sformatf("%s: %0d frames with a bad FCS", NAME, bad_fcs));
    check(bad_content == 0, $sformatf("%s: %0d frames with wrong bytes", NAME, bad_content));
    check(short_gaps == 0, $sformatf("%s: %0d gaps under 12 bytes", NAME, short_gaps));
    check(er_outside == 0, $sformatf("%s: tx_er without tx_en %0d times", NAME, er_outside));
    check(output_in_reset == 0, $sformatf("%s: outputs active in reset %0d times", NAME, output_in_reset));
    check(reads_in_reset == 0, $sformatf("%s: up_read in reset %0d times", NAME, reads_in_reset));
    check(read_drops == 0, $sformatf("%s: up_read fell inside a frame %0d times", NAME, read_drops));
    check(multiple_reads == 0, $sformatf("%s: two cameras read at once %0d times", NAME, multiple_reads));
    check(learn_errors == 0, $sformatf("%s: %0d frames learned wrongly", NAME, learn_errors));
    check(unknown_frames == 0, $sformatf("%s: %0d unknown frames", NAME, unknown_frames));
    report(NAME);
  end

  initial begin
    #(500_000_000_000.0);
    time_out(NAME);
  end

endmodule
