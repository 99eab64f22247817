// RGMII receive MAC
//
// The two IDDRX1F samples of each rgmii_rx_clk cycle make one byte. We hunt
// for the preamble and the start delimiter, then write the frame from its
// destination address to its FCS into the receive FIFO, holding each byte for
// one cycle so that the fall of RX_DV can mark the one before it as the last.
// At the end the frame is committed when its FCS, length and receive status
// are good and it fitted, and discarded otherwise, so sys_clk only ever sees
// whole good frames.
module eth_receive (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,
  output logic [31:0] rx_frames,
  output logic [15:0] rx_fcs_errors,
  output logic [15:0] rx_length_errors,
  output logic [15:0] rx_overflows,
  output logic [15:0] rx_started,

  input  logic        sys_clk,
  input  logic        sys_rst,
  output logic        frame_ready,
  input  logic        read,
  output logic        valid,
  output logic [7:0]  data,
  output logic        last,
  output logic        in_reset
);

  localparam int          MIN_LENGTH        = 64;
  localparam int          MAX_LENGTH        = 1518;
  localparam int          MAX_TAGGED_LENGTH = 1522;
  localparam logic [7:0]  PREAMBLE   = 8'h55;
  localparam logic [7:0]  SFD        = 8'hD5;

  // Input register
  //
  // RX_DV resets high, so that a frame already under way when the reset ends
  // is not taken for a new one.
  logic [7:0] rx_byte;
  logic       rx_dv, rx_er, rx_dv_previous;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      rx_byte        <= '0;
      rx_dv          <= 1'b1;
      rx_er          <= 1'b0;
      rx_dv_previous <= 1'b1;
    end else begin
      rx_byte        <= {rxd_fall, rxd_rise};
      rx_dv          <= rx_ctl_rise;
      rx_er          <= rx_ctl_rise ^ rx_ctl_fall;
      rx_dv_previous <= rx_dv;
    end

  // Frame state
  typedef enum logic [1:0] {IDLE, HUNT, FRAME, IGNORE} state_t;

  state_t      state;
  logic        start, frame_end;
  logic [7:0]  pending;
  logic        pending_valid;
  logic [31:0] crc;
  logic [10:0] length;
  logic        length_within, receive_error, frame_tagged;

  assign start     = rx_dv && !rx_dv_previous && rx_byte[3:0] == PREAMBLE[3:0];
  assign frame_end = state == FRAME && !rx_dv;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      state         <= IDLE;
      pending       <= '0;
      pending_valid <= 1'b0;
      crc           <= '1;
      length        <= '0;
      length_within <= 1'b1;
      receive_error <= 1'b0;
      frame_tagged  <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            pending_valid <= 1'b0;
            crc           <= '1;
            length        <= '0;
            length_within <= 1'b1;
            receive_error <= rx_er;
            frame_tagged  <= 1'b0;
            if (rx_er)                    state <= IGNORE;
            else if (rx_byte == SFD)      state <= FRAME;
            else if (rx_byte == PREAMBLE) state <= HUNT;
            else                          state <= IGNORE;
          end

        HUNT:
          if (!rx_dv)                   state <= IDLE;
          else if (rx_er)               state <= IGNORE;
          else if (rx_byte == SFD)      state <= FRAME;
          else if (rx_byte != PREAMBLE) state <= IGNORE;

        FRAME:
          if (rx_dv) begin
            pending       <= rx_byte;
            pending_valid <= 1'b1;
            crc           <= crc32_pkg::crc32_byte(crc, rx_byte);
            if (length != '1) length <= length + 1'b1;
            length_within <= length < 11'(MAX_TAGGED_LENGTH);
            if (rx_er) receive_error <= 1'b1;
            if (length == 11'd13) frame_tagged <= pending == 8'h81 && rx_byte == 8'h00;
          end else begin
            state <= IDLE;
          end

        IGNORE:
          if (!rx_dv) state <= IDLE;
      endcase
    end

  // Receive FIFO write
  //
  // Writing stops once a frame is longer than any tagged frame, because it
  // will be discarded and should not be counted as an overflow as well. The commit or discard comes
  // one cycle after the last byte, when write_overflow already covers that
  // byte, so no full flag of the FIFO is on the path to the decision.
  //
  // write_overflow also covers a reset of the sys side, because the FIFO
  // voids a packet whose words that reset cleared. write_ready is not used, so
  // a frame whose preamble starts while the FIFO leaves its own reset is kept.
  logic        write_enable, write_overflow, closing, overflow;
  logic        frame_good, fcs_good, length_good;
  logic [8:0]  read_word;
  logic        fetch, read_available, read_ready;

  // length_within is length <= MAX_TAGGED_LENGTH kept in a flop, so no
  // compare sits in front of the FIFO's write accept
  assign write_enable = state == FRAME && pending_valid && length_within;
  assign overflow     = write_overflow;

  // The FCS and length verdicts are taken from flops. The CRC, length and tag
  // stop moving in the cycle of frame_end, so at closing the flops hold the
  // frame's final values, and the length compare with its two bounds stays
  // off the commit and the counters.
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      fcs_good    <= 1'b0;
      length_good <= 1'b0;
    end else begin
      fcs_good    <= crc == crc32_pkg::RESIDUE && !receive_error;
      length_good <= length >= 11'(MIN_LENGTH) &&
                     length <= (frame_tagged ? 11'(MAX_TAGGED_LENGTH) : 11'(MAX_LENGTH));
    end

  assign frame_good   = fcs_good && length_good && !overflow;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst)
      closing <= 1'b0;
    else
      closing <= frame_end;

  /* verilator lint_off PINCONNECTEMPTY */
  async_packet_fifo #(.WIDTH (9), .ADDR_BITS (12)) u_fifo (
    .write_clk      (rx_clk),
    .write_rst      (rx_rst),
    .write_enable   (write_enable),
    .write_data     ({frame_end, pending}),
    .write_commit   (closing && frame_good),
    .write_discard  (closing && !frame_good),
    .write_overflow (write_overflow),
    .write_ready    (),
    .write_free     (),
    .read_clk       (sys_clk),
    .read_rst       (sys_rst),
    .read_enable    (fetch),
    .read_data      (read_word),
    .read_available (read_available),
    .read_ready     (read_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Counters
  //
  // A dropped frame is counted once, by the first reason that applies: a
  // receive error or bad FCS, then the length, then the FIFO.
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      rx_frames        <= '0;
      rx_fcs_errors    <= '0;
      rx_length_errors <= '0;
      rx_overflows     <= '0;
      rx_started       <= '0;
    end else begin
      if (start) rx_started <= rx_started + 1'b1;

      if (state == IDLE && start && rx_er)
        rx_fcs_errors <= rx_fcs_errors + 1'b1;
      else if (state == HUNT && rx_dv && rx_er)
        rx_fcs_errors <= rx_fcs_errors + 1'b1;
      else if (closing) begin
        if (!fcs_good)           rx_fcs_errors    <= rx_fcs_errors + 1'b1;
        else if (!length_good)   rx_length_errors <= rx_length_errors + 1'b1;
        else if (overflow)       rx_overflows     <= rx_overflows + 1'b1;
        else                     rx_frames        <= rx_frames + 1'b1;
      end
    end

  // Read side
  //
  // The block RAM output is slow and passes a bank multiplexer, so it only
  // ever feeds a register. We fetch ahead into a four-word buffer whenever a
  // committed word waits, which is safe because every committed word belongs
  // to a whole good frame, and the reader is served from the buffer. A read
  // in the cycle that shows the last byte is ignored, so a reader that drops
  // read only when it sees last never takes a byte of the next frame.
  logic       fetched, landed, pop, in_frame;
  logic [8:0] landed_word, shown_word;
  logic [8:0] held_word [4];
  logic [1:0] push_index, pop_index;
  logic [2:0] held, owned;

  assign in_reset    = !read_ready;
  assign owned       = held + 3'(fetched) + 3'(landed);
  assign pop         = read && !last && held != '0;
  assign fetch       = read_available && (owned != 3'd4 || pop);
  assign frame_ready = held != '0 && !in_frame;
  assign data        = shown_word[7:0];
  assign last        = valid && shown_word[8];

  always_ff @(posedge sys_clk)
    if (landed) held_word[push_index] <= landed_word;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      fetched     <= 1'b0;
      landed      <= 1'b0;
      landed_word <= '0;
      push_index  <= '0;
      pop_index   <= '0;
      held        <= '0;
      shown_word  <= '0;
      valid       <= 1'b0;
      in_frame    <= 1'b0;
    end else if (in_reset) begin
      fetched    <= 1'b0;
      landed     <= 1'b0;
      push_index <= '0;
      pop_index  <= '0;
      held       <= '0;
      valid      <= 1'b0;
      in_frame   <= 1'b0;
    end else begin
      fetched     <= fetch;
      landed      <= fetched;
      landed_word <= read_word;

      if (landed) push_index <= push_index + 1'b1;
      if (pop)    pop_index  <= pop_index + 1'b1;
      held <= held + 3'(landed) - 3'(pop);

      valid <= pop;
      if (pop) shown_word <= held_word[pop_index];

      if (last)     in_frame <= 1'b0;
      else if (pop) in_frame <= 1'b1;
    end

endmodule
