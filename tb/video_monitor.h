// Video port receiver: VFV, VLV, VFLAG and VD sampled on the rising edge of VCLK
#pragma once

#include "bench.h"

constexpr int line_pixels = 2048;

struct ObservedLine {
  std::vector<uint16_t> pixels;
  std::vector<uint8_t> flags;  // VFLAG with each pixel
  uint64_t start_time = 0;     // VCLK edge of pixel 0
  uint64_t end_time = 0;       // VCLK edge of the last pixel

  // First pixel with VFLAG high, or the line length when there is none
  size_t first_flag() const;
  bool any_flag() const { return first_flag() < flags.size(); }
  bool flag_falls() const;
  bool all_zero() const;
};

class PortListener {
 public:
  virtual ~PortListener() = default;
  virtual void frame_start(int port, uint64_t time) = 0;
  // VD from the rise of VFV (cycle 0) to the first line, at most 32 cycles
  virtual void frame_lead(int port, uint64_t time, const std::vector<uint16_t>& data) = 0;
  virtual void line(int port, const ObservedLine& line) = 0;
  virtual void frame_end(int port, uint64_t time) = 0;
};

struct PortPins {
  uint8_t* clock;
  uint16_t* data;
  uint8_t* frame_valid;
  uint8_t* line_valid;
  uint8_t* flag;
};

class VideoMonitor : public Observer {
 public:
  VideoMonitor(int port, const PortPins& pins, PortListener* listener);
  void sample(uint64_t now) override;

  uint64_t edges() const { return edges_; }
  uint64_t lines() const { return lines_; }
  uint64_t frames() const { return frames_; }
  uint64_t last_edge() const { return last_edge_; }
  // A reset of the port's own logic cuts the line in flight; protocol
  // breaks up to this time are counted instead of reported
  void excuse_until(uint64_t time) { excused_until_ = time; }
  uint64_t excused() const { return excused_; }
  // Edges before this time are not observed at all, for a start from random
  // flop values, where the port shows whatever its flops held before reset
  void observe_from(uint64_t time) { observe_from_ = time; }
  bool line_valid() const { return line_valid_; }
  // Self-test: VD reads 1 at the first edge between two lines after the given time
  void tamper_gap_after(uint64_t time) { tamper_gap_after_ = time; }

 private:
  void edge(uint64_t now);

  int port_;
  PortPins pins_;
  PortListener* listener_;
  uint8_t last_clock_ = 0;
  bool frame_valid_ = false;
  bool line_valid_ = false;
  ObservedLine line_;
  uint64_t edges_ = 0, lines_ = 0, frames_ = 0, last_edge_ = 0;
  uint64_t excused_until_ = 0, excused_ = 0;
  uint64_t observe_from_ = 0;
  void protocol(uint64_t now, const std::string& kind, const std::string& text);

  // Lead of the frame in progress, and VD outside VLV elsewhere
  static constexpr size_t lead_cycles = 32;
  uint64_t tamper_gap_after_ = never;
  bool collecting_lead_ = false;
  uint64_t lead_time_ = 0;
  std::vector<uint16_t> lead_;
};
