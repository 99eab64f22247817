#include "checks.h"

#include <algorithm>
#include <cstdio>

using namespace camera_model;

namespace {

constexpr size_t kMessagesKept = 8;

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

std::string codeword_name(const CodewordRecord& record) {
  return "codeword " + std::to_string(record.index) + " of matrix " + std::to_string(record.matrix);
}

} // namespace

std::string time_text(double time_ps) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f us", time_ps * 1e-6);
  return text;
}

// Failures

void Failures::report(const std::string& check, const std::string& message) {
  Entry& entry = checks_[check];
  if (entry.messages.size() < kMessagesKept)
    entry.messages.push_back(message);
  ++entry.count;
  ++total_;
  if (entry.count <= int(kMessagesKept))
    std::printf("FAIL [%s] %s\n", check.c_str(), message.c_str());
}

void Failures::summary() const {
  for (const auto& [check, entry] : checks_)
    std::printf("  [%s] %d failures\n", check.c_str(), entry.count);
}

// Lane FIFO

void FifoCheck::written(uint64_t word) {
  ++writes_;
  if (corrupt_ && writes_ == 1000) {
    std::printf("note: written FIFO word 1000 altered on purpose\n");
    word ^= 1;
  }
  pending_.push_back(word);
}

void FifoCheck::read(uint64_t word, double time_ps) {
  ++reads_;
  if (pending_.empty()) {
    failures_.report("fifo", time_text(time_ps) + ": the lane FIFO delivered " + hex(word) +
                                 ", which was never written or was lost to a reset");
    return;
  }
  if (pending_.front() != word)
    failures_.report("fifo", time_text(time_ps) + ": the lane FIFO delivered " + hex(word) +
                                 " where the oldest unread word is " + hex(pending_.front()));
  pending_.pop_front();
}

// Decoder and descrambler

const CodewordRecord* CodewordCheck::record(uint64_t sequence) {
  if (records_.empty() || sequence < records_.front().sequence)
    return nullptr;
  uint64_t offset = sequence - records_.front().sequence;
  return offset < records_.size() ? &records_[offset] : nullptr;
}

void CodewordCheck::trim() {
  uint64_t oldest = std::min(decoded_next_, plain_next_);
  while (!records_.empty() && records_.front().sequence < oldest)
    records_.pop_front();
}

void CodewordCheck::decoder(const DecoderBeat& beat, double time_ps) {
  if (!beat.valid)
    return;
  if (beat.first) {
    if (decoded_open_)
      failures_.report("decoder", time_text(time_ps) + ": a codeword began after only " +
                                      std::to_string(decoded_beats_) + " beats of the one before");
    decoded_open_ = true;
    decoded_beats_ = 0;
    decoded_tag_ = beat.tag;
    decoded_uncorrectable_ = beat.uncorrectable;
    decoded_corrected_ = beat.corrected;
  } else if (!decoded_open_) {
    failures_.report("decoder", time_text(time_ps) + ": a beat outside a codeword");
    return;
  }

  for (int lane = 0; lane < 4; ++lane) {
    int symbol = 4 * decoded_beats_ + lane;
    uint8_t value = uint8_t(beat.data >> (8 * lane));
    if (symbol < kSymbols)
      decoded_symbols_[size_t(symbol)] = value;
    else if (value != 0)
      failures_.report("decoder", time_text(time_ps) + ": lane 3 of beat 63 is not zero");
  }
  ++decoded_beats_;

  if (beat.last) {
    if (decoded_beats_ != kBeatsPerCodeword)
      failures_.report("decoder", time_text(time_ps) + ": a codeword of " +
                                      std::to_string(decoded_beats_) + " beats");
    else
      compare_decoded(time_ps);
    decoded_open_ = false;
  } else if (decoded_beats_ == kBeatsPerCodeword) {
    failures_.report("decoder", time_text(time_ps) + ": beat 63 without last");
    decoded_open_ = false;
  }
}

