// Unit testbench of lane_capture and its reset sequencer, one camera at the pins
`timescale 1ps / 1ps

module lane_capture_tb;

  import bridge_pkg::*;

  localparam real UI_PS        = 1000000.0 / 600.0;
  localparam real TAP_PS       = 25.0;
  localparam int  TAP_LAST     = 127;
  localparam int  MATRIX_WORDS = FRAME_WORDS * FRAMES_PER_MATRIX;
  localparam real FRAME_NS     = FRAME_WORDS * 1000.0 / 150.0;

  // Tests are chosen with +clean, +skew, +skew_first, +skew_last, +headers,
  // +lost_beats, +dropout, +fine_taps or +sweep. A string compare would be
  // simpler, but Icarus mishandles it in a case.
  typedef enum {CLEAN, SKEW, SKEW_FIRST, SKEW_LAST, HEADERS, LOST_BEATS, DROPOUT, FINE_TAPS, SWEEP} test_t;

  test_t test;
  string test_name;
  int    errors = 0;

  task automatic fail(input string message);
    $display("FAIL [%0t] %s", $time, message);
    errors++;
  endtask

  // link setup
  real     tap_ps = TAP_PS;
  real     skew_ps [4];
  real     setup_ps = 320.0;
  real     hold_ps  = 320.0;
  int      stuck_pair = -1;
  longint  first_word = 3000;
  realtime link_start = 2000000.0;
  int      link_shift = 0;
  longint  damage_from = -1, damage_to = -1;

  function automatic logic [15:0] payload(input longint n);
    logic [63:0] x;
    x = 64'(n) * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    return x[47:32];
  endfunction

  function automatic logic [15:0] word_at(input longint n);
    longint frame;
    logic [15:0] value;
    if (n % FRAME_WORDS != 0)
      return payload(n);
    frame = n / FRAME_WORDS;
    value = frame % FRAMES_PER_MATRIX == 0 ? HEADER_MATRIX_START : HEADER_CONTINUATION;
    if (frame >= damage_from && frame <= damage_to)
      value = value ^ 16'h3C3C;
    return value;
  endfunction

  function automatic logic pair_bit(input int pair, input longint j);
    logic [15:0] word;
    if (j < 0)
      return 1'($urandom);
    word = word_at(first_word + j / 4);
    return word[4 * (j % 4) + pair];
  endfunction

  // pins
  logic       clk_pin = 1'b0;
  logic [3:0] data_pin = '0;
  bit         link_on = 1'b0;
  real        next_edge;
  longint     edge_index;
  int         tap_now [4];

  // DELAYF taps, read from the cell models
  always_comb begin
    tap_now[0] = dut.u_io.g_pair[0].u_delay.tap;
    tap_now[1] = dut.u_io.g_pair[1].u_delay.tap;
    tap_now[2] = dut.u_io.g_pair[2].u_delay.tap;
    tap_now[3] = dut.u_io.g_pair[3].u_delay.tap;
  end

  // The DELAYF model has no delay, so each pin gets, just before a clock
  // edge, the bit that the tap and the skew put at that edge. A transition
  // less than setup_ps before the edge or hold_ps after it gives a random bit.
  function automatic logic sampled_bit(input int pair, input real edge_time);
    real    position, fraction;
    longint j;
    if (pair == stuck_pair)
      return 1'b0;
    // bit j of a pair spans (j - 1/2) to (j + 1/2) UI after link_start + skew
    position = (edge_time - tap_now[pair] * tap_ps - link_start - skew_ps[pair]) / UI_PS + 0.5;
    j        = longint'($floor(position));
    fraction = position - j;
    if (fraction * UI_PS < setup_ps && pair_bit(pair, j) != pair_bit(pair, j - 1))
      return 1'($urandom);
    if ((1.0 - fraction) * UI_PS < hold_ps && pair_bit(pair, j) != pair_bit(pair, j + 1))
      return 1'($urandom);
    return pair_bit(pair, j);
  endfunction

  initial begin
    forever begin
      wait (link_on);
      // the camera keeps its own time while its clock is missing
      edge_index = longint'($ceil(($realtime - link_start) / UI_PS)) + 1;
      if (edge_index < 0) edge_index = 0;
      next_edge = link_start + edge_index * UI_PS;
      while (link_on) begin
        #(next_edge - 300.0 - $realtime);
        for (int p = 0; p < 4; p++)
          data_pin[p] = sampled_bit(p, next_edge);
        #(next_edge - $realtime);
        clk_pin    = edge_index[0] ? 1'b0 : 1'b1;
        edge_index = edge_index + 1;
        next_edge  = next_edge + UI_PS;
      end
      clk_pin = 1'b0;
    end
  end

  // sys side: 125 MHz, clock monitor verdict and the dec-side reset loop
  logic sys_clk = 1'b0, sys_rst = 1'b1, clock_good = 1'b0, soft_reset = 1'b0;
  logic fifo_read_rst, lane_rst_async, eclk_stop, div_rst;
  logic [5:0] seen_delay = '0;

  always #4000 sys_clk = ~sys_clk;

  always @(posedge sys_clk) seen_delay <= {seen_delay[4:0], fifo_read_rst};

  lane_reset_sequencer u_sequencer (
    .sys_clk            (sys_clk),
    .sys_rst            (sys_rst),
    .clock_good         (clock_good),
    .soft_reset         (soft_reset),
    .fifo_read_rst      (fifo_read_rst),
    .fifo_read_rst_seen (seen_delay[5]),
    .lane_rst_async     (lane_rst_async),
    .eclk_stop          (eclk_stop),
    .div_rst            (div_rst)
  );

  // the monitor's verdict: bad within one window of a stop, good after a full window
  localparam realtime WINDOW_PS = 16384000.0;
  realtime clock_good_at = 0.0;

  initial begin
    forever begin
      wait (link_on);
      #(WINDOW_PS + 1000000.0);
      if (link_on) begin
        clock_good    = 1'b1;
        clock_good_at = $realtime;
      end
      wait (!link_on);
      #(WINDOW_PS / 2);
      clock_good = 1'b0;
    end
  end

  // DUT
  logic        lane_clk, lane_rst, beat_valid, beat_ready, link_aligned, mark_toggle;
  logic [35:0] beat_data;
  logic [3:0]  mark_number;
  lane_status_t status;
  bit          ready_gate = 1'b1;

  localparam int DESKEW_BITS = $bits(status.deskew) / 4;

  assign beat_ready = ready_gate && !lane_rst;

  lane_capture dut (
    .clk_pin      (clk_pin),
    .data_pin     (data_pin),
    .eclk_stop    (eclk_stop),
    .div_rst      (div_rst),
    .rst_async    (lane_rst_async),
    .lane_clk     (lane_clk),
    .lane_rst     (lane_rst),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .status       (status),
    .link_aligned (link_aligned),
    .mark_toggle  (mark_toggle),
    .mark_number  (mark_number)
  );

  // beat checker
  bit     synced = 1'b0, break_due = 1'b1;
  longint expect_n;
  int     beats_checked = 0, break_beats = 0;

  function automatic longint next_pair(input longint n);
    longint next;
    next = n + 2;
    if ((next - (next / FRAME_WORDS) * FRAME_WORDS) == 0) next = next + 1;
    return next;
  endfunction

  logic   start, brk;
  longint n, m, base;

  // Marks. The toggle and the number have no reset and start at zero, and
  // each matrix-start beat formed, taken by the FIFO or not, must change both.
  //
  // The delay of a mark runs from the end of its matrix header word at a
  // pair's pins to the lane_clk edge that moves the toggle, which is the edge
  // before the one that shows the beat. For pair p it must be
  // 10.625 - slip / 4 + deskew lane cycles plus the DELAYF delay, and the
  // latest pair's figure is the one printed.
  localparam real LANE_PS = 4.0 * UI_PS;

  logic       toggle_seen = 1'b0, after_start = 1'b0;
  logic [3:0] number_seen = '0;
  int         marks = 0;
  realtime    header_end, mark_edge, delay_cycles, delay_expected;
  realtime    delay_least = 1.0e9, delay_most = -1.0e9;

  task automatic check_mark_delay(input longint header_word);
    logic [7:0]                      slips;
    logic [$bits(status.deskew)-1:0] deskews;
    realtime                         latest;
    int                              slip, deskew;
    slips     = status.bit_slip;
    deskews   = status.deskew;
    mark_edge = $realtime - LANE_PS;
    latest    = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      header_end     = link_start + skew_ps[p] + (4.0 * (header_word - first_word) + 3.5) * UI_PS;
      delay_cycles   = (mark_edge - header_end) / LANE_PS;
      slip           = int'((slips >> (2 * p)) & 8'h3);
      deskew         = int'((deskews >> (DESKEW_BITS * p)) & ((1 << DESKEW_BITS) - 1));
      delay_expected = 10.625 - slip / 4.0 + deskew + tap_now[p] * tap_ps / LANE_PS;
      // fine_taps trains on a cut window, off the eye centre that the
      // formula assumes, so its delays are printed but not judged
      if (test != FINE_TAPS &&
          (delay_cycles - delay_expected > 0.02 || delay_expected - delay_cycles > 0.02))
        fail($sformatf("pair %0d: header end to mark %0.3f lane cycles, expected %0.3f",
                       p, delay_cycles, delay_expected));
      if (delay_cycles < latest) latest = delay_cycles;
    end
    if (latest < delay_least) delay_least = latest;
    if (latest > delay_most)  delay_most  = latest;
  endtask

  always @(posedge lane_clk) begin
    if (mark_toggle !== toggle_seen) begin
      marks++;
      if (!(beat_valid && beat_data[32]))
        fail("mark toggle changed without a matrix-start beat");
      if (mark_number !== 4'(number_seen + 1'b1))
        fail($sformatf("mark number %0d follows %0d", mark_number, number_seen));
      toggle_seen = mark_toggle;
      number_seen = mark_number;
    end else begin
      if (beat_valid && beat_data[32])
        fail("matrix-start beat without a mark");
      if (mark_number !== number_seen)
        fail("mark number changed without the toggle");
    end
    if (beat_valid) begin
      if (beat_data[32] && beat_data[35:34] != mark_number[1:0])
        fail($sformatf("beat 0 carries number bits %b, mark number %0d", beat_data[35:34], mark_number));
      if (!beat_data[32] && beat_data[35:34] != (after_start ? mark_number[3:2] : 2'b00))
        fail($sformatf("beat carries number bits %b %s", beat_data[35:34],
                       after_start ? "as beat 1" : "outside beats 0 and 1"));
      after_start = beat_data[32];
    end
  end

  always @(posedge lane_clk)
    if (beat_valid) begin
      start = beat_data[32];
      brk   = beat_data[33];
      if (!synced) begin
        if (!start || !brk) begin
          fail($sformatf("first beat after alignment is not a matrix start with break (%09h)", beat_data));
        end else begin
          // find the matrix whose beat 0 this is
          base = first_word + longint'(($realtime - link_start) / UI_PS) / 4;
          synced = 1'b0;
          for (m = base / MATRIX_WORDS - 3; m <= base / MATRIX_WORDS + 1; m++)
            if (m >= 0 && beat_data[31:0] == {payload(m * MATRIX_WORDS + 2), payload(m * MATRIX_WORDS + 1)}) begin
              synced   = 1'b1;
              expect_n = m * MATRIX_WORDS + 1;
            end
          if (!synced)
            fail($sformatf("break beat %09h matches no matrix start", beat_data));
        end
      end
      if (synced) begin
        n = expect_n;
        if (beat_data[31:0] != {payload(n + 1), payload(n)})
          fail($sformatf("beat for words %0d,%0d is %08h, expected %08h", n, n + 1,
                         beat_data[31:0], {payload(n + 1), payload(n)}));
        if (start != ((n % MATRIX_WORDS) == 1))
          fail($sformatf("matrix start bit %0b on words %0d", start, n));
        if (start)
          check_mark_delay(n - 1);
        if (brk != (start && break_due))
          fail($sformatf("break bit %0b on words %0d", brk, n));
        if (!beat_ready) begin
          break_due = 1'b1;
        end else begin
          beats_checked++;
          if (brk) begin
            break_due = 1'b0;
            break_beats++;
          end
        end
        expect_n = next_pair(n);
      end
    end

  // a new search drops the checker's place in the stream
  always @(posedge lane_clk)
    if (status.searching && synced) begin
      synced    = 1'b0;
      break_due = 1'b1;
    end

  // A lane held in reset runs no search, though its clock may run
  int searching_in_reset = 0;

  always @(posedge lane_clk)
    if (lane_rst === 1'b1 && status.searching !== 1'b0) searching_in_reset++;

  // utilities
  realtime aligned_at;

  task automatic wait_aligned(input realtime limit_ps, input string step);
    realtime start_wait;
    start_wait = $realtime;
    while (link_aligned !== 1'b1 && $realtime - start_wait < limit_ps)
      #100000;
    aligned_at = $realtime;
    if (link_aligned !== 1'b1)
      fail($sformatf("%s: no link_aligned within %0.1f us", step, limit_ps / 1e6));
    else
      $display("%s: link_aligned %0.1f us after the wait began", step, ($realtime - start_wait) / 1e6);
  endtask

  int deskew_most, deskew_expected;

  // The tap must sit mid-bit, in an eye copy wholly inside the range. In
  // fine_taps no copy is whole, and the tap must sit in the middle of the
  // part of the copy inside the range.
  task automatic check_taps;
    real        centre, distance, half, low, high;
    logic [7:0] slips;
    logic [$bits(status.deskew)-1:0] deskews;
    int         deskew_now;
    deskew_most = 0;
    for (int p = 0; p < 4; p++) begin
      // best tap puts the sampling edge mid-bit: tap x step = -skew modulo one UI
      centre = -skew_ps[p] / tap_ps;
      while (centre < 0.0) centre = centre + UI_PS / tap_ps;
      distance = tap_now[p] - centre;
      while (distance > UI_PS / tap_ps / 2) distance = distance - UI_PS / tap_ps;
      while (distance < -UI_PS / tap_ps / 2) distance = distance + UI_PS / tap_ps;
      centre = tap_now[p] - distance;
      half   = (UI_PS - setup_ps - hold_ps) / 2.0 / tap_ps;
      low    = centre - half;
      high   = centre + half;
      if (test == FINE_TAPS) begin
        if (low < 0.0) low = 0.0;
        if (high > 127.0) high = 127.0;
        distance = tap_now[p] - (low + high) / 2.0;
      end else if (low < 0.0 || high > 127.0) begin
        fail($sformatf("pair %0d tap %0d lies in an eye from %0.1f to %0.1f taps, cut by the range",
                       p, tap_now[p], low, high));
      end
      slips      = status.bit_slip;
      deskews    = status.deskew;
      deskew_now = int'((deskews >> (DESKEW_BITS * p)) & ((1 << DESKEW_BITS) - 1));
      if (deskew_now > deskew_most) deskew_most = deskew_now;
      $display("pair %0d: tap %0d, slip %0d, deskew %0d, eye centre %0.1f taps away",
               p, tap_now[p], (slips >> (2 * p)) & 8'h3, deskew_now, distance);
      if (distance > 6.0 || distance < -6.0)
        fail($sformatf("pair %0d tap %0d is %0.1f taps from the eye centre", p, tap_now[p], distance));
    end
  endtask

  task automatic run_beats(input int frames);
    #(frames * FRAME_NS * 1000.0);
  endtask

  // Eye sweep. The lane budget leaves 1.667 - 2 x (0.32 + 0.1 + 0.05) =
  // 0.727 ns of eye. We take 29 taps (725 ps) of it and split the rest
  // evenly, so setup and hold are (1666.7 - 725) / 2 = 470.8 ps each.
  localparam int SWEEP_EYE_TAPS = 29;

  // From the recovery budget: 340 us of search and training and 1.3 us of
  // deskew after the lane reset is released, then up to one matrix period
  // for the first matrix start and 16 headers for lock
  localparam real ALIGN_BOUND_US = 340.0 + 1.3;
  localparam real LOCK_BOUND_US  = ALIGN_BOUND_US + 55.0 + 16.0 * FRAME_NS / 1000.0;

  int      sweep_pair = 0, sweep_phase = 0, centre_offset = 0;
  realtime released_at, aligned_rose_at = -1.0;
  logic    was_aligned = 1'b0;

  always @(posedge lane_clk) begin
    if (status.aligned && !was_aligned) aligned_rose_at = $realtime;
    was_aligned = status.aligned;
  end

  // Eye copy m of a pair holds the taps at which the data delay (skew plus
  // tap) lies between (m - 1/2) UI + hold and (m + 1/2) UI - setup, the
  // range over which sampled_bit gives no random bit.
  function automatic int eye_low(input int pair, input int m);
    return int'($ceil(((m - 0.5) * UI_PS + hold_ps - skew_ps[pair]) / TAP_PS));
  endfunction

  function automatic int eye_high(input int pair, input int m);
    return int'($floor(((m + 0.5) * UI_PS - setup_ps - skew_ps[pair]) / TAP_PS));
  endfunction

  function automatic real eye_centre(input int pair, input int m);
    return (m * UI_PS + (hold_ps - setup_ps) / 2.0 - skew_ps[pair]) / TAP_PS + centre_offset;
  endfunction

  // copies that can hold a tap of 0 to 127 for skews up to two UIs
  localparam int FIRST_COPY = -1;
  localparam int LAST_COPY  = 5;

  function automatic int copy_of(input int pair, input int tap);
    for (int m = FIRST_COPY; m <= LAST_COPY; m++)
      if (tap >= eye_low(pair, m) && tap <= eye_high(pair, m))
        return m;
    return FIRST_COPY - 1;
  endfunction

  // centre of the nearest eye copy that the DELAYF range holds whole
  function automatic real nearest_centre(input int pair, input int tap);
    real best;
    best = 1.0e6;
    for (int m = FIRST_COPY; m <= LAST_COPY; m++)
      if (eye_low(pair, m) >= 0 && eye_high(pair, m) <= TAP_LAST &&
          (eye_centre(pair, m) - tap) * (eye_centre(pair, m) - tap) < (best - tap) * (best - tap))
        best = eye_centre(pair, m);
    return best;
  endfunction

  // The tap must lie in an eye copy that is whole inside 0 to 127, within
  // two taps of its centre
  task automatic check_centred(input int pair);
    int  tap, m, low, high;
    real distance;
    tap = tap_now[pair];
    m   = copy_of(pair, tap);
    if (m < FIRST_COPY) begin
      fail($sformatf("pair %0d tap %0d lies in no eye (nearest whole eye centred at %0.1f)",
                     pair, tap, nearest_centre(pair, tap)));
      return;
    end
    low      = eye_low(pair, m);
    high     = eye_high(pair, m);
    distance = tap - eye_centre(pair, m);
    $display("pair %0d: tap %0d in eye %0d..%0d, centre %0.1f, %0.1f taps away",
             pair, tap, low, high, eye_centre(pair, m), distance);
    if (high - low + 1 != SWEEP_EYE_TAPS)
      fail($sformatf("pair %0d eye %0d..%0d is not %0d taps wide", pair, low, high, SWEEP_EYE_TAPS));
    if (low < 0 || high > TAP_LAST)
      fail($sformatf("pair %0d tap %0d lies in eye %0d..%0d, which the DELAYF range cuts", pair, tap, low, high));
    else if (distance > 2.0 || distance < -2.0)
      fail($sformatf("pair %0d tap %0d is %0.1f taps off the centre %0.1f of eye %0d..%0d",
                     pair, tap, distance, eye_centre(pair, m), low, high));
  endtask

  task automatic sweep_run;
    realtime limit_ps, locked_at;
    int      limit_us, tap;
    real     centre;
    string   aligned_text, locked_text, result, cut;

    limit_ps = LOCK_BOUND_US * 1e6;
    if ($value$plusargs("limit_us=%d", limit_us))
      limit_ps = limit_us * 1e6;

    $display("sweep: pair %0d at %0d taps (%0.0f ps), eye %0d taps, setup and hold %0.1f ps",
             sweep_pair, sweep_phase, skew_ps[sweep_pair], SWEEP_EYE_TAPS, setup_ps);
    for (int m = FIRST_COPY; m <= LAST_COPY; m++)
      if (eye_high(sweep_pair, m) >= 0 && eye_low(sweep_pair, m) <= TAP_LAST) begin
        cut = eye_low(sweep_pair, m) < 0 || eye_high(sweep_pair, m) > TAP_LAST ? ", cut by the range" : "";
        $display("sweep: pair %0d eye %0d..%0d, centre %0.1f%s", sweep_pair, eye_low(sweep_pair, m),
                 eye_high(sweep_pair, m), eye_centre(sweep_pair, m), cut);
      end

    // lane reset release, polled so that a release that never comes ends the run
    while (!(clock_good === 1'b1 && lane_rst_async === 1'b0 && lane_rst === 1'b0) && $realtime < 100e6)
      #1000;
    released_at = $realtime;

    aligned_text = "none";
    locked_text  = "none";
    if (lane_rst !== 1'b0) begin
      fail("the lane reset was never released");
    end else begin
      $display("sweep: lane reset released %0.1f us after clock good", (released_at - clock_good_at) / 1e6);
      while (link_aligned !== 1'b1 && $realtime - released_at < limit_ps)
        @(posedge lane_clk);
      locked_at = $realtime;

      if (link_aligned !== 1'b1) begin
        fail($sformatf("no lock within %0.1f us of the lane reset release", limit_ps / 1e6));
      end else begin
        locked_text  = $sformatf("%0.1f", (locked_at - released_at) / 1e6);
        aligned_text = $sformatf("%0.1f", (aligned_rose_at - released_at) / 1e6);
        if (aligned_rose_at - released_at > ALIGN_BOUND_US * 1e6)
          fail($sformatf("aligned %s us after the lane reset release, bound %0.1f us", aligned_text, ALIGN_BOUND_US));
        if (locked_at - released_at > LOCK_BOUND_US * 1e6)
          fail($sformatf("locked %s us after the lane reset release, bound %0.1f us", locked_text, LOCK_BOUND_US));
        for (int p = 0; p < 4; p++)
          check_centred(p);
        run_beats(10);
        if (beats_checked < 1000)
          fail($sformatf("only %0d beats checked", beats_checked));
      end
    end

    // one line per run for the sweep table
    tap    = tap_now[sweep_pair];
    result = errors == 0 ? "PASS" : "FAIL";
    centre = copy_of(sweep_pair, tap) < FIRST_COPY ? nearest_centre(sweep_pair, tap)
                                                   : eye_centre(sweep_pair, copy_of(sweep_pair, tap));
    $display("SWEEP pair=%0d phase=%0d result=%s tap=%0d centre=%0.1f aligned_us=%s locked_us=%s",
             sweep_pair, sweep_phase, result, tap, centre, aligned_text, locked_text);
  endtask

  // tests
  longint  frame_now;
  realtime stop_time;

  initial begin
    test      = CLEAN;
    test_name = "clean";
    if ($test$plusargs("skew"))       begin test = SKEW;       test_name = "skew";       end
    if ($test$plusargs("skew_first")) begin test = SKEW_FIRST; test_name = "skew_first"; end
    if ($test$plusargs("skew_last"))  begin test = SKEW_LAST;  test_name = "skew_last";  end
    if ($test$plusargs("headers"))    begin test = HEADERS;    test_name = "headers";    end
    if ($test$plusargs("lost_beats")) begin test = LOST_BEATS; test_name = "lost_beats"; end
    if ($test$plusargs("dropout"))    begin test = DROPOUT;    test_name = "dropout";    end
    if ($test$plusargs("fine_taps"))  begin test = FINE_TAPS;  test_name = "fine_taps";  end
    if ($test$plusargs("sweep"))      begin test = SWEEP;      test_name = "sweep";      end

    skew_ps[0] = 130.0;
    skew_ps[1] = 610.0;
    skew_ps[2] = 970.0;
    skew_ps[3] = 1410.0;
    if (test == SKEW) begin
      skew_ps[0] = 0.2 * UI_PS;
      skew_ps[1] = 3.7 * UI_PS;
      skew_ps[2] = 7.45 * UI_PS;
      skew_ps[3] = 11.9 * UI_PS;
    end

    // 12.4 UI from the earliest to the latest pair, pair 0 at either end.
    // The common 0.55 UI puts the early pairs' eyes near tap 30 and the late
    // one's near tap 70, so their samples lie 13 UIs apart.
    if (test == SKEW_FIRST || test == SKEW_LAST) begin
      skew_ps[0] = (test == SKEW_LAST ? 12.95 : 0.55) * UI_PS;
      skew_ps[1] = 0.55 * UI_PS;
      skew_ps[2] = 0.55 * UI_PS;
      skew_ps[3] = (test == SKEW_FIRST ? 12.95 : 0.55) * UI_PS;
    end

    // A 15 ps step gives 127 taps of 1.9 ns, and at these phases no eye copy
    // of 68 taps lies wholly inside them, so training must take a cut window
    // on its second round of start taps.
    if (test == FINE_TAPS) begin
      tap_ps     = 15.0;
      skew_ps[0] = 0.0;
      skew_ps[1] = UI_PS - 10.0 * tap_ps;
      skew_ps[2] = UI_PS - 100.0 * tap_ps;
      skew_ps[3] = UI_PS - 20.0 * tap_ps;
    end

    // One pair moved against its clock by +phase=N taps, the others with
    // start tap 64 in the middle of their eye. +stuck holds the moved pair
    // low and +centre_offset=N moves every expected centre, so a run must fail.
    if (test == SWEEP) begin
      setup_ps = (UI_PS - SWEEP_EYE_TAPS * TAP_PS) / 2.0;
      hold_ps  = setup_ps;
      void'($value$plusargs("pair=%d", sweep_pair));
      void'($value$plusargs("phase=%d", sweep_phase));
      void'($value$plusargs("centre_offset=%d", centre_offset));
      for (int p = 0; p < 4; p++)
        skew_ps[p] = UI_PS + (hold_ps - setup_ps) / 2.0 - 64 * TAP_PS;
      skew_ps[sweep_pair] = sweep_phase * TAP_PS;
      if ($test$plusargs("stuck"))
        stuck_pair = sweep_pair;
    end

    // Whole edge-clock periods added to the link start move the lane clock
    // against the word boundary by two UIs.
    if ($value$plusargs("link_shift=%d", link_shift))
      link_start = link_start + link_shift * 2.0 * UI_PS;

    #100000 sys_rst = 1'b0;
    #(link_start - $realtime - 1000.0);
    link_on = 1'b1;

    if (test == SWEEP) begin
      sweep_run();
    end else begin
      wait_aligned(800e6, "initial alignment");
      if (link_aligned === 1'b1)
        $display("clock good to link_aligned: %0.1f us (%0.1f frames)",
                 (aligned_at - clock_good_at) / 1e6, (aligned_at - clock_good_at) / (FRAME_NS * 1000.0));
      check_taps();
      if ($value$plusargs("deskew_most=%d", deskew_expected) && deskew_most != deskew_expected)
        fail($sformatf("largest deskew %0d, the case needs %0d", deskew_most, deskew_expected));
    end

    case (test)
      CLEAN, SKEW, SKEW_FIRST, SKEW_LAST, FINE_TAPS: begin
        run_beats(2 * FRAMES_PER_MATRIX);
      end

      HEADERS: begin
        run_beats(20);
        // six bad headers in a row: lock may drop, the alignment must stay
        frame_now   = (first_word + longint'(($realtime - link_start) / UI_PS) / 4) / FRAME_WORDS;
        damage_from = frame_now + 4;
        damage_to   = frame_now + 9;
        run_beats(40);
        if (status.searches != 16'd1)
          fail($sformatf("six bad headers started a search (%0d searches)", status.searches));
        if (status.header_errors != 16'd6)
          fail($sformatf("%0d header errors counted for six bad headers", status.header_errors));
        if (break_beats != 1)
          fail("the flywheel let a break mark through");
        run_beats(FRAMES_PER_MATRIX);
        if (status.locked !== 1'b1)
          fail("lock did not come back after the damaged headers");
        // eight in a row must start a new search
        frame_now   = (first_word + longint'(($realtime - link_start) / UI_PS) / 4) / FRAME_WORDS;
        damage_from = frame_now + 4;
        damage_to   = frame_now + 11;
        run_beats(30);
        if (status.searches != 16'd2)
          fail($sformatf("eight bad headers gave %0d searches, expected 2", status.searches));
        wait_aligned(800e6, "alignment after eight bad headers");
        run_beats(FRAMES_PER_MATRIX + 10);
        if (break_beats != 2)
          fail($sformatf("%0d break beats, expected 2", break_beats));
      end

      LOST_BEATS: begin
        run_beats(30);
        @(posedge lane_clk);
        ready_gate = 1'b0;
        repeat (40) @(posedge lane_clk);
        ready_gate = 1'b1;
        run_beats(FRAMES_PER_MATRIX + 10);
        if (break_beats != 2)
          fail($sformatf("%0d break beats after lost beats, expected 2", break_beats));
      end

      DROPOUT: begin
        run_beats(20);
        stop_time = $realtime;
        link_on   = 1'b0;
        wait (fifo_read_rst === 1'b1);
        if (lane_rst_async !== 1'b0)
          fail("lane reset before the FIFO dec side");
        wait (lane_rst_async === 1'b1);
        if (seen_delay[5] !== 1'b1)
          fail("lane reset before the FIFO reset was seen");
        #(40e6 - ($realtime - stop_time));
        link_on = 1'b1;
        wait (clock_good === 1'b1);
        wait (eclk_stop === 1'b1);
        if (lane_rst_async !== 1'b1 || div_rst !== 1'b0) fail("STOP out of order");
        wait (div_rst === 1'b1);
        if (eclk_stop !== 1'b1) fail("divider reset without STOP");
        wait (div_rst === 1'b0);
        if (eclk_stop !== 1'b1) fail("divider released after STOP");
        wait (eclk_stop === 1'b0);
        if (lane_rst_async !== 1'b1) fail("lane released before STOP");
        wait (lane_rst_async === 1'b0);
        if (fifo_read_rst !== 1'b1) fail("FIFO dec side released before the lane");
        wait (fifo_read_rst === 1'b0);
        wait_aligned(800e6, "alignment after the dropout");
        $display("clock good to link_aligned after dropout: %0.1f us (%0.1f frames)",
                 (aligned_at - clock_good_at) / 1e6, (aligned_at - clock_good_at) / (FRAME_NS * 1000.0));
        run_beats(FRAMES_PER_MATRIX + 10);
        if (break_beats != 2)
          fail($sformatf("%0d break beats after the dropout, expected 2", break_beats));
      end

    endcase

    if (searching_in_reset != 0)
      fail($sformatf("search in progress on %0d lane cycles of the lane reset", searching_in_reset));
    if (test != SWEEP && beats_checked < 1000)
      fail($sformatf("only %0d beats checked", beats_checked));
    // A sweep run ends soon after lock, so it sees a single mark
    if (marks < (test == SWEEP ? 1 : 2))
      fail($sformatf("only %0d marks", marks));
    $display("%s: %0d marks, header end to mark %0.2f to %0.2f lane cycles",
             test_name, marks, delay_least, delay_most);
    $display("%s: %0d beats checked, %0d searches, %0d header errors",
             test_name, beats_checked, status.searches, status.header_errors);
    if (errors != 0)
      $fatal(1, "lane_capture_tb %s: %0d checks failed", test_name, errors);
    $display("lane_capture_tb %s: all checks passed", test_name);
    $finish;
  end

endmodule
