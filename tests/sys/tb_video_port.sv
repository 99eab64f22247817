// Video port: line order, lost and wrong lines, slots, blank frames, dropouts and resets
`timescale 1ps / 1fs

module tb_video_port;

  localparam int ACTIVE      = 6;
  localparam int PERIOD      = 2604;
  localparam int BLANK       = 2;
  localparam int LEAD        = 32;
  localparam int GAP         = 64;
  localparam int MIN_LOW     = 64;
  localparam int CAMERA_LINE = 1875;   // dec_clk cycles per camera line, 20.833 us
  localparam int TIMEOUT     = 5000;   // sys_clk cycles, 40 us

  // Stream frames: lines lost from RUN_START on, and the latency bounds for
  // one to three lost lines (us)
  localparam int  STREAM_LINES = 20;
  localparam int  RUN_START    = 12;
  localparam real LOST_LATENCY_LIMIT [3] = '{140.6, 140.9, 144.5};

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Checked every cycle by the monitor, so only failures are counted
  int timing_failures = 0;

  task automatic check_timing(input bit condition, input string what);
    if (!condition) begin
      failed++;
      timing_failures++;
      if (timing_failures <= 20) $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // clocks and resets
  logic sys_clk = 1'b0;
  logic dec_clk = 1'b0;
  real  dec_half = 5555.556;             // 90 MHz

  always #4000.0 sys_clk = ~sys_clk;
  always #(dec_half) dec_clk = ~dec_clk;

  logic sys_rst = 1'b1;
  logic dec_rst = 1'b1;

  // write port
  logic        lb_start = 0, lb_write = 0, lb_commit = 0, lb_abort = 0, lb_flagged = 0;
  logic [9:0]  lb_address = '0;
  logic [31:0] lb_data = '0;
  logic [10:0] lb_line = '0;
  logic [7:0]  lb_frame = '0;
  logic [3:0]  lb_matrix = '0;
  logic [12:0] lb_offset = '0;
  logic        lb_ready;

  // sys side
  logic        link_up = 1'b0;
  logic [10:0] active_lines = 11'(ACTIVE);
  logic [15:0] line_period = 16'(PERIOD);
  logic [7:0]  blank_lines = 8'(BLANK);
  logic [15:0] vid_data;
  logic        vid_fv, vid_lv, vid_flag, frame_status, port_live;
  logic [15:0] substitute_lines, blank_frames, partial_frames, dropped_lines;

  // timestamp side, with no marks
  logic [63:0] time_count = '0;
  logic [1:0]  time_epoch = '0;
  logic [3:0]  lookup_matrix;
  logic [63:0] lookup_time = '0;
  logic [1:0]  lookup_epoch = '0;
  logic        frame_strobe;
  logic [63:0] frame_stamp;
  logic [15:0] frame_flags, frame_count;

  always @(posedge sys_clk) time_count <= sys_rst ? '0 : time_count + 1'b1;

  video_port #(.LINE_TIMEOUT(TIMEOUT)) dut (.*);

  // Pixel 0 carries the line identity and the rest a pattern of it
  function automatic logic [15:0] pixel_value(input int frame, input int line, input int x);
    if (x == 0) return {5'(frame), 11'(line)};
    return 16'(x * 40503 + line * 32586 + frame * 15470 + 1);
  endfunction

  // -------------------------------------------------------------------------
  // writer, driven on the falling edge of dec_clk

  longint dec_cycle = 0;
  always @(posedge dec_clk) dec_cycle++;

  int     lines_refused = 0;
  longint commit_cycle [int];

  task automatic write_line(input int frame, input int line, input bit flagged,
                            input int abort_at, output bit accepted, input bit immediate = 1'b0);
    if (!immediate) @(negedge dec_clk);
    accepted   = lb_ready;
    lb_start   = 1'b1;
    @(negedge dec_clk);
    lb_start   = 1'b0;
    for (int address = 0; address < 1024; address++) begin
      if (address == abort_at) begin
        lb_write = 1'b0;
        lb_abort = 1'b1;
        @(negedge dec_clk);
        lb_abort = 1'b0;
        return;
      end
      lb_write   = 1'b1;
      lb_address = 10'(address);
      lb_data    = {pixel_value(frame, line, 2 * address + 1), pixel_value(frame, line, 2 * address)};
      @(negedge dec_clk);
    end
    lb_write   = 1'b0;
    lb_commit  = 1'b1;
    commit_cycle[frame * 4096 + line] = sys_cycle;
    lb_line    = 11'(line);
    lb_frame   = 8'(frame);
    lb_flagged = flagged;
    @(negedge dec_clk);
    lb_commit  = 1'b0;
    lb_flagged = 1'b0;
    if (!accepted) lines_refused++;
  endtask

  // Lines at the camera's pace, one every CAMERA_LINE dec_clk cycles
  longint next_line_at = 0;

  task automatic camera_line(input int frame, input int line, input bit flagged = 1'b0,
                             input int abort_at = -1, input bit must_accept = 1'b1);
    bit accepted;
    while (dec_cycle < next_line_at) @(negedge dec_clk);
    next_line_at = dec_cycle + CAMERA_LINE;
    write_line(frame, line, flagged, abort_at, accepted);
    if (must_accept)
      check(accepted, $sformatf("line %0d.%0d refused at camera pace", frame, line));
  endtask

  task automatic camera_frame(input int frame, input int lines);
    for (int line = 0; line < lines; line++)
      camera_line(frame, line);
  endtask

  task automatic camera_blanking(input int periods);
    next_line_at += longint'(periods) * CAMERA_LINE;
  endtask

  // A line that commits in a given dec_clk cycle
  task automatic line_at(input longint cycle, input int frame, input int number);
    bit accepted;
    while (dec_cycle < cycle - 1025) @(negedge dec_clk);
    write_line(frame, number, 1'b0, -1, accepted);
    check(accepted, $sformatf("line %0d.%0d refused", frame, number));
  endtask

  // -------------------------------------------------------------------------
  // Link stream timing. A video header at stream byte h gives the line's
  // lb_start (h + 5), its pixel 0 at the pins (h + 6 and h + 7) and its
  // lb_commit (h + 4,101). Times are in ns from the start of the stream.

  localparam real LANE_NS        = 1000.0 / 150.0;
  localparam real DEC_NS         = 1000.0 / 90.0;
  localparam real MATRIX_NS      = 8245.0 * LANE_NS;
  localparam int  BLOCK_BYTES    = 238;
  localparam int  MATRIX_BYTES   = 64 * BLOCK_BYTES;
  localparam real BYTE_NS        = MATRIX_NS / real'(MATRIX_BYTES);
  localparam real LINE_NS        = 1.0e9 / (30.0 * 1600.0);
  localparam int  LINE_BYTES     = 4102;
  localparam int  ETHERNET_BYTES = 1529;   // a maximal Ethernet container and its filler

  function automatic real decoded_ns(input longint position);
    longint matrix = position / MATRIX_BYTES;
    int     block  = int'((position % MATRIX_BYTES) / BLOCK_BYTES);
    int     offset = int'(position % BLOCK_BYTES);
    return real'(matrix + 2) * MATRIX_NS + 17.0 * LANE_NS +
           real'(11 + 64 * block + (offset + 1) / 4 + 191 + 16) * DEC_NS;
  endfunction

  function automatic real pins_ns(input longint position);
    longint matrix = position / MATRIX_BYTES;
    int     block  = int'((position % MATRIX_BYTES) / BLOCK_BYTES);
    int     offset = int'(position % BLOCK_BYTES);
    int     symbol = 64 * (offset + 1) + block;
    return real'(matrix + 1) * MATRIX_NS +
           real'(97 * (symbol / 192) + (symbol % 192) / 2 + 2) * LANE_NS;
  endfunction

  typedef struct {
    real start;
    real commit;
    real pin;
  } stream_line_t;

  // Line 'aligned' is headed at byte 'target' of a matrix. Line n waits
  // behind delays[n] bytes of another container after it completes.
  function automatic void stream_timing(input int aligned, input int target,
                                        input int delays[$], output stream_line_t timing[$]);
    real    phase;
    longint header, previous_end;
    // whole matrices ahead, so that no line lies before the stream start
    phase = real'(8 * MATRIX_BYTES + target - delays[aligned]) * BYTE_NS -
            real'(aligned) * LINE_NS;
    previous_end = 0;
    timing.delete();
    foreach (delays[line]) begin
      header = longint'($ceil((real'(line) * LINE_NS + phase) / BYTE_NS)) + delays[line];
      if (header < previous_end) header = previous_end;
      while (header % BLOCK_BYTES < 3 || (header + LINE_BYTES) % BLOCK_BYTES < 3)
        header++;
      previous_end = header + LINE_BYTES;
      timing.push_back('{decoded_ns(header + 5), decoded_ns(header + LINE_BYTES - 1),
                         pins_ns(header + 6) > pins_ns(header + 7) ? pins_ns(header + 6)
                                                                   : pins_ns(header + 7)});
    end
  endfunction

  // Stream time is mapped to simulation time with the first line's lb_start
  // two camera lines from now
  real stream_origin_ps;

  function automatic real stream_ps(input real stream_ns);
    return stream_origin_ps + stream_ns * 1000.0;
  endfunction

  // One line written from lb_start to lb_commit at the stream's times, its
  // pixel pairs spread evenly over the cycles between
  task automatic stream_line(input int frame, input int number, input stream_line_t timing,
                             output bit accepted);
    longint first, span, written;
    while ($realtime < stream_ps(timing.start)) @(negedge dec_clk);
    accepted = lb_ready;
    lb_start = 1'b1;
    first    = dec_cycle;
    span     = longint'((stream_ps(timing.commit) - $realtime) / (2.0 * dec_half)) - 1;
    @(negedge dec_clk);
    lb_start = 1'b0;
    written  = 0;
    for (longint cycle = 0; cycle < span; cycle++) begin
      if ((cycle + 1) * 1024 / span > written) begin
        lb_write   = 1'b1;
        lb_address = 10'(written);
        lb_data    = {pixel_value(frame, number, 2 * int'(written) + 1),
                      pixel_value(frame, number, 2 * int'(written))};
        written++;
      end else begin
        lb_write = 1'b0;
      end
      @(negedge dec_clk);
    end
    lb_write   = 1'b0;
    lb_commit  = 1'b1;
    commit_cycle[frame * 4096 + number] = sys_cycle;
    lb_line    = 11'(number);
    lb_frame   = 8'(frame);
    lb_flagged = 1'b0;
    @(negedge dec_clk);
    lb_commit  = 1'b0;
    check(written == 1024 && dec_cycle - first > 1025, "stream line: write span");
  endtask

  // A frame of the stream with the lines in 'lost' left out
  task automatic stream_frame(input int frame, input stream_line_t timing[$], input int lost[$]);
    bit accepted;
    stream_origin_ps = $realtime + 2.0 * LINE_NS * 1000.0 - timing[0].start * 1000.0;
    foreach (timing[line]) begin
      if (line inside {lost}) continue;
      stream_line(frame, line, timing[line], accepted);
      check(accepted, $sformatf("stream line %0d.%0d refused", frame, line));
    end
  endtask

  // Two frames of the stream, ACTIVE lines each with BLANK line periods
  // between them. Line 0 of the first starts at the camera's pace, which
  // resumes after the last line of the second.
  task automatic stream_frame_pair(input int frame, input stream_line_t timing[$], input int lost[$]);
    bit accepted;
    int number;
    stream_origin_ps = $realtime + real'(next_line_at - dec_cycle) * 2.0 * dec_half -
                       timing[0].start * 1000.0;
    foreach (timing[index]) begin
      if (index inside {lost} || (index >= ACTIVE && index < ACTIVE + BLANK)) continue;
      number = index < ACTIVE ? index : index - ACTIVE - BLANK;
      stream_line(index < ACTIVE ? frame : frame + 1, number, timing[index], accepted);
      check(accepted, $sformatf("stream line %0d.%0d refused", index < ACTIVE ? frame : frame + 1,
                                number));
    end
    next_line_at = dec_cycle + longint'((stream_ps(timing[timing.size() - 1].start + LINE_NS) -
                                         $realtime) / (2.0 * dec_half));
  endtask

  // dec_clk cycles in a number of sys_clk cycles
  function automatic longint dec_cycles(input longint sys_cycles);
    return longint'(real'(sys_cycles) * 8000.0 / (2.0 * dec_half));
  endfunction

  // -------------------------------------------------------------------------
  // output monitor, sampled on the falling edge of sys_clk

  typedef struct {
    int     frame;          // from pixel 0, 5 bits
    int     line;
    bit     intact;         // every pixel matches the pattern of that identity
    bit     zero;           // every pixel zero
    int     first_flag;     // -1 when VFLAG never rose
    bit     flag_to_end;    // VFLAG high from first_flag to the last pixel
    longint start;
  } line_seen_t;

  typedef struct {
    line_seen_t lines[$];
    bit         status;
    longint     start;
    longint     finish;
  } frame_seen_t;

  frame_seen_t frames[$];
  frame_seen_t current;

  longint sys_cycle = 0;
  bit     timing_checks = 1'b1;
  bit     fv_last = 0, lv_last = 0;
  longint fv_rose = 0, fv_fell = -1000, lv_rose = 0, lv_fell = -1000;
  int     lv_length = 0;
  logic [15:0] pixels [2048];
  logic [15:0] stamp_word;
  bit          flags [2048];
  bit          frame_ending = 0;

  always @(negedge sys_clk) begin
    sys_cycle++;

    if (sys_rst) begin
      fv_last = 0;
      lv_last = 0;
      frame_ending = 0;
      current.lines.delete();
    end else begin
      // frame status is valid from the cycle VFV has fallen
      if (frame_ending) begin
        current.status = frame_status;
        frames.push_back(current);
        current.lines.delete();
        frame_ending = 0;
      end

      if (vid_fv && !fv_last) begin
        fv_rose = sys_cycle;
        current.start = sys_cycle;
        if (timing_checks)
          check_timing(sys_cycle - fv_fell >= MIN_LOW, $sformatf("VFV low for %0d cycles", sys_cycle - fv_fell));
      end

      if (vid_lv) begin
        if (!lv_last) begin
          lv_rose = sys_cycle;
          lv_length = 0;
          if (timing_checks) begin
            check_timing(vid_fv, "VLV outside VFV");
            check_timing(sys_cycle - fv_rose >= LEAD, "VFV lead short");
            check_timing(current.lines.size() == 0 || sys_cycle - lv_fell >= GAP,
                  $sformatf("gap between lines %0d cycles", sys_cycle - lv_fell));
          end
        end
        if (lv_length < 2048) begin
          pixels[lv_length] = vid_data;
          flags[lv_length]  = vid_flag;
        end
        lv_length++;
      end else begin
        // VD outside VLV is zero apart from the port's own timestamp words
        if (timing_checks) begin
          case (vid_fv ? sys_cycle - fv_rose : 0)
            8:       stamp_word = frame_stamp[15:0];
            9:       stamp_word = frame_stamp[31:16];
            10:      stamp_word = frame_stamp[47:32];
            11:      stamp_word = frame_stamp[63:48];
            12:      stamp_word = frame_flags;
            default: stamp_word = '0;
          endcase
          check_timing(vid_data == stamp_word && !vid_flag, "data or VFLAG outside VLV");
        end
        if (lv_last) begin
          line_seen_t seen;
          lv_fell = sys_cycle;
          if (timing_checks)
            check_timing(lv_length == 2048, $sformatf("VLV high for %0d cycles", lv_length));
          seen.frame       = int'(pixels[0][15:11]);
          seen.line        = int'(pixels[0][10:0]);
          seen.intact      = 1;
          seen.zero        = 1;
          seen.first_flag  = -1;
          seen.flag_to_end = 1;
          seen.start       = lv_rose;
          for (int x = 0; x < 2048; x++) begin
            if (pixels[x] != pixel_value(seen.frame, seen.line, x)) seen.intact = 0;
            if (pixels[x] != '0) seen.zero = 0;
            if (flags[x] && seen.first_flag < 0) seen.first_flag = x;
            if (seen.first_flag >= 0 && !flags[x]) seen.flag_to_end = 0;
          end
          current.lines.push_back(seen);
        end
      end

      if (!vid_fv && fv_last) begin
        fv_fell = sys_cycle;
        current.finish = sys_cycle;
        frame_ending = 1;
        if (timing_checks)
          check_timing(sys_cycle - lv_fell >= GAP, $sformatf("VFV lag %0d cycles", sys_cycle - lv_fell));
      end

      fv_last = vid_fv;
      lv_last = vid_lv;
    end
  end

  // -------------------------------------------------------------------------
  // checking utilities

  task automatic next_frame(output frame_seen_t frame, input int timeout_cycles = 400000);
    longint limit = sys_cycle + timeout_cycles;
    while (frames.size() == 0 && sys_cycle < limit) @(negedge sys_clk);
    if (frames.size() == 0) begin
      check(0, "no frame arrived");
      frame.lines.delete();
      frame.status = 0;
      return;
    end
    frame = frames.pop_front();
  endtask

  function automatic bit is_blank(input frame_seen_t frame);
    if (frame.lines.size() == 0) return 0;
    foreach (frame.lines[index])
      if (!frame.lines[index].zero || frame.lines[index].first_flag != 0 ||
          !frame.lines[index].flag_to_end) return 0;
    return 1;
  endfunction

  // Take blank frames until the next camera frame, which is returned
  task automatic skip_blank(output frame_seen_t frame, output int blank_count);
    blank_count = 0;
    next_frame(frame);
    while (is_blank(frame) && blank_count < 50) begin
      check(frame.status, "blank frame without frame status");
      blank_count++;
      next_frame(frame);
    end
  endtask

  function automatic bit real_line(input line_seen_t seen, input int frame, input int line,
                                  input bit flagged);
    return seen.intact && seen.frame == (frame & 31) && seen.line == line &&
           (flagged ? seen.first_flag == 0 && seen.flag_to_end : seen.first_flag < 0);
  endfunction

  function automatic bit substitute_line(input line_seen_t seen);
    return seen.zero && seen.first_flag == 0 && seen.flag_to_end;
  endfunction

  // Expected lines: number >= 0 is a real line, -1 a substitute line
  task automatic check_frame(input frame_seen_t frame, input int frame_number,
                             input int numbers[$], input int flagged[$],
                             input bit status, input string name);
    check(frame.lines.size() == numbers.size(),
          $sformatf("%s: %0d lines, expected %0d", name, frame.lines.size(), numbers.size()));
    for (int index = 0; index < numbers.size() && index < frame.lines.size(); index++) begin
      if (numbers[index] < 0)
        check(substitute_line(frame.lines[index]), $sformatf("%s: line %0d not a substitute", name, index));
      else
        check(real_line(frame.lines[index], frame_number, numbers[index], flagged[index] != 0),
              $sformatf("%s: line %0d is %0d.%0d intact %0b flag %0d, expected %0d.%0d flagged %0d",
                        name, index, frame.lines[index].frame, frame.lines[index].line,
                        frame.lines[index].intact, frame.lines[index].first_flag,
                        frame_number & 31, numbers[index], flagged[index]));
    end
    check(frame.status == status, $sformatf("%s: frame status %0b", name, frame.status));
  endtask

  function automatic bit frame_has(input frame_seen_t frame, input int frame_number, input int line);
    foreach (frame.lines[index])
      if (frame.lines[index].intact && frame.lines[index].frame == (frame_number & 31) &&
          frame.lines[index].line == line) return 1;
    return 0;
  endfunction

  task automatic wait_sys(input int cycles);
    repeat (cycles) @(negedge sys_clk);
  endtask

  task automatic wait_port_line(input int line, input int pixel);
    while (!(dut.mode_live && dut.state == 2'd2 && !dut.line_substitute &&
             dut.head_line == 11'(line) && dut.pixel == 11'(pixel))) @(negedge sys_clk);
  endtask

  // Link drop at pixel 700 of line 2, armed by the dropout test
  bit drop_armed = 1'b0;

  always @(negedge sys_clk)
    if (drop_armed && dut.mode_live && dut.state == 2'd2 && !dut.line_substitute &&
        dut.head_line == 11'd2 && dut.pixel == 11'd700) begin
      link_up    = 1'b0;
      drop_armed = 1'b0;
    end

  // -------------------------------------------------------------------------
  // tests

  frame_seen_t frame;
  int          blank_count;
  int          numbers[$];
  int          flagged[$];
  logic [15:0] substitutes_before, blanks_before, partials_before, dropped_before;
  bit          accepted;
  longint      last_commit;

  initial begin
    #100000.0;
    @(negedge dec_clk) dec_rst = 1'b0;
    @(negedge sys_clk) sys_rst = 1'b0;

    // Blank frames with the register geometry while the link is down
    begin
      longint first_start;
      frame_seen_t blank_frame;
      next_frame(blank_frame);
      next_frame(blank_frame);
      first_start = blank_frame.start;
      check(is_blank(blank_frame) && blank_frame.lines.size() == ACTIVE,
            $sformatf("blank frame: %0d lines", blank_frame.lines.size()));
      for (int index = 1; index < blank_frame.lines.size(); index++)
        check(blank_frame.lines[index].start - blank_frame.lines[index - 1].start == PERIOD,
              "blank frame: line period");
      check(blank_frame.lines[0].start - blank_frame.start == LEAD, "blank frame: VFV lead");
      check(blank_frame.status, "blank frame: frame status clear");
      next_frame(blank_frame);
      check(blank_frame.start - first_start == (ACTIVE + BLANK) * PERIOD,
            $sformatf("blank frame: frame period %0d", blank_frame.start - first_start));
      check(!port_live, "blank frame: port_live high");
      check(blank_frames >= 3, "blank frame: counter");
    end

    // Link up: the blank frame ends at a line boundary and frame 1 follows
    link_up = 1'b1;
    wait_sys(20);
    next_line_at = dec_cycle;
    fork
      begin
        camera_frame(1, ACTIVE);
        camera_blanking(BLANK);
        camera_frame(2, ACTIVE);
      end
      begin
        skip_blank(frame, blank_count);
        check_frame(frame, 1, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b0, "frame 1");
        check(port_live, "frame 1: port_live low");
        next_frame(frame);
        check_frame(frame, 2, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b0, "frame 2");
        // commit to the first VLV of a frame, with the 32-cycle lead
        $display("commit to first pixel of a frame: %0d sys_clk cycles",
                 frame.lines[0].start - commit_cycle[2 * 4096]);
        check(frame.lines[0].start - commit_cycle[2 * 4096] <= 45, "commit to first pixel");
      end
    join

    // A flagged line sets VFLAG on that line and the frame status
    camera_blanking(BLANK);
    fork
      for (int line = 0; line < ACTIVE; line++) camera_line(3, line, line == 2);
      begin
        next_frame(frame);
        check_frame(frame, 3, '{0, 1, 2, 3, 4, 5}, '{0, 0, 1, 0, 0, 0}, 1'b1, "flagged line");
      end
    join

    // A line aborted in mid-write is replaced by one substitute line
    substitutes_before = substitute_lines;
    camera_blanking(BLANK);
    fork
      for (int line = 0; line < ACTIVE; line++) camera_line(4, line, 1'b0, line == 3 ? 500 : -1);
      begin
        next_frame(frame);
        check_frame(frame, 4, '{0, 1, 2, -1, 4, 5}, '{0, 0, 0, 1, 0, 0}, 1'b1, "missing line");
      end
    join
    check(substitute_lines == substitutes_before + 1, "substitute counter");

    // Lines missing at the end are replaced once the line timeout passes, and
    // line 0 then starts the next frame
    camera_blanking(BLANK);
    fork
      begin
        for (int line = 0; line < 4; line++) camera_line(5, line);
        camera_blanking(BLANK + 2);
        camera_frame(6, ACTIVE);
      end
      begin
        next_frame(frame);
        check_frame(frame, 5, '{0, 1, 2, 3, -1, -1}, '{0, 0, 0, 0, 1, 1}, 1'b1, "short frame");
        next_frame(frame);
        check_frame(frame, 6, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b0, "after short frame");
      end
    join

    // A new frame number without line 0 starts a frame with substitutes. The
    // lost lines still take the camera's time, so the line timeout fills the
    // end of the frame before.
    camera_blanking(BLANK);
    fork
      begin
        camera_line(7, 0);
        camera_line(7, 1);
        camera_blanking(ACTIVE - 2 + BLANK + 2);
        for (int line = 2; line < ACTIVE; line++) camera_line(8, line);
      end
      begin
        next_frame(frame);
        check_frame(frame, 7, '{0, 1, -1, -1, -1, -1}, '{0, 0, 1, 1, 1, 1}, 1'b1,
                    "frame cut by a new number");
        next_frame(frame);
        check_frame(frame, 8, '{-1, -1, 2, 3, 4, 5}, '{1, 1, 0, 0, 0, 0}, 1'b1, "frame without line 0");
      end
    join

    // A number the frame has already passed is dropped
    dropped_before = dropped_lines;
    camera_blanking(BLANK);
    fork
      begin
        camera_line(20, 0);
        camera_line(20, 1);
        camera_line(20, 2);
        camera_line(20, 1);
        for (int line = 3; line < ACTIVE; line++) camera_line(20, line);
      end
      begin
        next_frame(frame);
        check_frame(frame, 20, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b1, "line out of order");
      end
    join
    check(dropped_lines == dropped_before + 1, "line out of order: dropped line count");

    // Line 0 of the next frame ends a short frame before the timeout passes,
    // and the missing lines are not replaced
    substitutes_before = substitute_lines;
    camera_blanking(BLANK);
    fork
      begin
        for (int line = 0; line < 4; line++) camera_line(21, line);
        camera_frame(22, ACTIVE);
      end
      begin
        next_frame(frame);
        check_frame(frame, 21, '{0, 1, 2, 3}, '{0, 0, 0, 0}, 1'b1, "frame ended by line 0");
        next_frame(frame);
        check_frame(frame, 22, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b0,
                    "after a frame ended by line 0");
      end
    join
    check(substitute_lines == substitutes_before, "frame ended by line 0: substitutes sent");

    // R2-6, normal traffic: commits bunched by the matrix reads at the link's
    // extremes. Every other line waits behind a maximal Ethernet container, so
    // the frame holds the longest (31.3 us) and shortest (12.6 us) spacings.
    begin
      stream_line_t timing[$];
      int           delays[$];
      int           lost[$];
      real          longest, shortest;
      int           timer_peak;
      bit           frame_done;

      active_lines = 11'(STREAM_LINES);
      for (int line = 0; line < STREAM_LINES; line++)
        delays.push_back(line % 2 == 1 ? ETHERNET_BYTES : 0);
      stream_timing(0, 3827, delays, timing);
      longest  = 0.0;
      shortest = 1.0e9;
      for (int line = 1; line < STREAM_LINES; line++) begin
        if (timing[line].commit - timing[line - 1].commit > longest)
          longest = timing[line].commit - timing[line - 1].commit;
        if (timing[line].commit - timing[line - 1].commit < shortest)
          shortest = timing[line].commit - timing[line - 1].commit;
      end
      $display("normal traffic: commit spacing %0.3f to %0.3f us", shortest / 1000.0,
               longest / 1000.0);
      check(longest > 31250.0 && shortest < 12700.0, "normal traffic: spacing extremes not reached");

      substitutes_before = substitute_lines;
      dropped_before     = dropped_lines;
      timer_peak         = 0;
      frame_done         = 1'b0;
      fork
        stream_frame(23, timing, lost);
        begin
          next_frame(frame);
          frame_done = 1'b1;
        end
        while (!frame_done) begin
          @(negedge sys_clk);
          if (dut.mode_live && dut.state != 2'd0 && int'(dut.line_timer) > timer_peak)
            timer_peak = int'(dut.line_timer);
        end
      join
      numbers.delete();
      flagged.delete();
      for (int line = 0; line < STREAM_LINES; line++) begin
        numbers.push_back(line);
        flagged.push_back(0);
      end
      check_frame(frame, 23, numbers, flagged, 1'b0, "normal traffic");
      check(substitute_lines == substitutes_before && dropped_lines == dropped_before,
            "normal traffic: a line was replaced or dropped");
      $display("normal traffic: line timer peak %0d of %0d cycles", timer_peak, TIMEOUT);
      check(timer_peak < TIMEOUT, "normal traffic: line timer expired");
    end

    // R2-6: one, two and three lines lost in a row. The line after the run has
    // the worst pixel position (header at offset 232 of block 62), and every
    // line before the run waits behind a maximal Ethernet container.
    for (int run = 1; run <= 3; run++) begin
      stream_line_t timing[$];
      int           delays[$];
      int           lost[$];
      int           after;
      real          latency, to_substitute;

      // block variables here are static, so the queues are emptied each run
      delays.delete();
      lost.delete();
      after = RUN_START + run;
      for (int line = 0; line < STREAM_LINES; line++)
        delays.push_back(line < RUN_START ? ETHERNET_BYTES : 0);
      stream_timing(after, 14988, delays, timing);
      numbers.delete();
      flagged.delete();
      for (int line = 0; line < STREAM_LINES; line++) begin
        if (line >= RUN_START && line < after) begin
          lost.push_back(line);
          numbers.push_back(-1);
          flagged.push_back(1);
        end else begin
          numbers.push_back(line);
          flagged.push_back(0);
        end
      end

      substitutes_before = substitute_lines;
      dropped_before     = dropped_lines;
      fork
        stream_frame(23 + run, timing, lost);
        next_frame(frame);
      join
      check_frame(frame, 23 + run, numbers, flagged, 1'b1, $sformatf("%0d lost", run));
      check(substitute_lines == substitutes_before + 16'(run) && dropped_lines == dropped_before,
            $sformatf("%0d lost: %0d substitutes and %0d dropped lines", run,
                      substitute_lines - substitutes_before, dropped_lines - dropped_before));

      if (frame.lines.size() == STREAM_LINES) begin
        latency = real'(frame.lines[after].start) * 8000.0 - stream_ps(timing[after].pin);
        $display("%0d lost: line %0d left %0.2f us after its pixel 0 reached the pins, %0.2f us after its commit",
                 run, after, latency / 1.0e6,
                 real'(frame.lines[after].start - commit_cycle[(23 + run) * 4096 + after]) * 0.008);
        check(latency < LOST_LATENCY_LIMIT[run - 1] * 1.0e6,
              $sformatf("%0d lost: latency above %0.1f us", run, LOST_LATENCY_LIMIT[run - 1]));

        // Substitutes that the timeout sends leave one timeout after the last
        // line's commit and then one line period apart
        if (run == 3) begin
          to_substitute = real'(frame.lines[RUN_START].start -
                                commit_cycle[(23 + run) * 4096 + RUN_START - 1]);
          check(to_substitute >= TIMEOUT && to_substitute <= TIMEOUT + 16,
                $sformatf("3 lost: first substitute %0.0f cycles after the commit", to_substitute));
          for (int index = RUN_START + 1; index < after; index++)
            check(frame.lines[index].start - frame.lines[index - 1].start == PERIOD,
                  "3 lost: substitutes not one line period apart");
        end
      end
    end
    active_lines = 11'(ACTIVE);
    next_line_at = dec_cycle + 2 * CAMERA_LINE;

    // R2-9: line 10 arrives as 1,500 and line 11 is lost. The wrong number is
    // dropped, both places get substitutes by time, and line 12 waits for no
    // more than the second of them.
    active_lines = 11'd1536;
    substitutes_before = substitute_lines;
    dropped_before     = dropped_lines;
    fork
      begin
        for (int line = 0; line < 10; line++) begin
          camera_line(30, line);
          if (line == 0) begin
            wait_sys(400);
            active_lines = 11'(ACTIVE);
          end
        end
        camera_line(30, 1500);
        camera_blanking(1);
        for (int line = 12; line < 16; line++) camera_line(30, line);
        camera_frame(31, ACTIVE);
      end
      begin
        next_frame(frame);
        check_frame(frame, 30, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, -1, -1, 12, 13, 14, 15},
                    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0}, 1'b1, "line number jump");
        if (frame.lines.size() == 16)
          check(frame.lines[12].start - commit_cycle[30 * 4096 + 12] <= 2048 + GAP,
                $sformatf("line number jump: line 12 waited %0d cycles",
                          frame.lines[12].start - commit_cycle[30 * 4096 + 12]));
        next_frame(frame);
        check_frame(frame, 31, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b0, "after a number jump");
      end
    join
    check(dropped_lines == dropped_before + 1 && substitute_lines == substitutes_before + 2,
          $sformatf("line number jump: %0d substitutes and %0d dropped lines",
                    substitute_lines - substitutes_before, dropped_lines - dropped_before));

    // R2-9: a wrong number 13 us after line 3 and line 5 another 17 us later,
    // as a matrix read can bunch them. The dropped line's time still counts
    // towards the jump that line 5 may make.
    active_lines = 11'd8;
    substitutes_before = substitute_lines;
    dropped_before     = dropped_lines;
    camera_blanking(BLANK);
    fork
      begin
        for (int line = 0; line < 4; line++) begin
          camera_line(29, line);
          if (line == 0) begin
            wait_sys(400);
            active_lines = 11'(ACTIVE);
          end
        end
        last_commit = dec_cycle;
        line_at(last_commit + 1170, 29, 1500);
        line_at(last_commit + 2700, 29, 5);
        next_line_at = dec_cycle + CAMERA_LINE;
        camera_line(29, 6);
        camera_line(29, 7);
      end
      begin
        next_frame(frame);
        check_frame(frame, 29, '{0, 1, 2, 3, -1, 5, 6, 7}, '{0, 0, 0, 0, 1, 0, 0, 0}, 1'b1,
                    "wrong number in a matrix read");
      end
    join
    check(dropped_lines == dropped_before + 1 && substitute_lines == substitutes_before + 1,
          "wrong number in a matrix read: dropped or substitute line count");

    // R2-9: a number equal to the active line count, within the periods since
    // the last line, is dropped rather than taken as a later line
    substitutes_before = substitute_lines;
    dropped_before     = dropped_lines;
    camera_blanking(BLANK);
    fork
      begin
        for (int line = 0; line < 5; line++) camera_line(27, line);
        last_commit = dec_cycle;
        line_at(last_commit + 1890, 27, ACTIVE);
        line_at(last_commit + 3150, 27, 5);
        next_line_at = dec_cycle + CAMERA_LINE;
      end
      begin
        next_frame(frame);
        check_frame(frame, 27, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b1,
                    "number at the active line count");
      end
    join
    check(dropped_lines == dropped_before + 1 && substitute_lines == substitutes_before,
          "number at the active line count: dropped or substitute line count");

    // A number above the active line count as the first line after the link
    // returns is dropped, and the partial frame starts at the next line
    camera_blanking(BLANK);
    while (dec_cycle < next_line_at) @(negedge dec_clk);
    link_up = 1'b0;
    while (port_live) @(negedge dec_clk);
    wait_sys(PERIOD);
    link_up = 1'b1;
    dropped_before = dropped_lines;
    next_line_at   = dec_cycle;
    frames.delete();
    fork
      begin
        camera_line(28, 2047);
        camera_line(28, 3);
        camera_line(28, 4);
        camera_line(28, 5);
      end
      begin
        skip_blank(frame, blank_count);
        check_frame(frame, 28, '{3, 4, 5}, '{0, 0, 0}, 1'b1, "number above the active line count");
      end
    join
    check(dropped_lines == dropped_before + 1, "number above the active line count: dropped line count");

    // DR-12: back-to-back lines fill all three slots while the port is busy.
    // The frame is eight lines long so that a refused line has later ones.
    active_lines = 11'd8;
    camera_blanking(BLANK);
    while (dec_cycle < next_line_at) @(negedge dec_clk);
    lines_refused = 0;
    fork
      begin
        bit line_accepted [8];
        for (int line = 0; line < 7; line++) begin
          write_line(9, line, 1'b0, -1, line_accepted[line]);
          repeat (8) @(negedge dec_clk);
        end
        next_line_at = dec_cycle + CAMERA_LINE;
        camera_line(9, 7);
        line_accepted[7] = 1'b1;
        numbers.delete();
        flagged.delete();
        for (int line = 0; line < 8; line++) begin
          numbers.push_back(line_accepted[line] ? line : -1);
          flagged.push_back(line_accepted[line] ? 0 : 1);
        end
      end
      begin
        next_frame(frame);
      end
    join
    check(lines_refused >= 1, "back to back: no line was refused with three slots full");
    check_frame(frame, 9, numbers, flagged, lines_refused != 0, "back to back");
    for (int index = 1; index < frame.lines.size() && index < 5; index++)
      check(frame.lines[index].start - frame.lines[index - 1].start <= 2048 + GAP + 4,
            "back to back: port slower than 2,112 cycles a line");
    active_lines = 11'(ACTIVE);

    // Dropout: the line in progress ends flagged, buffered lines are flushed
    camera_blanking(BLANK);
    partials_before = partial_frames;
    fork
      begin
        camera_line(10, 0);
        camera_line(10, 1);
        // two more lines wait in the buffer when the link drops
        drop_armed = 1'b1;
        write_line(10, 2, 1'b0, -1, accepted);
        write_line(10, 3, 1'b0, -1, accepted);
        while (drop_armed) @(negedge dec_clk);
        // a line written once the port is blank must never be sent either
        while (port_live) @(negedge dec_clk);
        wait_sys(200);
        write_line(10, 4, 1'b0, -1, accepted);
        wait_sys(3 * PERIOD);
        link_up = 1'b1;
        next_line_at = dec_cycle;
        camera_line(11, 3);
        camera_line(11, 4);
        camera_line(11, 5);
      end
      begin
        next_frame(frame);
        check(frame.lines.size() == 3 && real_line(frame.lines[0], 10, 0, 0) &&
              real_line(frame.lines[1], 10, 1, 0) &&
              frame.lines[2].intact && frame.lines[2].line == 2 &&
              frame.lines[2].first_flag > 600 && frame.lines[2].flag_to_end,
              "dropout: line in progress not finished with VFLAG");
        check(frame.status, "dropout: frame status clear");
        skip_blank(frame, blank_count);
        check(blank_count >= 1, "dropout: no blank frame");
        check(!frame_has(frame, 10, 3) && !frame_has(frame, 10, 4),
              "dropout: a flushed line was sent after recovery");
        check_frame(frame, 11, '{3, 4, 5}, '{0, 0, 0}, 1'b1, "dropout: partial frame");
      end
    join
    check(partial_frames == partials_before + 2, "dropout: partial frame count");

    // DR-11: a dec reset in mid-line finishes the line flagged from the right
    // slot, and the write port refuses a line in the first cycle after it
    camera_blanking(BLANK);
    fork
      begin
        camera_line(12, 0);
        camera_line(12, 1);
        wait_port_line(1, 1000);
        @(negedge dec_clk) dec_rst = 1'b1;
        repeat (20) @(negedge dec_clk);
        dec_rst = 1'b0;
        write_line(12, 2, 1'b0, -1, accepted, 1'b1);
        check(!accepted, "dec reset: line accepted in the first cycle after reset");
        wait_sys(2 * PERIOD);
        next_line_at = dec_cycle;
        camera_line(13, 2);
        camera_line(13, 3);
        camera_line(13, 4);
        camera_line(13, 5);
      end
      begin
        next_frame(frame);
        check(frame.lines.size() == 2 && real_line(frame.lines[0], 12, 0, 0) &&
              frame.lines[1].intact && frame.lines[1].line == 1 &&
              frame.lines[1].first_flag > 1000 && frame.lines[1].flag_to_end,
              "dec reset: line in progress not finished intact with VFLAG");
        check(frame.status, "dec reset: frame status clear");
        skip_blank(frame, blank_count);
        check(!frame_has(frame, 12, 2), "dec reset: refused line was sent");
        check_frame(frame, 13, '{2, 3, 4, 5}, '{0, 0, 0, 0}, 1'b1, "dec reset: partial frame");
      end
    join

    // Port stalled in a blank frame: three slots fill, the fourth line is
    // refused, and all three leave intact once the port switches
    link_up = 1'b0;
    wait_sys(PERIOD);
    link_up = 1'b1;
    dec_half = 1666.667;                 // 300 MHz writer
    @(posedge dut.blank_fv);
    repeat (4) @(negedge dec_clk);
    fork
      begin
        for (int line = 0; line < 4; line++) begin
          write_line(14, line, 1'b0, -1, accepted);
          check(accepted == (line < 3), $sformatf("stalled port: line %0d accepted %0b", line, accepted));
        end
        check(!dut.mode_live, "stalled port: switched before the slots were full");
        dec_half = 5555.556;
        next_line_at = dec_cycle + CAMERA_LINE;
        camera_line(14, 4);
        camera_line(14, 5);
      end
      begin
        skip_blank(frame, blank_count);
        check_frame(frame, 14, '{0, 1, 2, -1, 4, 5}, '{0, 0, 0, 1, 0, 0}, 1'b1, "stalled port");
      end
    join

    // sys reset in mid-line, and a line offered in the first cycle after it
    camera_blanking(BLANK);
    camera_line(15, 0);
    wait_port_line(0, 300);
    timing_checks = 1'b0;
    sys_rst = 1'b1;
    wait_sys(1);
    check(!vid_fv && !vid_lv && !vid_flag && vid_data == '0 && !port_live,
          "sys reset: outputs not cleared");
    // the write port refuses a line while the sys side is in reset
    repeat (6) @(negedge dec_clk);
    write_line(15, 1, 1'b0, 1000, accepted, 1'b1);
    check(!accepted, "sys reset: line accepted during the reset");
    frames.delete();
    @(negedge sys_clk) sys_rst = 1'b0;
    @(negedge dec_clk);
    while (dut.sys_rst_in_dec) @(negedge dec_clk);
    write_line(15, 1, 1'b0, -1, accepted, 1'b1);
    check(!accepted, "sys reset: line accepted before the flush");
    wait_sys(MIN_LOW + 10);
    timing_checks = 1'b1;
    next_line_at = dec_cycle + CAMERA_LINE;
    fork
      begin
        camera_blanking(BLANK);
        camera_frame(16, ACTIVE);
      end
      begin
        skip_blank(frame, blank_count);
        check(!frame_has(frame, 15, 0) && !frame_has(frame, 15, 1),
              "sys reset: a line from before the flush was sent");
        check_frame(frame, 16, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b0, "after sys reset");
      end
    join

    // Lines lost at the start of a frame, after a whole frame. The timer runs
    // on through the blanking and opens the frame itself, so the substitute
    // for line 0 leaves one timeout after line 0 was due. The line after the
    // run has the worst pixel position, and every line of the frame before
    // waits behind a maximal Ethernet container.
    for (int run = 1; run <= 3; run++) begin
      stream_line_t timing[$];
      int           delays[$];
      int           lost[$];
      int           after, first_frame;
      frame_seen_t  whole;
      longint       last_sent, opened, first_substitute, waiting, due;
      real          latency;
      string        name;

      delays.delete();
      lost.delete();
      numbers.delete();
      flagged.delete();
      after       = ACTIVE + BLANK + run;
      first_frame = 2 * run - 1;
      name        = $sformatf("%0d lost at frame start", run);
      for (int index = 0; index < 2 * ACTIVE + BLANK; index++)
        delays.push_back(index < ACTIVE ? ETHERNET_BYTES : 0);
      stream_timing(after, 14988, delays, timing);
      for (int line = 0; line < ACTIVE; line++) begin
        if (line < run) lost.push_back(ACTIVE + BLANK + line);
        numbers.push_back(line < run ? -1 : line);
        flagged.push_back(line < run ? 1 : 0);
      end

      substitutes_before = substitute_lines;
      dropped_before     = dropped_lines;
      camera_blanking(BLANK);
      fork
        stream_frame_pair(first_frame, timing, lost);
        begin
          next_frame(whole);
          next_frame(frame);
        end
      join
      check_frame(whole, first_frame, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b0,
                  {name, ": frame before"});
      check_frame(frame, first_frame + 1, numbers, flagged, 1'b1, name);
      check(substitute_lines == substitutes_before + 16'(run) && dropped_lines == dropped_before,
            $sformatf("%s: %0d substitutes and %0d dropped lines", name,
                      substitute_lines - substitutes_before, dropped_lines - dropped_before));

      if (frame.lines.size() == ACTIVE) begin
        latency = real'(frame.lines[run].start) * 8000.0 - stream_ps(timing[after].pin);
        $display("%s: line %0d left %0.2f us after its pixel 0 reached the pins, %0.2f us after its commit",
                 name, run, latency / 1.0e6,
                 real'(frame.lines[run].start - commit_cycle[(first_frame + 1) * 4096 + run]) * 0.008);
        check(latency < LOST_LATENCY_LIMIT[run - 1] * 1.0e6,
              $sformatf("%s: latency above %0.1f us", name, LOST_LATENCY_LIMIT[run - 1]));

        // Opened at expiry BLANK + 1 after the commit of the last line sent,
        // with the substitute for line 0 one lead later
        last_sent        = commit_cycle[first_frame * 4096 + ACTIVE - 1];
        opened           = frame.start - last_sent;
        first_substitute = frame.lines[0].start - last_sent;
        $display("%s: frame opened %0d cycles after the last commit, line %0d committed %0d cycles after",
                 name, opened, run, commit_cycle[(first_frame + 1) * 4096 + run] - last_sent);
        check(opened >= TIMEOUT + BLANK * PERIOD && opened <= TIMEOUT + BLANK * PERIOD + 16,
              $sformatf("%s: frame opened %0d cycles after the last commit", name, opened));
        check(first_substitute >= TIMEOUT + BLANK * PERIOD + LEAD &&
              first_substitute <= TIMEOUT + BLANK * PERIOD + LEAD + 16,
              $sformatf("%s: first substitute %0d cycles after the last commit", name,
                        first_substitute));

        // Each further substitute leaves at the timer's next expiry, one line
        // period after the one before (after the frame opened, for line 1),
        // or straight after it once line 'run' waits
        waiting = commit_cycle[(first_frame + 1) * 4096 + run];
        for (int index = 1; index < run; index++) begin
          due = frame.lines[index - 1].start + (index == 1 ? PERIOD - LEAD : PERIOD);
          if (waiting + 16 < due)
            due = waiting > frame.lines[index - 1].start + 2048 + GAP ?
                  waiting : frame.lines[index - 1].start + 2048 + GAP;
          check(frame.lines[index].start >= due && frame.lines[index].start <= due + 16,
                $sformatf("%s: substitute %0d at cycle %0d left %0d cycles after the one before, %0d after line %0d committed",
                          name, index, frame.lines[index].start,
                          frame.lines[index].start - frame.lines[index - 1].start,
                          frame.lines[index].start - waiting, run));
        end
      end
    end

    // Line 0 arrives while the substitute that the timer sent for it is
    // leaving. It is a passed number, so it is dropped and starts no frame.
    substitutes_before = substitute_lines;
    dropped_before     = dropped_lines;
    camera_blanking(BLANK);
    fork
      begin
        camera_frame(7, ACTIVE);
        last_commit = dec_cycle;
        line_at(last_commit + dec_cycles(TIMEOUT + BLANK * PERIOD + LEAD + 1024), 8, 0);
        next_line_at = dec_cycle + CAMERA_LINE;
        for (int line = 1; line < ACTIVE; line++) camera_line(8, line);
      end
      begin
        next_frame(frame);
        check_frame(frame, 7, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b0,
                    "late line 0: frame before");
        next_frame(frame);
        check_frame(frame, 8, '{-1, 1, 2, 3, 4, 5}, '{1, 0, 0, 0, 0, 0}, 1'b1, "late line 0");
      end
    join
    if (frame.lines.size() != 0)
      check(commit_cycle[8 * 4096] > frame.lines[0].start &&
            commit_cycle[8 * 4096] < frame.lines[0].start + 2048,
            "late line 0: line 0 not committed while its substitute was leaving");
    check(dropped_lines == dropped_before + 1 && substitute_lines == substitutes_before + 1,
          $sformatf("late line 0: %0d substitutes and %0d dropped lines",
                    substitute_lines - substitutes_before, dropped_lines - dropped_before));

    // A camera that stops sending video with its link up costs one frame of
    // substitutes, and the port then waits for a line
    substitutes_before = substitute_lines;
    blanks_before      = blank_frames;
    camera_blanking(BLANK);
    fork
      camera_frame(9, ACTIVE);
      begin
        next_frame(frame);
        check_frame(frame, 9, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b0,
                    "camera stopped: frame before");
        next_frame(frame);
        check_frame(frame, 10, '{-1, -1, -1, -1, -1, -1}, '{1, 1, 1, 1, 1, 1}, 1'b1,
                    "camera stopped");
      end
    join
    if (frame.lines.size() == ACTIVE) begin
      check(frame.start - commit_cycle[9 * 4096 + ACTIVE - 1] >= TIMEOUT + BLANK * PERIOD &&
            frame.start - commit_cycle[9 * 4096 + ACTIVE - 1] <= TIMEOUT + BLANK * PERIOD + 16,
            $sformatf("camera stopped: frame opened %0d cycles after the last commit",
                      frame.start - commit_cycle[9 * 4096 + ACTIVE - 1]));
      for (int index = 1; index < ACTIVE; index++)
        check(frame.lines[index].start - frame.lines[index - 1].start == (index == 1 ? PERIOD - LEAD : PERIOD),
              $sformatf("camera stopped: substitute %0d at cycle %0d left %0d cycles after the one before",
                        index, frame.lines[index].start,
                        frame.lines[index].start - frame.lines[index - 1].start));
    end
    begin
      bit fv_seen;
      fv_seen = 1'b0;
      repeat (4 * (ACTIVE + BLANK) * PERIOD) begin
        @(negedge sys_clk);
        if (vid_fv) fv_seen = 1'b1;
      end
      check(!fv_seen && frames.size() == 0, "camera stopped: a second frame started");
    end
    check(port_live && blank_frames == blanks_before, "camera stopped: port left the camera");
    check(substitute_lines == substitutes_before + 16'(ACTIVE),
          $sformatf("camera stopped: %0d substitutes", substitute_lines - substitutes_before));

    next_line_at = dec_cycle;
    fork
      camera_frame(14, ACTIVE);
      begin
        next_frame(frame);
        check_frame(frame, 14, '{0, 1, 2, 3, 4, 5}, '{0, 0, 0, 0, 0, 0}, 1'b0, "camera resumed");
      end
    join

    // A frame ended by a dropout has not reached its active line count, so
    // the timer does not open a frame after it. Blank frames go on while the
    // camera stays silent with its link up.
    camera_blanking(BLANK);
    substitutes_before = substitute_lines;
    fork
      begin
        camera_line(15, 0);
        camera_line(15, 1);
        wait_port_line(1, 1000);
        link_up = 1'b0;
        while (port_live) @(negedge dec_clk);
        wait_sys(PERIOD);
        link_up = 1'b1;
      end
      begin
        next_frame(frame);
        check(frame.lines.size() == 2 && real_line(frame.lines[0], 15, 0, 0) &&
              frame.lines[1].intact && frame.lines[1].line == 1 && frame.lines[1].flag_to_end,
              "silent after dropout: frame before");
      end
    join
    wait_sys(4 * (ACTIVE + BLANK) * PERIOD);
    check(frames.size() >= 3, $sformatf("silent after dropout: %0d blank frames", frames.size()));
    foreach (frames[index])
      check(is_blank(frames[index]), "silent after dropout: a frame that is not blank");
    check(!port_live && substitute_lines == substitutes_before,
          "silent after dropout: the port opened a camera frame");

    // The partial frame after the switch ends at its active line count, so
    // the timer runs on through the blanking after it and opens the next
    // frame when its lines 0 and 1 are lost
    next_line_at = dec_cycle;
    fork
      begin
        for (int line = 3; line < ACTIVE; line++) camera_line(16, line);
        camera_blanking(BLANK + 2);
        for (int line = 2; line < ACTIVE; line++) camera_line(17, line);
      end
      begin
        skip_blank(frame, blank_count);
        check_frame(frame, 16, '{3, 4, 5}, '{0, 0, 0}, 1'b1, "partial frame before lost lines");
        next_frame(frame);
        check_frame(frame, 17, '{-1, -1, 2, 3, 4, 5}, '{1, 1, 0, 0, 0, 0}, 1'b1,
                    "lost lines after a partial frame");
      end
    join
    if (frame.lines.size() == ACTIVE)
      check(frame.start - commit_cycle[16 * 4096 + ACTIVE - 1] >= TIMEOUT + BLANK * PERIOD &&
            frame.start - commit_cycle[16 * 4096 + ACTIVE - 1] <= TIMEOUT + BLANK * PERIOD + 16,
            $sformatf("lost lines after a partial frame: frame opened %0d cycles after the last commit",
                      frame.start - commit_cycle[16 * 4096 + ACTIVE - 1]));

    check(timing_failures == 0, "port timing held throughout");
    $display("simulated %0.2f ms", $realtime / 1.0e9);
    $display("video_port: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "video_port test failed");
    $finish;
  end

  initial begin
    #20000000000.0;
    $fatal(1, "video_port test timed out");
  end

endmodule
