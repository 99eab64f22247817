// Upstream Ethernet FIFO of one camera, from the payload stream to the merge
`timescale 1ps / 1fs

module tb_eth_upstream;

  `include "checks.svh"
  `include "ethernet.svh"

  localparam string NAME        = "eth_upstream";
  localparam int    FIFO_WORDS  = 1024;
  localparam real   DEC_HALF    = 5555.556;
  localparam real   SYS_HALF    = 4000.0;

  // Clocks, each with its own drift
  real  dec_half = DEC_HALF, sys_half = SYS_HALF;
  bit   drift    = 1'b0;
  logic dec_clk  = 1'b0, sys_clk = 1'b0;

  always #(dec_half) dec_clk = ~dec_clk;
  always #(sys_half) sys_clk = ~sys_clk;

  // Ratios swing from 70 to 110 MHz against 100 to 150 MHz
  initial forever begin
    #(200ns);
    if (drift) begin
      dec_half += $urandom_range(0, 200) - 100;
      sys_half += $urandom_range(0, 160) - 80;
      if (dec_half < 4545.0) dec_half = 4545.0;
      if (dec_half > 7143.0) dec_half = 7143.0;
      if (sys_half < 3333.0) sys_half = 3333.0;
      if (sys_half > 5000.0) sys_half = 5000.0;
    end else begin
      dec_half = DEC_HALF;
      sys_half = SYS_HALF;
    end
  end

  // Unit under test
  logic        dec_rst = 1'b1, sys_rst = 1'b1;
  logic        payload_valid, payload_control, payload_start, payload_end, payload_abort;
  logic [31:0] payload_data;
  logic [2:0]  payload_count;
  logic [3:0]  payload_flag;
  logic [7:0]  payload_tag;
  logic [15:0] payload_length;
  logic [31:0] up_frames;
  logic [15:0] up_bad, up_overflow;
  logic        frame_ready, read = 1'b0, valid, last, frame_tagged, in_reset;
  logic [7:0]  data;

  eth_upstream dut (.*);

  `include "payload_stream.svh"

  // Expected frames
  //
  // Every completed container that should pass the checks is expected at the
  // merge in order. A frame marked optional may be missing, because it met
  // an overflow or a reset, but it may never come out in part.
  class Expected;
    Frame frame;
    bit   optional;
  endclass

  Expected expected[$];
  int      bad_ids[int];
  int      next_id = 1;
  int      delivered_total = 0, skipped_optional = 0;

  task automatic send_frame(input int length, input bit good_fcs = 1'b1, input int flag_at = -1,
                            input int abort_after = -1, input int idle_after = 0);
    Frame     frame = make_frame(48'h02_11_22_33_44_55, 48'h02_00_00_00_00_07, length, next_id, good_fcs);
    Container container = ethernet_container(frame.data, next_id);
    bit       good;

    container.abort_after = abort_after;
    if (flag_at >= 0) container.flags[flag_at] = 1'b1;
    good = good_fcs && flag_at < 0 && length >= 64 && length <= 1518;
    if (abort_after < 0 && !good) bad_ids[next_id] = 1;
    stream_queue.push_back(container);
    if (idle_after > 0) stream_queue.push_back(idle_container(idle_after));
    if (good && abort_after < 0) begin
      Expected entry = new;
      entry.frame    = frame;
      entry.optional = 1'b0;
      expected.push_back(entry);
    end
    next_id++;
  endtask

  task automatic send_control(input int length);
    stream_queue.push_back(control_container(8'h21, length, 16'hC000 + next_id));
    next_id++;
  endtask

  // -------------------------------------------------------------------------
  // Merge model: asks for a ready frame, then takes one byte a cycle and
  // requires every byte up to last without a gap

  int           reader_stall = 0;
  bit           reader_run   = 1'b1;
  bit           reading      = 1'b0, started = 1'b0;
  int           wait_cycles;
  byte unsigned bytes[$];
  int           gap_errors = 0, stray_last = 0, cuts = 0, late_first = 0;
  int           delivered_ids[int];
  bit           probe_read = 1'b0, probe_check = 1'b0;

  function automatic void take_frame(input byte unsigned frame_bytes[$]);
    int id = id_of(frame_bytes);
    bit found = 1'b0;

    delivered_total++;
    delivered_ids[id] = 1;
    foreach (cut[index])
      check(cut[index].id != id, $sformatf("frame %0d, cut by a dec reset, delivered", id));
    check(!bad_ids.exists(id), $sformatf("frame %0d delivered, but it was bad and must be dropped", id));
    while (expected.size() != 0) begin
      Expected entry = expected.pop_front();
      if (entry.frame.id == id) begin
        check(entry.frame.data == frame_bytes,
              $sformatf("frame %0d delivered bit for bit (%0d bytes, %0d expected)",
                        id, frame_bytes.size(), entry.frame.data.size()));
        found = 1'b1;
        break;
      end
      if (entry.optional) skipped_optional++;
      else check(1'b0, $sformatf("frame %0d lost, or delivered out of order before frame %0d",
                                 entry.frame.id, id));
    end
    if (!found && !bad_ids.exists(id))
      check(1'b0, $sformatf("frame %0d delivered but never expected", id));
  endfunction

  always @(negedge sys_clk) begin
    if (probe_check) begin
      check(!valid && !frame_ready, "sys reset: nothing offered to a read in the first cycle after it");
      probe_check = 1'b0;
    end

    if (probe_read && !sys_rst) begin
      // Read in the first cycle after the reset, whatever frame_ready says
      read        = 1'b1;
      probe_read  = 1'b0;
      probe_check = 1'b1;
    end else if (sys_rst || in_reset) begin
      if (reading && started) cuts++;
      reading = 1'b0;
      started = 1'b0;
      bytes.delete();
      read = 1'b0;
    end else if (!reading) begin
      read = 1'b0;
      if (reader_run && frame_ready && $urandom_range(0, 99) >= reader_stall) begin
        read        = 1'b1;
        reading     = 1'b1;
        started     = 1'b0;
        wait_cycles = 0;
      end
      if (!reading && valid && last && frame_ready) stray_last++;
    end

    if (reading && !in_reset && !sys_rst) begin
      if (valid) begin
        started = 1'b1;
        bytes.push_back(data);
        // read stays high through the edge that takes the last byte
        if (last) begin
          take_frame(bytes);
          bytes.delete();
          reading = 1'b0;
          started = 1'b0;
        end
      end else if (started) begin
        gap_errors++;
        if (gap_errors <= 5) $display("%0.1f ns: valid fell in mid-frame after %0d bytes", $realtime / 1000.0, bytes.size());
        bytes.delete();
        reading = 1'b0;
        started = 1'b0;
        read    = 1'b0;
      end else if (++wait_cycles == 8) begin
        late_first++;
      end
    end
  end

  // Counts against the FIFO. A good frame counts as taken exactly when the
  // FIFO commits it, and as an overflow when its last word goes in without a
  // commit. The commit reaches the FIFO even while its write side is idle,
  // and only the FIFO's own refusal turns it into a discard there.
  logic [31:0] frames_due;
  logic [15:0] bad_due, overflow_due;
  bit          counts_due = 1'b0;
  int          count_errors = 0, idle_commits = 0;

  function automatic bit fifo_commits();
    return dut.u_fifo.write_commit && !dut.u_fifo.rollback && !dut.u_fifo.write_restart;
  endfunction

  always @(negedge dec_clk) begin
    if (counts_due && !dec_rst && (up_frames != frames_due || up_bad != bad_due || up_overflow != overflow_due)) begin
      count_errors++;
      if (count_errors <= 5)
        $display("%0.1f ns: up_frames %0d up_bad %0d up_overflow %0d, the FIFO gives %0d, %0d and %0d",
                 $realtime / 1000.0, up_frames, up_bad, up_overflow, frames_due, bad_due, overflow_due);
    end
    counts_due   = !dec_rst;
    frames_due   = up_frames + 32'(fifo_commits());
    bad_due      = up_bad + 16'(dut.store_last && !dut.store_good);
    overflow_due = up_overflow + 16'(dut.store_last && dut.store_good && !fifo_commits());
    if (!dec_rst && dut.fifo_commit && !dut.fifo_write_ready) idle_commits++;
  end

  // -------------------------------------------------------------------------
  // Helpers

  task automatic dec_cycles(input int count);
    repeat (count) @(negedge dec_clk);
  endtask

  function automatic bit frames_owed();
    foreach (expected[index]) if (!expected[index].optional) return 1'b1;
    return 1'b0;
  endfunction

  task automatic settle(input realtime limit);
    realtime start = $realtime;
    while ((stream_busy() || frames_owed()) && $realtime - start < limit) #(1us);
    #(5us);
  endtask

  typedef struct {
    int frames;
    int bad;
    int overflow;
  } counts_t;

  function automatic counts_t counters();
    return '{frames: int'(up_frames), bad: int'(up_bad), overflow: int'(up_overflow)};
  endfunction

  task automatic check_counts(input string phase, input counts_t baseline, input int frames, input int bad,
                              input int overflow);
    counts_t now = counters();
    check(now.frames - baseline.frames == frames,
          $sformatf("%s: up_frames moved by %0d, %0d expected", phase, now.frames - baseline.frames, frames));
    check(now.bad - baseline.bad == bad,
          $sformatf("%s: up_bad moved by %0d, %0d expected", phase, now.bad - baseline.bad, bad));
    check(now.overflow - baseline.overflow == overflow,
          $sformatf("%s: up_overflow moved by %0d, %0d expected", phase, now.overflow - baseline.overflow, overflow));
  endtask

  task automatic check_quiet(input string phase);
    check(!frames_owed(), $sformatf("%s: expected frames never delivered", phase));
    check(gap_errors == 0, $sformatf("%s: %0d frames with a gap before last", phase, gap_errors));
    check(late_first == 0, $sformatf("%s: %0d frames whose first byte came 8 cycles after read", phase, late_first));
    gap_errors = 0;
    late_first = 0;
  endtask

  task automatic wait_payload_open();
    do @(negedge dec_clk);
    while (!(current != null && !current.idle && !current.control && position > 40 &&
             position < current.data.size() - 40));
  endtask

  task automatic wait_reading(input int least);
    do @(negedge sys_clk);
    while (!(reading && started && bytes.size() > least));
  endtask

  // Resets change just after a rising edge, as from a reset synchronizer, so
  // the next edge is the first cycle in or out of reset
  task automatic set_sys_reset(input bit level);
    @(posedge sys_clk);
    #1ps;
    sys_rst = level;
  endtask

  task automatic set_dec_reset(input bit level);
    @(posedge dec_clk);
    #1ps;
    dec_rst = level;
  endtask

  function automatic int ethernet_completed(input int from);
    int count = 0;
    for (int index = from; index < completed.size(); index++)
      if (!completed[index].control && !completed[index].idle) count++;
    return count;
  endfunction

  // -------------------------------------------------------------------------
  // Phases

  counts_t baseline;
  int      good_count, bad_count;

  task automatic directed();
    int lengths[] = '{64, 65, 66, 67, 68, 100, 255, 1517, 1518};

    baseline = counters();
    foreach (lengths[index]) send_frame(lengths[index], 1'b1, -1, -1, 40);
    send_control(16);
    send_frame(64, 1'b0);
    send_frame(1518, 1'b0);
    send_frame(64, 1'b1, 0);
    send_frame(300, 1'b1, 150);
    send_frame(1518, 1'b1, 1517);
    send_frame(63);
    send_frame(20);
    send_frame(1519);
    send_frame(2000);
    send_frame(200, 1'b1, -1, 10);
    send_frame(1518, 1'b1, -1, 1000);
    send_control(64);
    send_frame(64);
    send_frame(1518);
    settle(200us);
    check_quiet("directed");
    $display("%0.1f us: %s done", $realtime / 1e6, "directed");
    check_counts("directed", baseline, 11, 9, 0);
  endtask

  task automatic random_traffic(input int count);
    good_count = 0;
    bad_count  = 0;
    baseline     = counters();
    for (int index = 0; index < count; index++) begin
      int length = $urandom_range(0, 1) ? $urandom_range(64, 128) : $urandom_range(64, 1518);
      int kind   = $urandom_range(0, 99);

      if ($urandom_range(0, 4) == 0) send_control(4 * $urandom_range(1, 16));
      // Idle stream at four times the frame keeps the average below the merge rate
      if (kind < 8)       begin send_frame(length, 1'b0, -1, -1, 4 * length); bad_count++; end
      else if (kind < 14) begin send_frame(length, 1'b1, $urandom_range(0, length - 1), -1, 4 * length); bad_count++; end
      else if (kind < 17) begin send_frame($urandom_range(0, 1) ? $urandom_range(16, 63) : $urandom_range(1519, 1600),
                                           1'b1, -1, -1, 4 * length); bad_count++; end
      else if (kind < 20) send_frame(length, 1'b1, -1, $urandom_range(1, length - 1), 4 * length);
      else begin send_frame(length, 1'b1, -1, -1, 4 * length); good_count++; end
      while (stream_queue.size() > 8) #(1us);
    end
    settle(2ms);
    check_quiet("random");
    $display("%0.1f us: %s done", $realtime / 1e6, "random");
    check_counts("random", baseline, good_count, bad_count, 0);
  endtask

  // The merge stops reading while good frames arrive. A frame may only be
  // dropped when it does not fit beside the frames already taken, and the
  // reader holds at most two words of them outside the FIFO.
  task automatic overflow();
    int      first_id, accepted_words, dropped, taken_after;
    int      lengths[int];
    int      delivered_before;

    baseline      = counters();
    reader_run  = 1'b0;
    first_id    = next_id;
    for (int index = 0; index < 24; index++) begin
      int length = $urandom_range(0, 3) == 0 ? $urandom_range(64, 120) : $urandom_range(600, 1518);
      lengths[next_id] = length;
      send_frame(length, 1'b1, -1, -1, 8);
      expected[$].optional = 1'b1;
    end
    while (stream_busy()) #(1us);
    #(5us);

    dropped = int'(up_overflow) - baseline.overflow;
    check(dropped > 0, $sformatf("overflow: no frame dropped with the merge stopped (%0d taken)",
                                 int'(up_frames) - baseline.frames));
    check(int'(up_frames) - baseline.frames + dropped == 24,
          $sformatf("overflow: %0d frames and %0d overflows counted for 24 frames",
                    int'(up_frames) - baseline.frames, dropped));

    delivered_before = delivered_total;
    reader_run = 1'b1;
    do begin
      taken_after = delivered_total;
      #(20us);
    end while (delivered_total != taken_after);
    check(delivered_total - delivered_before == 24 - dropped,
          $sformatf("overflow: %0d frames delivered after the merge restarted, %0d counted",
                    delivered_total - delivered_before, 24 - dropped));

    accepted_words = 0;
    for (int id = first_id; id < first_id + 24; id++) begin
      int words = (lengths[id] + 3) / 4;
      if (delivered_ids.exists(id)) accepted_words += words;
      else check(accepted_words + words > FIFO_WORDS - 4,
                 $sformatf("overflow: frame %0d (%0d words) dropped with only %0d words taken",
                           id, words, accepted_words));
    end
    $display("overflow: %0d of 24 frames dropped, %0d words taken with the merge stopped", dropped, accepted_words);
    check(accepted_words <= FIFO_WORDS + 2,
          $sformatf("overflow: %0d words taken into a FIFO of %0d", accepted_words, FIFO_WORDS));

    // Frames after the overflow, with the merge reading again
    baseline = counters();
    for (int index = 0; index < 20; index++) send_frame($urandom_range(64, 1518), 1'b1, -1, -1, 3000);
    settle(1ms);
    check_quiet("after overflow");
    $display("%0.1f us: %s done", $realtime / 1e6, "after overflow");
    check_counts("after overflow", baseline, 20, 0, 0);
  endtask

  // Resets of each side alone, in mid-write and in mid-read, each followed by
  // an access in the first cycle after it ends
  function automatic void mark_all_optional();
    foreach (expected[index]) expected[index].optional = 1'b1;
  endfunction

  task automatic traffic(input int count);
    for (int index = 0; index < count; index++) begin
      int length = $urandom_range(0, 1) ? $urandom_range(64, 200) : $urandom_range(1000, 1518);
      send_frame(length, 1'b1, -1, -1, 4 * length);
    end
  endtask

  // The write side takes a few cycles of both clocks to come out of the reset
  // handshake, and the documents fix no rule for the payload stream
  // meanwhile, so a frame from the first cycle must come out whole or be
  // counted as an overflow
  function automatic void first_outcome(input int id);
    if (delivered_ids.exists(id)) $display("dec reset: frame %0d from the first cycle after it delivered", id);
    else                          $display("dec reset: frame %0d from the first cycle after it dropped", id);
    check(delivered_ids.exists(id) || int'(up_overflow) != 0,
          $sformatf("dec reset: frame %0d, started in the first cycle after the reset, delivered or counted", id));
  endfunction

  task automatic resets();
    Expected first;
    int      completed_from;

    // sys side alone while a frame is written, and a read in the first cycle
    // after it. A frame that meets the reset counts as an overflow.
    baseline         = counters();
    completed_from = completed.size();
    traffic(12);
    wait_payload_open();
    mark_all_optional();
    set_sys_reset(1'b1);
    #(300ns);
    mark_all_optional();
    set_sys_reset(1'b0);
    probe_read = 1'b1;
    traffic(10);
    settle(1ms);
    check_quiet("sys reset in mid-write");
    $display("%0.1f us: %s done", $realtime / 1e6, "sys reset in mid-write");
    check(int'(up_bad) == baseline.bad, "sys reset in mid-write: no frame counted bad");
    check(int'(up_overflow) > baseline.overflow, "sys reset in mid-write: the frame written across it counted as an overflow");
    check((int'(up_frames) - baseline.frames) + (int'(up_overflow) - baseline.overflow) == ethernet_completed(completed_from),
          $sformatf("sys reset in mid-write: %0d frames and %0d overflows counted for %0d completed frames",
                    int'(up_frames) - baseline.frames, int'(up_overflow) - baseline.overflow,
                    ethernet_completed(completed_from)));

    // sys side alone while the merge reads a long frame
    send_frame(1518, 1'b1, -1, -1, 100);
    traffic(6);
    wait_reading(300);
    mark_all_optional();
    cuts = 0;
    set_sys_reset(1'b1);
    #(200ns);
    mark_all_optional();
    set_sys_reset(1'b0);
    probe_read = 1'b1;
    check(cuts == 1, $sformatf("sys reset in mid-read: %0d frames cut at the merge, 1 expected", cuts));
    traffic(10);
    settle(1ms);
    check_quiet("sys reset in mid-read");
    $display("%0.1f us: %s done", $realtime / 1e6, "sys reset in mid-read");

    // dec side alone while a frame is written, then a frame whose first bytes
    // come in the first dec_clk cycle after the reset
    traffic(12);
    send_frame(1518, 1'b1, -1, -1, 100);
    while (stream_queue.size() > 1) #(100ns);
    wait_payload_open();
    mark_all_optional();
    set_dec_reset(1'b1);
    #(300ns);
    mark_all_optional();
    check(cut.size() != 0, "dec reset: the frame in progress was cut by the stream");
    check(int'(up_frames) == 0 && int'(up_bad) == 0 && int'(up_overflow) == 0,
          "dec reset: the counters return to zero");
    stream_queue.delete();
    start_at_payload = 1'b1;
    send_frame(64, 1'b1, -1, -1, 2000);
    first = expected[$];
    first.optional = 1'b1;
    completed_from = completed.size();
    set_dec_reset(1'b0);
    traffic(10);
    settle(1ms);
    first_outcome(first.frame.id);
    check_quiet("dec reset in mid-write");
    $display("%0.1f us: %s done", $realtime / 1e6, "dec reset in mid-write");
    check(int'(up_frames) + int'(up_overflow) == ethernet_completed(completed_from) && int'(up_bad) == 0,
          $sformatf("dec reset: %0d frames and %0d overflows counted for %0d completed frames",
                    int'(up_frames), int'(up_overflow), ethernet_completed(completed_from)));

    // dec side alone while the merge reads a long frame, and a long frame
    // from the first cycle after the reset
    send_frame(1518, 1'b1, -1, -1, 100);
    while (stream_queue.size() > 1) #(100ns);
    wait_reading(300);
    mark_all_optional();
    cuts = 0;
    set_dec_reset(1'b1);
    #(300ns);
    mark_all_optional();
    stream_queue.delete();
    start_at_payload = 1'b1;
    send_frame(1518, 1'b1, -1, -1, 2000);
    first = expected[$];
    first.optional = 1'b1;
    set_dec_reset(1'b0);
    traffic(10);
    settle(1ms);
    check(cuts == 1, $sformatf("dec reset in mid-read: %0d frames cut at the merge, 1 expected", cuts));
    first_outcome(first.frame.id);
    check_quiet("dec reset in mid-read");
    $display("%0.1f us: %s done", $realtime / 1e6, "dec reset in mid-read");
  endtask

  // sys side alone across the end of one frame, 0 to 7 dec_clk cycles after
  // its last 16 bytes began and four times over, so that the write side turns
  // idle at each of its last words and at the commit itself
  task automatic reset_sweep();
    baseline     = counters();
    idle_commits = 0;
    for (int trial = 0; trial < 32; trial++) begin
      send_frame(64, 1'b1, -1, -1, 20);
      expected[$].optional = 1'b1;
      do @(negedge dec_clk);
      while (!(current != null && !current.control && !current.idle && position > 52));
      repeat (trial % 8) @(negedge dec_clk);
      set_sys_reset(1'b1);
      #(200ns);
      set_sys_reset(1'b0);
      settle(100us);
    end
    $display("reset sweep: %0d commits met the write side idle", idle_commits);
    check(idle_commits != 0, "reset sweep: no commit met the write side idle");
    check_quiet("reset sweep");
    check(int'(up_bad) == baseline.bad, "reset sweep: no frame counted bad");
    check((int'(up_frames) - baseline.frames) + (int'(up_overflow) - baseline.overflow) == 32,
          $sformatf("reset sweep: %0d frames and %0d overflows counted for 32 frames",
                    int'(up_frames) - baseline.frames, int'(up_overflow) - baseline.overflow));
  endtask

  initial begin
    drive_idle_stream();
    #(100ns);
    @(negedge dec_clk) dec_rst = 1'b0;
    @(negedge sys_clk) sys_rst = 1'b0;
    #(1us);
    stream_run = 1'b1;

    directed();

    drift        = 1'b1;
    reader_stall = 90;
    random_traffic(1000);

    reader_stall = 50;
    overflow();

    reader_stall = 70;
    resets();
    reset_sweep();

    check(count_errors == 0, $sformatf("%0d cycles where the counts left the FIFO's commits", count_errors));

    check(stray_last == 0, "no frame offered that starts at its last byte");
    $display("%s: %0d frames delivered, %0d optional frames missing", NAME, delivered_total, skipped_optional);
    report(NAME);
  end

  initial begin
    #(60ms);
    time_out(NAME);
  end

endmodule
