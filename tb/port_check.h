// Comparison of one video port against the bridge reference
#pragma once

#include <deque>
#include <functional>

#include "bench.h"
#include "camera_model/camera_link.hpp"
#include "camera_model/timestamps.hpp"
#include "video_monitor.h"

struct PortCheckStats {
  uint64_t frames = 0;
  uint64_t exact_frames = 0;        // started and ended while exact
  uint64_t exact_lines = 0;
  uint64_t exact_flagged_lines = 0;  // flagged lines the reference also flags, substitutes included
  uint64_t substitute_lines = 0;
  uint64_t overflow_lines = 0;       // real lines replaced by substitutes, where allowed
  uint64_t loose_lines = 0;          // VFLAG low while loose, matched by content
  uint64_t loose_prefixes = 0;       // VFLAG rising inside a line, unflagged part matched
  uint64_t loose_flagged = 0;        // VFLAG high from pixel 0 while loose, not comparable
  uint64_t blank_lines = 0;          // of these, zero pixels
  uint64_t statuses_checked = 0;
  uint64_t excused = 0;              // deviations that a known break explains
  uint64_t reference_breaks = 0;
  std::vector<uint64_t> exact_since; // times at which the check became exact
  std::vector<uint64_t> loose_since; // times at which it fell back to loose

  // Timestamp words of each frame, by how they were judged
  uint64_t stamps_line0 = 0;        // VALID, within the bound of line 0's pin time
  uint64_t stamps_reloaded = 0;     // RELOADED, on the old time base
  uint64_t stamps_blank = 0;        // BLANK, TIME_COUNT at the rise of VFV
  uint64_t stamps_zero = 0;         // NO_LINE0 or NO_MARK
  uint64_t stamps_loose = 0;        // a frame the model did not follow, judged by check_loose
  uint64_t stamps_excused = 0;      // not judged, a known break
  double worst_stamp_error_ps = 0;  // largest distance of a stamp from its pin time
  uint64_t worst_stamp_frame = 0;   // VFV rise of that frame
};

// One port event reduced to its time and a digest of its content
struct PortRecord {
  uint64_t time;
  uint64_t digest;
};

class PortCheck {
 public:
  PortCheck(int port, camera_model::CameraLink& link, int active_lines, const camera_model::PortTiming& timing);

  void frame_start(uint64_t time);
  // VD from the rise of VFV to the first line, with the port's frame count
  void frame_lead(uint64_t time, const std::vector<uint16_t>& data, uint16_t frame_count);
  void line(const ObservedLine& line);
  // Called with the frame status the reference gives for the frame that
  // just ended, or -1 when it is not known, once the reference has it
  void frame_end(uint64_t time, std::function<void(int)> status = nullptr);

  // Observations held until the reference has an event to compare them with
  size_t waiting() const { return waiting_.size(); }

  // The testbench broke the path; deviations in the window after it are excused
  void expect_break(uint64_t time, uint64_t window = 600 * ps_per_us);
  // Blank frames that start before the geometry registers are written run
  // the reset geometry, so their length is not checked
  void geometry_written(uint64_t time) { geometry_time_ = time; }
  // Line-buffer overflow: a real line may leave as a substitute line
  void allow_overflow(bool allow) { allow_overflow_ = allow; }

  bool exact() const { return exact_; }

  // Timestamps are checked once these are given
  void set_stamps(const camera_model::FrameStamps* stamps) { stamps_ = stamps; }
  // The port's own sys side was in reset from start to end: marks taken
  // before the end are lost, so a frame whose line 0 matrix was marked then
  // may carry NO_MARK
  void port_reset(uint64_t start, uint64_t end) { port_resets_.push_back({start, end}); }
  // Every frame's timestamp words as seen, with the outcome of its check
  struct FrameWords {
    uint64_t vfv_time;
    uint16_t frame_count;
    camera_model::StampWords words;
    bool judged;
    uint64_t header = UINT64_MAX;  // stream byte of line 0's header, for a stamp judged against its pin time
    double error_ps = 0.0;
  };
  const std::deque<FrameWords>& frame_words() const { return frame_words_; }
  // Prints every frame's stamp words and how they were judged
  bool print_stamps = false;
  // The bench alters the stamp of the next real frame
  void tamper_stamp() { tamper_stamp_ = true; }

