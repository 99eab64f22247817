#include "bench.h"

#include <algorithm>
#include <cstdio>

#include "Vchain_top.h"
#include "verilated.h"

using namespace camera_model;

namespace {

camera_model::ReferenceConfig reference_config(const BenchConfig& config) {
  camera_model::ReferenceConfig reference;
  reference.active_lines = config.port_active_lines;
  // The lane capture is not in this bench, so the reference aligns on the
  // first header like the bench's own stand-in
  reference.acquire_frames = 1;
  reference.retained_codewords = 1u << 20;
  reference.retained_lines = 1u << 20;
  return reference;
}

// Position of a line count in the sequence 000, 001, 011, 111, 110, 100
int count_position(uint8_t count) {
  switch (count & 7) {
  case 1: return 1;
  case 3: return 2;
  case 7: return 3;
  case 6: return 4;
  case 4: return 5;
  default: return 0;
  }
}

} // namespace

Bench::Bench(const BenchConfig& config)
    : camera(config.camera), stream(camera, config.impairments), reference(reference_config(config)),
      fifo(failures, config.corrupt == "fifo"), codewords(failures, config.corrupt),
      port(failures, config.port_active_lines, config.port_line_period, config.port_blank_lines,
           config.corrupt == "port"),
      commits(failures, port, config.corrupt == "commit"), config_(config) {
  context_ = std::make_unique<VerilatedContext>();
  top_ = std::make_unique<Vchain_top>(context_.get(), "chain");

  const double lane_period = 1.0e6 / 150.0 / (1.0 + config.lane_ppm * 1e-6);
  half_period_ps_[kLane] = lane_period / 2;
  half_period_ps_[kDec] = 1.0e6 / 90.0 / 2;
  half_period_ps_[kSys] = 1.0e6 / 125.0 / 2;
  next_edge_ps_[kLane] = 1000.0;
  next_edge_ps_[kDec] = 2345.0;
  next_edge_ps_[kSys] = 3210.0;
  last_word_ = (config.last_matrix + 1) * uint64_t(kMatrixWords) - 1;

  // Power-up with every domain in reset
  top_->lane_rst = 1;
  top_->dec_rst = 1;
  top_->sys_rst = 1;
  top_->fifo_read_rst_request = 0;
  top_->soft_reset_dec = 0;
  top_->link_up = 0;
  top_->active_lines = uint16_t(config.port_active_lines);
  top_->line_period = uint16_t(config.port_line_period);
  top_->blank_lines = uint8_t(config.port_blank_lines);
  top_->eval();
  run_for(0.5);

  pending_[kSys].push_back([this] { top_->sys_rst = 0; });
  pending_[kDec].push_back([this] { top_->dec_rst = 0; });
  pending_[kLane].push_back([this] {
    top_->lane_rst = 0;
    writer_.running = true;
  });
  run_for(0.2);
  set_link_up(true);
  started_ = true;
}

Bench::~Bench() { top_->final(); }

// Clocks

void Bench::step() {
  int domain = kLane;
  for (int d = kDec; d <= kSys; ++d)
    if (next_edge_ps_[d] < next_edge_ps_[domain])
      domain = d;
  time_ps_ = next_edge_ps_[domain];
  next_edge_ps_[domain] += half_period_ps_[domain];
  const bool rising = !level_[domain];
  level_[domain] = rising;

  if (rising) {
    before_rise(Domain(domain));
  } else {
    auto actions = std::move(pending_[domain]);
    pending_[domain].clear();
    for (auto& action : actions)
      action();
  }

  top_->lane_clk = level_[kLane];
  top_->dec_clk = level_[kDec];
  top_->sys_clk = level_[kSys];
  top_->eval();
  ++evaluations_;

  if (rising)
    after_rise(Domain(domain));
  else
    after_fall(Domain(domain));
}

bool Bench::run_until(const std::function<bool()>& condition, double limit_us, const std::string& what) {
  const double end = time_ps_ + limit_us * 1e6;
  while (!condition()) {
    if (time_ps_ > end) {
      failures.report("bench", what + " did not happen within " + std::to_string(int(limit_us)) + " us");
      return false;
    }
    step();
  }
  return true;
}

void Bench::run_for(double microseconds) {
  const double end = time_ps_ + microseconds * 1e6;
  while (time_ps_ < end)
    step();
}

