// Periodic status snapshot from a source domain to a destination domain
//
// The source captures its status vector every INTERVAL cycles and toggles a
// flag; the destination synchronizes the flag and copies the held vector on
// its edge. The vector is stable for INTERVAL source cycles around each
// toggle, far longer than the synchronizer delay, so the copy is clean. A
// stopped source clock leaves the last value in place, and stale rises once no
// update has arrived for STALE_CYCLES destination cycles. The source side has
// no reset on purpose: an asynchronous reset would clear the held vector in the
// same instant as it moved the toggle, and the destination would replace the
// last good status with a half-cleared one.
module status_push #(
  parameter int WIDTH        = 32,
  parameter int INTERVAL     = 256,
  parameter int STALE_CYCLES = 8192
) (
  input  logic             source_clk,
  input  logic [WIDTH-1:0] source_status,

  input  logic             dest_clk,
  input  logic             dest_rst,
  output logic [WIDTH-1:0] dest_status,
  output logic             dest_stale
);

  // source side
  // Power-up values only; see above
  /* verilator lint_off PROCASSINIT */
  logic [$clog2(INTERVAL)-1:0] interval_count = '0;
  logic [WIDTH-1:0]            held = '0;
  logic                        toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge source_clk) begin
    interval_count <= interval_count + 1'b1;
    if (interval_count == '0) begin
      held   <= source_status;
      toggle <= ~toggle;
    end
  end

  // destination side
  logic toggle_sync, toggle_seen;
  logic [$clog2(STALE_CYCLES+1)-1:0] age;

  // No reset here: a toggle from before a destination reset would otherwise
  // pass for a push after it and bring back the snapshot that the reset
  // cleared, with stale low, even from a stopped source clock.
  sync_bit u_toggle_sync (
    .clk (dest_clk), .rst (1'b0), .in (toggle), .out (toggle_sync)
  );

  always_ff @(posedge dest_clk)
    toggle_seen <= toggle_sync;

  always_ff @(posedge dest_clk or posedge dest_rst)
    if (dest_rst) begin
      dest_status <= '0;
      age         <= STALE_CYCLES[$clog2(STALE_CYCLES+1)-1:0];
    end else if (toggle_sync != toggle_seen) begin
      dest_status <= held;
      age         <= '0;
    end else if (age != STALE_CYCLES[$clog2(STALE_CYCLES+1)-1:0]) begin
      age <= age + 1'b1;
    end

  assign dest_stale = age == STALE_CYCLES[$clog2(STALE_CYCLES+1)-1:0];

endmodule