void CodewordCheck::compare_decoded(double time_ps) {
  const CodewordRecord* expected = record(decoded_next_);
  if (expected == nullptr) {
    failures_.report("decoder", time_text(time_ps) + ": a codeword that the reference has not decoded");
    return;
  }
  ++decoded_next_;
  ++decoded_compared_;
  const std::string where = time_text(time_ps) + ": " + codeword_name(*expected);
  Codeword wanted = expected->result.data;
  if (corrupt_ == "decoder" && decoded_compared_ == 100) {
    std::printf("note: expected symbol 10 of %s altered on purpose\n", codeword_name(*expected).c_str());
    wanted[10] ^= 1;
  }

  bool break_mark = (decoded_tag_ >> 6) & 1;
  if (break_mark != expected->break_mark)
    failures_.report("decoder", where + ": break mark " + std::to_string(break_mark) + ", reference " +
                                    std::to_string(expected->break_mark));
  if ((decoded_tag_ & 0x3F) != expected->index)
    failures_.report("decoder", where + ": index " + std::to_string(decoded_tag_ & 0x3F));
  if (decoded_uncorrectable_ != expected->result.uncorrectable)
    failures_.report("decoder", where + ": uncorrectable " + std::to_string(decoded_uncorrectable_) +
                                    ", reference " + std::to_string(expected->result.uncorrectable));
  else if (!decoded_uncorrectable_ && decoded_corrected_ != expected->result.corrected)
    failures_.report("decoder", where + ": corrected " + std::to_string(decoded_corrected_) +
                                    ", reference " + std::to_string(expected->result.corrected));
  for (int symbol = 0; symbol < kSymbols; ++symbol)
    if (decoded_symbols_[size_t(symbol)] != wanted[size_t(symbol)]) {
      failures_.report("decoder", where + ": symbol " + std::to_string(symbol) + " is " +
                                      hex(decoded_symbols_[size_t(symbol)]) + ", reference " +
                                      hex(wanted[size_t(symbol)]));
      break;
    }
  trim();
}

void CodewordCheck::descrambler(const PlainBeat& beat, double time_ps) {
  if (!beat.valid)
    return;
  if (beat.first) {
    if (plain_open_)
      failures_.report("descrambler", time_text(time_ps) + ": a block began inside the one before");
    plain_open_ = true;
    plain_beats_ = 0;
    plain_bad_ = false;
    plain_seen_.fill(false);
  } else if (!plain_open_) {
    failures_.report("descrambler", time_text(time_ps) + ": a beat outside a block");
    return;
  }

  for (int lane = 0; lane < 4; ++lane) {
    if (!((beat.mask >> lane) & 1))
      continue;
    int offset = 4 * plain_beats_ + lane - 1;
    if (offset < 0 || offset >= kBlockBytes) {
      failures_.report("descrambler", time_text(time_ps) + ": mask on symbol " +
                                          std::to_string(offset + 1));
      continue;
    }
    plain_bytes_[size_t(offset)] = uint8_t(beat.data >> (8 * lane));
    plain_flags_[size_t(offset)] = (beat.flag >> lane) & 1;
    plain_seen_[size_t(offset)] = true;
  }
  plain_bad_ = plain_bad_ || beat.bad;
  ++plain_beats_;

  if (beat.last) {
    compare_plain(time_ps);
    plain_open_ = false;
  }
}

