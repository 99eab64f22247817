#include "port_check.h"

#include <cmath>
#include <cstring>

using camera_model::CommittedLine;
using camera_model::kLinePixels;
using camera_model::PortEvent;
using camera_model::StampExpectation;
using camera_model::StampOutcome;

static uint64_t digest(const void* data, size_t bytes, uint64_t seed) {
  const uint8_t* byte = static_cast<const uint8_t*>(data);
  uint64_t hash = seed ^ 0xCBF29CE484222325ull;
  for (size_t i = 0; i < bytes; i++) hash = (hash ^ byte[i]) * 0x100000001B3ull;
  return hash;
}

// The port decides a frame start a few cycles before VFV rises, and the
// commit times of the reference are estimates, so the model runs this far
// past each observation. The reference is pulled just as far: a line commits
// over 2 us after the word that completes it, so every line that commits in
// that time is known.
static constexpr uint64_t decision_slack = 2 * ps_per_us;

PortCheck::PortCheck(int port, camera_model::CameraLink& link, int active_lines,
                     const camera_model::PortTiming& timing)
    : port_(port), link_(link), active_lines_(active_lines), timing_(timing), model_(active_lines, timing) {}

std::string PortCheck::where(uint64_t time) const { return format("port %d at %s", port_, time_text(time).c_str()); }

// Bring the reference up to the word now at the pins and pick up its breaks
void PortCheck::sync(uint64_t time) {
  link_.reference.advance(link_.clock.word_at(double(time + decision_slack)));
  auto& breaks = link_.reference.breaks();
  while (breaks_seen_ < breaks.size()) {
    breaks_seen_++;
    stats_.reference_breaks++;
    break_until_ = std::max(break_until_, time + 600 * ps_per_us);
    // The port's timer would otherwise be followed through the link's loss
    go_loose(time);
  }
}

void PortCheck::expect_break(uint64_t time, uint64_t window) { break_until_ = std::max(break_until_, time + window); }

bool PortCheck::next_event(uint64_t time, PortEvent& event) {
  auto& lines = link_.reference.lines();
  const double horizon = double(time + decision_slack);
  while (!lines.empty() && camera_model::commit_time_ps(link_.clock, lines.front()) <= horizon) {
    if (lines.front().sequence != next_sequence_) {
      failures.report("reference retention", format("port %d: committed lines %llu to %llu were dropped before use",
                                                    port_, (unsigned long long)next_sequence_,
                                                    (unsigned long long)lines.front().sequence - 1));
      next_sequence_ = lines.front().sequence;
    }
    model_.push(lines.front(), camera_model::commit_time_ps(link_.clock, lines.front()));
    taken_.push_back(lines.front());
    if (taken_.size() > 8) taken_.pop_front();
    frame_tags_.push_back({lines.front().sequence, lines.front().frame_tag});
    if (frame_tags_.size() > 64) frame_tags_.pop_front();
    next_sequence_++;
    lines.pop_front();
  }
  model_.advance(horizon);
  if (model_.events().empty()) return false;
  event = model_.events().front();
  model_.events().pop_front();
  return true;
}

// Lines that the model took but the port has not shown go back to the
// reference, so that the loose check can still find them
void PortCheck::go_loose(uint64_t time) {
  if (!exact_) return;
  exact_ = false;
  frame_exact_ = false;
  stats_.loose_since.push_back(time);
  auto& lines = link_.reference.lines();
  while (!taken_.empty()) {
    if (lines.empty() || taken_.back().sequence < lines.front().sequence) lines.push_front(taken_.back());
    taken_.pop_back();
  }
}

void PortCheck::deviation(uint64_t time, const std::string& kind, const std::string& text) {
  if (break_pending(time)) {
    stats_.excused++;
  } else {
    failures.report(kind, where(time) + ": " + text);
  }
  go_loose(time);
}

