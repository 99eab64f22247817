// Deinterleaver, two matrices of 64 codewords in 16 block RAMs
//
// Beats from the lane FIFO are written column by column into one matrix while
// the other is read out codeword by codeword. Symbol (codeword i, symbol j)
// lives in bank (i + j) mod 4 at address 16 j + i div 4, so a write beat (one
// column, four codewords) and a read beat (one codeword, four symbols) both
// touch each bank once. A matrix is handed to the reader when all 4,080 of
// its beats are in, and the first codeword after any break carries the mark.
// The matrix number from bits 35:34 of beats 0 and 1 stays with the matrix
// and goes out in every codeword's tag.
module deinterleaver (
  input  logic        clk,
  input  logic        rst,

  input  logic        fifo_ready,
  output logic        fifo_read,
  input  logic [35:0] fifo_data,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [31:0] out_data,
  output logic [10:0] out_tag,

  output logic        abandoned,
  output logic        overflow,
  output logic        break_marked
);

  localparam int LAST_BEAT = bridge_pkg::BEATS_PER_MATRIX - 1;

  // Lane FIFO read
  logic        fifo_pending;
  logic        beat_valid;
  logic [35:0] beat;

  assign fifo_read = fifo_ready && !rst;

  always_ff @(posedge clk)
    if (rst) begin
      fifo_pending <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      fifo_pending <= fifo_read;
      beat_valid   <= fifo_pending;
    end

  always_ff @(posedge clk)
    if (fifo_pending) beat <= fifo_data;

  // Write side
  //
  // A matrix fills in 85 frames (54.97 us) and is read in 4,096 cycles
  // (45.5 us at 90 MHz, 54.6 us even at 75 MHz), and the FIFO is drained
  // faster than the lane fills it. The reader therefore always frees a
  // matrix before the writer comes back to it, and an overflow here means
  // the clocks are out of range.
  logic        matrix_start;
  logic        writing;
  logic        write_matrix;
  logic [11:0] write_beat;
  logic        write_break;
  logic [3:0]  write_number;
  logic        break_pending;
  logic [1:0]  full;
  logic [1:0]  matrix_break;
  logic [1:0][3:0] matrix_number;
  logic        accept;
  logic        complete;

  assign matrix_start = beat_valid && beat[32];
  assign accept   = matrix_start ? !full[write_matrix] : beat_valid && writing;
  assign complete = accept && !matrix_start && write_beat == 12'(LAST_BEAT);

  // Write pipeline
  logic        store_valid;
  logic        store_matrix;
  logic        store_complete;
  logic        store_break;
  logic [3:0]  store_number;
  logic [11:0] store_address;
  logic [31:0] store_data;

  always_ff @(posedge clk)
    if (rst) begin
      writing        <= 1'b0;
      write_matrix   <= 1'b0;
      write_beat     <= '0;
      write_break    <= 1'b0;
      break_pending  <= 1'b1;
      abandoned      <= 1'b0;
      overflow       <= 1'b0;
      store_valid    <= 1'b0;
      store_complete <= 1'b0;
    end else begin
      abandoned <= matrix_start && writing;
      overflow  <= matrix_start && full[write_matrix];

      if (matrix_start) begin
        if (full[write_matrix]) begin
          writing       <= 1'b0;
          break_pending <= 1'b1;
        end else begin
          writing       <= 1'b1;
          write_beat    <= 12'd1;
          write_break   <= break_pending || beat[33] || writing;
          break_pending <= 1'b0;
        end
      end else if (accept) begin
        write_beat <= write_beat + 1'b1;
        if (complete) begin
          writing      <= 1'b0;
          write_matrix <= !write_matrix;
        end
      end

      store_valid    <= accept;
      store_complete <= complete;
    end

  // matrix number, bits 1:0 from beat 0 and bits 3:2 from beat 1
  always_ff @(posedge clk)
    if (matrix_start)
      write_number[1:0] <= beat[35:34];
    else if (accept && write_beat == 12'd1)
      write_number[3:2] <= beat[35:34];

  always_ff @(posedge clk) begin
    store_matrix  <= write_matrix;
    store_break   <= write_break;
    store_number  <= write_number;
    store_address <= matrix_start ? 12'd0 : write_beat;
    store_data    <= beat[31:0];
  end

  // Read side
  logic        reading;
  logic        read_matrix;
  logic [5:0]  read_codeword;
  logic [5:0]  read_symbol_beat;
  logic        read_end;

  assign read_end = reading && read_codeword == 6'd63 && read_symbol_beat == 6'd63;

  always_ff @(posedge clk)
    if (rst) begin
      full             <= 2'b00;
      matrix_break     <= 2'b00;
      matrix_number    <= '0;
      reading          <= 1'b0;
      read_matrix      <= 1'b0;
      read_codeword    <= '0;
      read_symbol_beat <= '0;
    end else begin
      if (store_valid && store_complete) begin
        full[store_matrix]          <= 1'b1;
        matrix_break[store_matrix]  <= store_break;
        matrix_number[store_matrix] <= store_number;
      end

      if (read_end) begin
        full[read_matrix] <= 1'b0;
        reading           <= 1'b0;
        read_matrix       <= !read_matrix;
      end else if (!reading && full[read_matrix]) begin
        reading <= 1'b1;
      end

      if (reading) {read_codeword, read_symbol_beat} <= {read_codeword, read_symbol_beat} + 1'b1;
    end

  // Banks: two matrices, four banks, two 2K halves each
  logic [7:0] bank_data [2][4][2];

  for (genvar matrix = 0; matrix < 2; matrix++) begin : g_matrix
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [1:0]  write_lane;
      logic [1:0]  read_lane;
      logic [10:0] read_address;

      // Column j writes lane s to bank (s + j) mod 4, and codeword i reads
      // symbol 4r + s from bank (i + s) mod 4.
      assign write_lane   = 2'(bank) - store_address[5:4];
      assign read_lane    = 2'(bank) - read_codeword[1:0];
      assign read_address = {read_symbol_beat[4:0], read_lane, read_codeword[5:2]};

      for (genvar half = 0; half < 2; half++) begin : g_half
        dec_symbol_ram u_ram (
          .clk           (clk),
          .write_enable  (store_valid && store_matrix == 1'(matrix) &&
                          store_address[11] == 1'(half)),
          .write_address (store_address[10:0]),
          .write_data    (store_data[8*write_lane +: 8]),
          .read_address  (read_address),
          .read_data     (bank_data[matrix][bank][half])
        );
      end
    end
  end

  // Read pipeline: address, RAM, capture, lane select
  logic        request_valid, capture_valid, select_valid;
  logic        request_matrix, capture_matrix;
  logic        request_half, capture_half;
  logic [5:0]  request_codeword, capture_codeword;
  logic [5:0]  request_beat, capture_beat;
  logic        request_break, capture_break;
  logic [3:0]  request_number, capture_number;
  logic [7:0]  captured [2][4][2];

  always_ff @(posedge clk)
    if (rst) begin
      request_valid   <= 1'b0;
      capture_valid <= 1'b0;
      select_valid  <= 1'b0;
    end else begin
      request_valid   <= reading;
      capture_valid <= request_valid;
      select_valid  <= capture_valid;
    end

  always_ff @(posedge clk) begin
    request_matrix     <= read_matrix;
    request_half       <= read_symbol_beat[5];
    request_codeword   <= read_codeword;
    request_beat       <= read_symbol_beat;
    request_break      <= matrix_break[read_matrix] && read_codeword == 6'd0;
    request_number     <= matrix_number[read_matrix];

    capture_matrix   <= request_matrix;
    capture_half     <= request_half;
    capture_codeword <= request_codeword;
    capture_beat     <= request_beat;
    capture_break    <= request_break;
    capture_number   <= request_number;
    for (int matrix = 0; matrix < 2; matrix++)
      for (int bank = 0; bank < 4; bank++)
        for (int half = 0; half < 2; half++)
          captured[matrix][bank][half] <= bank_data[matrix][bank][half];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (capture_beat == 6'd63 && lane == 3)
        out_data[8*lane +: 8] <= 8'h00;
      else
        out_data[8*lane +: 8] <=
          captured[capture_matrix][2'(capture_codeword[1:0] + 2'(lane))][capture_half];
    end
    out_tag <= {capture_number, capture_break, capture_codeword};
  end

  assign out_valid = select_valid;

  always_ff @(posedge clk)
    if (rst) begin
      out_first    <= 1'b0;
      out_last     <= 1'b0;
      break_marked <= 1'b0;
    end else begin
      out_first    <= capture_valid && capture_beat == 6'd0;
      out_last     <= capture_valid && capture_beat == 6'd63;
      break_marked <= capture_valid && capture_break && capture_beat == 6'd0;
    end

endmodule