void CodewordCheck::compare_plain(double time_ps) {
  const CodewordRecord* expected = record(plain_next_);
  if (expected == nullptr) {
    failures_.report("descrambler", time_text(time_ps) + ": a block that the reference has not decoded");
    return;
  }
  ++plain_next_;
  const std::string where = time_text(time_ps) + ": block of " + codeword_name(*expected);
  std::array<uint8_t, kBlockBytes> wanted = expected->bytes;
  if (corrupt_ == "descrambler" && plain_next_ == 100) {
    std::printf("note: expected byte 10 of the block of %s altered on purpose\n", codeword_name(*expected).c_str());
    wanted[10] ^= 1;
  }

  // After a dec reset the descrambler starts from a cleared history, so the
  // values of the flagged bytes at the seam are free
  const bool free_flagged = after_reset_;
  after_reset_ = false;
  if (plain_bad_ != expected->result.uncorrectable)
    failures_.report("descrambler", where + ": bad " + std::to_string(plain_bad_));
  for (int offset = 0; offset < kBlockBytes; ++offset) {
    size_t o = size_t(offset);
    if (!plain_seen_[o]) {
      failures_.report("descrambler", where + ": no byte at offset " + std::to_string(offset));
      break;
    }
    const bool value_free = free_flagged && plain_flags_[o] && expected->flags[o];
    if ((plain_bytes_[o] != wanted[o] && !value_free) || plain_flags_[o] != expected->flags[o]) {
      failures_.report("descrambler", where + ": offset " + std::to_string(offset) + " is " +
                                          hex(plain_bytes_[o]) + " flag " + std::to_string(plain_flags_[o]) +
                                          ", reference " + hex(wanted[o]) + " flag " +
                                          std::to_string(expected->flags[o]));
      break;
    }
  }
  trim();
}

void CodewordCheck::dec_reset(uint64_t next_sequence) {
  after_reset_ = true;
  decoded_open_ = false;
  plain_open_ = false;
  decoded_next_ = std::max(decoded_next_, next_sequence);
  plain_next_ = std::max(plain_next_, next_sequence);
  trim();
}

void CodewordCheck::finish() {
  if (records_.empty())
    return;
  uint64_t end = records_.back().sequence + 1;
  if (decoded_next_ < end)
    failures_.report("decoder", std::to_string(end - decoded_next_) +
                                    " codewords that the reference decoded never left the decoder");
  if (plain_next_ < end)
    failures_.report("descrambler", std::to_string(end - plain_next_) +
                                        " blocks that the reference decoded never left the descrambler");
}

// Committed lines

void CommitCheck::commit(int line, int frame, bool flagged, double time_ps) {
  while (!lines_.empty() && lines_.front().sequence < lost_before_) {
    lines_.pop_front();
    ++skipped_;
  }

  const std::string what = time_text(time_ps) + ": line " + std::to_string(line) + " of frame tag " +
                           std::to_string(frame) + (flagged ? " (flagged)" : "");
  while (!lines_.empty()) {
    const CommittedLine& expected = lines_.front();
    // lb_line carries the low 11 bits of the container's line number
    int wanted = expected.line & 0x7FF;
    if (corrupt_ && matched_ == 2) {
      std::printf("note: expected number of the third committed line altered on purpose\n");
      wanted ^= 1;
    }
    if (wanted == line && expected.frame_tag == frame && expected.flagged == flagged) {
      if (frame == last_frame_ && line == last_line_ + 1)
        longest_gap_ps_ = std::max(longest_gap_ps_, time_ps - last_commit_ps_);
      last_frame_ = frame;
      last_line_ = line;
      last_commit_ps_ = time_ps;
      ++matched_;
      port_.committed(expected, time_ps);
      lines_.pop_front();
      return;
    }
    if (overflow_credit_ == 0)
      break;
    // The line that overflowed never reached the buffer
    --overflow_credit_;
    ++skipped_;
    lines_.pop_front();
  }

  if (lines_.empty()) {
    failures_.report("commit", what + " was committed, and the reference has no such line");
    return;
  }
  const CommittedLine& expected = lines_.front();
  const int wanted = corrupt_ && matched_ == 2 ? expected.line ^ 1 : expected.line;
  failures_.report("commit", what + " was committed where the reference has line " +
                                 std::to_string(wanted) + " of frame tag " +
                                 std::to_string(expected.frame_tag) + (expected.flagged ? " (flagged)" : ""));

  // Same line with another flag: the port check sees the flag again
  if (expected.line == line && expected.frame_tag == frame) {
    port_.committed(expected, time_ps);
    lines_.pop_front();
    return;
  }
  // A few reference lines that never came: drop them and go on
  for (size_t ahead = 1; ahead < lines_.size() && ahead < 4; ++ahead)
    if (lines_[ahead].line == line && lines_[ahead].frame_tag == frame) {
      lines_.erase(lines_.begin(), lines_.begin() + long(ahead));
      port_.committed(lines_.front(), time_ps);
      lines_.pop_front();
      return;
    }
}

