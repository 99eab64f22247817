// Bridge reference for one camera: aligner, deinterleaver, decoder,
// descrambler, container demultiplexer and video port
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "camera_model/impairments.hpp"
#include "camera_model/reed_solomon.hpp"
#include "camera_model/serializer.hpp"

namespace camera_model {

struct ReferenceConfig {
  int active_lines = kActiveLines; // nominal geometry, as set in the registers
  // The reference takes alignment after this many frames with at most one bad
  // header. The bridge needs longer (training, per-pair search), so lines
  // around a break are only checked as correct or flagged.
  int acquire_frames = 16;
  size_t retained_codewords = 256;
  size_t retained_lines = 64;
  size_t retained_frames = 256;   // Ethernet frames and control messages each
};

// One codeword as it leaves the decoder and the descrambler
struct CodewordRecord {
  uint64_t sequence;      // codewords decoded since construction
  uint64_t matrix;        // absolute matrix of the camera's stream
  int index;              // codeword in the matrix
  bool break_mark;
  Codeword received;
  DecodeResult result;
  std::array<uint8_t, kBlockBytes> bytes; // descrambled container bytes
  std::array<bool, kBlockBytes> flags;
};

// A line written to the line buffer and committed
struct CommittedLine {
  uint64_t sequence;     // lines committed since construction
  uint8_t frame_tag;
  int line;
  bool flagged;
  std::array<uint16_t, kLinePixels> pixels;
  uint64_t commit_word;  // word whose arrival completed the line's last matrix
  int codeword;          // codeword of that matrix holding the line's last byte
  int offset;            // block offset of that byte
  uint64_t header;       // stream byte of the first byte of its container header
};

// When the bridge commits the line to its line buffer: the arrival of
// commit_word, the lane FIFO and deinterleaver, the read up to the beat of
// the last byte, the decoder and the demultiplexer
double commit_time_ps(const LinkClock& clock, const CommittedLine& line);

// An Ethernet frame that the bridge must offer to the merge: its container
// completed, no byte was flagged and the FCS is good
struct DeliveredFrame {
  uint64_t sequence;          // frames delivered since construction
  std::vector<uint8_t> bytes; // destination address to FCS
  uint64_t complete_word;     // word whose arrival completed the container's last matrix
  int codeword;               // codeword of that matrix holding the last byte
};

// A control message that the bridge must put into the camera's mailbox FIFO
struct DeliveredMessage {
  uint64_t sequence;
  uint8_t kind;                 // container tag
  std::vector<uint8_t> payload; // 4 to 64 bytes
  uint64_t complete_word;
  int codeword;
};

struct ReferenceCounters {
  uint64_t codewords = 0;
  uint64_t corrected_codewords = 0;
  uint64_t corrected_symbols = 0;
  uint64_t uncorrectable = 0;
  uint64_t abandoned_matrices = 0;
  uint64_t breaks = 0;
  uint64_t sync_losses = 0;        // hunts started
  uint64_t pointer_mismatches = 0;
  uint64_t lines_committed = 0;
  uint64_t lines_aborted = 0;
  uint64_t ethernet_frames = 0;    // completed containers, flagged or not
  uint64_t control_messages = 0;

  // Upstream Ethernet and control by outcome. Delivered plus flagged plus
  // bad FCS is the completed count. The bridge's FIFO can still drop a
  // delivered frame or message for lack of room (ethernet_up_overflow and
  // part of control_up_dropped), which depends on how fast the merge and the
  // host drain it, so the reference cannot predict those drops.
  uint64_t ethernet_delivered = 0;
  uint64_t ethernet_flagged = 0;   // completed with a flagged byte
  uint64_t ethernet_bad_fcs = 0;   // completed unflagged with a bad FCS
  uint64_t ethernet_aborted = 0;   // dropped before its end (payload_abort)
  uint64_t control_delivered = 0;
  uint64_t control_flagged = 0;
  uint64_t control_aborted = 0;
  uint64_t header_errors = 0;      // while aligned
  uint64_t searches = 0;
  uint64_t lock_losses = 0;
};

class BridgeReference {
public:
  explicit BridgeReference(const ReferenceConfig& config);
  ~BridgeReference();

