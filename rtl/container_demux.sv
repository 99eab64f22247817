// Container demultiplexer
//
// Container bytes are packed to the low lanes and parsed up to four a cycle by
// a parser that hunts, collects a 4-byte header, or counts down the payload of
// the open container. At most one header can complete in a beat, so each beat
// is resolved in closed form from the state at its start. The first beat of
// every good block checks the pointer against the offset at which the parser
// expects the next header. Video bytes go on to the line writer, and the
// payload of Ethernet and control containers leaves on the payload stream.
// Each video line also gets the matrix number and the arrival word of its
// header's first byte, which the port needs for the frame timestamp.
module container_demux (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [10:0] in_tag,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_mask,
  input  logic [3:0]  in_flag,
  input  logic        in_bad,

  output logic        lb_start,
  output logic        lb_write,
  output logic [9:0]  lb_address,
  output logic [31:0] lb_data,
  output logic        lb_commit,
  output logic [10:0] lb_line,
  output logic [7:0]  lb_frame,
  output logic        lb_flagged,
  output logic [3:0]  lb_matrix,
  output logic [12:0] lb_offset,
  output logic        lb_abort,
  input  logic        lb_ready,

  output logic        payload_valid,
  output logic        payload_control,
  output logic        payload_start,
  output logic        payload_end,
  output logic        payload_abort,
  output logic [31:0] payload_data,
  output logic [2:0]  payload_count,
  output logic [3:0]  payload_flag,
  output logic [7:0]  payload_tag,
  output logic [15:0] payload_length,

  output logic        sync_loss,
  output logic        pointer_mismatch,
  output logic        ethernet_frame,
  output logic        control_message
);

  import bridge_pkg::*;

  // Packed beat
  //
  // A header that is still open at a beat holds exactly the last 1 to 3
  // bytes of the previous beat with bytes in it, because every beat carries
  // at least three. So we keep those bytes and decode the header for each
  // possible held count here, one cycle ahead of the parser.
  logic [2:0]      count_in;
  logic [3:0][7:0] byte_in;
  logic [3:0]      flag_in;
  logic [6:0][7:0] window;
  logic [6:0]      window_flag;
  logic [7:0]      pointer_in;
  logic            pointer_valid_in;
  logic            pointer_none_in;

  assign count_in   = 3'(in_mask[0]) + 3'(in_mask[1]) + 3'(in_mask[2]) + 3'(in_mask[3]);
  assign pointer_in = in_data[7:0];

  // Only a miscorrected block can carry a pointer from 238 to 254, and it is
  // taken as 0xFF. Pointers 0 to 2 are used like any other offset.
  assign pointer_valid_in = pointer_in < 8'(BLOCK_BYTES);
  assign pointer_none_in  = !pointer_valid_in;

  // Only beat 0 (lanes 1 to 3) has an empty lane 0, so one shift packs it
  always_comb
    if (in_mask[0]) begin
      byte_in = in_data;
      flag_in = in_flag & in_mask;
    end else begin
      byte_in = {8'h00, in_data[31:8]};
      flag_in = {1'b0, in_flag[3:1] & in_mask[3:1]};
    end

  logic [2:0][7:0] previous_byte;
  logic [2:0]      previous_flag;

  // Symbol of packed byte 0. Beat r holds symbols 4r to 4r + 3, and beat 0
  // starts at symbol 1 because lane 0 is the pointer.
  logic [5:0] symbol_beat, following_beat;
  logic [7:0] symbol_in;

  assign symbol_beat = in_first ? 6'd0 : following_beat;
  assign symbol_in   = in_first ? 8'd1 : {symbol_beat, 2'b00};

  always_ff @(posedge clk)
    if (in_valid) following_beat <= symbol_beat + 1'b1;

  // The last beat with bytes: matrix, codeword and the symbol after its last byte
  logic [3:0] previous_matrix;
  logic [5:0] previous_codeword;
  logic [7:0] previous_end;

  assign window      = {byte_in, previous_byte};
  assign window_flag = {flag_in, previous_flag};

  // Header candidates, one for each held count k
  logic [3:0]       candidate_complete, candidate_accept, candidate_video, candidate_long;
  logic [3:0]       candidate_carried;
  logic [3:0]       candidate_match;
  logic [3:0][1:0]  candidate_kind;
  logic [3:0][7:0]  candidate_frame;
  logic [3:0][12:0] candidate_remaining;
  logic [3:0][1:0]  candidate_next_count;
  logic [3:0][2:0]  candidate_after;
  logic [3:0][10:0] candidate_length;
  logic [3:0][3:0]  candidate_line_low, candidate_line_high, candidate_pixel;

  always_comb
    for (int k = 0; k < 4; k++) begin
      logic [3:0][7:0] header;
      logic            flagged;
      logic [15:0]     length;
      logic            length_ok;
      logic [2:0]      after;
      logic [3:0]      line_low, line_high, pixel;

      for (int j = 0; j < 4; j++)
        header[j] = window[3 - k + j];
      flagged = |window_flag[6 - k -: 4];
      length  = {header[3], header[2]};
      after   = count_in + 3'(k) - 3'd4;

      case (header[0])
        CONTAINER_IDLE:     length_ok = length <= 16'd237;
        CONTAINER_VIDEO:    length_ok = length == 16'(VIDEO_PAYLOAD);
        CONTAINER_ETHERNET: length_ok = length >= 16'd64 && length <= 16'd1518;
        CONTAINER_CONTROL:  length_ok = length >= 16'd4 && length <= 16'd64 &&
                                        length[1:0] == 2'b00;
        default:            length_ok = 1'b0;
      endcase

      candidate_complete[k]  = count_in + 3'(k) >= 3'd4;
      candidate_accept[k]    = candidate_complete[k] && !flagged && length_ok;
      candidate_video[k]     = header[0] == CONTAINER_VIDEO;
      candidate_carried[k]   = header[0] == CONTAINER_ETHERNET || header[0] == CONTAINER_CONTROL;
      candidate_kind[k]      = header[0][1:0];
      candidate_frame[k]     = header[1];
      candidate_long[k]      = length > 16'(after);
      candidate_remaining[k] = 13'(length - 16'(after));
      candidate_next_count[k] = candidate_complete[k] ? 2'(after - 3'(length))
                                                      : 2'(count_in + 3'(k));
      candidate_after[k]      = after;
      candidate_length[k]     = length[10:0];

      for (int i = 0; i < 4; i++) begin
        line_low[i]  = candidate_video[k] && i < int'(count_in) && i == 4 - k;
        line_high[i] = candidate_video[k] && i < int'(count_in) && i == 5 - k;
        pixel[i]     = candidate_video[k] && i < int'(count_in) && i >= 6 - k;
      end
      candidate_line_low[k]  = line_low;
      candidate_line_high[k] = line_high;
      candidate_pixel[k]     = pixel;

      // Next header at 4 - k + length, or none when that is past the block
      if (k == 0)
        candidate_match[k] = pointer_in == 8'd0;
      else if (pointer_none_in)
        candidate_match[k] = length >= 16'(234 + k);
      else
        candidate_match[k] = pointer_valid_in && length < 16'(234 + k) &&
                             length[7:0] + 8'(4 - k) == pointer_in;
    end

  // Stage registers
  logic             beat_valid;
  logic             beat_first;
  logic             beat_bad;
  logic             beat_break;
  logic [2:0]       beat_count;
  logic [3:0][7:0]  beat_byte;
  logic [3:0]       beat_flag;
  logic [7:0]       pointer;
  logic             pointer_valid;
  logic             pointer_none;
  logic [3:0]       header_complete, header_accept, header_video, header_long, header_match;
  logic [3:0]       header_carried;
  logic [3:0][1:0]  header_kind;
  logic [3:0][7:0]  header_frame;
  logic [3:0][12:0] header_remaining;
  logic [3:0][1:0]  header_next_count;
  logic [3:0][2:0]  header_after;
  logic [3:0][10:0] header_length;
  logic [3:0][3:0]  header_line_low, header_line_high, header_pixel;
  logic [3:0]       beat_matrix, held_matrix;
  logic [5:0]       beat_codeword, held_codeword;
  logic [7:0]       beat_symbol, held_end;

  always_ff @(posedge clk)
    if (rst) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= in_valid && in_mask != 4'b0000;
      beat_first <= in_valid && in_first;
    end

  always_ff @(posedge clk) begin
    beat_bad          <= in_bad;
    beat_break        <= in_tag[6];
    beat_matrix       <= in_tag[10:7];
    beat_codeword     <= in_tag[5:0];
    beat_symbol       <= symbol_in;
    held_matrix       <= previous_matrix;
    held_codeword     <= previous_codeword;
    held_end          <= previous_end;
    beat_count        <= count_in;
    beat_byte         <= byte_in;
    beat_flag         <= flag_in;
    pointer           <= pointer_in;
    pointer_valid     <= pointer_valid_in;
    pointer_none      <= pointer_none_in;
    header_complete   <= candidate_complete;
    header_accept     <= candidate_accept;
    header_video      <= candidate_video;
    header_carried    <= candidate_carried;
    header_long       <= candidate_long;
    header_match      <= candidate_match;
    header_kind       <= candidate_kind;
    header_frame      <= candidate_frame;
    header_remaining  <= candidate_remaining;
    header_next_count <= candidate_next_count;
    header_after      <= candidate_after;
    header_length     <= candidate_length;
    header_line_low   <= candidate_line_low;
    header_line_high  <= candidate_line_high;
    header_pixel      <= candidate_pixel;

    if (in_valid && in_mask != 4'b0000) begin
      previous_byte     <= count_in == 3'd4 ? byte_in[3:1] : byte_in[2:0];
      previous_flag     <= count_in == 3'd4 ? flag_in[3:1] : flag_in[2:0];
      previous_matrix   <= in_tag[10:7];
      previous_codeword <= in_tag[5:0];
      previous_end      <= symbol_in + 8'(count_in);
    end
  end

  // Parser
  typedef enum logic [1:0] {HUNT, HEADER, PAYLOAD, SKIP} mode_t;

  localparam logic [1:0] KIND_VIDEO    = CONTAINER_VIDEO[1:0];
  localparam logic [1:0] KIND_ETHERNET = CONTAINER_ETHERNET[1:0];
  localparam logic [1:0] KIND_CONTROL  = CONTAINER_CONTROL[1:0];

  mode_t       mode;
  logic [12:0] remaining;
  logic [1:0]  header_count;
  logic [1:0]  kind;

  mode_t       next_mode;
  logic [12:0] next_remaining;
  logic [1:0]  next_header_count;
  logic [1:0]  next_kind;

  logic [3:0]  role_line_low, role_line_high, role_pixel;
  logic        video_start, video_end, video_drop;
  logic        hunt_start, mismatch, ethernet_end, control_end;
  logic        payload_match;
  logic        carry, carry_accept, carry_drop;
  logic [2:0]  carry_count;

  assign payload_match = pointer_none ? remaining >= 13'(BLOCK_BYTES)
                                      : pointer_valid && remaining < 13'(BLOCK_BYTES) &&
                                        remaining[7:0] == pointer;

  always_comb begin
    mode_t      entry_mode;
    logic       ends;
    logic [2:0] used;
    logic       in_sync_match;
    logic       restart;

    next_mode         = mode;
    next_remaining    = remaining;
    next_header_count = header_count;
    next_kind         = kind;
    role_line_low     = '0;
    role_line_high    = '0;
    role_pixel        = '0;
    video_start       = 1'b0;
    video_end         = 1'b0;
    video_drop        = 1'b0;
    hunt_start        = 1'b0;
    mismatch          = 1'b0;
    ethernet_end      = 1'b0;
    control_end       = 1'b0;
    ends              = 1'b0;
    used              = '0;
    in_sync_match     = 1'b0;
    restart           = 1'b0;
    carry             = 1'b0;
    carry_accept      = 1'b0;
    carry_drop        = 1'b0;
    carry_count       = '0;

    // A break mark drops whatever is open
    entry_mode = mode;
    if (beat_valid && beat_first && beat_break && mode != HUNT) begin
      entry_mode = HUNT;
      next_mode  = HUNT;
      hunt_start = 1'b1;
      video_drop = mode == PAYLOAD && kind == KIND_VIDEO;
      carry_drop = mode == PAYLOAD && kind[1];
    end

    if (beat_valid) begin
      case (entry_mode)
        PAYLOAD, SKIP: begin
          ends = remaining <= 13'(beat_count);
          used = ends ? remaining[2:0] : beat_count;
          if (entry_mode == PAYLOAD && kind[1]) begin
            carry       = 1'b1;
            carry_count = used;
          end
          if (entry_mode == PAYLOAD && kind == KIND_VIDEO)
            for (int i = 0; i < 4; i++)
              if (i < int'(used)) begin
                role_line_low[i]  = i == 0 && remaining == 13'(VIDEO_PAYLOAD);
                role_line_high[i] = (i == 0 && remaining == 13'(VIDEO_PAYLOAD - 1)) ||
                                    (i == 1 && remaining == 13'(VIDEO_PAYLOAD));
                role_pixel[i]     = !role_line_low[i] && !role_line_high[i];
              end
          if (ends) begin
            if (entry_mode == PAYLOAD) begin
              video_end    = kind == KIND_VIDEO;
              ethernet_end = kind == KIND_ETHERNET;
              control_end  = kind == KIND_CONTROL;
            end
            next_header_count = 2'(beat_count - used);
          end else begin
            next_remaining = remaining - 13'(beat_count);
          end
        end

        HEADER: begin
          if (!header_complete[header_count]) begin
            next_header_count = header_next_count[header_count];
          end else if (!header_accept[header_count]) begin
            next_mode  = HUNT;
            hunt_start = 1'b1;
          end else begin
            video_start    = header_video[header_count];
            next_kind      = header_kind[header_count];
            role_line_low  = header_line_low[header_count];
            role_line_high = header_line_high[header_count];
            role_pixel     = header_pixel[header_count];
            if (header_carried[header_count]) begin
              carry_accept = 1'b1;
              carry        = header_after[header_count] != 3'd0;
              carry_count  = header_after[header_count];
            end
            if (header_long[header_count]) begin
              next_mode      = PAYLOAD;
              next_remaining = header_remaining[header_count];
            end else begin
              // Only an idle container is short enough to end in its header beat
              ends              = 1'b1;
              next_header_count = header_next_count[header_count];
            end
          end
        end

        default: ;
      endcase

      // The held bytes of the next header come from this beat
      if (ends) begin
        if (beat_bad) begin
          next_mode  = HUNT;
          hunt_start = 1'b1;
        end else begin
          next_mode = HEADER;
        end
      end

      // Pointer of a good block. A hunt that starts inside the block waits for
      // the next one.
      if (beat_first && !beat_bad) begin
        restart       = entry_mode == HUNT && pointer_valid;
        in_sync_match = entry_mode == HEADER ? header_match[header_count] : payload_match;
        if (entry_mode != HUNT && !in_sync_match) begin
          mismatch       = 1'b1;
          video_drop     = entry_mode == PAYLOAD && kind == KIND_VIDEO;
          carry_drop     = entry_mode == PAYLOAD && kind[1];
          carry          = 1'b0;
          carry_accept   = 1'b0;
          video_start    = 1'b0;
          video_end      = 1'b0;
          ethernet_end   = 1'b0;
          control_end    = 1'b0;
          role_line_low  = '0;
          role_line_high = '0;
          role_pixel     = '0;
          next_mode      = HUNT;
          hunt_start     = !pointer_valid;
          restart        = pointer_valid;
        end

        // Beat 0 holds offsets 0 to 2, so a header at the pointer has 3 - p of
        // its bytes here when p < 3.
        if (restart) begin
          if (pointer <= 8'd3) begin
            next_mode         = HEADER;
            next_header_count = 2'(8'd3 - pointer);
          end else begin
            next_mode      = SKIP;
            next_remaining = 13'(pointer - 8'd3);
          end
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      mode             <= HUNT;
      remaining        <= '0;
      header_count     <= '0;
      kind             <= '0;
      sync_loss        <= 1'b0;
      pointer_mismatch <= 1'b0;
      ethernet_frame   <= 1'b0;
      control_message  <= 1'b0;
    end else begin
      mode             <= next_mode;
      remaining        <= next_remaining;
      header_count     <= next_header_count;
      kind             <= next_kind;
      sync_loss        <= hunt_start;
      pointer_mismatch <= mismatch;
      ethernet_frame   <= ethernet_end;
      control_message  <= control_end;
    end

  // Parsed beat
  logic            parsed_start, parsed_end, parsed_drop;
  logic [7:0]      parsed_frame;
  logic [3:0][7:0] parsed_byte;
  logic [3:0]      parsed_flag;
  logic [3:0]      parsed_line_low, parsed_line_high, parsed_pixel;

  always_ff @(posedge clk)
    if (rst) begin
      parsed_start     <= 1'b0;
      parsed_end       <= 1'b0;
      parsed_drop      <= 1'b0;
      parsed_line_low  <= '0;
      parsed_line_high <= '0;
      parsed_pixel     <= '0;
    end else begin
      parsed_start     <= video_start;
      parsed_end       <= video_end;
      parsed_drop      <= video_drop;
      parsed_line_low  <= role_line_low;
      parsed_line_high <= role_line_high;
      parsed_pixel     <= role_pixel;
    end

  always_ff @(posedge clk) begin
    parsed_frame <= header_frame[header_count];
    parsed_byte  <= beat_byte;
    parsed_flag  <= beat_flag;
  end

  // Payload stream
  //
  // The header beat leaves its payload bytes above the header's last byte, so
  // they are shifted down by 4 - k for k held header bytes. Lanes at and above
  // payload_count carry no meaning, flags included.
  logic       payload_open;
  logic [1:0] payload_shift;

  assign payload_shift = mode == HEADER ? 2'(3'd4 - 3'(header_count)) : 2'd0;

  always_ff @(posedge clk)
    if (rst) begin
      payload_valid <= 1'b0;
      payload_start <= 1'b0;
      payload_end   <= 1'b0;
      payload_abort <= 1'b0;
      payload_open  <= 1'b0;
    end else begin
      payload_valid <= carry;
      payload_start <= carry && !payload_open;
      payload_end   <= ethernet_end || control_end;
      payload_abort <= carry_drop && payload_open;
      if (carry)           payload_open <= !(ethernet_end || control_end);
      else if (carry_drop) payload_open <= 1'b0;
    end

  always_ff @(posedge clk) begin
    payload_count <= carry_count;
    payload_data  <= beat_byte >> {payload_shift, 3'b000};
    payload_flag  <= beat_flag >> payload_shift;
    if (carry_accept) begin
      payload_control <= header_kind[header_count] == KIND_CONTROL;
      payload_tag     <= header_frame[header_count];
      payload_length  <= 16'(header_length[header_count]);
    end
  end

  // Arrival word of a video header's first byte
  //
  // The first byte is byte 0 of the beat that completes the header, or one of
  // the k held bytes at the end of the beat before, which may belong to the
  // previous codeword or matrix. Symbol j of codeword i arrives in link word
  // w = 97 (j div 3) + 1 + ((j mod 3) 64 + i) div 2 of its matrix. We split j
  // into 16a + b, so j div 3 = 5a + (a + b) div 3 and j mod 3 = (a + b) mod 3,
  // and spread the sums over five register stages. Results leave in header
  // order, and a line commits at least 1,024 cycles after its header.
  logic        place_valid, split_valid, third_valid, part_valid, offset_valid;
  logic [3:0]  place_matrix, split_matrix, third_matrix, part_matrix, offset_matrix;
  logic [5:0]  place_codeword, split_codeword, third_codeword;
  logic [7:0]  place_symbol;
  logic [3:0]  split_high;
  logic [4:0]  split_sum;
  logic [6:0]  third_quotient;
  logic [1:0]  third_remainder;
  logic [8:0]  part_triple;
  logic [7:0]  part_low;
  logic [12:0] offset_word;

  // Division of a + b (at most 30) by 3 as a table, since a divider would
  // put carry chains in series
  function automatic logic [5:0] thirds(input logic [4:0] value);
    thirds = '0;
    for (int n = 0; n < 32; n++)
      if (value == 5'(n))
        thirds = {4'(n / 3), 2'(n % 3)};
  endfunction

  logic [3:0] split_quotient;
  logic [1:0] split_remainder;

  assign {split_quotient, split_remainder} = thirds(split_sum);

  always_ff @(posedge clk)
    if (rst) begin
      place_valid  <= 1'b0;
      split_valid  <= 1'b0;
      third_valid  <= 1'b0;
      part_valid   <= 1'b0;
      offset_valid <= 1'b0;
    end else begin
      place_valid  <= video_start;
      split_valid  <= place_valid;
      third_valid  <= split_valid;
      part_valid   <= third_valid;
      offset_valid <= part_valid;
    end

  always_ff @(posedge clk) begin
    // first byte
    if (header_count == 2'd0) begin
      place_matrix   <= beat_matrix;
      place_codeword <= beat_codeword;
      place_symbol   <= beat_symbol;
    end else begin
      place_matrix   <= held_matrix;
      place_codeword <= held_codeword;
      place_symbol   <= held_end - 8'(header_count);
    end

    // j = 16a + b
    split_matrix   <= place_matrix;
    split_codeword <= place_codeword;
    split_high     <= place_symbol[7:4];
    split_sum      <= 5'(place_symbol[7:4]) + 5'(place_symbol[3:0]);

    // j div 3 and j mod 3
    third_matrix    <= split_matrix;
    third_codeword  <= split_codeword;
    third_quotient  <= 7'({split_high, 2'b00}) + 7'(split_high) + 7'(split_quotient);
    third_remainder <= split_remainder;

    // 3 (j div 3), and the rest of w
    part_matrix <= third_matrix;
    part_triple <= 9'(third_quotient) + 9'({third_quotient, 1'b0});
    part_low    <= 8'(third_quotient) + 8'({third_remainder, third_codeword} >> 1) + 8'd1;

    offset_matrix <= part_matrix;
    offset_word   <= 13'({part_triple, 5'b00000}) + 13'(part_low);
  end

  dec_line_writer u_line_writer (
    .clk        (clk),
    .rst        (rst),
    .start      (parsed_start),
    .frame      (parsed_frame),
    .finish     (parsed_end),
    .drop       (parsed_drop),
    .data       (parsed_byte),
    .flag       (parsed_flag),
    .line_low   (parsed_line_low),
    .line_high  (parsed_line_high),
    .pixel      (parsed_pixel),
    .place      (offset_valid),
    .matrix     (offset_matrix),
    .offset     (offset_word),
    .lb_start   (lb_start),
    .lb_write   (lb_write),
    .lb_address (lb_address),
    .lb_data    (lb_data),
    .lb_commit  (lb_commit),
    .lb_line    (lb_line),
    .lb_frame   (lb_frame),
    .lb_flagged (lb_flagged),
    .lb_matrix  (lb_matrix),
    .lb_offset  (lb_offset),
    .lb_abort   (lb_abort),
    .lb_ready   (lb_ready)
  );

endmodule
