// Frame timestamps: line 0 at the pins, TIME_COUNT, flags and the stamp checks

#include <algorithm>
#include <cmath>

#include "camera_model/camera_link.hpp"
#include "camera_model/timestamps.hpp"
#include "check.hpp"

using namespace camera_model;

namespace {

constexpr double kCycle = 8000.0;
constexpr int kActive = 8;
constexpr int kPerFrame = 10;

CameraLinkConfig stamp_link(uint64_t seed) {
  CameraLinkConfig config;
  config.camera.seed = seed;
  config.camera.active_lines = kActive;
  config.camera.blank_lines = kPerFrame - kActive;
  config.camera.sensor_phase_words = -5000;
  config.reference.active_lines = kActive;
  config.checker.active_lines = kActive;
  config.checker.port.blank_lines = kPerFrame - kActive;
  config.clock.start_ps = 3.1e6;
  config.clock.crystal_ppm = 60.0;
  config.clock.drift_ppm_per_ms = 0.4;
  config.serializer.skew_ui = {0.3, 12.4, 5.0, 1.7};
  return config;
}

uint64_t stream_byte(uint64_t matrix, int block, int offset) {
  return matrix * uint64_t(kMatrixBlockBytes) + uint64_t(block) * kBlockBytes + uint64_t(offset);
}

uint64_t matrix_end(uint64_t m) { return (m + 1) * uint64_t(kMatrixWords) - 1; }

// First time at which pair p carries UI u, found on the wire model by bisection
double wire_start(const PairSerializer& serializer, int pair, uint64_t unit, double near_ps) {
  double low = near_ps - 50.0e3, high = near_ps + 50.0e3;
  while (high - low > 0.01) {
    double middle = 0.5 * (low + high);
    if (serializer.bit_index(pair, middle) >= int64_t(unit))
      high = middle;
    else
      low = middle;
  }
  return high;
}

// A camera whose line 0 of some frame has its header on `target`
CameraLinkConfig placed_link(uint64_t seed, uint64_t target, HeaderPlacement& placement) {
  CameraLinkConfig config = stamp_link(seed);
  placement = place_video_header(config.camera, target, [](uint64_t line) { return line % kPerFrame == 0; });
  config.camera.sensor_phase_words = placement.phase;
  return config;
}

// The bridge's method of the specification, at D_CAPTURE = 160 ns: the mark
// is taken once the latest pair has delivered the matrix header, and the
// stamp adds w x 5 / 6
uint64_t bridge_stamp(const TimeCount& time, const LineZeroPins& pins, const SerializerConfig& serializer,
                      bool count_symbols = false) {
  const auto& skew = serializer.skew_ui;
  const double spread = (*std::max_element(skew.begin(), skew.end()) - *std::min_element(skew.begin(), skew.end())) *
                        kUnitIntervalPs;
  const double capture_delay = 160.0e3;
  const uint64_t mark = time.count_at(double(pins.matrix_pin_ps) + spread + capture_delay);
  const int symbol_index = matrix_symbol(pins.place.codeword, pins.place.symbol);
  const int64_t offset = count_symbols ? std::llround(symbol_index * 5.0 / 12.0)
                                       : std::llround(pins.place.arrival_word * 5.0 / 6.0);
  return mark + uint64_t(offset) - uint64_t(std::llround(capture_delay / kCycle));
}

StampWords words(uint64_t stamp, uint16_t flags, uint16_t count) {
  return StampWords{stamp, uint16_t(flags | (count & 0xFF) << 8)};
}

} // namespace

