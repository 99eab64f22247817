// Mark table that writes at the lane's number as it stands, not after the toggle
module stamp_marks (
  input  logic        sys_clk,
  input  logic        sys_rst,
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

  // toggle
  logic       toggle_sync, toggle_seen, mark_seen;
  logic [1:0] settle;

  sync_bit u_toggle_sync (
    .clk (sys_clk), .rst (sys_rst), .in (mark_toggle), .out (toggle_sync)
  );

  // The level found after the reset is the starting point and makes no mark.
  // A mark left from before the reset would otherwise stamp a matrix whose
  // real mark fell before or during the reset.
  assign mark_seen = settle == 2'd3 && toggle_sync != toggle_seen;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      settle      <= '0;
      toggle_seen <= 1'b0;
    end else begin
      if (settle != 2'd3)
        settle <= settle + 1'b1;
      toggle_seen <= toggle_sync;
    end

  // The lane holds the number for a whole matrix after the toggle, so it is
  // settled when the synchronized toggle shows the change
  logic [3:0] number;

  assign number = mark_number;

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
