// Mark table of one camera: toggle capture, numbers, lookups and sys resets
`timescale 1ps / 1fs

module tb_stamp_marks;

  `include "checks.svh"

  localparam string NAME          = "stamp_marks";
  localparam int    MATRIX_CYCLES = 8245;

  // sys_clk at 125 MHz, the lane clock 150 MHz and 150 ppm fast, so the
  // toggle meets every sys_clk phase over the run
  logic sys_clk = 1'b0, sys_rst = 1'b1, lane_clk = 1'b0;
  real  lane_half = 3333.333 * (1.0 - 150.0e-6);

  always #4000 sys_clk = ~sys_clk;
  initial begin
    #(1234.5);
    forever #(lane_half) lane_clk = ~lane_clk;
  end

  logic        mark_toggle = 1'b0;
  logic [3:0]  mark_number = '0;
  logic [63:0] time_count  = 64'h7FFF_FFFF_FFF0_0000;
  logic [1:0]  time_epoch  = 2'd0;
  logic [3:0]  lookup_matrix = '0;
  logic [63:0] lookup_time;
  logic [1:0]  lookup_epoch;

  stamp_marks dut (
    .sys_clk, .sys_rst, .mark_toggle, .mark_number, .time_count, .time_epoch,
    .lookup_matrix, .lookup_time, .lookup_epoch
  );

  // -------------------------------------------------------------------------
  // Time counter as the register block drives it: one count per cycle from
  // the end of the sys reset, a load replacing the count and stepping the
  // epoch. seen_time[k] is the value the unit samples at sys_clk edge k.

  longint      edge_index = 0;
  logic [63:0] seen_time [$];
  logic [1:0]  seen_epoch [$];
  realtime     edge_time [$];
  logic [63:0] load_value;
  bit          load_request = 1'b0;

  always @(posedge sys_clk) begin
    seen_time.push_back(time_count);
    seen_epoch.push_back(time_epoch);
    edge_time.push_back($realtime);
    edge_index++;
  end

  always @(negedge sys_clk) begin
    if (sys_rst) begin
      time_count <= '0;
      time_epoch <= '0;
    end else if (load_request) begin
      time_count   <= load_value;
      time_epoch   <= time_epoch + 2'd1;
      load_request  = 1'b0;
    end else begin
      time_count <= time_count + 64'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Lane side: number and toggle change together at a matrix start, with no
  // reset. A request makes the next lane edge a matrix start.

  bit      mark_request = 1'b0;
  int      number_skew_ps = 0;
  realtime toggle_time [$];
  int      toggle_number [$];
  int      lane_cycles = 0;

  always @(posedge lane_clk) begin
    lane_cycles++;
    if (mark_request) begin
      mark_request = 1'b0;
      toggle_time.push_back($realtime);
      toggle_number.push_back(int'(mark_number + 4'd1));
      mark_toggle <= ~mark_toggle;
      if (number_skew_ps == 0) mark_number <= mark_number + 4'd1;
      else mark_number <= #(number_skew_ps) mark_number + 4'd1;
    end
  end

  task automatic lane_mark();
    @(negedge lane_clk);
    mark_request = 1'b1;
    @(posedge lane_clk);
    #1;
  endtask

  // First sys_clk edge after a time, and the sampled value at edge k
  function automatic longint edge_after(input realtime moment);
    for (int k = edge_time.size() - 1; k >= 0; k--)
      if (edge_time[k] <= moment) return k + 1;
    return 0;
  endfunction

  // -------------------------------------------------------------------------
  // Lookups: a new matrix every cycle, checked against the model one cycle
  // later. Entries being marked are left out until they are settled.

  logic [63:0] model_time [16];
  logic [1:0]  model_epoch [16];
  bit          model_known [16];
  bit          settling [16];
  bit          sweeping = 1'b0;
  logic [3:0]  asked = '0;
  bit          asked_valid = 1'b0;
  int          sweep_misses = 0, sweep_checks = 0;

  logic [3:0] asked_before = '0;

  // An entry not written since the last sys reset must read as no mark: the
  // current epoch with a time more than 2^16 cycles before the count
  bit unwritten [16];

  function automatic bit no_mark(input logic [63:0] value, input logic [1:0] epoch);
    return epoch == time_epoch && time_count - value >= 64'd65536;
  endfunction

  always @(negedge sys_clk) begin
    if (asked_valid && !sys_rst && (model_known[asked] || unwritten[asked]) && !settling[asked]) begin
      logic [3:0]  index;
      logic [63:0] want_time;
      bit          right;
      index     = fault("latency") ? asked_before : asked;
      want_time = model_time[index];
      if (fault("keep") && index == 4'd5) want_time = want_time + 64'd1;
      if (unwritten[index]) right = no_mark(lookup_time, lookup_epoch) != fault("keep");
      else right = lookup_time == want_time && lookup_epoch == model_epoch[index];
      sweep_checks++;
      if (!right) begin
        sweep_misses++;
        if (sweep_misses <= 5)
          $display("FAIL %0.1f ns: %s: entry %0d reads %016h epoch %0d, expected %s", $realtime / 1000.0, NAME,
                   asked, lookup_time, lookup_epoch, unwritten[index] ? "no mark after the reset" :
                   $sformatf("%016h epoch %0d", want_time, model_epoch[index]));
      end
    end
    if (sweeping) lookup_matrix = 4'($urandom_range(0, 15));
    asked_before = asked;
    asked        = lookup_matrix;
    asked_valid  = sweeping;
  end

  // Reads one entry straight, outside the sweep
  task automatic read_entry(input int index, output logic [63:0] value, output logic [1:0] epoch);
    bit was_sweeping = sweeping;
    sweeping = 1'b0;
    @(negedge sys_clk);
    lookup_matrix = 4'(index);
    @(negedge sys_clk);
    @(negedge sys_clk);
    value = lookup_time;
    epoch = lookup_epoch;
    sweeping = was_sweeping;
  endtask

  // -------------------------------------------------------------------------
  // The entry of a mark must hold the time and epoch of one sys_clk edge, a
  // fixed number of edges after the first edge that saw the toggle change.

  int delay = -1;

  task automatic sys_cycles(input int count);
    repeat (count) @(negedge sys_clk);
  endtask

  task automatic settle_mark(input int mark, input string what);
    logic [63:0] value;
    logic [1:0]  epoch;
    longint      first_edge = edge_after(toggle_time[mark]);
    int          number = toggle_number[mark];
    int          found = -1;
    int          want;

    settling[number] = 1'b1;
    while (edge_index < first_edge + 10) @(negedge sys_clk);
    if (fault("number")) number = (number + 1) % 16;
    read_entry(number, value, epoch);
    if (fault("epoch")) epoch = epoch ^ 2'd1;
    for (longint k = first_edge - 2; k <= first_edge + 8 && k < seen_time.size(); k++)
      if (seen_time[k] == value && seen_epoch[k] == epoch) found = int'(k - first_edge);

    if (found != -1 && delay == -1) delay = found;
    want = delay;
    if (fault("delay") || (fault("first") && what.substr(0, 22) == "first cycle after reset")) want = delay + 1;
    check(found != -1 && found == want && found >= 1 && found <= 4,
          $sformatf("%s: %s: mark %0d entry %0d holds %016h epoch %0d, %s", NAME, what, mark,
                    number, value, epoch,
                    found == -1 ? "the time of no edge near the toggle" :
                    $sformatf("the time of edge %0d after the toggle, expected %0d (1 to 4)", found, want)));
    number = toggle_number[mark];
    unwritten[number]   = 1'b0;
    model_time[number]  = value;
    model_epoch[number] = epoch;
    model_known[number] = found != -1;
    settling[number]    = 1'b0;
  endtask

  // A toggle that changed while the sys side was held in reset has no time,
  // so its entry must still read as no mark after the reset
  task automatic missed_mark(input int mark, input string what);
    logic [63:0] value;
    logic [1:0]  epoch;
    int          number = toggle_number[mark];

    settling[number] = 1'b1;
    sys_cycles(20);
    read_entry(number, value, epoch);
    check(no_mark(value, epoch) != fault("reset"),
          $sformatf("%s: %s: entry %0d holds %016h epoch %0d, not a mark older than 2^16 cycles", NAME, what,
                    number, value, epoch));
    settling[number] = 1'b0;
  endtask

  // A sys reset leaves every entry unwritten
  initial unwritten = '{default: 1'b1};
  always @(posedge sys_rst) unwritten = '{default: 1'b1};

  task automatic lane_wait(input int count);
    repeat (count) @(posedge lane_clk);
  endtask

  // -------------------------------------------------------------------------

  initial begin
    int     mark = 0;
    longint first_free, first_edge;

    sys_cycles(20);
    sys_rst = 1'b0;
    sys_cycles(5);
    load_value   = 64'h7FFF_FFFF_FFF0_0000;
    load_request = 1'b1;
    sys_cycles(5);

    // fill every entry once, at the matrix period
    for (int count = 0; count < 16; count++) begin
      lane_mark();
      settle_mark(mark++, "first pass");
      lane_wait(MATRIX_CYCLES - 40);
    end
    check(model_known.sum() with (int'(item)) == 16 + int'(fault("fill")),
          $sformatf("%s: %0d entries filled of 16", NAME, model_known.sum() with (int'(item))));

    // at the matrix period with lookups running, the number changing up to
    // 5 ns after the toggle in some matrices
    sweeping = 1'b1;
    for (int count = 0; count < 24; count++) begin
      number_skew_ps = count % 3 == 1 ? 3000 : count % 3 == 2 ? 5000 : 0;
      lane_mark();
      settle_mark(mark++, $sformatf("number %0d ns after the toggle", number_skew_ps / 1000));
      lane_wait(MATRIX_CYCLES - 40);
    end
    number_skew_ps = 0;

    // a load in each cycle around the capture: time and epoch from one edge
    for (int offset = -2; offset <= 6; offset++) begin
      lane_mark();
      first_edge = edge_after(toggle_time[mark]);
      while (edge_index < first_edge + offset) @(posedge sys_clk);
      @(negedge sys_clk);
      load_value   = time_count + 64'h0000_0001_0000_0000 + 64'($urandom_range(0, 100000));
      load_request = 1'b1;
      settle_mark(mark++, $sformatf("load at edge %0d after the toggle", offset));
      lane_wait(MATRIX_CYCLES - 40);
    end

    // a toggle that changes inside a sys reset makes no mark, whether it
    // ends at 1 or at 0, and after the reset every entry reads as no mark
    // until its matrix is marked again
    for (int round = 0; round < 2; round++) begin
      sweeping = 1'b0;
      sys_cycles(10);
      sys_rst = 1'b1;
      sys_cycles(5);
      lane_mark();
      sys_cycles(60);
      @(negedge sys_clk);
      sys_rst = 1'b0;
      missed_mark(mark++, $sformatf("toggle to %0b inside a sys reset", mark_toggle));
      sweeping = 1'b1;
      sys_cycles(300);
    end

    // a toggle change seen first by the first edge after a reset, once to
    // each value
    for (int round = 0; round < 2; round++) begin
      sweeping = 1'b0;
      sys_cycles(10);
      sys_rst = 1'b1;
      sys_cycles(30);
      @(posedge sys_clk);
      #1;
      mark_request = 1'b1;
      @(negedge sys_clk);
      sys_rst    = 1'b0;
      first_free = edge_index;
      while (mark_request) @(posedge lane_clk);
      #1;
      check((edge_after(toggle_time[mark]) == first_free) != fault("testbench"),
            $sformatf("%s: testbench: the toggle missed the first edge after the reset", NAME));
      settle_mark(mark++, $sformatf("first cycle after reset, toggle to %0b", mark_toggle));
      sweeping = 1'b1;
      lane_wait(MATRIX_CYCLES - 40);
    end

    // more matrices after the resets, with lookups running
    for (int count = 0; count < 8; count++) begin
      lane_mark();
      settle_mark(mark++, "after the resets");
      lane_wait(MATRIX_CYCLES - 40);
    end
    sweeping = 1'b0;
    sys_cycles(4);

    check(sweep_checks > 100000 && sweep_misses == int'(fault("sweep")),
          $sformatf("%s: %0d of %0d lookups differ from the table", NAME, sweep_misses, sweep_checks));
    $display("%s: %0d marks, each taken %0d edges after the first edge that saw its toggle, %0d lookups",
             NAME, mark, delay, sweep_checks);
    report(NAME);
  end

  initial begin
    #(20_000_000_000.0);
    time_out(NAME);
  end

endmodule
