// A lane-side matrix mark into the sys_clk mark table
module cdc_harness (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_n,
  input  logic [7:0] din,
  input  logic       we,
  input  logic       re,
  output logic [7:0] dout,
  output logic       flag
);

  logic rst_b;

  reset_sync u_rst_b (.clk (clk_b), .rst_in (!rst_n), .rst_out (rst_b));

  // lane side: number and toggle change together, without reset
  logic       mark_toggle = 1'b0;
  logic [3:0] mark_number = '0;

  always_ff @(posedge clk_a)
    if (we) begin
      mark_toggle <= !mark_toggle;
      mark_number <= mark_number + 1'b1;
    end

  // sys side: a count and the lookup
  logic [63:0] time_count;
  logic [63:0] lookup_time;
  logic [1:0]  lookup_epoch;

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) time_count <= '0;
    else       time_count <= time_count + 64'(din);

  stamp_marks u_marks (
    .sys_clk (clk_b), .sys_rst (rst_b), .mark_toggle (mark_toggle), .mark_number (mark_number),
    .time_count (time_count), .time_epoch ({re, re}), .lookup_matrix (din[3:0]),
    .lookup_time (lookup_time), .lookup_epoch (lookup_epoch)
  );

  always_ff @(posedge clk_b) begin
    dout <= lookup_time[7:0] ^ lookup_time[63:56] ^ {6'b0, lookup_epoch};
    flag <= ^lookup_time[55:8];
  end

endmodule
