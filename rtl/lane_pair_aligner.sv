// Word alignment and eye centring of one data pair
//
// A search scores every word phase (0 to 96) and bit slip (0 to 3) at once
// over a window of 16 frames, counting bad header slices per candidate in a
// small LUT RAM, and accepts a candidate with at most one bad slice. The
// DELAYF is then stepped down and up from the tap where the pair aligned,
// checking the header slice at every tap, and left in the middle of the good
// window, where the pair is searched again. A failed search, or a window that
// is still good at tap 0 or tap 127, moves the DELAYF to the next start tap,
// so the pair trains on an eye that lies wholly inside the delay range.
module lane_pair_aligner #(
  parameter int DELAY_START  = 64,
  parameter int CHECK_FRAMES = 3
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] gear,          // from the IDDRX2F, slot 0 received first
  input  logic [6:0] phase,         // free-running word counter, 0 to 96
  input  logic       restart,

  output logic [3:0] slice,         // aligned slot 0 to 3 of this pair
  output logic [6:0] header_phase,  // phase at which slice holds a header
  output logic       done,
  output logic [6:0] tap,
  output logic [1:0] slip,

  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_down
);

  import bridge_pkg::FRAME_WORDS;
  import bridge_pkg::HEADER_MATRIX_START;
  import bridge_pkg::HEADER_CONTINUATION;

  localparam logic [6:0] LAST_PHASE = 7'(FRAME_WORDS - 1);
  localparam logic [6:0] LAST_TAP   = 7'd127;
  localparam logic [3:0] LAST_FRAME = 4'd15;

  // Every pair carries bits p, p+4, p+8 and p+12 of a header, which give the
  // same slice on all four pairs.
  localparam logic [3:0] SLICE_MATRIX_START = {HEADER_MATRIX_START[12], HEADER_MATRIX_START[8],
                                               HEADER_MATRIX_START[4], HEADER_MATRIX_START[0]};
  localparam logic [3:0] SLICE_CONTINUATION = {HEADER_CONTINUATION[12], HEADER_CONTINUATION[8],
                                               HEADER_CONTINUATION[4], HEADER_CONTINUATION[0]};

  // Start taps are 22 taps apart, closer than the narrowest eye of 29 taps,
  // and at every pair phase one of them lies in an eye copy that is wholly
  // inside the delay range. Tap 66, one UI, comes first, because a pair with
  // no skew against its clock has its eye centred there.
  function automatic logic [6:0] start_tap(input logic [1:0] index);
    case (index)
      2'd0:    return 7'd66;
      2'd1:    return 7'd44;
      2'd2:    return 7'd88;
      default: return 7'd22;
    endcase
  endfunction

  // slip candidates
  logic [3:0]      gear_now, gear_last;
  logic [6:0]      stream;
  logic [3:0][3:0] candidate;
  logic [3:0]      valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gear_now  <= '0;
      gear_last <= '0;
    end else begin
      gear_now  <= gear;
      gear_last <= gear_now;
    end

  assign stream = {gear_now[2:0], gear_last};

  for (genvar s = 0; s < 4; s++) begin : g_slip
    assign candidate[s] = stream[s +: 4];
    assign valid[s]     = candidate[s] == SLICE_MATRIX_START || candidate[s] == SLICE_CONTINUATION;
  end

  // Search window. Each request starts a new generation, and a score still
  // in the pipeline from an earlier window is dropped at the end.
  logic       window_request, window_armed, window_active, window_done, generation;
  logic [3:0] window_frame;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_armed  <= 1'b0;
      window_active <= 1'b0;
      window_frame  <= '0;
      generation    <= 1'b0;
    end else if (window_request) begin
      window_armed  <= 1'b1;
      window_active <= 1'b0;
      generation    <= !generation;
    end else if (phase == LAST_PHASE) begin
      if (window_armed) begin
        window_armed  <= 1'b0;
        window_active <= 1'b1;
        window_frame  <= '0;
      end else if (window_active) begin
        if (window_frame == LAST_FRAME)
          window_active <= 1'b0;
        window_frame <= window_frame + 1'b1;
      end
    end

  // Scores, one entry per phase holding a bad-slice count (0, 1, 2 = out)
  // per slip. An entry is read in the cycle of its phase, updated in the
  // next and written in the one after, 95 cycles before it is read again.
  logic [7:0] score [FRAME_WORDS];

  logic       eval_active, eval_first, eval_last, eval_generation;
  logic [6:0] eval_phase;
  logic [3:0] eval_valid;
  logic [7:0] eval_entry, eval_update;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      eval_active     <= 1'b0;
      eval_first      <= 1'b0;
      eval_last       <= 1'b0;
      eval_generation <= 1'b0;
      eval_phase      <= '0;
      eval_valid      <= '0;
      eval_entry      <= '0;
    end else begin
      eval_active     <= window_active;
      eval_first      <= window_frame == '0;
      eval_last       <= window_frame == LAST_FRAME;
      eval_generation <= generation;
      eval_phase      <= phase;
      eval_valid      <= valid;
      eval_entry      <= score[phase];
    end

  for (genvar s = 0; s < 4; s++) begin : g_score
    logic [1:0] count;
    assign count = eval_entry[2*s +: 2];
    assign eval_update[2*s +: 2] = eval_first                       ? {1'b0, !eval_valid[s]} :
                                   eval_valid[s] || count == 2'd2 ? count                  :
                                                                    count + 2'd1;
  end

  logic       keep_active, keep_last, keep_current;
  logic [6:0] keep_phase;
  logic [7:0] keep_update;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      keep_active  <= 1'b0;
      keep_last    <= 1'b0;
      keep_current <= 1'b0;
      keep_phase   <= '0;
      keep_update  <= '0;
    end else begin
      keep_active  <= eval_active;
      keep_last    <= eval_last;
      keep_current <= eval_generation == generation && !window_request;
      keep_phase   <= eval_phase;
      keep_update  <= eval_update;
    end

  always_ff @(posedge clk)
    if (keep_active)
      score[keep_phase] <= keep_update;

  // best candidate of the last frame, a clean one before one with a bad slice
  logic       pick_found, pick_clean;
  logic [1:0] pick_slip;

  always_comb begin
    pick_found = 1'b0;
    pick_clean = 1'b0;
    pick_slip  = '0;
    for (int s = 3; s >= 0; s--)
      if (keep_update[2*s +: 2] == 2'd0) begin
        pick_found = 1'b1;
        pick_clean = 1'b1;
        pick_slip  = 2'(s);
      end
    if (!pick_found)
      for (int s = 3; s >= 0; s--)
        if (keep_update[2*s +: 2] == 2'd1) begin
          pick_found = 1'b1;
          pick_slip  = 2'(s);
        end
  end

  logic       chosen_found, chosen_clean, chosen_end;
  logic [1:0] chosen_slip;
  logic [6:0] chosen_phase;
  logic       best_found, best_clean;
  logic [1:0] best_slip;
  logic [6:0] best_phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      chosen_found <= 1'b0;
      chosen_clean <= 1'b0;
      chosen_end   <= 1'b0;
      chosen_slip  <= '0;
      chosen_phase <= '0;
    end else begin
      chosen_found <= keep_active && keep_last && keep_current && !window_request && pick_found;
      chosen_clean <= pick_clean;
      chosen_end   <= keep_active && keep_last && keep_current && !window_request && keep_phase == LAST_PHASE;
      chosen_slip  <= pick_slip;
      chosen_phase <= keep_phase;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      best_found  <= 1'b0;
      best_clean  <= 1'b0;
      best_slip   <= '0;
      best_phase  <= '0;
      window_done <= 1'b0;
    end else begin
      window_done <= chosen_end && !window_request;
      if (window_request) begin
        best_found <= 1'b0;
        best_clean <= 1'b0;
      end else if (chosen_found && (!best_found || (chosen_clean && !best_clean))) begin
        best_found <= 1'b1;
        best_clean <= chosen_clean;
        best_slip  <= chosen_slip;
        best_phase <= chosen_phase;
      end
    end

  // DELAYF stepping: DIRECTION first, MOVE high for two cycles, then five
  // cycles for the new delay to reach the gearing registers
  logic       step_request, step_up, stepping, step_done, load_request;
  logic [2:0] step_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
      delay_down  <= 1'b0;
      tap         <= 7'(DELAY_START);
      stepping    <= 1'b0;
      step_count  <= '0;
      step_done   <= 1'b0;
    end else begin
      step_done   <= stepping && step_count == 3'd7;
      delay_loadn <= !load_request;
      if (load_request) begin
        tap        <= 7'(DELAY_START);
        delay_move <= 1'b0;
        stepping   <= 1'b0;
      end else if (step_request) begin
        delay_down <= !step_up;
        stepping   <= 1'b1;
        step_count <= '0;
      end else if (stepping) begin
        step_count <= step_count + 1'b1;
        if (step_count == 3'd0)
          delay_move <= 1'b1;
        if (step_count == 3'd2) begin
          delay_move <= 1'b0;
          tap        <= delay_down ? tap - 1'b1 : tap + 1'b1;
        end
        if (step_count == 3'd7)
          stepping <= 1'b0;
      end
    end

  // Header slice check at the found phase and slip. The phase compare is
  // registered with the slice it picks, so the check acts a cycle later.
  // A tap checks CHECK_FRAMES frames. Just outside the eye the continuation
  // slice (1100) keeps two of its four slots whichever neighbour bit is
  // taken, and still looks valid in about 3 frames of 8, so a two-frame check
  // let one such tap in 7 widen the window and three frames let one in 19.
  logic       check_request, checking, check_done, check_pass, check_hit, check_valid;
  logic [6:0] found_phase;
  logic [1:0] found_slip;
  logic [$clog2(CHECK_FRAMES+1)-1:0] check_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      check_hit   <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      check_hit   <= phase == found_phase;
      check_valid <= valid[found_slip];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      checking    <= 1'b0;
      check_count <= '0;
      check_done  <= 1'b0;
      check_pass  <= 1'b0;
    end else begin
      check_done <= 1'b0;
      if (check_request) begin
        checking    <= 1'b1;
        check_count <= '0;
      end else if (checking && check_hit) begin
        if (!check_valid) begin
          checking   <= 1'b0;
          check_done <= 1'b1;
          check_pass <= 1'b0;
        end else if (check_count == $bits(check_count)'(CHECK_FRAMES - 1)) begin
          checking   <= 1'b0;
          check_done <= 1'b1;
          check_pass <= 1'b1;
        end else begin
          check_count <= check_count + 1'b1;
        end
      end
    end

  // sequence
  typedef enum logic [4:0] {
    LOAD, SEEK, SEEK_STEP, SEARCH, NEXT_START,
    DOWN, DOWN_STEP, DOWN_CHECK,
    RETURN, RETURN_STEP,
    UP, UP_STEP, UP_CHECK,
    MIDDLE, CENTER, CENTER_STEP, VERIFY, ALIGNED
  } state_t;

  state_t     state;
  logic [1:0] start_index, load_count;
  logic [6:0] home_tap, low_tap, high_tap, middle_tap;
  logic       middle_wait, cut_allowed;

  // Tap comparisons, registered for timing. The tap never changes within two
  // cycles of a state that reads them, and NEXT_START and MIDDLE wait for a
  // new start tap or middle tap to pass through.
  logic at_start, below_start, at_home, at_middle, at_first, at_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      middle_tap  <= '0;
      at_start    <= 1'b0;
      below_start <= 1'b0;
      at_home     <= 1'b0;
      at_middle   <= 1'b0;
      at_first    <= 1'b0;
      at_last     <= 1'b0;
    end else begin
      middle_tap  <= 7'((8'(low_tap) + 8'(high_tap)) >> 1);
      at_start    <= tap == start_tap(start_index);
      below_start <= tap < start_tap(start_index);
      at_home     <= tap == home_tap;
      at_middle   <= tap == middle_tap;
      at_first    <= tap == '0;
      at_last     <= tap == LAST_TAP;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= LOAD;
      start_index    <= '0;
      load_count     <= '0;
      load_request   <= 1'b1;
      step_request   <= 1'b0;
      step_up        <= 1'b0;
      check_request  <= 1'b0;
      window_request <= 1'b0;
      found_phase    <= '0;
      found_slip     <= '0;
      home_tap       <= '0;
      low_tap        <= '0;
      high_tap       <= '0;
      middle_wait    <= 1'b0;
      cut_allowed    <= 1'b0;
    end else begin
      step_request   <= 1'b0;
      check_request  <= 1'b0;
      window_request <= 1'b0;
      load_request   <= 1'b0;

      if (restart) begin
        state        <= LOAD;
        start_index  <= '0;
        load_count   <= '0;
        load_request <= 1'b1;
        middle_wait  <= 1'b0;
        cut_allowed  <= 1'b0;
      end else begin
        case (state)
          LOAD: begin
            load_request <= 1'b1;
            load_count   <= load_count + 1'b1;
            if (load_count == 2'd3) begin
              load_request <= 1'b0;
              state        <= SEEK;
            end
          end

          SEEK:
            if (at_start) begin
              window_request <= 1'b1;
              state          <= SEARCH;
            end else begin
              step_request <= 1'b1;
              step_up      <= below_start;
              state        <= SEEK_STEP;
            end

          SEEK_STEP:
            if (step_done) state <= SEEK;

          SEARCH:
            if (window_done) begin
              if (best_found) begin
                found_phase <= best_phase;
                found_slip  <= best_slip;
                home_tap    <= tap;
                state       <= DOWN;
              end else begin
                start_index <= start_index + 1'b1;
                state       <= NEXT_START;
              end
            end

          // A window cut at either end of the range is taken only once all
          // four start taps have failed, as they can when bit errors spoil
          // the searches or a DELAYF step below 21 ps leaves no whole eye in
          // range. The link then comes up off centre rather than never.
          NEXT_START: begin
            if (start_index == '0)
              cut_allowed <= 1'b1;
            state <= SEEK;
          end

          DOWN:
            if (at_first) begin
              if (cut_allowed) begin
                low_tap <= '0;
                state   <= RETURN;
              end else begin
                start_index <= start_index + 1'b1;
                state       <= NEXT_START;
              end
            end else begin
              step_request <= 1'b1;
              step_up      <= 1'b0;
              state        <= DOWN_STEP;
            end

          DOWN_STEP:
            if (step_done) begin
              check_request <= 1'b1;
              state         <= DOWN_CHECK;
            end

          DOWN_CHECK:
            if (check_done) begin
              if (check_pass) begin
                state <= DOWN;
              end else begin
                low_tap <= tap + 1'b1;
                state   <= RETURN;
              end
            end

          RETURN:
            if (at_home) begin
              state <= UP;
            end else begin
              step_request <= 1'b1;
              step_up      <= 1'b1;
              state        <= RETURN_STEP;
            end

          RETURN_STEP:
            if (step_done) state <= RETURN;

          UP:
            if (at_last) begin
              if (cut_allowed) begin
                high_tap <= LAST_TAP;
                state    <= MIDDLE;
              end else begin
                start_index <= start_index + 1'b1;
                state       <= NEXT_START;
              end
            end else begin
              step_request <= 1'b1;
              step_up      <= 1'b1;
              state        <= UP_STEP;
            end

          UP_STEP:
            if (step_done) begin
              check_request <= 1'b1;
              state         <= UP_CHECK;
            end

          UP_CHECK:
            if (check_done) begin
              if (check_pass) begin
                state <= UP;
              end else begin
                high_tap <= tap - 1'b1;
                state    <= MIDDLE;
              end
            end

          MIDDLE: begin
            middle_wait <= !middle_wait;
            if (middle_wait)
              state <= CENTER;
          end

          CENTER:
            if (at_middle) begin
              window_request <= 1'b1;
              state          <= VERIFY;
            end else begin
              step_request <= 1'b1;
              step_up      <= 1'b0;
              state        <= CENTER_STEP;
            end

          CENTER_STEP:
            if (step_done) state <= CENTER;

          VERIFY:
            if (window_done) begin
              if (best_found) begin
                found_phase <= best_phase;
                found_slip  <= best_slip;
                state       <= ALIGNED;
              end else begin
                start_index <= start_index + 1'b1;
                state       <= NEXT_START;
              end
            end

          ALIGNED: ;

          default: state <= LOAD;
        endcase
      end
    end

  // aligned output, one register after the candidate
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slice        <= '0;
      header_phase <= '0;
    end else begin
      slice        <= candidate[found_slip];
      header_phase <= found_phase == LAST_PHASE ? '0 : found_phase + 1'b1;
    end

  assign done = state == ALIGNED;
  assign slip = found_slip;

endmodule