TEST(stamp_arrival_word_counts_header_words) {
  // The specification's formula against the link's own symbol order
  int mismatches = 0;
  for (int i = 0; i < kCodewords; ++i)
    for (int j = 0; j < kSymbols; ++j)
      mismatches += arrival_word(i, j) != matrix_word_of_symbol(matrix_symbol(i, j));
  CHECK_EQ(mismatches, 0);

  // LR-01: block 10, offset 200 is symbol 201 of codeword 10, word 6,505,
  // 43.367 us after the matrix start. Symbols at 3.33 ns give 42.913 us.
  SymbolPlace early = symbol_place(stream_byte(5, 10, 200));
  CHECK_EQ(early.matrix, uint64_t(5));
  CHECK_EQ(early.codeword, 10);
  CHECK_EQ(early.symbol, 201);
  CHECK_EQ(early.arrival_word, 6505);
  CHECK_EQ(early.slot, 0);
  CHECK_EQ(early.word, 5 * uint64_t(kMatrixWords) + 6505);
  CHECK_EQ(std::llround(early.arrival_word * kWordPs), 43366667ll);
  CHECK_EQ(std::llround(matrix_symbol(10, 201) * kWordPs / 2.0), 42913333ll);

  // Block 63, offset 237, the last container byte of a matrix: word 7,727,
  // 51.513 us, where counting symbols is 0.530 us short
  SymbolPlace last = symbol_place(stream_byte(5, 63, 237));
  CHECK_EQ(last.symbol, 238);
  CHECK_EQ(last.arrival_word, 7727);
  CHECK_EQ(last.slot, 2);
  CHECK_EQ(std::llround(last.arrival_word * kWordPs), 51513333ll);
  CHECK_EQ(std::llround(last.arrival_word * kWordPs - matrix_symbol(63, 238) * kWordPs / 2.0), 530000ll);
}

TEST(stamp_line0_pin_time_on_the_wire) {
  CameraLinkConfig config = stamp_link(61);
  CameraLink link(config);
  link.camera.codeword(28, 0);
  std::vector<LineZeroPins> all = line_zero_pins(link);
  std::printf("     %zu frames with line 0 in 28 matrices\n", all.size());
  CHECK(all.size() >= 6);

  for (size_t n = 0; n < all.size(); ++n) {
    const LineZeroPins& pins = all[n];
    CHECK(pins.on_pins);
    CHECK_EQ(int(pins.frame_tag), int(uint8_t(pins.frame)));
    if (n > 0)
      CHECK_EQ(pins.frame, all[n - 1].frame + 1);
    std::optional<LineZeroPins> by_tag = line_zero_pins(link, pins.frame_tag);
    CHECK(by_tag && by_tag->header == pins.header && by_tag->pin_ps == pins.pin_ps);

    // The earliest pair starts the symbol's first UI at the pin time, and the
    // two UIs from there carry the scrambled header byte on the four pairs
    const uint64_t unit = 4 * pins.place.word + uint64_t(pins.place.slot);
    double earliest = 1e30;
    for (int pair = 0; pair < kPairs; ++pair)
      earliest = std::min(earliest, wire_start(link.serializer, pair, unit, double(pins.pin_ps)));
    CHECK(std::fabs(earliest - double(pins.pin_ps)) <= 0.51);
    uint8_t byte = 0;
    for (int slot = 0; slot < 2; ++slot)
      for (int pair = 0; pair < kPairs; ++pair)
        byte |= uint8_t(link.serializer.pair_bit(pair, unit + uint64_t(slot)) << (4 * slot + pair));
    const Block& block = link.camera.block(pins.place.matrix, pins.place.codeword);
    CHECK_EQ(int(block.plain[size_t(pins.place.symbol - 1)]), int(kContainerVideo));
    CHECK_EQ(int(byte), int(block.scrambled[size_t(pins.place.symbol - 1)]));

    // The matrix start: the first UI of its header word on the earliest pair
    double start = 1e30;
    for (int pair = 0; pair < kPairs; ++pair)
      start = std::min(start, wire_start(link.serializer, pair, 4 * pins.place.matrix * kMatrixWords,
                                         double(pins.matrix_pin_ps)));
    CHECK(std::fabs(start - double(pins.matrix_pin_ps)) <= 0.51);
  }

  // A dropout over line 0's header leaves the frame off the pins
  CameraLinkConfig dropped = config;
  const LineZeroPins& victim = all[3];
  dropped.clock.dropouts.push_back(TimedDropout{double(victim.pin_ps) - 1.0e6, 2.0e6});
  CameraLink broken(dropped);
  broken.camera.codeword(28, 0);
  std::optional<LineZeroPins> lost = line_zero_pins_at(broken, victim.header);
  CHECK(lost && !lost->on_pins);
  CHECK(line_zero_pins_at(broken, all[4].header)->on_pins);
}

