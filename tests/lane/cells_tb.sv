// Self-check of the I/O and clock cell models
`timescale 1ps / 1ps

module cells_tb;

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    errors++;
  endtask

`ifdef VERILATOR
  import "DPI-C" function int delayf_last_tap(input string path);
`endif

  // edge clock, divider and gearing
  logic clk_pin = 1'b0, stop = 1'b0, div_rst = 1'b0, data = 1'b0;
  logic eclk, sclk;
  logic q0, q1, q2, q3;

  ECLKSYNCB u_sync (.ECLKI(clk_pin), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));
  IDDRX2F u_gear (.D(data), .ECLK(eclk), .SCLK(sclk), .RST(div_rst), .ALIGNWD(1'b0),
                  .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

  // Bit j is put on the pin 400 ps before clock edge j, both edges counting.
  localparam int HALF_PERIOD_PS = 1667;
  localparam int BITS           = 4000;

  logic [BITS-1:0] pattern;
  int              edge_count = 0;
  bit              clock_on   = 1'b0;

  initial begin
    for (int j = 0; j < BITS; j++)
      pattern[j] = 1'($urandom);
  end

  initial begin
    wait (clock_on);
    forever begin
      #(HALF_PERIOD_PS - 400);
      data = pattern[edge_count % BITS];
      #400;
      clk_pin = ~clk_pin;
      edge_count++;
    end
  end

  // words as the fabric sees them, with the edge count of the SCLK edge
  logic [3:0] words [$];
  int         word_edges [$];
  bit         collecting = 1'b0;

  int sclk_edges = 0;

  always @(posedge sclk) begin
    sclk_edges++;
    if (collecting) begin
      words.push_back({q3, q2, q1, q0});
      word_edges.push_back(edge_count);
    end
  end

  task automatic check_order;
    int         offset, first;
    bit         matched, all_good;
    logic [3:0] word;
    matched = 1'b0;
    // The first bit of a word must be the earliest one received: look for
    // the offset from the SCLK edge to Q0 that explains every word.
    for (offset = 4; offset < 16 && !matched; offset++) begin
      all_good = 1'b1;
      for (int w = 4; w < words.size(); w++) begin
        word  = words[w];
        first = word_edges[w] - offset;
        for (int k = 0; k < 4; k++)
          if (word[k] !== pattern[(first + k) % BITS])
            all_good = 1'b0;
      end
      if (all_good) begin
        matched = 1'b1;
        $display("IDDRX2F: Q0..Q3 are bits %0d..%0d edges before the SCLK edge", offset, offset - 3);
      end
    end
    if (!matched)
      fail("IDDRX2F words do not hold four consecutive bits with Q0 first");
  endtask

  // DELAYF
  logic loadn = 1'b0, move = 1'b0, down = 1'b0, delayed, cflag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(64)) u_delay (
    .A(data), .LOADN(loadn), .MOVE(move), .DIRECTION(down), .Z(delayed), .CFLAG(cflag)
  );

  task automatic pulse_move(input logic toward_down);
    down = toward_down;
    #1000 move = 1'b1;
    #2000 move = 1'b0;
    #1000;
  endtask

  task automatic expect_tap(input int tap, input string step);
    if (u_delay.tap != tap)
      fail($sformatf("DELAYF %s: tap %0d, expected %0d", step, u_delay.tap, tap));
`ifdef VERILATOR
    if (delayf_last_tap("cells_tb.u_delay") != tap)
      fail($sformatf("DELAYF %s: reported tap %0d, expected %0d", step,
                     delayf_last_tap("cells_tb.u_delay"), tap));
