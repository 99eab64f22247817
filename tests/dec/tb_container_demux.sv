// Container demultiplexer testbench: per-cycle stimulus in, line buffer events out
module tb_container_demux;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0, in_first = 1'b0, in_bad = 1'b0;
  logic [10:0] in_tag = '0;
  logic [31:0] in_data = '0;
  logic [3:0]  in_mask = '0, in_flag = '0;
  logic        lb_start, lb_write, lb_commit, lb_abort, lb_flagged;
  logic [9:0]  lb_address;
  logic [31:0] lb_data;
  logic [10:0] lb_line;
  logic [7:0]  lb_frame;
  logic [3:0]  lb_matrix;
  logic [12:0] lb_offset;
  logic        lb_ready = 1'b1;
  logic        sync_loss, pointer_mismatch, ethernet_frame, control_message;
  logic        payload_valid, payload_control, payload_start, payload_end, payload_abort;
  logic [31:0] payload_data;
  logic [2:0]  payload_count;
  logic [3:0]  payload_flag;
  logic [7:0]  payload_tag;
  logic [15:0] payload_length;

  container_demux dut (.*);

  always #5 clk = ~clk;

  `include "tb_line_buffer.svh"
  `include "tb_payload.svh"

  int stimulus, cycle, fields;
  logic [31:0] word_rst, word_valid, word_first, word_tag, word_data, word_mask, word_flag, word_bad;
  int count_sync_loss, count_mismatch, count_ethernet, count_control;

  initial begin
    open_logs();
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    if (stimulus == 0) $fatal(1, "no stimulus");
    cycle = 0;
    forever begin
      @(negedge clk);
      log_line_buffer(cycle, rst);
      if (!rst) log_payload(cycle);
      if (!rst) begin
        count_sync_loss += int'(sync_loss);
        count_mismatch  += int'(pointer_mismatch);
        count_ethernet  += int'(ethernet_frame);
        count_control   += int'(control_message);
      end
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h\n", word_rst, word_valid, word_first,
                       word_tag, word_data, word_mask, word_flag, word_bad);
      if (fields != 8) break;
      if (word_rst[0]) begin
        count_sync_loss = 0;
        count_mismatch  = 0;
        count_ethernet  = 0;
        count_control   = 0;
      end
      rst      = word_rst[0];
      in_valid = word_valid[0];
      in_first = word_first[0];
      in_tag   = word_tag[10:0];
      in_data  = word_data;
      in_mask  = word_mask[3:0];
      in_flag  = word_flag[3:0];
      in_bad   = word_bad[0];
      cycle++;
    end
    $fwrite(events, "status sync_losses %0d\n", count_sync_loss);
    $fwrite(events, "status pointer_mismatches %0d\n", count_mismatch);
    $fwrite(events, "status ethernet_frames %0d\n", count_ethernet);
    $fwrite(events, "status control_messages %0d\n", count_control);
    close_logs();
    $finish;
  end

endmodule
