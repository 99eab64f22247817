// Address table: lookup order, learning, host access and ageing
`timescale 1ps / 1fs

module tb_eth_address_table;

  `include "checks.svh"

  localparam string  NAME       = "eth_address_table";
  localparam longint AGE_CYCLES = 20000;
  // a sweep visits 1,024 entries, and we allow it four cycles for each
  localparam int     SWEEP_TIME = 4096;

  logic clk = 1'b0, rst = 1'b1;
  always #4000 clk = ~clk;

  // unit under test
  logic             learn_valid = 1'b0;
  logic [47:0]      learn_address = '0;
  logic [1:0]       learn_camera = '0;
  logic             lookup_valid = 1'b0;
  logic [47:0]      lookup_address = '0;
  logic             result_valid;
  logic [3:0]       result_cameras;
  logic             result_flood;
  logic [3:0][47:0] static_address = '0;
  logic [3:0]       static_valid = '0;
  logic [9:0]       host_index = '0;
  logic             host_read = 1'b0, host_write = 1'b0;
  logic [51:0]      host_write_entry = '0;
  logic             host_busy;
  logic [51:0]      host_read_entry;

  eth_address_table #(.AGE_CYCLES (AGE_CYCLES)) dut (.*);

  // The same table with the real 300 s period, only to see its timer load
  localparam longint REAL_AGE_CYCLES = 64'd37_500_000_000;

  logic             real_result_valid, real_result_flood, real_host_busy;
  logic [3:0]       real_result_cameras;
  logic [51:0]      real_host_read_entry;

  eth_address_table #(.AGE_CYCLES (REAL_AGE_CYCLES)) real_period (
    .clk, .rst, .learn_valid (1'b0), .learn_address (48'd0), .learn_camera (2'd0),
    .lookup_valid (1'b0), .lookup_address (48'd0), .result_valid (real_result_valid),
    .result_cameras (real_result_cameras), .result_flood (real_result_flood),
    .static_address ('0), .static_valid (4'd0), .host_index (10'd0), .host_read (1'b0),
    .host_write (1'b0), .host_write_entry (52'd0), .host_busy (real_host_busy),
    .host_read_entry (real_host_read_entry)
  );

  function automatic logic [9:0] fold(input logic [47:0] address);
    return address[9:0] ^ address[19:10] ^ address[29:20] ^ address[39:30] ^ {2'b00, address[47:40]};
  endfunction

  // A locally administered unicast address that folds to the given index,
  // the other bits drawn at random
  function automatic logic [47:0] address_for(input int index);
    logic [47:0] address;
    address        = {$urandom(), $urandom()};
    address[41:40] = 2'b10;
    address[9:0]   = '0;
    address[9:0]   = 10'(index) ^ fold(address);
    return address;
  endfunction

  function automatic logic [51:0] entry_of(input bit valid, input bit age, input int camera,
                                           input logic [47:0] address);
    return {valid, age, 2'(camera), address};
  endfunction

  // -------------------------------------------------------------------------
  // Every lookup gets exactly one result within 8 cycles

  longint cycle = 0;
  longint issued[$];
  int     late = 0, spurious = 0, worst_latency = 0;

  always @(negedge clk) begin
    int latency;

    cycle++;
    if (result_valid) begin
      if (issued.size() == 0) spurious++;
      else begin
        latency = int'(cycle - issued.pop_front());
        if (latency > worst_latency) worst_latency = latency;
      end
    end
    if (issued.size() != 0 && cycle - issued[0] > 8) begin
      late++;
      void'(issued.pop_front());
    end
    if (lookup_valid) issued.push_back(cycle);
  end

  // -------------------------------------------------------------------------
  // Drivers, all called at a falling edge

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic lookup(input logic [47:0] address, output logic [3:0] cameras, output logic flood);
    int waited = 0;
    lookup_valid   = 1'b1;
    lookup_address = address;
    @(negedge clk);
    lookup_valid = 1'b0;
    while (!result_valid && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    cameras = result_cameras;
    flood   = result_flood;
    if (!result_valid) begin
      cameras = 'x;
      flood   = 'x;
    end
  endtask

  task automatic expect_lookup(input logic [47:0] address, input logic [3:0] cameras,
                               input logic flood, input string what);
    logic [3:0] got_cameras;
    logic       got_flood;
    lookup(address, got_cameras, got_flood);
    check(got_cameras === cameras && got_flood === flood,
          $sformatf("%s: %s: %012h gave cameras %04b flood %0b, expected %04b %0b", NAME, what,
                    address, got_cameras, got_flood, cameras, flood));
  endtask

  task automatic learn(input logic [47:0] address, input int camera);
    learn_valid   = 1'b1;
    learn_address = address;
    learn_camera  = 2'(camera);
    @(negedge clk);
    learn_valid = 1'b0;
  endtask

  task automatic host_access(input bit write, input int index, input logic [51:0] entry,
                             output logic [51:0] read_entry);
    int waited = 0;
    while (host_busy && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    host_index       = 10'(index);
    host_read        = !write;
    host_write       = write;
    host_write_entry = entry;
    @(negedge clk);
    host_read  = 1'b0;
    host_write = 1'b0;
    @(negedge clk);
    waited = 0;
    while (host_busy && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 200, $sformatf("%s: host access to %0d still busy after 200 cycles", NAME, index));
    read_entry = host_read_entry;
  endtask

  task automatic host_read_index(input int index, output logic [51:0] entry);
    host_access(1'b0, index, '0, entry);
  endtask

  task automatic host_write_index(input int index, input logic [51:0] entry);
    logic [51:0] unused;
    host_access(1'b1, index, entry, unused);
  endtask

  // Indices whose valid entry holds this address
  task automatic scan_for(input logic [47:0] address, output int found[$]);
    logic [51:0] entry;
    found.delete();
    for (int index = 0; index < 1024; index++) begin
      host_read_index(index, entry);
      if (entry[51] && entry[47:0] == address) found.push_back(index);
    end
  endtask

  // -------------------------------------------------------------------------

  localparam logic [47:0] A = 48'h02_1234_5678_9A;
  localparam logic [47:0] B = 48'h02_0BAD_CAFE_01;
  localparam logic [47:0] C = 48'h06_0000_0000_33;
  localparam logic [47:0] D = 48'h06_0000_0000_44;
  localparam logic [47:0] E = 48'h0A_5555_0000_55;
  localparam logic [47:0] G = 48'h03_0000_0000_10;    // group bit (bit 40) set
  localparam logic [47:0] BROADCAST = 48'hFF_FFFF_FFFF_FF;
  localparam logic [47:0] POOL = 48'h0E_7777_6666_00;

  task automatic stress(input bit dense, input string what);
    begin
      int          model[int];
      longint      learned_at[int];
      int          mismatches = 0, lookups = 0;
      logic [3:0]  cameras;
      logic        flood;

      fork
        begin : learner
          int slot, camera;
          // The merge learns once per frame, so 84 cycles apart at least
          forever begin
            @(negedge clk);
            learn_valid = dense ? $urandom_range(0, 99) < 43 : 1'b1;
            if (learn_valid) begin
              slot   = $urandom_range(0, 63);
              camera = $urandom_range(0, 3);
              learn_address = POOL + 48'(slot);
              learn_camera  = 2'(camera);
              model[slot]      = camera;
              learned_at[slot] = cycle;
            end
            if (!dense) begin
              @(negedge clk);
              learn_valid = 1'b0;
              cycles($urandom_range(83, 120));
            end else if (learn_valid) begin
              // the table needs learns at least two cycles apart
              @(negedge clk);
              learn_valid = 1'b0;
            end
          end
        end
        begin : host
          logic [51:0] unused;
          forever begin
            cycles($urandom_range(1, 20));
            if ($urandom_range(0, 3) == 0) host_write_index(int'(fold(POOL)) ^ 10'h200, '0);
            else host_access(1'b0, $urandom_range(0, 1023), '0, unused);
          end
        end
        begin : lookups_run
          int slot, previous;
          bit settled;
          for (int count = 0; count < 4000; count++) begin
            slot    = $urandom_range(0, 63);
            settled = model.exists(slot) && cycle - learned_at[slot] > 16;
            previous  = model.exists(slot) ? model[slot] : -1;
            lookup(POOL + 48'(slot), cameras, flood);
            lookups++;
            if (settled && model[slot] == previous && !(cameras == 4'(1 << previous) && !flood)) begin
              mismatches++;
              if (mismatches <= 5)
                $display("%s: lookup of pool slot %0d gave %04b flood %0b, learned camera %0d %0d cycles before",
                         NAME, slot, cameras, flood, previous, cycle - learned_at[slot]);
            end
            cycles($urandom_range(0, 6));
          end
        end
      join_any
      disable fork;
      learn_valid = 1'b0;
      host_read   = 1'b0;
      host_write  = 1'b0;
      check(mismatches == 0, $sformatf("%s: %s: %0d of %0d lookups under load wrong", NAME, what, mismatches,
                                            lookups));
    end
  endtask

  // -------------------------------------------------------------------------
  // Ageing against the sweep's timing. The sweeps start P, 2P, 3P ... after
  // reset and visit index 0 first and 1023 last, so an entry learned just
  // before a sweep reaches it is removed about one period later, and one
  // learned just after about two periods later.

  longint reset_end;

  typedef enum {AGEING, REFRESHED, STATIC} tracked_kind_t;

  typedef struct {
    string         name;
    logic [47:0]   address;
    int            camera;
    tracked_kind_t kind;
    longint        learned;
    longint        first_miss;
    int            hits_after_miss;
    int            wrong;
  } tracked_t;

  tracked_t tracked[$];

  task automatic track(input string name, input logic [47:0] address, input int camera,
                       input tracked_kind_t kind);
    tracked_t entry;
    entry.name            = name;
    entry.address         = address;
    entry.camera          = camera;
    entry.kind            = kind;
    entry.learned         = cycle;
    entry.first_miss      = -1;
    entry.hits_after_miss = 0;
    entry.wrong           = 0;
    tracked.push_back(entry);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic ageing_bounds();
    localparam longint P = AGE_CYCLES;
    longint      sweep, finish;
    logic [47:0] early_low, early_high, late_low, late_high, written, refreshed, fixed;
    logic [51:0] entry;

    early_low  = address_for(0);
    early_high = address_for(1023);
    late_low   = address_for(1);
    late_high  = address_for(1022);
    written    = address_for(512);
    refreshed  = address_for(300);
    fixed      = address_for(700);
    tracked.delete();

    // the next sweep far enough ahead to learn before it
    sweep = reset_end + P * ((cycle - reset_end) / P + 1);
    if (sweep - cycle < 400) sweep += P;
    finish = sweep + 3 * P + 6000;

    static_address[2] = fixed;
    static_valid[2]   = 1'b1;
    learn(fixed, 0);
    track("static address also learned from camera 0", fixed, 2, STATIC);
    learn(refreshed, 3);
    track("entry refreshed every quarter period", refreshed, 3, REFRESHED);

    fork
      begin : learner
        wait_until(sweep - 100);
        learn(early_high, 1);
        track("index 1023 learned 100 cycles before a sweep", early_high, 1, AGEING);
        wait_until(sweep - 50);
        learn(early_low, 2);
        track("index 0 learned 50 cycles before a sweep", early_low, 2, AGEING);
        wait_until(sweep + 50);
        learn(late_low, 3);
        track("index 1 learned 50 cycles after a sweep started", late_low, 3, AGEING);
        wait_until(sweep + 6000);
        learn(late_high, 0);
        track("index 1022 learned after a sweep ended", late_high, 0, AGEING);
        host_write_index(512, entry_of(1, 0, 1, written));
        track("host-written entry", written, 1, AGEING);
        while (cycle < finish - P / 4) begin
          cycles(int'(P / 4));
          learn(refreshed, 3);
        end
      end
      begin : poller
        int         next = 0, index;
        logic [3:0] cameras;
        logic       flood;
        bit         hit;
        // one lookup every 90 cycles, within the rate the bounds assume
        while (cycle < finish) begin
          if (tracked.size() != 0) begin
            index = next % tracked.size();
            next++;
            lookup(tracked[index].address, cameras, flood);
            hit = cameras == 4'(1 << tracked[index].camera) && !flood;
            if (tracked[index].kind != AGEING) begin
              if (!hit) tracked[index].wrong++;
            end else if (tracked[index].first_miss < 0) begin
              if (!hit && !(cameras == 4'b1111 && flood)) tracked[index].wrong++;
              if (!hit) tracked[index].first_miss = cycle;
            end else if (hit || !flood) begin
              tracked[index].hits_after_miss++;
            end
          end
          cycles(85);
        end
      end
    join

    foreach (tracked[index]) begin
      tracked_t entry_state = tracked[index];
      longint   age = entry_state.first_miss - entry_state.learned;
      if (entry_state.kind != AGEING) begin
        check(entry_state.wrong == 0,
              $sformatf("%s: %s: %0d lookups over %0d periods not to camera %0d", NAME, entry_state.name,
                        entry_state.wrong, (finish - entry_state.learned) / P, entry_state.camera));
        continue;
      end
      if (entry_state.first_miss < 0) begin
        check(1'b0, $sformatf("%s: %s: still found %0d cycles after its learn", NAME, entry_state.name,
                              finish - entry_state.learned));
        continue;
      end
      $display("%s: %s: first flooded lookup %0d cycles (%0.2f periods) after the learn", NAME,
               entry_state.name, age, real'(age) / P);
      check(age >= P - 2048 && age <= 2 * P + 8192 &&
            entry_state.wrong == 0 && entry_state.hits_after_miss == 0,
            $sformatf("%s: %s: first flooded lookup %0d cycles after the learn (window %0d to %0d), %0d wrong lookups before, %0d found after",
                      NAME, entry_state.name, age, P - 2048, 2 * P + 8192, entry_state.wrong,
                      entry_state.hits_after_miss));
      host_read_index(fold(entry_state.address), entry);
      check(entry == '0, $sformatf("%s: %s: removed entry reads %013h", NAME, entry_state.name, entry));
    end
    static_valid[2] = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Addresses that share an index: the last learned stays, the other floods

  task automatic collisions();
    logic [47:0] first, second, third, fixed, neighbour;
    logic [51:0] entry;
    int          index, wrong = 0;

    check(fold(48'h02_1122_3344_55) == 10'd737,
          $sformatf("%s: the test's index of 02:11:22:33:44:55 is %0d, not 737", NAME, fold(48'h02_1122_3344_55)));

    // three addresses in one bucket, each learn replacing the one before
    index  = $urandom_range(0, 1023);
    first  = address_for(index);
    second = address_for(index);
    third  = address_for(index);
    learn(first, 0);
    cycles(16);
    expect_lookup(first, 4'b0001, 1'b0, "first address of a bucket");
    learn(second, 1);
    cycles(16);
    expect_lookup(second, 4'b0010, 1'b0, "second address in the same bucket");
    expect_lookup(first, 4'b1111, 1'b1, "first address after the second took its bucket");
    learn(third, 2);
    cycles(16);
    expect_lookup(third, 4'b0100, 1'b0, "third address in the same bucket");
    expect_lookup(second, 4'b1111, 1'b1, "second address after the third took the bucket");
    expect_lookup(first, 4'b1111, 1'b1, "first address after the third took the bucket");
    host_read_index(index, entry);
    check(entry == entry_of(1, 0, 2, third),
          $sformatf("%s: bucket %0d holds %013h after three learns, expected the third address", NAME, index,
                    entry));
    learn(first, 0);
    cycles(16);
    expect_lookup(first, 4'b0001, 1'b0, "first address learned again");
    expect_lookup(third, 4'b1111, 1'b1, "third address after the first came back");

    // a bucket of its own is not disturbed
    neighbour = address_for(index ^ 1);
    learn(neighbour, 3);
    cycles(16);
    expect_lookup(neighbour, 4'b1000, 1'b0, "address in the next bucket");
    expect_lookup(first, 4'b0001, 1'b0, "first address beside the next bucket");

    // a static address is not in the table, so a learn in its bucket leaves it alone
    fixed = address_for(index);
    static_address[1] = fixed;
    static_valid[1]   = 1'b1;
    learn(second, 3);
    cycles(16);
    expect_lookup(fixed, 4'b0010, 1'b0, "static address in a bucket another address holds");
    expect_lookup(second, 4'b1000, 1'b0, "learned address in a static address's bucket");
    static_valid[1] = 1'b0;

    // random pairs in random buckets, learned in either order
    for (int pair = 0; pair < 200; pair++) begin
      logic [3:0] cameras;
      logic       flood;
      int         winner_camera, loser_camera;
      logic [47:0] winner, loser;
      index  = $urandom_range(0, 1023);
      loser  = address_for(index);
      winner = address_for(index);
      loser_camera  = $urandom_range(0, 3);
      winner_camera = $urandom_range(0, 3);
      learn(loser, loser_camera);
      cycles($urandom_range(2, 100));
      learn(winner, winner_camera);
      cycles(6);
      lookup(loser, cameras, flood);
      if (!(cameras == 4'b1111 && flood)) wrong++;
      cycles(2);
      lookup(winner, cameras, flood);
      if (!(cameras == 4'(1 << winner_camera) && !flood)) wrong++;
    end
    check(wrong == 0, $sformatf("%s: %0d wrong lookups of 400 in 200 colliding pairs", NAME, wrong));
  endtask

  initial begin
    logic [51:0] entry;
    int          found[$];
    longint      start;

    cycles(5);
    check(!result_valid && !host_busy, $sformatf("%s: result_valid or host_busy in reset", NAME));

    // first access after reset
    rst = 1'b0;
    reset_end = cycle;
    expect_lookup(A, 4'b1111, 1'b1, "first lookup after reset");

    // the timer of the real period holds 37,499,999,999 and counts from reset
    check($bits(real_period.age_timer) >= 36 &&
          real_period.age_timer == 64'(REAL_AGE_CYCLES - 1 - (cycle - reset_end)),
          $sformatf("%s: the 300 s timer is %0d bits and reads %0d %0d cycles after reset", NAME,
                    $bits(real_period.age_timer), real_period.age_timer, cycle - reset_end));

    scan_for(A, found);
    begin
      int valid_entries = 0;
      for (int index = 0; index < 1024; index++) begin
        host_read_index(index, entry);
        if (entry[51]) valid_entries++;
      end
      check(valid_entries == 0, $sformatf("%s: %0d valid entries after reset", NAME, valid_entries));
    end

    // group, unknown
    expect_lookup(BROADCAST, 4'b1111, 1'b0, "broadcast");
    expect_lookup(48'h01_005E_0000_FB, 4'b1111, 1'b0, "multicast");
    expect_lookup(B, 4'b1111, 1'b1, "unknown unicast");

    // learned, and a later learn from another camera wins
    learn(A, 2);
    cycles(16);
    expect_lookup(A, 4'b0100, 1'b0, "learned from camera 2");
    host_read_index(fold(A), entry);
    check(entry == entry_of(1, 0, 2, A),
          $sformatf("%s: entry at the fold of A is %013h", NAME, entry));
    learn(A, 1);
    cycles(16);
    expect_lookup(A, 4'b0010, 1'b0, "learned again from camera 1");
    scan_for(A, found);
    check(found.size() == 1, $sformatf("%s: A held in %0d entries", NAME, found.size()));

    // a static address wins over a learned entry, the lowest camera over another
    static_address[3] = A;
    static_valid[3]   = 1'b1;
    cycles(2);
    expect_lookup(A, 4'b1000, 1'b0, "static camera 3 over learned camera 1");
    static_address[2] = A;
    static_valid[2]   = 1'b1;
    cycles(2);
    expect_lookup(A, 4'b0100, 1'b0, "static on cameras 2 and 3");
    static_valid = '0;
    cycles(2);
    expect_lookup(A, 4'b0010, 1'b0, "static removed, learned camera back");
    static_address[0] = B;
    static_valid[0]   = 1'b1;
    cycles(2);
    expect_lookup(B, 4'b0001, 1'b0, "static only");
    static_valid[0] = 1'b0;
    static_address[1] = BROADCAST;
    static_valid[1]   = 1'b1;
    cycles(2);
    expect_lookup(BROADCAST, 4'b1111, 1'b0, "group destination over a static address");
    static_valid[1] = 1'b0;

    // group source addresses are never learned
    learn(G, 0);
    cycles(16);
    scan_for(G, found);
    check(found.size() == 0, $sformatf("%s: group address learned into %0d entries", NAME, found.size()));

    // host write and read by index
    host_write_index(fold(B), entry_of(1, 0, 3, B));
    expect_lookup(B, 4'b1000, 1'b0, "host-written entry");
    host_read_index(fold(B), entry);
    check(entry == entry_of(1, 0, 3, B), $sformatf("%s: host read back %013h", NAME, entry));
    host_write_index(fold(B), entry_of(0, 0, 3, B));
    expect_lookup(B, 4'b1111, 1'b1, "host-cleared entry");
    host_read_index(fold(B), entry);
    check(entry == '0, $sformatf("%s: entry removed by the host read back %013h", NAME, entry));
    host_write_index(777, 52'hD_A5A5_1234_5678);
    host_read_index(777, entry);
    check(entry == 52'hD_A5A5_1234_5678, $sformatf("%s: index 777 read back %013h", NAME, entry));
    host_write_index(777, 52'h5_A5A5_1234_5678);
    host_read_index(777, entry);
    check(entry == '0, $sformatf("%s: index 777 written with its valid bit clear read back %013h", NAME, entry));

    // ageing: C is left alone, D refreshed
    learn(C, 0);
    learn(D, 1);
    start = cycle;
    host_read_index(fold(C), entry);
    check(entry == entry_of(1, 0, 0, C), $sformatf("%s: fresh entry %013h", NAME, entry));
    host_write_index(fold(E), entry_of(1, 1, 2, E));
    while (cycle - start < AGE_CYCLES * 9 / 10) begin
      cycles(AGE_CYCLES / 8);
      learn(D, 1);
    end
    expect_lookup(C, 4'b0001, 1'b0, "entry 0.9 age periods old");
    while (cycle - start < AGE_CYCLES + SWEEP_TIME) begin
      cycles(AGE_CYCLES / 8);
      learn(D, 1);
    end
    host_read_index(fold(C), entry);
    check(!entry[51] || entry[50], $sformatf("%s: entry after one sweep %013h, age bit clear", NAME, entry));
    expect_lookup(E, 4'b1111, 1'b1, "entry written with its age bit set, one sweep later");
    while (cycle - start < 2 * AGE_CYCLES + SWEEP_TIME) begin
      cycles(AGE_CYCLES / 8);
      learn(D, 1);
    end
    expect_lookup(C, 4'b1111, 1'b1, "entry not refreshed for two age periods");
    host_read_index(fold(C), entry);
    check(!entry[51], $sformatf("%s: aged entry still valid %013h", NAME, entry));
    expect_lookup(D, 4'b0010, 1'b0, "refreshed entry");

    // lookups while learns and host accesses run
    stress(1'b0, "learns at the merge's rate");
    stress(1'b1, "learns on 30 % of cycles, two apart at least");

    collisions();
    ageing_bounds();

    // learns on consecutive cycles
    for (int slot = 100; slot < 104; slot++) learn(POOL + 48'(slot), slot - 100);
    cycles(16);
    for (int slot = 100; slot < 104; slot++)
      expect_lookup(POOL + 48'(slot), 4'(1 << (slot - 100)), 1'b0, "learns on four consecutive cycles");

    cycles(20);
    check(late == 0, $sformatf("%s: %0d results later than 8 cycles", NAME, late));
    check(spurious == 0, $sformatf("%s: %0d results without a lookup", NAME, spurious));
    $display("%s: worst lookup latency %0d cycles", NAME, worst_latency);
    report(NAME);
  end

  initial begin
    #(50_000_000_000.0);
    time_out(NAME);
  end

endmodule