TEST(stamp_line0_at_block_10_offset_200_and_block_63_offset_237) {
  struct Case {
    int block, offset, word;
    int64_t after_matrix_ps; // at 0 ppm and no skew
  };
  for (const Case& place : {Case{10, 200, 6505, 43366667}, Case{63, 237, 7727, 51513333}}) {
    const uint64_t target = stream_byte(6, place.block, place.offset);
    HeaderPlacement placement;
    CameraLinkConfig config = placed_link(62, target, placement);
    config.clock.crystal_ppm = 0.0;
    config.clock.drift_ppm_per_ms = 0.0;
    config.serializer.skew_ui = {};
    std::printf("     block %d offset %d: phase %lld, frame %llu, short frame of %d bytes ahead\n", place.block,
                place.offset, (long long)placement.phase, (unsigned long long)(placement.line / kPerFrame),
                kEthernetMin + placement.grid);

    for (double ppm : {0.0, 100.0}) {
      config.clock.crystal_ppm = ppm;
      CameraLink link(config);
      queue_placement_frame(link.camera, placement);
      link.camera.codeword(7, 0);
      std::optional<LineZeroPins> pins = line_zero_pins(link, uint8_t(placement.line / kPerFrame));
      CHECK(pins.has_value());
      if (!pins)
        continue;
      CHECK_EQ(pins->header, target);
      CHECK_EQ(pins->place.arrival_word, place.word);
      // Bits 15:8 of a word leave two UIs after its start
      const double after = double(int64_t(pins->pin_ps - pins->matrix_pin_ps));
      const double expected = double(place.after_matrix_ps) + pins->place.slot * kUnitIntervalPs;
      std::printf("     %.0f ppm: %.0f ps after the matrix start, slot %d\n", ppm, after, pins->place.slot);
      CHECK(std::fabs(after - expected / (1.0 + ppm * 1.0e-6)) <= 1.0);
    }
  }
}

TEST(stamp_time_count_bases) {
  TimeCount time;
  CHECK_EQ(time.count_at(5.0e6), uint64_t(0));
  CHECK(!time.running(5.0e6));
  time.start(10.0e6);
  CHECK_EQ(time.count_at(10.0e6), uint64_t(0));
  CHECK_EQ(time.count_at(10.0e6 + 7999.0), uint64_t(0));
  CHECK_EQ(time.count_at(10.0e6 + 8000.0), uint64_t(1));
  CHECK_EQ(time.count_at(20.0e6), uint64_t(1250));
  CHECK_EQ(time.run_at(20.0e6), 1);

  // A load holds its value in the cycle it takes effect and bumps the epoch
  time.load(30.0e6, 1000000);
  CHECK_EQ(time.count_at(30.0e6 - 1.0), uint64_t(2499));
  CHECK_EQ(time.count_at(30.0e6), uint64_t(1000000));
  CHECK_EQ(time.epoch_at(30.0e6 - 1.0), 0);
  CHECK_EQ(time.epoch_at(30.0e6), 1);
  CHECK_EQ(time.time_of(1000000, 31.0e6), 30.0e6);
  CHECK_EQ(time.time_of(2500, 29.0e6), 30.0e6); // the old base continued
  CHECK(time.changes(29.0e6, 30.0e6).size() == 1);
  CHECK(time.changes(30.0e6, 31.0e6).empty());

  // Four loads wrap the epoch
  for (int i = 0; i < 4; ++i)
    time.load(40.0e6 + i * 1.0e6, uint64_t(i));
  CHECK_EQ(time.epoch_at(50.0e6), 1);

  // A sys reset stops it, and it starts again from 0 with epoch 0 in a new run
  time.stop(60.0e6);
  CHECK(!time.running(61.0e6));
  time.start(62.0e6);
  CHECK_EQ(time.count_at(62.0e6 + 16000.0), uint64_t(2));
  CHECK_EQ(time.epoch_at(63.0e6), 0);
  CHECK_EQ(time.run_at(63.0e6), 2);
  bool refused = false;
  try {
    time.load(61.0e6, 5);
  } catch (const std::exception&) {
    refused = true;
  }
  CHECK(refused);
}