void Bench::run_to_end() {
  const double matrix_us = kMatrixWords / 150.0;
  double remaining_us = (double(last_word_ - writer_.next_word) / kMatrixWords + 2) * matrix_us;
  if (!run_until([this] { return !writer_.running; }, remaining_us, "the last word"))
    return;
  // The last matrix is read and decoded, then the port sends what it holds
  run_for(60.0);
  run_until([this] { return port.idle(); }, 400.0, "the port sending every committed line");
}

void Bench::before_rise(Domain domain) {
  if (domain == kLane)
    lane_word();
}

void Bench::after_fall(Domain domain) {
  // The FIFO read that the next rising edge takes
  if (domain == kDec)
    read_fire_ = top_->probe_fifo_read && top_->probe_fifo_ready;
}

void Bench::after_rise(Domain domain) {
  const Vchain_top& t = *top_;
  if (domain == kDec) {
    if (read_fire_)
      fifo.read(t.probe_fifo_data, time_ps_);
    if (t.probe_fifo_read_rst)
      fifo.read_side_reset();

    codewords.decoder({bool(t.probe_decoded_valid), bool(t.probe_decoded_first), bool(t.probe_decoded_last),
                       t.probe_decoded_data, t.probe_decoded_tag, bool(t.probe_decoded_uncorrectable),
                       t.probe_decoded_corrected},
                      time_ps_);
    codewords.descrambler({bool(t.probe_plain_valid), bool(t.probe_plain_first), bool(t.probe_plain_last),
                           t.probe_plain_data, t.probe_plain_mask, t.probe_plain_flag, bool(t.probe_plain_bad)},
                          time_ps_);

    if (t.probe_lb_commit)
      commits.commit(t.probe_lb_line, t.probe_lb_frame, t.probe_lb_flagged, time_ps_);
    if (t.probe_lb_start && !t.probe_lb_ready)
      commits.overflow(time_ps_);
    if (port.live_since_restore())
      max_lines_held_ = std::max(max_lines_held_, lines_held());

    if (bool(t.probe_dec_path_rst) != dec_path_in_reset_) {
      dec_path_in_reset_ = t.probe_dec_path_rst;
      if (started_)
        dec_path_reset(dec_path_in_reset_);
    }
  } else if (domain == kSys) {
    port.sample({bool(t.vid_fv), bool(t.vid_lv), bool(t.vid_flag), t.vid_data, bool(t.frame_status),
                 bool(t.port_live)},
                time_ps_);
  }
}

int Bench::write_count_position() const { return count_position(top_->probe_write_count); }
int Bench::read_count_position() const { return count_position(top_->probe_read_count); }
int Bench::lines_held() const { return (write_count_position() - read_count_position() + 6) % 6; }

// Lane side

std::optional<uint16_t> Bench::received(uint64_t index) {
  std::optional<uint16_t> word = stream.word(index);
  if (!word || edits_.empty())
    return word;
  WordPosition position = word_position(index);
  if (position.word == 0)
    return word;
  const uint64_t base = position.matrix * kMatrixSymbols;
  const int t = low_symbol_of_word(position.frame, position.word);
  auto low = edits_.find(base + uint64_t(t));
  if (low != edits_.end())
    *word ^= low->second;
  auto high = edits_.find(base + uint64_t(t) + 1);
  if (high != edits_.end())
    *word ^= uint16_t(high->second << 8);
  return word;
}

void Bench::writer_lost() {
  writer_.aligned = false;
  writer_.counting = false;
  writer_.pending_break = true;
  writer_.breaks_seen = reference.breaks().size();
}