void CommitCheck::overflow(double time_ps) {
  ++overflows_;
  ++overflow_credit_;
  if (!port_.down() && !port_.buffer_full(time_ps))
    failures_.report("commit", time_text(time_ps) + ": a line was dropped as a line-buffer overflow "
                               "while a slot was free");
}

void CommitCheck::finish() {
  while (!lines_.empty() && lines_.front().sequence < lost_before_)
    lines_.pop_front();
  if (lines_.size() > size_t(overflow_credit_))
    failures_.report("commit", std::to_string(lines_.size()) + " lines that the reference committed were never "
                               "committed to the line buffer (first: line " + std::to_string(lines_.front().line) +
                               " of frame tag " + std::to_string(lines_.front().frame_tag) + ")");
}

// Video port

PortCheck::PortCheck(Failures& failures, int active_lines, int line_period, int blank_lines, bool corrupt_expected)
    : failures_(failures), active_lines_(active_lines), line_period_(line_period),
      corrupt_expected_(corrupt_expected), timing_(port_timing(line_period, blank_lines)),
      model_(active_lines, timing_) {}

PortTiming PortCheck::port_timing(int line_period, int blank_lines) {
  PortTiming timing;
  timing.line_period = line_period;
  timing.blank_lines = blank_lines;
  return timing;
}

void PortCheck::error(double time_ps, const std::string& message) {
  failures_.report("port", time_text(time_ps) + ": " + message);
}

void PortCheck::committed(const CommittedLine& line, double time_ps) {
  if (mode_ == Mode::kDown) {
    ++stats_.discarded_lines;
    return;
  }
  if (time_ps - restored_ps_ < 2.0e6)
    failures_.report("bench", time_text(time_ps) + ": a line was committed within 2 us of the link's return, "
                              "so whether the flush keeps it is not decided");
  model_.advance(time_ps);
  model_.push(line, time_ps);
  ++committed_since_flush_;
  drain(time_ps, false);
}

void PortCheck::discard() {
  stats_.discarded_lines += model_.pending();
  model_ = PortModel(active_lines_, timing_);
}

void PortCheck::link_down(double time_ps) {
  if (mode_ == Mode::kDown)
    return;

  // Nothing committed from now on is kept, so whatever waits is compared now
  drain(time_ps, true);
  mode_ = Mode::kDown;
  live_since_restore_ = false;
  frame_cut_ = in_frame_ && frame_live_;
  if (in_line_ && frame_live_) {
    line_cut_ = true;
    discard_after_line_ = true;
  } else {
    discard();
  }
}

void PortCheck::link_restored(double time_ps) {
  // The line that the link loss cut is still leaving, and its expected
  // event goes with it
  if (discard_after_line_)
    restore_deferred_ps_ = time_ps;
  else
    restore(time_ps);
}

void PortCheck::restore(double time_ps) {
  mode_ = Mode::kUp;
  restored_ps_ = time_ps;
  restore_deferred_ps_ = -1.0;
  committed_since_flush_ = 0;
  slots_freed_ = 0;
  discard();
}

bool PortCheck::buffer_full(double time_ps) const {
  int64_t held = int64_t(committed_since_flush_) - int64_t(slots_freed_);
  return held >= 3 || (held == 2 && time_ps - last_line_end_ps_ < 200.0e3);
}

