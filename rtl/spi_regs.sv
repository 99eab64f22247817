// Host register block: SPI port, link health, interrupts, soft resets, PHY
// management, address table access and control mailboxes
//
// The SPI slave turns host frames into one-cycle register reads and writes on
// sys_clk. Reads pass through three register stages, select, field and block,
// so every field of a register is taken in the same cycle. Counters from the
// lane and dec sides arrive as pushed snapshots with stale bits, and lock
// losses and dropouts are counted here from sys_clk levels.
module spi_regs (
  input  logic                          sys_clk,
  input  logic                          sys_rst,

  input  logic                          spi_sck,
  input  logic                          spi_cs_n,
  input  logic                          spi_mosi,
  output logic                          spi_miso,
  output logic                          irq_n,

  input  bridge_pkg::lane_status_t [3:0] lane_status,
  input  logic [3:0]                    lane_stale,
  input  bridge_pkg::dec_status_t  [3:0] dec_status,
  input  logic [3:0]                    dec_stale,
  input  logic [3:0]                    clock_good,
  input  logic [3:0][15:0]              clock_count,
  input  logic                          rgmii_clock_good,
  input  logic [15:0]                   rgmii_clock_count,
  input  logic [3:0]                    link_up,
  input  logic [3:0]                    locked,
  input  logic [3:0]                    port_live,
  input  logic [3:0]                    frame_status,
  input  logic [3:0][15:0]              substitute_lines,
  input  logic [3:0][15:0]              blank_frames,
  input  logic [3:0][15:0]              partial_frames,
  input  logic [3:0][15:0]              dropped_lines,
  input  logic                          pll_sys_locked,
  input  logic                          pll_dec_locked,

  output logic [3:0]                    soft_reset_lane,
  output logic [3:0]                    soft_reset_dec,
  output logic [3:0]                    soft_reset_sys,
  output logic [10:0]                   active_lines,
  output logic [15:0]                   line_period,
  output logic [7:0]                    blank_lines,

  input  logic [15:0]                   rgmii_rx_frames,
  input  logic                          mdio_in,
  output logic                          mdc_out,
  output logic                          mdio_out,
  output logic                          mdio_oe,
  output logic                          phy_reset,

  input  logic [31:0]                   mac_tx_frames,
  input  logic [15:0]                   mac_tx_aborts,
  input  logic [31:0]                   mac_rx_frames,
  input  logic [15:0]                   mac_rx_fcs_errors,
  input  logic [15:0]                   mac_rx_length_errors,
  input  logic [15:0]                   mac_rx_overflows,
  input  logic [15:0]                   mac_floods,
  input  logic [3:0][31:0]              down_frames,
  input  logic [3:0][15:0]              down_drops,
  input  logic [3:0][31:0]              return_packets,
  input  logic [3:0][15:0]              return_aborts,
  output logic [3:0]                    queue_write,
  output logic [32:0]                   queue_word,
  input  logic [3:0][9:0]               queue_free,
  input  logic [3:0]                    rx_message_valid,
  input  logic [3:0][7:0]               rx_message_kind,
  input  logic [3:0][6:0]               rx_message_length,
  output logic [3:0]                    rx_read_index,
  input  logic [3:0][31:0]              rx_read_word,
  output logic [3:0]                    rx_release,
  output logic [3:0][47:0]              static_address,
  output logic [3:0]                    static_valid,
  output logic [9:0]                    table_index,
  output logic                          table_read,
  output logic                          table_write,
  output logic [51:0]                   table_write_entry,
  input  logic                          table_busy,
  input  logic [51:0]                   table_read_entry,
  output logic [3:0]                    soft_reset_ethernet,
  output logic                          soft_reset_rgmii,

  output logic [63:0]                   time_count,
  output logic [1:0]                    time_epoch,
  input  logic [3:0]                    frame_strobe,
  input  logic [3:0][63:0]              frame_stamp,
  input  logic [3:0][15:0]              frame_flags,
  input  logic [3:0][15:0]              frame_count,
  output logic [3:0]                    vlan_enable,
  output logic [3:0][2:0]               vlan_pcp,
  output logic [3:0][11:0]              vlan_vid,
  input  logic [3:0]                    vlan_tag_drop,
  input  logic                          vlan_vid_drop
);

  localparam logic [31:0] IDENTIFICATION = 32'h4553_5258;  // "ESRX"
  localparam logic [31:0] VERSION        = 32'h0001_0002;

  // global register indices
  localparam int REG_ID                 = 'h00;
  localparam int REG_VERSION            = 'h01;
  localparam int REG_GLOBAL_STATUS      = 'h02;
  localparam int REG_RGMII_CLOCK_COUNT  = 'h03;
  localparam int REG_SOFT_RESET         = 'h04;
  localparam int REG_IRQ_STATUS         = 'h05;
  localparam int REG_IRQ_ENABLE         = 'h06;
  localparam int REG_IRQ_CLEAR          = 'h07;
  localparam int REG_BLANK_ACTIVE_LINES = 'h08;
  localparam int REG_BLANK_LINE_PERIOD  = 'h09;
  localparam int REG_BLANK_LINES        = 'h0A;
  localparam int REG_SCRATCH            = 'h0B;
  localparam int REG_TIME_COUNT_LOW     = 'h0C;
  localparam int REG_PHY_CONTROL        = 'h0D;
  localparam int REG_RGMII_RX_FRAMES    = 'h0E;
  localparam int REG_MDIO_ACCESS        = 'h0F;
  localparam int REG_MAC_TX_FRAMES      = 'h10;
  localparam int REG_MAC_TX_ABORTS      = 'h11;
  localparam int REG_MAC_RX_FRAMES      = 'h12;
  localparam int REG_MAC_RX_ERRORS      = 'h13;
  localparam int REG_MAC_RX_DROPS       = 'h14;
  localparam int REG_TIME_COUNT_HIGH    = 'h15;
  localparam int REG_MAC_VLAN_DROPS     = 'h16;
  localparam int REG_TABLE_INDEX        = 'h18;
  localparam int REG_TABLE_ENTRY_LOW    = 'h19;
  localparam int REG_TABLE_ENTRY_HIGH   = 'h1A;
  localparam int REG_TABLE_COMMAND      = 'h1B;
  // global registers reach 0x1B, and camera blocks 0x1D
  localparam int REGISTERS              = 30;

  localparam logic [31:0] TABLE_COMMAND_READ  = 32'd1;
  localparam logic [31:0] TABLE_COMMAND_WRITE = 32'd2;

  // SPI. Addresses are byte addresses of 32-bit registers, and the two low
  // bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_request, read_started, read_taken, read_valid, write_strobe;
  logic [31:0] read_data, write_data;

  spi_slave u_slave (
    .clk          (sys_clk),
    .rst          (sys_rst),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .address      (address),
    .read_request (read_request),
    .read_started (read_started),
    .read_taken   (read_taken),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .write_strobe (write_strobe),
    .write_data   (write_data)
  );

  logic       global_selected;
  logic [5:0] register_index;

  assign global_selected = address[15:8] == 8'h00;
  assign register_index  = address[7:2];

  // first read stage, one-hot register select
  logic [REGISTERS-1:0] register_select;
  logic [7:0]           block_selected;
  logic [2:0]           request_delayed;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      register_select <= '0;
      block_selected  <= '0;
    end else begin
      for (int index = 0; index < REGISTERS; index++)
        register_select[index] <= register_index == 6'(index);
      block_selected <= address[15:8];
    end

  // PLL lock pins are not sys_clk levels
  logic pll_sys_locked_sync, pll_dec_locked_sync;

  sync_bit u_pll_sys_sync (
    .clk (sys_clk), .rst (sys_rst), .in (pll_sys_locked), .out (pll_sys_locked_sync)
  );
  sync_bit u_pll_dec_sync (
    .clk (sys_clk), .rst (sys_rst), .in (pll_dec_locked), .out (pll_dec_locked_sync)
  );

  // per camera blocks
  logic [3:0][31:0] camera_data;
  logic [3:0][3:0]  camera_events;

  for (genvar camera = 0; camera < 4; camera++) begin : g_camera
    regs_camera u_camera (
      .clk              (sys_clk),
      .rst              (sys_rst),
      .lane_status      (lane_status[camera]),
      .lane_stale       (lane_stale[camera]),
      .dec_status       (dec_status[camera]),
      .dec_stale        (dec_stale[camera]),
      .clock_good       (clock_good[camera]),
      .clock_count      (clock_count[camera]),
      .link_up          (link_up[camera]),
      .locked           (locked[camera]),
      .port_live        (port_live[camera]),
      .frame_status     (frame_status[camera]),
      .substitute_lines (substitute_lines[camera]),
      .blank_frames     (blank_frames[camera]),
      .partial_frames   (partial_frames[camera]),
      .dropped_lines    (dropped_lines[camera]),
      .down_frames      (down_frames[camera]),
      .down_drops       (down_drops[camera]),
      .return_packets   (return_packets[camera]),
      .return_aborts    (return_aborts[camera]),
      .write_enable     (write_strobe && address[15:8] == 8'h10 + 8'(camera)),
      .write_index      (register_index),
      .write_data       (write_data),
      .static_address   (static_address[camera]),
      .static_valid     (static_valid[camera]),
      .vlan_tag_drop    (vlan_tag_drop[camera]),
      .frame_strobe     (frame_strobe[camera]),
      .frame_stamp      (frame_stamp[camera]),
      .frame_flags      (frame_flags[camera]),
      .frame_count      (frame_count[camera]),
      .vlan_enable      (vlan_enable[camera]),
      .vlan_pcp         (vlan_pcp[camera]),
      .vlan_vid         (vlan_vid[camera]),
      .register_select  (register_select),
      .read_fetch       (request_delayed[0]),
      .read_block       (block_selected == 8'h10 + 8'(camera)),
      .read_started     (read_started),
      .read_taken       (read_taken),
      .register_data    (camera_data[camera]),
      .events           (camera_events[camera])
    );
  end

  // control mailboxes
  logic [31:0] mailbox_data;
  logic [3:0]  mailbox_events;

  regs_mailbox u_mailbox (
    .clk               (sys_clk),
    .rst               (sys_rst),
    .address           (address),
    .write_strobe      (write_strobe),
    .write_data        (write_data),
    .camera_in_reset   (soft_reset_sys),
    .register_data     (mailbox_data),
    .events            (mailbox_events),
    .queue_write       (queue_write),
    .queue_word        (queue_word),
    .queue_free        (queue_free),
    .rx_message_valid  (rx_message_valid),
    .rx_message_kind   (rx_message_kind),
    .rx_message_length (rx_message_length),
    .rx_read_index     (rx_read_index),
    .rx_read_word      (rx_read_word),
    .rx_release        (rx_release)
  );

  // writable registers
  logic [31:0] soft_reset, irq_status, irq_enable, scratch, irq_clear, irq_events;
  logic        phy_control;
  logic        write_global;

  assign write_global = write_strobe && global_selected;
  assign irq_clear    = write_global && register_index == 6'(REG_IRQ_CLEAR) ? write_data : '0;
  assign irq_events   = {12'b0, mailbox_events, camera_events[3], camera_events[2],
                         camera_events[1], camera_events[0]};

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      soft_reset   <= '0;
      irq_enable   <= '0;
      irq_status   <= '0;
      scratch      <= '0;
      phy_control  <= 1'b0;
      active_lines <= 11'd1536;
      line_period  <= 16'd2604;
      blank_lines  <= 8'd64;
    end else begin
      if (write_global)
        case (register_index)
          6'(REG_SOFT_RESET):         soft_reset   <= write_data & 32'h1F0F_0F0F;
          6'(REG_IRQ_ENABLE):         irq_enable   <= write_data & 32'h000F_FFFF;
          6'(REG_BLANK_ACTIVE_LINES): active_lines <= write_data[10:0];
          6'(REG_BLANK_LINE_PERIOD):  line_period  <= write_data[15:0];
          6'(REG_BLANK_LINES):        blank_lines  <= write_data[7:0];
          6'(REG_SCRATCH):            scratch      <= write_data;
          6'(REG_PHY_CONTROL):        phy_control  <= write_data[8];
          default: ;
        endcase

      // An event in the same cycle as a clear wins, so none is lost.
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      irq_n           <= 1'b1;
      soft_reset_lane <= '0;
      soft_reset_dec  <= '0;
      soft_reset_sys  <= '0;
    end else begin
      irq_n           <= !(|(irq_status & irq_enable));
      soft_reset_lane <= soft_reset[3:0];
      soft_reset_dec  <= soft_reset[11:8];
      soft_reset_sys  <= soft_reset[19:16];
    end

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      soft_reset_ethernet <= '0;
      soft_reset_rgmii    <= 1'b0;
    end else begin
      soft_reset_ethernet <= soft_reset[27:24];
      soft_reset_rgmii    <= soft_reset[28];
    end

  // Time counter. A read of the low half takes the high half in the same
  // cycle, and a write of the low half loads the high half staged before it.
  // The SPI slave fetches each word while the word before it is sent, so a
  // fetch of the low half may be the read-ahead at the end of a frame, which
  // the host never samples. The high half therefore follows the low half
  // onto MISO and is shown only once the host has taken the low half's
  // first bit.
  logic [31:0] time_high_staged, time_high_fetched, time_high_sent, time_high_read;
  logic [15:0] vlan_vid_drops;
  logic        time_low_fetch, time_low_fetched, time_low_sent;

  assign time_low_fetch = request_delayed[0] && block_selected == 8'h00 &&
                          register_select[REG_TIME_COUNT_LOW];

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      time_count        <= '0;
      time_epoch        <= '0;
      time_high_staged  <= '0;
      time_high_fetched <= '0;
      time_high_sent    <= '0;
      time_high_read    <= '0;
      time_low_fetched  <= 1'b0;
      time_low_sent     <= 1'b0;
      vlan_vid_drops    <= '0;
    end else begin
      if (write_global && register_index == 6'(REG_TIME_COUNT_LOW)) begin
        time_count <= {time_high_staged, write_data};
        time_epoch <= time_epoch + 1'b1;
      end else begin
        time_count <= time_count + 1'b1;
      end

      if (write_global && register_index == 6'(REG_TIME_COUNT_HIGH))
        time_high_staged <= write_data;
      if (read_taken && time_low_sent)
        time_high_read <= time_high_sent;
      if (read_started) begin
        time_low_sent  <= time_low_fetched;
        time_high_sent <= time_high_fetched;
      end
      if (request_delayed[0])
        time_low_fetched <= time_low_fetch;
      if (time_low_fetch)
        time_high_fetched <= time_count[63:32];

      if (vlan_vid_drop)
        vlan_vid_drops <= vlan_vid_drops + 1'b1;
    end

  // PHY management
  logic        mdio_start, mdio_busy, mdio_read;
  logic [4:0]  mdio_phy_address, mdio_register_address;
  logic [15:0] mdio_read_data;

  assign mdio_start = write_global && register_index == 6'(REG_MDIO_ACCESS) && write_data[31] &&
                      !mdio_busy;
  assign phy_reset  = phy_control;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      mdio_read             <= 1'b0;
      mdio_phy_address      <= '0;
      mdio_register_address <= '0;
    end else if (write_global && register_index == 6'(REG_MDIO_ACCESS) && !mdio_busy) begin
      mdio_read             <= write_data[26];
      mdio_phy_address      <= write_data[25:21];
      mdio_register_address <= write_data[20:16];
    end

  mdio_master u_mdio (
    .clk              (sys_clk),
    .rst              (sys_rst),
    .start            (mdio_start),
    .read             (write_data[26]),
    .phy_address      (write_data[25:21]),
    .register_address (write_data[20:16]),
    .write_data       (write_data[15:0]),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .mdc              (mdc_out),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in)
  );

  // Address table access. A command waits for the table to be free, pulses
  // its request, and ends once the table has dropped busy again. Index and
  // entry writes are ignored while a command is under way, so the table sees
  // them stable.
  typedef enum logic [1:0] {TABLE_IDLE, TABLE_ISSUE, TABLE_REQUEST, TABLE_WAIT} table_state_t;

  table_state_t table_state;
  logic         table_reading, table_write_allowed;
  logic [31:0]  table_entry_low, table_entry_high;

  assign table_write_allowed = write_global && table_state == TABLE_IDLE;
  assign table_write_entry   = {table_entry_high[31], table_entry_high[20], table_entry_high[17:0],
                                table_entry_low};

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      table_state      <= TABLE_IDLE;
      table_reading    <= 1'b0;
      table_read       <= 1'b0;
      table_write      <= 1'b0;
      table_index      <= '0;
      table_entry_low  <= '0;
      table_entry_high <= '0;
    end else begin
      table_read  <= 1'b0;
      table_write <= 1'b0;

      if (table_write_allowed)
        case (register_index)
          6'(REG_TABLE_INDEX):      table_index      <= write_data[9:0];
          6'(REG_TABLE_ENTRY_LOW):  table_entry_low  <= write_data;
          6'(REG_TABLE_ENTRY_HIGH): table_entry_high <= write_data & 32'h8013_FFFF;
          6'(REG_TABLE_COMMAND):
            if (write_data == TABLE_COMMAND_READ || write_data == TABLE_COMMAND_WRITE) begin
              table_reading <= write_data == TABLE_COMMAND_READ;
              table_state   <= TABLE_ISSUE;
            end
          default: ;
        endcase

      case (table_state)
        TABLE_ISSUE:
          if (!table_busy) begin
            table_read  <= table_reading;
            table_write <= !table_reading;
            table_state <= TABLE_REQUEST;
          end
        TABLE_REQUEST:
          table_state <= TABLE_WAIT;
        TABLE_WAIT:
          if (!table_busy) begin
            if (table_reading) begin
              table_entry_low  <= table_read_entry[31:0];
              table_entry_high <= {table_read_entry[51], 10'b0, table_read_entry[50], 2'b0,
                                   table_read_entry[49:32]};
            end
            table_state <= TABLE_IDLE;
          end
        default: ;
      endcase
    end

  // second read stage, global registers and camera blocks
  logic [31:0] global_fields [REGISTERS];
  logic [31:0] global_selected_data, global_data;

  always_comb begin
    for (int index = 0; index < REGISTERS; index++)
      global_fields[index] = '0;
    global_fields[REG_ID]                 = IDENTIFICATION;
    global_fields[REG_VERSION]            = VERSION;
    global_fields[REG_GLOBAL_STATUS]      = {16'b0, port_live, link_up, 5'b0, rgmii_clock_good,
                                             pll_dec_locked_sync, pll_sys_locked_sync};
    global_fields[REG_RGMII_CLOCK_COUNT]  = {16'b0, rgmii_clock_count};
    global_fields[REG_SOFT_RESET]         = soft_reset;
    global_fields[REG_IRQ_STATUS]         = irq_status;
    global_fields[REG_IRQ_ENABLE]         = irq_enable;
    global_fields[REG_BLANK_ACTIVE_LINES] = {21'b0, active_lines};
    global_fields[REG_BLANK_LINE_PERIOD]  = {16'b0, line_period};
    global_fields[REG_BLANK_LINES]        = {24'b0, blank_lines};
    global_fields[REG_SCRATCH]            = scratch;
    global_fields[REG_TIME_COUNT_LOW]     = time_count[31:0];
    global_fields[REG_PHY_CONTROL]        = {23'b0, phy_control, 8'b0};
    global_fields[REG_RGMII_RX_FRAMES]    = {16'b0, rgmii_rx_frames};
    global_fields[REG_MDIO_ACCESS]        = {mdio_busy, 4'b0, mdio_read, mdio_phy_address,
                                             mdio_register_address, mdio_read_data};
    global_fields[REG_MAC_TX_FRAMES]      = mac_tx_frames;
    global_fields[REG_MAC_TX_ABORTS]      = {16'b0, mac_tx_aborts};
    global_fields[REG_MAC_RX_FRAMES]      = mac_rx_frames;
    global_fields[REG_MAC_RX_ERRORS]      = {mac_rx_fcs_errors, mac_rx_length_errors};
    global_fields[REG_MAC_RX_DROPS]       = {mac_floods, mac_rx_overflows};
    global_fields[REG_TIME_COUNT_HIGH]    = time_high_read;
    global_fields[REG_MAC_VLAN_DROPS]     = {16'b0, vlan_vid_drops};
    global_fields[REG_TABLE_INDEX]        = {22'b0, table_index};
    global_fields[REG_TABLE_ENTRY_LOW]    = table_entry_low;
    global_fields[REG_TABLE_ENTRY_HIGH]   = table_entry_high;
    global_fields[REG_TABLE_COMMAND]      = {table_state != TABLE_IDLE, 31'b0};

    global_selected_data = '0;
    for (int index = 0; index < REGISTERS; index++)
      global_selected_data |= global_fields[index] & {32{register_select[index]}};
  end

  // third read stage, block select
  logic [7:0] block_delayed;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      global_data     <= '0;
      block_delayed   <= '0;
      request_delayed <= '0;
      read_data       <= '0;
    end else begin
      global_data     <= global_selected_data;
      block_delayed   <= block_selected;
      request_delayed <= {request_delayed[1:0], read_request};

      case (block_delayed)
        8'h00:   read_data <= global_data;
        8'h10:   read_data <= camera_data[0];
        8'h11:   read_data <= camera_data[1];
        8'h12:   read_data <= camera_data[2];
        8'h13:   read_data <= camera_data[3];
        8'h20, 8'h21, 8'h22, 8'h23:
                 read_data <= mailbox_data;
        default: read_data <= '0;
      endcase
    end

  assign read_valid = request_delayed[2];

endmodule