void Bench::lane_word() {
  top_->beat_valid = 0;
  if (!writer_.running)
    return;
  const uint64_t index = writer_.next_word;
  if (index > last_word_) {
    writer_.running = false;
    return;
  }
  ++writer_.next_word;

  // While the lane domain is in reset its words are lost
  std::optional<uint16_t> word;
  if (!lane_reset_active_)
    word = received(index);
  reference.receive(index, word);
  drain_reference();

  // The reference searched again: the word that made it search is not used
  if (!word || reference.breaks().size() != writer_.breaks_seen) {
    writer_lost();
    return;
  }

  const int position = int(index % kFrameWords);
  if (position == 0) {
    if (!writer_.aligned) {
      writer_.aligned = true;
    } else if (!writer_.counting) {
      if (*word == kHeaderMatrixStart) {
        writer_.counting = true;
        writer_.frame = 0;
      }
    } else {
      writer_.frame = (writer_.frame + 1) % kFramesPerMatrix;
    }
    if (writer_.aligned != reference.aligned())
      failures.report("bench", "the stand-in aligner and the reference disagree at word " + std::to_string(index));
    return;
  }
  if (!writer_.counting)
    return;
  if (position % 2 == 1) {
    writer_.first_word = *word;
    return;
  }

  // Payload words 2b + 1 and 2b + 2 of the frame make beat b. Beats 0 and 1
  // carry a matrix number in bits 35:34, here the matrix's place in the
  // camera's stream modulo 16.
  const bool start = writer_.frame == 0 && position == 2;
  const bool mark = start && writer_.pending_break;
  const uint64_t number = index / kMatrixWords % 16;
  const uint64_t number_bits = start ? number & 3 : writer_.frame == 0 && position == 4 ? number >> 2 : 0;
  const uint64_t data = uint64_t(writer_.first_word) | uint64_t(*word) << 16 | uint64_t(start) << 32 |
                        uint64_t(mark) << 33 | number_bits << 34;
  top_->beat_valid = 1;
  top_->beat_data = data;
  if (top_->beat_ready) {
    fifo.written(data);
    ++writer_.beats_written;
    if (mark)
      writer_.pending_break = false;
  } else {
    // A refused beat is lost and the deinterleaver drops its matrix, so the
    // reference starts again at the next matrix start, as the writer does
    reference.force_break();
    writer_lost();
  }
}

void Bench::drain_reference() {
  auto& records = reference.codewords();
  for (auto& record : records) {
    for (const auto& [matrix, index] : watch_list_)
      if (record.matrix == matrix && record.index == index)
        watched_.push_back(record);
    codewords.add(record);
  }
  records.clear();

  auto& lines = reference.lines();
  for (const auto& line : lines) {
    reference_lines_.push_back({line.frame_tag, line.line, line.flagged});
    commits.add(line);
  }
  lines.clear();
}

// Controls

void Bench::set_link_up(bool up) {
  pending_[kSys].push_back([this, up] {
    top_->link_up = up;
    if (up)
      port.link_restored(time_ps_);
    else
      port.link_down(time_ps_);
  });
}

void Bench::set_dec_reset(bool on) {
  pending_[kDec].push_back([this, on] { top_->dec_rst = on; });
}

// The camera's dec path alone, from the register block in sys_clk. Its lane
// FIFO is not reset.
void Bench::set_soft_dec_reset(bool on) {
  pending_[kSys].push_back([this, on] { top_->soft_reset_dec = on; });
}

// Everything the dec path held is lost, and the lane side starts again at a
// matrix start with the break mark. Called where the dec path's reset is seen
// on dec_clk, after that edge's outputs are taken.
void Bench::dec_path_reset(bool on) {
  if (!on) {
    port.link_restored(time_ps_);
    return;
  }
  dec_reset_seen_ = true;
  reference.force_break();
  writer_lost();
  codewords.dec_reset(reference.counters().codewords);
  commits.dec_reset(reference.counters().lines_committed);
  port.link_down(time_ps_);
}

void Bench::set_lane_reset(bool on) {
  pending_[kLane].push_back([this, on] {
    top_->lane_rst = on;
    lane_reset_active_ = on;
  });
}

void Bench::set_fifo_read_reset_request(bool on) {
  pending_[kSys].push_back([this, on] { top_->fifo_read_rst_request = on; });
}

// Case utilities

void Bench::add_edit(uint64_t matrix, int codeword, int symbol, uint8_t value) {
  edits_[matrix * kMatrixSymbols + uint64_t(matrix_symbol(codeword, symbol))] ^= value;
}

void Bench::watch(uint64_t matrix, int codeword) { watch_list_.emplace_back(matrix, codeword); }

const CodewordRecord* Bench::watched(uint64_t matrix, int codeword) const {
  for (const auto& record : watched_)
    if (record.matrix == matrix && record.index == codeword)
      return &record;
  return nullptr;
}

Codeword Bench::received_codeword(uint64_t matrix, int codeword) {
  Codeword result{};
  for (int symbol = 0; symbol < kSymbols; ++symbol) {
    const int t = matrix_symbol(codeword, symbol);
    const uint64_t index = matrix * kMatrixWords + uint64_t(matrix_word_of_symbol(t));
    const uint16_t word = received(index).value_or(0);
    result[size_t(symbol)] = uint8_t(byte_of_symbol(t) ? word >> 8 : word);
  }
  return result;
}

