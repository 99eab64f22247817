// Descrambler testbench: per-cycle codeword stream in, descrambled beats out
module tb_descrambler;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0, in_first = 1'b0, in_last = 1'b0, in_uncorrectable = 1'b0;
  logic [31:0] in_data = '0;
  logic [10:0] in_tag = '0;
  logic        out_valid, out_first, out_last, out_bad;
  logic [31:0] out_data;
  logic [10:0] out_tag;
  logic [3:0]  out_mask, out_flag;

  descrambler dut (.*);

  always #5 clk = ~clk;

  string directory;
  int stimulus, log, cycle, fields;
  logic [31:0] word_rst, word_valid, word_first, word_last, word_data, word_tag, word_bad;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir");
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    log = $fopen({directory, "/events.txt"}, "w");
    if (stimulus == 0 || log == 0) $fatal(1, "cannot open files");
    cycle = 0;
    forever begin
      @(negedge clk);
      if (rst) $fwrite(log, "%0d R\n", cycle);
      else if (out_valid)
        $fwrite(log, "%0d B %0d %0d %03x %08x %x %x %0d\n", cycle, out_first, out_last, out_tag,
                out_data, out_mask, out_flag, out_bad);
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h\n", word_rst, word_valid, word_first,
                       word_last, word_data, word_tag, word_bad);
      if (fields != 7) break;
      rst              = word_rst[0];
      in_valid         = word_valid[0];
      in_first         = word_first[0];
      in_last          = word_last[0];
      in_data          = word_data;
      in_tag           = word_tag[10:0];
      in_uncorrectable = word_bad[0];
      cycle++;
    end
    $fclose(log);
    $finish;
  end

endmodule
