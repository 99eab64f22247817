#include "camera_model/timestamps.hpp"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <stdexcept>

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

std::string flag_names(uint16_t flags) {
  static const char* const names[] = {"VALID", "BLANK", "NO_LINE0", "RELOADED", "NO_MARK"};
  std::string joined;
  for (int bit = 0; bit < 5; ++bit)
    if (flags >> bit & 1)
      joined += (joined.empty() ? "" : "|") + std::string(names[bit]);
  return joined.empty() ? "none" : joined;
}

// A frame's VFV rises at most 205 us after the mark of its line 0's matrix
constexpr double kLooseWindowPs = 206.0e6;
constexpr uint64_t kNoFrame = UINT64_MAX;

} // namespace

// Link positions and pin times

int arrival_word(int codeword, int symbol) {
  return kFrameWords * (symbol / 3) + 1 + ((symbol % 3) * kCodewords + codeword) / 2;
}

SymbolPlace symbol_place(uint64_t stream_byte) {
  SymbolPlace place;
  place.matrix = stream_byte / kMatrixBlockBytes;
  const int in_matrix = int(stream_byte % kMatrixBlockBytes);
  place.codeword = in_matrix / kBlockBytes;
  place.symbol = in_matrix % kBlockBytes + 1;
  place.arrival_word = arrival_word(place.codeword, place.symbol);
  place.slot = byte_of_symbol(matrix_symbol(place.codeword, place.symbol)) ? 2 : 0;
  place.word = place.matrix * kMatrixWords + uint64_t(place.arrival_word);
  return place;
}

uint64_t pin_time_ps(const PairSerializer& serializer, uint64_t word, int slot) {
  const auto& skew = serializer.config().skew_ui;
  const double earliest = *std::min_element(skew.begin(), skew.end()) * kUnitIntervalPs;
  return uint64_t(std::llround(serializer.clock().time_of_phase(4.0 * double(word) + slot) + earliest));
}

uint64_t symbol_pin_time_ps(const PairSerializer& serializer, uint64_t stream_byte) {
  SymbolPlace place = symbol_place(stream_byte);
  return pin_time_ps(serializer, place.word, place.slot);
}

namespace {

LineZeroPins pins_of(const CameraLink& link, uint64_t frame, uint8_t frame_tag, uint64_t header) {
  LineZeroPins pins;
  pins.frame = frame;
  pins.frame_tag = frame_tag;
  pins.header = header;
  pins.place = symbol_place(header);
  pins.pin_ps = pin_time_ps(link.serializer, pins.place.word, pins.place.slot);
  pins.matrix_pin_ps = pin_time_ps(link.serializer, pins.place.matrix * kMatrixWords, 0);
  pins.on_pins = !link.stream.dropped(pins.place.word);
  return pins;
}

} // namespace

std::vector<LineZeroPins> line_zero_pins(const CameraLink& link) {
  std::vector<LineZeroPins> all;
  for (const ContainerRecord& record : link.camera.line_zero_records())
    all.push_back(pins_of(link, record.frame, record.tag, record.position));
  return all;
}

std::optional<LineZeroPins> line_zero_pins(const CameraLink& link, uint8_t frame_tag) {
  const auto& records = link.camera.line_zero_records();
  for (auto it = records.rbegin(); it != records.rend(); ++it)
    if (it->tag == frame_tag)
      return pins_of(link, it->frame, it->tag, it->position);
  return std::nullopt;
}

std::optional<LineZeroPins> line_zero_pins_at(const CameraLink& link, uint64_t header) {
  const auto& records = link.camera.line_zero_records();
  for (auto it = records.rbegin(); it != records.rend(); ++it)
    if (it->position == header)
      return pins_of(link, it->frame, it->tag, it->position);
  return std::nullopt;
}

// Time counter

void TimeCount::append(const Segment& segment) {
  if (!segments_.empty() && segment.start_ps < segments_.back().start_ps)
    throw std::invalid_argument("TIME_COUNT events must come in order");
  segments_.push_back(segment);
}

void TimeCount::start(double origin_ps) {
  int run = segments_.empty() ? 1 : segments_.back().run + 1;
  append(Segment{origin_ps, 0, 0, run, true});
}