void PortCheck::check_frame_start(uint64_t time) {
  sync(time);
  stats_.frames++;
  record_.push_back({time, 1});
  frame_start_time_ = time;
  frame_lines_ = 0;
  frame_blank_lines_ = 0;
  frame_exact_ = exact_;
  overflow_in_frame_ = false;
  frame_opening_known_ = false;
  lead_seen_ = false;
  stamp_pending_ = false;
  frame_blank_flag_ = false;
  if (!exact_) return;

  PortEvent event;
  if (!next_event(time, event)) {
    deviation(time, "frame start", "VFV rose with no committed line waiting in the reference");
    return;
  }
  if (event.kind != PortEvent::kFrameStart)
    deviation(time, "frame start", event.kind == PortEvent::kLine ? "VFV rose where the reference continues a frame"
                                                                   : "VFV rose where the reference ends a frame");
  else {
    frame_opening_ = event.opening;
    frame_opening_known_ = true;
  }
  own_status_ = false;
}

// The stamp words are judged against the model's opening of the frame when
// the check was exact at VFV, and otherwise once the frame's first line or
// its end shows what it was
void PortCheck::check_frame_lead(const Observation& observation) {
  frame_vfv_ = observation.time;
  frame_count_ = observation.frame_count;
  lead_seen_ = true;
  camera_model::StampWords words;
  std::string error = camera_model::read_lead(observation.lead_data.data(), observation.lead_data.size(), words);
  if (tamper_stamp_ && frame_opening_known_ && frame_opening_.kind == camera_model::FrameOpening::kLineZero) {
    tamper_stamp_ = false;
    words.stamp += 25;
    printf("self-test: the stamp of port %d's frame at %s raised by 25 counts\n", port_, time_text(frame_vfv_).c_str());
  }
  frame_stamp_ = words;
  frame_blank_flag_ = words.flags & camera_model::kStampBlank;
  frame_words_.push_back({frame_vfv_, frame_count_, words, false});
  if (frame_words_.size() > 64) frame_words_.pop_front();
  if (!error.empty()) failures.report("stamp words", where(frame_vfv_) + ": " + error);
  if (stamps_ == nullptr) return;
  if (print_stamps && !frame_opening_known_)
    printf("%s: frame count %u, lead of %zu cycles, stamp %llu, flags 0x%04x, waits for its first line\n",
           where(frame_vfv_).c_str(), unsigned(frame_count_), observation.lead_data.size(),
           (unsigned long long)words.stamp, unsigned(words.flags));

  if (frame_opening_known_)
    judge_stamp(stamps_->camera_frame(frame_opening_, double(frame_vfv_), frame_count_), "frame opened");
  else
    stamp_pending_ = true;
}

void PortCheck::judge_stamp(StampExpectation expected, const char* how) {
  stamp_pending_ = false;
  if (expected.line_zero) {
    const double mark = double(expected.line_zero->matrix_pin_ps);
    for (const auto& reset : port_resets_)
      if (mark <= double(reset.second) + 1e6 && double(frame_vfv_) > double(reset.first))
        expected.outcomes.push_back({StampOutcome::kZero, camera_model::kStampNoMark});
  }
  camera_model::StampCheck result = stamps_->check(expected, frame_stamp_);
  if (!frame_words_.empty()) {
    frame_words_.back().judged = result.ok;
    if (result.ok && expected.outcomes[size_t(result.outcome)].value == StampOutcome::kPinTime) {
      frame_words_.back().header = expected.line_zero->header;
      frame_words_.back().error_ps = result.error_ps;
    }
  }
  if (!result.ok) {
    if (break_pending(frame_vfv_)) {
      stats_.stamps_excused++;
      judge_loose_stamp(how);
      return;
    }
    failures.report("stamp", where(frame_vfv_) + format(" (%s, frame count %u): ", how, unsigned(frame_count_)) +
                                 result.error);
    return;
  }
  const StampOutcome& outcome = expected.outcomes[size_t(result.outcome)];
  if (print_stamps)
    printf("%s: frame count %u, stamp %llu, flags 0x%04x, %s%s\n", where(frame_vfv_).c_str(), unsigned(frame_count_),
           (unsigned long long)frame_stamp_.stamp, unsigned(frame_stamp_.flags), how,
           outcome.value == StampOutcome::kPinTime ? format(", %+.1f ns from line 0 at the pins",
                                                            result.error_ps / 1e3).c_str() : "");
  if (outcome.flags & camera_model::kStampReloaded) {
    stats_.stamps_reloaded++;
  } else if (outcome.value == StampOutcome::kPinTime) {
    stats_.stamps_line0++;
    if (std::fabs(result.error_ps) >= std::fabs(stats_.worst_stamp_error_ps)) {
      stats_.worst_stamp_error_ps = result.error_ps;
      stats_.worst_stamp_frame = frame_vfv_;
    }
  } else if (outcome.flags & camera_model::kStampBlank) {
    stats_.stamps_blank++;
  } else {
    stats_.stamps_zero++;
  }
}

