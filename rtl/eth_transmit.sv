// Ethernet merge and gigabit MAC transmitter
//
// The merge grants one camera's upstream FIFO at a time, round-robin from the
// camera after the one served last, and reads its frame at one byte a cycle
// through a delay line that covers the preamble. A camera with its VLAN on
// gets its tag after the source address while the line grows by four bytes,
// and a frame that already carries a tag is read away with nothing sent. The
// FCS is computed again over the bytes leaving, and a camera reset or a
// missing byte in mid-frame ends the frame with one error byte.
module eth_transmit (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       up_frame_ready,
  input  logic [3:0]       up_valid,
  input  logic [3:0]       up_last,
  input  logic [3:0]       up_in_reset,
  input  logic [3:0]       up_tagged,
  input  logic [3:0][7:0]  up_data,
  output logic [3:0]       up_read,

  input  logic [3:0]       vlan_enable,
  input  logic [3:0][2:0]  vlan_pcp,
  input  logic [3:0][11:0] vlan_vid,

  output logic [7:0]       tx_data,
  output logic             tx_en,
  output logic             tx_er,

  output logic             learn_valid,
  output logic [47:0]      learn_address,
  output logic [1:0]       learn_camera,

  output logic [31:0]      tx_frames,
  output logic [15:0]      tx_aborts,
  output logic [3:0]       vlan_tag_drop
);

  localparam int          LEAD_BYTES = 8;    // 7 x 0x55 and the delimiter
  localparam int          TAG_BYTES  = 4;
  localparam int          LINE_BYTES = LEAD_BYTES + TAG_BYTES;
  localparam int          GAP_BYTES  = 12;
  localparam logic [7:0]  PREAMBLE   = 8'h55;
  localparam logic [7:0]  DELIMITER  = 8'hD5;
  localparam logic [15:0] TPID       = 16'h8100;

  // A grant is made two cycles before the gap is complete. The camera's first
  // byte cannot come earlier than the cycle after up_read rises, and the
  // preamble starts on the edge that takes it.
  localparam logic [3:0]  GRANT_GAP  = 4'(GAP_BYTES - 2);

  typedef enum logic [1:0] {OFF, LEAD, DATA, CHECK} phase_t;

  // Camera being read
  logic [1:0] grant, previous;
  logic       reading, started, dropping;
  logic [7:0] in_data;
  logic [3:0] offered;
  logic       take, take_last, void_frame, abort, drop_frame;

  assign in_data = up_data[grant];

  // The granted camera's valid, last and reset are picked by the one-hot
  // up_read, which is zero when nothing is read, rather than by the grant
  // index. That keeps the upstream FIFOs' flags, which arrive across the
  // device, two LUT levels from take instead of three.
  assign offered   = up_read & up_valid & ~up_in_reset;
  assign take      = |offered;
  assign take_last = |(offered & up_last);

  assign void_frame  = !started && |(up_read & up_in_reset);
  assign abort       = reading && started && !take;

  // VLAN_TAG sampled for every camera each cycle. The granted camera's sample
  // of the cycle before its first byte decides both the drop and the tag, so
  // a register write can never split them. up_tagged is settled by then,
  // because it comes with the word that raised frame_ready.
  logic [3:0]       tag_clash, tag_wanted;
  logic [3:0][15:0] tag_control_sample;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_clash  <= '0;
      tag_wanted <= '0;
    end else begin
      tag_clash  <= up_tagged & vlan_enable;
      tag_wanted <= vlan_enable;
    end

  always_ff @(posedge clk)
    for (int camera = 0; camera < 4; camera++)
      tag_control_sample[camera] <= {vlan_pcp[camera], 1'b0, vlan_vid[camera]};

  assign drop_frame = !started && |(offered & tag_clash);

  // Round-robin choice
  logic [3:0] eligible;
  logic       choice_found;
  logic [1:0] choice;

  assign eligible = up_frame_ready & ~up_in_reset;

  always_comb begin
    choice_found = 1'b0;
    choice       = previous;
    for (int step = 1; step <= 4; step++)
      if (!choice_found && eligible[2'(previous + step)]) begin
        choice_found = 1'b1;
        choice       = 2'(previous + step);
      end
  end

  // Output sequencing state
  phase_t      phase;
  logic [3:0]  gap_count;
  logic        idle;

  assign idle = !reading && phase == OFF;

  // Delay line, oldest byte at the top. Bytes leave from LEAD_BYTES - 1 and,
  // once a tag has gone out, from LINE_BYTES - 1.
  logic [LINE_BYTES-1:0][7:0] line_data;
  logic [LINE_BYTES-1:0]      line_last;

  always_ff @(posedge clk)
    line_data <= {line_data[LINE_BYTES-2:0], in_data};

  always_ff @(posedge clk or posedge rst)
    if (rst)
      line_last <= '0;
    else
      line_last <= {line_last[LINE_BYTES-2:0], take_last && !dropping};

  // Grant and read. A dropped frame is read to its end like any other, so the
  // FIFO moves on, but a reset or a missing byte ends it without a count.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grant    <= '0;
      previous <= 2'd3;
      reading  <= 1'b0;
      started  <= 1'b0;
      dropping <= 1'b0;
      up_read  <= '0;
    end else if (abort || void_frame || take_last) begin
      reading  <= 1'b0;
      started  <= 1'b0;
      dropping <= 1'b0;
      up_read  <= '0;
    end else if (take) begin
      started <= 1'b1;
      if (drop_frame) dropping <= 1'b1;
    end else if (idle && gap_count >= GRANT_GAP && choice_found) begin
      grant    <= choice;
      previous <= choice;
      reading  <= 1'b1;
      up_read  <= 4'b0001 << choice;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) vlan_tag_drop <= '0;
    else     vlan_tag_drop <= started ? 4'b0000 : offered & tag_clash;

  // Bytes of the frame in the DATA phase, counted up to the last tag byte
  logic [3:0]  data_count;
  logic        tag_on, tag_sent, tag_byte, frame_end;
  logic [15:0] tag_control;
  logic [7:0]  data_byte;

  assign tag_byte  = tag_on && !tag_sent && data_count[3:2] == 2'b11;
  assign frame_end = tag_sent ? line_last[LINE_BYTES-4] : line_last[LEAD_BYTES-4];

  always_comb
    if (tag_byte)
      case (data_count[1:0])
        2'd0:    data_byte = TPID[15:8];
        2'd1:    data_byte = TPID[7:0];
        2'd2:    data_byte = tag_control[15:8];
        default: data_byte = tag_control[7:0];
      endcase
    else if (tag_sent)
      data_byte = line_data[LINE_BYTES-1];
    else
      data_byte = line_data[LEAD_BYTES-1];

  // Transmit byte
  //
  // take comes from the upstream FIFOs across the device, so it is kept out
  // of the sender's next-state logic. Both next states, for a byte taken and
  // for none, are formed from local flops, and take only picks one of them in
  // the last LUT before the flops. With a byte taken there is no abort, and
  // the frame opens unless the granted camera's tag clash drops it.
  typedef struct packed {
    phase_t      phase;
    logic [2:0]  lead_count;
    logic [1:0]  check_count;
    logic [31:0] crc;
    logic [3:0]  data_count;
    logic        tag_on;
    logic        tag_sent;
    logic [15:0] tag_control;
    logic [7:0]  tx_data;
    logic        tx_en;
    logic        tx_er;
    logic [31:0] tx_frames;
    logic [15:0] tx_aborts;
  } sender_t;

  localparam sender_t SENDER_RESET = '{phase: OFF, crc: '1, default: '0};

  function automatic sender_t sender_step(sender_t now, logic cut, logic open_frame, logic wanted,
                                          logic [15:0] control, logic [7:0] next_byte, logic last_in_line,
                                          logic tag_now);
    sender_t next = now;

    if (cut) begin
      next.phase     = OFF;
      next.tx_data   = '0;
      next.tx_en     = 1'b1;
      next.tx_er     = 1'b1;
      next.tx_aborts = now.tx_aborts + 1'b1;
    end else begin
      case (now.phase)
        OFF: begin
          next.tx_er      = 1'b0;
          next.crc        = '1;
          next.data_count = '0;
          next.tag_sent   = 1'b0;
          if (open_frame) begin
            next.phase       = LEAD;
            next.lead_count  = 3'd1;
            next.tag_on      = wanted;
            next.tag_control = control;
            next.tx_data     = PREAMBLE;
            next.tx_en       = 1'b1;
          end else begin
            next.tx_data = '0;
            next.tx_en   = 1'b0;
          end
        end

        LEAD: begin
          next.lead_count = now.lead_count + 1'b1;
          next.tx_data    = now.lead_count == 3'(LEAD_BYTES - 1) ? DELIMITER : PREAMBLE;
          if (now.lead_count == 3'(LEAD_BYTES - 1)) next.phase = DATA;
        end

        // The byte leaving the line is the first of the old FCS when the
        // frame's last byte is three places behind it.
        DATA:
          if (last_in_line) begin
            next.phase       = CHECK;
            next.check_count = 2'd1;
            next.tx_data     = ~now.crc[7:0];
            next.crc         = now.crc >> 8;
          end else begin
            next.tx_data = next_byte;
            next.crc     = crc32_pkg::crc32_byte(now.crc, next_byte);
            if (now.data_count != 4'd15) next.data_count = now.data_count + 1'b1;
            if (tag_now && now.data_count == 4'd15) next.tag_sent = 1'b1;
          end

        CHECK: begin
          next.check_count = now.check_count + 1'b1;
          next.tx_data     = ~now.crc[7:0];
          next.crc         = now.crc >> 8;
          if (now.check_count == 2'd3) begin
            next.phase     = OFF;
            next.tx_frames = now.tx_frames + 1'b1;
          end
        end

        default: ;
      endcase
    end

    return next;
  endfunction

  sender_t sender;
  (* keep *) sender_t sender_taken;
  (* keep *) sender_t sender_idle;
  (* keep *) logic    take_kept;

  assign take_kept = take;

  assign sender_taken = sender_step(sender, 1'b0, !started && !tag_clash[grant], tag_wanted[grant],
                                    tag_control_sample[grant], data_byte, frame_end, tag_byte);
  assign sender_idle  = sender_step(sender, reading && started && !dropping, 1'b0, tag_wanted[grant],
                                    tag_control_sample[grant], data_byte, frame_end, tag_byte);

  always_ff @(posedge clk or posedge rst)
    if (rst) sender <= SENDER_RESET;
    else     sender <= take_kept ? sender_taken : sender_idle;

  assign phase       = sender.phase;
  assign data_count  = sender.data_count;
  assign tag_on      = sender.tag_on;
  assign tag_sent    = sender.tag_sent;
  assign tag_control = sender.tag_control;
  assign tx_data     = sender.tx_data;
  assign tx_en       = sender.tx_en;
  assign tx_er       = sender.tx_er;
  assign tx_frames   = sender.tx_frames;
  assign tx_aborts   = sender.tx_aborts;

  // Inter-frame gap, counted in idle bytes on the wire
  //
  // The count starts from zero after a reset, because a reset can cut a frame
  // and its own cycles may be fewer than the gap.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      gap_count <= '0;
    else if (tx_en)
      gap_count <= '0;
    else if (gap_count != 4'(GAP_BYTES))
      gap_count <= gap_count + 1'b1;

  // Source address learning, bytes 6 to 11. It works a cycle behind the
  // read, on the delay line's first byte, because take comes from the
  // upstream readers across the device and would otherwise enable 48 flops.
  // A dropped frame is never sent, so it teaches nothing.
  logic [3:0] byte_index;
  logic       take_held, started_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      take_held     <= 1'b0;
      started_held  <= 1'b0;
      byte_index    <= '0;
      learn_valid   <= 1'b0;
      learn_address <= '0;
      learn_camera  <= '0;
    end else begin
      take_held    <= take;
      started_held <= started;
      learn_valid  <= 1'b0;
      if (!started_held)
        byte_index <= '0;
      if (take_held) begin
        if (byte_index != 4'd12) byte_index <= byte_index + 1'b1;
        if (byte_index >= 4'd6 && byte_index <= 4'd11) learn_address <= {learn_address[39:0], line_data[0]};
        if (byte_index == 4'd11) begin
          learn_valid  <= !learn_address[32] && !dropping;
          learn_camera <= grant;
        end
      end
    end

endmodule
