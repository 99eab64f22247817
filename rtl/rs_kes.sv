// Key equation solver, inversionless Berlekamp-Massey
//
// Each of the 16 steps takes three cycles: products, delta, update. The
// product multipliers also form gamma * lambda in the update cycle, and after
// step 15 they give omega = S * lambda mod x^8, one term per cycle. Lambda
// keeps nine terms, so L is exact until it first passes 8, after which the
// word is uncorrectable and L never falls.
module rs_kes
  import gf256_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [15:0][7:0] syndrome,
  input  logic [10:0]      start_tag,
  output logic             done,
  output logic [8:0][7:0]  lambda,
  output logic [7:0][7:0]  omega,
  output logic [4:0]       length,
  output logic [10:0]      tag
);

  // Sequencer
  logic       iterating;
  logic       evaluating;
  logic       phase_product;
  logic       phase_sum;
  logic       phase_update;
  logic [3:0] step;
  logic [3:0] omega_count;

  always_ff @(posedge clk)
    if (rst) begin
      iterating     <= 1'b0;
      evaluating    <= 1'b0;
      phase_product <= 1'b0;
      phase_sum     <= 1'b0;
      phase_update  <= 1'b0;
      done          <= 1'b0;
    end else begin
      done <= evaluating && omega_count == 4'd8;

      if (start) begin
        iterating     <= 1'b1;
        evaluating    <= 1'b0;
        phase_product <= 1'b1;
        phase_sum     <= 1'b0;
        phase_update  <= 1'b0;
      end else if (iterating) begin
        phase_product <= phase_update;
        phase_sum     <= phase_product;
        phase_update  <= phase_sum;
        if (phase_update && step == 4'd15) begin
          iterating     <= 1'b0;
          evaluating    <= 1'b1;
          phase_product <= 1'b0;
        end
      end else if (evaluating && omega_count == 4'd8) begin
        evaluating <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (start)             step <= 4'd0;
    else if (phase_update) step <= step + 4'd1;

  always_ff @(posedge clk)
    if (!evaluating) omega_count <= 4'd0;
    else             omega_count <= omega_count + 4'd1;

  // Syndrome window, window[j] = S(r-j)
  logic [15:0][7:0] ring;
  logic [8:0][7:0]  window;
  logic             window_shift;
  logic             window_restart;

  assign window_shift   = (phase_update && step != 4'd15) || evaluating;
  assign window_restart = start || (phase_update && step == 4'd15);

  always_ff @(posedge clk)
    if (start) begin
      ring   <= {syndrome[0], syndrome[15:1]};
      window <= {64'h0, syndrome[0]};
    end else if (window_restart) begin
      ring   <= {ring[0], ring[15:1]};
      window <= {64'h0, ring[0]};
    end else if (window_shift) begin
      ring   <= {ring[0], ring[15:1]};
      window <= {window[7:0], ring[0]};
    end

  // Shared multipliers
  logic [7:0]      gamma;
  logic [7:0]      delta;
  logic [7:0][7:0] locator_b;
  logic [8:0][7:0] scaled;
  logic [8:0][7:0] shifted;

  for (genvar j = 0; j < 9; j++) begin : g_multiply
    assign scaled[j] = gf_mul(lambda[j], phase_update ? gamma : window[j]);
    if (j == 0) begin : g_first
      assign shifted[j] = 8'h00;
    end else begin : g_rest
      assign shifted[j] = gf_mul(delta, locator_b[j-1]);
    end
  end

  // Discrepancy
  logic [8:0][7:0] product;
  logic [7:0]      product_sum;
  logic            delta_nonzero;
  logic            may_grow;

  always_comb begin
    product_sum = 8'h00;
    for (int j = 0; j < 9; j++) product_sum ^= product[j];
  end

  always_ff @(posedge clk) begin
    if (phase_product || evaluating) product <= scaled;

    if (phase_sum) begin
      delta         <= product_sum;
      delta_nonzero <= product_sum != 8'h00;
      may_grow      <= {length, 1'b0} <= {2'b00, step};
    end
  end

  // Locator update. B keeps eight terms because B[8] would only reach
  // lambda[9], and no correctable word has a term there.
  always_ff @(posedge clk)
    if (start) begin
      lambda    <= {64'h0, 8'h01};
      locator_b <= {56'h0, 8'h01};
      gamma     <= 8'h01;
      length    <= 5'd0;
    end else if (phase_update) begin
      for (int j = 0; j < 9; j++) lambda[j] <= scaled[j] ^ shifted[j];
      if (delta_nonzero && may_grow) begin
        locator_b <= lambda[7:0];
        gamma     <= delta;
        length    <= {1'b0, step} + 5'd1 - length;
      end else begin
        locator_b <= {locator_b[6:0], 8'h00};
      end
    end

  // Evaluator, one term per cycle, lowest first
  always_ff @(posedge clk)
    if (evaluating && omega_count != 4'd0) omega <= {product_sum, omega[7:1]};

  always_ff @(posedge clk)
    if (start) tag <= start_tag;

endmodule
