// SPI slave, mode 0, oversampled by sys_clk
//
// SCK, CS_N and MOSI pass through two-flop synchronizers, and every SCK edge is
// found by comparing the synchronized level with its last value. A frame is a
// command byte, a 16-bit byte address and then 32-bit data words, MSB first;
// reads have a dummy byte before the data. Words continue at address + 4 while
// CS_N stays low. Read data are fetched ahead of the word that sends them.
module spi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic [15:0] address,
  output logic        read_request,
  output logic        read_started,     // the word fetched last goes onto MISO
  output logic        read_taken,       // and the host samples its first bit
  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic        write_strobe,
  output logic [31:0] write_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // pin synchronizers
  logic sck, cs_n, mosi, sck_last;

  sync_bit u_sck_sync  (.clk (clk), .rst (rst), .in (spi_sck),  .out (sck));
  sync_bit u_mosi_sync (.clk (clk), .rst (rst), .in (spi_mosi), .out (mosi));

  // CS_N is synchronized through reset, so that a frame whose CS_N fell before
  // the reset ended is seen as such and ignored until CS_N rises.
  sync_bit u_cs_n_sync (.clk (clk), .rst (1'b0), .in (spi_cs_n), .out (cs_n));

  logic armed, selected;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sck_last <= 1'b0;
      armed    <= 1'b0;
    end else begin
      sck_last <= sck;
      if (cs_n) armed <= 1'b1;
    end

  logic sck_rise, sck_fall;

  assign selected = !cs_n && armed;
  assign sck_rise = selected && sck && !sck_last;
  assign sck_fall = selected && !sck && sck_last;

  // frame fields
  typedef enum logic [2:0] {
    FIELD_COMMAND, FIELD_ADDRESS, FIELD_DUMMY, FIELD_DATA, FIELD_IGNORE
  } field_t;

  field_t      field;
  logic        reading;
  logic [4:0]  bit_count;
  logic [4:0]  out_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out, next_word;
  logic [31:0] shifted;

  assign shifted = {shift_in, mosi};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      field        <= FIELD_COMMAND;
      reading      <= 1'b0;
      bit_count    <= '0;
      out_count    <= '0;
      shift_in     <= '0;
      shift_out    <= '0;
      next_word    <= '0;
      address      <= '0;
      read_request <= 1'b0;
      read_started <= 1'b0;
      read_taken   <= 1'b0;
      write_strobe <= 1'b0;
      write_data   <= '0;
      spi_miso     <= 1'b0;
    end else begin
      read_request <= 1'b0;
      read_started <= 1'b0;
      read_taken   <= 1'b0;
      write_strobe <= 1'b0;

      if (read_valid)
        next_word <= read_data;

      if (!selected) begin
        field     <= FIELD_COMMAND;
        reading   <= 1'b0;
        bit_count <= '0;
        out_count <= '0;
        spi_miso  <= 1'b0;
      end else begin
        // The word put on MISO at the last falling edge is sent only if a
        // rising edge follows before CS_N rises
        if (sck_rise && field == FIELD_DATA && reading && out_count == 5'd1)
          read_taken <= 1'b1;

        // input bits on the rising edge
        if (sck_rise) begin
          shift_in  <= shifted[30:0];
          bit_count <= bit_count + 1'b1;

          case (field)
            FIELD_COMMAND:
              if (bit_count == 5'd7) begin
                bit_count <= '0;
                reading   <= shifted[7:0] == COMMAND_READ;
                if (shifted[7:0] == COMMAND_READ || shifted[7:0] == COMMAND_WRITE)
                  field <= FIELD_ADDRESS;
                else
                  field <= FIELD_IGNORE;
              end
            FIELD_ADDRESS:
              if (bit_count == 5'd15) begin
                bit_count    <= '0;
                address      <= shifted[15:0];
                read_request <= reading;
                if (reading) field <= FIELD_DUMMY;
                else         field <= FIELD_DATA;
              end
            FIELD_DUMMY:
              if (bit_count == 5'd7) begin
                bit_count <= '0;
                field     <= FIELD_DATA;
              end
            FIELD_DATA:
              if (bit_count == 5'd31 && !reading) begin
                write_strobe <= 1'b1;
                write_data   <= shifted;
              end
            default: ;
          endcase
        end

        // A write strobe leaves with the address of its own word, and the
        // address moves on in the next cycle.
        if (write_strobe)
          address <= address + 16'd4;

        // output bits on the falling edge
        if (sck_fall && field == FIELD_DATA && reading) begin
          out_count <= out_count + 1'b1;
          if (out_count == '0) begin
            spi_miso     <= next_word[31];
            shift_out    <= {next_word[30:0], 1'b0};
            address      <= address + 16'd4;
            read_request <= 1'b1;
            read_started <= 1'b1;
          end else begin
            spi_miso  <= shift_out[31];
            shift_out <= {shift_out[30:0], 1'b0};
          end
        end
      end
    end

endmodule
