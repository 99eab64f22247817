// Decode path testbench: lane FIFO model in, line buffer events and status out
module tb_dec_path;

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
  bridge_pkg::dec_status_t status;

  // Distinct values, so that a swapped counter shows in the status record
  logic [31:0] ethernet_up_frames   = 32'h89AB_CDEF;
  logic [15:0] ethernet_up_bad      = 16'h1357;
  logic [15:0] ethernet_up_overflow = 16'h2468;
  logic [15:0] control_up_messages  = 16'h0F1E;
  logic [15:0] control_up_dropped   = 16'h7A5C;

  dec_path dut (.*);

  wire clk = dec_clk;

  always #5 dec_clk = ~dec_clk;

  `include "tb_lane_fifo.svh"
  `include "tb_line_buffer.svh"
  `include "tb_payload.svh"

  int cycle;

  initial begin
    open_logs();
    load_beats(directory);
    cycle = 0;
    forever begin
      @(negedge dec_clk);
      log_line_buffer(cycle, dec_rst);
      if (!dec_rst) log_payload(cycle);
      if (lane_fifo_done(cycle)) break;
      dec_rst = reset_at(cycle) || cycle < 4;
      lane_fifo_step(cycle, dec_rst);
      cycle++;
    end
    $fwrite(events, "status codewords %0d\n", status.codewords);
    $fwrite(events, "status corrected_codewords %0d\n", status.corrected_codewords);
    $fwrite(events, "status corrected_symbols %0d\n", status.corrected_symbols);
    $fwrite(events, "status uncorrectable %0d\n", status.uncorrectable);
    $fwrite(events, "status abandoned_matrices %0d\n", status.abandoned_matrices);
    $fwrite(events, "status breaks %0d\n", status.breaks);
    $fwrite(events, "status sync_losses %0d\n", status.sync_losses);
    $fwrite(events, "status pointer_mismatches %0d\n", status.pointer_mismatches);
    $fwrite(events, "status ethernet_frames %0d\n", status.ethernet_frames);
    $fwrite(events, "status control_messages %0d\n", status.control_messages);
    $fwrite(events, "status dut_lines_committed %0d\n", status.lines_committed);
    $fwrite(events, "status dut_lines_aborted %0d\n", status.lines_aborted);
    $fwrite(events, "status dut_line_overflows %0d\n", status.line_overflows);
    $fwrite(events, "status dut_ethernet_up_frames %0d\n", status.ethernet_up_frames);
    $fwrite(events, "status dut_ethernet_up_bad %0d\n", status.ethernet_up_bad);
    $fwrite(events, "status dut_ethernet_up_overflow %0d\n", status.ethernet_up_overflow);
    $fwrite(events, "status dut_control_up_messages %0d\n", status.control_up_messages);
    $fwrite(events, "status dut_control_up_dropped %0d\n", status.control_up_dropped);
    close_logs();
    $finish;
  end

endmodule
