// Self-synchronizing descrambler x^21 + x^19 + 1 on the container bytes
//
// Each beat descrambles its container bytes (symbols 1 to 238) as one 24- or
// 32-bit step, d[n] = s[n] ^ s[n-19] ^ s[n-21], against the last 21 line
// bits. Pointer and parity bytes pass through and never enter the history.
// Bytes 0 to 2 of a block are flagged when the block before was uncorrectable
// or the block carries the break mark, because they depend on that history.
module descrambler (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_data,
  input  logic [10:0] in_tag,
  input  logic        in_uncorrectable,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [31:0] out_data,
  output logic [10:0] out_tag,
  output logic [3:0]  out_mask,
  output logic [3:0]  out_flag,
  output logic        out_bad
);

  logic [5:0]  beat_count;
  logic [5:0]  beat;
  logic [3:0]  mask;
  logic [31:0] line_bits;
  logic [20:0] history;
  logic [52:0] line_window;
  logic [31:0] plain;
  logic        previous_bad;
  logic        seam;

  // Beat position and container lanes
  assign beat = in_first ? 6'd0 : beat_count + 1'b1;

  always_comb
    if (beat == 6'd0)       mask = 4'b1110;
    else if (beat < 6'd59)  mask = 4'b1111;
    else if (beat == 6'd59) mask = 4'b0111;
    else                    mask = 4'b0000;

  assign line_bits = beat == 6'd0 ? {8'h00, in_data[31:8]} : in_data;

  // Descramble against the history, oldest bit first
  assign line_window = {line_bits, history};

  always_comb
    for (int n = 0; n < 32; n++)
      plain[n] = line_window[n + 21] ^ line_window[n + 2] ^ line_window[n];

  assign seam = in_first && (previous_bad || in_tag[6]);

  always_ff @(posedge clk)
    if (rst) begin
      beat_count   <= '0;
      history      <= '0;
      previous_bad <= 1'b0;
      out_valid    <= 1'b0;
      out_first    <= 1'b0;
      out_last     <= 1'b0;
      out_mask     <= '0;
      out_flag     <= '0;
      out_bad      <= 1'b0;
    end else begin
      if (in_valid) begin
        beat_count <= beat;
        if (mask == 4'b1111)
          history <= line_window[52:32];
        else if (mask != 4'b0000)
          history <= line_window[44:24];
        if (in_last) previous_bad <= in_uncorrectable;
      end

      out_valid <= in_valid;
      out_first <= in_valid && in_first;
      out_last  <= in_valid && in_last;
      out_mask  <= in_valid ? mask : 4'b0000;
      out_flag  <= in_valid ? mask & {4{in_uncorrectable || seam}} : 4'b0000;
      out_bad   <= in_valid && in_uncorrectable;
    end

  always_ff @(posedge clk) begin
    out_tag <= in_tag;
    case (mask)
      4'b1110: out_data <= {plain[23:0], in_data[7:0]};
      4'b0111: out_data <= {in_data[31:24], plain[23:0]};
      4'b1111: out_data <= plain;
      default: out_data <= in_data;
    endcase
  end

endmodule