bool PortCheck::next_event(PortEvent& event) {
  auto& events = model_.events();
  if (events.empty())
    return false;
  event = events.front();
  events.pop_front();
  return true;
}

// The frame's timestamp and flags words, in cycles 8 to 12 after VFV rises
bool PortCheck::timestamp_word(uint64_t cycle) const {
  return in_frame_ && cycle - fv_rise_cycle_ >= 8 && cycle - fv_rise_cycle_ <= 12;
}

void PortCheck::sample(const PortPins& pins, double time_ps) {
  ++cycle_;

  // VFV rises
  if (pins.fv && !last_fv_) {
    if (seen_fv_fall_ && cycle_ - fv_fall_cycle_ < 64)
      error(time_ps, "VFV low for " + std::to_string(cycle_ - fv_fall_cycle_) + " cycles");
    in_frame_ = true;
    frame_live_ = pins.live;
    frame_cut_ = false;
    frame_lines_ = 0;
    fv_rise_cycle_ = cycle_;
    frame_start(time_ps);
  }

  // VLV rises
  if (pins.lv && !last_lv_) {
    if (!pins.fv)
      error(time_ps, "VLV high outside VFV");
    else if (frame_lines_ == 0 && cycle_ - fv_rise_cycle_ < 32)
      error(time_ps, "VLV rose " + std::to_string(cycle_ - fv_rise_cycle_) + " cycles after VFV");
    else if (frame_lines_ > 0 && cycle_ - lv_fall_cycle_ < 64)
      error(time_ps, "VLV low for " + std::to_string(cycle_ - lv_fall_cycle_) + " cycles between lines");
    if (in_frame_ && !frame_live_ && frame_lines_ > 0 && cycle_ - lv_rise_cycle_ != uint64_t(line_period_))
      error(time_ps, "blank line period of " + std::to_string(cycle_ - lv_rise_cycle_) + " cycles");
    in_line_ = true;
    pixel_ = 0;
    line_cut_ = false;
    lv_rise_cycle_ = cycle_;
  }

  // Pixels
  if (pins.lv) {
    if (pixel_ < kLinePixels) {
      pixels_[size_t(pixel_)] = pins.data;
      flags_[size_t(pixel_)] = pins.flag;
    }
    ++pixel_;
  } else if (pins.data != 0 && !timestamp_word(cycle_) && data_errors_++ < 4) {
    error(time_ps, "VD is " + hex(pins.data) + " while VLV is low");
  }

  // VLV falls
  if (!pins.lv && last_lv_) {
    line_end(time_ps);
    in_line_ = false;
    lv_fall_cycle_ = cycle_;
  }

  // VFV falls, with the frame status latched in the same cycle
  if (!pins.fv && last_fv_) {
    if (frame_lines_ > 0 && cycle_ - lv_fall_cycle_ < 64)
      error(time_ps, "VFV fell " + std::to_string(cycle_ - lv_fall_cycle_) + " cycles after VLV");
    if (in_frame_)
      frame_end(pins.status, pins.live, time_ps);
    in_frame_ = false;
    fv_fall_cycle_ = cycle_;
    seen_fv_fall_ = true;
  }

  last_fv_ = pins.fv;
  last_lv_ = pins.lv;
  drain(time_ps, false);
}

void PortCheck::frame_start(double time_ps) {
  if (!frame_live_) {
    ++stats_.blank_frames;
    if (mode_ == Mode::kUp && live_since_restore_)
      error(time_ps, "blank frame while the link is up");
    return;
  }
  ++stats_.live_frames;
  if (mode_ == Mode::kDown)
    error(time_ps, "video frame while the link is down");
  else
    live_since_restore_ = true;

  Observation observation{};
  observation.kind = Observation::kStart;
  observation.link_up = mode_ == Mode::kUp;
  observe(observation, time_ps);
}

