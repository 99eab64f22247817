// Placement harness that times one camera's lane logic alone, with a register in place of the lane FIFO
module lane_timing (
  input  logic       cam0_clk_p,
  input  logic [3:0] cam0_data_p,
  input  logic       sys_clk_pin,
  input  logic       reset_n,
  input  logic       clock_good_pin,
  input  logic       ready_pin,
  output logic       lane_parity,
  output logic       sys_parity
);

  import bridge_pkg::lane_status_t;

  // sys side: reset, clock verdict and the sequencer
  logic sys_rst, clock_good, fifo_read_rst, lane_rst_async, eclk_stop, div_rst;
  logic [5:0] seen_delay;

  reset_sync u_sys_rst (.clk (sys_clk_pin), .rst_in (!reset_n), .rst_out (sys_rst));
  sync_bit u_good (.clk (sys_clk_pin), .rst (sys_rst), .in (clock_good_pin), .out (clock_good));

  always_ff @(posedge sys_clk_pin) seen_delay <= {seen_delay[4:0], fifo_read_rst};

  lane_reset_sequencer u_sequencer (
    .sys_clk            (sys_clk_pin),
    .sys_rst            (sys_rst),
    .clock_good         (clock_good),
    .soft_reset         (1'b0),
    .fifo_read_rst      (fifo_read_rst),
    .fifo_read_rst_seen (seen_delay[5]),
    .lane_rst_async     (lane_rst_async),
    .eclk_stop          (eclk_stop),
    .div_rst            (div_rst)
  );

  // lane capture
  logic         lane_clk, lane_rst, beat_valid, beat_ready, link_aligned, mark_toggle;
  logic [35:0]  beat_data;
  logic [3:0]   mark_number;
  lane_status_t status;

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
    .status       (status),
    .link_aligned (link_aligned),
    .mark_toggle  (mark_toggle),
    .mark_number  (mark_number)
  );

  // The beat register stands in for the FIFO, and every output bit reaches a pin through parity
  logic [35:0] beat_held;

  sync_bit u_ready (.clk (lane_clk), .rst (lane_rst), .in (ready_pin), .out (beat_ready));

  always_ff @(posedge lane_clk) begin
    if (beat_valid && beat_ready) beat_held <= beat_data;
    lane_parity <= ^{beat_held, mark_toggle, mark_number, link_aligned};
  end

  // status to sys_clk
  lane_status_t status_sys;
  logic         status_stale;

  status_push #(.WIDTH ($bits(lane_status_t)), .INTERVAL (256), .STALE_CYCLES (8192)) u_push (
    .source_clk    (lane_clk),
    .source_status (status),
    .dest_clk      (sys_clk_pin),
    .dest_rst      (sys_rst),
    .dest_status   (status_sys),
    .dest_stale    (status_stale)
  );

  always_ff @(posedge sys_clk_pin)
    sys_parity <= ^{status_sys, status_stale};

endmodule
