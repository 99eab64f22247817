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
  logic       take, take_last, begin_frame, void_frame, abort, drop_frame;

  assign in_data = up_data[grant];

  // The granted camera's valid, last and reset are picked by the one-hot
  // up_read, which is zero when nothing is read, rather than by the grant
  // index. That keeps the upstream FIFOs' flags, which arrive across the
  // device, two LUT levels from take instead of three.
  assign offered   = up_read & up_valid & ~up_in_reset;
  assign take      = |offered;
  assign take_last = |(offered & up_last);

  assign begin_frame = take && !started;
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
  logic [2:0]  lead_count;
  logic [1:0]  check_count;
  logic [31:0] crc;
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
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase       <= OFF;
      lead_count  <= '0;
      check_count <= '0;
      crc         <= '1;
      data_count  <= '0;
      tag_on      <= 1'b0;
      tag_sent    <= 1'b0;
      tag_control <= '0;
      tx_data     <= '0;
      tx_en       <= 1'b0;
      tx_er       <= 1'b0;
      tx_frames   <= '0;
      tx_aborts   <= '0;
    end else if (abort && !dropping) begin
      phase     <= OFF;
      tx_data   <= '0;
      tx_en     <= 1'b1;
      tx_er     <= 1'b1;
      tx_aborts <= tx_aborts + 1'b1;
    end else begin
      case (phase)
        OFF: begin
          tx_er      <= 1'b0;
          crc        <= '1;
          data_count <= '0;
          tag_sent   <= 1'b0;
          if (begin_frame && !drop_frame) begin
            phase       <= LEAD;
            lead_count  <= 3'd1;
            tag_on      <= tag_wanted[grant];
            tag_control <= tag_control_sample[grant];
            tx_data     <= PREAMBLE;
            tx_en       <= 1'b1;
          end else begin
            tx_data <= '0;
            tx_en   <= 1'b0;
          end
        end

        LEAD: begin
          lead_count <= lead_count + 1'b1;
          tx_data    <= lead_count == 3'(LEAD_BYTES - 1) ? DELIMITER : PREAMBLE;
          if (lead_count == 3'(LEAD_BYTES - 1)) phase <= DATA;
        end

        // The byte leaving the line is the first of the old FCS when the
        // frame's last byte is three places behind it.
        DATA:
          if (frame_end) begin
            phase       <= CHECK;
            check_count <= 2'd1;
            tx_data     <= ~crc[7:0];
            crc         <= crc >> 8;
          end else begin
            tx_data <= data_byte;
            crc     <= crc32_pkg::crc32_byte(crc, data_byte);
            if (data_count != 4'd15) data_count <= data_count + 1'b1;
            if (tag_byte && data_count == 4'd15) tag_sent <= 1'b1;
          end

        CHECK: begin
          check_count <= check_count + 1'b1;
          tx_data     <= ~crc[7:0];
          crc         <= crc >> 8;
          if (check_count == 2'd3) begin
            phase     <= OFF;
            tx_frames <= tx_frames + 1'b1;
          end
        end
      endcase
    end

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
