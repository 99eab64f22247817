#include "camera_model/bridge_reference.hpp"

#include <stdexcept>

namespace camera_model {

namespace {

bool container_valid(uint8_t type, int length) {
  switch (type) {
  case kContainerIdle:
    return length <= kIdleMaxPayload;
  case kContainerVideo:
    return length == kVideoPayload;
  case kContainerEthernet:
    return length >= kEthernetMin && length <= kEthernetMax;
  case kContainerControl:
    return length >= kControlMin && length <= kControlMax && length % 4 == 0;
  default:
    return false;
  }
}

} // namespace

struct BridgeReference::State {
  ReferenceConfig config;
  ImpairedStream* stream = nullptr;
  uint64_t next_index = 0;
  bool losing = false;

  // Aligner
  bool aligned = false;
  std::deque<bool> acquire;
  bool counter_set = false;
  int frame_counter = 0;
  int bad_in_row = 0;
  bool locked = false;
  bool locked_once = false;
  int window_headers = 0;
  int window_bad = 0;

  // Deinterleaver
  std::array<Codeword, kCodewords> matrix{};
  bool matrix_open = false;
  int matrix_words = 0;
  uint64_t matrix_number = 0;
  bool break_pending = true;

  // Decoder and descrambler
  Descrambler descrambler;
  bool previous_bad = false;
  uint64_t codeword_sequence = 0;

  // Demultiplexer
  bool in_sync = false;
  bool in_header = true;
  int header_fill = 0;
  uint8_t header[4] = {0, 0, 0, 0};
  bool header_flagged = false;
  uint8_t type = 0;
  uint8_t tag = 0;
  int remaining = 0;
  int payload_index = 0;
  bool payload_flagged = false;
  bool line_open = false;
  int line_number = 0;
  std::array<uint16_t, kLinePixels> pixels{};
  uint64_t line_sequence = 0;
  std::vector<uint8_t> packet;
  uint64_t frame_sequence = 0;
  uint64_t message_sequence = 0;
  int codeword_index = 0; // codeword being demultiplexed
  int byte_offset = 0;    // and the block offset of the byte taken
  uint64_t codeword_matrix = 0;
  uint64_t header_position = 0; // stream byte of the open container's first header byte

  std::vector<uint64_t> breaks;
  std::deque<CodewordRecord> codewords;
  std::deque<CommittedLine> lines;
  std::deque<DeliveredFrame> frames;
  std::deque<DeliveredMessage> messages;
  ReferenceCounters counters;

  void lose(uint64_t index);
  void search(uint64_t index);
  void take(uint64_t index, uint16_t word);
  void header_word(uint64_t index, uint16_t word);
  void update_lock(bool good);
  void begin_matrix(uint64_t index);
  void decode_matrix(uint64_t index);