void TimeCount::stop(double time_ps) {
  const Segment* now = segment_at(time_ps);
  if (now == nullptr || !now->running)
    throw std::logic_error("TIME_COUNT stopped while not running");
  append(Segment{time_ps, 0, 0, now->run, false});
}

void TimeCount::load(double time_ps, uint64_t value) {
  const Segment* now = segment_at(time_ps);
  if (now == nullptr || !now->running)
    throw std::logic_error("TIME_COUNT loaded while the sys domain is in reset");
  append(Segment{time_ps, value, (now->epoch + 1) & 3, now->run, true});
}

const TimeCount::Segment* TimeCount::segment_at(double time_ps) const {
  const Segment* found = nullptr;
  for (const Segment& segment : segments_) {
    if (segment.start_ps > time_ps)
      break;
    found = &segment;
  }
  return found;
}

bool TimeCount::running(double time_ps) const {
  const Segment* segment = segment_at(time_ps);
  return segment != nullptr && segment->running;
}

int TimeCount::run_at(double time_ps) const {
  const Segment* segment = segment_at(time_ps);
  return segment == nullptr ? 0 : segment->run;
}

uint64_t TimeCount::count_at(double time_ps) const {
  const Segment* segment = segment_at(time_ps);
  if (segment == nullptr || !segment->running)
    return 0;
  return segment->value + uint64_t(std::floor((time_ps - segment->start_ps) / cycle_ps_));
}

int TimeCount::epoch_at(double time_ps) const {
  const Segment* segment = segment_at(time_ps);
  return segment == nullptr ? 0 : segment->epoch;
}

double TimeCount::base_start(double time_ps) const {
  const Segment* segment = segment_at(time_ps);
  return segment == nullptr ? 0.0 : segment->start_ps;
}

double TimeCount::time_of(uint64_t count, double base_ps) const {
  const Segment* segment = segment_at(base_ps);
  if (segment == nullptr)
    throw std::logic_error("no time base before TIME_COUNT starts");
  return segment->start_ps + double(int64_t(count - segment->value)) * cycle_ps_;
}

std::vector<double> TimeCount::changes(double from_ps, double to_ps) const {
  std::vector<double> times;
  for (const Segment& segment : segments_)
    if (segment.start_ps > from_ps && segment.start_ps <= to_ps)
      times.push_back(segment.start_ps);
  return times;
}

// Expectations

std::string StampExpectation::describe() const {
  std::string joined;
  for (const StampOutcome& outcome : outcomes) {
    if (!joined.empty())
      joined += " or ";
    joined += flag_names(outcome.flags);
    if (outcome.value == StampOutcome::kZero)
      joined += " with stamp 0";
    else if (outcome.value == StampOutcome::kCount)
      joined += text(" with stamp %llu to %llu", (unsigned long long)outcome.lowest,
                     (unsigned long long)outcome.highest);
    else if (line_zero)
      joined += text(" with line 0 at %.6f us on the time base from %.6f us", double(line_zero->pin_ps) * 1e-6,
                     outcome.base_ps * 1e-6);
  }
  return joined + text(", frame count %u", unsigned(frame_count));
}

std::string read_lead(const uint16_t* vd, size_t count, StampWords& words) {
  if (count < 13)
    return text("only %zu cycles of VD after the rise of VFV, the words end in cycle 12", count);
  words.stamp = 0;
  for (int i = 0; i < 4; ++i)
    words.stamp |= uint64_t(vd[8 + i]) << (16 * i);
  words.flags = vd[12];
  for (size_t cycle = 0; cycle < count; ++cycle)
    if ((cycle < 8 || cycle > 12) && vd[cycle] != 0)
      return text("VD is 0x%04x in cycle %zu after the rise of VFV, outside the stamp words", unsigned(vd[cycle]),
                  cycle);
  return "";
}

FrameStamps::FrameStamps(const CameraLink& link, const TimeCount& time, const StampConfig& config)
    : link_(link), time_(time), config_(config) {}

