// SPI master on the host pins, mode 0, and the register protocol on top of it
#pragma once

#include <deque>

#include "bench.h"

class SpiMaster : public Source {
 public:
  using Done = std::function<void(const std::vector<bool>& in, uint64_t end_time)>;

  SpiMaster(Bench& bench, uint8_t* sck, uint8_t* cs_n, uint8_t* mosi, uint8_t* miso, double sck_hz = 10e6);

  uint64_t next_time() const override { return phase_ == Phase::idle ? never : next_time_; }
  void fire(uint64_t now) override;

  // Bits go out most significant first; MISO is read at every rising edge of SCK.
  // A queued transfer starts once the bus is free and not before not_before.
  void queue(const std::vector<bool>& out, Done done, uint64_t not_before = 0);
  std::vector<bool> transfer(const std::vector<bool>& out);

  bool idle() const { return phase_ == Phase::idle && waiting_.empty(); }
  uint64_t last_start() const { return last_start_; }

 private:
  enum class Phase { idle, select, low, high, deselect, gap };
  struct Transfer {
    std::vector<bool> out;
    Done done;
    uint64_t not_before;
  };
  void begin_next(uint64_t now);

  Bench& bench_;
  uint8_t* sck_;
  uint8_t* cs_n_;
  uint8_t* mosi_;
  uint8_t* miso_;
  uint64_t half_period_;
  Phase phase_ = Phase::idle;
  uint64_t next_time_ = never;
  std::deque<Transfer> waiting_;
  Transfer current_;
  std::vector<bool> in_;
  size_t bit_ = 0;
  uint64_t last_start_ = 0;
};

// Register access: command byte, 16-bit byte address, 32-bit data, MSB first,
// with a dummy byte ahead of read data
class Registers {
 public:
  static constexpr uint8_t command_write = 0x02;
  static constexpr uint8_t command_read = 0x03;

  explicit Registers(SpiMaster& spi) : spi_(spi) {}

  uint32_t read(uint16_t address);
  // Words from consecutive registers in one frame
  std::vector<uint32_t> read_burst(uint16_t address, int words);
  void write(uint16_t address, uint32_t value);
  // Words to consecutive registers in one frame
  void write_burst(uint16_t address, const std::vector<uint32_t>& values);
  void read_later(uint16_t address, std::function<void(uint32_t value, uint64_t end_time)> done,
                  uint64_t not_before = 0);
  void write_later(uint16_t address, uint32_t value, uint64_t not_before = 0,
                   std::function<void(uint64_t end_time)> done = nullptr);

  static std::vector<bool> read_frame(uint16_t address, int words = 1);
  static std::vector<bool> write_frame(uint16_t address, uint32_t value);
  static std::vector<bool> write_frame(uint16_t address, const std::vector<uint32_t>& values);
  static uint32_t read_value(const std::vector<bool>& in);

 private:
  SpiMaster& spi_;
};

// Register addresses
namespace address {
constexpr uint16_t id = 0x0000;
constexpr uint16_t version = 0x0004;
constexpr uint16_t global_status = 0x0008;
constexpr uint16_t rgmii_clock_count = 0x000C;
constexpr uint16_t soft_reset = 0x0010;
constexpr uint16_t irq_status = 0x0014;
constexpr uint16_t irq_enable = 0x0018;
constexpr uint16_t irq_clear = 0x001C;
constexpr uint16_t blank_active_lines = 0x0020;
constexpr uint16_t blank_line_period = 0x0024;
constexpr uint16_t blank_lines = 0x0028;
constexpr uint16_t scratch = 0x002C;
constexpr uint16_t time_count_low = 0x0030;
constexpr uint16_t rgmii_rx_frames = 0x0038;
constexpr uint16_t mdio_access = 0x003C;
constexpr uint16_t mac_tx_frames = 0x0040;
constexpr uint16_t mac_tx_aborts = 0x0044;
constexpr uint16_t mac_rx_frames = 0x0048;
constexpr uint16_t mac_rx_errors = 0x004C;   // FCS or RX_ER, length
constexpr uint16_t mac_rx_drops = 0x0050;    // unknown unicast floods, receive FIFO overflows
constexpr uint16_t time_count_high = 0x0054;
constexpr uint16_t mac_vlan_drops = 0x0058;  // frames whose VID selected no camera
constexpr uint16_t table_index = 0x0060;
constexpr uint16_t table_entry_low = 0x0064;
constexpr uint16_t table_entry_high = 0x0068;
constexpr uint16_t table_command = 0x006C;

// Camera health block; where two 16-bit counters share a register the
// second named is in bits 15:0
enum CameraRegister : uint16_t {
  camera_status = 0x00,         // lane clock count, flags
  alignment = 0x04,             // searches, bad headers
  delay_taps = 0x08,
  slip_deskew = 0x0C,
  beats = 0x10,
  codewords = 0x14,
  corrected_codewords = 0x18,
  corrected_symbols = 0x1C,
  uncorrectable = 0x20,
  matrix_events = 0x24,         // breaks, abandoned matrices
  container_events = 0x28,      // pointer mismatches, sync losses
  lines_committed = 0x2C,
  line_losses = 0x30,           // overflows, aborted
  traffic = 0x34,               // control, Ethernet
  link_events = 0x38,           // dropouts, lock losses
  port_lines = 0x3C,            // partial frames, substitute lines
  blank_frames = 0x40,
  health_end = 0x44,
  frame_timestamp_low = 0x44,   // a read latches FRAME_TIMESTAMP_HIGH and FRAME_INFO
  vlan_tag = 0x48,              // enable 31, PCP 15:13, VID 11:0
  frame_timestamp_high = 0x4C,
  up_frames = 0x50,
  up_drops = 0x54,              // bad, overflow
  down_frames = 0x58,
  down_drops = 0x5C,            // aborted return packets, downstream FIFO full
  static_address_low = 0x60,
  static_address_high = 0x64,   // address 47:32, bit 31 valid
  control_events = 0x68,        // upstream messages dropped, received
  return_packets = 0x6C,
  frame_info = 0x70,            // frame count, timestamp flags
  vlan_events = 0x74,           // tagged camera frames dropped
};
inline uint16_t camera(int index, uint16_t offset) { return uint16_t(0x1000 + 0x100 * index + offset); }

// Control mailboxes of camera k
enum MailboxRegister : uint16_t {
  tx_control = 0x00,  // kind 7:0, length 22:16, send 31
  tx_status = 0x04,   // queue free 9:0, refused 31 (W1C), refused count 23:16
  rx_status = 0x08,   // waiting 31, kind 7:0, length 22:16
  rx_control = 0x0C,  // release 0
  tx_data = 0x40,
  rx_data = 0x80,
};
inline uint16_t mailbox(int index, uint16_t offset) { return uint16_t(0x2000 + 0x100 * index + offset); }
inline uint32_t high(uint32_t value) { return value >> 16; }
inline uint32_t low(uint32_t value) { return value & 0xFFFF; }
}  // namespace address

// Bits of the camera status register
namespace status_bit {
constexpr uint32_t link_up = 1u << 0;
constexpr uint32_t locked = 1u << 1;
constexpr uint32_t aligned = 1u << 2;
constexpr uint32_t searching = 1u << 3;
constexpr uint32_t lane_stale = 1u << 4;
constexpr uint32_t dec_stale = 1u << 5;
constexpr uint32_t clock_good = 1u << 6;
constexpr uint32_t port_live = 1u << 7;
constexpr uint32_t frame_status = 1u << 8;
}  // namespace status_bit
