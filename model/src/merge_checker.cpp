#include "camera_model/merge_checker.hpp"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

#include "camera_model/link_format.hpp"

namespace camera_model {

namespace {

std::string text(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* pattern, ...) {
  char buffer[512];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, arguments);
  va_end(arguments);
  return buffer;
}

double us(double ps) { return ps * 1.0e-6; }

} // namespace

MergeChecker::MergeChecker(const MergeConfig& config) : config_(config) {}

void MergeChecker::error(const std::string& message) { errors_.push_back(message); }

void MergeChecker::offer(int camera, const std::vector<uint8_t>& bytes, double ready_ps) {
  offered_[size_t(camera)].push_back(Offered{bytes, ready_ps});
}

void MergeChecker::offered_until(double time_ps) {
  offered_until_ = std::max(offered_until_, time_ps);
  while (!waiting_.empty() && waiting_.front().start_ps <= offered_until_) {
    RgmiiFrame frame = std::move(waiting_.front());
    waiting_.pop_front();
    judge(frame);
  }
  check_lost(offered_until_);
}

void MergeChecker::transmitted(const RgmiiFrame& frame) {
  waiting_.push_back(frame);
  offered_until(offered_until_);
}

void MergeChecker::camera_reset(int camera, double start_ps, double end_ps) {
  resets_[size_t(camera)].push_back(Reset{start_ps, end_ps, false});
}

void MergeChecker::merge_reset() { last_camera_ = -1; }

void MergeChecker::finish(double now_ps) {
  while (!waiting_.empty()) {
    RgmiiFrame frame = std::move(waiting_.front());
    waiting_.pop_front();
    judge(frame);
  }
  check_lost(now_ps);
}

bool MergeChecker::voidable(int camera, const Offered& offered) const {
  for (const Reset& reset : resets_[size_t(camera)])
    if (offered.ready_ps <= reset.end_ps + config_.allowance_ps)
      return true;
  return false;
}

bool MergeChecker::vlan_droppable(int camera, const Offered& offered, double until_ps) const {
  if (!vlan_tagged(offered.bytes))
    return false;
  for (const VlanTag& tag : vlan_.during(camera, offered.ready_ps, until_ps))
    if (tag.enable)
      return true;
  return false;
}

bool MergeChecker::excuse_missing(int camera, const Offered& offered, double until_ps) {
  if (vlan_droppable(camera, offered, until_ps)) {
    ++stats_.vlan_drops[size_t(camera)];
    return true;
  }
  if (voidable(camera, offered)) {
    ++stats_.voided[size_t(camera)];
    return true;
  }
  if (overflow_allowance_[size_t(camera)] > 0) {
    --overflow_allowance_[size_t(camera)];
    ++stats_.overflows[size_t(camera)];
    return true;
  }
  return false;
}

void MergeChecker::check_lost(double now_ps) {
  for (int k = 0; k < kCameras; ++k) {
    auto& queue = offered_[size_t(k)];
    while (!queue.empty() && queue.front().ready_ps + config_.allowance_ps + config_.lost_after_ps < now_ps) {
      if (!excuse_missing(k, queue.front(), now_ps))
        error(text("camera %d: the frame complete at %.3f us (%zu bytes) was never sent", k,
                   us(queue.front().ready_ps), queue.front().bytes.size()));
      queue.pop_front();
    }
  }
}

// Round robin: after camera p the merge takes the first of p+1, p+2, p+3
// and p with a complete frame. The choice falls between the end of the
// previous frame (less the lead) or the chosen frame's completion, whichever
// is later, and the start of the chosen frame.
void MergeChecker::check_order(int camera, const Offered& chosen, const RgmiiFrame& frame) {
  if (last_camera_ < 0)
    return;
  const double earliest = std::max(last_end_ps_ - config_.choice_lead_ps, chosen.ready_ps);
  const double latest = frame.start_ps;
  bool undecided = false;
  for (int step = 1; step <= kCameras; ++step) {
    int rival = (last_camera_ + step) % kCameras;
    if (rival == camera)
      break;
    const auto& queue = offered_[size_t(rival)];
    if (queue.empty() || voidable(rival, queue.front()) || vlan_droppable(rival, queue.front(), latest))
      continue;
    const Offered& head = queue.front();
    if (head.ready_ps + config_.allowance_ps <= earliest) {
      error(text("round robin: after camera %d the merge chose camera %d at %.3f us, but camera %d's frame was "
                 "complete by %.3f us",
                 last_camera_, camera, us(frame.start_ps), rival, us(head.ready_ps + config_.allowance_ps)));
      return;
    }
    if (head.ready_ps <= latest)
      undecided = true;
  }
  ++stats_.choices_checked;
  if (undecided)
    ++stats_.choices_undecided;
}

