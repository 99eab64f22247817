#include "camera_model/camera.hpp"
#include "camera_model/ethernet.hpp"

#include <cmath>
#include <map>
#include <set>
#include <stdexcept>

namespace camera_model {

namespace {

uint64_t mix(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

bool header_forbidden(uint64_t position) { return position % kBlockBytes < 3; }

constexpr size_t kRecordLimit = 65536;
constexpr size_t kLineZeroLimit = 4096;

} // namespace

int64_t fill_word(uint64_t stream_byte) {
  return int64_t(stream_byte * uint64_t(kMatrixWords) / uint64_t(kMatrixBlockBytes)) - kMatrixWords;
}

struct CameraSource::State {
  struct Matrix {
    std::array<Block, kCodewords> blocks;
    std::array<Codeword, kCodewords> codewords;
  };

  Scrambler scrambler;
  std::map<uint64_t, Matrix> matrices;
  uint64_t next_matrix = 0;

  // Scheduled container stream not yet cut into blocks
  std::deque<uint8_t> stream;
  std::deque<uint64_t> headers;
  uint64_t stream_front = 0;
  uint64_t stream_end = 0;

  uint64_t next_line = 0;
  std::deque<ControlMessage> control_waiting; // queued for a later word
  std::deque<ControlMessage> control_ready;
  uint64_t status_number = 0;

