// One camera from the lane FIFO to the video port, wired as in bridge_top
/* verilator lint_off PINCONNECTEMPTY */
module chain_top (
  input  logic        lane_clk,
  input  logic        lane_rst,
  input  logic        beat_valid,
  input  logic [35:0] beat_data,
  output logic        beat_ready,

  input  logic        dec_clk,
  input  logic        dec_rst,
  input  logic        fifo_read_rst_request,
  input  logic        soft_reset_dec,

  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        link_up,
  input  logic [10:0] active_lines,
  input  logic [15:0] line_period,
  input  logic [7:0]  blank_lines,
  output logic [15:0] vid_data,
  output logic        vid_fv,
  output logic        vid_lv,
  output logic        vid_flag,
  output logic        frame_status,
  output logic        port_live,
  output logic        fifo_read_rst_seen,

  // Probes for the testbench's checkers
  output logic        probe_dec_path_rst,
  output logic        probe_fifo_read_rst,
  output logic        probe_fifo_read,
  output logic        probe_fifo_ready,
  output logic [35:0] probe_fifo_data,
  output logic        probe_decoded_valid,
  output logic        probe_decoded_first,
  output logic        probe_decoded_last,
  output logic [31:0] probe_decoded_data,
  output logic [6:0]  probe_decoded_tag,
  output logic        probe_decoded_uncorrectable,
  output logic [3:0]  probe_decoded_corrected,
  output logic        probe_plain_valid,
  output logic        probe_plain_first,
  output logic        probe_plain_last,
  output logic [31:0] probe_plain_data,
  output logic [3:0]  probe_plain_mask,
  output logic [3:0]  probe_plain_flag,
  output logic        probe_plain_bad,
  output logic        probe_lb_start,
  output logic        probe_lb_ready,
  output logic        probe_lb_commit,
  output logic        probe_lb_abort,
  output logic [10:0] probe_lb_line,
  output logic [7:0]  probe_lb_frame,
  output logic        probe_lb_flagged,
  output logic [2:0]  probe_write_count,
  output logic [2:0]  probe_read_count,
  output logic [31:0] probe_codewords,
  output logic [31:0] probe_corrected_codewords,
  output logic [31:0] probe_corrected_symbols,
  output logic [31:0] probe_uncorrectable,
  output logic [15:0] probe_abandoned_matrices,
  output logic [15:0] probe_breaks,
  output logic [15:0] probe_sync_losses,
  output logic [15:0] probe_pointer_mismatches,
  output logic [31:0] probe_lines_committed,
  output logic [15:0] probe_lines_aborted,
  output logic [15:0] probe_line_overflows,
  output logic [15:0] probe_ethernet_frames,
  output logic [15:0] probe_control_messages
);

  // Dec-side resets
  logic fifo_read_rst, soft_dec_rst, cam_dec_rst;

  reset_bridge u_fifo_read_rst (
    .clk (dec_clk), .local_rst (dec_rst), .foreign_rst (fifo_read_rst_request), .rst_out (fifo_read_rst)
  );
  reset_bridge u_soft_dec_rst (
    .clk (dec_clk), .local_rst (dec_rst), .foreign_rst (soft_reset_dec), .rst_out (soft_dec_rst)
  );
  assign cam_dec_rst = dec_rst || soft_dec_rst;

  sync_bit #(.RESET_VALUE (1'b1)) u_fifo_read_rst_seen (
    .clk (sys_clk), .rst (sys_rst), .in (fifo_read_rst), .out (fifo_read_rst_seen)
  );

  // Lane FIFO
  logic        fifo_ready, fifo_read;
  logic [35:0] fifo_data;

  async_fifo #(.WIDTH (36), .ADDR_BITS (9)) u_lane_fifo (
    .write_clk    (lane_clk),
    .write_rst    (lane_rst),
    .write_enable (beat_valid),
    .write_data   (beat_data),
    .write_full   (),
    .write_ready  (beat_ready),
    .read_clk     (dec_clk),
    .read_rst     (fifo_read_rst),
    .read_enable  (fifo_read),
    .read_data    (fifo_data),
    .read_empty   (),
    .read_ready   (fifo_ready)
  );

  // Decode path
  logic        lb_start, lb_write, lb_commit, lb_abort, lb_flagged, lb_ready;
  logic [9:0]  lb_address;
  logic [31:0] lb_data;
  logic [10:0] lb_line;
  logic [7:0]  lb_frame;
  bridge_pkg::dec_status_t status;

  dec_path u_dec (
    .dec_clk    (dec_clk),
    .dec_rst    (cam_dec_rst),
    .fifo_ready (fifo_ready),
    .fifo_read  (fifo_read),
    .fifo_data  (fifo_data),
    .lb_start   (lb_start),
    .lb_write   (lb_write),
    .lb_commit  (lb_commit),
    .lb_abort   (lb_abort),
    .lb_flagged (lb_flagged),
    .lb_address (lb_address),
    .lb_data    (lb_data),
    .lb_line    (lb_line),
    .lb_frame   (lb_frame),
    .lb_ready   (lb_ready),
    .payload_valid        (),
    .payload_control      (),
    .payload_start        (),
    .payload_end          (),
    .payload_abort        (),
    .payload_data         (),
    .payload_count        (),
    .payload_flag         (),
    .payload_tag          (),
    .payload_length       (),
    .ethernet_up_frames   ('0),
    .ethernet_up_bad      ('0),
    .ethernet_up_overflow ('0),
    .control_up_messages  ('0),
    .control_up_dropped   ('0),
    .status     (status)
  );

  // Video line buffer and port
  logic cam_sys_rst;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) cam_sys_rst <= 1'b1;
    else         cam_sys_rst <= 1'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] substitute_lines, blank_frames, partial_frames;
  /* verilator lint_on UNUSEDSIGNAL */

  video_port u_video (
    .dec_clk          (dec_clk),
    .dec_rst          (cam_dec_rst),
    .lb_start         (lb_start),
    .lb_write         (lb_write),
    .lb_commit        (lb_commit),
    .lb_abort         (lb_abort),
    .lb_flagged       (lb_flagged),
    .lb_address       (lb_address),
    .lb_data          (lb_data),
    .lb_line          (lb_line),
    .lb_frame         (lb_frame),
    .lb_matrix        (4'd0),
    .lb_offset        (13'd0),
    .lb_ready         (lb_ready),
    .sys_clk          (sys_clk),
    .sys_rst          (cam_sys_rst),
    .link_up          (link_up),
    .active_lines     (active_lines),
    .line_period      (line_period),
    .blank_lines      (blank_lines),
    .vid_data         (vid_data),
    .vid_fv           (vid_fv),
    .vid_lv           (vid_lv),
    .vid_flag         (vid_flag),
    .frame_status     (frame_status),
    .substitute_lines (substitute_lines),
    .blank_frames     (blank_frames),
    .partial_frames   (partial_frames),
    .port_live        (port_live),
    .time_count       (64'd0),
    .time_epoch       (2'd0),
    .lookup_matrix    (),
    .lookup_time      (64'd0),
    .lookup_epoch     (2'd0),
    .frame_strobe     (),
    .frame_stamp      (),
    .frame_flags      (),
    .frame_count      ()
  );

  // Probes
  assign probe_dec_path_rst  = cam_dec_rst;
  assign probe_fifo_read_rst = fifo_read_rst;
  assign probe_fifo_read     = fifo_read;
  assign probe_fifo_ready    = fifo_ready;
  assign probe_fifo_data     = fifo_data;

  assign probe_decoded_valid         = u_dec.u_decoder.out_valid;
  assign probe_decoded_first         = u_dec.u_decoder.out_first;
  assign probe_decoded_last          = u_dec.u_decoder.out_last;
  assign probe_decoded_data          = u_dec.u_decoder.out_data;
  assign probe_decoded_tag           = u_dec.u_decoder.out_tag;
  assign probe_decoded_uncorrectable = u_dec.u_decoder.out_uncorrectable;
  assign probe_decoded_corrected     = u_dec.u_decoder.out_corrected;

  assign probe_plain_valid = u_dec.u_descrambler.out_valid;
  assign probe_plain_first = u_dec.u_descrambler.out_first;
  assign probe_plain_last  = u_dec.u_descrambler.out_last;
  assign probe_plain_data  = u_dec.u_descrambler.out_data;
  assign probe_plain_mask  = u_dec.u_descrambler.out_mask;
  assign probe_plain_flag  = u_dec.u_descrambler.out_flag;
  assign probe_plain_bad   = u_dec.u_descrambler.out_bad;

  assign probe_lb_start   = lb_start;
  assign probe_lb_ready   = lb_ready;
  assign probe_lb_commit  = lb_commit;
  assign probe_lb_abort   = lb_abort;
  assign probe_lb_line    = lb_line;
  assign probe_lb_frame   = lb_frame;
  assign probe_lb_flagged = lb_flagged;

  assign probe_write_count = u_video.write_count;
  assign probe_read_count  = u_video.read_count;

  assign probe_codewords           = status.codewords;
  assign probe_corrected_codewords = status.corrected_codewords;
  assign probe_corrected_symbols   = status.corrected_symbols;
  assign probe_uncorrectable       = status.uncorrectable;
  assign probe_abandoned_matrices  = status.abandoned_matrices;
  assign probe_breaks              = status.breaks;
  assign probe_sync_losses         = status.sync_losses;
  assign probe_pointer_mismatches  = status.pointer_mismatches;
  assign probe_lines_committed     = status.lines_committed;
  assign probe_lines_aborted       = status.lines_aborted;
  assign probe_line_overflows      = status.line_overflows;
  assign probe_ethernet_frames     = status.ethernet_frames;
  assign probe_control_messages    = status.control_messages;

endmodule
/* verilator lint_on PINCONNECTEMPTY */
