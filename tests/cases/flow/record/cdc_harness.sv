// A line slot record from clk_a read on clk_b, the way the video port reads it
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

  logic rst_a, rst_b;

  reset_sync u_rst_a (.clk (clk_a), .rst_in (!rst_n), .rst_out (rst_a));
  reset_sync u_rst_b (.clk (clk_b), .rst_in (!rst_n), .rst_out (rst_b));

  video_port u_video (
    .write_clk (clk_a), .write_rst (rst_a), .commit (we), .record_in (din),
    .read_clk (clk_b), .read_rst (rst_b), .advance (re), .record_out (dout), .available (flag)
  );

endmodule