  // Either pull from a stream up to and including word n...
  void attach(ImpairedStream& stream);
  void advance(uint64_t index);
  // ...or push words in increasing order. A skipped index or an empty word
  // is a lost word, which resets the lane path.
  void receive(uint64_t index, std::optional<uint16_t> word);
  uint64_t next_index() const; // first word not yet taken

  // A reset of the camera's lane or dec path: the matrix in progress is
  // abandoned and the aligner starts again
  void force_break();

  // Status after the last word taken
  bool aligned() const;  // alignment held, beats flowing or about to
  bool locked() const;   // 15 of 16 / 4 of 64
  bool link_up() const;  // aligned and locked once since
  std::vector<uint64_t>& breaks(); // word indices where the path broke, oldest first

  // Outputs, oldest first. Callers pop what they have used, and only the
  // newest retained_codewords, retained_lines and retained_frames entries
  // are kept.
  std::deque<CodewordRecord>& codewords();
  std::deque<CommittedLine>& lines();
  std::deque<DeliveredFrame>& ethernet_frames();
  std::deque<DeliveredMessage>& control_messages();
  const ReferenceCounters& counters() const;

  BridgeReference(const BridgeReference&) = delete;
  BridgeReference& operator=(const BridgeReference&) = delete;

private:
  struct State;
  std::unique_ptr<State> state_;
};

// Expected video port output from the committed lines, with substitute
// lines, frame ends and frame status
struct PortLine {
  int line;
  bool flag;
  bool substitute;
  uint64_t source;  // sequence of the committed line, or of the last line sent before a substitute
  std::array<uint16_t, kLinePixels> pixels; // zero for a substitute line
};

// What opened a camera frame at the port, which decides its timestamp flags.
// The flags are fixed when VFV rises, so a frame that the timer opened keeps
// NO_LINE0 even when a real line 0 then arrives within its lead.
struct FrameOpening {
  enum Kind {
    kLineZero,     // the camera's line 0, a real stamp
    kJoined,       // a later line, joined after a switch from blank frames
    kLostLineZero, // a later line of a new frame, with substitutes from line 0
    kTimer,        // the line timer after the blanking, with a substitute line 0
  } kind = kTimer;
  uint8_t frame_tag = 0;
  int line = -1;        // the line that opened it, -1 for the timer
  uint64_t sequence = 0;
  uint64_t header = 0;  // stream byte of that line's container header
};

struct PortEvent {
  enum Kind { kFrameStart, kLine, kFrameEnd } kind;
  PortLine line;        // kLine only
  bool status;          // kFrameEnd only
  FrameOpening opening; // kFrameStart only
  double time_ps;       // when the port decided it (kLine: the start of VLV, near enough)
};

struct PortFrame {
  std::vector<PortLine> lines;
  bool status = false;
  bool partial = false; // first frame, joined after its line 0
  FrameOpening opening;
};

// The port's timer settings: LINE_TIMEOUT of video_port and the blank-frame
// registers, which also describe the camera's line period and blanking
struct PortTiming {
  double cycle_ps = 8000.0;
  int line_timeout = 5000;
  int line_period = 2604;
  int blank_lines = kBlankLines;
};

// The video port's sequencer in time. Lines are pushed with the time of
// their commit, and advance() makes every decision the port makes up to a
// given time: a line in order, substitutes by the line timer or ahead of a
// line that jumped, lines dropped as out of range, too far ahead, passed or
// left over, frames ended by line 0 or a new frame number, and a frame that
// the timer opens after the blanking when line 0 is lost. Its times follow
// video_port to a few cycles, so a commit within that distance of a timer
// expiry can go either way.
class PortModel {
public:
  explicit PortModel(int active_lines, const PortTiming& timing = PortTiming());

