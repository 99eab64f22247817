#include "camera_model/bridge_reference.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <limits>
#include <string>

namespace camera_model {

// Port model

namespace {

// video_port's sequencer, in sys_clk cycles
constexpr double kLead = 32;      // VFV rise to the first VLV rise
constexpr double kGap = 64;       // VLV low between lines, and before VFV falls
constexpr double kMinLow = 64;    // VFV low between frames
constexpr double kSeen = 8;       // commit to the head stages: synchronizer, two stages, quiet
constexpr double kSettle = 3;     // a drop or a new head, until the next decision
constexpr int kPeriodsMax = 2047; // the 11-bit period counts saturate
constexpr double kNever = std::numeric_limits<double>::infinity();

} // namespace

double commit_time_ps(const LinkClock& clock, const CommittedLine& line) {
  constexpr double lane_ps = 1.0e6 / 150.0;
  constexpr double dec_ps = 1.0e6 / 90.0;
  // lane FIFO write, its synchronizer and the deinterleaver's last beat
  const double to_reader = 17 * lane_ps + 11 * dec_ps;
  const int beat = (line.offset + 1) / 4;
  const double read = double(64 * line.codeword + beat) * dec_ps;
  // decoder latency and the demultiplexer with the line writer
  const double to_commit = (191 + 16) * dec_ps;
  return clock.word_time(line.commit_word + 1) + to_reader + read + to_commit;
}

PortModel::PortModel(int active_lines, const PortTiming& timing)
    : active_lines_(active_lines), timing_(timing), expiry_ps_(kNever), last_commit_ps_(-kNever) {}

void PortModel::start_partial() {
  if (in_frame_)
    close_frame(now_ps_, false);
  partial_next_ = true;
}

void PortModel::resume(uint8_t frame_tag, int next_line, double commit_ps, double line_end_ps) {
  partial_next_ = false;
  in_frame_ = true;
  frame_tag_ = frame_tag;
  expected_ = next_line;
  status_ = true;
  has_lines_ = true;
  real_ = true;
  from_timer_ = false;
  drop_credit_ = 0;
  last_commit_ps_ = commit_ps;
  restart_timer(commit_ps);
  now_ps_ = std::max(now_ps_, line_end_ps);
  ready_ps_ = line_end_ps + cycles(kGap);
  if (expected_ >= active_lines_)
    close_frame(line_end_ps + cycles(kGap), true);
}

void PortModel::end_frame() {
  if (in_frame_)
    close_frame(now_ps_, false);
}

void PortModel::push(const CommittedLine& line, double commit_ps) {
  double periods = std::floor((commit_ps - last_commit_ps_) / cycles(timing_.line_period));
  pending_.push_back({line, commit_ps, periods > kPeriodsMax ? kPeriodsMax : int(periods)});
  last_commit_ps_ = commit_ps;
}

void PortModel::restart_timer(double commit_ps) {
  expiry_ps_ = commit_ps + cycles(timing_.line_timeout);
  substitute_due_ = false;
}

double PortModel::next_decision() const {
  const double ready = std::max(ready_ps_, now_ps_);
  double line = pending_.empty() ? kNever : std::max(ready, pending_.front().commit_ps + cycles(kSeen));
  if (!in_frame_)
    return frame_due_ ? ready : line;
  return substitute_due_ ? std::min(line, ready) : line;
}

void PortModel::advance(double now_ps) {
  while (true) {
    double decision = next_decision();
    if (std::min(expiry_ps_, decision) > now_ps)
      break;
    if (expiry_ps_ <= decision)
      expire();
    else
      decide(decision);
  }
  now_ps_ = std::max(now_ps_, now_ps);
}

// The timer expires one timeout after the commit it runs from, then once a
// line period. Inside a frame that owes a substitute, and after a frame that
// sent a real line it counts the blanking until line 0 is due.
void PortModel::expire() {
  const double time = expiry_ps_;
  expiry_ps_ += cycles(timing_.line_period);
  now_ps_ = std::max(now_ps_, time);
  if (in_frame_) {
    substitute_due_ = true;
  } else if (due_armed_) {
    if (gap_periods_ == timing_.blank_lines)
      frame_due_ = true;
    else
      ++gap_periods_;
  }
}

void PortModel::open_frame(double time_ps, const FrameOpening& opening) {
  in_frame_ = true;
  frame_tag_ = opening.frame_tag;
  has_lines_ = false;
  real_ = false;
  from_timer_ = false;
  due_armed_ = false;
  frame_due_ = false;
  substitute_due_ = false;
  ready_ps_ = time_ps + cycles(kLead);
  PortEvent event{};
  event.kind = PortEvent::kFrameStart;
  event.opening = opening;
  event.time_ps = time_ps;
  events_.push_back(event);
}

void PortModel::close_frame(double time_ps, bool complete) {
  if (expected_ < active_lines_)
    status_ = true;
  PortEvent event{};
  event.kind = PortEvent::kFrameEnd;
  event.status = status_;
  event.time_ps = time_ps;
  events_.push_back(event);
  in_frame_ = false;
  substitute_due_ = false;
  due_armed_ = complete && real_;
  gap_periods_ = 0;
  ready_ps_ = time_ps + cycles(kMinLow);
}

void PortModel::send(double time_ps, int number, bool flag, bool substitute, const CommittedLine* line) {
  PortEvent event{};
  event.kind = PortEvent::kLine;
  event.time_ps = time_ps;
  event.line.line = number;
  event.line.flag = flag;
  event.line.substitute = substitute;
  event.line.source = line != nullptr ? line->sequence : last_sent_;
  if (line != nullptr) {
    event.line.pixels = line->pixels;
    last_sent_ = line->sequence;
  } else {
    event.line.pixels.fill(0);
  }
  events_.push_back(event);
  status_ = status_ || flag;
  has_lines_ = true;
  expected_ = number + 1;

  const double line_end = time_ps + cycles(kLinePixels);
  ready_ps_ = line_end + cycles(kGap);
  if (expected_ >= active_lines_)
    close_frame(line_end + cycles(kGap), true);
}

// A dropped line gives the next one its own line periods and one more
void PortModel::drop(double time_ps, const Pending& head) {
  ++dropped_;
  drop_credit_ = std::min(kPeriodsMax, drop_credit_ + head.periods + 1);
  ready_ps_ = time_ps + cycles(kSettle);
}

void PortModel::decide(double time_ps) {
  now_ps_ = std::max(now_ps_, time_ps);
  const bool line_ready = !pending_.empty() && pending_.front().commit_ps + cycles(kSeen) <= time_ps;

  if (!in_frame_) {
    if (!line_ready) {
      // line 0 lost after a whole frame, so the timer opens the next one
      FrameOpening opening;
      opening.kind = FrameOpening::kTimer;
      opening.frame_tag = uint8_t(frame_tag_ + 1);
      open_frame(time_ps, opening);
      expected_ = 0;
      status_ = true;
      drop_pending_ = false;
      from_timer_ = true;
      substitute_due_ = true;
      return;
    }
    const Pending head = pending_.front();
    if (head.line.line >= active_lines_) {
      // beyond any frame, so the status goes to the next one
      pending_.pop_front();
      drop(time_ps, head);
      drop_pending_ = true;
      return;
    }
    if (!partial_next_ && head.line.frame_tag == frame_tag_ && head.line.line != 0) {
      // leftover of a frame that has already ended
      pending_.pop_front();
      drop(time_ps, head);
      return;
    }
    // Joining the camera at its line 0 gives a whole frame
    const bool partial = partial_next_ && head.line.line != 0;
    FrameOpening opening;
    opening.kind = head.line.line == 0 ? FrameOpening::kLineZero
                   : partial_next_     ? FrameOpening::kJoined
                                       : FrameOpening::kLostLineZero;
    opening.frame_tag = head.line.frame_tag;
    opening.line = head.line.line;
    opening.sequence = head.line.sequence;
    opening.header = head.line.header;
    open_frame(time_ps, opening);
    expected_ = partial_next_ ? head.line.line : 0;
    status_ = partial || drop_pending_;
    drop_pending_ = false;
    if (partial_next_)
      drop_credit_ = 0;
    partial_next_ = false;
    return;
  }

  if (!line_ready) {
    send(time_ps, expected_, true, true, nullptr);
    substitute_due_ = false;
    return;
  }

  const Pending head = pending_.front();
  const CommittedLine& line = head.line;
  if (line.line >= active_lines_) {
    pending_.pop_front();
    status_ = true;
    drop(time_ps, head);
  } else if (has_lines_ && ((line.line == 0 && !from_timer_) || line.frame_tag != frame_tag_)) {
    // A new frame, even when its line 0 was lost
    close_frame(time_ps, false);
  } else if (line.line == expected_) {
    pending_.pop_front();
    drop_credit_ = 0;
    restart_timer(head.commit_ps);
    real_ = true;
    from_timer_ = false;
    send(time_ps, line.line, line.flagged, false, &line);
  } else if (line.line > expected_) {
    status_ = true;
    if (line.line > expected_ + head.periods + drop_credit_) {
      // more numbers skipped than line periods passed
      pending_.pop_front();
      drop(time_ps, head);
    } else {
      send(time_ps, expected_, true, true, nullptr);
    }
  } else {
    // A number this frame has already passed or replaced. The camera is
    // behind the timer, so the timer restarts from this commit.
    pending_.pop_front();
    status_ = true;
    drop(time_ps, head);
    restart_timer(head.commit_ps);
  }
}

std::vector<PortFrame> collect_frames(std::deque<PortEvent>& events) {
  std::vector<PortFrame> frames;
  bool open = false;
  while (!events.empty()) {
    PortEvent event = events.front();
    if (event.kind == PortEvent::kFrameStart) {
      frames.emplace_back();
      frames.back().opening = event.opening;
      open = true;
    } else if (event.kind == PortEvent::kLine) {
      if (!open)
        break;
      // Only the first frame can be joined after line 0
      if (frames.size() == 1 && frames.back().lines.empty())
        frames.back().partial = event.line.line != 0;
      frames.back().lines.push_back(event.line);
    } else {
      if (!open)
        break;
      frames.back().status = event.status;
      open = false;
    }
    events.pop_front();
  }
  return frames;
}

// Checker

// The port decides a frame start a few cycles before VFV rises, and our
// commit times are estimates, so the model is run this far past each event.
// The reference is pulled just as far, and every line it commits in that
// time is known, because a commit follows its word by over 2 us.
constexpr double kDecisionSlackPs = 2.0e6;

struct PortChecker::State {
  BridgeReference& reference;
  const LinkClock& clock;
  CheckerConfig config;
  PortModel model;
  bool exact = false;
  bool skip_status = false;
  uint64_t next_sequence = 0;
  size_t breaks_seen = 0;
  CheckerStats stats;
  std::vector<std::string> errors;