// The mark is taken somewhere in [capture_low, capture_high] and the port
// stamps somewhere in [strobe_low, strobe_high]. Each flag is fixed by the
// time bases in force at those two moments, so the outcomes are found by
// trying both ends of each window and every change of TIME_COUNT inside.
void FrameStamps::add_mark_outcomes(StampExpectation& expected, const LineZeroPins& pins, double vfv_ps) const {
  const double capture_low = double(pins.matrix_pin_ps) + config_.mark_delay_min_ps;
  const double capture_high = double(pins.matrix_pin_ps) + config_.mark_delay_max_ps;
  const double strobe_low = vfv_ps - config_.vfv_lag_cycles * time_.cycle_ps();
  const double strobe_high = vfv_ps;

  auto samples = [&](double low, double high) {
    std::vector<double> times{low, high};
    for (double change : time_.changes(low, high))
      times.push_back(change);
    return times;
  };
  const std::vector<double> captures = samples(capture_low, capture_high);
  const std::vector<double> strobes = samples(strobe_low, strobe_high);

  for (double capture : captures)
    for (double strobe : strobes) {
      // An entry not written since the sys reset is not valid. The age is
      // only tested on one time base, because across a load it means nothing.
      StampOutcome outcome{};
      outcome.value = StampOutcome::kZero;
      outcome.flags = kStampNoMark;
      if (time_.running(capture) && time_.run_at(capture) == time_.run_at(strobe)) {
        const bool reloaded = time_.epoch_at(capture) != time_.epoch_at(strobe);
        const bool stale = !reloaded && time_.count_at(strobe) - time_.count_at(capture) >= kMarkAgeLimit;
        if (!stale) {
          outcome.flags = reloaded ? kStampReloaded : kStampValid;
          outcome.value = StampOutcome::kPinTime;
          outcome.base_ps = time_.base_start(capture);
        }
      }
      bool known = false;
      for (const StampOutcome& other : expected.outcomes)
        known = known || (other.flags == outcome.flags && other.value == outcome.value &&
                          (outcome.value != StampOutcome::kPinTime || other.base_ps == outcome.base_ps));
      if (!known)
        expected.outcomes.push_back(outcome);
    }
}

StampExpectation FrameStamps::camera_frame(const FrameOpening& opening, double vfv_ps, uint16_t frame_count) const {
  StampExpectation expected;
  expected.frame_count = frame_count;
  expected.vfv_ps = vfv_ps;
  if (opening.kind != FrameOpening::kLineZero) {
    expected.outcomes.push_back(StampOutcome{StampOutcome::kZero, kStampNoLine0});
    return expected;
  }

  // A header that a miscorrection turned into line 0 is stamped where it
  // arrived all the same, so it gets a pin time but no camera frame
  std::optional<LineZeroPins> pins = line_zero_pins_at(link_, opening.header);
  if (!pins || pins->frame_tag != opening.frame_tag)
    pins = pins_of(link_, kNoFrame, opening.frame_tag, opening.header);
  expected.line_zero = pins;
  add_mark_outcomes(expected, *pins, vfv_ps);
  return expected;
}

StampExpectation FrameStamps::blank_frame(double vfv_ps, uint16_t frame_count) const {
  StampExpectation expected;
  expected.frame_count = frame_count;
  expected.vfv_ps = vfv_ps;
  for (int lag = config_.vfv_lag_cycles; lag >= 0; --lag) {
    const double strobe = vfv_ps - lag * time_.cycle_ps();
    const uint64_t count = time_.count_at(strobe);
    if (!expected.outcomes.empty() && expected.outcomes.back().base_ps == time_.base_start(strobe)) {
      expected.outcomes.back().highest = count;
      continue;
    }
    StampOutcome outcome{StampOutcome::kCount, uint16_t(kStampValid | kStampBlank)};
    outcome.base_ps = time_.base_start(strobe);
    outcome.lowest = count;
    outcome.highest = count;
    expected.outcomes.push_back(outcome);
  }
  return expected;
}

