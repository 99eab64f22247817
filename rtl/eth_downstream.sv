// Downstream Ethernet distribution
//
// Every received frame is written into all four cameras' downstream FIFOs at
// once and, at its end, committed in those of the cameras that its VID and
// destination address select. On the way it passes a 16-byte queue, where a
// VLAN tag is taken out, a frame left short is padded with zeros to 60 bytes
// and the FCS is replaced by one over the bytes the cameras get, so all
// copies are one byte stream. A selected FIFO that had to refuse a byte drops
// its copy and counts it.
// A camera's FIFO reset is a sys_clk flop output, so the framer may also
// sample it to end a packet
/* verilator lint_off SYNCASYNCNET */
module eth_downstream (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       camera_rst,

  input  logic             frame_ready,
  input  logic             valid,
  input  logic             last,
  input  logic             in_reset,
  input  logic [7:0]       data,
  output logic             read,

  output logic             lookup_valid,
  output logic [47:0]      lookup_address,
  input  logic             result_valid,
  input  logic [3:0]       result_cameras,
  input  logic             result_flood,

  input  logic [3:0]       vlan_enable,
  input  logic [3:0][11:0] vlan_vid,

  output logic [3:0]       down_frame_ready,
  input  logic [3:0]       down_read,
  output logic [3:0][7:0]  down_data,
  output logic [3:0]       down_last,
  output logic [3:0]       down_in_reset,

  output logic [3:0][31:0] down_frames,
  output logic [3:0][15:0] down_drops,
  output logic [15:0]      floods,
  output logic             vlan_vid_drop
);

  localparam int          MIN_DATA   = 60;
  localparam int          TAG_AT     = 12;
  localparam int          QUEUE_BITS = 4;
  localparam logic [15:0] TPID       = 16'h8100;

  // Frame read
  //
  // A byte that shows in the cycle in_reset rises belongs to a void frame, so
  // it is not passed on, and the copies written so far are discarded.
  logic       stage_valid, stage_last, stage_abort;
  logic [7:0] stage_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read        <= 1'b0;
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
      stage_abort <= 1'b0;
      stage_data  <= '0;
    end else begin
      if (in_reset || (valid && last)) read <= 1'b0;
      else if (frame_ready)            read <= 1'b1;

      stage_valid <= valid && !in_reset;
      stage_last  <= last;
      stage_abort <= read && in_reset;
      stage_data  <= data;
    end

  // Queue input
  //
  // Each byte is queued with its frame's last-byte mark, and the tag bytes
  // are noted as they arrive. The sending side uses them at byte 12 of the
  // same frame, at most 8 cycles later and long before the next frame's tag
  // arrives. An abort while the sending side still finishes the frame before
  // only takes the aborted bytes back out of the queue.
  logic [7:0]            queue_data [1 << QUEUE_BITS];
  logic                  queue_last [1 << QUEUE_BITS];
  logic [QUEUE_BITS-1:0] write_pointer, frame_start;
  logic [4:0]            input_count;
  logic                  input_done, tpid_first, input_tagged;
  logic [11:0]           input_vid;
  logic                  closing;

  always_ff @(posedge clk)
    if (stage_valid) begin
      queue_data[write_pointer] <= stage_data;
      queue_last[write_pointer] <= stage_last;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      frame_start   <= '0;
      input_count   <= '0;
      input_done    <= 1'b0;
      tpid_first    <= 1'b0;
      input_tagged  <= 1'b0;
      input_vid     <= '0;
    end else begin
      if (closing) input_done <= 1'b0;

      if (stage_valid) begin
        write_pointer <= write_pointer + 1'b1;
        if (input_count == '0) frame_start <= write_pointer;

        if (stage_last)               input_count <= '0;
        else if (input_count != 5'd16) input_count <= input_count + 1'b1;

        case (input_count)
          5'(TAG_AT):     tpid_first      <= stage_data == TPID[15:8];
          5'(TAG_AT + 1): input_tagged    <= tpid_first && stage_data == TPID[7:0];
          5'(TAG_AT + 2): input_vid[11:8] <= stage_data[3:0];
          5'(TAG_AT + 3): input_vid[7:0]  <= stage_data;
          default: ;
        endcase

        if (stage_last) input_done <= 1'b1;
      end

      if (stage_abort) begin
        input_count <= '0;
        if (input_done && input_count != '0) write_pointer <= frame_start;
      end
    end

  // Sending side
  //
  // A byte is sent once the three bytes after it are queued, and it is the
  // first of the old FCS when the third of them is the frame's last. In place
  // of byte 12 of a tagged frame byte 16 is sent, so the tag costs no cycle
  // and a copy never takes longer than the read. At the old FCS the frame is
  // padded to MIN_DATA bytes if needed, the new FCS follows, and the old one
  // is skipped. The next frame waits for the commit.
  typedef enum logic [1:0] {SEND, CHECK, SETTLE} phase_t;

  phase_t                phase;
  logic [3:0]            position;
  logic                  first_byte, tag_position;
  logic [5:0]            written;
  logic [1:0]            check_count;
  logic [31:0]           crc;
  logic [QUEUE_BITS-1:0] occupancy, read_pointer, fcs_pointer, skip_pointer, send_pointer;
  logic                  at_tag, ready, at_end, send_data, send_pad, start_check, abort_send;
  logic [7:0]            send_byte;

  logic [3:0]            vlan_on_sample;
  logic [3:0][11:0]      vlan_vid_sample;
  logic [3:0]            vid_match, selectable;
  logic                  selectable_known;

  // The sums of the read pointer are kept in registers of their own, which
  // keeps adders off the path through the LUT RAM reads.
  assign occupancy    = write_pointer - read_pointer;
  assign send_pointer = at_tag ? skip_pointer : read_pointer;
  assign at_tag       = tag_position && input_tagged;
  assign ready        = phase == SEND && (at_tag ? occupancy > 4'd7 : occupancy > 4'd3);
  assign at_end       = ready && !at_tag && queue_last[fcs_pointer];
  assign send_data    = ready && !at_end;
  assign send_pad     = at_end && written != 6'(MIN_DATA);
  assign start_check  = at_end && written == 6'(MIN_DATA);
  assign abort_send   = stage_abort && !input_done;
  assign send_byte    = send_data ? queue_data[send_pointer] : 8'h00;

  // VLAN_TAG of every camera, taken at the frame's first byte
  always_ff @(posedge clk)
    if (send_data && first_byte) begin
      vlan_on_sample  <= vlan_enable;
      vlan_vid_sample <= vlan_vid;
    end

  always_comb
    for (int camera = 0; camera < 4; camera++)
      vid_match[camera] = vlan_on_sample[camera] && vlan_vid_sample[camera] == input_vid;

  // Write stage to the FIFOs
  //
  // The new FCS takes each byte from the write stage, a cycle after it left
  // the queue, so neither the queue's LUT RAM read nor the end-of-frame
  // decision reaches the CRC logic. The first FCS byte therefore folds in the
  // byte still in the write stage, and the register shifts only in CHECK.
  logic        out_valid, out_last, out_first, out_abort, out_fcs;
  logic [7:0]  out_data;
  logic [31:0] crc_now;

  assign crc_now = out_valid && !out_fcs ? crc32_pkg::crc32_byte(crc, out_data) : crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase            <= SEND;
      position         <= '0;
      first_byte       <= 1'b1;
      tag_position     <= 1'b0;
      written          <= '0;
      check_count      <= '0;
      crc              <= '1;
      read_pointer     <= '0;
      fcs_pointer      <= QUEUE_BITS'(3);
      skip_pointer     <= QUEUE_BITS'(4);
      selectable       <= '0;
      selectable_known <= 1'b0;
      out_valid        <= 1'b0;
      out_last         <= 1'b0;
      out_first        <= 1'b0;
      out_abort        <= 1'b0;
      out_fcs          <= 1'b0;
      out_data         <= '0;
    end else if (abort_send) begin
      phase            <= SEND;
      position         <= '0;
      first_byte       <= 1'b1;
      tag_position     <= 1'b0;
      written          <= '0;
      crc              <= '1;
      read_pointer     <= write_pointer;
      fcs_pointer      <= write_pointer + QUEUE_BITS'(3);
      skip_pointer     <= write_pointer + QUEUE_BITS'(4);
      selectable_known <= 1'b0;
      out_valid        <= 1'b0;
      out_last         <= 1'b0;
      out_first        <= 1'b0;
      out_abort        <= 1'b1;
    end else begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_first <= 1'b0;
      out_abort <= 1'b0;
      out_fcs   <= 1'b0;

      case (phase)
        SEND: begin
          crc <= crc_now;

          if (send_data || send_pad) begin
            out_valid <= 1'b1;
            out_first <= first_byte && send_data;
            out_data  <= send_byte;
            if (written != 6'(MIN_DATA)) written <= written + 1'b1;
          end

          if (send_data) begin
            read_pointer <= at_tag ? read_pointer + QUEUE_BITS'(5) : read_pointer + 1'b1;
            fcs_pointer  <= at_tag ? fcs_pointer + QUEUE_BITS'(5) : fcs_pointer + 1'b1;
            skip_pointer <= at_tag ? skip_pointer + QUEUE_BITS'(5) : skip_pointer + 1'b1;
            first_byte   <= 1'b0;
            tag_position <= position == 4'(TAG_AT - 1);
            if (position != 4'(TAG_AT + 1)) position <= position + 1'b1;
          end

          // A priority tag (VID 0) selects the same cameras as no tag
          if (send_data && tag_position) begin
            selectable       <= input_tagged && input_vid != '0 ? vid_match : ~vlan_on_sample;
            selectable_known <= 1'b1;
          end

          if (start_check) begin
            phase        <= CHECK;
            check_count  <= 2'd1;
            read_pointer <= read_pointer + QUEUE_BITS'(4);
            fcs_pointer  <= fcs_pointer + QUEUE_BITS'(4);
            skip_pointer <= skip_pointer + QUEUE_BITS'(4);
            out_valid    <= 1'b1;
            out_fcs      <= 1'b1;
            out_data     <= ~crc_now[7:0];
          end
        end

        CHECK: begin
          check_count <= check_count + 1'b1;
          out_valid   <= 1'b1;
          out_fcs     <= 1'b1;
          out_data    <= ~crc[15:8];
          crc         <= crc >> 8;
          if (check_count == 2'd3) begin
            out_last <= 1'b1;
            phase    <= SETTLE;
          end
        end

        default:
          if (closing) begin
            phase            <= SEND;
            position         <= '0;
            first_byte       <= 1'b1;
            tag_position     <= 1'b0;
            written          <= '0;
            crc              <= '1;
            selectable_known <= 1'b0;
          end
      endcase
    end

  // Destination address, lookup and the cameras selected
  //
  // The copies are committed or discarded one cycle after the last byte, when
  // write_overflow already covers that byte, so the FIFOs' full flags are not
  // on the path to the counters. The VID chose the cameras that may take the
  // frame, and the address rules apply among them: a group address or a
  // unicast address outside them goes to all of them.
  logic       frame_over, awaiting, result_known;
  logic [2:0] address_bytes;
  logic [3:0] result_held, held_in_set, selected;
  logic       flood_held, group_held, unicast_in_set, flooded, no_camera;

  assign frame_over     = closing || out_abort;
  assign group_held     = !flood_held && result_held == 4'b1111;
  assign held_in_set    = result_held & selectable;
  assign unicast_in_set = !flood_held && !group_held && held_in_set != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      closing        <= 1'b0;
      address_bytes  <= '0;
      lookup_address <= '0;
      lookup_valid   <= 1'b0;
      awaiting       <= 1'b0;
      result_known   <= 1'b0;
      result_held    <= '0;
      flood_held     <= 1'b0;
      selected       <= '0;
      flooded        <= 1'b0;
      no_camera      <= 1'b0;
    end else begin
      closing      <= out_valid && out_last;
      lookup_valid <= 1'b0;

      if (frame_over) begin
        address_bytes <= '0;
        awaiting      <= 1'b0;
        result_known  <= 1'b0;
        selected      <= '0;
        flooded       <= 1'b0;
        no_camera     <= 1'b0;
      end else begin
        if (out_valid && address_bytes != 3'd6) begin
          lookup_address <= {lookup_address[39:0], out_data};
          address_bytes  <= address_bytes + 1'b1;
          if (address_bytes == 3'd5) begin
            lookup_valid <= 1'b1;
            awaiting     <= 1'b1;
          end
        end

        if (awaiting && result_valid) begin
          awaiting     <= 1'b0;
          result_known <= 1'b1;
          result_held  <= result_cameras;
          flood_held   <= result_flood;
        end

        if (result_known && selectable_known) begin
          selected  <= unicast_in_set ? held_in_set : selectable;
          flooded   <= !group_held && !unicast_in_set && selectable != '0;
          no_camera <= selectable == '0;
        end
      end
    end

  // Downstream FIFOs
  //
  // A camera reset during a frame leaves part of the copy in its FIFO after
  // the reset ends, so that copy is marked void and discarded at the end.
  // keep leaves the camera reset out: while it is high the FIFO is held in
  // reset whatever its commit, and from the next cycle void_copy carries it.
  // That keeps the reset's long route off the FIFO's commit logic.
  logic [3:0]       void_copy, keep, write_overflow, fifo_rst;
  logic [3:0][8:0]  read_word;

  always_ff @(posedge clk or posedge rst)
    if (rst)                        void_copy <= '0;
    else if (out_valid && out_first) void_copy <= camera_rst;
    else                            void_copy <= void_copy | camera_rst;

  for (genvar k = 0; k < 4; k++) begin : g_camera
    assign fifo_rst[k] = rst || camera_rst[k];
    assign keep[k]     = selected[k] && !void_copy[k];

    /* verilator lint_off PINCONNECTEMPTY */
    sync_packet_fifo #(.WIDTH (9), .ADDR_BITS (12)) u_fifo (
      .clk            (clk),
      .rst            (fifo_rst[k]),
      .write_enable   (out_valid),
      .write_data     ({out_last, out_data}),
      .write_commit   (closing && keep[k]),
      .write_discard  ((closing && !keep[k]) || out_abort),
      .write_overflow (write_overflow[k]),
      .write_free     (),
      .read_enable    (down_read[k]),
      .read_data      (read_word[k]),
      .read_available (down_frame_ready[k])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign down_data[k]     = read_word[k][7:0];
    assign down_last[k]     = read_word[k][8];
    assign down_in_reset[k] = fifo_rst[k];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        down_frames[k] <= '0;
        down_drops[k]  <= '0;
      end else if (closing && keep[k]) begin
        if (write_overflow[k]) down_drops[k]  <= down_drops[k] + 1'b1;
        else                   down_frames[k] <= down_frames[k] + 1'b1;
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      floods        <= '0;
      vlan_vid_drop <= 1'b0;
    end else begin
      if (closing && flooded) floods <= floods + 1'b1;
      vlan_vid_drop <= closing && no_camera;
    end

endmodule
/* verilator lint_on SYNCASYNCNET */