  void demultiplex(const CodewordRecord& record, uint64_t index);
  int expected_header(const CodewordRecord& record) const;
  void drop_open();
  void hunt();
  void begin_header();
  void take_byte(uint8_t byte, bool flag, bool bad, uint64_t index);
  void end_container(bool bad, uint64_t index);
};

// Lane path

void BridgeReference::State::search(uint64_t index) {
  breaks.push_back(index);
  ++counters.searches;
  if (matrix_open && matrix_words > 0)
    ++counters.abandoned_matrices;
  matrix_open = false;
  matrix_words = 0;
  aligned = false;
  acquire.clear();
  counter_set = false;
  bad_in_row = 0;
  locked = false;
  locked_once = false;
  break_pending = true;
}

void BridgeReference::State::lose(uint64_t index) {
  if (!losing)
    search(index);
  losing = true;
}

void BridgeReference::State::update_lock(bool good) {
  ++window_headers;
  if (!good)
    ++window_bad;
  if (!locked) {
    if (window_headers == 16) {
      if (window_bad <= 1) {
        locked = true;
        locked_once = true;
      }
      window_headers = 0;
      window_bad = 0;
    }
  } else if (window_bad >= 4) {
    locked = false;
    ++counters.lock_losses;
    window_headers = 0;
    window_bad = 0;
  } else if (window_headers == 64) {
    window_headers = 0;
    window_bad = 0;
  }
}

void BridgeReference::State::begin_matrix(uint64_t index) {
  if (matrix_open && matrix_words > 0) {
    ++counters.abandoned_matrices;
    break_pending = true;
  }
  matrix_open = true;
  matrix_words = 0;
  matrix_number = index / kMatrixWords;
}

void BridgeReference::State::header_word(uint64_t index, uint16_t word) {
  if (!counter_set) {
    // The first matrix-start header after alignment sets the frame counter
    if (word != kHeaderMatrixStart)
      return;
    counter_set = true;
    frame_counter = 0;
    bad_in_row = 0;
    locked = false;
    window_headers = 0;
    window_bad = 0;
    update_lock(true);
    begin_matrix(index);
    return;
  }

  frame_counter = (frame_counter + 1) % kFramesPerMatrix;
  bool good = word == header_for_frame(frame_counter);
  if (good) {
    bad_in_row = 0;
  } else {
    ++counters.header_errors;
    ++bad_in_row;
  }
  update_lock(good);
  if (bad_in_row >= 8) {
    search(index);
    return;
  }
  if (frame_counter == 0)
    begin_matrix(index);
}

void BridgeReference::State::take(uint64_t index, uint16_t word) {
  int position = int(index % kFrameWords);

  if (!aligned) {
    if (position != 0)
      return;
    acquire.push_back(word == kHeaderMatrixStart || word == kHeaderContinuation);
    if (acquire.size() > size_t(config.acquire_frames))
      acquire.pop_front();
    int bad = 0;
    for (bool valid : acquire)
      bad += valid ? 0 : 1;
    if (acquire.size() == size_t(config.acquire_frames) && bad <= 1) {
      aligned = true;
      counter_set = false;
    }
    return;
  }

  if (position == 0) {
    header_word(index, word);
    return;
  }
  if (!counter_set || !matrix_open)
    return;

  int t = low_symbol_of_word(frame_counter, position);
  matrix[size_t(codeword_of(t))][size_t(symbol_of(t))] = uint8_t(word);
  matrix[size_t(codeword_of(t + 1))][size_t(symbol_of(t + 1))] = uint8_t(word >> 8);
  if (++matrix_words == kMatrixPayloadWords) {
    decode_matrix(index);
    matrix_open = false;
    matrix_words = 0;
  }
}

// Decoder, descrambler and demultiplexer

void BridgeReference::State::decode_matrix(uint64_t index) {
  for (int i = 0; i < kCodewords; ++i) {
    CodewordRecord record;
    record.sequence = codeword_sequence++;
    record.matrix = matrix_number;
    record.index = i;
    record.break_mark = i == 0 && break_pending;
    record.received = matrix[size_t(i)];
    record.result = rs_decode(record.received);
    if (record.break_mark) {
      break_pending = false;
      ++counters.breaks;
    }

    ++counters.codewords;
    if (record.result.uncorrectable) {
      ++counters.uncorrectable;
    } else if (record.result.corrected > 0) {
      ++counters.corrected_codewords;
      counters.corrected_symbols += uint64_t(record.result.corrected);
    }

    bool bad = record.result.uncorrectable;
    bool spoiled_head = record.break_mark || previous_bad;
    for (int o = 0; o < kBlockBytes; ++o) {
      record.bytes[size_t(o)] = descrambler.descramble(record.result.data[size_t(o + 1)]);
      record.flags[size_t(o)] = bad || (o < 3 && spoiled_head);
    }
    previous_bad = bad;

    demultiplex(record, index);

    codewords.push_back(std::move(record));
    while (codewords.size() > config.retained_codewords)
      codewords.pop_front();
  }
}

void BridgeReference::State::begin_header() {
  in_header = true;
  header_fill = 0;
  header_flagged = false;
}

void BridgeReference::State::drop_open() {
  if (!in_header && type == kContainerVideo && line_open) {
    ++counters.lines_aborted;
    line_open = false;
  }
  if (!in_header && type == kContainerEthernet)
    ++counters.ethernet_aborted;
  if (!in_header && type == kContainerControl)
    ++counters.control_aborted;
  begin_header();
}

void BridgeReference::State::hunt() {
  if (in_sync) {
    ++counters.sync_losses;
    drop_open();
  }
  in_sync = false;
}

int BridgeReference::State::expected_header(const CodewordRecord& record) const {
  if (in_header) {
    if (header_fill == 0)
      return 0;
    // The header began in the last block, and its length field ends here
    uint8_t bytes[4] = {header[0], header[1], header[2], header[3]};
    for (int k = header_fill; k < 4; ++k)
      bytes[k] = record.bytes[size_t(k - header_fill)];
    int next = (4 - header_fill) + (bytes[2] | (bytes[3] << 8));
    return next < kBlockBytes ? next : kPointerNone;
  }
  return remaining < kBlockBytes ? remaining : kPointerNone;
}

void BridgeReference::State::end_container(bool bad, uint64_t index) {
  if (type == kContainerVideo && line_open) {
    CommittedLine line;
    line.sequence = line_sequence++;
    line.frame_tag = tag;
    line.line = line_number;
    line.flagged = payload_flagged;
    line.pixels = pixels;
    line.commit_word = index;
    line.codeword = codeword_index;
    line.offset = byte_offset;
    line.header = header_position;
    lines.push_back(line);
    while (lines.size() > config.retained_lines)
      lines.pop_front();
    ++counters.lines_committed;
    line_open = false;
  } else if (type == kContainerEthernet) {
    ++counters.ethernet_frames;
    if (payload_flagged) {
      ++counters.ethernet_flagged;
    } else if (!fcs_ok(packet.data(), packet.size())) {
      ++counters.ethernet_bad_fcs;
    } else {
      ++counters.ethernet_delivered;
      frames.push_back(DeliveredFrame{frame_sequence++, packet, index, codeword_index});
      while (frames.size() > config.retained_frames)
        frames.pop_front();
    }
  } else if (type == kContainerControl) {
    ++counters.control_messages;
    if (payload_flagged) {
      ++counters.control_flagged;
    } else {
      ++counters.control_delivered;
      messages.push_back(DeliveredMessage{message_sequence++, tag, packet, index, codeword_index});
      while (messages.size() > config.retained_frames)
        messages.pop_front();
    }
  }
  begin_header();
  // No header inside a bad block can be trusted
  if (bad)
    hunt();
}

void BridgeReference::State::take_byte(uint8_t byte, bool flag, bool bad, uint64_t index) {
  if (in_header) {
    if (header_fill == 0)
      header_position = codeword_matrix * kMatrixBlockBytes + uint64_t(codeword_index) * kBlockBytes +
                        uint64_t(byte_offset);
    header[header_fill++] = byte;
    header_flagged = header_flagged || flag;
    if (header_fill < 4)
      return;
    int length = header[2] | (header[3] << 8);
    if (header_flagged || !container_valid(header[0], length)) {
      hunt();
      return;
    }
    in_header = false;
    type = header[0];
    tag = header[1];
    remaining = length;
    payload_index = 0;
    payload_flagged = false;
    line_open = type == kContainerVideo;
    packet.clear();
    if (remaining == 0)
      end_container(bad, index);
    return;
  }

  payload_flagged = payload_flagged || flag;
  if (type == kContainerEthernet || type == kContainerControl)
    packet.push_back(byte);
  if (type == kContainerVideo && line_open) {
    if (payload_index < 2) {
      if (flag) {
        // Line number unknown: the line is dropped, the container is still parsed
        ++counters.lines_aborted;
        line_open = false;
      } else if (payload_index == 0) {
        line_number = byte;
      } else {
        line_number |= byte << 8;
      }
    } else {
      int pixel = (payload_index - 2) / 2;
      if ((payload_index - 2) % 2 == 0)
        pixels[size_t(pixel)] = uint16_t((pixels[size_t(pixel)] & 0xFF00) | byte);
      else
        pixels[size_t(pixel)] = uint16_t((pixels[size_t(pixel)] & 0x00FF) | (byte << 8));
    }
  }
  ++payload_index;
  if (--remaining == 0)
    end_container(bad, index);
}

void BridgeReference::State::demultiplex(const CodewordRecord& record, uint64_t index) {
  const bool bad = record.result.uncorrectable;
  codeword_index = record.index;
  codeword_matrix = record.matrix;
  int pointer = record.result.data[0];
  if (pointer >= kBlockBytes)
    pointer = kPointerNone;

  if (record.break_mark)
    hunt();

  int start = 0;
  if (!bad) {
    if (in_sync) {
      int expected = expected_header(record);
      if (expected != pointer) {
        ++counters.pointer_mismatches;
        drop_open();
        if (pointer == kPointerNone) {
          hunt();
          return;
        }
        start = pointer;
      }
    } else {
      if (pointer == kPointerNone)
        return;
      in_sync = true;
      begin_header();
      start = pointer;
    }
  } else if (!in_sync) {
    return;
  }

  for (int o = start; o < kBlockBytes && in_sync; ++o) {
    byte_offset = o;
    take_byte(record.bytes[size_t(o)], record.flags[size_t(o)], bad, index);
  }
}

// Public interface

BridgeReference::BridgeReference(const ReferenceConfig& config) : state_(new State) {
  state_->config = config;
  state_->counters.searches = 1;
}

BridgeReference::~BridgeReference() = default;

void BridgeReference::attach(ImpairedStream& stream) { state_->stream = &stream; }

void BridgeReference::advance(uint64_t index) {
  if (state_->stream == nullptr)
    return;
  while (state_->next_index <= index) {
    uint64_t next = state_->next_index;
    receive(next, state_->stream->word(next));
  }
}

void BridgeReference::receive(uint64_t index, std::optional<uint16_t> word) {
  State& s = *state_;
  if (index < s.next_index)
    throw std::logic_error("words must reach the reference in increasing order");
  if (index > s.next_index)
    s.lose(s.next_index);
  s.next_index = index + 1;
  if (!word) {
    s.lose(index);
    return;
  }
  s.losing = false;
  s.take(index, *word);
}

uint64_t BridgeReference::next_index() const { return state_->next_index; }

void BridgeReference::force_break() {
  state_->search(state_->next_index);
}

bool BridgeReference::aligned() const { return state_->aligned; }
bool BridgeReference::locked() const { return state_->locked; }
bool BridgeReference::link_up() const {
  return state_->aligned && state_->counter_set && state_->locked_once;
}
std::vector<uint64_t>& BridgeReference::breaks() { return state_->breaks; }
std::deque<CodewordRecord>& BridgeReference::codewords() { return state_->codewords; }
std::deque<CommittedLine>& BridgeReference::lines() { return state_->lines; }
std::deque<DeliveredFrame>& BridgeReference::ethernet_frames() { return state_->frames; }
std::deque<DeliveredMessage>& BridgeReference::control_messages() { return state_->messages; }
const ReferenceCounters& BridgeReference::counters() const { return state_->counters; }

} // namespace camera_model