// A frame the model did not follow from VFV: a blank frame, a frame joined
// past its first line, or one that a known break interrupted
void PortCheck::judge_loose_stamp(const char* how) {
  stamp_pending_ = false;
  camera_model::StampCheck result = stamps_->check_loose(frame_stamp_, double(frame_vfv_), frame_count_);
  if (!frame_words_.empty()) {
    frame_words_.back().judged = result.ok;
    frame_words_.back().error_ps = result.error_ps;
  }
  if (!result.ok) {
    failures.report("stamp", where(frame_vfv_) + format(" (%s, frame count %u): ", how, unsigned(frame_count_)) +
                                 result.error);
    return;
  }
  if (print_stamps)
    printf("%s: frame count %u, stamp %llu, flags 0x%04x, %s, judged loose\n", where(frame_vfv_).c_str(),
           unsigned(frame_count_), (unsigned long long)frame_stamp_.stamp, unsigned(frame_stamp_.flags), how);
  if (frame_stamp_.flags & camera_model::kStampBlank) {
    stats_.stamps_blank++;
    return;
  }
  stats_.stamps_loose++;
  if ((frame_stamp_.flags & camera_model::kStampValid) &&
      std::fabs(result.error_ps) >= std::fabs(stats_.worst_stamp_error_ps)) {
    stats_.worst_stamp_error_ps = result.error_ps;
    stats_.worst_stamp_frame = frame_vfv_;
  }
}

void PortCheck::check_line(const ObservedLine& line) {
  uint64_t time = line.end_time;
  sync(time);
  frame_lines_++;
  record_.push_back({line.start_time, digest(line.pixels.data(), line.pixels.size() * 2,
                                             digest(line.flags.data(), line.flags.size(), 2))});
  if (line.pixels.size() != size_t(kLinePixels)) {
    go_loose(time);
    return;
  }
  if (line.flag_falls()) failures.report("VFLAG fell inside a line", where(time));

  bool blank = line.first_flag() == 0 && line.all_zero();
  if (blank) frame_blank_lines_++;
  if (frame_blank_flag_ && !(blank && !line.flag_falls()))
    failures.report("stamp flags", where(time) + ": a frame whose flags say BLANK carries a line that is not blank");

  if (!exact_) {
    loose_line(line);
    return;
  }

  PortEvent event;
  if (!next_event(time, event)) {
    deviation(time, "line", "a line with no committed line waiting in the reference");
    loose_line(line);
    return;
  }
  if (event.kind != PortEvent::kLine) {
    deviation(time, "line", event.kind == PortEvent::kFrameStart ? "a line where the reference starts a frame"
                                                                  : "a line where the reference ends the frame");
    loose_line(line);
    return;
  }

  const auto& expected = event.line;
  bool flag_steady = line.first_flag() == 0 || !line.any_flag();
  bool flag_ok = flag_steady && line.any_flag() == expected.flag;
  bool pixels_ok = std::memcmp(line.pixels.data(), expected.pixels.data(), 2 * kLinePixels) == 0;

  frame_next_line_ = expected.line + 1;
  if (flag_ok && pixels_ok) {
    stats_.exact_lines++;
    if (expected.flag) stats_.exact_flagged_lines++;
    if (expected.substitute) stats_.substitute_lines++;
    status_ = status_ || expected.flag;
    if (!expected.substitute)
      while (!taken_.empty() && taken_.front().sequence <= expected.source) taken_.pop_front();
    if (!expected.substitute)
      for (const auto& tag : frame_tags_)
        if (tag.first == expected.source) {
          remember(tag.second, expected.line, expected.flag);
          if (on_exact_line) on_exact_line(line, expected.line, tag.second);
        }
    return;
  }

  // A line dropped at a full line buffer leaves as a substitute in its place
  if (allow_overflow_ && !expected.substitute && blank) {
    stats_.overflow_lines++;
    overflow_in_frame_ = true;
    status_ = true;
    return;
  }

  // Unflagged pixels must be right even where the line is excused
  size_t good = line.first_flag();
  size_t wrong = 0;
  while (wrong < good && line.pixels[wrong] == expected.pixels[wrong]) wrong++;
  if (wrong < good) {
    failures.report("pixel", where(time) + format(": line %d pixel %zu is 0x%04x with VFLAG low, reference 0x%04x",
                                                  expected.line, wrong, line.pixels[wrong], expected.pixels[wrong]));
    go_loose(time);
    return;
  }
  if (!flag_steady)
    deviation(time, "VFLAG inside a line", format("VFLAG rose at pixel %zu of line %d", good, expected.line));
  else
    deviation(time, "VFLAG", format("line %d has VFLAG %d, reference %d", expected.line, line.any_flag(), expected.flag));
  if (!exact_) stats_.loose_prefixes += good > 0;
}

