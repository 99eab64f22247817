// Lane capture of camera 0 at its own pins, timed without the rest of the design
//
// The lane FIFO is replaced by one beat register, so that only the lane logic
// is timed on lane_clk. The reset sequencer and the status push run on a
// sys_clk pin, and the dec side's FIFO reset is looped back through a
// synchronizer as the top level does.
module ooc_lane_capture (
  input  logic        cam0_clk_p,
  input  logic [3:0]  cam0_data_p,
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        clock_good,
  input  logic        soft_reset,
  input  logic        beat_hold,
  output logic [35:0] beat_q,
  output logic        status_q,
  output logic        status_stale
);

  import bridge_pkg::lane_status_t;

  // reset sequence
  logic fifo_read_rst, fifo_read_rst_seen, lane_rst_async, eclk_stop, div_rst;

  lane_reset_sequencer u_sequencer (
    .sys_clk            (sys_clk),
    .sys_rst            (sys_rst),
    .clock_good         (clock_good),
    .soft_reset         (soft_reset),
    .fifo_read_rst      (fifo_read_rst),
    .fifo_read_rst_seen (fifo_read_rst_seen),
    .lane_rst_async     (lane_rst_async),
    .eclk_stop          (eclk_stop),
    .div_rst            (div_rst)
  );

  sync_bit #(.RESET_VALUE (1'b1)) u_seen (
    .clk (sys_clk), .rst (sys_rst), .in (fifo_read_rst), .out (fifo_read_rst_seen)
  );

  // lane
  logic         lane_clk, lane_rst, beat_valid, beat_ready, link_aligned;
  logic [35:0]  beat_data;
  lane_status_t lane_status;

  lane_capture u_lane (
    .clk_pin      (cam0_clk_p),
    .data_pin     (cam0_data_p),
    .eclk_stop    (eclk_stop),
    .div_rst      (div_rst),
    .rst_async    (lane_rst_async),
    .lane_clk     (lane_clk),
    .lane_rst     (lane_rst),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .status       (lane_status),
    .link_aligned (link_aligned)
  );

  // beat register in place of the FIFO
  logic hold_meta, hold_sync;

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
      hold_meta  <= 1'b1;
      hold_sync  <= 1'b1;
      beat_ready <= 1'b0;
      beat_q     <= '0;
    end else begin
      hold_meta  <= beat_hold;
      hold_sync  <= hold_meta;
      beat_ready <= !hold_sync;
      if (beat_valid && beat_ready)
        beat_q <= beat_data ^ {35'b0, link_aligned};
    end

  // status to sys_clk
  lane_status_t status_sys;

  status_push #(.WIDTH ($bits(lane_status_t)), .INTERVAL (256), .STALE_CYCLES (8192)) u_push (
    .source_clk    (lane_clk),
    .source_status (lane_status),
    .dest_clk      (sys_clk),
    .dest_rst      (sys_rst),
    .dest_status   (status_sys),
    .dest_stale    (status_stale)
  );

  always_ff @(posedge sys_clk)
    status_q <= ^status_sys;

endmodule
