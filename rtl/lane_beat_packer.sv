// Pairs of payload words into lane FIFO beats, from the first matrix start on
module lane_beat_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [15:0] word,
  input  logic [6:0]  index,
  input  logic [6:0]  frame,
  input  logic        counting,
  input  logic        opens,
  input  logic        closes,
  input  logic        matrix_start,

  output logic        beat_valid,
  output logic [35:0] beat_data,
  input  logic        beat_ready,
  output logic        beat_written,    // a beat was taken in the cycle before

  output logic        mark_toggle,
  output logic [3:0]  mark_number
);

  logic        feeding, pending_break, lost, broke, second_beat;
  logic [15:0] first_word;
  logic [1:0]  number_bits;
  logic        forming_start;

  // Matrix number and mark toggle, changed together at every matrix-start
  // beat formed, taken or not. Neither has a reset, so a lane reset or a
  // stopped clock never makes a mark, and the numbers run on across dropouts.
  /* verilator lint_off PROCASSINIT */
  logic       toggle = 1'b0;
  logic [3:0] number = '0;
  /* verilator lint_on PROCASSINIT */

  assign forming_start = enable && feeding && closes && matrix_start;

  always_ff @(posedge clk)
    if (forming_start) begin
      toggle <= !toggle;
      number <= number + 1'b1;
    end

  assign mark_toggle = toggle;
  assign mark_number = number;

  // number bits 1:0 on beat 0 of a matrix and bits 3:2 on beat 1
  always_comb
    if (matrix_start)     number_bits = 2'(number + 1'b1);
    else if (second_beat) number_bits = number[3:2];
    else                  number_bits = 2'b00;

  // The FIFO's answer is registered before use, so no path runs from its
  // pointer compare into this unit. A loss still reaches the next beat,
  // which is formed in the cycle after the refused one.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lost         <= 1'b0;
      broke        <= 1'b0;
      beat_written <= 1'b0;
    end else begin
      lost         <= beat_valid && !beat_ready;
      broke        <= beat_valid && beat_ready && beat_data[33];
      beat_written <= beat_valid && beat_ready;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      feeding       <= 1'b0;
      pending_break <= 1'b1;
      second_beat   <= 1'b0;
      first_word    <= '0;
      beat_valid    <= 1'b0;
      beat_data     <= '0;
    end else begin
      beat_valid <= 1'b0;

      if (!enable) begin
        feeding       <= 1'b0;
        pending_break <= 1'b1;
        second_beat   <= 1'b0;
      end else begin
        if (counting && index == '0 && frame == '0)
          feeding <= 1'b1;

        // symbols 4b and 4b+1 in the low half, 4b+2 and 4b+3 in the high half
        if (feeding && opens)
          first_word <= word;
        if (feeding && closes) begin
          beat_valid  <= 1'b1;
          beat_data   <= {number_bits, (pending_break || lost) && matrix_start, matrix_start, word, first_word};
          second_beat <= matrix_start;
        end

        // A beat refused by the FIFO is lost, and the next matrix start
        // carries the break mark so that the deinterleaver drops the matrix.
        if (lost)
          pending_break <= 1'b1;
        else if (broke)
          pending_break <= 1'b0;
      end
    end

endmodule
