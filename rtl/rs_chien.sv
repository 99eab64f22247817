// Four-lane Chien search and Forney evaluator
//
// Beat b lane s evaluates lambda and omega at X^-1 = alpha^(4b+s+1). A root
// gives the error value omega(X^-1) / lambda_odd(X^-1), which is Forney's
// formula for a first root of alpha^0, and the scale of the inversionless
// solver cancels. Error words leave three cycles after their beat, and the
// decision follows the root count of the last beat.
module rs_chien
  import gf256_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [8:0][7:0] lambda,
  input  logic [7:0][7:0] omega,
  input  logic [4:0]      start_length,
  input  logic [10:0]     start_tag,
  output logic            error_valid,
  output logic [31:0]     error_data,
  output logic            uncorrectable,
  output logic [3:0]      corrected,
  output logic [10:0]     tag
);

  // Sweep control. The next start can come while the last three beats are
  // still in the pipeline, so length and tag move to the decision side when
  // beat 0 reaches stage 2.
  logic        sweeping;
  logic [5:0]  beat;
  logic [4:0]  start_length_held;
  logic [10:0] start_tag_held;

  always_ff @(posedge clk)
    if (rst)                    sweeping <= 1'b0;
    else if (start)             sweeping <= 1'b1;
    else if (sweeping && &beat) sweeping <= 1'b0;

  always_ff @(posedge clk)
    if (start)         beat <= 6'd0;
    else if (sweeping) beat <= beat + 6'd1;

  always_ff @(posedge clk)
    if (start) begin
      start_length_held <= start_length;
      start_tag_held    <= start_tag;
    end

  // Coefficient registers, term i advanced by alpha^(4i) per beat
  logic [8:0][7:0] locator;
  logic [7:0][7:0] evaluator;

  for (genvar i = 0; i < 9; i++) begin : g_locator
    localparam logic [7:0] STEP = gf_pow(4 * i);
    always_ff @(posedge clk)
      if (start) locator[i] <= lambda[i];
      else       locator[i] <= gf_mul(locator[i], STEP);
  end

  for (genvar i = 0; i < 8; i++) begin : g_evaluator
    localparam logic [7:0] STEP = gf_pow(4 * i);
    always_ff @(posedge clk)
      if (start) evaluator[i] <= omega[i];
      else       evaluator[i] <= gf_mul(evaluator[i], STEP);
  end

  // Stage 1: lane sums
  logic            valid1;
  logic            first1;
  logic            last1;
  logic [3:0][7:0] even1;
  logic [3:0][7:0] odd1;
  logic [3:0][7:0] value1;

  for (genvar s = 0; s < 4; s++) begin : g_lane_sum
    logic [7:0] even_sum;
    logic [7:0] odd_sum;
    logic [7:0] value_sum;

    always_comb begin
      even_sum  = 8'h00;
      odd_sum   = 8'h00;
      value_sum = 8'h00;
      for (int i = 0; i < 9; i++)
        if (i % 2 == 0) even_sum ^= gf_mul(locator[i], gf_pow(i * (s + 1)));
        else            odd_sum  ^= gf_mul(locator[i], gf_pow(i * (s + 1)));
      for (int i = 0; i < 8; i++)
        value_sum ^= gf_mul(evaluator[i], gf_pow(i * (s + 1)));
    end

    always_ff @(posedge clk) begin
      even1[s]  <= even_sum;
      odd1[s]   <= odd_sum;
      value1[s] <= value_sum;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      valid1 <= 1'b0;
      first1 <= 1'b0;
      last1  <= 1'b0;
    end else begin
      valid1 <= sweeping;
      first1 <= sweeping && beat == 6'd0;
      last1  <= sweeping && &beat;
    end

  // Stage 2: root test, norm and numerator. Lane 3 of beat 63 is position
  // 255, which is position 0 again, so it is never a root.
  logic            valid2;
  logic            first2;
  logic            last2;
  logic [3:0]      root2;
  logic [3:0][3:0] norm2;
  logic [3:0][7:0] numerator2;

  for (genvar s = 0; s < 4; s++) begin : g_lane_root
    logic [7:0] conjugate;

    assign conjugate = gf_pow16(odd1[s]);

    always_ff @(posedge clk) begin
      root2[s]      <= even1[s] == odd1[s] && !(s == 3 && last1);
      norm2[s]      <= gf_norm_nibble(odd1[s], conjugate);
      numerator2[s] <= gf_mul(value1[s], conjugate);
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      valid2 <= 1'b0;
      first2 <= 1'b0;
      last2  <= 1'b0;
    end else begin
      valid2 <= valid1;
      first2 <= first1;
      last2  <= last1;
    end

  // Stage 3: error values
  for (genvar s = 0; s < 4; s++) begin : g_lane_error
    always_ff @(posedge clk)
      error_data[8*s +: 8] <= root2[s] ? gf_mul(numerator2[s], gf_subfield_inv(norm2[s])) : 8'h00;
  end

  always_ff @(posedge clk)
    if (rst) error_valid <= 1'b0;
    else     error_valid <= valid2;

  // Root count and decision
  logic [4:0]  length;
  logic [10:0] sweep_tag;
  logic [3:0]  root_count;
  logic [3:0]  root_total;

  always_ff @(posedge clk)
    if (valid2 && first2) begin
      length    <= start_length_held;
      sweep_tag <= start_tag_held;
    end

  assign root_total = (first2 ? 4'd0 : root_count)
                    + 4'(root2[0]) + 4'(root2[1]) + 4'(root2[2]) + 4'(root2[3]);

  always_ff @(posedge clk)
    if (valid2) root_count <= root_total;

  always_ff @(posedge clk)
    if (valid2 && last2) begin
      uncorrectable <= length > 5'd8 || {1'b0, root_total} != length;
      corrected     <= length[4] ? 4'd15 : length[3:0];
      tag           <= sweep_tag;
    end

endmodule