void MergeChecker::judge(const RgmiiFrame& frame) {
  const double start = us(frame.start_ps);

  bool preamble_good = frame.preamble.size() == 8 && frame.preamble.back() == 0xD5;
  for (size_t i = 0; preamble_good && i + 1 < frame.preamble.size(); ++i)
    preamble_good = frame.preamble[i] == 0x55;
  if (!preamble_good)
    error(text("frame at %.3f us: preamble and SFD are %zu bytes, not 7 x 0x55 and 0xD5", start,
               frame.preamble.size()));
  if (frame.gap_bytes != UINT64_MAX && frame.gap_bytes < 12)
    error(text("frame at %.3f us: inter-frame gap of %llu bytes", start, (unsigned long long)frame.gap_bytes));

  // A frame cut short by a reset: its bytes before the error byte begin the
  // camera's next frame
  if (frame.error) {
    ++stats_.aborted;
    for (int k = 0; k < kCameras; ++k) {
      auto& queue = offered_[size_t(k)];
      if (queue.empty())
        continue;
      size_t kept = frame.bytes.empty() ? 0 : frame.bytes.size() - 1;
      bool begins = false;
      for (const VlanTag& tag : vlan_.during(k, queue.front().ready_ps, frame.start_ps)) {
        std::optional<std::vector<uint8_t>> head = upstream_frame(queue.front().bytes, tag);
        begins = begins || (head && kept <= head->size() &&
                            std::equal(frame.bytes.begin(), frame.bytes.begin() + long(kept), head->begin()));
      }
      if (!begins)
        continue;
      for (Reset& reset : resets_[size_t(k)]) {
        if (reset.abort_used || frame.end_ps < reset.start_ps || frame.start_ps > reset.end_ps)
          continue;
        reset.abort_used = true;
        ++stats_.voided[size_t(k)];
        queue.pop_front();
        last_camera_ = k;
        last_end_ps_ = frame.end_ps;
        return;
      }
    }
    error(text("frame at %.3f us ended with a transmit error, and no camera reset explains it", start));
    return;
  }

  bool fcs_good = fcs_ok(frame.bytes.data(), frame.bytes.size());
  if (!fcs_good)
    error(text("frame at %.3f us (%zu bytes): bad FCS", start, frame.bytes.size()));

  // The merge reads VLAN_TAG between its choice and the first byte after the SFD
  const double first_byte = frame.start_ps + double(frame.preamble.size()) * 8000.0;
  for (int k = 0; k < kCameras; ++k) {
    auto& queue = offered_[size_t(k)];
    size_t index = queue.size();
    bool tagged = false;
    for (size_t i = 0; i < queue.size() && index == queue.size(); ++i) {
      const double choice = last_camera_ < 0 ? queue[i].ready_ps
                                             : std::max(queue[i].ready_ps, last_end_ps_ - config_.choice_lead_ps);
      std::vector<VlanTag> tags = vlan_.during(k, std::min(choice, first_byte), first_byte);
      for (const VlanTag& tag : tags) {
        std::optional<std::vector<uint8_t>> sent = upstream_frame(queue[i].bytes, tag);
        if (sent && *sent == frame.bytes) {
          index = i;
          tagged = tag.enable;
          if (tags.size() > 1)
            ++stats_.vlan_undecided;
          break;
        }
      }
    }
    if (index == queue.size())
      continue;
    for (size_t i = 0; i < index; ++i)
      if (!excuse_missing(k, queue[i], first_byte))
        error(text("camera %d: the frame complete at %.3f us was skipped, and a later one sent at %.3f us", k,
                   us(queue[i].ready_ps), start));
    check_order(k, queue[index], frame);
    queue.erase(queue.begin(), queue.begin() + long(index) + 1);
    ++stats_.frames[size_t(k)];
    if (tagged)
      ++stats_.tagged[size_t(k)];
    last_camera_ = k;
    last_end_ps_ = frame.end_ps;
    return;
  }

  // Altered on the way: blame the camera whose next frame has this source
  MacAddress source = source_of(frame.bytes);
  for (int k = 0; k < kCameras; ++k) {
    auto& queue = offered_[size_t(k)];
    if (queue.empty() || source_of(queue.front().bytes) != source)
      continue;
    // Compared with the frame as the camera's VLAN_TAG at the first byte makes it
    const VlanTag tag = vlan_.at(k, first_byte);
    const std::string setting = tag.enable ? text(", VLAN on with VID %d", tag.vid) : "";
    std::optional<std::vector<uint8_t>> expected = upstream_frame(queue.front().bytes, tag);
    if (!expected && frame.bytes == queue.front().bytes) {
      error(text("camera %d: frame at %.3f us carries a VLAN tag of the camera's own and must be dropped%s", k, start,
                 setting.c_str()));
    } else if (!expected) {
      error(text("camera %d: frame at %.3f us differs from its next frame, which carries a VLAN tag and must be "
                 "dropped%s",
                 k, start, setting.c_str()));
    } else {
      size_t first = 0;
      while (first < expected->size() && first < frame.bytes.size() && (*expected)[first] == frame.bytes[first])
        ++first;
      error(text("camera %d: frame at %.3f us differs from the one offered from byte %zu (%zu bytes, expected %zu%s)",
                 k, start, first, frame.bytes.size(), expected->size(), setting.c_str()));
    }
    queue.pop_front();
    last_camera_ = k;
    last_end_ps_ = frame.end_ps;
    return;
  }
  error(text("frame at %.3f us from %s (%zu bytes) was not offered by any camera", start,
             address_text(source).c_str(), frame.bytes.size()));
}

} // namespace camera_model