void PortCheck::frame_end(bool status, bool live_now, double time_ps) {
  if (!frame_live_) {
    if (!status)
      error(time_ps, "blank frame with frame status low");
    if (frame_lines_ != active_lines_ && !live_now)
      error(time_ps, "blank frame of " + std::to_string(frame_lines_) + " lines");
    return;
  }
  if (frame_cut_) {
    if (!status)
      error(time_ps, "frame cut by the link going down ends with frame status low");
    return;
  }
  Observation observation{};
  observation.kind = Observation::kEnd;
  observation.link_up = mode_ == Mode::kUp;
  observation.status = status;
  observation.frame_lines = frame_lines_;
  observe(observation, time_ps);
}

void PortCheck::line_end(double time_ps) {
  if (pixel_ != kLinePixels)
    error(time_ps, "VLV high for " + std::to_string(pixel_) + " cycles");
  ++frame_lines_;
  last_line_end_ps_ = time_ps;

  // Blank lines: flagged and zero
  if (!frame_live_) {
    ++stats_.blank_lines;
    for (int x = 0; x < std::min(pixel_, kLinePixels); ++x)
      if (!flags_[size_t(x)] || pixels_[size_t(x)] != 0) {
        error(time_ps, "blank line with VFLAG " + std::to_string(flags_[size_t(x)]) + " and VD " +
                           hex(pixels_[size_t(x)]) + " at pixel " + std::to_string(x));
        break;
      }
    return;
  }

  Observation observation{};
  observation.kind = Observation::kLine;
  observation.link_up = mode_ == Mode::kUp;
  observation.pixels = pixels_;
  observation.flags = flags_;
  observation.cut = line_cut_;
  observe(observation, time_ps);

  // The cut line was compared at once, because nothing waits while the link is down
  if (discard_after_line_) {
    discard_after_line_ = false;
    discard();
    if (restore_deferred_ps_ >= 0.0)
      restore(restore_deferred_ps_);
  }
}

// Observations in port order

void PortCheck::observe(const Observation& observation, double time_ps) {
  waiting_.push_back(observation);
  waiting_.back().time_ps = time_ps;
  drain(time_ps, false);
  if (!waiting_.empty())
    ++stats_.held;
}

// An observation waits until the model, run to the present, has decided the
// event that it shows. The model follows the port's timer, so this is a few
// cycles at most, and whatever has waited past the limit is compared anyway.
bool PortCheck::must_wait(const Observation& observation) {
  return mode_ == Mode::kUp && observation.link_up && model_.events().empty();
}

void PortCheck::drain(double time_ps, bool force) {
  if (mode_ == Mode::kUp)
    model_.advance(time_ps);
  while (!waiting_.empty()) {
    const Observation& front = waiting_.front();
    if (!force && time_ps - front.time_ps <= kWaitLimitPs && must_wait(front))
      break;
    process(front);
    waiting_.pop_front();
  }
}

void PortCheck::process(const Observation& observation) {
  switch (observation.kind) {
  case Observation::kStart:
    compare_frame_start(observation);
    break;
  case Observation::kLine:
    compare_line(observation);
    break;
  case Observation::kEnd:
    compare_frame_end(observation);
    break;
  }
}

void PortCheck::compare_frame_start(const Observation& observation) {
  frame_first_line_ = -1;
  if (!observation.link_up)
    return;
  PortEvent event;
  if (!next_event(event))
    error(observation.time_ps, "frame start with no committed line to send");
  else if (event.kind != PortEvent::kFrameStart)
    error(observation.time_ps, event.kind == PortEvent::kLine ? "frame start where the reference has a line"
                                                              : "frame start where the reference ends a frame");
}

