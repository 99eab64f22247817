// One camera's demultiplexer and upstream FIFOs for out-of-context timing
module ooc_demux (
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
  input  logic                    lb_ready,
  output bridge_pkg::dec_status_t status,

  input  logic                    sys_clk,
  input  logic                    sys_rst,
  input  logic                    ethernet_rst,
  output logic                    up_frame_ready,
  input  logic                    up_read,
  output logic                    up_valid,
  output logic [7:0]              up_data,
  output logic                    up_last,
  output logic                    up_in_reset,
  output logic                    message_valid,
  output logic [7:0]              message_kind,
  output logic [6:0]              message_length,
  input  logic [3:0]              read_index,
  output logic [31:0]             read_word,
  input  logic                    release_message
);

  logic        payload_valid, payload_control, payload_start, payload_end, payload_abort;
  logic [31:0] payload_data;
  logic [2:0]  payload_count;
  logic [3:0]  payload_flag;
  logic [7:0]  payload_tag;
  logic [15:0] payload_length;
  logic [31:0] ethernet_up_frames;
  logic [15:0] ethernet_up_bad, ethernet_up_overflow, control_up_messages, control_up_dropped;

  dec_path u_dec (
    .dec_clk              (dec_clk),
    .dec_rst              (dec_rst),
    .fifo_ready           (fifo_ready),
    .fifo_read            (fifo_read),
    .fifo_data            (fifo_data),
    .lb_start             (lb_start),
    .lb_write             (lb_write),
    .lb_commit            (lb_commit),
    .lb_abort             (lb_abort),
    .lb_flagged           (lb_flagged),
    .lb_address           (lb_address),
    .lb_data              (lb_data),
    .lb_line              (lb_line),
    .lb_frame             (lb_frame),
    .lb_ready             (lb_ready),
    .payload_valid        (payload_valid),
    .payload_control      (payload_control),
    .payload_start        (payload_start),
    .payload_end          (payload_end),
    .payload_abort        (payload_abort),
    .payload_data         (payload_data),
    .payload_count        (payload_count),
    .payload_flag         (payload_flag),
    .payload_tag          (payload_tag),
    .payload_length       (payload_length),
    .ethernet_up_frames   (ethernet_up_frames),
    .ethernet_up_bad      (ethernet_up_bad),
    .ethernet_up_overflow (ethernet_up_overflow),
    .control_up_messages  (control_up_messages),
    .control_up_dropped   (control_up_dropped),
    .status               (status)
  );

  eth_upstream u_ethernet_up (
    .dec_clk         (dec_clk),
    .dec_rst         (dec_rst),
    .payload_valid   (payload_valid),
    .payload_control (payload_control),
    .payload_start   (payload_start),
    .payload_end     (payload_end),
    .payload_abort   (payload_abort),
    .payload_data    (payload_data),
    .payload_count   (payload_count),
    .payload_flag    (payload_flag),
    .payload_tag     (payload_tag),
    .payload_length  (payload_length),
    .up_frames       (ethernet_up_frames),
    .up_bad          (ethernet_up_bad),
    .up_overflow     (ethernet_up_overflow),
    .sys_clk         (sys_clk),
    .sys_rst         (ethernet_rst),
    .frame_ready     (up_frame_ready),
    .read            (up_read),
    .valid           (up_valid),
    .data            (up_data),
    .last            (up_last),
    .in_reset        (up_in_reset)
  );

  control_upstream u_control_up (
    .dec_clk         (dec_clk),
    .dec_rst         (dec_rst),
    .payload_valid   (payload_valid),
    .payload_control (payload_control),
    .payload_start   (payload_start),
    .payload_end     (payload_end),
    .payload_abort   (payload_abort),
    .payload_data    (payload_data),
    .payload_count   (payload_count),
    .payload_flag    (payload_flag),
    .payload_tag     (payload_tag),
    .payload_length  (payload_length),
    .up_messages     (control_up_messages),
    .up_dropped      (control_up_dropped),
    .sys_clk         (sys_clk),
    .sys_rst         (sys_rst),
    .message_valid   (message_valid),
    .message_kind    (message_kind),
    .message_length  (message_length),
    .read_index      (read_index),
    .read_word       (read_word),
    .release_message (release_message)
  );

endmodule

// Register stand-ins for the deinterleaver and the decoder, which are timed
// on their own. Their outputs follow the inputs through flops, so that no
// input of the descrambler is constant and nothing behind it is trimmed.
module deinterleaver (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_ready,
  output logic        fifo_read,
  input  logic [33:0] fifo_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [31:0] out_data,
  output logic [6:0]  out_tag,
  output logic        abandoned,
  output logic        overflow,
  output logic        break_marked
);

  logic [5:0] beat;

  assign fifo_read = fifo_ready && !rst;

  always_ff @(posedge clk)
    if (rst) begin
      beat      <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fifo_read) beat <= beat + 1'b1;
      out_valid <= fifo_read;
    end

  always_ff @(posedge clk) begin
    out_first    <= beat == 6'd0;
    out_last     <= beat == 6'd63;
    out_data     <= fifo_data[31:0];
    out_tag      <= {fifo_data[33], beat};
    abandoned    <= fifo_data[32] && fifo_data[33];
    overflow     <= fifo_data[32] && !fifo_data[33];
    break_marked <= fifo_data[33] && beat == 6'd0;
  end

endmodule

module rs_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_data,
  input  logic [6:0]  in_tag,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [31:0] out_data,
  output logic [6:0]  out_tag,
  output logic        out_uncorrectable,
  output logic [3:0]  out_corrected
);

  always_ff @(posedge clk)
    if (rst) out_valid <= 1'b0;
    else     out_valid <= in_valid;

  always_ff @(posedge clk) begin
    out_first         <= in_first;
    out_last          <= in_last;
    out_data          <= in_data;
    out_tag           <= in_tag;
    out_uncorrectable <= in_first && in_data[31];
    out_corrected     <= in_data[27:24];
  end

endmodule