// Loose: every pixel with VFLAG low must belong to a line that the reference
// committed recently, and a whole unflagged line that matches makes the check
// exact from there on.
void PortCheck::loose_line(const ObservedLine& line) {
  uint64_t time = line.end_time;
  size_t good = line.first_flag();
  if (good == 0) {
    stats_.loose_flagged++;
    if (line.all_zero()) stats_.blank_lines++;
    return;
  }

  auto& lines = link_.reference.lines();
  const uint64_t window_words = uint64_t(400e6 / camera_model::kWordPs);
  uint64_t word = link_.clock.word_at(double(time));
  while (!lines.empty() && lines.front().commit_word + window_words < word) lines.pop_front();

  size_t match = lines.size();
  for (size_t i = 0; i < lines.size() && match == lines.size(); i++)
    if (std::memcmp(lines[i].pixels.data(), line.pixels.data(), 2 * good) == 0) match = i;
  if (match == lines.size()) {
    failures.report("pixel", where(time) + format(": pixels 0 to %zu have VFLAG low and match no line the reference "
                                                  "committed in the last 400 us", good - 1));
    return;
  }

  if (good < line.pixels.size()) {
    stats_.loose_prefixes++;
    return;
  }

  const CommittedLine found = lines[match];
  stats_.loose_lines++;
  if (found.flagged)
    failures.report("VFLAG", where(time) + format(": line %d has VFLAG low, the reference flags it", found.line));
  lines.erase(lines.begin(), lines.begin() + long(match) + 1);

  taken_.clear();
  model_ = camera_model::PortModel(active_lines_, timing_);
  model_.resume(found.frame_tag, found.line + 1, camera_model::commit_time_ps(link_.clock, found), double(time));
  next_sequence_ = found.sequence + 1;
  exact_ = true;
  stats_.exact_since.push_back(time);

  // The frame we join is partial unless this line is its line 0 and came first
  own_status_ = true;
  status_ = found.line != 0 || frame_lines_ > 1;
  frame_next_line_ = found.line + 1;
  frame_exact_ = !status_;
  remember(found.frame_tag, found.line, false);
  if (on_exact_line) on_exact_line(line, found.line, found.frame_tag);

  // Joined at the frame's first line: that line's number decides the stamp
  if (stamp_pending_ && frame_lines_ == 1) {
    camera_model::FrameOpening opening;
    opening.kind = found.line == 0 ? camera_model::FrameOpening::kLineZero : camera_model::FrameOpening::kJoined;
    opening.frame_tag = found.frame_tag;
    opening.line = found.line;
    opening.sequence = found.sequence;
    opening.header = found.header;
    judge_stamp(stamps_->camera_frame(opening, double(frame_vfv_), frame_count_), "joined");
  }
}