void Bench::expect(bool condition, const std::string& message) {
  if (!condition)
    failures.report("case", message);
}

DecStatus Bench::dec_status() const {
  const Vchain_top& t = *top_;
  return {t.probe_codewords,          t.probe_corrected_codewords, t.probe_corrected_symbols,
          t.probe_uncorrectable,      t.probe_abandoned_matrices,  t.probe_breaks,
          t.probe_sync_losses,        t.probe_pointer_mismatches,  t.probe_lines_committed,
          t.probe_lines_aborted,      t.probe_line_overflows,      t.probe_ethernet_frames,
          t.probe_control_messages};
}

// Counters of the status record against the reference's, where both count
// the same events
void Bench::compare_status() {
  const DecStatus rtl = dec_status();
  const ReferenceCounters& model = reference.counters();
  auto compare = [this](const char* name, uint64_t actual, uint64_t expected, int bits) {
    const uint64_t mask = bits == 64 ? ~0ull : (1ull << bits) - 1;
    if (actual != (expected & mask))
      failures.report("status", std::string(name) + " is " + std::to_string(actual) + ", reference " +
                                    std::to_string(expected));
  };
  const uint64_t altered = config_.corrupt == "status" ? 1 : 0;
  compare("codewords", rtl.codewords, model.codewords + altered, 32);
  compare("corrected_codewords", rtl.corrected_codewords, model.corrected_codewords, 32);
  compare("corrected_symbols", rtl.corrected_symbols, model.corrected_symbols, 32);
  compare("uncorrectable", rtl.uncorrectable, model.uncorrectable, 32);
  compare("abandoned_matrices", rtl.abandoned_matrices, model.abandoned_matrices, 16);
  compare("breaks", rtl.breaks, model.breaks, 16);
  compare("sync_losses", rtl.sync_losses, model.sync_losses, 16);
  compare("pointer_mismatches", rtl.pointer_mismatches, model.pointer_mismatches, 16);
  compare("ethernet_frames", rtl.ethernet_frames, model.ethernet_frames, 16);
  compare("control_messages", rtl.control_messages, model.control_messages, 16);
  compare("line_overflows", rtl.line_overflows, commits.overflows(), 16);
  if (commits.overflows() == 0) {
    compare("lines_committed", rtl.lines_committed, model.lines_committed, 32);
    compare("lines_aborted", rtl.lines_aborted, model.lines_aborted, 16);
  }
}

int Bench::finish() {
  codewords.finish();
  commits.finish();
  port.finish();
  if (!dec_reset_seen_)
    compare_status();

  const auto& counters = reference.counters();
  const auto& stats = port.stats();
  std::printf("reference: %llu codewords (%llu corrected, %llu uncorrectable), %llu lines committed, "
              "%llu aborted, %llu pointer mismatches, %llu breaks\n",
              (unsigned long long)counters.codewords, (unsigned long long)counters.corrected_codewords,
              (unsigned long long)counters.uncorrectable, (unsigned long long)counters.lines_committed,
              (unsigned long long)counters.lines_aborted, (unsigned long long)counters.pointer_mismatches,
              (unsigned long long)counters.breaks);
  std::printf("checked: %llu codewords, %llu lines committed (%llu skipped, %llu overflows), "
              "%llu FIFO words, at most %d lines held, at most %.1f us between lines\n",
              (unsigned long long)codewords.compared(), (unsigned long long)commits.matched(),
              (unsigned long long)commits.skipped(), (unsigned long long)commits.overflows(),
              (unsigned long long)fifo.reads(), max_lines_held_, commits.longest_gap_ps() * 1e-6);
  std::printf("port: %llu video frames, %llu lines (%llu substitute, %llu flagged, %llu cut), "
              "%llu blank frames, %llu lines flushed, %llu observations held for the reference\n",
              (unsigned long long)stats.live_frames, (unsigned long long)stats.live_lines,
              (unsigned long long)stats.substitute_lines, (unsigned long long)stats.flagged_lines,
              (unsigned long long)stats.cut_lines, (unsigned long long)stats.blank_frames,
              (unsigned long long)stats.discarded_lines, (unsigned long long)stats.held);
  std::printf("simulated %.1f us, %llu evaluations\n", time_ps_ * 1e-6, (unsigned long long)evaluations_);

  if (failures.count() == 0)
    return 0;
  failures.summary();
  return 1;
}
