// Decode path of one camera, lane FIFO to line buffer write port
module dec_path (
  input  logic                    dec_clk,
  input  logic                    dec_rst,

  input  logic                    fifo_ready,
  output logic                    fifo_read,
  input  logic [35:0]             fifo_data,

  output logic                    lb_start,
  output logic                    lb_write,
  output logic                    lb_commit,
  output logic                    lb_abort,
  output logic                    lb_flagged,
  output logic [9:0]              lb_address,
  output logic [31:0]             lb_data,
  output logic [10:0]             lb_line,
  output logic [7:0]              lb_frame,
  output logic [3:0]              lb_matrix,
  output logic [12:0]             lb_offset,
  input  logic                    lb_ready,

  output logic                    payload_valid,
  output logic                    payload_control,
  output logic                    payload_start,
  output logic                    payload_end,
  output logic                    payload_abort,
  output logic [31:0]             payload_data,
  output logic [2:0]              payload_count,
  output logic [3:0]              payload_flag,
  output logic [7:0]              payload_tag,
  output logic [15:0]             payload_length,

  input  logic [31:0]             ethernet_up_frames,
  input  logic [15:0]             ethernet_up_bad,
  input  logic [15:0]             ethernet_up_overflow,
  input  logic [15:0]             control_up_messages,
  input  logic [15:0]             control_up_dropped,

  output bridge_pkg::dec_status_t status
);

  // Deinterleaver
  logic        matrix_valid, matrix_first, matrix_last;
  logic [31:0] matrix_data;
  logic [10:0] matrix_tag;
  logic        abandoned, overflow, break_marked;

  deinterleaver u_deinterleaver (
    .clk          (dec_clk),
    .rst          (dec_rst),
    .fifo_ready   (fifo_ready),
    .fifo_read    (fifo_read),
    .fifo_data    (fifo_data),
    .out_valid    (matrix_valid),
    .out_first    (matrix_first),
    .out_last     (matrix_last),
    .out_data     (matrix_data),
    .out_tag      (matrix_tag),
    .abandoned    (abandoned),
    .overflow     (overflow),
    .break_marked (break_marked)
  );

  // Reed-Solomon decoder
  logic        decoded_valid, decoded_first, decoded_last;
  logic [31:0] decoded_data;
  logic [10:0] decoded_tag;
  logic        decoded_uncorrectable;
  logic [3:0]  decoded_corrected;

  rs_decoder u_decoder (
    .clk               (dec_clk),
    .rst               (dec_rst),
    .in_valid          (matrix_valid),
    .in_first          (matrix_first),
    .in_last           (matrix_last),
    .in_data           (matrix_data),
    .in_tag            (matrix_tag),
    .out_valid         (decoded_valid),
    .out_first         (decoded_first),
    .out_last          (decoded_last),
    .out_data          (decoded_data),
    .out_tag           (decoded_tag),
    .out_uncorrectable (decoded_uncorrectable),
    .out_corrected     (decoded_corrected)
  );

  // Descrambler
  logic        plain_valid, plain_first;
  logic [31:0] plain_data;
  logic [3:0]  plain_mask, plain_flag;
  logic        plain_bad;
  logic [10:0] plain_tag;

  // The demultiplexer does not need the last flag
  /* verilator lint_off UNUSEDSIGNAL */
  logic        plain_last;
  /* verilator lint_on UNUSEDSIGNAL */

  descrambler u_descrambler (
    .clk              (dec_clk),
    .rst              (dec_rst),
    .in_valid         (decoded_valid),
    .in_first         (decoded_first),
    .in_last          (decoded_last),
    .in_data          (decoded_data),
    .in_tag           (decoded_tag),
    .in_uncorrectable (decoded_uncorrectable),
    .out_valid        (plain_valid),
    .out_first        (plain_first),
    .out_last         (plain_last),
    .out_data         (plain_data),
    .out_tag          (plain_tag),
    .out_mask         (plain_mask),
    .out_flag         (plain_flag),
    .out_bad          (plain_bad)
  );

  // Container demultiplexer
  logic sync_loss, pointer_mismatch, ethernet_frame, control_message;

  container_demux u_demux (
    .clk              (dec_clk),
    .rst              (dec_rst),
    .in_valid         (plain_valid),
    .in_first         (plain_first),
    .in_tag           (plain_tag),
    .in_data          (plain_data),
    .in_mask          (plain_mask),
    .in_flag          (plain_flag),
    .in_bad           (plain_bad),
    .lb_start         (lb_start),
    .lb_write         (lb_write),
    .lb_address       (lb_address),
    .lb_data          (lb_data),
    .lb_commit        (lb_commit),
    .lb_line          (lb_line),
    .lb_frame         (lb_frame),
    .lb_flagged       (lb_flagged),
    .lb_matrix        (lb_matrix),
    .lb_offset        (lb_offset),
    .lb_abort         (lb_abort),
    .lb_ready         (lb_ready),
    .payload_valid    (payload_valid),
    .payload_control  (payload_control),
    .payload_start    (payload_start),
    .payload_end      (payload_end),
    .payload_abort    (payload_abort),
    .payload_data     (payload_data),
    .payload_count    (payload_count),
    .payload_flag     (payload_flag),
    .payload_tag      (payload_tag),
    .payload_length   (payload_length),
    .sync_loss        (sync_loss),
    .pointer_mismatch (pointer_mismatch),
    .ethernet_frame   (ethernet_frame),
    .control_message  (control_message)
  );

  // Status counters
  logic codeword_out;

  assign codeword_out = decoded_valid && decoded_first;

  always_ff @(posedge dec_clk)
    if (dec_rst) begin
      status <= '0;
    end else begin
      if (codeword_out) begin
        status.codewords <= status.codewords + 1'b1;
        if (decoded_uncorrectable) begin
          status.uncorrectable <= status.uncorrectable + 1'b1;
        end else if (decoded_corrected != 4'd0) begin
          status.corrected_codewords <= status.corrected_codewords + 1'b1;
          status.corrected_symbols   <= status.corrected_symbols + 32'(decoded_corrected);
        end
      end

      // A matrix dropped on overflow is never decoded, so it counts as abandoned
      if (abandoned || overflow) status.abandoned_matrices <= status.abandoned_matrices + 1'b1;
      if (break_marked)          status.breaks             <= status.breaks + 1'b1;
      if (sync_loss)             status.sync_losses        <= status.sync_losses + 1'b1;
      if (pointer_mismatch)      status.pointer_mismatches <= status.pointer_mismatches + 1'b1;
      if (lb_commit)             status.lines_committed    <= status.lines_committed + 1'b1;
      if (lb_abort)              status.lines_aborted      <= status.lines_aborted + 1'b1;
      if (lb_start && !lb_ready) status.line_overflows     <= status.line_overflows + 1'b1;
      if (ethernet_frame)        status.ethernet_frames    <= status.ethernet_frames + 1'b1;
      if (control_message)       status.control_messages   <= status.control_messages + 1'b1;

      // The upstream units keep their own counters on dec_clk
      status.ethernet_up_frames   <= ethernet_up_frames;
      status.ethernet_up_bad      <= ethernet_up_bad;
      status.ethernet_up_overflow <= ethernet_up_overflow;
      status.control_up_messages  <= control_up_messages;
      status.control_up_dropped   <= control_up_dropped;
    end

endmodule
