// Video line writer, pixel bytes to pixel pairs on the line buffer write port
//
// Pixel bytes arrive up to four a cycle at any lane and are gathered into
// 32-bit pixel pairs. The line buffer samples lb_ready with lb_start, so a
// line only opens in the cycle after its header and the writer decides there
// whether it writes the line or drops it as an overflow. The matrix number
// and arrival word of the header come a few cycles after the start and are
// held until the line ends.
module dec_line_writer (
  input  logic            clk,
  input  logic            rst,

  input  logic            start,
  input  logic [7:0]      frame,
  input  logic            finish,
  input  logic            drop,
  input  logic [3:0][7:0] data,
  input  logic [3:0]      flag,
  input  logic [3:0]      line_low,
  input  logic [3:0]      line_high,
  input  logic [3:0]      pixel,
  input  logic            place,
  input  logic [3:0]      matrix,
  input  logic [12:0]     offset,

  output logic            lb_start,
  output logic            lb_write,
  output logic [9:0]      lb_address,
  output logic [31:0]     lb_data,
  output logic            lb_commit,
  output logic [10:0]     lb_line,
  output logic [7:0]      lb_frame,
  output logic            lb_flagged,
  output logic [3:0]      lb_matrix,
  output logic [12:0]     lb_offset,
  output logic            lb_abort,
  input  logic            lb_ready
);

  logic            line_active;
  logic            number_bad;
  logic            line_flagged;
  logic [10:0]     line_number;
  logic [7:0]      line_frame;
  logic [3:0]      line_matrix;
  logic [12:0]     line_offset;
  logic [9:0]      address;
  logic [1:0]      gather_count;
  logic [2:0][7:0] gather_byte;

  // Line state for this cycle
  logic            line_open;
  logic            number_flag;
  logic            number_bad_now;
  logic            flagged_now;
  logic [10:0]     number_now;
  logic            commit, abort;

  always_comb begin
    line_open   = lb_start ? lb_ready : line_active;
    number_flag = |(flag & (line_low | line_high));
    number_now  = line_number;
    for (int i = 0; i < 4; i++) begin
      logic [7:0] value;
      value = data[i];
      if (line_low[i])  number_now[7:0]  = value;
      if (line_high[i]) number_now[10:8] = value[2:0];
    end
    number_bad_now = (number_bad && !start) || number_flag;
    flagged_now    = (line_flagged && !start) || |(flag & pixel);
    abort  = line_open && (drop || number_bad_now);
    commit = line_open && finish && !number_bad_now;
  end

  // Pixel gather
  logic [2:0]      pixel_first;
  logic [2:0]      pixel_count;
  logic [2:0]      base;
  logic [2:0]      total;
  logic [6:0][7:0] window;
  logic            word_ready;

  always_comb begin
    pixel_first = 3'd4;
    for (int i = 3; i >= 0; i--)
      if (pixel[i]) pixel_first = 3'(i);
    pixel_count = 3'(pixel[0]) + 3'(pixel[1]) + 3'(pixel[2]) + 3'(pixel[3]);
    base        = start ? 3'd0 : 3'(gather_count);
    total       = base + pixel_count;
    word_ready  = total >= 3'd4;
    window      = '0;
    for (int i = 0; i < 7; i++)
      if (i < int'(base))
        window[i] = gather_byte[i];
      else if (i - int'(base) < int'(pixel_count))
        window[i] = data[int'(pixel_first) + i - int'(base)];
  end

  always_ff @(posedge clk)
    if (rst) begin
      line_active  <= 1'b0;
      gather_count <= '0;
      lb_start     <= 1'b0;
      lb_write     <= 1'b0;
      lb_commit    <= 1'b0;
      lb_abort     <= 1'b0;
    end else begin
      line_active  <= !start && line_open && !abort && !commit;
      gather_count <= 2'(word_ready ? total - 3'd4 : total);
      lb_start     <= start;
      lb_write     <= word_ready && line_open && !number_bad_now;
      lb_commit    <= commit;
      lb_abort     <= abort;
    end

  always_ff @(posedge clk) begin
    gather_byte  <= word_ready ? window[6:4] : window[2:0];
    number_bad   <= number_bad_now;
    line_flagged <= flagged_now;
    line_number  <= number_now;
    if (start) line_frame <= frame;
    if (place) begin
      line_matrix <= matrix;
      line_offset <= offset;
    end
    if (start)           address <= '0;
    else if (word_ready) address <= address + 1'b1;

    lb_address <= address;
    lb_data    <= window[3:0];
    lb_line    <= number_now;
    lb_frame   <= line_frame;
    lb_flagged <= flagged_now;
    lb_matrix  <= line_matrix;
    lb_offset  <= line_offset;
  end

endmodule