TEST(stamp_port_openings) {
  const double period = 2604 * kCycle;
  PortTiming timing;
  timing.blank_lines = 64;
  uint64_t sequence = 0;
  auto line_of = [&](int frame, int number) {
    CommittedLine line{};
    line.sequence = sequence++;
    line.frame_tag = uint8_t(frame);
    line.line = number;
    line.header = 1000 * uint64_t(frame) + uint64_t(number);
    return line;
  };
  auto openings = [](PortModel& port) {
    std::vector<FrameOpening> found;
    for (const PortEvent& event : port.events())
      if (event.kind == PortEvent::kFrameStart)
        found.push_back(event.opening);
    return found;
  };

  // Joined at line 2, then whole frames from line 0, then a frame whose line 0
  // is lost and which line 1 opens
  PortModel port(4, timing);
  port.start_partial();
  double time = 0.0;
  auto push = [&](PortModel& model, int frame, int number, double at) {
    model.advance(at);
    model.push(line_of(frame, number), at);
  };
  for (int number = 2; number < 4; ++number)
    push(port, 1, number, time += period);
  for (int number = 0; number < 4; ++number)
    push(port, 2, number, time += period);
  for (int number = 1; number < 4; ++number)
    push(port, 3, number, time += 3 * period);
  port.advance(time + period);
  std::vector<FrameOpening> found = openings(port);
  CHECK_EQ(found.size(), size_t(3));
  if (found.size() == 3) {
    CHECK_EQ(int(found[0].kind), int(FrameOpening::kJoined));
    CHECK_EQ(found[0].line, 2);
    CHECK_EQ(int(found[1].kind), int(FrameOpening::kLineZero));
    CHECK_EQ(int(found[1].frame_tag), 2);
    CHECK_EQ(found[1].header, uint64_t(2000));
    CHECK_EQ(int(found[2].kind), int(FrameOpening::kLostLineZero));
    CHECK_EQ(found[2].line, 1);
  }

  // Line 0 lost after a whole frame: the timer opens the next one. A line 0
  // that commits within the frame's lead is still sent as a real line, and
  // the frame keeps the timer's opening because its flags were fixed at VFV.
  PortModel timer(4, timing);
  for (int number = 0; number < 4; ++number)
    push(timer, 6, number, (number + 1) * period);
  const double opened = 4 * period + 5000 * kCycle + 64 * period;
  push(timer, 7, 0, opened + 10 * kCycle);
  timer.advance(opened + 3 * period);
  found = openings(timer);
  CHECK_EQ(found.size(), size_t(2));
  if (found.size() == 2) {
    CHECK_EQ(int(found[1].kind), int(FrameOpening::kTimer));
    CHECK_EQ(int(found[1].frame_tag), 7);
  }
  bool real_line0 = false;
  int starts = 0;
  for (const PortEvent& event : timer.events()) {
    starts += event.kind == PortEvent::kFrameStart;
    if (starts == 2 && event.kind == PortEvent::kLine && event.line.line == 0)
      real_line0 = !event.line.substitute;
  }
  CHECK(real_line0);
}

