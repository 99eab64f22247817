// Upstream control messages of one camera
//
// Each control container becomes a header word and its payload words in a
// packet FIFO, committed at the last word unless a byte was flagged or a word
// found no room. On sys_clk the message at the head is copied into a 16-word
// mailbox, where it stays until the host releases it.
module control_upstream (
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
  input  logic [7:0]  payload_tag,
  input  logic [15:0] payload_length,

  output logic [15:0] up_messages,
  output logic [15:0] up_dropped,

  input  logic        sys_clk,
  input  logic        sys_rst,
  output logic        message_valid,
  output logic [7:0]  message_kind,
  output logic [6:0]  message_length,
  input  logic [3:0]  read_index,
  output logic [31:0] read_word,
  input  logic        release_message
);

  // Control bytes of the payload stream
  logic       open;
  logic       take, take_end, drop;
  logic [3:0] lane_valid;

  assign take       = payload_valid && payload_control && (open || payload_start);
  assign take_end   = take && payload_end;
  assign drop       = payload_abort && open;
  assign lane_valid = 4'b1111 >> (3'd4 - payload_count);

  // Packer. The length is a multiple of four, so the last beat always
  // completes a word.
  logic [2:0][7:0] held;
  logic [1:0]      held_count;
  logic [6:0][7:0] window;
  logic [3:0]      total;
  logic            packed_valid;

  assign total        = 4'(held_count) + 4'(payload_count);
  assign packed_valid = take && total >= 4'd4;

  always_comb
    for (int index = 0; index < 7; index++)
      if (index < int'(held_count))
        window[index] = held[index];
      else if (index - int'(held_count) < 4)
        window[index] = payload_data[8*(index - int'(held_count)) +: 8];
      else
        window[index] = 8'h00;

  always_ff @(posedge dec_clk)
    if (dec_rst) begin
      open       <= 1'b0;
      held_count <= '0;
    end else if (drop) begin
      open       <= 1'b0;
      held_count <= '0;
    end else if (take) begin
      open <= !payload_end;
      if (total >= 4'd4) begin
        held       <= window[6:4];
        held_count <= take_end ? 2'd0 : 2'(total - 4'd4);
      end else begin
        held       <= window[2:0];
        held_count <= 2'(total);
      end
    end

  // Write order
  //
  // The header word goes in at the start, in the same cycle as a payload word
  // when the first beat brings four bytes, and the later of two words waits a
  // cycle in the skid register. Every word stands for four stream bytes and
  // the stream brings at most four a cycle, so the skid is always free again
  // before a third word could meet the two.
  logic        flagged, flagged_total;
  logic        header_write;
  logic [32:0] header_word, packed_word;
  logic        skid_valid, skid_header, skid_flagged;
  logic [32:0] skid_word;
  logic        next_skid_valid, next_skid_header;
  logic [32:0] next_skid_word;
  logic        word_write, word_header, word_flagged;
  logic [32:0] word_data;

  assign flagged_total = flagged || (take && |(payload_flag & lane_valid));
  assign header_write  = take && payload_start;
  assign header_word   = {1'b0, payload_length, 8'h00, payload_tag};
  assign packed_word   = {take_end, window[3:0]};

  always_comb begin
    word_write       = 1'b1;
    word_data        = skid_word;
    word_header      = skid_header;
    word_flagged     = skid_flagged;
    next_skid_valid  = 1'b0;
    next_skid_word   = packed_word;
    next_skid_header = 1'b0;

    if (skid_valid) begin
      next_skid_valid  = header_write || packed_valid;
      next_skid_header = header_write;
      if (header_write) next_skid_word = header_word;
    end else if (header_write) begin
      word_data       = header_word;
      word_header     = 1'b1;
      next_skid_valid = packed_valid;
    end else if (packed_valid) begin
      word_data    = packed_word;
      word_header  = 1'b0;
      word_flagged = flagged_total;
    end else begin
      word_write = 1'b0;
    end
  end

  always_ff @(posedge dec_clk)
    if (dec_rst || drop) begin
      flagged    <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take) flagged <= !take_end && flagged_total;
      skid_valid   <= next_skid_valid;
      skid_word    <= next_skid_word;
      skid_header  <= next_skid_header;
      skid_flagged <= flagged_total;
    end

  // Write request
  //
  // Every input of the FIFO's write side comes from this register, so the
  // payload stream and the packer stay off the FIFO's accept and pointer
  // logic. Words, commits and discards all reach the FIFO one cycle after
  // they are formed, in the same order.
  logic        request_valid, request_header, request_last, request_clean, request_drop;
  logic [32:0] request_word;

  always_ff @(posedge dec_clk)
    if (dec_rst) begin
      request_valid <= 1'b0;
      request_last  <= 1'b0;
      request_clean <= 1'b0;
      request_drop  <= 1'b0;
    end else begin
      request_valid <= word_write;
      request_last  <= word_write && word_data[32];
      request_clean <= word_write && word_data[32] && !word_flagged;
      request_drop  <= drop;
    end

  always_ff @(posedge dec_clk) begin
    request_word   <= word_data;
    request_header <= word_header;
  end

  // Commit and discard
  //
  // A read-side reset clears the write pointers without setting the overflow
  // flag, so a message that sees the write side leave ready is dropped here.
  // While the write side is idle the FIFO refuses the last word and takes the
  // commit as a discard, so readiness only enters the counts and stays off the
  // commit. The room check uses last cycle's count to keep the pointer
  // arithmetic off this path, and gives up the last free word.
  logic        fifo_overflow, fifo_write_ready, fifo_commit, fifo_discard;
  logic [9:0]  fifo_free;
  logic        writing, broken, blocked, lost, nearly_full;

  assign blocked      = broken || fifo_overflow || nearly_full;
  assign lost         = blocked || !fifo_write_ready;
  assign fifo_commit  = request_clean && !blocked;
  assign fifo_discard = (request_last && !fifo_commit) || request_drop;

  always_ff @(posedge dec_clk)
    nearly_full <= fifo_free <= 10'd1;

  always_ff @(posedge dec_clk)
    if (dec_rst) begin
      writing     <= 1'b0;
      broken      <= 1'b0;
      up_messages <= '0;
      up_dropped  <= '0;
    end else begin
      if (request_last || request_drop) begin
        writing <= 1'b0;
        broken  <= 1'b0;
      end else begin
        if (request_valid && request_header) writing <= 1'b1;
        if ((writing || request_valid) && !fifo_write_ready) broken <= 1'b1;
      end

      if (request_clean && !lost) up_messages <= up_messages + 1'b1;
      else if (request_last)      up_dropped  <= up_dropped + 1'b1;
    end

  logic        fifo_read, fifo_available, fifo_read_ready;
  logic [32:0] fifo_word;

  async_packet_fifo #(.WIDTH(33), .ADDR_BITS(9)) u_fifo (
    .write_clk      (dec_clk),
    .write_rst      (dec_rst),
    .write_enable   (request_valid),
    .write_data     (request_word),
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

  // Mailbox load
  //
  // The header is fetched and waited for, then exactly length / 4 payload
  // words, so nothing of the next message is taken. The mailbox is full when
  // the word marked last lands. A FIFO reset part way through empties the
  // mailbox, while a message already loaded stays until it is released.
  //
  // The block RAM's clock-to-output delay (4.26 ns) leaves about 1.7 ns of
  // a 167 MHz cycle for the route, so every word is caught in a register that
  // feeds only the landing register. Its flops can then sit beside the RAM
  // instead of beside the mailbox logic.
  typedef enum logic [1:0] {EMPTY, HEADER, LOAD, FULL} state_t;

  state_t      state;
  logic        arriving, caught, landed;
  logic [32:0] caught_word, landed_word;
  logic [4:0]  fetch_left;
  logic        fetch_more;
  logic [3:0]  load_index;
  logic [31:0] message_words [16];

  // fifo_available is already low while the FIFO's read side is idle
  assign fifo_read = fifo_available && (state == EMPTY || fetch_more);

  always_ff @(posedge sys_clk) begin
    caught_word <= fifo_word;
    landed_word <= caught_word;
    if (state == LOAD && landed) message_words[load_index] <= landed_word[31:0];
    read_word <= message_words[read_index];
  end

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      state          <= EMPTY;
      arriving       <= 1'b0;
      caught         <= 1'b0;
      landed         <= 1'b0;
      fetch_more     <= 1'b0;
      message_valid  <= 1'b0;
      message_kind   <= '0;
      message_length <= '0;
    end else begin
      arriving <= fifo_read;
      caught   <= arriving;
      landed   <= caught;

      case (state)
        EMPTY:
          if (fifo_read) state <= HEADER;

        HEADER:
          if (landed) begin
            message_kind   <= landed_word[7:0];
            message_length <= landed_word[22:16];
            fetch_left     <= landed_word[22:18];
            fetch_more     <= 1'b1;
            load_index     <= '0;
            state          <= LOAD;
          end

        LOAD: begin
          if (fifo_read) begin
            fetch_left <= fetch_left - 1'b1;
            fetch_more <= fetch_left != 5'd1;
          end
          if (landed) begin
            load_index <= load_index + 1'b1;
            if (landed_word[32]) begin
              state         <= FULL;
              message_valid <= 1'b1;
            end
          end
        end

        default:
          if (release_message) begin
            state         <= EMPTY;
            message_valid <= 1'b0;
          end
      endcase

      if (!fifo_read_ready && state != FULL) begin
        state      <= EMPTY;
        fetch_more <= 1'b0;
      end
    end

endmodule