  // The last real lines that matched exactly: frame tag, line number, VFLAG
  struct ExactLine {
    uint8_t frame_tag;
    int number;
    bool flag;
  };
  const std::deque<ExactLine>& exact_history() const { return exact_history_; }

  // Called for every real line that matched the reference exactly
  std::function<void(const ObservedLine& line, int number, uint8_t frame_tag)> on_exact_line;
  const PortCheckStats& stats() const { return stats_; }
  const std::vector<PortRecord>& record() const { return record_; }

 private:
  void sync(uint64_t time);

  // An observation waits until the model, run to its time, has decided the
  // event that it shows
  struct Observation {
    enum Kind { start, lead, line, end } kind;
    uint64_t time;
    ObservedLine observed;
    std::function<void(int)> status;
    std::vector<uint16_t> lead_data;
    uint16_t frame_count = 0;
  };
  std::deque<Observation> waiting_;
  static constexpr uint64_t wait_limit = 400 * ps_per_us;
  bool must_wait(uint64_t now);
  void drain(uint64_t now);
  void process(Observation& observation);
  void check_frame_start(uint64_t time);
  void check_frame_lead(const Observation& observation);
  void judge_stamp(camera_model::StampExpectation expected, const char* how);
  void judge_loose_stamp(const char* how);
  void check_line(const ObservedLine& line);
  int check_frame_end(uint64_t time);
  bool next_event(uint64_t time, camera_model::PortEvent& event);
  void deviation(uint64_t time, const std::string& kind, const std::string& text);
  void go_loose(uint64_t time);
  void loose_line(const ObservedLine& line);
  bool break_pending(uint64_t time) const { return time <= break_until_; }
  std::string where(uint64_t time) const;

  int port_;
  camera_model::CameraLink& link_;
  int active_lines_;
  camera_model::PortTiming timing_;
  camera_model::PortModel model_;
  bool exact_ = false;
  bool allow_overflow_ = false;
  uint64_t next_sequence_ = 0;
  std::deque<std::pair<uint64_t, uint8_t>> frame_tags_;  // committed line sequence to frame tag
  std::deque<camera_model::CommittedLine> taken_;        // the last lines given to the model
  std::deque<ExactLine> exact_history_;
  void remember(uint8_t frame_tag, int number, bool flag);
  size_t breaks_seen_ = 0;
  uint64_t break_until_ = 0;

  // Frame in progress at the port
  bool frame_exact_ = false;
  int frame_lines_ = 0;
  int frame_blank_lines_ = 0;
  bool previous_short_blank_ = false;
  uint64_t frame_start_time_ = 0;
  uint64_t geometry_time_ = never;
  // The first frame after the check turns exact gets its status from here
  bool own_status_ = false;
  bool status_ = false;
  int frame_next_line_ = 0;
  bool overflow_in_frame_ = false;

  // Timestamp of the frame in progress: the model's opening when it was
  // exact at VFV, else the words wait for the frame's first line or its end
  const camera_model::FrameStamps* stamps_ = nullptr;
  bool frame_opening_known_ = false;
  camera_model::FrameOpening frame_opening_;
  bool lead_seen_ = false;
  bool stamp_pending_ = false;
  bool frame_blank_flag_ = false;
  camera_model::StampWords frame_stamp_;
  uint64_t frame_vfv_ = 0;
  uint16_t frame_count_ = 0;
  std::vector<std::pair<uint64_t, uint64_t>> port_resets_;
  std::deque<FrameWords> frame_words_;
  bool tamper_stamp_ = false;

  PortCheckStats stats_;
  std::vector<PortRecord> record_;
};