TEST(stamp_reference_records_line_header) {
  CameraLinkConfig config = stamp_link(63);
  CameraLink link(config);
  int zeros = 0;
  for (uint64_t m = 0; m < 24; ++m) {
    link.reference.advance(matrix_end(m));
    link.reference.codewords().clear();
    for (const CommittedLine& line : link.reference.lines()) {
      bool found = false;
      for (const ContainerRecord& record : link.camera.containers())
        found = found || (record.position == line.header && record.type == kContainerVideo &&
                          record.line == line.line && uint8_t(record.frame) == line.frame_tag);
      CHECK(found);
      if (line.line == 0) {
        ++zeros;
        std::optional<LineZeroPins> pins = line_zero_pins_at(link, line.header);
        CHECK(pins && pins->frame_tag == line.frame_tag);
      }
    }
    link.reference.lines().clear();
  }
  CHECK(zeros >= 4);
}

TEST(stamp_bridge_method_within_bound) {
  // Frames of a camera at +60 ppm with 12.1 UIs between its earliest and
  // latest pair, one of them with line 0 at block 63 offset 237. The
  // specification's method stays within the bound on every frame. Counting
  // symbols instead is 0.53 us early at that frame and must fail.
  HeaderPlacement placement;
  CameraLinkConfig config = placed_link(64, stream_byte(9, 63, 237), placement);
  CameraLink link(config);
  queue_placement_frame(link.camera, placement);
  TimeCount time;
  time.start(1.7e6);
  FrameStamps stamps(link, time);
  PortModel port(kActive, config.checker.port);

  int line_zero = 0, no_line0 = 0, symbol_failures = 0;
  bool placed_seen = false;
  double worst = 0.0;
  uint16_t count = 0;
  for (uint64_t m = 0; m < 40; ++m) {
    link.reference.advance(matrix_end(m));
    link.reference.codewords().clear();
    for (const CommittedLine& line : link.reference.lines()) {
      double commit = commit_time_ps(link.clock, line);
      port.advance(commit);
      port.push(line, commit);
    }
    link.reference.lines().clear();
    port.advance(link.clock.word_time(matrix_end(m)));
    for (const PortEvent& event : port.events()) {
      if (event.kind != PortEvent::kFrameStart)
        continue;
      const double vfv = event.time_ps + 2 * kCycle;
      StampExpectation expected = stamps.camera_frame(event.opening, vfv, count);
      if (event.opening.kind != FrameOpening::kLineZero) {
        ++no_line0;
        CHECK(stamps.check(expected, words(0, kStampNoLine0, count)).ok);
        CHECK(!stamps.check(expected, words(0, kStampValid, count)).ok);
      } else {
        ++line_zero;
        CHECK(expected.outcomes.size() == 1 && expected.outcomes[0].flags == kStampValid);
        StampCheck good = stamps.check(expected, words(bridge_stamp(time, *expected.line_zero, config.serializer),
                                                       kStampValid, count));
        if (!good.ok)
          std::printf("     %s\n", good.error.c_str());
        CHECK(good.ok);
        worst = std::max(worst, std::fabs(good.error_ps));
        StampCheck counted = stamps.check(
            expected, words(bridge_stamp(time, *expected.line_zero, config.serializer, true), kStampValid, count));
        symbol_failures += counted.ok ? 0 : 1;
        if (expected.line_zero->header == placement.header) {
          placed_seen = true;
          CHECK(!counted.ok);
          std::printf("     block 63 offset 237: %.1f ns, counting symbols %.1f ns\n", good.error_ps * 1e-3,
                      counted.error_ps * 1e-3);
        }
      }
      ++count;
    }
    port.events().clear();
  }
  std::printf("     %d frames with line 0, %d without, worst error %.1f ns, counting symbols fails %d\n", line_zero,
              no_line0, worst * 1e-3, symbol_failures);
  CHECK(line_zero >= 6);
  CHECK(no_line0 >= 1);
  CHECK(placed_seen);
  CHECK(worst < 60.0e3);
}