`endif
  endtask

  task automatic check_delay;
    #1000 loadn = 1'b1;
    expect_tap(64, "after LOADN");
    for (int i = 0; i < 3; i++) pulse_move(1'b0);
    expect_tap(67, "three moves up");
    pulse_move(1'b1);
    expect_tap(66, "one move down");
    for (int i = 0; i < 70; i++) pulse_move(1'b0);
    expect_tap(127, "saturated at the top");
    if (cflag !== 1'b1) fail("DELAYF CFLAG not set at the top while moving up");
    loadn = 1'b0;
    #1000;
    expect_tap(64, "LOADN low");
    pulse_move(1'b1);
    expect_tap(64, "move while LOADN low");
    loadn = 1'b1;
    for (int i = 0; i < 70; i++) pulse_move(1'b1);
    expect_tap(0, "saturated at the bottom");
    if (cflag !== 1'b1) fail("DELAYF CFLAG not set at the bottom while moving down");
    if (delayed !== data) fail("DELAYF output differs from its input");
  endtask

  // PLL, 25 MHz to 125 MHz with a 90 degree copy, and 25 MHz to 90 MHz with
  // feedback at 25 MHz on CLKOP
  logic ref_clk = 1'b0, pll_rst = 1'b1;
  logic sys_clk, sys_clk90, sys_lock, dec_clk, dec_feedback, dec_lock;

  always #20000 ref_clk = ~ref_clk;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)
  ) u_pll_sys (
    .CLKI(ref_clk), .CLKFB(sys_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sys_clk), .CLKOS(sys_clk90), .CLKOS2(), .CLKOS3(), .LOCK(sys_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(18), .CLKOP_CPHASE(17), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)
  ) u_pll_dec (
    .CLKI(ref_clk), .CLKFB(dec_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(dec_feedback), .CLKOS(dec_clk), .CLKOS2(), .CLKOS3(), .LOCK(dec_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // A PLL whose reference pin is left open
  logic idle_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(18), .CLKOP_CPHASE(17), .CLKOP_FPHASE(0)
  ) u_pll_open (
    .CLKI(1'b0), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(idle_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  realtime sys_rise [$], sys_fall [$], sys90_rise [$], dec_rise [$];

  always @(posedge sys_clk)   sys_rise.push_back($realtime);
  always @(negedge sys_clk)   sys_fall.push_back($realtime);
  always @(posedge sys_clk90) sys90_rise.push_back($realtime);
  always @(posedge dec_clk)   dec_rise.push_back($realtime);

  task automatic check_pll;
    realtime released, span;
    #100000;
    if (sys_lock !== 1'b0) fail("EHXPLLL LOCK high during RST");
    pll_rst  = 1'b0;
    released = $realtime;
    wait (sys_lock === 1'b1);
    if ($realtime - released < 4999000.0 || $realtime - released > 5011000.0)
      fail($sformatf("EHXPLLL lock after %0.0f ps, expected 5 us", $realtime - released));

    span = sys_rise[sys_rise.size() - 1] - sys_rise[sys_rise.size() - 501];
    if (span < 3999999.0 || span > 4000001.0)
      fail($sformatf("CLKOP at 125 MHz: 500 periods took %0.1f ps", span));

    // CLKOP_DIV 4 counts two VCO periods high and two low
    span = sys_fall[sys_fall.size() - 1] - sys_rise[sys_rise.size() - 1];
    if (span < 0.0) span = span + 8000.0;
    if (span < 3999.0 || span > 4001.0)
      fail($sformatf("CLKOP high for %0.1f ps, expected 4000 ps", span));
    span = sys90_rise[sys90_rise.size() - 1] - sys_rise[sys_rise.size() - 1];
    if (span < 0.0) span = span + 8000.0;
    if (span < 1999.0 || span > 2001.0)
      fail($sformatf("CLKOS at 90 degrees: %0.1f ps after CLKOP, expected 2000 ps", span));
    #5000000;
    if (idle_lock !== 1'b0) fail("EHXPLLL locked without a reference on CLKI");
    span = dec_rise[dec_rise.size() - 1] - dec_rise[dec_rise.size() - 401];
    if (span < 4444443.0 || span > 4444446.0)
      fail($sformatf("CLKOS at 90 MHz: 400 periods took %0.1f ps", span));

    pll_rst = 1'b1;
    #1;
    if (sys_lock !== 1'b0) fail("EHXPLLL LOCK stays high after RST");
  endtask

  // ODDRX1F forwarding an inverted clock
  logic vclk;

  ODDRX1F u_oddr (.SCLK(sys_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(vclk));

  task automatic check_oddr;
    repeat (4) @(posedge sys_clk);
    for (int i = 0; i < 8; i++) begin
      @(posedge sys_clk); #100;
      if (vclk !== 1'b0) fail("ODDRX1F: D0 not driven while SCLK is high");
      @(negedge sys_clk); #100;
      if (vclk !== 1'b1) fail("ODDRX1F: D1 not driven while SCLK is low");
    end
  endtask

  initial begin
    check_delay();
    check_pll();
    pll_rst = 1'b0;
    check_oddr();

    // synchronization sequence, then gearing
    clock_on = 1'b1;
    #20000 stop = 1'b1;
    #20000 div_rst = 1'b1;
    #20000 div_rst = 1'b0;
    #20000 stop = 1'b0;
    repeat (8) @(posedge sclk);
    collecting = 1'b1;
    repeat (800) @(posedge sclk);
    collecting = 1'b0;
    check_order();

    // the stopped edge clock holds the divider still
    stop = 1'b1;
    repeat (4) @(posedge clk_pin);
    sclk_edges = 0;
    repeat (40) @(posedge clk_pin);
    if (sclk_edges != 0)
      fail("CLKDIVF output moved while ECLKSYNCB was stopped");

    if (errors != 0)
      $fatal(1, "cells_tb: %0d checks failed", errors);
    $display("cells_tb: all checks passed");
    $finish;
  end

endmodule
