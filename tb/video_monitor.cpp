#include "video_monitor.h"

size_t ObservedLine::first_flag() const {
  for (size_t x = 0; x < flags.size(); x++)
    if (flags[x]) return x;
  return flags.size();
}

bool ObservedLine::flag_falls() const {
  for (size_t x = 1; x < flags.size(); x++)
    if (flags[x - 1] && !flags[x]) return true;
  return false;
}

bool ObservedLine::all_zero() const {
  for (uint16_t pixel : pixels)
    if (pixel != 0) return false;
  return true;
}

VideoMonitor::VideoMonitor(int port, const PortPins& pins, PortListener* listener)
    : port_(port), pins_(pins), listener_(listener) {
  line_.pixels.reserve(line_pixels);
  line_.flags.reserve(line_pixels);
}

void VideoMonitor::protocol(uint64_t now, const std::string& kind, const std::string& text) {
  if (now <= excused_until_)
    excused_++;
  else
    failures.report(kind, text);
}

void VideoMonitor::sample(uint64_t now) {
  uint8_t clock = *pins_.clock & 1;
  if (clock && !last_clock_ && now >= observe_from_) edge(now);
  last_clock_ = clock;
}

void VideoMonitor::edge(uint64_t now) {
  bool frame_valid = *pins_.frame_valid & 1;
  bool line_valid = *pins_.line_valid & 1;
  bool flag = *pins_.flag & 1;
  uint16_t data = *pins_.data;
  if (now > tamper_gap_after_ && frame_valid && !line_valid && !collecting_lead_ && line_valid_) {
    tamper_gap_after_ = never;
    data = 1;
    printf("self-test: VD of port %d read as 1 at %s, after a line\n", port_, time_text(now).c_str());
  }
  edges_++;
  last_edge_ = now;

  // Frame start
  if (frame_valid && !frame_valid_) {
    frames_++;
    listener_->frame_start(port_, now);
    collecting_lead_ = true;
    lead_time_ = now;
    lead_.clear();
  }

  // The lead carries the timestamp words, and VD is zero in every other
  // cycle without VLV
  if (collecting_lead_ && frame_valid && !line_valid) lead_.push_back(data);
  bool in_lead = collecting_lead_;
  if (collecting_lead_ && (!frame_valid || line_valid || lead_.size() == lead_cycles)) {
    collecting_lead_ = false;
    listener_->frame_lead(port_, lead_time_, lead_);
  }
  if (!line_valid && !in_lead && data != 0)
    protocol(now, "VD outside VLV", format("port %d at %s: VD is 0x%04x with VLV low, outside the frame's lead",
                                           port_, time_text(now).c_str(), data));
  if (line_valid && !frame_valid)
    protocol(now, "VLV outside VFV", format("port %d at %s", port_, time_text(now).c_str()));

  // Pixels
  if (line_valid) {
    if (!line_valid_) {
      line_.pixels.clear();
      line_.flags.clear();
      line_.start_time = now;
    }
    line_.pixels.push_back(data);
    line_.flags.push_back(flag);
    line_.end_time = now;
  }

  // Line end
  if (!line_valid && line_valid_) {
    lines_++;
    if (line_.pixels.size() != line_pixels)
      protocol(now, "line length", format("port %d line ending at %s has %zu pixels", port_,
                                            time_text(now).c_str(), line_.pixels.size()));
    listener_->line(port_, line_);
  }

  // Frame end
  if (!frame_valid && frame_valid_) {
    if (line_valid_)
      protocol(now, "VFV fell inside a line", format("port %d at %s", port_, time_text(now).c_str()));
    listener_->frame_end(port_, now);
  }

  frame_valid_ = frame_valid;
  line_valid_ = line_valid;
}