namespace {

// One real line 0 of a fixed link, and the VFV of its frame 150 us after the mark
struct FlagCase {
  CameraLinkConfig config = stamp_link(65);
  CameraLink link{config};
  LineZeroPins pins;
  FrameOpening opening;
  double mark_ps;
  double vfv_ps;

  FlagCase() {
    link.camera.codeword(20, 0);
    pins = line_zero_pins(link).at(2);
    opening.kind = FrameOpening::kLineZero;
    opening.frame_tag = pins.frame_tag;
    opening.line = 0;
    opening.header = pins.header;
    mark_ps = double(pins.matrix_pin_ps);
    vfv_ps = mark_ps + 150.0e6;
  }
  uint64_t stamp_on(const TimeCount& time, double base_ps) const {
    return uint64_t(int64_t(time.count_at(base_ps)) +
                    std::llround((double(pins.pin_ps) - time.time_of(time.count_at(base_ps), base_ps)) / kCycle));
  }
};

} // namespace

TEST(stamp_flags_and_values) {
  FlagCase c;
  const uint16_t count = 0x1234;

  // Nothing happens to TIME_COUNT: VALID and the pin time, within 0.1 us
  {
    TimeCount time;
    time.start(2.0e6);
    FrameStamps stamps(c.link, time);
    StampExpectation expected = stamps.camera_frame(c.opening, c.vfv_ps, count);
    CHECK_EQ(expected.outcomes.size(), size_t(1));
    const uint64_t right = c.stamp_on(time, c.mark_ps);
    CHECK(stamps.check(expected, words(right, kStampValid, count)).ok);
    CHECK(stamps.check(expected, words(right + 12, kStampValid, count)).ok);
    CHECK(!stamps.check(expected, words(right + 13, kStampValid, count)).ok);
    CHECK(!stamps.check(expected, words(right - 13, kStampValid, count)).ok);
    CHECK(!stamps.check(expected, words(right, kStampValid | kStampNoMark, count)).ok);
    CHECK(!stamps.check(expected, words(right, kStampValid, count + 1)).ok);
    CHECK(!stamps.check(expected, words(right, kStampValid | 0x20, count)).ok);
    CHECK(!stamps.check(expected, words(0, kStampNoLine0, count)).ok);
  }

  // A load between the mark and VFV, back or far ahead: RELOADED with the
  // stamp on the old base, and no age test across the load
  for (uint64_t value : {uint64_t(9000), uint64_t(1) << 40}) {
    TimeCount time;
    time.start(2.0e6);
    const double load = c.mark_ps + 100.0e6;
    time.load(load, value);
    FrameStamps stamps(c.link, time);
    StampExpectation expected = stamps.camera_frame(c.opening, c.vfv_ps, count);
    CHECK_EQ(expected.outcomes.size(), size_t(1));
    CHECK_EQ(int(expected.outcomes[0].flags), int(kStampReloaded));
    const uint64_t old_base = c.stamp_on(time, c.mark_ps);
    CHECK(stamps.check(expected, words(old_base, kStampReloaded, count)).ok);
    CHECK(!stamps.check(expected, words(old_base, kStampValid, count)).ok);
    CHECK(!stamps.check(expected, words(0, kStampReloaded | kStampNoMark, count)).ok);
    CHECK(!stamps.check(expected, words(c.stamp_on(time, load), kStampReloaded, count)).ok);
  }

  // Four loads in flight wrap the epoch, so the frame looks VALID to the
  // port, and the age on the new base decides: the host must space its loads
  {
    TimeCount time;
    time.start(2.0e6);
    for (int i = 0; i < 4; ++i)
      time.load(c.mark_ps + (10.0 + i) * 1.0e6, uint64_t(1) << 40);
    FrameStamps stamps(c.link, time);
    StampExpectation expected = stamps.camera_frame(c.opening, c.vfv_ps, count);
    CHECK_EQ(expected.outcomes.size(), size_t(1));
    CHECK_EQ(int(expected.outcomes[0].flags), int(kStampNoMark));
  }

  // A load well before the mark: VALID on the new base
  {
    TimeCount time;
    time.start(2.0e6);
    time.load(c.mark_ps - 50.0e6, uint64_t(1) << 40);
    FrameStamps stamps(c.link, time);
    StampExpectation expected = stamps.camera_frame(c.opening, c.vfv_ps, count);
    CHECK_EQ(expected.outcomes.size(), size_t(1));
    CHECK(stamps.check(expected, words(c.stamp_on(time, c.mark_ps), kStampValid, count)).ok);
    CHECK(c.stamp_on(time, c.mark_ps) > uint64_t(1) << 40);
  }

  // A load inside the capture window: either outcome, each whole
  {
    TimeCount time;
    time.start(2.0e6);
    const double load = c.mark_ps + 0.5e6;
    time.load(load, 5000000);
    FrameStamps stamps(c.link, time);
    StampExpectation expected = stamps.camera_frame(c.opening, c.vfv_ps, count);
    CHECK_EQ(expected.outcomes.size(), size_t(2));
    CHECK(stamps.check(expected, words(c.stamp_on(time, c.mark_ps), kStampReloaded, count)).ok);
    CHECK(stamps.check(expected, words(c.stamp_on(time, load), kStampValid, count)).ok);
    CHECK(!stamps.check(expected, words(c.stamp_on(time, c.mark_ps), kStampValid, count)).ok);
    CHECK(!stamps.check(expected, words(c.stamp_on(time, load), kStampReloaded, count)).ok);
  }

  // A sys reset between the mark and VFV, and one over the mark: NO_MARK
  for (double stop : {c.mark_ps + 20.0e6, c.mark_ps - 1.0e6}) {
    TimeCount time;
    time.start(2.0e6);
    time.stop(stop);
    time.start(stop + 3.0e6);
    FrameStamps stamps(c.link, time);
    StampExpectation expected = stamps.camera_frame(c.opening, c.vfv_ps, count);
    CHECK_EQ(expected.outcomes.size(), size_t(1));
    CHECK(stamps.check(expected, words(0, kStampNoMark, count)).ok);
    CHECK(!stamps.check(expected, words(c.stamp_on(time, c.vfv_ps), kStampValid, count)).ok);
  }

  // Frames without a real line 0
  {
    TimeCount time;
    time.start(2.0e6);
    FrameStamps stamps(c.link, time);
    for (FrameOpening::Kind kind : {FrameOpening::kJoined, FrameOpening::kLostLineZero, FrameOpening::kTimer}) {
      FrameOpening opening = c.opening;
      opening.kind = kind;
      StampExpectation expected = stamps.camera_frame(opening, c.vfv_ps, count);
      CHECK(stamps.check(expected, words(0, kStampNoLine0, count)).ok);
      CHECK(!stamps.check(expected, words(1, kStampNoLine0, count)).ok);
      CHECK(!stamps.check(expected, words(c.stamp_on(time, c.mark_ps), kStampValid, count)).ok);
    }
  }
}

