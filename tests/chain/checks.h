// Checkers of the chain testbench
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "camera_model/bridge_reference.hpp"

// Failures by check, with the first few messages of each
class Failures {
public:
  void report(const std::string& check, const std::string& message);
  int count() const { return total_; }
  void summary() const;

private:
  struct Entry {
    int count = 0;
    std::vector<std::string> messages;
  };
  std::map<std::string, Entry> checks_;
  int total_ = 0;
};

std::string time_text(double time_ps);

// Every word the lane FIFO delivers must be the oldest word written and not yet read
class FifoCheck {
public:
  FifoCheck(Failures& failures, bool corrupt) : failures_(failures), corrupt_(corrupt) {}
  void written(uint64_t word);
  void read(uint64_t word, double time_ps);
  void read_side_reset() { pending_.clear(); }

  uint64_t writes() const { return writes_; }
  uint64_t reads() const { return reads_; }

private:
  Failures& failures_;
  bool corrupt_;
  std::deque<uint64_t> pending_;
  uint64_t writes_ = 0;
  uint64_t reads_ = 0;
};

// Decoder and descrambler outputs, codeword by codeword, against the reference
struct DecoderBeat {
  bool valid, first, last;
  uint32_t data;
  uint8_t tag;
  bool uncorrectable;
  uint8_t corrected;
};

struct PlainBeat {
  bool valid, first, last;
  uint32_t data;
  uint8_t mask, flag;
  bool bad;
};

class CodewordCheck {
public:
  CodewordCheck(Failures& failures, const std::string& corrupt) : failures_(failures), corrupt_(corrupt) {}
  void add(const camera_model::CodewordRecord& record) { records_.push_back(record); }
  void decoder(const DecoderBeat& beat, double time_ps);
  void descrambler(const PlainBeat& beat, double time_ps);
  // A dec reset loses every codeword the reference has decoded so far
  void dec_reset(uint64_t next_sequence);
  void finish();

  uint64_t compared() const { return decoded_compared_; }

private:
  const camera_model::CodewordRecord* record(uint64_t sequence);
  void trim();
  void compare_decoded(double time_ps);
  void compare_plain(double time_ps);

  Failures& failures_;
  std::string corrupt_;
  std::deque<camera_model::CodewordRecord> records_;
  uint64_t decoded_next_ = 0, plain_next_ = 0;
  uint64_t decoded_compared_ = 0;

  bool decoded_open_ = false;
  int decoded_beats_ = 0;
  std::array<uint8_t, 256> decoded_symbols_{};
  uint8_t decoded_tag_ = 0;
  bool decoded_uncorrectable_ = false;
  int decoded_corrected_ = 0;

  bool plain_open_ = false;
  int plain_beats_ = 0;
  std::array<uint8_t, 238> plain_bytes_{};
  std::array<bool, 238> plain_flags_{};
  std::array<bool, 238> plain_seen_{};
  bool plain_bad_ = false;
  bool after_reset_ = false;
};

class PortCheck;

// Lines committed to the line buffer against the reference's committed lines
class CommitCheck {
public:
  CommitCheck(Failures& failures, PortCheck& port, bool corrupt)
      : failures_(failures), port_(port), corrupt_(corrupt) {}
  void add(const camera_model::CommittedLine& line) { lines_.push_back(line); }
  void commit(int line, int frame, bool flagged, double time_ps);
  void overflow(double time_ps);
  // A dec reset loses every line the reference has committed so far
  void dec_reset(uint64_t next_sequence) { lost_before_ = next_sequence; }
  void finish();

  uint64_t matched() const { return matched_; }
  uint64_t overflows() const { return overflows_; }
  uint64_t skipped() const { return skipped_; }
  // Longest time between the commits of lines n and n + 1 of one frame
  double longest_gap_ps() const { return longest_gap_ps_; }

private:
  Failures& failures_;
  PortCheck& port_;
  bool corrupt_;
  std::deque<camera_model::CommittedLine> lines_;
  uint64_t lost_before_ = 0;
  int overflow_credit_ = 0;
  uint64_t matched_ = 0, overflows_ = 0, skipped_ = 0;
  int last_line_ = -1, last_frame_ = -1;
  double last_commit_ps_ = 0.0, longest_gap_ps_ = 0.0;
};