void PortCheck::remember(uint8_t frame_tag, int number, bool flag) {
  exact_history_.push_back({frame_tag, number, flag});
  if (exact_history_.size() > 64) exact_history_.pop_front();
}

int PortCheck::check_frame_end(uint64_t time) {
  sync(time);
  record_.push_back({time, 3});
  if (stamp_pending_) judge_loose_stamp("frame not followed");
  frame_blank_flag_ = false;

  // Blank frames run the register geometry; only the last one before a switch may be cut short
  bool all_blank = frame_lines_ > 0 && frame_blank_lines_ == frame_lines_;
  bool geometry_known = geometry_time_ != never && frame_start_time_ > geometry_time_;
  if (previous_short_blank_ && all_blank && !exact_)
    failures.report("blank frame", where(time) + format(": a blank frame of fewer than %d lines was followed by "
                                                        "another blank frame", active_lines_));
  previous_short_blank_ = all_blank && frame_lines_ < active_lines_ && geometry_known;
  if (all_blank && frame_lines_ > active_lines_ && geometry_known)
    failures.report("blank frame", where(time) + format(": a blank frame of %d lines, the registers give %d",
                                                        frame_lines_, active_lines_));

  if (!exact_) return -1;

  PortEvent event;
  if (!next_event(time, event)) {
    deviation(time, "frame end", "VFV fell with the frame incomplete and no committed line waiting");
    return -1;
  }

  // Lines lost to an overflow at the end of a frame are not replaced
  while (allow_overflow_ && event.kind == PortEvent::kLine) {
    stats_.overflow_lines++;
    overflow_in_frame_ = true;
    if (!next_event(time, event)) break;
  }
  if (event.kind != PortEvent::kFrameEnd) {
    deviation(time, "frame end", event.kind == PortEvent::kLine ? "VFV fell where the reference has another line"
                                                                 : "VFV fell where the reference starts a frame");
    return -1;
  }

  bool frame_was_exact = frame_exact_;
  if (frame_was_exact) stats_.exact_frames++;
  bool status = own_status_ ? status_ || frame_next_line_ < active_lines_ : event.status;
  status = status || overflow_in_frame_;
  own_status_ = false;
  status_ = false;
  stats_.statuses_checked++;
  return status ? 1 : 0;
}

// Observations in port order

void PortCheck::frame_start(uint64_t time) {
  waiting_.push_back({Observation::start, time, {}, nullptr});
  drain(time);
}

void PortCheck::frame_lead(uint64_t time, const std::vector<uint16_t>& data, uint16_t frame_count) {
  Observation observation{Observation::lead, time, {}, nullptr};
  observation.lead_data = data;
  observation.frame_count = frame_count;
  waiting_.push_back(std::move(observation));
  drain(time);
}

void PortCheck::line(const ObservedLine& line) {
  waiting_.push_back({Observation::line, line.end_time, line, nullptr});
  drain(line.end_time);
}

void PortCheck::frame_end(uint64_t time, std::function<void(int)> status) {
  waiting_.push_back({Observation::end, time, {}, std::move(status)});
  drain(time);
}

// An observation that the model has not decided yet waits for it, and
// anything that has waited past the limit is compared anyway
bool PortCheck::must_wait(uint64_t now) {
  if (!exact_) return false;
  PortEvent event;
  if (!next_event(now, event)) return true;
  model_.events().push_front(event);
  return false;
}

void PortCheck::drain(uint64_t now) {
  sync(now);
  while (!waiting_.empty()) {
    Observation& front = waiting_.front();
    if (front.kind != Observation::lead && must_wait(now) && now < front.time + wait_limit) break;
    Observation observation = std::move(front);
    waiting_.pop_front();
    process(observation);
  }
}

void PortCheck::process(Observation& observation) {
  switch (observation.kind) {
    case Observation::start:
      check_frame_start(observation.time);
      break;
    case Observation::lead:
      check_frame_lead(observation);
      break;
    case Observation::line:
      check_line(observation.observed);
      break;
    case Observation::end: {
      int status = check_frame_end(observation.time);
      if (observation.status) observation.status(status);
      break;
    }
  }
}
