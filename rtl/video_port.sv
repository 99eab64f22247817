// Line buffer and 16-bit video port of one camera
//
// The dec side writes each video line into a free slot of a three-line buffer
// and publishes the commit through a mod-6 Gray line count. The sys side sends
// committed lines in order of their line numbers, fills a line that has not
// arrived within the line timeout with a flagged substitute, and drops a line
// whose number jumps further than the elapsed line periods allow. While the
// link is down it sends flagged blank frames from a local timing generator,
// empties the buffer through a flush handshake, and switches back at a line
// boundary. Each frame carries a timestamp, formed from line 0's mark and
// arrival offset before VFV rises and sent on VD after the rise.
module video_port #(
  parameter int LINE_TIMEOUT = 5000,  // sys_clk cycles, 40.0 us
  parameter int D_CAPTURE    = 11     // TIME_COUNT units, derived below
) (
  input  logic        dec_clk,
  input  logic        dec_rst,
  input  logic        lb_start,
  input  logic        lb_write,
  input  logic        lb_commit,
  input  logic        lb_abort,
  input  logic        lb_flagged,
  input  logic [9:0]  lb_address,
  input  logic [31:0] lb_data,
  input  logic [10:0] lb_line,
  input  logic [7:0]  lb_frame,
  input  logic [3:0]  lb_matrix,
  input  logic [12:0] lb_offset,
  output logic        lb_ready,

  input  logic        sys_clk,
  // sys_rst is also sampled on dec_clk, to hold the write side off while the
  // sys side is in reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic        sys_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        link_up,
  input  logic [10:0] active_lines,
  input  logic [15:0] line_period,
  input  logic [7:0]  blank_lines,
  output logic [15:0] vid_data,
  output logic        vid_fv,
  output logic        vid_lv,
  output logic        vid_flag,
  output logic        frame_status,
  output logic [15:0] substitute_lines,
  output logic [15:0] blank_frames,
  output logic [15:0] partial_frames,
  output logic [15:0] dropped_lines,
  output logic        port_live,

  input  logic [63:0] time_count,
  input  logic [1:0]  time_epoch,
  output logic [3:0]  lookup_matrix,
  input  logic [63:0] lookup_time,
  input  logic [1:0]  lookup_epoch,
  output logic        frame_strobe,
  output logic [63:0] frame_stamp,
  output logic [15:0] frame_flags,
  output logic [15:0] frame_count
);

  import bridge_pkg::LINE_PIXELS;

  // Port timing in sys_clk cycles
  localparam int LEAD     = 32;   // VFV rise to first VLV rise
  localparam int GAP      = 64;   // VLV low between lines, and VLV fall to VFV fall
  localparam int MIN_LOW  = 64;   // VFV low between frames
  localparam int LINE_END = LEAD + LINE_PIXELS + GAP;
  localparam logic [15:0] MIN_LINE_PERIOD = 16'(LINE_END + MIN_LOW);

  // Line counts run 000, 001, 011, 111, 110, 100 and the slot is the position
  // in that sequence mod 3.
  function automatic logic [2:0] count_next(input logic [2:0] count);
    return {count[1:0], ~count[2]};
  endfunction

  function automatic logic [2:0] count_position(input logic [2:0] count);
    case (count)
      3'b001:  return 3'd1;
      3'b011:  return 3'd2;
      3'b111:  return 3'd3;
      3'b110:  return 3'd4;
      3'b100:  return 3'd5;
      default: return 3'd0;
    endcase
  endfunction

  function automatic logic [1:0] count_slot(input logic [2:0] count);
    case (count)
      3'b001, 3'b110: return 2'd1;
      3'b011, 3'b100: return 2'd2;
      default:        return 2'd0;
    endcase
  endfunction

  // Line periods granted to the next line after a drop. The dropped line's own
  // period count is rounded down, so one period is added for each drop.
  function automatic logic [10:0] credit_after_drop(input logic [10:0] credit,
                                                    input logic [10:0] periods);
    logic [11:0] sum;
    sum = 12'(credit) + 12'(periods) + 12'd1;
    return sum[11] ? '1 : sum[10:0];
  endfunction

  function automatic logic [2:0] lines_held(input logic [2:0] written, input logic [2:0] read);
    logic [3:0] difference;
    difference = 4'(count_position(written)) + 4'd6 - 4'(count_position(read));
    return difference >= 4'd6 ? 3'(difference - 4'd6) : difference[2:0];
  endfunction

  // Crossing signals
  logic [2:0] write_count_published;
  logic [2:0] read_count;
  logic       flush_request, flush_ack, restart_pending;

  // ---------------------------------------------------------------------------
  // dec side

  logic       sys_rst_in_dec, flush_request_in_dec;
  logic [2:0] read_count_in_dec;

  // The dec-side synchronizers are kept out of dec reset, so the dec side
  // sees the true sys state in the first cycle after its reset ends.
  sync_bit u_sys_rst_sync (
    .clk (dec_clk), .rst (1'b0), .in (sys_rst), .out (sys_rst_in_dec)
  );

  sync_bit u_flush_request_sync (
    .clk (dec_clk), .rst (1'b0), .in (flush_request), .out (flush_request_in_dec)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read_count_sync
    sync_bit u_sync (
      .clk (dec_clk), .rst (1'b0), .in (read_count[bit_index]),
      .out (read_count_in_dec[bit_index])
    );
  end

  // Write count and slot records. These have no reset: only a flush clears
  // the count, so a dec reset never moves it while the port is reading. The
  // count takes its power-up value from the initializer.
  /* verilator lint_off PROCASSINIT */
  logic [2:0]  write_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic [10:0] slot_line   [3];
  logic [7:0]  slot_frame  [3];
  logic        slot_flagged [3];
  logic [3:0]  slot_matrix [3];
  logic [12:0] slot_offset [3];

  logic line_open, flush_active, accepting, start_accepted, commit_accepted;
  logic [1:0] write_slot;

  assign flush_active    = flush_request_in_dec || flush_ack;
  assign accepting       = !dec_rst && !sys_rst_in_dec && !flush_active && !restart_pending;
  assign lb_ready        = accepting && lines_held(write_count, read_count_in_dec) < 3'd3;
  assign start_accepted  = lb_start && lb_ready;
  assign commit_accepted = accepting && line_open && lb_commit && !lb_start && !lb_abort;
  assign write_slot      = count_slot(write_count);

  always_ff @(posedge dec_clk) begin
    if (commit_accepted) begin
      slot_line[write_slot]    <= lb_line;
      slot_frame[write_slot]   <= lb_frame;
      slot_flagged[write_slot] <= lb_flagged;
      slot_matrix[write_slot]  <= lb_matrix;
      slot_offset[write_slot]  <= lb_offset;
    end

    if (!dec_rst && flush_request_in_dec && !flush_ack)
      write_count <= '0;
    else if (commit_accepted)
      write_count <= count_next(write_count);

    // Published one cycle after the slot record is written
    write_count_published <= write_count;
  end

  always_ff @(posedge dec_clk)
    if (dec_rst) begin
      line_open       <= 1'b0;
      flush_ack       <= 1'b0;
      restart_pending <= 1'b1;
    end else begin
      flush_ack <= flush_request_in_dec;

      // A sys reset also leaves the write side waiting for a flush
      if (sys_rst_in_dec)
        restart_pending <= 1'b1;
      else if (flush_request_in_dec && !flush_ack)
        restart_pending <= 1'b0;

      if (flush_request_in_dec && !flush_ack) begin
        line_open <= 1'b0;
      end else if (!accepting) begin
        line_open <= 1'b0;
      end else if (start_accepted) begin
        line_open <= 1'b1;
      end else if (lb_abort || commit_accepted) begin
        line_open <= 1'b0;
      end
    end

  // ---------------------------------------------------------------------------
  // line buffer

  logic [10:0] pixel;
  logic [15:0] buffer_data;

  video_line_buffer u_buffer (
    .write_clk     (dec_clk),
    .write_enable  (lb_write && (line_open || start_accepted) && accepting),
    .write_slot    (write_slot),
    .write_address (lb_address),
    .write_data    (lb_data),
    .read_clk      (sys_clk),
    .read_slot     (count_slot(read_count)),
    .read_pixel    (pixel),
    .read_data     (buffer_data)
  );

  // ---------------------------------------------------------------------------
  // sys side

  logic [2:0] write_count_in_sys;
  logic       flush_ack_in_sys, restart_in_sys;

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_write_count_sync
    sync_bit u_sync (
      .clk (sys_clk), .rst (sys_rst), .in (write_count_published[bit_index]),
      .out (write_count_in_sys[bit_index])
    );
  end

  sync_bit u_flush_ack_sync (
    .clk (sys_clk), .rst (sys_rst), .in (flush_ack), .out (flush_ack_in_sys)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_restart_sync (
    .clk (sys_clk), .rst (sys_rst), .in (restart_pending), .out (restart_in_sys)
  );

  logic link_ok;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) link_ok <= 1'b0;
    else         link_ok <= link_up && !restart_in_sys;

  // Geometry from registers
  logic [10:0] active_clamped;
  logic [15:0] period_clamped;

  // The copies sit inside the port so that synthesis keeps one per camera.
  // Copies made around the ports were merged into one register that all four
  // ports then reached across the device.
  logic [10:0] active_held;
  logic [15:0] period_held;
  logic [7:0]  blank_held;

  always_ff @(posedge sys_clk) begin
    active_held <= active_lines;
    period_held <= line_period;
    blank_held  <= blank_lines;
  end

  assign active_clamped = active_held == '0 ? 11'd1 : active_held;

  // The clamped period is registered too, so its compare and the timeout
  // compare behind it take a cycle each
  always_ff @(posedge sys_clk)
    period_clamped <= period_held < MIN_LINE_PERIOD ? MIN_LINE_PERIOD : period_held;

  // Timer limits as last counts. They follow registers that rarely change, so
  // they are registered to keep the clamps out of the timer compares.
  logic [15:0] period_last, timeout_last;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      period_last  <= MIN_LINE_PERIOD - 1'b1;
      timeout_last <= MIN_LINE_PERIOD - 1'b1;
    end else begin
      period_last  <= period_clamped - 1'b1;
      timeout_last <= 16'(LINE_TIMEOUT) < period_clamped ? period_clamped - 1'b1
                                                         : 16'(LINE_TIMEOUT - 1);
    end

  // Commit times. Each slot keeps a stamp of its commit and the whole line
  // periods since the commit before it.
  logic [2:0]  write_count_seen;
  logic        commit_seen;
  logic [15:0] line_stamp, period_timer;
  logic [10:0] periods_elapsed;
  logic [15:0] slot_stamp   [3];
  logic [10:0] slot_periods [3];

  assign commit_seen = write_count_in_sys != write_count_seen;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      write_count_seen <= '0;
      line_stamp       <= '0;
      period_timer     <= '0;
      periods_elapsed  <= '0;
      for (int slot = 0; slot < 3; slot++) begin
        slot_stamp[slot]   <= '0;
        slot_periods[slot] <= '0;
      end
    end else begin
      write_count_seen <= write_count_in_sys;
      line_stamp       <= line_stamp + 1'b1;

      if (commit_seen) begin
        slot_stamp[count_slot(write_count_seen)]   <= line_stamp;
        slot_periods[count_slot(write_count_seen)] <= periods_elapsed;
        period_timer    <= '0;
        periods_elapsed <= '0;
      end else if (period_timer >= period_last) begin
        period_timer <= '0;
        if (periods_elapsed != '1)
          periods_elapsed <= periods_elapsed + 1'b1;
      end else begin
        period_timer <= period_timer + 1'b1;
      end
    end

  // The line timer runs from the commit of the last line sent, or of a late
  // line that was dropped. It expires one timeout after that commit and then
  // once every line period.
  logic        line_overdue, line_timer_expired;
  logic [15:0] line_timer;

  assign line_timer_expired = line_timer >= (line_overdue ? period_last : timeout_last);

  // Blank frame generator. The latched geometry is kept as last indices so
  // that the counters compare without a subtractor.
  logic [15:0] blank_cycle, blank_period_last;
  logic [11:0] blank_line, blank_total_last, blank_active_last;
  logic        blank_active_region, blank_fv, blank_lv, blank_switch_point;

  assign blank_active_region = blank_line <= blank_active_last;
  assign blank_fv = blank_active_region &&
                    !(blank_line == blank_active_last && blank_cycle >= 16'(LINE_END));
  assign blank_lv = blank_active_region &&
                    blank_cycle >= 16'(LEAD) && blank_cycle < 16'(LEAD + LINE_PIXELS);

  // A blank frame may be cut wherever VLV has been low for GAP cycles, except
  // before its first line.
  assign blank_switch_point = !blank_lv &&
                              (!blank_fv || blank_cycle >= 16'(LINE_END) ||
                               (blank_line != '0 && blank_cycle < 16'(LEAD)));

  // Port sequencer
  typedef enum logic [1:0] {PORT_IDLE, PORT_HIGH, PORT_LINE} port_state_t;
  typedef enum logic [1:0] {FLUSH_DONE, FLUSH_WAIT, FLUSH_REQUEST, FLUSH_RELEASE} flush_state_t;

  port_state_t  state;
  flush_state_t flush_state;
  logic         mode_live, going_down, first_after_switch;
  logic [6:0]   wait_count, low_count;
  logic         wait_after_line;
  logic         line_substitute, line_flag;
  logic [7:0]   frame_tag;
  logic         count_substitute_lines, count_blank_frames, count_partial_frames;
  logic         count_dropped_lines;
  logic [11:0]  expected_line, frame_active;
  logic         frame_has_lines, frame_partial, frame_bad, drop_pending, substitute_due;
  logic         frame_real, frame_from_timer, frame_due_armed, frame_due;
  logic         frame_line0;
  logic [7:0]   gap_periods;
  logic [10:0]  drop_credit;
  logic [1:0]   quiet;
  logic         link_lost, wait_done, fv_now, lv_now;

  assign link_lost = going_down || !link_ok;
  // wait_count >= GAP - 1 (63) and >= LEAD - 1 (31) as bit tests, because
  // synthesis made the compare a carry chain on the sequencer's critical path
  assign wait_done = wait_after_line ? wait_count[6] || &wait_count[5:0]
                                     : |wait_count[6:5] || &wait_count[4:0];
  assign fv_now    = mode_live ? state != PORT_IDLE : blank_fv;
  assign lv_now    = mode_live ? state == PORT_LINE : blank_lv;

  // Head of the buffer, looked at through two register stages. The slot
  // records cross from dec_clk unsynchronized: they are written one dec_clk
  // cycle before the published count moves and are read only after the count
  // has passed its synchronizer. Decisions wait until the sequencer has been
  // quiet for two cycles, and so has the write count, so the stages always
  // reflect the current state.
  logic        head_available, head_flagged;
  logic [10:0] head_line, head_periods;
  logic [11:0] head_allowance;
  logic [15:0] head_stamp, next_age;
  logic [7:0]  head_frame;
  // The crossing check finds the slot record by its capture flops' names,
  // which synthesis drops where only adders read them
  (* keep *) logic [3:0]  head_matrix;
  (* keep *) logic [12:0] head_offset;
  logic        next_available, next_flagged, next_expected, next_ahead, next_new_frame;
  logic        next_leftover, next_complete, next_first_partial, next_out_of_range;
  logic        next_too_far;
  logic [10:0] next_credit;
  logic [10:0] next_line;
  logic [7:0]  next_frame;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      head_available     <= 1'b0;
      head_flagged       <= 1'b0;
      head_line          <= '0;
      head_periods       <= '0;
      head_allowance     <= '0;
      head_stamp         <= '0;
      next_age           <= '0;
      head_frame         <= '0;
      head_matrix        <= '0;
      head_offset        <= '0;
      next_available     <= 1'b0;
      next_flagged       <= 1'b0;
      next_expected      <= 1'b0;
      next_ahead         <= 1'b0;
      next_new_frame     <= 1'b0;
      next_leftover      <= 1'b0;
      next_complete      <= 1'b0;
      next_first_partial <= 1'b0;
      next_out_of_range  <= 1'b0;
      next_too_far       <= 1'b0;
      next_credit        <= '0;
      next_line          <= '0;
      next_frame         <= '0;
    end else begin
      head_available <= flush_state == FLUSH_DONE && write_count_in_sys != read_count;
      head_line      <= slot_line[count_slot(read_count)];
      head_frame     <= slot_frame[count_slot(read_count)];
      head_flagged   <= slot_flagged[count_slot(read_count)];
      head_matrix    <= slot_matrix[count_slot(read_count)];
      head_offset    <= slot_offset[count_slot(read_count)];
      head_periods   <= slot_periods[count_slot(read_count)];
      head_allowance <= 12'(slot_periods[count_slot(read_count)]) + 12'(drop_credit);
      head_stamp     <= slot_stamp[count_slot(read_count)];

      next_available     <= head_available && flush_state == FLUSH_DONE;
      next_flagged       <= head_flagged;
      next_expected      <= 12'(head_line) == expected_line;
      next_ahead         <= 12'(head_line) > expected_line;
      next_new_frame     <= frame_has_lines &&
                            ((head_line == '0 && !frame_from_timer) || head_frame != frame_tag);
      next_leftover      <= !first_after_switch && head_frame == frame_tag && head_line != '0;
      next_complete      <= expected_line >= frame_active;
      next_first_partial <= first_after_switch && head_line != '0;
      next_out_of_range  <= 12'(head_line) >=
                            (state == PORT_IDLE ? 12'(active_clamped) : frame_active);
      next_too_far       <= 13'(head_line) > 13'(expected_line) + 13'(head_allowance);
      next_credit        <= credit_after_drop(drop_credit, head_periods);
      next_age           <= line_stamp - head_stamp + 1'b1;
      next_line          <= head_line;
      next_frame         <= head_frame;
    end

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      state              <= PORT_IDLE;
      flush_state        <= FLUSH_WAIT;
      flush_request      <= 1'b0;
      read_count         <= '0;
      mode_live          <= 1'b0;
      going_down         <= 1'b0;
      first_after_switch <= 1'b0;
      wait_count         <= '0;
      low_count          <= '0;
      wait_after_line    <= 1'b0;
      quiet              <= '0;
      pixel              <= '0;
      line_substitute    <= 1'b0;
      line_flag          <= 1'b0;
      frame_tag          <= '0;
      expected_line      <= '0;
      frame_active       <= '0;
      frame_has_lines    <= 1'b0;
      frame_partial      <= 1'b0;
      frame_bad          <= 1'b0;
      drop_pending       <= 1'b0;
      substitute_due     <= 1'b0;
      frame_real         <= 1'b0;
      frame_from_timer   <= 1'b0;
      frame_line0        <= 1'b0;
      frame_due_armed    <= 1'b0;
      frame_due          <= 1'b0;
      gap_periods        <= '0;
      drop_credit        <= '0;
      line_timer         <= '0;
      line_overdue       <= 1'b0;
      // a one-line blank frame that has just ended, so the first real blank
      // frame starts MIN_LOW cycles after reset
      blank_active_last  <= '0;
      blank_period_last  <= MIN_LINE_PERIOD - 1'b1;
      blank_total_last   <= '0;
      blank_line         <= '0;
      blank_cycle        <= 16'(LINE_END);
      count_substitute_lines <= 1'b0;
      count_blank_frames     <= 1'b0;
      count_partial_frames   <= 1'b0;
      count_dropped_lines    <= 1'b0;
    end else begin
      count_substitute_lines <= 1'b0;
      count_blank_frames     <= 1'b0;
      count_partial_frames   <= 1'b0;
      count_dropped_lines    <= 1'b0;

      if (quiet != 2'd2)
        quiet <= quiet + 1'b1;

      // A new commit holds decisions off until it has reached the head stages
      if (commit_seen)
        quiet <= '0;

      if (line_timer_expired) begin
        line_timer   <= '0;
        line_overdue <= 1'b1;
      end else begin
        line_timer <= line_timer + 1'b1;
      end

      // A timed substitute is owed only inside a camera frame
      if (!mode_live || state == PORT_IDLE)
        substitute_due <= 1'b0;
      else if (line_timer_expired)
        substitute_due <= 1'b1;

      // flush handshake, four phase
      case (flush_state)
        FLUSH_WAIT:
          if (!flush_ack_in_sys) begin
            flush_state   <= FLUSH_REQUEST;
            flush_request <= 1'b1;
          end
        FLUSH_REQUEST:
          if (flush_ack_in_sys) begin
            flush_state   <= FLUSH_RELEASE;
            flush_request <= 1'b0;
          end
        FLUSH_RELEASE:
          if (!flush_ack_in_sys) begin
            flush_state <= FLUSH_DONE;
            quiet       <= '0;
          end
        default: ;
      endcase

      if (fv_now)                        low_count <= '0;
      else if (low_count != 7'(MIN_LOW)) low_count <= low_count + 1'b1;

      if (mode_live && !link_ok)
        going_down <= 1'b1;

      if (!mode_live) begin
        // blank frames
        if (blank_cycle == blank_period_last) begin
          blank_cycle <= '0;
          if (blank_line == blank_total_last) begin
            blank_line        <= '0;
            blank_active_last <= 12'(active_clamped) - 1'b1;
            blank_period_last <= period_clamped - 1'b1;
            blank_total_last  <= 12'(active_clamped) + 12'(blank_held) - 1'b1;
            count_blank_frames <= 1'b1;
          end else begin
            blank_line <= blank_line + 1'b1;
          end
        end else begin
          blank_cycle <= blank_cycle + 1'b1;
        end

        // Lines written while the link is down are stale by the time it
        // returns, and a dec reset waits for a flush, so both flush again.
        if (flush_state == FLUSH_DONE &&
            (restart_in_sys || (!link_ok && write_count_in_sys != read_count))) begin
          flush_state <= FLUSH_WAIT;
          read_count  <= '0;
          quiet       <= '0;
        end else if (link_ok && flush_state == FLUSH_DONE && quiet == 2'd2 &&
                     next_available && blank_switch_point) begin
          mode_live          <= 1'b1;
          going_down         <= 1'b0;
          first_after_switch <= 1'b1;
          frame_bad          <= 1'b1;
          quiet              <= '0;
        end
      end else begin
        case (state)
          PORT_IDLE: begin
            // After a whole frame the timer runs through the blanking. The
            // substitute for line 0 is owed at expiry BLANK_LINES + 1.
            if (frame_due_armed && line_timer_expired) begin
              if (gap_periods == blank_held)
                frame_due <= 1'b1;
              else
                gap_periods <= gap_periods + 1'b1;
            end

            if (link_lost) begin
              // Enter blank mode where a blank frame has just ended
              mode_live         <= 1'b0;
              going_down        <= 1'b0;
              frame_due_armed   <= 1'b0;
              frame_due         <= 1'b0;
              flush_state       <= FLUSH_WAIT;
              read_count        <= '0;
              quiet             <= '0;
              blank_active_last <= 12'(active_clamped) - 1'b1;
              blank_period_last <= period_clamped - 1'b1;
              blank_total_last  <= 12'(active_clamped) + 12'(blank_held) - 1'b1;
              blank_line        <= 12'(active_clamped) - 1'b1;
              blank_cycle       <= 16'(LINE_END);
            end else if (low_count == 7'(MIN_LOW) && quiet == 2'd2 && next_available) begin
              quiet <= '0;
              if (next_out_of_range) begin
                // beyond any frame, so the status goes to the next one
                read_count    <= count_next(read_count);
                count_dropped_lines <= 1'b1;
                drop_credit   <= next_credit;
                drop_pending  <= 1'b1;
              end else if (next_leftover) begin
                // leftover line of a frame that has already ended
                read_count    <= count_next(read_count);
                count_dropped_lines <= 1'b1;
                drop_credit   <= next_credit;
              end else begin
                state              <= PORT_HIGH;
                wait_count         <= '0;
                wait_after_line    <= 1'b0;
                frame_tag          <= next_frame;
                expected_line      <= first_after_switch ? 12'(next_line) : '0;
                frame_partial      <= next_first_partial;
                frame_bad          <= next_first_partial || drop_pending;
                drop_pending       <= 1'b0;
                if (first_after_switch)
                  drop_credit <= '0;
                frame_has_lines    <= 1'b0;
                frame_active       <= 12'(active_clamped);
                first_after_switch <= 1'b0;
                frame_real         <= 1'b0;
                frame_from_timer   <= 1'b0;
                frame_line0        <= next_line == '0;
                frame_due_armed    <= 1'b0;
                frame_due          <= 1'b0;
              end
            end else if (frame_due && low_count == 7'(MIN_LOW) && quiet == 2'd2) begin
              // line 0 lost, so the frame opens by time with its substitute
              quiet            <= '0;
              state            <= PORT_HIGH;
              wait_count       <= '0;
              wait_after_line  <= 1'b0;
              frame_tag        <= frame_tag + 1'b1;
              expected_line    <= '0;
              frame_partial    <= 1'b0;
              frame_bad        <= 1'b1;
              drop_pending     <= 1'b0;
              frame_has_lines  <= 1'b0;
              frame_active     <= 12'(active_clamped);
              substitute_due   <= 1'b1;
              frame_real       <= 1'b0;
              frame_from_timer <= 1'b1;
              frame_line0      <= 1'b0;
              frame_due_armed  <= 1'b0;
              frame_due        <= 1'b0;
            end
          end

          PORT_HIGH: begin
            if (!wait_done)
              wait_count <= wait_count + 1'b1;

            if (wait_done && quiet == 2'd2) begin
              if (link_lost) begin
                state          <= PORT_IDLE;
                frame_bad      <= 1'b1;
                count_partial_frames <= 1'b1;
                quiet          <= '0;
              end else if (next_complete) begin
                state           <= PORT_IDLE;
                quiet           <= '0;
                frame_due_armed <= frame_real;
                gap_periods     <= '0;
                if (frame_partial) count_partial_frames <= 1'b1;
              end else if (next_available) begin
                quiet <= '0;
                if (next_out_of_range) begin
                  read_count    <= count_next(read_count);
                  frame_bad     <= 1'b1;
                  count_dropped_lines <= 1'b1;
                  drop_credit   <= next_credit;
                end else if (next_new_frame) begin
                  state     <= PORT_IDLE;
                  frame_bad <= 1'b1;
                  if (frame_partial) count_partial_frames <= 1'b1;
                end else if (next_expected) begin
                  state           <= PORT_LINE;
                  pixel           <= '0;
                  line_substitute <= 1'b0;
                  drop_credit     <= '0;
                  line_timer      <= next_age;
                  line_overdue    <= 1'b0;
                  substitute_due  <= 1'b0;
                  line_flag       <= next_flagged;
                  expected_line   <= expected_line + 1'b1;
                  frame_has_lines <= 1'b1;
                  frame_real       <= 1'b1;
                  frame_from_timer <= 1'b0;
                  if (next_flagged) frame_bad <= 1'b1;
                end else if (next_ahead) begin
                  if (next_too_far) begin
                    // more numbers skipped than line periods passed
                    read_count    <= count_next(read_count);
                    count_dropped_lines <= 1'b1;
                    drop_credit   <= next_credit;
                  end else begin
                    state            <= PORT_LINE;
                    pixel            <= '0;
                    line_substitute  <= 1'b1;
                    line_flag        <= 1'b1;
                    expected_line    <= expected_line + 1'b1;
                    frame_has_lines  <= 1'b1;
                    count_substitute_lines <= 1'b1;
                  end
                  frame_bad <= 1'b1;
                end else begin
                  // A number this frame has already passed or replaced. The
                  // camera is later than the timer assumed, so the timer
                  // restarts from this commit to avoid replacing every later
                  // line as well.
                  read_count     <= count_next(read_count);
                  frame_bad      <= 1'b1;
                  count_dropped_lines <= 1'b1;
                  drop_credit    <= next_credit;
                  line_timer     <= next_age;
                  line_overdue   <= 1'b0;
                  substitute_due <= 1'b0;
                end
              end else if (substitute_due) begin
                // no line within the timeout, or a further line period
                state            <= PORT_LINE;
                pixel            <= '0;
                line_substitute  <= 1'b1;
                line_flag        <= 1'b1;
                expected_line    <= expected_line + 1'b1;
                frame_has_lines  <= 1'b1;
                frame_bad        <= 1'b1;
                count_substitute_lines <= 1'b1;
                substitute_due   <= 1'b0;
                quiet            <= '0;
              end
            end
          end

          PORT_LINE: begin
            pixel <= pixel + 1'b1;
            if (link_lost)
              line_flag <= 1'b1;
            if (pixel == 11'(LINE_PIXELS - 1)) begin
              state           <= PORT_HIGH;
              wait_count      <= '0;
              wait_after_line <= 1'b1;
              quiet           <= '0;
              if (!line_substitute)
                read_count <= count_next(read_count);
              if (line_flag || link_lost)
                frame_bad <= 1'b1;
            end
          end

          default: state <= PORT_IDLE;
        endcase
      end
    end

  // Output pipeline, matched to the two-cycle buffer read latency
  logic [1:0]  fv_delayed, lv_delayed, flag_delayed, zero_delayed, bad_delayed;
  logic [15:0] stamp_word;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      fv_delayed   <= '0;
      lv_delayed   <= '0;
      flag_delayed <= '0;
      zero_delayed <= '1;
      bad_delayed  <= '0;
      vid_fv       <= 1'b0;
      vid_lv       <= 1'b0;
      vid_flag     <= 1'b0;
      vid_data     <= '0;
      frame_status <= 1'b0;
      port_live    <= 1'b0;
    end else begin
      fv_delayed   <= {fv_delayed[0], fv_now};
      lv_delayed   <= {lv_delayed[0], lv_now};
      flag_delayed <= {flag_delayed[0], lv_now && (mode_live ? line_flag : 1'b1)};
      zero_delayed <= {zero_delayed[0], !mode_live || line_substitute};
      bad_delayed  <= {bad_delayed[0], mode_live ? frame_bad : 1'b1};

      vid_fv   <= fv_delayed[1];
      vid_lv   <= lv_delayed[1];
      vid_flag <= flag_delayed[1];
      vid_data <= !lv_delayed[1]  ? stamp_word :
                  zero_delayed[1] ? '0 : buffer_data;

      if (vid_fv && !fv_delayed[1])
        frame_status <= bad_delayed[1];

      port_live <= mode_live;
    end

  // ---------------------------------------------------------------------------
  // frame timestamps

  // The head record is settled from the cycle before the sequencer opens a
  // frame, and VFV rises four cycles after that decision. The mark lookup and
  // the offset arithmetic below run freely from the head record in four
  // stages, so their results are ready at the edge that raises VFV.

  // D_CAPTURE runs from the start of the matrix header word at the pins to
  // the start of the count that its mark records: one word (6.67 ns) to the
  // end of the header word, 10.625 - slip / 4 lane cycles plus the DELAYF
  // delay on the latest pair to the toggle (10.5 cycles, 70.0 ns on
  // average), and 8 to 16 ns (12.0 ns) through the synchronizer. That is
  // 88.67 ns or 11.08 counts. The lane figure rests on the IDDRX2F
  // simulation model.

  // The mark's age is taken from the count five cycles before the first
  // cycle VFV is high
  localparam int AGE_LEAD = 5;

  // Word offset w into 8 ns counts: round(5w / 6) = w - (w + 2) div 6, and
  // u div 3 = (u x 0x5556) >> 16 for u = (w + 2) div 2 below 2^15, with
  // 0x5555 = 5 x 17 x 257 taken as shifts and adds.
  logic [63:0]        time_held, mark_held, mark_later, mark_age, stamp_real;
  logic [12:0]        offset_half, half_later;
  logic [14:0]        offset_base, base_held, base_later, stamp_offset;
  logic [14:0]        half_times5;
  logic [18:0]        half_times85;
  // bits 15:0 lie below the binary point
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]        half_times21846;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]        sixths;
  logic               mark_stale, stale_later;

  assign lookup_matrix   = head_matrix;
  assign half_times5     = 15'(offset_half) + {offset_half, 2'b00};
  assign half_times21846 = 27'(half_times85) + {half_times85, 8'b0} + 27'(half_later);
  assign stamp_offset    = base_later - 15'(sixths);

  always_ff @(posedge sys_clk) begin
    time_held <= time_count;

    // stage 1, beside the mark lookup
    offset_half <= 13'((14'(head_offset) + 14'd2) >> 1);
    offset_base <= 15'(head_offset) - 15'(D_CAPTURE);

    // stage 2
    half_later   <= offset_half;
    half_times85 <= 19'(half_times5) + {half_times5, 4'b0000};
    base_held    <= offset_base;
    mark_held    <= lookup_time;
    mark_age     <= time_held - lookup_time;

    // stage 3
    sixths     <= half_times21846[26:16];
    base_later <= base_held;
    mark_later <= mark_held;
    mark_stale <= mark_age[63:16] != '0 || mark_age[15:0] >= 16'(65536 - AGE_LEAD);

    // stage 4
    stamp_real  <= mark_later + {{49{stamp_offset[14]}}, stamp_offset};
    stale_later <= mark_stale;
  end

  // Stamp, flags and count. The port prepares them at the edge that raises
  // VFV and settles them from TIME_COUNT and the epoch of the first cycle VFV
  // is high, so a load that lands on that edge is seen. In that cycle the
  // outputs are therefore combinational from time_count and time_epoch, and
  // they are held from the next cycle on.
  localparam int FLAG_VALID    = 0;
  localparam int FLAG_BLANK    = 1;
  localparam int FLAG_NO_LINE0 = 2;
  localparam int FLAG_RELOADED = 3;
  localparam int FLAG_NO_MARK  = 4;

  logic [1:0]  blank_delayed;
  logic        rising, stamp_blank, stamp_line0, stamp_stale, epoch_same, stamp_zero;
  logic [63:0] stamp_held;
  logic [15:0] flags_held, frame_counter;
  logic [3:0]  word_cycle;

  assign rising     = fv_delayed[1] && !vid_fv;
  assign epoch_same = lookup_epoch == time_epoch;

  // RELOADED comes ahead of NO_MARK, because the age means nothing across a
  // load
  assign stamp_zero  = frame_strobe && !stamp_blank && (!stamp_line0 || (epoch_same && stamp_stale));
  assign frame_stamp = frame_strobe && stamp_blank ? time_count :
                       stamp_zero                  ? '0 : stamp_held;

  always_comb begin
    frame_flags = flags_held;
    if (frame_strobe && !stamp_blank && stamp_line0) begin
      frame_flags[FLAG_VALID]    = epoch_same && !stamp_stale;
      frame_flags[FLAG_RELOADED] = !epoch_same;
      frame_flags[FLAG_NO_MARK]  = epoch_same && stamp_stale;
    end
  end

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      blank_delayed <= '0;
      frame_strobe  <= 1'b0;
      stamp_blank   <= 1'b0;
      stamp_line0   <= 1'b0;
      stamp_stale   <= 1'b0;
      stamp_held    <= '0;
      flags_held    <= '0;
      frame_count   <= '0;
      frame_counter <= '0;
      word_cycle    <= '1;
    end else begin
      blank_delayed <= {blank_delayed[0], !mode_live};
      frame_strobe  <= rising;

      if (word_cycle != '1)
        word_cycle <= word_cycle + 1'b1;

      if (rising) begin
        word_cycle    <= '0;
        frame_count   <= frame_counter;
        frame_counter <= frame_counter + 1'b1;
        stamp_blank   <= blank_delayed[1];
        stamp_line0   <= frame_line0;
        stamp_stale   <= stale_later;
        stamp_held    <= stamp_real;
        flags_held    <= {frame_counter[7:0], 8'b0};
        flags_held[FLAG_VALID]    <= blank_delayed[1];
        flags_held[FLAG_BLANK]    <= blank_delayed[1];
        flags_held[FLAG_NO_LINE0] <= !blank_delayed[1] && !frame_line0;
      end else if (frame_strobe) begin
        stamp_held <= frame_stamp;
        flags_held <= frame_flags;
      end
    end

  // In-band words, on VD in cycles 8 to 12 after VFV rises
  always_comb
    case (word_cycle)
      4'd7:    stamp_word = stamp_held[15:0];
      4'd8:    stamp_word = stamp_held[31:16];
      4'd9:    stamp_word = stamp_held[47:32];
      4'd10:   stamp_word = stamp_held[63:48];
      4'd11:   stamp_word = flags_held;
      default: stamp_word = '0;
    endcase

  // Statistics counters, one cycle behind the strobes so that their carry
  // chains stay off the port's decision paths

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      substitute_lines <= '0;
      blank_frames     <= '0;
      partial_frames   <= '0;
      dropped_lines    <= '0;
    end else begin
      if (count_substitute_lines) substitute_lines <= substitute_lines + 1'b1;
      if (count_blank_frames)     blank_frames     <= blank_frames + 1'b1;
      if (count_partial_frames)   partial_frames   <= partial_frames + 1'b1;
      if (count_dropped_lines)    dropped_lines    <= dropped_lines + 1'b1;
    end

endmodule