TEST(stamp_blank_frames) {
  FlagCase c;
  TimeCount time;
  time.start(2.0e6);
  const double load = 500.0e6;
  time.load(load, 70000);
  StampConfig config;
  FrameStamps stamps(c.link, time, config);

  // TIME_COUNT in the cycle VFV rose, which the pin shows up to 3 cycles later
  const double vfv = 300.0e6 + 4000.0;
  StampExpectation expected = stamps.blank_frame(vfv, 7);
  const uint64_t at_pin = time.count_at(vfv);
  for (uint64_t stamp = at_pin - 5; stamp <= at_pin + 2; ++stamp) {
    bool inside = stamp + 3 >= at_pin && stamp <= at_pin;
    CHECK_EQ(stamps.check(expected, words(stamp, kStampValid | kStampBlank, 7)).ok, inside);
  }
  CHECK(!stamps.check(expected, words(at_pin, kStampBlank, 7)).ok);
  CHECK(!stamps.check(expected, words(at_pin, kStampValid, 7)).ok);

  // Stamped across a load: the cycle of the load takes the loaded value
  StampExpectation across = stamps.blank_frame(load + 2 * kCycle + 4000.0, 8);
  CHECK_EQ(across.outcomes.size(), size_t(2));
  CHECK(stamps.check(across, words(70000, kStampValid | kStampBlank, 8)).ok);
  CHECK(stamps.check(across, words(70002, kStampValid | kStampBlank, 8)).ok);
  CHECK(stamps.check(across, words(time.count_at(load - 1.0), kStampValid | kStampBlank, 8)).ok);
  CHECK(!stamps.check(across, words(70003, kStampValid | kStampBlank, 8)).ok);
}

