// Upstream Ethernet of one camera
//
// Ethernet payload bytes are packed into 32-bit words and written into a
// store-and-forward FIFO while we check the FCS, the length and the byte flags.
// A frame is committed with its last word when all three pass and discarded
// otherwise, so the sys side only ever sees whole good frames. The reader keeps
// up to two words ahead of the merge and gives it one byte a cycle.
module eth_upstream (
  input  logic        dec_clk,
  input  logic        dec_rst,

  input  logic        payload_valid,
  input  logic        payload_control,
  input  logic        payload_start,
  input  logic        payload_end,
  input  logic        payload_abort,
  input  logic [31:0] payload_data,
  input  logic [2:0]  payload_count,
  input  logic [3:0]  payload_flag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  payload_tag,
  input  logic [15:0] payload_length,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [31:0] up_frames,
  output logic [15:0] up_bad,
  output logic [15:0] up_overflow,

  input  logic        sys_clk,
  input  logic        sys_rst,
  output logic        frame_ready,
  input  logic        read,
  output logic        valid,
  output logic [7:0]  data,
  output logic        last,
  output logic        frame_tagged,
  output logic        in_reset
);

  localparam int MIN_BYTES = 64;
  localparam int MAX_BYTES = 1518;

  // FCS taps
  //
  // The register after n bytes is a linear function of the register and the
  // data, so each bit is one XOR over a fixed mask. Written this way every
  // byte count maps to a balanced tree instead of a chain of byte steps.
  typedef logic [3:0][31:0][63:0] taps_t;

  function automatic taps_t crc_taps();
    taps_t taps;
    for (int bytes = 1; bytes <= 4; bytes++)
      for (int input_bit = 0; input_bit < 64; input_bit++) begin
        logic [31:0] state, word;
        state = input_bit < 32 ? 32'd1 << input_bit : 32'd0;
        word  = input_bit >= 32 ? 32'd1 << (input_bit - 32) : 32'd0;
        for (int index = 0; index < bytes; index++)
          state = crc32_pkg::crc32_byte(state, word[8*index +: 8]);
        for (int output_bit = 0; output_bit < 32; output_bit++)
          taps[bytes-1][output_bit][input_bit] = state[output_bit];
      end
    return taps;
  endfunction

  localparam taps_t CRC_TAPS = crc_taps();

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] word, int bytes);
    logic [31:0] next;
    for (int output_bit = 0; output_bit < 32; output_bit++)
      next[output_bit] = ^({word, crc} & CRC_TAPS[bytes-1][output_bit]);
    return next;
  endfunction

  // Ethernet bytes of the payload stream
  logic       open;
  logic       take, take_end, drop;
  logic [3:0] lane_valid;

  assign take       = payload_valid && !payload_control && (open || payload_start);
  assign take_end   = take && payload_end;
  assign drop       = payload_abort && open;
  assign lane_valid = 4'b1111 >> (3'd4 - payload_count);

  // Packer
  //
  // Up to three bytes wait for the next beat. The bytes of this beat follow
  // them in a window of seven, and its first four make a word.
  logic [2:0][7:0] held;
  logic [1:0]      held_count;
  logic [6:0][7:0] window;
  logic [3:0]      total;

  assign total = 4'(held_count) + 4'(payload_count);

  always_comb
    for (int index = 0; index < 7; index++)
      if (index < int'(held_count))
        window[index] = held[index];
      else if (index - int'(held_count) < 4)
        window[index] = payload_data[8*(index - int'(held_count)) +: 8];
      else
        window[index] = 8'h00;

  // Word events: a word, or the abort of the open frame
  logic        word_valid, word_last, word_abort;
  logic [31:0] word_data;
  logic [2:0]  word_count;

  // The rest of a frame whose last beat gave more than four bytes
  logic        flush;
  logic [23:0] flush_data;
  logic [1:0]  flush_count;

  // Frame checks known at the frame end
  logic [11:0] frame_bytes, result_bytes;
  logic        frame_flagged, result_flagged;

  always_ff @(posedge dec_clk)
    if (dec_rst) begin
      open          <= 1'b0;
      held_count    <= '0;
      word_valid    <= 1'b0;
      word_last     <= 1'b0;
      word_abort    <= 1'b0;
      flush         <= 1'b0;
      frame_bytes   <= '0;
      frame_flagged <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
      word_abort <= drop;
      flush      <= 1'b0;

      // A new frame cannot fill a word in the cycle after the previous end,
      // because four header bytes come between the two payloads
      if (flush) begin
        word_valid <= 1'b1;
        word_last  <= 1'b1;
        word_data  <= {8'h00, flush_data};
        word_count <= 3'(flush_count);
      end

      if (take) begin
        open          <= !payload_end;
        frame_bytes   <= take_end ? '0 : frame_bytes + 12'(payload_count);
        frame_flagged <= !take_end && (frame_flagged || |(payload_flag & lane_valid));

        if (total >= 4'd4) begin
          word_valid <= 1'b1;
          word_data  <= window[3:0];
          word_count <= 3'd4;
          word_last  <= take_end && total == 4'd4;
          held       <= window[6:4];
          held_count <= take_end ? 2'd0 : 2'(total - 4'd4);
          if (take_end && total > 4'd4) begin
            flush       <= 1'b1;
            flush_data  <= window[6:4];
            flush_count <= 2'(total - 4'd4);
          end
        end else if (take_end) begin
          word_valid <= 1'b1;
          word_last  <= 1'b1;
          word_data  <= {8'h00, window[2:0]};
          word_count <= 3'(total);
          held_count <= '0;
        end else begin
          held       <= window[2:0];
          held_count <= 2'(total);
        end
      end

      if (drop) begin
        open          <= 1'b0;
        held_count    <= '0;
        frame_bytes   <= '0;
        frame_flagged <= 1'b0;
      end
    end

  always_ff @(posedge dec_clk)
    if (take_end) begin
      result_bytes   <= frame_bytes + 12'(payload_count);
      result_flagged <= frame_flagged || |(payload_flag & lane_valid);
    end

  // FCS
  logic [31:0] crc, final_crc;

  always_ff @(posedge dec_clk)
    if (dec_rst || word_abort) begin
      crc <= '1;
    end else if (word_valid) begin
      crc <= word_last ? '1 : crc_step(crc, word_data, 4);
      if (word_last)
        case (word_count)
          3'd1:    final_crc <= crc_step(crc, word_data, 1);
          3'd2:    final_crc <= crc_step(crc, word_data, 2);
          3'd3:    final_crc <= crc_step(crc, word_data, 3);
          default: final_crc <= crc_step(crc, word_data, 4);
        endcase
    end

  // The verdict is ready one cycle after final_crc, so words reach the FIFO
  // two cycles after the FCS stage and the last one meets its verdict there.
  // frame_good is set only beside the last word, so the commit needs no
  // separate term for it.
  logic        length_good, frame_good;
  logic        delay_valid, delay_last, delay_abort;
  logic [31:0] delay_data;
  logic [2:0]  delay_count;
  logic        write_valid, write_last, write_abort;
  logic [31:0] write_data;
  logic [2:0]  write_count;

  always_ff @(posedge dec_clk) begin
    length_good <= result_bytes >= 12'(MIN_BYTES) && result_bytes <= 12'(MAX_BYTES);
    frame_good  <= delay_last && final_crc == crc32_pkg::RESIDUE && length_good && !result_flagged;
    delay_data  <= word_data;
    delay_count <= word_count;
    write_data  <= delay_data;
    write_count <= delay_count;
  end

  always_ff @(posedge dec_clk)
    if (dec_rst) begin
      delay_valid <= 1'b0;
      delay_last  <= 1'b0;
      delay_abort <= 1'b0;
      write_valid <= 1'b0;
      write_last  <= 1'b0;
      write_abort <= 1'b0;
    end else begin
      delay_valid <= word_valid;
      delay_last  <= word_valid && word_last;
      delay_abort <= word_abort;
      write_valid <= delay_valid;
      write_last  <= delay_last;
      write_abort <= delay_abort;
    end

  // Tag look-ahead
  //
  // The merge must know before its preamble whether a frame carries the VLAN
  // TPID in bytes 12 and 13, so a frame's first word waits here until its
  // fourth word arrives and then goes into the FIFO with bit 35 set for a
  // tagged frame. The three stages close up towards the oldest, so the first
  // three words of a frame fill them and the fourth always finds the first
  // leaving. A frame that ends sooner flows out unflagged and is discarded
  // for its length anyway. On an abort the open frame's words are dropped
  // here, and the abort goes on only if one of them has already left.
  logic [2:0]       hold_valid, hold_first, hold_last, hold_good, hold_open;
  logic [2:0][31:0] hold_data;
  logic [2:0][2:0]  hold_count;
  logic [1:0]       write_index;
  logic             open_stored;

  logic             fourth, closed, leave, move_middle, move_young, tpid;
  logic [2:0]       next_valid, next_open;

  assign fourth      = write_valid && write_index == 2'd3;
  assign closed      = hold_last[2] || (hold_valid[1] && hold_last[1]) || (hold_valid[0] && hold_last[0]);
  assign leave       = hold_valid[2] && (!hold_first[2] || closed || fourth) && !(write_abort && hold_open[2]);
  assign move_middle = hold_valid[1] && (!hold_valid[2] || leave);
  assign move_young  = hold_valid[0] && (!hold_valid[1] || move_middle);
  assign tpid        = write_data[15:0] == 16'h0081;

  always_comb begin
    next_valid = {move_middle || (hold_valid[2] && !leave),
                  move_young || (hold_valid[1] && !move_middle),
                  write_valid || (hold_valid[0] && !move_young)};
    next_open  = {move_middle ? hold_open[1] : hold_open[2],
                  move_young ? hold_open[0] : hold_open[1],
                  write_valid ? !write_last : hold_open[0]};
    if (write_last) next_open = '0;
    if (write_abort) next_valid = next_valid & ~next_open;
  end

  always_ff @(posedge dec_clk) begin
    if (move_middle) begin
      hold_data[2]  <= hold_data[1];
      hold_count[2] <= hold_count[1];
      hold_first[2] <= hold_first[1];
      hold_last[2]  <= hold_last[1];
      hold_good[2]  <= hold_good[1];
    end
    if (move_young) begin
      hold_data[1]  <= hold_data[0];
      hold_count[1] <= hold_count[0];
      hold_first[1] <= hold_first[0];
      hold_last[1]  <= hold_last[0];
      hold_good[1]  <= hold_good[0];
    end
    if (write_valid) begin
      hold_data[0]  <= write_data;
      hold_count[0] <= write_count;
      hold_first[0] <= write_index == 2'd0;
      hold_last[0]  <= write_last;
      hold_good[0]  <= frame_good;
    end
  end

  always_ff @(posedge dec_clk)
    if (dec_rst) begin
      hold_valid  <= '0;
      hold_open   <= '0;
      write_index <= '0;
      open_stored <= 1'b0;
    end else begin
      hold_valid <= next_valid;
      hold_open  <= next_open;

      if (write_last || write_abort)              write_index <= '0;
      else if (write_valid && write_index != 2'd3) write_index <= write_index + 1'b1;

      if (write_last || write_abort)  open_stored <= 1'b0;
      else if (leave && hold_open[2]) open_stored <= 1'b1;
    end

  // Words into the FIFO, registered after the look-ahead
  logic        store_valid, store_last, store_abort, store_good, store_tagged;
  logic [31:0] store_data;
  logic [2:0]  store_count;

  always_ff @(posedge dec_clk) begin
    store_data   <= hold_data[2];
    store_count  <= hold_count[2];
    store_good   <= hold_good[2];
    store_tagged <= hold_first[2] && fourth && tpid;
  end

  always_ff @(posedge dec_clk)
    if (dec_rst) begin
      store_valid <= 1'b0;
      store_last  <= 1'b0;
      store_abort <= 1'b0;
    end else begin
      store_valid <= leave;
      store_last  <= leave && hold_last[2];
      store_abort <= write_abort && open_stored;
    end

  // FIFO write side
  logic        fifo_overflow, fifo_write_ready, fifo_commit, fifo_discard;
  logic [10:0] fifo_free;
  logic        writing, broken, blocked, lost;

  // A read-side reset clears the write pointers without setting the overflow
  // flag, so a frame that sees the write side leave ready is discarded here.
  // While the write side is idle the FIFO refuses the last word and takes the
  // commit as a discard, so readiness only enters the counts and stays off the
  // commit. The room check uses last cycle's count to keep the pointer
  // arithmetic off this path, and gives up the last free word.
  logic nearly_full;

  assign blocked      = broken || fifo_overflow || nearly_full;
  assign lost         = blocked || !fifo_write_ready;
  assign fifo_commit  = store_last && store_good && !blocked;
  assign fifo_discard = (store_last && !fifo_commit) || store_abort;

  always_ff @(posedge dec_clk)
    nearly_full <= fifo_free <= 11'd1;

  always_ff @(posedge dec_clk)
    if (dec_rst) begin
      writing     <= 1'b0;
      broken      <= 1'b0;
      up_frames   <= '0;
      up_bad      <= '0;
      up_overflow <= '0;
    end else begin
      if (store_last || store_abort) begin
        writing <= 1'b0;
        broken  <= 1'b0;
      end else begin
        if (store_valid) writing <= 1'b1;
        if ((writing || store_valid) && !fifo_write_ready) broken <= 1'b1;
      end

      if (store_last) begin
        if (!store_good) up_bad      <= up_bad + 1'b1;
        else if (lost)   up_overflow <= up_overflow + 1'b1;
        else             up_frames   <= up_frames + 1'b1;
      end
    end

  logic        fifo_read, fifo_available, fifo_read_ready;
  logic [35:0] fifo_word;

  async_packet_fifo #(.WIDTH(36), .ADDR_BITS(10)) u_fifo (
    .write_clk      (dec_clk),
    .write_rst      (dec_rst),
    .write_enable   (store_valid),
    .write_data     ({store_tagged, store_last, 2'(store_count - 3'd1), store_data}),
    .write_commit   (fifo_commit),
    .write_discard  (fifo_discard),
    .write_overflow (fifo_overflow),
    .write_ready    (fifo_write_ready),
    .write_free     (fifo_free),
    .read_clk       (sys_clk),
    .read_rst       (sys_rst),
    .read_enable    (fifo_read),
    .read_data      (fifo_word),
    .read_available (fifo_available),
    .read_ready     (fifo_read_ready)
  );

  // Reader
  //
  // One word shifts out a byte at a time while a spare word waits behind it.
  // A new word is fetched whenever fewer than two are held or on their way,
  // which keeps a frame free of bubbles because a word lasts four cycles.
  // Block RAM data only ever lands in the spare register, because its
  // clock-to-output delay leaves no time for logic behind it at sys_clk.
  // frame_tagged is bit 35 of the word in the shift register, so it belongs
  // to the frame whose first word raised frame_ready.
  logic        idle;
  logic        pending;
  logic [31:0] shift;
  logic [2:0]  shift_bytes;
  logic        shift_last;
  logic [35:0] spare;
  logic        spare_valid;
  logic        within_frame;

  logic        consume;
  logic [2:0]  bytes_left;
  logic [31:0] next_shift;
  logic [2:0]  next_bytes;
  logic        next_last, next_frame_tag;
  logic [35:0] next_spare;
  logic        next_spare_valid;

  // The fetch decision is one LUT of four flops. valid stands for a word in
  // the shift register, and fifo_available is already low while the FIFO's
  // read side is idle.
  assign idle      = !fifo_read_ready;
  assign consume   = read && valid;
  assign fifo_read = fifo_available && 2'(spare_valid) + 2'(pending) + 2'(valid) < 2'd2;

  always_comb begin
    bytes_left       = shift_bytes - 3'(consume);
    next_shift       = consume ? shift >> 8 : shift;
    next_bytes       = bytes_left;
    next_last        = shift_last;
    next_frame_tag   = frame_tagged;
    next_spare       = spare;
    next_spare_valid = spare_valid;

    if (bytes_left == 3'd0 && spare_valid) begin
      next_shift       = spare[31:0];
      next_bytes       = 3'(spare[33:32]) + 3'd1;
      next_last        = spare[34];
      next_frame_tag   = spare[35];
      next_spare_valid = 1'b0;
    end

    if (pending) begin
      next_spare       = fifo_word;
      next_spare_valid = 1'b1;
    end
  end

  always_ff @(posedge sys_clk)
    if (sys_rst || idle) begin
      pending     <= 1'b0;
      shift_bytes <= '0;
      spare_valid <= 1'b0;
      within_frame <= 1'b0;
      valid       <= 1'b0;
      last        <= 1'b0;
      frame_tagged <= 1'b0;
      frame_ready <= 1'b0;
      in_reset    <= 1'b1;
    end else begin
      pending     <= fifo_read;
      shift       <= next_shift;
      shift_bytes <= next_bytes;
      shift_last  <= next_last;
      frame_tagged <= next_frame_tag;
      spare       <= next_spare;
      spare_valid <= next_spare_valid;
      if (consume) within_frame <= !last;
      valid       <= next_bytes != 3'd0;
      last        <= next_last && next_bytes == 3'd1;
      frame_ready <= next_bytes != 3'd0 && !(consume ? !last : within_frame);
      in_reset    <= 1'b0;
    end

  always_ff @(posedge sys_clk)
    data <= next_shift[7:0];

endmodule
