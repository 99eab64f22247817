// Decode path: matrix numbers and arrival words of the video headers at lb_commit
module tb_dec_stamp;

  logic        dec_clk = 1'b0;
  logic        dec_rst = 1'b1;
  logic        fifo_ready = 1'b0, fifo_read;
  logic [35:0] fifo_data = '0;
  logic        lb_start, lb_write, lb_commit, lb_abort, lb_flagged;
  logic [9:0]  lb_address;
  logic [31:0] lb_data;
  logic [10:0] lb_line;
  logic [7:0]  lb_frame;
  logic [3:0]  lb_matrix;
  logic [12:0] lb_offset;
  logic        lb_ready = 1'b1;
  logic        payload_valid, payload_control, payload_start, payload_end, payload_abort;
  logic [31:0] payload_data;
  logic [2:0]  payload_count;
  logic [3:0]  payload_flag;
  logic [7:0]  payload_tag;
  logic [15:0] payload_length;
  logic [31:0] ethernet_up_frames = '0;
  logic [15:0] ethernet_up_bad = '0, ethernet_up_overflow = '0;
  logic [15:0] control_up_messages = '0, control_up_dropped = '0;
  bridge_pkg::dec_status_t status;

  dec_path dut (.*);

  wire clk = dec_clk;

  always #5 dec_clk = ~dec_clk;

  `include "tb_lane_fifo.svh"

  string directory;
  int    events, cycle;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir");
    events = $fopen({directory, "/events.txt"}, "w");
    if (events == 0) $fatal(1, "cannot open %s/events.txt", directory);
    load_beats(directory);
    cycle = 0;
    forever begin
      @(negedge dec_clk);
      if (!dec_rst) begin
        if (lb_start)  $fwrite(events, "%0d S\n", cycle);
        if (lb_commit) $fwrite(events, "%0d C %0d %0d %0d %0d %0d\n", cycle, lb_line, lb_frame, lb_flagged,
                               lb_matrix, lb_offset);
        if (lb_abort)  $fwrite(events, "%0d A\n", cycle);
      end
      if (lane_fifo_done(cycle)) break;
      dec_rst = reset_at(cycle) || cycle < 4;
      lane_fifo_step(cycle, dec_rst);
      cycle++;
    end
    $fclose(events);
    $finish;
  end

endmodule