TEST(stamp_lead_words_and_registers) {
  FlagCase c;
  TimeCount time;
  time.start(2.0e6);
  FrameStamps stamps(c.link, time);
  const uint16_t count = 0x012A;
  StampExpectation expected = stamps.camera_frame(c.opening, c.vfv_ps, count);
  const uint64_t stamp = c.stamp_on(time, c.mark_ps);

  // VD from the rise of VFV to the first line: the words in cycles 8 to 12
  std::vector<uint16_t> vd(32, 0);
  for (int i = 0; i < 4; ++i)
    vd[size_t(8 + i)] = uint16_t(stamp >> (16 * i));
  vd[12] = uint16_t(kStampValid | (count & 0xFF) << 8);
  StampWords seen;
  CHECK(read_lead(vd.data(), vd.size(), seen).empty());
  CHECK_EQ(seen.stamp, stamp);
  CHECK_EQ(int(seen.flags), 0x2A01);
  CHECK(stamps.check(expected, seen).ok);

  std::vector<uint16_t> stray = vd;
  stray[13] = 1;
  CHECK(!read_lead(stray.data(), stray.size(), seen).empty());
  stray = vd;
  stray[7] = vd[8];
  CHECK(!read_lead(stray.data(), stray.size(), seen).empty());
  CHECK(!read_lead(vd.data(), 12, seen).empty());
  std::swap(vd[8], vd[11]);
  CHECK(read_lead(vd.data(), vd.size(), seen).empty());
  CHECK(!stamps.check(expected, seen).ok);

  // The registers: low half, high half, count and flags
  const uint32_t low = uint32_t(stamp), high = uint32_t(stamp >> 32);
  const uint32_t info = uint32_t(count) << 16 | 0x2A01;
  CHECK(stamps.check_registers(expected, low, high, info).ok);
  CHECK(!stamps.check_registers(expected, high, low, info).ok);
  CHECK(!stamps.check_registers(expected, low, high, info + (1u << 16)).ok);
  CHECK(!stamps.check_registers(expected, low, high, info ^ kStampValid).ok);

  // A frame the port model did not follow from its start
  CHECK(stamps.check_loose(words(stamp, kStampValid, count), c.vfv_ps, count).ok);
  CHECK(!stamps.check_loose(words(stamp + 200, kStampValid, count), c.vfv_ps, count).ok);
  CHECK(stamps.check_loose(words(0, kStampNoLine0, count), c.vfv_ps, count).ok);
  CHECK(!stamps.check_loose(words(0, kStampNoMark, count), c.vfv_ps, count).ok);
  CHECK(stamps.check_loose(words(time.count_at(c.vfv_ps), kStampValid | kStampBlank, count), c.vfv_ps, count).ok);
}