// Port pins sampled after a sys_clk edge
struct PortPins {
  bool fv, lv, flag;
  uint16_t data;
  bool status, live;
};

// The video port against PortModel fed with the lines that the decode path
// committed, plus the blank frames and the link-down rules of the port
class PortCheck {
public:
  PortCheck(Failures& failures, int active_lines, int line_period, int blank_lines, bool corrupt_expected);
  void committed(const camera_model::CommittedLine& line, double time_ps);
  void link_down(double time_ps);
  void link_restored(double time_ps);
  void sample(const PortPins& pins, double time_ps);
  void finish();

  // Whether three lines can be in the buffer now, from the lines committed
  // and sent since the last flush. The dec side sees a freed slot a few
  // cycles late, so a line that left within the last 200 ns still counts.
  bool buffer_full(double time_ps) const;
  bool idle();
  size_t unsent_lines();
  bool down() const { return mode_ == Mode::kDown; }
  bool live_since_restore() const { return live_since_restore_; }
  bool in_line() const { return in_line_; }
  int pixel() const { return pixel_; }
  bool in_live_frame() const { return in_frame_ && frame_live_; }

  struct Stats {
    uint64_t live_frames = 0, blank_frames = 0, live_lines = 0, substitute_lines = 0;
    uint64_t flagged_lines = 0, blank_lines = 0, cut_lines = 0, discarded_lines = 0;
    uint64_t held = 0; // observations not compared at once
  };
  const Stats& stats() const { return stats_; }

private:
  enum class Mode { kUp, kDown };

  bool timestamp_word(uint64_t cycle) const;

  // An observation waits, with the pin state that its comparison needs,
  // until the model has decided the same event
  struct Observation {
    enum Kind { kStart, kLine, kEnd } kind;
    double time_ps;
    bool link_up;
    std::array<uint16_t, camera_model::kLinePixels> pixels;
    std::array<bool, camera_model::kLinePixels> flags;
    bool cut;
    bool status;
    int frame_lines;
  };
  static constexpr double kWaitLimitPs = 50.0e6;
  bool must_wait(const Observation& observation);
  void observe(const Observation& observation, double time_ps);
  void drain(double time_ps, bool force);
  void process(const Observation& observation);
  void compare_frame_start(const Observation& observation);
  void compare_line(const Observation& observation);
  void compare_frame_end(const Observation& observation);

  bool next_event(camera_model::PortEvent& event);
  void frame_start(double time_ps);
  void frame_end(bool status, bool live_now, double time_ps);
  void line_end(double time_ps);
  void discard();
  void restore(double time_ps);
  void error(double time_ps, const std::string& message);

  Failures& failures_;
  int active_lines_;
  int line_period_;
  bool corrupt_expected_;
  static camera_model::PortTiming port_timing(int line_period, int blank_lines);
  camera_model::PortTiming timing_;
  camera_model::PortModel model_;
  std::deque<Observation> waiting_;

  Mode mode_ = Mode::kDown;
  double restored_ps_ = -1.0, restore_deferred_ps_ = -1.0;
  bool discard_after_line_ = false;
  bool live_since_restore_ = false;

  // Pin state
  uint64_t cycle_ = 0;
  bool last_fv_ = false, last_lv_ = false;
  uint64_t fv_rise_cycle_ = 0, fv_fall_cycle_ = 0, lv_rise_cycle_ = 0, lv_fall_cycle_ = 0;
  bool seen_fv_fall_ = false;
  bool in_frame_ = false, frame_live_ = false, frame_cut_ = false;
  int frame_lines_ = 0;
  int frame_first_line_ = -1;
  bool in_line_ = false;
  int pixel_ = 0;
  bool line_cut_ = false;
  std::array<uint16_t, camera_model::kLinePixels> pixels_{};
  std::array<bool, camera_model::kLinePixels> flags_{};
  int data_errors_ = 0;

  uint64_t committed_since_flush_ = 0;
  uint64_t slots_freed_ = 0;
  double last_line_end_ps_ = -1.0;
  bool corrupted_ = false;
  Stats stats_;
};
