// Upstream control FIFO and receive mailbox of one camera
`timescale 1ps / 1fs

module tb_control_upstream;

  `include "checks.svh"

  localparam string NAME       = "control_upstream";
  localparam int    FIFO_WORDS = 512;
  localparam real   DEC_HALF   = 5555.556;
  localparam real   SYS_HALF   = 4000.0;

  // Clocks, each with its own drift
  real  dec_half = DEC_HALF, sys_half = SYS_HALF;
  bit   drift    = 1'b0;
  logic dec_clk  = 1'b0, sys_clk = 1'b0;

  always #(dec_half) dec_clk = ~dec_clk;
  always #(sys_half) sys_clk = ~sys_clk;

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
  logic [15:0] up_messages, up_dropped;
  logic        message_valid;
  logic [7:0]  message_kind;
  logic [6:0]  message_length;
  logic [3:0]  read_index = '0;
  logic [31:0] read_word;
  logic        release_message = 1'b0;

  control_upstream dut (.*);

  `include "payload_stream.svh"

  // Expected messages, in order. An optional one may be missing after an
  // overflow or a reset, but never altered.
  class Expected;
    Container message;
    bit       optional;
  endclass

  Expected expected[$];
  int      flagged_ids[int];
  int      delivered_ids[int];
  int      next_id = 1;
  int      delivered_total = 0, skipped_optional = 0;

  task automatic send_message(input int length, input int flag_at = -1, input int abort_after = -1,
                              input int idle_after = 0);
    Container message = control_container(8'($urandom_range(1, 255)), length, next_id);

    message.abort_after = abort_after;
    if (flag_at >= 0) message.flags[flag_at] = 1'b1;
    stream_queue.push_back(message);
    if (idle_after > 0) stream_queue.push_back(idle_container(idle_after));
    if (flag_at >= 0 && abort_after < 0) flagged_ids[next_id] = 1;
    if (flag_at < 0 && abort_after < 0) begin
      Expected entry = new;
      entry.message  = message;
      entry.optional = 1'b0;
      expected.push_back(entry);
    end
    next_id++;
  endtask

  task automatic send_ethernet(input int length);
    byte unsigned bytes[$];
    for (int index = 0; index < length; index++) bytes.push_back(8'($urandom));
    stream_queue.push_back(ethernet_container(bytes, 0));
  endtask

  // -------------------------------------------------------------------------
  // Host: waits for a message, reads its kind, length and words through
  // read_index, then releases it

  int  host_stall = 0;
  bit  host_run   = 1'b1;
  bit  host_busy  = 1'b0;
  int  late_falls = 0;

  function automatic int id_of_words(input logic [31:0] words[$]);
    return words.size() != 0 ? int'(words[0]) : -1;
  endfunction

  function automatic void take_message(input logic [7:0] kind, input int length, input logic [31:0] words[$]);
    int id = id_of_words(words);
    bit found = 1'b0;

    delivered_total++;
    delivered_ids[id] = 1;
    check(!flagged_ids.exists(id), $sformatf("message %0d delivered, but a byte was flagged", id));
    foreach (cut[index])
      check(cut[index].id != id, $sformatf("message %0d, cut by a dec reset, delivered", id));
    while (expected.size() != 0) begin
      Expected entry = expected.pop_front();
      if (entry.message.id == id) begin
        logic [31:0] want[$];
        for (int word = 0; word < length / 4 && 4 * word + 3 < entry.message.data.size(); word++)
          want.push_back({entry.message.data[4 * word + 3], entry.message.data[4 * word + 2],
                          entry.message.data[4 * word + 1], entry.message.data[4 * word]});
        check(kind == entry.message.tag && length == entry.message.data.size() && words == want,
              $sformatf("message %0d: kind %02x length %0d, expected kind %02x length %0d, words %s",
                        id, kind, length, entry.message.tag, entry.message.data.size(),
                        words == want ? "equal" : "differ"));
        found = 1'b1;
        break;
      end
      if (entry.optional) skipped_optional++;
      else check(1'b0, $sformatf("message %0d lost, or delivered out of order before message %0d",
                                 entry.message.id, id));
    end
    if (!found && !flagged_ids.exists(id))
      check(1'b0, $sformatf("message %0d delivered but never expected", id));
  endfunction

  initial forever begin
    logic [7:0]  kind;
    int          length;
    logic [31:0] words[$];
    bit          broken;

    @(negedge sys_clk);
    if (host_run && !sys_rst && message_valid && $urandom_range(0, 99) >= host_stall) begin
      host_busy = 1'b1;
      broken    = 1'b0;
      kind      = message_kind;
      length    = int'(message_length);
      words.delete();
      for (int word = 0; word < length / 4; word++) begin
        read_index = 4'(word);
        repeat (2) @(negedge sys_clk);
        if (sys_rst || !message_valid) broken = 1'b1;
        words.push_back(read_word);
      end
      if (!broken && message_valid && message_kind == kind && int'(message_length) == length) begin
        take_message(kind, length, words);
        release_message = 1'b1;
        @(negedge sys_clk);
        release_message = 1'b0;
        // RX_STATUS bit 31 must read 0 before the next message is shown
        @(negedge sys_clk);
        if (message_valid) begin
          @(negedge sys_clk);
          if (message_valid) late_falls++;
        end
      end
      host_busy = 1'b0;
    end
  end

  // Counts against the FIFO. A message counts as taken exactly when the FIFO
  // commits it, and as dropped when its last word goes in without a commit.
  // The commit reaches the FIFO even while its write side is idle, and only
  // the FIFO's own refusal turns it into a discard there.
  logic [15:0] messages_due, dropped_due;
  bit          counts_due = 1'b0;
  int          count_errors = 0, idle_commits = 0;

  function automatic bit fifo_commits();
    return dut.u_fifo.write_commit && !dut.u_fifo.rollback && !dut.u_fifo.write_restart;
  endfunction

  always @(negedge dec_clk) begin
    if (counts_due && !dec_rst && (up_messages != messages_due || up_dropped != dropped_due)) begin
      count_errors++;
      if (count_errors <= 5)
        $display("%0.1f ns: up_messages %0d up_dropped %0d, the FIFO gives %0d and %0d", $realtime / 1000.0,
                 up_messages, up_dropped, messages_due, dropped_due);
    end
    counts_due   = !dec_rst;
    messages_due = up_messages + 16'(fifo_commits());
    dropped_due  = up_dropped + 16'(dut.request_last && !fifo_commits());
    if (!dec_rst && dut.fifo_commit && !dut.fifo_write_ready) idle_commits++;
  end

  task automatic read_first_word(output logic [31:0] word);
    @(negedge sys_clk);
    read_index = 4'd0;
    repeat (2) @(negedge sys_clk);
    word = read_word;
  endtask

  // -------------------------------------------------------------------------
  // Helpers

  typedef struct {
    int messages;
    int dropped;
  } counts_t;

  counts_t baseline;

  function automatic counts_t counters();
    return '{messages: int'(up_messages), dropped: int'(up_dropped)};
  endfunction

  task automatic check_counts(input string phase, input counts_t base, input int messages, input int dropped);
    counts_t now = counters();
    check(now.messages - base.messages == messages,
          $sformatf("%s: up_messages moved by %0d, %0d expected", phase, now.messages - base.messages, messages));
    check(now.dropped - base.dropped == dropped,
          $sformatf("%s: up_dropped moved by %0d, %0d expected", phase, now.dropped - base.dropped, dropped));
  endtask

  function automatic bit messages_owed();
    foreach (expected[index]) if (!expected[index].optional) return 1'b1;
    return 1'b0;
  endfunction

  task automatic settle(input realtime limit);
    realtime start = $realtime;
    while ((stream_busy() || messages_owed()) && $realtime - start < limit) #(1us);
    #(5us);
  endtask

  task automatic check_quiet(input string phase);
    check(!messages_owed(), $sformatf("%s: expected messages never delivered", phase));
    check(late_falls == 0, $sformatf("%s: %0d releases left the message shown", phase, late_falls));
    late_falls = 0;
  endtask

  function automatic void mark_all_optional();
    foreach (expected[index]) expected[index].optional = 1'b1;
  endfunction

  function automatic int control_completed(input int from);
    int count = 0;
    for (int index = from; index < completed.size(); index++)
      if (completed[index].control) count++;
    return count;
  endfunction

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

  task automatic wait_message_open();
    do @(negedge dec_clk);
    while (!(current != null && current.control && position > 8 && position < current.data.size()));
  endtask

  // -------------------------------------------------------------------------
  // Phases

  task automatic directed();
    baseline = counters();
    for (int length = 4; length <= 64; length += 4) send_message(length, -1, -1, 20);
    send_ethernet(100);
    send_message(4, 0);
    send_message(64, 63);
    send_message(32, 17);
    send_message(40, -1, 5);
    send_message(64, -1, 60);
    send_ethernet(64);
    send_message(64);
    send_message(4);
    settle(200us);
    check_quiet("directed");
    check_counts("directed", baseline, 18, 3);
  endtask

  task automatic random_traffic(input int count);
    int good = 0, flagged = 0;

    baseline = counters();
    for (int index = 0; index < count; index++) begin
      int length = 4 * $urandom_range(1, 16);
      int kind   = $urandom_range(0, 99);

      if ($urandom_range(0, 4) == 0) send_ethernet($urandom_range(64, 300));
      if (kind < 8) begin
        send_message(length, $urandom_range(0, length - 1), -1, 40 * length);
        flagged++;
      end else if (kind < 12) begin
        send_message(length, -1, $urandom_range(1, length - 1), 40 * length);
      end else begin
        send_message(length, -1, -1, 40 * length);
        good++;
      end
      while (stream_queue.size() > 8) #(1us);
    end
    settle(2ms);
    check_quiet("random");
    check_counts("random", baseline, good, flagged);
  endtask

  // The host stops releasing. The mailbox holds the first message and the
  // FIFO the rest, and a message may only be dropped when it does not fit.
  task automatic overflow();
    int          first_id, fifo_words, dropped, taken;
    int          lengths[int];
    logic [31:0] first_word;

    baseline = counters();
    host_run = 1'b0;
    while (host_busy) #(100ns);
    first_id = next_id;
    for (int index = 0; index < 48; index++) begin
      int length = $urandom_range(0, 3) == 0 ? 4 * $urandom_range(1, 4) : 64;
      lengths[next_id] = length;
      send_message(length, -1, -1, 8);
      expected[$].optional = 1'b1;
    end
    while (stream_busy()) #(1us);
    #(5us);

    taken   = int'(up_messages) - baseline.messages;
    dropped = int'(up_dropped) - baseline.dropped;
    check(dropped > 0, $sformatf("overflow: no message dropped with the host away (%0d taken)", taken));
    check(taken + dropped == 48, $sformatf("overflow: %0d taken and %0d dropped for 48 messages", taken, dropped));
    read_first_word(first_word);
    check(message_valid && int'(first_word) == first_id,
          "overflow: the mailbox holds the first message while the host is away");

    host_run = 1'b1;
    do begin
      taken = delivered_total;
      #(20us);
    end while (delivered_total != taken);
    check(delivered_ids.size() != 0, "overflow: messages delivered after the host returned");

    fifo_words = 0;
    for (int id = first_id + 1; id < first_id + 48; id++) begin
      int words = 1 + lengths[id] / 4;
      if (delivered_ids.exists(id)) fifo_words += words;
      else check(fifo_words + words > FIFO_WORDS - 4,
                 $sformatf("overflow: message %0d (%0d words) dropped with only %0d words queued",
                           id, words, fifo_words));
    end
    $display("overflow: %0d of 48 messages dropped, %0d words queued behind the mailbox", dropped, fifo_words);
    check(fifo_words <= FIFO_WORDS, $sformatf("overflow: %0d words queued in a FIFO of %0d", fifo_words, FIFO_WORDS));
    check(delivered_ids.exists(first_id), "overflow: the message in the mailbox delivered");

    baseline = counters();
    for (int index = 0; index < 30; index++) send_message(4 * $urandom_range(1, 16), -1, -1, 400);
    settle(1ms);
    check_quiet("after overflow");
    check_counts("after overflow", baseline, 30, 0);
  endtask

  task automatic traffic(input int count);
    for (int index = 0; index < count; index++)
      send_message(4 * $urandom_range(1, 16), -1, -1, $urandom_range(100, 1000));
  endtask

  task automatic resets();
    Expected first;
    int      completed_from;

    // sys alone while a message is written, and a release and a read in the
    // first cycle after it
    baseline       = counters();
    completed_from = completed.size();
    traffic(10);
    wait_message_open();
    mark_all_optional();
    set_sys_reset(1'b1);
    #(300ns);
    mark_all_optional();
    host_run = 1'b0;
    set_sys_reset(1'b0);
    @(negedge sys_clk);
    release_message = 1'b1;
    read_index      = 4'd0;
    check(!message_valid, "sys reset: no message shown in the first cycle after it");
    @(negedge sys_clk);
    release_message = 1'b0;
    host_run        = 1'b1;
    traffic(10);
    settle(1ms);
    check_quiet("sys reset in mid-write");
    check((int'(up_messages) - baseline.messages) + (int'(up_dropped) - baseline.dropped)
          == control_completed(completed_from),
          $sformatf("sys reset in mid-write: %0d taken and %0d dropped for %0d completed messages",
                    int'(up_messages) - baseline.messages, int'(up_dropped) - baseline.dropped,
                    control_completed(completed_from)));

    // sys alone while a message waits in the mailbox, which RX_STATUS then
    // shows as empty
    host_run = 1'b0;
    while (host_busy) #(100ns);
    traffic(3);
    while (stream_busy()) #(1us);
    #(2us);
    check(message_valid, "sys reset: a message waits before the reset");
    mark_all_optional();
    set_sys_reset(1'b1);
    #(200ns);
    set_sys_reset(1'b0);
    #1ps;
    check(!message_valid, "sys reset: the waiting message is gone after the reset");
    check(message_kind == '0 && message_length == '0,
          $sformatf("sys reset: RX_STATUS keeps kind 0x%02h and length %0d of the message before it",
                    message_kind, message_length));
    host_run = 1'b1;
    traffic(10);
    settle(1ms);
    check_quiet("sys reset with a message waiting");

    // dec alone while a message is written, then a message whose first
    // bytes come in the first dec_clk cycle after the reset
    traffic(10);
    send_message(64, -1, -1, 100);
    while (stream_queue.size() > 1) #(100ns);
    wait_message_open();
    mark_all_optional();
    set_dec_reset(1'b1);
    #(300ns);
    mark_all_optional();
    check(cut.size() != 0, "dec reset: the message in progress was cut by the stream");
    check(int'(up_messages) == 0 && int'(up_dropped) == 0, "dec reset: the counters return to zero");
    // The write side takes a few cycles of both clocks to come out of the
    // reset handshake, and the documents fix no rule for the payload stream
    // meanwhile, so that message must come out whole or be counted as dropped
    stream_queue.delete();
    start_at_payload = 1'b1;
    send_message(64, -1, -1, 400);
    first = expected[$];
    first.optional = 1'b1;
    completed_from = completed.size();
    set_dec_reset(1'b0);
    traffic(10);
    settle(1ms);
    if (delivered_ids.exists(first.message.id))
      $display("dec reset: message %0d from the first cycle after it delivered", first.message.id);
    else
      $display("dec reset: message %0d from the first cycle after it dropped", first.message.id);
    check(delivered_ids.exists(first.message.id) || int'(up_dropped) != 0,
          $sformatf("dec reset: message %0d, started in the first cycle after the reset, delivered or counted",
                    first.message.id));
    check_quiet("dec reset in mid-write");
    check(int'(up_messages) + int'(up_dropped) == control_completed(completed_from),
          $sformatf("dec reset: %0d taken and %0d dropped for %0d completed messages",
                    int'(up_messages), int'(up_dropped), control_completed(completed_from)));

    // dec alone while a message waits in the mailbox. The documents leave
    // open whether it stays, so it may go, but it may not change.
    host_run = 1'b0;
    while (host_busy) #(100ns);
    traffic(3);
    while (stream_busy()) #(1us);
    #(2us);
    mark_all_optional();
    set_dec_reset(1'b1);
    #(300ns);
    set_dec_reset(1'b0);
    host_run = 1'b1;
    #(1us);
    traffic(10);
    settle(1ms);
    check_quiet("dec reset with a message waiting");
  endtask

  // sys alone across the end of one message, 0 to 7 dec_clk cycles after its
  // first payload bytes and four times over, so that the write side turns
  // idle at each of its last words and at the commit itself
  task automatic reset_sweep();
    baseline     = counters();
    idle_commits = 0;
    for (int trial = 0; trial < 32; trial++) begin
      send_message(16, -1, -1, 20);
      expected[$].optional = 1'b1;
      do @(negedge dec_clk);
      while (!(current != null && current.control && position > 4));
      repeat (trial % 8) @(negedge dec_clk);
      set_sys_reset(1'b1);
      #(200ns);
      set_sys_reset(1'b0);
      settle(100us);
    end
    $display("reset sweep: %0d commits met the write side idle", idle_commits);
    check(idle_commits != 0, "reset sweep: no commit met the write side idle");
    check_quiet("reset sweep");
    check((int'(up_messages) - baseline.messages) + (int'(up_dropped) - baseline.dropped) == 32,
          $sformatf("reset sweep: %0d taken and %0d dropped for 32 messages",
                    int'(up_messages) - baseline.messages, int'(up_dropped) - baseline.dropped));
  endtask

  initial begin
    drive_idle_stream();
    #(100ns);
    @(negedge dec_clk) dec_rst = 1'b0;
    @(negedge sys_clk) sys_rst = 1'b0;
    check(message_kind == '0 && message_length == '0,
          $sformatf("power-up reset: kind 0x%02h and length %0d, zero expected", message_kind, message_length));
    #(1us);
    stream_run = 1'b1;

    directed();

    drift      = 1'b1;
    host_stall = 95;
    random_traffic(1000);

    host_stall = 50;
    overflow();

    host_stall = 80;
    resets();
    reset_sweep();

    check(count_errors == 0, $sformatf("%0d cycles where the counts left the FIFO's commits", count_errors));

    $display("%s: %0d messages delivered, %0d optional messages missing", NAME, delivered_total, skipped_optional);
    report(NAME);
  end

  initial begin
    #(60ms);
    time_out(NAME);
  end

endmodule
