// Gigabit PHY on the RGMII pins: sends downstream frames, receives the merge's frames
#pragma once

#include <algorithm>
#include <deque>
#include <functional>

#include "bench.h"
#include "camera_model/merge_checker.hpp"

struct RgmiiPins {
  uint8_t* rxc;
  uint8_t* rx_ctl;
  uint8_t* rxd;
  uint8_t* txc;
  uint8_t* tx_ctl;
  uint8_t* txd;
};

struct RgmiiSendOptions {
  int preamble_bytes = 7;
  int gap_bytes = 12;  // idle byte times after the frame
  int error_byte = -1; // RX_ER with this byte after the SFD
};

// The PHY's internal delay puts each RXD and RX_CTL change a quarter period
// ahead of the next RXC edge, so the data are stable around both edges.
// RXC comes from the bench's own crystal (rx_clock). On transmit the PHY has
// its internal delay on: TXD and TX_CTL are taken 1.8 ns after each TXC edge
// at the pins (the low nibble and TX_EN after the rising edge, the high
// nibble and TX_EN xor TX_ER after the falling edge), and any change of them
// from 0.9 to 2.7 ns after an edge is a timing failure.
class RgmiiPhy : public Source, public Observer {
 public:
  RgmiiPhy(const RgmiiPins& pins, const ClockSource& rx_clock);

  // Receive side of the bridge
  void send(const std::vector<uint8_t>& frame, const RgmiiSendOptions& options = {});
  bool sending() const { return !slots_.empty(); }
  // Byte times queued for the receive pins, preamble and gaps included
  size_t queued_bytes() const { return slots_.size(); }
  uint64_t frames_sent() const { return frames_sent_; }
  // While paused the PHY leaves RXD and RX_CTL to the test
  void pause(bool paused) { paused_ = paused; }

  // Transmit side of the bridge
  std::function<void(const camera_model::RgmiiFrame& frame)> on_frame;
  // Called as the start delimiter of each transmitted frame is taken
  std::function<void(uint64_t time)> on_delimiter;
  uint64_t frames_received() const { return frames_received_; }
  uint64_t false_carrier() const { return false_carrier_; }  // TX_ER without TX_EN

  uint64_t next_time() const override { return std::min(data_time_, transmit_sample_time_); }
  void fire(uint64_t now) override;
  void sample(uint64_t now) override;

 private:
  struct Slot {
    uint8_t data;
    bool valid;
    bool error;
  };
  void drive_receive();
  void take_transmit_sample();
  void take_byte(uint8_t byte, bool enable, bool error, uint64_t time);

  RgmiiPins pins_;
  const ClockSource& rx_clock_;
  uint64_t data_time_;
  std::deque<Slot> slots_;
  Slot current_{0, false, false};
  bool paused_ = false;
  uint64_t frames_sent_ = 0;

  uint8_t last_txc_ = 0;
  uint8_t last_transmit_pins_ = 0;
  uint64_t edge_time_ = never;
  bool edge_rising_ = false;
  uint64_t transmit_sample_time_ = never;
  uint8_t low_nibble_ = 0;
  bool enable_ = false;
  uint64_t rise_time_ = 0;
  bool in_frame_ = false;
  bool delimiter_seen_ = false;
  bool seen_frame_ = false;
  uint64_t idle_bytes_ = 0;
  std::vector<uint8_t> raw_;
  camera_model::RgmiiFrame frame_;
  uint64_t frames_received_ = 0;
  uint64_t false_carrier_ = 0;
};
