// Health registers and interrupt events of one camera
module regs_camera (
  input  logic                      clk,
  input  logic                      rst,

  // The pushed lock bit is not read, because locked arrives as a
  // synchronized level.
  /* verilator lint_off UNUSEDSIGNAL */
  input  bridge_pkg::lane_status_t  lane_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      lane_stale,
  input  bridge_pkg::dec_status_t   dec_status,
  input  logic                      dec_stale,
  input  logic                      clock_good,
  input  logic [15:0]               clock_count,
  input  logic                      link_up,
  input  logic                      locked,
  input  logic                      port_live,
  input  logic                      frame_status,
  input  logic [15:0]               substitute_lines,
  input  logic [15:0]               blank_frames,
  input  logic [15:0]               partial_frames,
  input  logic [15:0]               dropped_lines,
  input  logic [31:0]               down_frames,
  input  logic [15:0]               down_drops,
  input  logic [31:0]               return_packets,
  input  logic [15:0]               return_aborts,
  input  logic                      vlan_tag_drop,
  input  logic                      frame_strobe,
  input  logic [63:0]               frame_stamp,
  input  logic [15:0]               frame_flags,
  input  logic [15:0]               frame_count,

  input  logic                      write_enable,
  input  logic [5:0]                write_index,
  input  logic [31:0]               write_data,
  output logic [47:0]               static_address,
  output logic                      static_valid,
  output logic                      vlan_enable,
  output logic [2:0]                vlan_pcp,
  output logic [11:0]               vlan_vid,

  input  logic [29:0]               register_select,
  input  logic                      read_fetch,       // a read takes its fields in this cycle
  input  logic                      read_block,       // and the read is of this block
  input  logic                      read_started,     // the word fetched last goes onto MISO
  input  logic                      read_taken,       // and the host samples its first bit
  output logic [31:0]               register_data,
  output logic [3:0]                events
);

  localparam int REG_FRAME_TIMESTAMP_LOW = 'h11;
  localparam int REG_VLAN_TAG            = 'h12;
  localparam int REG_STATIC_ADDRESS_LOW  = 'h18;
  localparam int REG_STATIC_ADDRESS_HIGH = 'h19;
  localparam int REGISTERS               = 30;

  // static address registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      static_address <= '0;
      static_valid   <= 1'b0;
    end else if (write_enable) begin
      if (write_index == 6'(REG_STATIC_ADDRESS_LOW))
        static_address[31:0] <= write_data;
      if (write_index == 6'(REG_STATIC_ADDRESS_HIGH)) begin
        static_address[47:32] <= write_data[15:0];
        static_valid          <= write_data[31];
      end
    end

  // VLAN tag. VID 0 and 4095 cannot be a camera's VLAN, so the enable is
  // stored clear for them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      vlan_enable <= 1'b0;
      vlan_pcp    <= '0;
      vlan_vid    <= '0;
    end else if (write_enable && write_index == 6'(REG_VLAN_TAG)) begin
      vlan_enable <= write_data[31] && write_data[11:0] != 12'h000 && write_data[11:0] != 12'hFFF;
      vlan_pcp    <= write_data[15:13];
      vlan_vid    <= write_data[11:0];
    end

  // Frame timestamps. The port's values are latched at each rise of VFV, and
  // a read of FRAME_TIMESTAMP_LOW copies the rest of the same frame for the
  // reads of FRAME_TIMESTAMP_HIGH and FRAME_INFO that follow. As with the
  // time counter, the copy follows the low word onto MISO and is shown only
  // once the host has taken its first bit, so the read-ahead at the end of a
  // frame that stops at 0x40 copies nothing.
  logic [63:0] stamp_held;
  logic [31:0] info_held, stamp_high_read, info_read;
  logic [31:0] stamp_high_fetched, info_fetched, stamp_high_sent, info_sent;
  logic        low_fetched, low_sent;
  logic [15:0] tag_drops;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stamp_held         <= '0;
      info_held          <= '0;
      stamp_high_fetched <= '0;
      info_fetched       <= '0;
      low_fetched        <= 1'b0;
      stamp_high_sent    <= '0;
      info_sent          <= '0;
      low_sent           <= 1'b0;
      stamp_high_read    <= '0;
      info_read          <= '0;
      tag_drops          <= '0;
    end else begin
      if (frame_strobe) begin
        stamp_held <= frame_stamp;
        info_held  <= {frame_count, frame_flags};
      end

      if (read_taken && low_sent) begin
        stamp_high_read <= stamp_high_sent;
        info_read       <= info_sent;
      end
      if (read_started) begin
        low_sent        <= low_fetched;
        stamp_high_sent <= stamp_high_fetched;
        info_sent       <= info_fetched;
      end
      if (read_fetch)
        low_fetched <= read_block && register_select[REG_FRAME_TIMESTAMP_LOW];
      if (read_fetch && read_block && register_select[REG_FRAME_TIMESTAMP_LOW]) begin
        stamp_high_fetched <= stamp_held[63:32];
        info_fetched       <= info_held;
      end

      if (vlan_tag_drop)
        tag_drops <= tag_drops + 1'b1;
    end

  // edges of the sys_clk levels
  logic link_up_last, locked_last, frame_status_last, dec_stale_last;
  logic [31:0] uncorrectable_last;
  logic [15:0] lock_losses, dropouts;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_up_last       <= 1'b0;
      locked_last        <= 1'b0;
      frame_status_last  <= 1'b0;
      dec_stale_last     <= 1'b1;
      uncorrectable_last <= '0;
      lock_losses        <= '0;
      dropouts           <= '0;
      events             <= '0;
    end else begin
      link_up_last       <= link_up;
      locked_last        <= locked;
      frame_status_last  <= frame_status;
      dec_stale_last     <= dec_stale;
      uncorrectable_last <= dec_status.uncorrectable;

      if (locked_last && !locked)   lock_losses <= lock_losses + 1'b1;
      if (link_up_last && !link_up) dropouts    <= dropouts + 1'b1;

      // A new uncorrectable codeword shows as a change of the pushed counter.
      // The first push after a reset and a counter cleared by a dec reset are
      // not events.
      events <= {
        !dec_stale && !dec_stale_last && dec_status.uncorrectable != '0 &&
          dec_status.uncorrectable != uncorrectable_last,
        frame_status && !frame_status_last,
        link_up_last && !link_up,
        link_up && !link_up_last
      };
    end

  // Read selection, all fields taken in one cycle. Two 16-bit counters share
  // a register where they can, because the mux costs LUTs per register word.
  // The select is one-hot and the mux an AND-OR, which maps onto about two
  // inputs per LUT4 where an indexed mux took half as many again.
  logic [31:0] fields [REGISTERS];

  always_comb begin
    for (int index = 0; index < REGISTERS; index++)
      fields[index] = '0;
    fields[0]  = {clock_count, 7'b0, frame_status, port_live, clock_good, dec_stale,
                  lane_stale, lane_status.searching, lane_status.aligned, locked, link_up};
    fields[1]  = {lane_status.searches, lane_status.header_errors};
    fields[2]  = {1'b0, lane_status.delay_tap[3], 1'b0, lane_status.delay_tap[2],
                  1'b0, lane_status.delay_tap[1], 1'b0, lane_status.delay_tap[0]};
    fields[3]  = {1'b0, lane_status.deskew[3], 1'b0, lane_status.deskew[2],
                  1'b0, lane_status.deskew[1], 1'b0, lane_status.deskew[0],
                  8'b0, lane_status.bit_slip};
    fields[4]  = lane_status.beats;
    fields[5]  = dec_status.codewords;
    fields[6]  = dec_status.corrected_codewords;
    fields[7]  = dec_status.corrected_symbols;
    fields[8]  = dec_status.uncorrectable;
    fields[9]  = {dec_status.breaks, dec_status.abandoned_matrices};
    fields[10] = {dec_status.pointer_mismatches, dec_status.sync_losses};
    fields[11] = dec_status.lines_committed;
    fields[12] = {dec_status.line_overflows, dec_status.lines_aborted};
    fields[13] = {dec_status.control_messages, dec_status.ethernet_frames};
    fields[14] = {dropouts, lock_losses};
    fields[15] = {partial_frames, substitute_lines};
    fields[16] = {dropped_lines, blank_frames};
    fields[17] = stamp_held[31:0];
    fields[18] = {vlan_enable, 15'b0, vlan_pcp, 1'b0, vlan_vid};
    fields[19] = stamp_high_read;
    fields[20] = dec_status.ethernet_up_frames;
    fields[21] = {dec_status.ethernet_up_bad, dec_status.ethernet_up_overflow};
    fields[22] = down_frames;
    fields[23] = {return_aborts, down_drops};
    fields[24] = static_address[31:0];
    fields[25] = {static_valid, 15'b0, static_address[47:32]};
    fields[26] = {dec_status.control_up_dropped, dec_status.control_up_messages};
    fields[27] = return_packets;
    fields[28] = info_read;
    fields[29] = {16'b0, tag_drops};
  end

  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int index = 0; index < REGISTERS; index++)
      selected |= fields[index] & {32{register_select[index]}};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) register_data <= '0;
    else     register_data <= selected;

endmodule