void PortCheck::compare_line(const Observation& observation) {
  const double time_ps = observation.time_ps;
  const auto& pixels = observation.pixels;
  const auto& flags = observation.flags;
  PortEvent event;
  if (!next_event(event)) {
    error(time_ps, "line with no committed line to send");
    return;
  }
  if (event.kind != PortEvent::kLine) {
    error(time_ps, event.kind == PortEvent::kFrameStart ? "line where the reference starts a frame"
                                                        : "line where the reference ends the frame");
    return;
  }

  const PortLine& expected = event.line;
  if (frame_first_line_ < 0)
    frame_first_line_ = expected.line;
  std::array<uint16_t, kLinePixels> wanted = expected.pixels;
  if (corrupt_expected_ && !corrupted_ && !expected.substitute) {
    wanted[100] ^= 1;
    corrupted_ = true;
    std::printf("note: expected pixel 100 of line %d altered on purpose\n", expected.line);
  }
  const std::string name = std::string(expected.substitute ? "substitute line " : "line ") +
                           std::to_string(expected.line);

  int differing = 0, first = -1;
  for (int x = 0; x < kLinePixels; ++x)
    if (pixels[size_t(x)] != wanted[size_t(x)]) {
      if (first < 0)
        first = x;
      ++differing;
    }
  if (first >= 0)
    error(time_ps, name + ": " + std::to_string(differing) + " pixels differ from the reference, first pixel " +
                       std::to_string(first) + " is " + hex(pixels[size_t(first)]) + ", reference " +
                       hex(wanted[size_t(first)]));

  // VFLAG is constant over a line, except that it rises where the link goes
  // down and stays high to the end of the line
  bool constant = true, falls = false;
  for (int x = 1; x < kLinePixels; ++x) {
    constant = constant && flags[size_t(x)] == flags[0];
    falls = falls || (flags[size_t(x - 1)] && !flags[size_t(x)]);
  }
  if (observation.cut) {
    ++stats_.cut_lines;
    if (!flags[kLinePixels - 1] || falls || (expected.flag && !flags[0]))
      error(time_ps, name + " leaving as the link went down: VFLAG " + std::to_string(flags[0]) + " at pixel 0, " +
                         std::to_string(flags[kLinePixels - 1]) + " at pixel 2047, reference " +
                         std::to_string(expected.flag));
  } else if (!constant) {
    error(time_ps, name + ": VFLAG changes within the line");
  } else if (flags[0] != expected.flag) {
    error(time_ps, name + ": VFLAG " + std::to_string(flags[0]) + ", reference " + std::to_string(expected.flag));
  }

  ++stats_.live_lines;
  if (expected.substitute)
    ++stats_.substitute_lines;
  else
    ++slots_freed_;
  if (expected.flag)
    ++stats_.flagged_lines;
}

void PortCheck::compare_frame_end(const Observation& observation) {
  PortEvent event;
  if (!next_event(event) || event.kind != PortEvent::kFrameEnd) {
    error(observation.time_ps, "frame end where the reference continues the frame");
    return;
  }
  if (event.status != observation.status)
    error(observation.time_ps, "frame status " + std::to_string(observation.status) + ", reference " +
                                   std::to_string(event.status) + ", for a frame of " +
                                   std::to_string(observation.frame_lines) + " lines from line " +
                                   std::to_string(frame_first_line_));
}

// Every committed line has left. The port's timer goes on with substitutes
// and frames of its own after the camera stops, and those are not waited for.
bool PortCheck::idle() { return unsent_lines() == 0 && waiting_.empty() && !in_line_; }

size_t PortCheck::unsent_lines() {
  size_t lines = model_.pending();
  for (const PortEvent& event : model_.events())
    if (event.kind == PortEvent::kLine && !event.line.substitute)
      ++lines;
  return lines;
}

void PortCheck::finish() {
  if (!waiting_.empty()) {
    failures_.report("port", std::to_string(waiting_.size()) + " port observations from " +
                                 time_text(waiting_.front().time_ps) + " on still wait for the reference");
    drain(waiting_.back().time_ps, true);
  }

  size_t lines = unsent_lines();
  if (lines > 0)
    failures_.report("port", std::to_string(lines) + " committed lines never left the port");
  if (corrupt_expected_ && !corrupted_)
    failures_.report("bench", "no expected pixel was altered, because no video line left the port");
}
