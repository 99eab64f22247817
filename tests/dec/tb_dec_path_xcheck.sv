// Four-state check of the decode path: no unknown control output after reset
module tb_dec_path_xcheck;

  logic        dec_clk = 1'b0;
  logic        dec_rst = 1'b1;
  logic        fifo_ready = 1'b0, fifo_read;
  logic [35:0] fifo_data;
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

  always #5 dec_clk = ~dec_clk;

  // Icarus misreports $isunknown of a concatenation, so the vectors are built first
  logic [$bits(status) + 8:0] control;
  logic [42:0]                write_fields;
  logic [36:0]                commit_fields;
  logic [35:0]                payload_fields;

  int cycle = 0;
  int beat = 0;
  int errors = 0;
  int seen_valid = 0;

  // One matrix of random symbols behind a matrix start, then idle
  always @(posedge dec_clk)
    if (fifo_read) begin
      fifo_data <= {2'b00, 1'b0, beat == 0, $urandom};
      beat      <= beat + 1;
    end

  always @(negedge dec_clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) dec_rst <= 1'b0;
    fifo_ready <= !dec_rst && beat < 4080 && ($urandom % 16 != 0);
    if (!dec_rst) begin
      control       = {fifo_read, lb_start, lb_write, lb_commit, lb_abort, payload_valid,
                       payload_start, payload_end, payload_abort, status};
      write_fields  = {1'b0, lb_address, lb_data};
      commit_fields = {lb_line, lb_frame, lb_flagged, lb_matrix, lb_offset};
      if ($isunknown(control)) begin
        if (errors < 5) $display("cycle %0d: unknown control output", cycle);
        errors++;
      end
      payload_fields = {payload_control, payload_count, payload_data};
      if ((lb_write && $isunknown(write_fields)) || (lb_commit && $isunknown(commit_fields)) ||
          (payload_valid && $isunknown(payload_fields))) begin
        if (errors < 5) $display("cycle %0d: unknown line buffer data", cycle);
        errors++;
      end
      seen_valid += int'(dut.decoded_valid === 1'b1);
    end
    // The matrix fills in about 4,400 cycles, so ten codewords have left the decoder by here
    if (cycle == 5300) begin
      if (seen_valid < 640) begin
        $display("FAIL: %0d decoded beats, expected at least 640", seen_valid);
        $finish;
      end
      if (errors == 0) $display("PASS: no unknown control output in %0d cycles", cycle - 4);
      else             $display("FAIL: %0d cycles with unknown outputs", errors);
      $finish;
    end
  end

endmodule