StampCheck FrameStamps::match(const StampExpectation& expected, const StampWords& seen) const {
  StampCheck result;
  if (seen.flags >> 8 != (expected.frame_count & 0xFF)) {
    result.error = text("flags word 0x%04x has frame count %u in bits 15:8, expected %u", unsigned(seen.flags),
                        unsigned(seen.flags >> 8), unsigned(expected.frame_count & 0xFF));
    return result;
  }
  const uint16_t flags = seen.flags & kStampFlagMask;
  std::string closest;
  for (size_t i = 0; i < expected.outcomes.size(); ++i) {
    const StampOutcome& outcome = expected.outcomes[i];
    if (flags != outcome.flags)
      continue;
    switch (outcome.value) {
    case StampOutcome::kZero:
      if (seen.stamp == 0) {
        result.ok = true;
        result.outcome = int(i);
        return result;
      }
      closest = text("stamp 0x%016llx, expected 0", (unsigned long long)seen.stamp);
      break;
    case StampOutcome::kCount:
      if (seen.stamp >= outcome.lowest && seen.stamp <= outcome.highest) {
        result.ok = true;
        result.outcome = int(i);
        return result;
      }
      closest = text("stamp %llu, expected TIME_COUNT %llu to %llu at the rise of VFV",
                     (unsigned long long)seen.stamp, (unsigned long long)outcome.lowest,
                     (unsigned long long)outcome.highest);
      break;
    case StampOutcome::kPinTime: {
      const double error = time_.time_of(seen.stamp, outcome.base_ps) - double(expected.line_zero->pin_ps);
      result.error_ps = error;
      if (std::fabs(error) <= config_.bound_ps) {
        result.ok = true;
        result.outcome = int(i);
        return result;
      }
      closest = text("stamp %llu is %.1f ns from the pin time of line 0 (%.6f us), beyond %.1f ns",
                     (unsigned long long)seen.stamp, error * 1e-3, double(expected.line_zero->pin_ps) * 1e-6,
                     config_.bound_ps * 1e-3);
      break;
    }
    }
  }
  if (closest.empty())
    closest = text("flags %s (0x%02x)", flag_names(flags).c_str(), unsigned(flags));
  result.error = closest + "; expected " + expected.describe();
  return result;
}

StampCheck FrameStamps::check(const StampExpectation& expected, const StampWords& seen) const {
  return match(expected, seen);
}

StampCheck FrameStamps::check_registers(const StampExpectation& expected, uint32_t low, uint32_t high,
                                        uint32_t info) const {
  if (info >> 16 != expected.frame_count) {
    StampCheck result;
    result.error = text("FRAME_INFO 0x%08x has frame count %u in bits 31:16, expected %u", info, info >> 16,
                        unsigned(expected.frame_count));
    return result;
  }
  StampWords seen;
  seen.stamp = uint64_t(high) << 32 | low;
  seen.flags = uint16_t(info);
  StampCheck result = match(expected, seen);
  if (!result.ok)
    result.error = "FRAME registers: " + result.error;
  return result;
}

StampCheck FrameStamps::check_loose(const StampWords& seen, double vfv_ps, uint16_t frame_count) const {
  StampExpectation expected;
  const uint16_t flags = seen.flags & kStampFlagMask;
  if (flags & kStampBlank)
    return match(blank_frame(vfv_ps, frame_count), seen);

  expected.frame_count = frame_count;
  expected.vfv_ps = vfv_ps;
  if (flags == kStampNoLine0 || flags == kStampNoMark) {
    expected.outcomes.push_back(StampOutcome{StampOutcome::kZero, flags});
    if (flags & kStampNoMark && time_.changes(vfv_ps - kLooseWindowPs, vfv_ps).empty()) {
      StampCheck result;
      result.error = "NO_MARK with no sys reset or load of TIME_COUNT in the 206 us before VFV rose";
      return result;
    }
    return match(expected, seen);
  }

  // A stamp of a line 0 that the camera sent in the last millisecond
  StampCheck best;
  best.error = text("flags %s and stamp %llu fit no line 0 sent in the 206 us before VFV rose", flag_names(flags).c_str(),
                    (unsigned long long)seen.stamp);
  for (const LineZeroPins& pins : line_zero_pins(link_)) {
    if (double(pins.pin_ps) > vfv_ps || double(pins.pin_ps) < vfv_ps - kLooseWindowPs)
      continue;
    StampExpectation candidate;
    candidate.frame_count = frame_count;
    candidate.vfv_ps = vfv_ps;
    candidate.line_zero = pins;
    add_mark_outcomes(candidate, pins, vfv_ps);
    StampCheck result = match(candidate, seen);
    if (result.ok)
      return result;
  }
  return best;
}

} // namespace camera_model
