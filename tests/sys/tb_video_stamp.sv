// Video port timestamps: in-band words, flags, frame strobe and frame count
`timescale 1ps / 1fs

module tb_video_stamp;

  `include "checks.svh"

  localparam string NAME        = "video_stamp";
  localparam int    ACTIVE      = 6;
  localparam int    PERIOD      = 2604;
  localparam int    BLANK       = 2;
  localparam int    CAMERA_LINE = 1875;   // dec_clk cycles per camera line, 20.833 us

  // flags word
  localparam logic [15:0] VALID    = 16'h0001;
  localparam logic [15:0] BLANKED  = 16'h0002;
  localparam logic [15:0] NO_LINE0 = 16'h0004;
  localparam logic [15:0] RELOADED = 16'h0008;
  localparam logic [15:0] NO_MARK  = 16'h0010;

  logic sys_clk = 1'b0, dec_clk = 1'b0;
  logic sys_rst = 1'b1, dec_rst = 1'b1;

  always #4000.0 sys_clk = ~sys_clk;
  always #5555.556 dec_clk = ~dec_clk;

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

  logic [63:0] time_count = '0;
  logic [1:0]  time_epoch = '0;
  logic [3:0]  lookup_matrix;
  logic [63:0] lookup_time;
  logic [1:0]  lookup_epoch;
  logic        frame_strobe;
  logic [63:0] frame_stamp;
  logic [15:0] frame_flags, frame_count;

  video_port dut (.*);

  // -------------------------------------------------------------------------
  // Time counter and mark table as the register block and stamp_marks give
  // them: the count steps every cycle and restarts at the end of a sys reset,
  // a load replaces it and steps the epoch, and a lookup answers one cycle
  // after lookup_matrix.

  logic [63:0] load_value;
  bit          load_request = 1'b0;
  logic [63:0] mark_time [16];
  logic [1:0]  mark_epoch [16];

  always @(posedge sys_clk) begin
    if (sys_rst) begin
      time_count <= '0;
      time_epoch <= '0;
    end else if (load_request) begin
      time_count   <= load_value;
      time_epoch   <= time_epoch + 2'd1;
      load_request <= 1'b0;
    end else begin
      time_count <= time_count + 64'd1;
    end
    lookup_time  <= mark_time[lookup_matrix];
    lookup_epoch <= mark_epoch[lookup_matrix];
  end

  task automatic load_time(input logic [63:0] value);
    @(negedge sys_clk);
    load_value   = value;
    load_request = 1'b1;
    @(negedge sys_clk);
  endtask

  // -------------------------------------------------------------------------
  // Camera lines, as in the port testbench: pixel 0 carries the line's
  // identity. A commit carries the matrix and arrival word of its header.

  function automatic logic [15:0] pixel_value(input int frame, input int line, input int x);
    if (x == 0) return {5'(frame), 11'(line)};
    return 16'(x * 40503 + line * 32586 + frame * 15470 + 1);
  endfunction

  longint dec_cycle = 0;
  longint next_line_at = 0;
  always @(posedge dec_clk) dec_cycle++;

  task automatic write_line(input int frame, input int line, input int matrix, input int offset,
                            input int abort_at = -1);
    @(negedge dec_clk);
    lb_start = 1'b1;
    @(negedge dec_clk);
    lb_start = 1'b0;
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
    lb_line    = 11'(line);
    lb_frame   = 8'(frame);
    lb_matrix  = 4'(matrix);
    lb_offset  = 13'(offset);
    @(negedge dec_clk);
    lb_commit  = 1'b0;
    lb_matrix  = 4'($urandom);
    lb_offset  = 13'($urandom);
  endtask

  task automatic camera_line(input int frame, input int line, input int matrix = -1,
                             input int offset = -1, input int abort_at = -1);
    while (dec_cycle < next_line_at) @(negedge dec_clk);
    next_line_at = dec_cycle + CAMERA_LINE;
    // lines other than line 0 carry values the port must not use
    if (matrix < 0) matrix = $urandom_range(0, 15);
    if (offset < 0) offset = $urandom_range(130, 7727);
    write_line(frame, line, matrix, offset, abort_at);
  endtask

  task automatic camera_blanking(input int periods);
    next_line_at += longint'(periods) * CAMERA_LINE;
  endtask

  // -------------------------------------------------------------------------
  // Port monitor, sampled on the falling edge of sys_clk

  typedef struct {
    longint      rise;
    logic [63:0] time_at_rise;
    logic [1:0]  epoch_at_rise;
    logic [15:0] words [5];
    bit          strobed;
    logic [63:0] stamp;
    logic [15:0] flags;
    logic [15:0] count;
    int          lines;
    bit          blank;
    int          first_frame;
    int          first_line;
    bit          first_real;
  } frame_record_t;

  frame_record_t frames [$];
  frame_record_t current;
  longint        sys_cycle = 0;
  int            rises_since_reset = 0;
  bit            fv_last = 1'b0, lv_last = 1'b0;
  int            lv_length = 0;
  logic [15:0]   line_pixels [2048];
  bit            line_flags [2048];
  int            stray_data = 0, stray_strobes = 0, moved_outputs = 0;
  logic [63:0]   held_stamp;
  logic [15:0]   held_flags, held_count;
  bit            holding = 1'b0;
  int            word_shift = 0;

  initial if (fault("window")) word_shift = 1;

  always @(negedge sys_clk) begin
    sys_cycle++;
    if (sys_rst) begin
      fv_last = 1'b0;
      lv_last = 1'b0;
      rises_since_reset = 0;
      holding = 1'b0;
    end else begin
      if (vid_fv && !fv_last) begin
        current = '{default: '0};
        current.rise          = sys_cycle;
        current.time_at_rise  = time_count;
        current.epoch_at_rise = time_epoch;
        current.strobed       = frame_strobe;
        current.stamp         = frame_stamp;
        current.flags         = frame_flags;
        current.count         = frame_count;
        current.blank         = 1'b1;
        current.first_line    = -1;
        check(current.count == 16'(rises_since_reset + int'(fault("count"))) &&
              current.flags[15:8] == 8'(rises_since_reset + int'(fault("count"))),
              $sformatf("%s: frame %0d after reset: frame_count %0d and flags 15:8 %0d", NAME,
                        rises_since_reset, current.count, current.flags[15:8]));
        rises_since_reset++;
        held_stamp = frame_stamp;
        held_flags = frame_flags;
        held_count = frame_count;
        holding    = 1'b1;
      end else begin
        if (frame_strobe) stray_strobes++;
        if (holding && (frame_stamp != held_stamp || frame_flags != held_flags ||
                        frame_count != held_count)) moved_outputs++;
      end

      if (vid_fv && sys_cycle - current.rise >= 8 + word_shift && sys_cycle - current.rise <= 12 + word_shift)
        current.words[sys_cycle - current.rise - 8 - word_shift] = vid_data;
      else if (!vid_lv && vid_data != '0) begin
        stray_data++;
        if (stray_data <= 5)
          $display("FAIL %0.1f ns: %s: VD %04h outside VLV, %0d cycles after the rise of VFV", $realtime / 1000.0,
                   NAME, vid_data, sys_cycle - current.rise);
      end

      if (vid_lv) begin
        if (lv_length < 2048) begin
          line_pixels[lv_length] = vid_data;
          line_flags[lv_length]  = vid_flag;
        end
        lv_length++;
      end else if (lv_last) begin
        bit real_line, zero;
        int frame_id, line_id;
        real_line = 1'b1;
        zero      = 1'b1;
        frame_id  = int'(line_pixels[0][15:11]);
        line_id   = int'(line_pixels[0][10:0]);
        for (int x = 0; x < 2048; x++) begin
          if (line_pixels[x] != pixel_value(frame_id, line_id, x) || line_flags[x]) real_line = 1'b0;
          if (line_pixels[x] != '0 || !line_flags[x]) zero = 1'b0;
        end
        if (current.lines == 0) begin
          current.first_real  = real_line;
          current.first_frame = frame_id;
          current.first_line  = real_line ? line_id : -1;
        end
        if (!zero) current.blank = 1'b0;
        current.lines++;
        lv_length = 0;
      end

      if (!vid_fv && fv_last) frames.push_back(current);
      fv_last = vid_fv;
      lv_last = vid_lv;
    end
  end

  // -------------------------------------------------------------------------
  // Checks of one frame

  longint capture_delay;

  // Stamp of a real line 0 from its mark, rounded to the nearest count with
  // a half count rounded up
  function automatic logic [63:0] arrival_stamp(input logic [63:0] mark, input int offset);
    return mark + 64'((5 * offset + 3) / 6) - 64'(capture_delay);
  endfunction

  task automatic next_frame(output frame_record_t record, input int limit = 400000);
    longint deadline = sys_cycle + limit;
    while (frames.size() == 0 && sys_cycle < deadline) @(negedge sys_clk);
    if (frames.size() == 0) begin
      check(1'b0, $sformatf("%s: no frame within %0d cycles", NAME, limit));
      record = '{default: '0};
      record.first_line = -2;
      return;
    end
    record = frames.pop_front();
  endtask

  task automatic check_words(input frame_record_t record, input string what);
    logic [15:0] want [5];
    want = '{record.stamp[15:0], record.stamp[31:16], record.stamp[47:32], record.stamp[63:48],
             record.flags};
    if (fault("words")) want[2] = want[2] ^ 16'h0100;
    check(record.words == want,
          $sformatf("%s: %s: VD in cycles 8 to 12 %04h %04h %04h %04h %04h, expected %04h %04h %04h %04h %04h",
                    NAME, what, record.words[0], record.words[1], record.words[2], record.words[3],
                    record.words[4], want[0], want[1], want[2], want[3], want[4]));
    check(record.strobed != fault("strobe"),
          $sformatf("%s: %s: frame_strobe %0b in the cycle VFV rose", NAME, what, record.strobed));
  endtask

  task automatic check_blank(input frame_record_t record, input string what);
    logic [63:0] want = record.time_at_rise;
    if (fault("blank")) want = want + 64'd1;
    check((record.blank && record.lines > 0) != fault("blank"), $sformatf("%s: %s: not a blank frame", NAME, what));
    check(record.stamp == want && record.flags[7:0] == 8'(VALID | BLANKED),
          $sformatf("%s: %s: stamp %016h flags %02h, expected %016h (TIME_COUNT at the rise) and %02h",
                    NAME, what, record.stamp, record.flags[7:0], want, VALID | BLANKED));
    check_words(record, what);
  endtask

  // Blank frames until the next camera frame, each checked
  task automatic camera_frame_seen(output frame_record_t record, input string what);
    int blanks = 0;
    next_frame(record);
    while (record.blank && record.lines > 0 && blanks < 40) begin
      check_blank(record, $sformatf("blank frame before %s", what));
      blanks++;
      next_frame(record);
    end
  endtask

  task automatic check_camera(input frame_record_t record, input string what, input int frame,
                              input int first_line, input logic [63:0] stamp,
                              input logic [15:0] flags);
    logic [15:0] want_flags = flags;
    if (fault("flags") && flags == VALID) want_flags = flags | NO_MARK;
    if (fault("stamp") && stamp != 0) stamp = stamp + 64'd1;
    if (fault("first")) first_line++;
    check(!record.blank && record.first_line == first_line &&
          (first_line < 0 || record.first_frame == (frame & 31)),
          $sformatf("%s: %s: first line %0d.%0d, expected %0d.%0d", NAME, what, record.first_frame,
                    record.first_line, frame & 31, first_line));
    check(record.stamp == stamp && record.flags[7:0] == want_flags[7:0],
          $sformatf("%s: %s: stamp %016h flags %02h, expected %016h and %02h", NAME, what,
                    record.stamp, record.flags[7:0], stamp, want_flags[7:0]));
    check_words(record, what);
  endtask

  // A whole camera frame with its line 0 headed in a given matrix and word.
  // The mark of that matrix is set age_cycles before line 0 is written. A
  // load of TIME_COUNT can come just before the mark (LOAD_BEFORE, so that the
  // mark falls just below 2^32) or after it (LOAD_AHEAD by 5,000 counts,
  // LOAD_BACK to 1,000), and line 0 can be lost.
  typedef enum {NO_LOAD, LOAD_BEFORE, LOAD_AHEAD, LOAD_BACK} load_t;

  task automatic send_frame(input int frame, input int matrix, input int offset,
                            input longint age_cycles, input int from_line = 0,
                            input bit lose_line0 = 1'b0, input load_t load = NO_LOAD);
    for (int line = from_line; line < ACTIVE; line++) begin
      if (line == 0) begin
        while (dec_cycle < next_line_at) @(negedge dec_clk);
        if (load == LOAD_BEFORE) load_time(64'h0000_0000_FFFF_FF00 + 64'(age_cycles));
        mark_time[matrix]  = time_count - 64'(age_cycles);
        mark_epoch[matrix] = time_epoch;
        if (load == LOAD_AHEAD) load_time(time_count + 64'd5000);
        if (load == LOAD_BACK) load_time(64'd1000);
        camera_line(frame, 0, matrix, offset, lose_line0 ? 300 : -1);
      end else begin
        camera_line(frame, line);
      end
    end
    camera_blanking(BLANK);
  endtask

  task automatic sys_cycles(input int count);
    repeat (count) @(negedge sys_clk);
  endtask

  // -------------------------------------------------------------------------

  frame_record_t record;
  logic [63:0]   mark;

  initial begin
    capture_delay = longint'(dut.D_CAPTURE);
    mark_time  = '{default: '0};
    mark_epoch = '{default: '0};
    #100000.0;
    @(negedge dec_clk) dec_rst = 1'b0;
    @(negedge sys_clk) sys_rst = 1'b0;

    // Blank frames while the link is down, stamped with TIME_COUNT at the
    // rise of VFV, one of them in the cycle of a load and one a cycle after
    begin
      frame_record_t first, second;
      longint        frame_period, next_rise;
      next_frame(first);
      check(first.count == 16'(fault("count")), $sformatf("%s: first frame after reset has count %0d", NAME, first.count));
      check_blank(first, "first blank frame");
      next_frame(second);
      check_blank(second, "second blank frame");
      frame_period = second.rise - first.rise;
      check(frame_period == (ACTIVE + BLANK) * PERIOD + int'(fault("period")),
            $sformatf("%s: blank frame period %0d cycles", NAME, frame_period));
      for (int lead = 0; lead < 2; lead++) begin
        next_rise = second.rise + (lead + 1) * frame_period;
        do begin
          @(negedge sys_clk);
          #1;
        end while (sys_cycle < next_rise - 1 - lead);
        load_value   = 64'h0000_0001_FFFF_0000 * 64'(lead + 1);
        load_request = 1'b1;
        next_frame(record);
        check((record.rise == next_rise && record.time_at_rise == load_value + 64'(lead)) != fault("testbench"),
              $sformatf("%s: testbench: load not %0d cycles before the rise of VFV", NAME, lead));
        check_blank(record, $sformatf("blank frame whose VFV rose %0d cycles after a load", lead));
      end
    end

    // Link up with line 0 waiting: every frame is stamped from its mark. The
    // arrival words are those of block 10 offset 200 (6,505), block 63
    // offset 237 (7,727, the last a header can have), block 0 offset 3 (130,
    // the first), block 62 offset 236 (7,695) and block 14 offset 200 (6,507,
    // which converts to a half count).
    link_up = 1'b1;
    sys_cycles(20);
    next_line_at = dec_cycle;
    fork
      begin
        send_frame(1, 3, 6505, 15000);
        send_frame(2, 4, 7727, 25000);
        send_frame(3, 5, 130, 12000);
        send_frame(4, 15, 7695, 26000);
        send_frame(5, 0, 6507, 40000);
      end
      begin
        int offsets [5] = '{6505, 7727, 130, 7695, 6507};
        int matrices [5] = '{3, 4, 5, 15, 0};
        for (int index = 0; index < 5; index++) begin
          camera_frame_seen(record, $sformatf("frame %0d", index + 1));
          mark = mark_time[matrices[index]];
          check_camera(record, $sformatf("frame %0d, word %0d", index + 1, offsets[index]), index + 1, 0,
                       arrival_stamp(mark, offsets[index]), VALID);
        end
      end
    join

    // A mark just below 2^32, so that the stamp carries into bit 32
    fork
      send_frame(6, 7, 7727, 100, 0, 1'b0, LOAD_BEFORE);
      begin
        camera_frame_seen(record, "frame 6, carry into bit 32");
        check_camera(record, "frame 6, carry into bit 32", 6, 0, arrival_stamp(mark_time[7], 7727), VALID);
        check((mark_time[7][32] == 1'b0 && record.stamp[32]) != fault("testbench"),
              $sformatf("%s: testbench: frame 6 mark %016h and stamp %016h do not straddle 2^32", NAME,
                        mark_time[7], record.stamp));
      end
    join

    // A load between the mark and the rise of VFV, ahead and back: the stamp
    // stays on the old time base with RELOADED, and the next frame is valid
    fork
      begin
        send_frame(7, 8, 4000, 9000, 0, 1'b0, LOAD_AHEAD);
        send_frame(8, 9, 4001, 9000);
        send_frame(9, 10, 4002, 9000, 0, 1'b0, LOAD_BACK);
        send_frame(10, 11, 4003, 9000);
      end
      begin
        camera_frame_seen(record, "frame 7, count loaded ahead after its mark");
        check_camera(record, "frame 7, count loaded ahead after its mark", 7, 0,
                     arrival_stamp(mark_time[8], 4000), RELOADED);
        camera_frame_seen(record, "frame 8, first after the load");
        check_camera(record, "frame 8, first after the load", 8, 0, arrival_stamp(mark_time[9], 4001), VALID);
        camera_frame_seen(record, "frame 9, count loaded back after its mark");
        check_camera(record, "frame 9, count loaded back after its mark", 9, 0,
                     arrival_stamp(mark_time[10], 4002), RELOADED);
        camera_frame_seen(record, "frame 10, first after the load");
        check_camera(record, "frame 10, first after the load", 10, 0, arrival_stamp(mark_time[11], 4003), VALID);
      end
    join

    // Mark ages: 60,000 cycles is valid, 70,000 is beyond 2^16 and no mark,
    // and so is 2^32 + 5, which a difference cut to 32 bits would take as 5
    fork
      begin
        send_frame(11, 12, 5000, 60000);
        send_frame(12, 13, 5001, 70000);
        send_frame(13, 14, 5002, 64'h1_0000_0005, 0, 1'b0, LOAD_BEFORE);
      end
      begin
        camera_frame_seen(record, "frame 11, mark 60,000 cycles old");
        check_camera(record, "frame 11, mark 60,000 cycles old", 11, 0, arrival_stamp(mark_time[12], 5000), VALID);
        camera_frame_seen(record, "frame 12, mark 70,000 cycles old");
        check_camera(record, "frame 12, mark 70,000 cycles old", 12, 0, 64'd0, NO_MARK);
        camera_frame_seen(record, "frame 13, mark 2^32 + 5 cycles old");
        check_camera(record, "frame 13, mark 2^32 + 5 cycles old", 13, 0, 64'd0, NO_MARK);
      end
    join

    // Line 0 lost: the frame opens with its substitute and has no stamp
    fork
      begin
        send_frame(14, 15, 5003, 9000, 0, 1'b1);
        send_frame(15, 1, 5004, 9000);
      end
      begin
        camera_frame_seen(record, "frame 14, line 0 lost");
        check_camera(record, "frame 14, line 0 lost", 14, -1, 64'd0, NO_LINE0);
        camera_frame_seen(record, "frame 15, after a lost line 0");
        check_camera(record, "frame 15, after a lost line 0", 15, 0, arrival_stamp(mark_time[1], 5004), VALID);
      end
    join

    // Link down and up again in mid-frame: blank frames, a partial frame
    // joined at line 3 without a stamp, then a whole frame
    link_up = 1'b0;
    sys_cycles(3 * (ACTIVE + BLANK) * PERIOD);
    while (frames.size() != 0) begin
      next_frame(record);
      check(record.blank != fault("blank"), $sformatf("%s: a camera frame after the link went down", NAME));
      if (record.blank) check_blank(record, "blank frame after the link went down");
    end
    fork
      begin
        next_line_at = dec_cycle;
        send_frame(16, 2, 5005, 9000, 3);
        send_frame(17, 3, 5006, 9000);
      end
      begin
        while (!lb_commit) @(negedge dec_clk);
        @(negedge sys_clk);
        link_up = 1'b1;
      end
      begin
        camera_frame_seen(record, "frame 16, joined at line 3");
        check_camera(record, "frame 16, joined at line 3", 16, 3, 64'd0, NO_LINE0);
        camera_frame_seen(record, "frame 17, after the relock");
        check_camera(record, "frame 17, after the relock", 17, 0, arrival_stamp(mark_time[3], 5006), VALID);
      end
    join

    // Short blank frames past 256 rises, so flags 15:8 wrap with the count
    link_up      = 1'b0;
    active_lines = 11'd1;
    line_period  = 16'd2208;
    blank_lines  = 8'd0;
    while (rises_since_reset < 262) @(negedge sys_clk);
    sys_cycles(3000);
    while (frames.size() != 0) begin
      next_frame(record);
      check_blank(record, $sformatf("short blank frame, count %0d", record.count));
    end

    check(stray_data == int'(fault("stray")), $sformatf("%s: VD nonzero outside VLV and cycles 8 to 12 in %0d cycles",
                                     NAME, stray_data));
    check(stray_strobes == int'(fault("stray")), $sformatf("%s: frame_strobe high outside the rise of VFV %0d times",
                                        NAME, stray_strobes));
    check(moved_outputs == int'(fault("stray")), $sformatf("%s: frame_stamp, frame_flags or frame_count moved between strobes %0d times",
                                        NAME, moved_outputs));
    $display("%s: D_CAPTURE %0d counts, %0d frames seen", NAME, capture_delay, rises_since_reset);
    report(NAME);
  end

  initial begin
    #(60_000_000_000.0);
    time_out(NAME);
  end

endmodule
