// Frame timestamps: when each line 0 crossed the lane pins, TIME_COUNT as the
// testbench runs it, and the stamp and flags each port frame must carry
#pragma once

#include <cstdint>
#include <optional>
#include <string>
#include <vector>

#include "camera_model/camera_link.hpp"

namespace camera_model {

// Where a container stream byte crosses the link
struct SymbolPlace {
  uint64_t matrix;
  int codeword;     // block of the matrix
  int symbol;       // 1 + its offset in the block, symbol 0 being the pointer
  int arrival_word; // link word after the matrix's header word, header words counted
  int slot;         // first UI slot of the symbol in its word: 0 for bits 7:0, 2 for bits 15:8
  uint64_t word;    // link word of the camera's stream
};
SymbolPlace symbol_place(uint64_t stream_byte);

// w = 97 (j div 3) + 1 + ((j mod 3) 64 + i) div 2 for symbol j of codeword i
int arrival_word(int codeword, int symbol);

// A symbol reaches the pins at the start of the earliest UI that carries any
// of its bits, which is the instant the latency of a pixel is measured from.
// That is UI 4 word + slot on the pair with the least skew, with the crystal's
// offset and drift. Integer picoseconds, rounded as CameraPins rounds its edges.
uint64_t pin_time_ps(const PairSerializer& serializer, uint64_t word, int slot = 0);
uint64_t symbol_pin_time_ps(const PairSerializer& serializer, uint64_t stream_byte);

// Line 0 of one camera frame as the camera sent it
struct LineZeroPins {
  uint64_t frame;          // full frame number, UINT64_MAX for a header the camera never sent as line 0
  uint8_t frame_tag;       // container frame tag
  uint64_t header;         // stream byte of its container header
  SymbolPlace place;       // of the header's first byte
  uint64_t pin_ps;         // that byte at the pins
  uint64_t matrix_pin_ps;  // the header word of its matrix at the pins
  bool on_pins;            // false when the word fell in a dropout
};

// Camera frames whose line 0 the camera has sent so far, oldest first. A
// frame whose line 0 was complete before word 0 has none.
std::vector<LineZeroPins> line_zero_pins(const CameraLink& link);
// The newest frame with this tag, or the one whose header is at this stream byte
std::optional<LineZeroPins> line_zero_pins(const CameraLink& link, uint8_t frame_tag);
std::optional<LineZeroPins> line_zero_pins_at(const CameraLink& link, uint64_t header);

// TIME_COUNT as the testbench runs it. Each sys reset stops it, start() gives
// the sys_clk edge from which it holds 0 again with epoch 0, and load() the
// edge of the cycle in which a load takes effect, which also increments the
// 2-bit epoch. Times must come in order.
class TimeCount {
public:
  explicit TimeCount(double cycle_ps = 8000.0) : cycle_ps_(cycle_ps) {}

  void start(double origin_ps);
  void stop(double time_ps);
  void load(double time_ps, uint64_t value);

  double cycle_ps() const { return cycle_ps_; }
  bool running(double time_ps) const;
  // Run of the sys domain at a time: 0 before the first start, counted up at each start
  int run_at(double time_ps) const;
  uint64_t count_at(double time_ps) const;
  int epoch_at(double time_ps) const;
  // Start of the time base (start or load) in force at a time
  double base_start(double time_ps) const;
  // When the counter held `count`, on the time base in force at base_ps,
  // continued past later loads as if they had not happened
  double time_of(uint64_t count, double base_ps) const;
  // Starts, stops and loads in (from_ps, to_ps]
  std::vector<double> changes(double from_ps, double to_ps) const;

private:
  struct Segment {
    double start_ps;
    uint64_t value;
    int epoch;
    int run;
    bool running;
  };
  const Segment* segment_at(double time_ps) const;
  void append(const Segment& segment);

  double cycle_ps_;
  std::vector<Segment> segments_;
};

// Timestamp flags (specification, Frame timestamps)
enum StampFlag : uint16_t {
  kStampValid = 1u << 0,
  kStampBlank = 1u << 1,
  kStampNoLine0 = 1u << 2,
  kStampReloaded = 1u << 3,
  kStampNoMark = 1u << 4,
};
constexpr uint16_t kStampFlagMask = 0x00FF;
constexpr uint64_t kMarkAgeLimit = 1ull << 16;

struct StampConfig {
  double bound_ps = 100.0e3; // the specification's 0.1 us
  // The matrix's mark is taken on sys_clk this long after its header word
  // reaches the pins. The bridge's own figure (D_CAPTURE) lies inside.
  double mark_delay_min_ps = 0.0;
  double mark_delay_max_ps = 1.0e6;
  // The port stamps in the cycle its VFV rises, and VFV reaches the pin
  // through its output register, so the bench sees it up to this many
  // sys_clk cycles later
  int vfv_lag_cycles = 3;
};

// One outcome that the specification allows for a frame. A load, a sys reset
// or a mark near the edge of a window can allow two.
struct StampOutcome {
  enum Value { kZero, kPinTime, kCount } value;
  uint16_t flags;            // bits 4:0
  double base_ps = 0.0;      // kPinTime: a time inside the time base of the mark
  uint64_t lowest = 0;       // kCount: TIME_COUNT over the cycles the port may have stamped in
  uint64_t highest = 0;
};

struct StampExpectation {
  std::vector<StampOutcome> outcomes;
  uint16_t frame_count = 0;
  double vfv_ps = 0.0;
  std::optional<LineZeroPins> line_zero; // a frame opened by the camera's line 0
  std::string describe() const;
};

// The four stamp words and the flags word from VD, or the three FRAME registers
struct StampWords {
  uint64_t stamp = 0;
  uint16_t flags = 0;
};

struct StampCheck {
  bool ok = false;
  std::string error;     // empty when ok
  double error_ps = 0.0; // kPinTime: stamp less pin time, on the mark's time base
  int outcome = -1;      // the outcome matched
};

// VD in cycles 0 to count - 1 after the rise of VFV (cycle 0 is the first
// VCLK edge with VFV high). Cycles 8 to 12 hold the words, and every other
// cycle must be zero. An error is returned as text, empty when none.
std::string read_lead(const uint16_t* vd, size_t count, StampWords& words);

class FrameStamps {
public:
  FrameStamps(const CameraLink& link, const TimeCount& time, const StampConfig& config = StampConfig());

  // A camera frame whose start the port model decided, with VFV seen high at vfv_ps
  StampExpectation camera_frame(const FrameOpening& opening, double vfv_ps, uint16_t frame_count) const;
  // A blank frame of the port's own timing generator
  StampExpectation blank_frame(double vfv_ps, uint16_t frame_count) const;

  StampCheck check(const StampExpectation& expected, const StampWords& seen) const;
  // FRAME_TIMESTAMP_LOW, FRAME_TIMESTAMP_HIGH and FRAME_INFO read for the frame
  StampCheck check_registers(const StampExpectation& expected, uint32_t low, uint32_t high, uint32_t info) const;
  // A frame that the port model did not follow from its start: a blank
  // frame, a frame without line 0, NO_MARK after a sys reset or load, or a
  // stamp that one of the camera's line 0 headers of the last 206 us allows
  StampCheck check_loose(const StampWords& seen, double vfv_ps, uint16_t frame_count) const;

private:
  void add_mark_outcomes(StampExpectation& expected, const LineZeroPins& pins, double vfv_ps) const;
  StampCheck match(const StampExpectation& expected, const StampWords& seen) const;

  const CameraLink& link_;
  const TimeCount& time_;
  StampConfig config_;
};

} // namespace camera_model
