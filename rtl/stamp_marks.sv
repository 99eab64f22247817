// Matrix mark table of one camera
//
// The lane side inverts mark_toggle and steps mark_number at every matrix
// start. Each change of the synchronized toggle writes TIME_COUNT and the time
// base epoch into the table entry of the lane's matrix number, and the video
// port reads the entry of line 0's matrix back when it opens a frame.
module stamp_marks (
  input  logic        sys_clk,
  // sys_rst also gates the marks, as a level
  /* verilator lint_off SYNCASYNCNET */
  input  logic        sys_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        mark_toggle,
  input  logic [3:0]  mark_number,
  input  logic [63:0] time_count,
  input  logic [1:0]  time_epoch,
  input  logic [3:0]  lookup_matrix,
  output logic [63:0] lookup_time,
  output logic [1:0]  lookup_epoch
);

  // An entry not written since the reset reads as this time with the current
  // epoch, which is more than 2^16 cycles before any count the host can
  // reach, so the port flags the frame NO_MARK.
  localparam logic [63:0] UNWRITTEN_TIME = 64'hFFFF_FFFF_FFFF_0000;

  // The toggle's synchronizer and its last level run through the reset, so a
  // change that arrives during the reset makes no mark and one in the first
  // cycle after it does. A toggle left changed from before the reset would
  // otherwise stamp a matrix whose real mark was missed.
  logic toggle_sync, toggle_seen, mark_seen;

  sync_bit u_toggle_sync (
    .clk (sys_clk), .rst (1'b0), .in (mark_toggle), .out (toggle_sync)
  );

  always_ff @(posedge sys_clk)
    toggle_seen <= toggle_sync;

  assign mark_seen = !sys_rst && toggle_sync != toggle_seen;

  // The lane holds the number for a whole matrix after the toggle, so it is
  // settled when the synchronized toggle shows the change
  logic [3:0] number;

  handshake_capture #(.WIDTH (4)) u_number (
    .clk      (sys_clk),
    .rst      (sys_rst),
    .clear    (1'b0),
    .capture  (mark_seen),
    .word_in  (mark_number),
    .word_out (number)
  );

  // mark time
  logic        write_pending;
  logic [63:0] time_taken;
  logic [1:0]  epoch_taken;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) write_pending <= 1'b0;
    else         write_pending <= mark_seen;

  always_ff @(posedge sys_clk)
    if (mark_seen) begin
      time_taken  <= time_count;
      epoch_taken <= time_epoch;
    end

  // Table, 16 x (2 + 64) in distributed RAM. The contents have no reset, and
  // the written bits tell which entries belong to this run.
  logic [65:0] marks [16];
  logic [15:0] written;

  always_ff @(posedge sys_clk)
    if (write_pending)
      marks[number] <= {epoch_taken, time_taken};

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst)            written <= '0;
    else if (write_pending) written[number] <= 1'b1;

  // Lookup. The time has no reset, so that an unwritten entry can set and
  // clear its flops through their synchronous set and reset.
  always_ff @(posedge sys_clk)
    if (written[lookup_matrix]) begin
      {lookup_epoch, lookup_time} <= marks[lookup_matrix];
    end else begin
      lookup_time  <= UNWRITTEN_TIME;
      lookup_epoch <= time_epoch;
    end

endmodule