  std::deque<EthernetFrame> ethernet_waiting; // queued for a later word
  std::deque<EthernetFrame> ethernet_ready;
  std::vector<uint8_t> ethernet_pending;
  bool ethernet_pending_bad = false;
  uint64_t ethernet_number = 0;
  double ethernet_next = 0.0;
};

CameraSource::CameraSource(const CameraConfig& config) : config_(config), state_(new State) {
  if (config_.active_lines < 1 || config_.active_lines > 2048 || config_.blank_lines < 0 ||
      config_.line_period_words < 1)
    throw std::invalid_argument("camera geometry out of range");
  if (config_.ethernet_load_bps < 0.0 || config_.ethernet_load_bps > 100.0e6)
    throw std::invalid_argument("Ethernet load must be 0 to 100 Mb/s");
  if (config_.ethernet_bad_fcs_share < 0.0 || config_.ethernet_bad_fcs_share > 1.0)
    throw std::invalid_argument("bad FCS share must be 0 to 1");
  state_->ethernet_next = double(config_.traffic_start_word);

  // First line that completes at or after word 0
  const int64_t period = config_.line_period_words;
  int64_t first = 0;
  if (config_.sensor_phase_words < 0)
    first = (-config_.sensor_phase_words + period - 1) / period - 1;
  state_->next_line = uint64_t(first < 0 ? 0 : first);

  // Power-up: three zero bytes ahead of the first container
  for (int i = 0; i < 3; ++i)
    state_->stream.push_back(0);
  state_->stream_end = 3;
}

CameraSource::~CameraSource() = default;

uint64_t CameraSource::matrices_built() const { return state_->next_matrix; }

int64_t CameraSource::line_ready_word(uint64_t frame, int line) const {
  uint64_t lines_per_frame = uint64_t(config_.active_lines + config_.blank_lines);
  uint64_t global = frame * lines_per_frame + uint64_t(line);
  return config_.sensor_phase_words + int64_t(global + 1) * config_.line_period_words;
}

uint64_t CameraSource::frames_started_by(int64_t word) const {
  int64_t lines_per_frame = config_.active_lines + config_.blank_lines;
  int64_t since = word - config_.sensor_phase_words;
  if (since < config_.line_period_words)
    return 0;
  int64_t global = since / config_.line_period_words - 1;
  return uint64_t(global / lines_per_frame) + 1;
}

void CameraSource::queue_control(const ControlMessage& message) {
  if (message.payload.size() < size_t(kControlMin) || message.payload.size() > size_t(kControlMax) ||
      message.payload.size() % 4 != 0)
    throw std::invalid_argument("control payload must be 4 to 64 bytes, a multiple of 4");
  state_->control_waiting.push_back(message);
}

void CameraSource::queue_ethernet(const std::vector<uint8_t>& bytes, uint64_t at_word) {
  if (bytes.size() < size_t(kEthernetMin) || bytes.size() > size_t(kEthernetMax))
    throw std::invalid_argument("an Ethernet frame has 64 to 1,518 bytes");
  EthernetFrame frame;
  frame.arrival_word = at_word;
  frame.position = 0;
  frame.bytes = bytes;
  state_->ethernet_waiting.push_back(std::move(frame));
}

std::vector<uint8_t> CameraSource::make_ethernet_frame(uint64_t number, bool& bad_fcs) {
  uint64_t key = mix(config_.seed ^ mix(0xE7E7ull + uint64_t(config_.camera_index))) ^ mix(number);
  int length = kEthernetMin + int(key % uint64_t(kEthernetMax - kEthernetMin + 1));
  if (config_.ethernet_sizes == EthernetSizes::shortest_and_longest)
    length = number % 2 == 0 ? kEthernetMin : kEthernetMax;
  std::vector<uint8_t> frame(size_t(length), 0);

  // Host as destination, camera as source, local experimental EtherType
  put_address(&frame[0], kHostAddress);
  put_address(&frame[6], camera_address(config_.camera_index));
  frame[12] = 0x88;
  frame[13] = 0xB5;
  for (int i = 14; i < length - 4; ++i)
    frame[size_t(i)] = uint8_t(mix(key + uint64_t(i)) >> 32);

  uint32_t fcs = crc32(frame.data(), size_t(length - 4));
  for (int i = 0; i < 4; ++i)
    frame[size_t(length - 4 + i)] = uint8_t(fcs >> (8 * i));

  // Corrupted FCS on a share of the frames
  bad_fcs = double(mix(key ^ 0xBADFC5ull) % 1000000) < config_.ethernet_bad_fcs_share * 1.0e6;
  if (bad_fcs)
    frame[size_t(length - 1)] ^= 0x5A;
  return frame;
}

void CameraSource::queue_sources(int64_t word) {
  State& s = *state_;

  // Ethernet arrivals at the configured wire load
  if (config_.ethernet_load_bps > 0.0) {
    const double words_per_bit = 150.0e6 / config_.ethernet_load_bps;
    while (true) {
      if (s.ethernet_pending.empty())
        s.ethernet_pending = make_ethernet_frame(s.ethernet_number, s.ethernet_pending_bad);
      double arrival = s.ethernet_next + double(s.ethernet_pending.size() + 20) * 8.0 * words_per_bit;
      if (arrival > double(word) || arrival > double(config_.traffic_end_word))
        break;
      EthernetFrame frame;
      frame.arrival_word = uint64_t(std::ceil(arrival));
      frame.position = 0;
      frame.bad_fcs = s.ethernet_pending_bad;
      frame.bytes = std::move(s.ethernet_pending);
      s.ethernet_pending.clear();
      s.ethernet_ready.push_back(std::move(frame));
      s.ethernet_next = arrival;
      ++s.ethernet_number;
    }
  }

  // Queued Ethernet frames, in the order of their words
  for (auto it = s.ethernet_waiting.begin(); it != s.ethernet_waiting.end();) {
    if (int64_t(it->arrival_word) <= word) {
      s.ethernet_ready.push_back(std::move(*it));
      it = s.ethernet_waiting.erase(it);
    } else {
      ++it;
    }
  }

  // Camera status messages
  if (config_.status_period_lines > 0) {
    while (true) {
      int64_t at = config_.sensor_phase_words +
                   int64_t(s.status_number + 1) * config_.status_period_lines * config_.line_period_words;
      if (at > word)
        break;
      if (at >= 0 && uint64_t(at) >= config_.traffic_start_word && uint64_t(at) <= config_.traffic_end_word) {
        ControlMessage status;
        status.kind = 1;
        status.at_word = uint64_t(at);
        status.payload.resize(8);
        uint64_t frames = frames_started_by(at);
        for (int i = 0; i < 4; ++i) {
          status.payload[size_t(i)] = uint8_t(s.status_number >> (8 * i));
          status.payload[size_t(4 + i)] = uint8_t(frames >> (8 * i));
        }
        s.control_ready.push_back(status);
      }
      ++s.status_number;
    }
  }

  // Queued control messages, in the order of their words
  for (auto it = s.control_waiting.begin(); it != s.control_waiting.end();) {
    if (int64_t(it->at_word) <= word) {
      s.control_ready.push_back(*it);
      it = s.control_waiting.erase(it);
    } else {
      ++it;
    }
  }
}

void CameraSource::place_container(uint8_t type, uint8_t tag, const std::vector<uint8_t>& payload,
                                   bool filler, uint64_t frame, int line, int64_t decided) {
  State& s = *state_;
  if (header_forbidden(s.stream_end))
    throw std::logic_error("container header at block offset 0 to 2");
  ContainerRecord record;
  record.position = s.stream_end;
  record.type = type;
  record.tag = tag;
  record.length = uint16_t(payload.size());
  record.frame = frame;
  record.line = line;
  record.filler = filler;
  record.decided = decided;
  containers_.push_back(record);
  if (containers_.size() > kRecordLimit)
    containers_.pop_front();
  if (type == kContainerVideo && line == 0) {
    line_zeros_.push_back(record);
    if (line_zeros_.size() > kLineZeroLimit)
      line_zeros_.pop_front();
  }

  s.headers.push_back(s.stream_end);
  s.stream.push_back(type);
  s.stream.push_back(tag);
  s.stream.push_back(uint8_t(payload.size()));
  s.stream.push_back(uint8_t(payload.size() >> 8));
  for (uint8_t byte : payload)
    s.stream.push_back(byte);
  s.stream_end += 4 + payload.size();
}

void CameraSource::schedule_until(uint64_t stream_limit) {
  State& s = *state_;
  const int lines_per_frame = config_.active_lines + config_.blank_lines;

  while (s.stream_end < stream_limit) {
    // Whatever is complete when this boundary is filled
    const int64_t decided = fill_word(s.stream_end);
    queue_sources(decided);

    // Choose by priority: video line, control, Ethernet, idle
    uint8_t type = kContainerIdle;
    uint8_t tag = 0;
    uint64_t frame = 0;
    int line = -1;
    std::vector<uint8_t> payload;

    // Skip blank line periods
    while (s.next_line % uint64_t(lines_per_frame) >= uint64_t(config_.active_lines))
      ++s.next_line;
    const int64_t ready =
        config_.sensor_phase_words + int64_t(s.next_line + 1) * config_.line_period_words;
    if (ready <= decided) {
      frame = s.next_line / uint64_t(lines_per_frame);
      line = int(s.next_line % uint64_t(lines_per_frame));
      type = kContainerVideo;
      tag = uint8_t(frame);
      payload.resize(kVideoPayload);
      payload[0] = uint8_t(line);
      payload[1] = uint8_t(line >> 8);
      for (int x = 0; x < kLinePixels; ++x) {
        uint16_t pixel = pixel_value(config_.seed, frame, line, x);
        payload[size_t(2 + 2 * x)] = uint8_t(pixel);
        payload[size_t(3 + 2 * x)] = uint8_t(pixel >> 8);
      }
      ++s.next_line;
    } else if (!s.control_ready.empty()) {
      type = kContainerControl;
      tag = s.control_ready.front().kind;
      payload = s.control_ready.front().payload;
      s.control_ready.pop_front();
    } else if (!s.ethernet_ready.empty()) {
      type = kContainerEthernet;
      payload = s.ethernet_ready.front().bytes;
    }

    if (type == kContainerIdle) {
      // Nothing to send: idle of at least 12 bytes whose end is a legal header place
      int n = kIdlePayload;
      while (header_forbidden(s.stream_end + 4 + uint64_t(n)))
        ++n;
      place_container(kContainerIdle, 0, std::vector<uint8_t>(size_t(n), 0), false, 0, -1, decided);
      continue;
    }

    uint64_t total = 4 + payload.size();
    if (header_forbidden(s.stream_end + total)) {
      int n = 0;
      while (header_forbidden(s.stream_end + 4 + uint64_t(n)) ||
             header_forbidden(s.stream_end + 4 + uint64_t(n) + total))
        ++n;
      place_container(kContainerIdle, 0, std::vector<uint8_t>(size_t(n), 0), true, 0, -1, decided);
    }

    if (type == kContainerEthernet) {
      EthernetFrame sent = std::move(s.ethernet_ready.front());
      s.ethernet_ready.pop_front();
      sent.position = s.stream_end;
      ethernet_sent_.push_back(std::move(sent));
      if (ethernet_sent_.size() > kRecordLimit)
        ethernet_sent_.pop_front();
    }
    place_container(type, tag, payload, false, frame, line, decided);
  }
}

void CameraSource::build_matrix() {
  State& s = *state_;
  const uint64_t m = s.next_matrix;
  schedule_until((m + 1) * uint64_t(kMatrixBlockBytes));

  State::Matrix& matrix = s.matrices[m];
  for (int i = 0; i < kCodewords; ++i) {
    Block& block = matrix.blocks[size_t(i)];
    const uint64_t start = s.stream_front;

    block.pointer = kPointerNone;
    while (!s.headers.empty() && s.headers.front() < start + kBlockBytes) {
      if (block.pointer == kPointerNone)
        block.pointer = uint8_t(s.headers.front() - start);
      s.headers.pop_front();
    }
    for (int o = 0; o < kBlockBytes; ++o) {
      block.plain[size_t(o)] = s.stream.front();
      s.stream.pop_front();
      block.scrambled[size_t(o)] = s.scrambler.scramble(block.plain[size_t(o)]);
    }
    s.stream_front += kBlockBytes;

    Codeword& codeword = matrix.codewords[size_t(i)];
    codeword[0] = block.pointer;
    for (int o = 0; o < kBlockBytes; ++o)
      codeword[size_t(o + 1)] = block.scrambled[size_t(o)];
    rs_encode(codeword);
  }

  ++s.next_matrix;
  while (s.matrices.size() > size_t(kRetainedMatrices))
    s.matrices.erase(s.matrices.begin());
}

const Codeword& CameraSource::codeword(uint64_t matrix, int index) {
  while (state_->next_matrix <= matrix)
    build_matrix();
  auto it = state_->matrices.find(matrix);
  if (it == state_->matrices.end())
    throw std::out_of_range("matrix no longer retained");
  return it->second.codewords[size_t(index)];
}

const Block& CameraSource::block(uint64_t matrix, int index) {
  while (state_->next_matrix <= matrix)
    build_matrix();
  auto it = state_->matrices.find(matrix);
  if (it == state_->matrices.end())
    throw std::out_of_range("matrix no longer retained");
  return it->second.blocks[size_t(index)];
}

uint16_t CameraSource::word(uint64_t index) {
  WordPosition position = word_position(index);
  if (position.word == 0)
    return header_for_frame(position.frame);
  int t = low_symbol_of_word(position.frame, position.word);
  const Codeword& low = codeword(position.matrix, codeword_of(t));
  uint8_t low_byte = low[size_t(symbol_of(t))];
  const Codeword& high = codeword(position.matrix, codeword_of(t + 1));
  uint8_t high_byte = high[size_t(symbol_of(t + 1))];
  return uint16_t(low_byte | (high_byte << 8));
}

// Header placement

void queue_placement_frame(CameraSource& camera, const HeaderPlacement& placement) {
  const CameraConfig& config = camera.config();
  const uint64_t per_frame = uint64_t(config.active_lines + config.blank_lines);
  std::vector<uint8_t> frame(size_t(kEthernetMin + placement.grid), 0);
  put_address(&frame[0], kHostAddress);
  put_address(&frame[6], camera_address(config.camera_index));
  frame[12] = 0x88;
  frame[13] = 0xB5;
  uint32_t fcs = crc32(frame.data(), frame.size() - 4);
  for (int i = 0; i < 4; ++i)
    frame[frame.size() - 4 + size_t(i)] = uint8_t(fcs >> (8 * i));
  int64_t ready = camera.line_ready_word(placement.line / per_frame, int(placement.line % per_frame));
  camera.queue_ethernet(frame, uint64_t(std::max<int64_t>(ready - 9, 0)));
}

HeaderPlacement place_video_header(const CameraConfig& config, uint64_t target,
                                   const std::function<bool(uint64_t line)>& wanted) {
  const int period = config.line_period_words;
  const int64_t per_frame = config.active_lines + config.blank_lines;
  const int64_t fill = fill_word(target);
  const uint64_t matrix = target / kMatrixBlockBytes;

  auto header_at = [&](int64_t phase, uint64_t line, int grid) -> int64_t {
    CameraConfig trial = config;
    trial.sensor_phase_words = phase;
    CameraSource camera(trial);
    HeaderPlacement placement;
    placement.phase = phase;
    placement.grid = grid;
    placement.line = line;
    queue_placement_frame(camera, placement);
    camera.codeword(matrix + 1, 0);
    for (const ContainerRecord& record : camera.containers())
      if (record.type == kContainerVideo && record.frame == line / uint64_t(per_frame) &&
          uint64_t(record.line) == line % uint64_t(per_frame))
        return int64_t(record.position);
    return -1;
  };

  for (uint64_t line = 0; line < 1000; ++line) {
    if (!wanted(line))
      continue;
    // The line completes just before the target byte is filled
    const int64_t phase = fill - int64_t(line + 1) * period - 4;
    if (phase > 0 || phase < -per_frame * period)
      continue;
    for (int grid = 0; grid < 16; ++grid) {
      std::set<int64_t> tried;
      int64_t trial_phase = phase;
      for (int trial = 0; trial < 40 && tried.count(trial_phase) == 0; ++trial) {
        tried.insert(trial_phase);
        const int64_t position = header_at(trial_phase, line, grid);
        if (position < 0)
          break;
        if (uint64_t(position) == target)
          return HeaderPlacement{trial_phase, grid, line, target};
        const double bytes = double(int64_t(target) - position);
        const int64_t step = int64_t(bytes * kMatrixWords / kMatrixBlockBytes);
        trial_phase += step != 0 ? step : (bytes > 0 ? 1 : -1);
        // Within one boundary only the grid frame can close the gap
        if (std::fabs(bytes) < 16 && tried.count(trial_phase) != 0)
          break;
      }
    }
  }
  throw std::runtime_error("no sensor phase puts a video header at stream byte " + std::to_string(target));
}

} // namespace camera_model