  // The next line starts a partial frame at its own line number, as after a
  // switch from blank frames. When that line is line 0 the frame is whole,
  // and the switch does not set its status.
  void start_partial();
  // Continue inside a frame whose lines up to next_line - 1 have left. The
  // last of them was committed at commit_ps and left VLV at line_end_ps.
  void resume(uint8_t frame_tag, int next_line, double commit_ps, double line_end_ps);
  // Lines must come in commit order
  void push(const CommittedLine& line, double commit_ps);
  void advance(double now_ps);
  void end_frame(); // link down: the frame in progress ends now

  std::deque<PortEvent>& events() { return events_; }
  bool in_frame() const { return in_frame_; }
  int expected_line() const { return expected_; }
  size_t pending() const { return pending_.size(); }
  uint64_t dropped_lines() const { return dropped_; }

private:
  struct Pending {
    CommittedLine line;
    double commit_ps;
    int periods; // whole line periods since the commit before it
  };

  double cycles(double count) const { return count * timing_.cycle_ps; }
  double next_decision() const;
  void expire();
  void decide(double time_ps);
  void open_frame(double time_ps, const FrameOpening& opening);
  // Only a frame that ended at its active line count with a real line in it
  // lets the timer count the blanking
  void close_frame(double time_ps, bool complete);
  void send(double time_ps, int number, bool flag, bool substitute, const CommittedLine* line);
  void drop(double time_ps, const Pending& head);
  void restart_timer(double commit_ps);

  int active_lines_;
  PortTiming timing_;
  std::deque<Pending> pending_;
  std::deque<PortEvent> events_;
  double now_ps_ = 0.0;
  double ready_ps_ = 0.0;         // earliest next decision of the sequencer
  double expiry_ps_;              // next expiry of the line timer
  double last_commit_ps_;
  uint64_t last_sent_ = 0;
  uint64_t dropped_ = 0;

  bool partial_next_ = true;
  bool in_frame_ = false;
  uint8_t frame_tag_ = 0;
  int expected_ = 0;
  bool status_ = false;
  bool has_lines_ = false;
  bool real_ = false;             // a real line was sent in this frame
  bool from_timer_ = false;
  bool drop_pending_ = false;
  bool substitute_due_ = false;
  bool due_armed_ = false;
  bool frame_due_ = false;
  int gap_periods_ = 0;
  int drop_credit_ = 0;
};

// Builds whole frames from a PortModel's events, for short runs
std::vector<PortFrame> collect_frames(std::deque<PortEvent>& events);

// Checks one video port against the reference. Lines are fed as the port
// shows them. The checker starts loose, where a line with VFLAG low must
// equal a line that the reference committed within window_ps before it.
// At the first such match it becomes exact: every line, VFLAG, substitute
// line, frame end and frame status must then follow PortModel. A break (a
// lost word, a realignment or link_break) returns it to loose. The checker
// consumes the reference's lines(). A port that flags every line never
// becomes exact, so the testbench must also require stats().exact_lines.
struct CheckerConfig {
  int active_lines = kActiveLines;
  PortTiming port;
  double window_ps = 300.0e6; // latency limit plus three line slots, with margin
};

struct CheckerStats {
  uint64_t frames = 0;
  uint64_t exact_lines = 0;
  uint64_t loose_lines = 0;   // VFLAG low, matched while loose
  uint64_t flagged_lines = 0; // VFLAG high while loose, not checked
  uint64_t substitute_lines = 0;
  uint64_t breaks = 0;
};

class PortChecker {
public:
  PortChecker(BridgeReference& reference, const LinkClock& clock, const CheckerConfig& config);
  ~PortChecker();

  // t is the time at which the port showed the event (the last pixel for a line)
  void frame_start(double time_ps);
  void line(double time_ps, bool flag, const uint16_t* pixels);
  void frame_end(double time_ps, bool status);
  void link_break(double time_ps); // the testbench reset or broke the path

  bool exact() const;
  const CheckerStats& stats() const;
  const std::vector<std::string>& errors() const;

  PortChecker(const PortChecker&) = delete;
  PortChecker& operator=(const PortChecker&) = delete;

private:
  struct State;
  std::unique_ptr<State> state_;
};

} // namespace camera_model
