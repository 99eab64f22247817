// Four-symbol syndrome accumulator for RS(255,239)
module rs_syndrome
  import gf256_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic [31:0]      beat_data,
  input  logic [10:0]      beat_tag,
  output logic             done,
  output logic [15:0][7:0] syndrome,
  output logic [10:0]      tag
);

  // Lane 3 of the last beat is padding and must not reach the sums
  logic [3:0][7:0] lane;

  assign lane[0] = beat_data[7:0];
  assign lane[1] = beat_data[15:8];
  assign lane[2] = beat_data[23:16];
  assign lane[3] = beat_last ? 8'h00 : beat_data[31:24];

  // Horner step over four symbols. Lane s is weighted by alpha^(i(2-s)), so
  // after beat 63 symbol j carries alpha^(i(254-j)) with no final correction.
  for (genvar i = 0; i < 16; i++) begin : g_syndrome
    localparam logic [7:0] STEP    = gf_pow(4 * i);
    localparam logic [7:0] WEIGHT0 = gf_pow(2 * i);
    localparam logic [7:0] WEIGHT1 = gf_pow(i);
    localparam logic [7:0] WEIGHT3 = gf_pow(255 - i);

    logic [7:0] carried;

    assign carried = beat_first ? 8'h00 : gf_mul(syndrome[i], STEP);

    always_ff @(posedge clk)
      if (beat_valid)
        syndrome[i] <= carried ^ gf_mul(lane[0], WEIGHT0) ^ gf_mul(lane[1], WEIGHT1)
                     ^ lane[2] ^ gf_mul(lane[3], WEIGHT3);
  end

  always_ff @(posedge clk)
    if (beat_valid && beat_first) tag <= beat_tag;

  always_ff @(posedge clk)
    if (rst) done <= 1'b0;
    else     done <= beat_valid && beat_last;

endmodule
