// Check of the frames on RGMII transmit against the frames each camera offered
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "camera_model/ethernet.hpp"

namespace camera_model {

// One frame as the PHY saw it on TXD and TX_CTL
struct RgmiiFrame {
  std::vector<uint8_t> preamble; // bytes up to and including the SFD
  std::vector<uint8_t> bytes;    // after the SFD, FCS included
  bool error = false;            // TX_ER in any byte
  double start_ps = 0.0;         // first preamble byte
  double end_ps = 0.0;           // TX_EN low again
  uint64_t gap_bytes = UINT64_MAX; // byte times with TX_EN low before it, UINT64_MAX for the first
};

struct MergeConfig {
  // A frame is complete in the bridge no earlier than its reference time and
  // no later than that plus allowance_ps
  double allowance_ps = 10.0e6;
  // The merge may choose its next frame this long before the previous one ends
  double choice_lead_ps = 200.0e3;
  // A frame not sent this long after allowance_ps is lost
  double lost_after_ps = 200.0e6;
};

struct MergeStats {
  std::array<uint64_t, kCameras> frames{};   // sent and matched
  std::array<uint64_t, kCameras> tagged{};   // of these, sent with a VLAN tag inserted
  std::array<uint64_t, kCameras> vlan_drops{}; // tagged camera frames dropped while the camera's VLAN was on
  uint64_t vlan_undecided = 0;    // frames whose window held two VLAN_TAG values
  std::array<uint64_t, kCameras> voided{};   // missing or cut short after a declared reset
  std::array<uint64_t, kCameras> overflows{}; // missing, excused by allow_overflow
  uint64_t choices_checked = 0;   // round-robin choices with at least one rival decided
  uint64_t choices_undecided = 0; // a rival's completion fell inside the allowance
  uint64_t aborted = 0;           // frames sent with TX_ER
};

class MergeChecker {
public:
  explicit MergeChecker(const MergeConfig& config);

  // A frame that camera k's reference delivered, complete at ready_ps
  // (LinkClock::word_time of the completing word + 1). Frames of a camera
  // must come in order.
  void offer(int camera, const std::vector<uint8_t>& bytes, double ready_ps);
  // Every frame complete by time_ps has been offered. A transmitted frame
  // is judged once this has passed its start.
  void offered_until(double time_ps);

  void transmitted(const RgmiiFrame& frame);

  // Camera k's upstream FIFO was in reset from start_ps to end_ps: its
  // frames complete before end_ps + allowance_ps may be missing, and one may
  // end with a transmit error
  void camera_reset(int camera, double start_ps, double end_ps);
  // The merge was reset, so its round-robin position is unknown
  void merge_reset();
  // The bridge counted so many upstream FIFO overflows for camera k
  void allow_overflow(int camera, uint64_t frames) { overflow_allowance_[size_t(camera)] += frames; }

  // Camera k's VLAN_TAG took this value at time_ps. The merge reads it once
  // per frame, between its choice and the frame's first byte after the SFD,
  // so a frame whose window holds a write may follow either value, but one
  // value whole.
  void vlan_write(int camera, double time_ps, uint32_t written) { vlan_.write(camera, time_ps, written); }
  const VlanHistory& vlan() const { return vlan_; }

  // Judges what is left and reports frames lost by now_ps
  void finish(double now_ps);

  size_t pending(int camera) const { return offered_[size_t(camera)].size(); }
  // Camera k's oldest offered frame not yet sent, or nullptr
  const std::vector<uint8_t>* next_frame(int camera, double* ready_ps = nullptr) const {
    const auto& queue = offered_[size_t(camera)];
    if (queue.empty())
      return nullptr;
    if (ready_ps != nullptr)
      *ready_ps = queue.front().ready_ps;
    return &queue.front().bytes;
  }
  size_t waiting() const { return waiting_.size(); }
  const MergeStats& stats() const { return stats_; }
  const std::vector<std::string>& errors() const { return errors_; }

private:
  struct Offered {
    std::vector<uint8_t> bytes;
    double ready_ps;
  };
  struct Reset {
    double start_ps;
    double end_ps;
    bool abort_used;
  };

  void judge(const RgmiiFrame& frame);
  bool voidable(int camera, const Offered& offered) const;
  bool excuse_missing(int camera, const Offered& offered, double until_ps);
  // The frame carries a tag and the camera's VLAN was on at some time from
  // its completion to until_ps, so the merge may have dropped it
  bool vlan_droppable(int camera, const Offered& offered, double until_ps) const;
  void check_order(int camera, const Offered& chosen, const RgmiiFrame& frame);
  void check_lost(double now_ps);
  void error(const std::string& text);

  MergeConfig config_;
  VlanHistory vlan_;
  std::array<std::deque<Offered>, kCameras> offered_;
  std::array<std::vector<Reset>, kCameras> resets_;
  std::array<uint64_t, kCameras> overflow_allowance_{};
  std::deque<RgmiiFrame> waiting_;
  double offered_until_ = 0.0;
  int last_camera_ = -1;
  double last_end_ps_ = 0.0;
  MergeStats stats_;
  std::vector<std::string> errors_;
};

} // namespace camera_model
