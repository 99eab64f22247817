// Camera side of one link: sensor, Ethernet and control sources, container
// scheduler, scrambler, RS encoder, interleaver and framer
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <vector>

#include "camera_model/link_format.hpp"
#include "camera_model/reed_solomon.hpp"
#include "camera_model/scrambler.hpp"

namespace camera_model {

// Frame lengths of the upstream Ethernet source: uniform over 64 to 1,518
// bytes, or 64 and 1,518 bytes in turn
enum class EthernetSizes { uniform, shortest_and_longest };

// Times are word indices of the camera's own stream (150 MHz of its crystal).
struct CameraConfig {
  uint64_t seed = 1;
  int camera_index = 0; // goes into the Ethernet source address
  int active_lines = kActiveLines;
  int blank_lines = kBlankLines;
  int line_period_words = kLinePeriodWords;
  // Line g, counting blank periods from frame 0, is complete at word
  // sensor_phase_words + (g + 1) * line_period_words. Lines complete before
  // word 0 are never sent, so a negative phase starts the camera mid-frame.
  // Matrix 0 is filled before word 0 and therefore holds idles only.
  int64_t sensor_phase_words = 0;
  // Upstream Ethernet as on a 100BASE-T wire (preamble and gap counted), up to 100e6
  double ethernet_load_bps = 0.0;
  EthernetSizes ethernet_sizes = EthernetSizes::uniform;
  // A camera status message (kind 1, 8 bytes) every so many line periods, 0 for none
  int status_period_lines = 0;
  // Ethernet frames arrive, and status messages are made, only from
  // traffic_start_word to traffic_end_word
  uint64_t traffic_start_word = 0;
  uint64_t traffic_end_word = UINT64_MAX;
  // Share of Ethernet frames sent with a corrupted FCS
  double ethernet_bad_fcs_share = 0.0;
};

// One container placed in the stream
struct ContainerRecord {
  uint64_t position;  // stream byte of its header
  uint8_t type;
  uint8_t tag;
  uint16_t length;    // payload bytes
  uint64_t frame;     // video only, full frame number
  int line;           // video only
  bool filler;        // idle placed ahead of a container by the header rule
  // Word at which the scheduler chose it, the fill word of its boundary. A
  // container behind a header-rule idle shares the idle's boundary. Negative
  // in matrix 0.
  int64_t decided;
};

// The container stream is filled in real time, one matrix of 15,232 bytes per
// matrix period, and matrix m is filled during period m - 1 while m - 1 is
// sent. Stream byte b is filled in word floor(b * 8,245 / 15,232) - 8,245.
int64_t fill_word(uint64_t stream_byte);

struct EthernetFrame {
  uint64_t arrival_word;      // complete at the camera
  uint64_t position;          // stream byte of its container header
  std::vector<uint8_t> bytes; // destination address to FCS
  bool bad_fcs = false;
};

struct ControlMessage {
  uint8_t kind;
  std::vector<uint8_t> payload; // 4 to 64 bytes, a multiple of 4
  uint64_t at_word;             // queued at this word
};

// One block before encoding
struct Block {
  uint8_t pointer;
  std::array<uint8_t, kBlockBytes> plain;     // container stream bytes
  std::array<uint8_t, kBlockBytes> scrambled; // as sent
};

class CameraSource {
public:
  explicit CameraSource(const CameraConfig& config);
  const CameraConfig& config() const { return config_; }

  // Link word n. Matrices are built on demand in order, and only the last
  // kRetainedMatrices stay available for reading.
  static constexpr int kRetainedMatrices = 32;
  uint16_t word(uint64_t index);
  const Codeword& codeword(uint64_t matrix, int index);
  const Block& block(uint64_t matrix, int index);

  // A control message joins the queue at at_word, or at the next container
  // boundary when the fill is already past at_word.
  void queue_control(const ControlMessage& message);
  // A given Ethernet frame (destination address to FCS) that arrives at the
  // camera at at_word, beside the load of ethernet_load_bps
  void queue_ethernet(const std::vector<uint8_t>& bytes, uint64_t at_word);

  // What was sent, oldest first. The testbench may pop from the front, and
  // only the newest 65,536 entries of each are kept.
  std::deque<ContainerRecord>& containers() { return containers_; }
  std::deque<EthernetFrame>& ethernet_sent() { return ethernet_sent_; }
  // Video containers of line 0, kept apart so that popping containers()
  // leaves them. Only the newest 4,096 are kept.
  const std::deque<ContainerRecord>& line_zero_records() const { return line_zeros_; }

  // Sensor timing
  int64_t line_ready_word(uint64_t frame, int line) const;
  uint64_t frames_started_by(int64_t word) const;

  uint64_t matrices_built() const;

  CameraSource(const CameraSource&) = delete;
  CameraSource& operator=(const CameraSource&) = delete;
  ~CameraSource();

private:
  void build_matrix();
  void schedule_until(uint64_t stream_limit);
  void place_container(uint8_t type, uint8_t tag, const std::vector<uint8_t>& payload,
                       bool filler, uint64_t frame, int line, int64_t decided);
  void queue_sources(int64_t word);
  std::vector<uint8_t> make_ethernet_frame(uint64_t number, bool& bad_fcs);

  struct State;
  CameraConfig config_;
  std::unique_ptr<State> state_;
  std::deque<ContainerRecord> containers_;
  std::deque<EthernetFrame> ethernet_sent_;
  std::deque<ContainerRecord> line_zeros_;
};

// A sensor phase, and a short Ethernet frame just ahead of the line, that
// put one video line's header on a chosen stream byte. The filler idles keep
// container boundaries some 16 bytes apart and on odd bytes, so the phase
// brings the header close and the frame's length picks the byte.
struct HeaderPlacement {
  int64_t phase = 0;   // sensor_phase_words
  int grid = 0;        // the frame ahead of the line has 64 + grid bytes
  uint64_t line = 0;   // global line, blank periods counted
  uint64_t header = 0; // stream byte of its header
};
// `wanted` picks the global lines that may be used. Throws when none fits.
HeaderPlacement place_video_header(const CameraConfig& config, uint64_t target,
                                   const std::function<bool(uint64_t line)>& wanted);
// Queues the placement's short frame into a camera built with its phase
void queue_placement_frame(CameraSource& camera, const HeaderPlacement& placement);

} // namespace camera_model