  State(BridgeReference& r, const LinkClock& c, const CheckerConfig& k)
      : reference(r), clock(c), config(k), model(k.active_lines, k.port) {}

  void error(double time_ps, const std::string& message) {
    char stamp[48];
    std::snprintf(stamp, sizeof stamp, "t=%.0f ps: ", time_ps);
    errors.push_back(stamp + message);
  }

  void go_loose() {
    exact = false;
    skip_status = false;
    model = PortModel(config.active_lines, config.port);
    ++stats.breaks;
  }

  // Bring the reference up to the port's time and pick up its breaks
  uint64_t sync(double time_ps) {
    uint64_t word = clock.word_at(time_ps);
    reference.advance(clock.word_at(time_ps + kDecisionSlackPs));
    auto& breaks = reference.breaks();
    while (breaks_seen < breaks.size() && breaks[breaks_seen] <= word) {
      ++breaks_seen;
      if (exact)
        go_loose();
    }
    return word;
  }

  bool next_event(double time_ps, PortEvent& event) {
    auto& lines = reference.lines();
    const double horizon = time_ps + kDecisionSlackPs;
    while (!lines.empty() && commit_time_ps(clock, lines.front()) <= horizon) {
      if (lines.front().sequence != next_sequence) {
        error(0.0, "reference lines " + std::to_string(next_sequence) + " to " +
                       std::to_string(lines.front().sequence - 1) + " were dropped before use");
        next_sequence = lines.front().sequence;
      }
      model.push(lines.front(), commit_time_ps(clock, lines.front()));
      ++next_sequence;
      lines.pop_front();
    }
    model.advance(horizon);
    if (model.events().empty())
      return false;
    event = model.events().front();
    model.events().pop_front();
    return true;
  }
};

PortChecker::PortChecker(BridgeReference& reference, const LinkClock& clock,
                         const CheckerConfig& config)
    : state_(new State(reference, clock, config)) {}

PortChecker::~PortChecker() = default;

bool PortChecker::exact() const { return state_->exact; }
const CheckerStats& PortChecker::stats() const { return state_->stats; }
const std::vector<std::string>& PortChecker::errors() const { return state_->errors; }

void PortChecker::link_break(double time_ps) {
  State& s = *state_;
  s.sync(time_ps);
  if (s.exact)
    s.go_loose();
  else
    ++s.stats.breaks;
}

void PortChecker::frame_start(double time_ps) {
  State& s = *state_;
  s.sync(time_ps);
  ++s.stats.frames;
  if (!s.exact)
    return;
  PortEvent event;
  if (!s.next_event(time_ps, event)) {
    s.error(time_ps, "frame start with no committed line in the reference");
    s.go_loose();
    return;
  }
  if (event.kind != PortEvent::kFrameStart) {
    s.error(time_ps, event.kind == PortEvent::kLine ? "frame start where the reference has a line"
                                                    : "frame start where the reference ends a frame");
    s.go_loose();
  }
}

void PortChecker::frame_end(double time_ps, bool status) {
  State& s = *state_;
  s.sync(time_ps);
  if (!s.exact)
    return;
  PortEvent event;
  if (!s.next_event(time_ps, event) || event.kind != PortEvent::kFrameEnd) {
    s.error(time_ps, "frame end where the reference continues the frame");
    s.go_loose();
    return;
  }
  if (!s.skip_status && event.status != status)
    s.error(time_ps, "frame status " + std::to_string(status) + ", reference " +
                         std::to_string(event.status));
  s.skip_status = false;
}

void PortChecker::line(double time_ps, bool flag, const uint16_t* pixels) {
  State& s = *state_;
  uint64_t word = s.sync(time_ps);

  if (s.exact) {
    PortEvent event;
    if (!s.next_event(time_ps, event)) {
      s.error(time_ps, "line with no committed line in the reference");
      s.go_loose();
      return;
    }
    if (event.kind != PortEvent::kLine) {
      s.error(time_ps, event.kind == PortEvent::kFrameStart ? "line where the reference starts a frame"
                                                            : "line where the reference ends a frame");
      s.go_loose();
      return;
    }
    if (event.line.flag != flag)
      s.error(time_ps, "line " + std::to_string(event.line.line) + " VFLAG " + std::to_string(flag) +
                           " differs from the reference");
    int first_bad = -1;
    for (int x = 0; x < kLinePixels && first_bad < 0; ++x)
      if (pixels[x] != event.line.pixels[size_t(x)])
        first_bad = x;
    if (first_bad >= 0)
      s.error(time_ps, "line " + std::to_string(event.line.line) +
                           " differs from the reference from pixel " + std::to_string(first_bad));
    ++s.stats.exact_lines;
    if (event.line.substitute)
      ++s.stats.substitute_lines;
    return;
  }

  if (flag) {
    ++s.stats.flagged_lines;
    return;
  }

  // Loose: the line must be one the bridge committed recently
  auto& lines = s.reference.lines();
  const uint64_t window = uint64_t(s.config.window_ps / kWordPs);
  while (!lines.empty() && lines.front().commit_word + window < word)
    lines.pop_front();
  size_t match = lines.size();
  for (size_t i = 0; i < lines.size() && match == lines.size(); ++i)
    if (std::memcmp(lines[i].pixels.data(), pixels, sizeof(uint16_t) * kLinePixels) == 0)
      match = i;
  if (match == lines.size()) {
    s.error(time_ps, "line with VFLAG low matches no line committed within the window");
    return;
  }

  ++s.stats.loose_lines;
  const CommittedLine found = lines[match];
  lines.erase(lines.begin(), lines.begin() + long(match) + 1);
  s.model = PortModel(s.config.active_lines, s.config.port);
  s.model.resume(found.frame_tag, found.line + 1, commit_time_ps(s.clock, found), time_ps);
  s.next_sequence = found.sequence + 1;
  s.skip_status = true;
  s.exact = true;
}

} // namespace camera_model
