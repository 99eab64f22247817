// Deinterleaver testbench: lane FIFO model in, codeword beats out
module tb_deinterleaver;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        fifo_ready = 1'b0, fifo_read;
  logic [35:0] fifo_data = '0;
  logic        out_valid, out_first, out_last;
  logic [31:0] out_data;
  logic [10:0] out_tag;
  logic        abandoned, overflow, break_marked;

  deinterleaver dut (
    .clk (clk), .rst (rst), .fifo_ready (fifo_ready), .fifo_read (fifo_read),
    .fifo_data (fifo_data), .out_valid (out_valid), .out_first (out_first),
    .out_last (out_last), .out_data (out_data), .out_tag (out_tag), .abandoned (abandoned),
    .overflow (overflow), .break_marked (break_marked)
  );

  always #5 clk = ~clk;

  `include "tb_lane_fifo.svh"

  string directory;
  int log, cycle;
  int count_abandoned, count_overflow, count_break;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir");
    load_beats(directory);
    log = $fopen({directory, "/events.txt"}, "w");
    cycle = 0;
    forever begin
      @(negedge clk);
      if (rst) begin
        $fwrite(log, "%0d R\n", cycle);
        count_abandoned = 0;
        count_overflow  = 0;
        count_break     = 0;
      end else begin
        if (out_valid)
          $fwrite(log, "%0d B %0d %0d %03x %08x\n", cycle, out_first, out_last, out_tag, out_data);
        count_abandoned += int'(abandoned);
        count_overflow  += int'(overflow);
        count_break     += int'(break_marked);
      end
      if (lane_fifo_done(cycle)) break;
      rst = reset_at(cycle) || cycle < 4;
      lane_fifo_step(cycle, rst);
      cycle++;
    end
    $fwrite(log, "status abandoned %0d\n", count_abandoned);
    $fwrite(log, "status overflow %0d\n", count_overflow);
    $fwrite(log, "status breaks %0d\n", count_break);
    $fclose(log);
    $finish;
  end

endmodule
