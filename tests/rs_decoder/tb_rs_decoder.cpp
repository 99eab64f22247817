// Unit testbench of rs_decoder against the camera model's decoder

#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vrs_decoder.h"
#include "camera_model/camera.hpp"
#include "camera_model/impairments.hpp"
#include "camera_model/reed_solomon.hpp"
#include "verilated.h"

using namespace camera_model;

namespace {

enum Kind { kFew, kMany, kRun, kMatrixBurst, kClean, kZero, kMiscorrection, kKinds };
const char* const kKindNames[kKinds] = {"0 to 8 errors",  "9 to 16 errors", "symbol runs",
                                        "matrix bursts",  "clean",          "all-zero",
                                        "near another codeword"};

struct Stimulus {
  Kind kind;
  Codeword sent;
  Codeword received;
  DecodeResult expected;
  uint16_t tag; // 11 bits, as the codeword stream carries it
  int gap; // idle cycles before the codeword
};

struct Expected {
  uint64_t first_cycle; // input cycle of beat 0
  const Stimulus* stimulus;
};

uint32_t beat_word(const Codeword& codeword, int beat) {
  uint32_t word = 0;
  for (int lane = 0; lane < 4; ++lane) {
    int symbol = 4 * beat + lane;
    if (symbol < kSymbols)
      word |= uint32_t(codeword[size_t(symbol)]) << (8 * lane);
  }
  return word;
}

Codeword random_codeword(std::mt19937_64& random) {
  Codeword codeword{};
  for (int j = 0; j < kDataSymbols; ++j)
    codeword[size_t(j)] = uint8_t(random());
  rs_encode(codeword);
  return codeword;
}

Codeword with_errors(Codeword codeword, int count, std::mt19937_64& random) {
  std::array<int, kSymbols> positions;
  for (int j = 0; j < kSymbols; ++j)
    positions[size_t(j)] = j;
  std::shuffle(positions.begin(), positions.end(), random);
  for (int k = 0; k < count; ++k)
    codeword[size_t(positions[size_t(k)])] ^= uint8_t(random() % 255 + 1);
  return codeword;
}

// Received words of a real matrix with a 512- or 513-symbol burst
struct BurstWord {
  Codeword sent;
  Codeword received;
};

std::vector<BurstWord> matrix_burst_words(uint64_t seed, int length) {
  CameraConfig config;
  config.seed = seed;
  config.active_lines = 8;
  config.blank_lines = 2;
  config.ethernet_load_bps = 50.0e6;
  CameraSource camera(config);
  ImpairmentConfig impairments;
  impairments.seed = seed;
  impairments.bursts.push_back(burst_at(1, int(seed * 977 % uint64_t(kMatrixSymbols - length)), length));
  ImpairedStream stream(camera, impairments);
  std::vector<BurstWord> words(kCodewords);
  for (int frame = 0; frame < kFramesPerMatrix; ++frame)
    for (int word = 1; word <= kPayloadWords; ++word) {
      uint16_t value = *stream.word(word_index(1, frame, word));
      int t = low_symbol_of_word(frame, word);
      words[size_t(codeword_of(t))].received[size_t(symbol_of(t))] = uint8_t(value);
      words[size_t(codeword_of(t + 1))].received[size_t(symbol_of(t + 1))] = uint8_t(value >> 8);
    }
  for (int i = 0; i < kCodewords; ++i)
    words[size_t(i)].sent = camera.codeword(1, i);
  return words;
}

// Sent c2 with 9 errors that leave it 8 symbols from c1
Codeword near_other_codeword(const Codeword& c2, std::mt19937_64& random) {
  Codeword c1 = c2;
  c1[size_t(random() % kDataSymbols)] ^= uint8_t(random() % 255 + 1);
  rs_encode(c1);
  Codeword received = c2;
  int distance = symbol_distance(c1, c2);
  int moved = 0;
  for (int j = 0; j < kSymbols && moved < distance - kCorrectable; ++j)
    if (received[size_t(j)] != c1[size_t(j)]) {
      received[size_t(j)] = c1[size_t(j)];
      ++moved;
    }
  return received;
}

std::vector<Stimulus> make_stimuli(uint64_t seed, int count) {
  std::mt19937_64 random(seed);
  std::vector<Stimulus> stimuli;
  std::vector<BurstWord> bursts;
  for (int trial = 0; trial < 4; ++trial)
    for (const BurstWord& word : matrix_burst_words(seed + uint64_t(trial), trial % 2 ? 513 : 512))
      bursts.push_back(word);
  size_t next_burst = 0;

  for (int k = 0; k < count; ++k) {
    Stimulus stimulus;
    int pick = int(random() % 100);
    Codeword sent = random_codeword(random);
    if (pick < 40) {
      stimulus.kind = kFew;
      stimulus.received = with_errors(sent, int(random() % (kCorrectable + 1)), random);
    } else if (pick < 60) {
      stimulus.kind = kMany;
      stimulus.received = with_errors(sent, kCorrectable + 1 + int(random() % 8), random);
    } else if (pick < 70) {
      // A run of consecutive symbols, up to 12 long
      stimulus.kind = kRun;
      stimulus.received = sent;
      int length = 1 + int(random() % 12);
      int start = int(random() % uint64_t(kSymbols - length + 1));
      for (int j = start; j < start + length; ++j)
        stimulus.received[size_t(j)] ^= uint8_t(random() % 255 + 1);
    } else if (pick < 82 && next_burst < bursts.size()) {
      stimulus.kind = kMatrixBurst;
      sent = bursts[next_burst].sent;
      stimulus.received = bursts[next_burst++].received;
    } else if (pick < 92) {
      stimulus.kind = kClean;
      stimulus.received = sent;
    } else if (pick < 96) {
      stimulus.kind = kZero;
      sent.fill(0);
      stimulus.received = sent;
    } else {
      stimulus.kind = kMiscorrection;
      stimulus.received = near_other_codeword(sent, random);
    }
    stimulus.sent = sent;
    stimulus.expected = rs_decode(stimulus.received);
    stimulus.tag = uint16_t(random() & 0x7FF);
    // Mostly back to back, sometimes a short or a long gap
    int gap_pick = int(random() % 10);
    stimulus.gap = gap_pick < 6 ? 0 : gap_pick < 9 ? 1 + int(random() % 8) : 64 + int(random() % 300);
    stimuli.push_back(stimulus);
  }
  return stimuli;
}

struct Bench {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vrs_decoder> top;
  uint64_t cycle = 0;
  int errors = 0;

  Bench() : context(new VerilatedContext), top(new Vrs_decoder(context.get())) {}

  void error(const std::string& what) {
    if (++errors <= 30)
      std::printf("  FAIL cycle %llu: %s\n", (unsigned long long)cycle, what.c_str());
  }

  // Inputs are set before the edge, outputs read after it
  void tick() {
    top->clk = 1;
    top->eval();
    ++cycle;
  }
  void fall() {
    top->clk = 0;
    top->eval();
  }
};

} // namespace

int main(int argc, char** argv) {
  int count = 20000;
  uint64_t seed = 1;
  for (int k = 1; k + 1 < argc; k += 2) {
    if (std::strcmp(argv[k], "--codewords") == 0)
      count = std::atoi(argv[k + 1]);
    else if (std::strcmp(argv[k], "--seed") == 0)
      seed = std::strtoull(argv[k + 1], nullptr, 0);
  }

  std::vector<Stimulus> stimuli = make_stimuli(seed, count);
  // Reset lands inside codewords at these indices
  std::vector<size_t> resets = {size_t(count / 3), size_t(2 * count / 3)};

  Bench bench;
  Vrs_decoder& top = *bench.top;
  top.clk = 0;
  top.rst = 1;
  top.in_valid = 0;
  top.in_first = 0;
  top.in_last = 0;
  top.in_data = 0;
  top.in_tag = 0;
  top.eval();
  for (int k = 0; k < 4; ++k) {
    bench.tick();
    bench.fall();
  }
  top.rst = 0;

  std::deque<Expected> pending;
  long long latency = -1;
  std::array<int, kKinds> decoded{}, flagged{}, miscorrected{};
  size_t checked = 0;

  // Output side: one call per cycle, after the edge
  auto check_outputs = [&]() {
    bool due = false;
    const Stimulus* stimulus = nullptr;
    int beat = 0;
    if (!pending.empty() && latency >= 0) {
      long long offset = (long long)bench.cycle - (long long)pending.front().first_cycle - latency;
      if (offset >= 0 && offset < kBeatsPerCodeword) {
        due = true;
        stimulus = pending.front().stimulus;
        beat = int(offset);
      }
    }

    // The first beat ever fixes the latency, every later one must keep it
    if (latency < 0 && top.out_valid && !pending.empty()) {
      latency = (long long)bench.cycle - (long long)pending.front().first_cycle;
      std::printf("latency %lld cycles from input beat to output beat\n", latency);
      due = true;
      stimulus = pending.front().stimulus;
      beat = 0;
    }

    if (!due) {
      if (top.out_valid)
        bench.error("out_valid with no codeword due");
      return;
    }
    if (!top.out_valid) {
      bench.error("out_valid low at beat " + std::to_string(beat));
      return;
    }
    if (bool(top.out_first) != (beat == 0) || bool(top.out_last) != (beat == kBeatsPerCodeword - 1))
      bench.error("out_first/out_last wrong at beat " + std::to_string(beat));
    if (top.out_tag != stimulus->tag)
      bench.error("out_tag wrong at beat " + std::to_string(beat));

    const DecodeResult& expected = stimulus->expected;
    if (bool(top.out_uncorrectable) != expected.uncorrectable)
      bench.error(std::string("out_uncorrectable ") + (top.out_uncorrectable ? "1" : "0") +
                  " where the model says " + (expected.uncorrectable ? "1" : "0") + " (" +
                  kKindNames[stimulus->kind] + ")");
    if (!expected.uncorrectable && top.out_corrected != unsigned(expected.corrected))
      bench.error("out_corrected " + std::to_string(top.out_corrected) + ", model " +
                  std::to_string(expected.corrected));
    static unsigned first_corrected = 0;
    if (beat == 0)
      first_corrected = top.out_corrected;
    else if (top.out_corrected != first_corrected)
      bench.error("out_corrected changes inside a codeword");

    uint32_t want = beat_word(expected.data, beat);
    if (top.out_data != want) {
      char text[96];
      std::snprintf(text, sizeof text, "out_data %08x, model %08x at beat %d (%s)", top.out_data, want,
                    beat, kKindNames[stimulus->kind]);
      bench.error(text);
    }

    if (beat == kBeatsPerCodeword - 1) {
      ++decoded[stimulus->kind];
      if (expected.uncorrectable)
        ++flagged[stimulus->kind];
      else if (expected.data != stimulus->sent)
        ++miscorrected[stimulus->kind];
      ++checked;
      pending.pop_front();
    }
  };

  auto idle_cycle = [&]() {
    top.in_valid = 0;
    top.in_first = 0;
    top.in_last = 0;
    top.in_data = uint32_t(bench.cycle * 2654435761u); // ignored while in_valid is low
    bench.tick();
    check_outputs();
    bench.fall();
  };

  size_t next_reset = 0;
  size_t dropped = 0;
  for (size_t k = 0; k < stimuli.size(); ++k) {
    const Stimulus& stimulus = stimuli[k];
    for (int g = 0; g < stimulus.gap; ++g)
      idle_cycle();

    bool cut = next_reset < resets.size() && resets[next_reset] == k;
    uint64_t first_cycle = bench.cycle + 1;
    for (int beat = 0; beat < kBeatsPerCodeword; ++beat) {
      if (cut && beat == 23) {
        // Reset inside a codeword: everything in flight is dropped, and the
        // next codeword starts in the first cycle after reset
        top.in_valid = 0;
        top.rst = 1;
        for (int r = 0; r < 3; ++r) {
          bench.tick();
          if (top.out_valid)
            bench.error("out_valid during reset");
          bench.fall();
        }
        top.rst = 0;
        dropped += pending.size() + 1;
        pending.clear();
        ++next_reset;
        break;
      }
      top.in_valid = 1;
      top.in_first = beat == 0;
      top.in_last = beat == kBeatsPerCodeword - 1;
      top.in_data = beat_word(stimulus.received, beat);
      top.in_tag = beat == 0 ? stimulus.tag : uint16_t(~stimulus.tag & 0x7FF);
      bench.tick();
      check_outputs();
      bench.fall();
    }
    if (!cut)
      pending.push_back(Expected{first_cycle, &stimulus});
  }

  // Drain
  for (int k = 0; k < 1000 || (!pending.empty() && k < 100000); ++k)
    idle_cycle();

  std::printf("%-24s %8s %8s %13s\n", "stimulus", "decoded", "flagged", "miscorrected");
  for (int kind = 0; kind < kKinds; ++kind)
    std::printf("%-24s %8d %8d %13d\n", kKindNames[kind], decoded[size_t(kind)], flagged[size_t(kind)],
                miscorrected[size_t(kind)]);
  if (latency < 0)
    bench.error("no output ever appeared");
  if (!pending.empty())
    bench.error(std::to_string(pending.size()) + " codewords never came out");
  if (checked + dropped != stimuli.size() || next_reset != resets.size())
    bench.error("checked " + std::to_string(checked) + " and dropped " + std::to_string(dropped) +
                " of " + std::to_string(stimuli.size()) + " codewords");
  std::printf("%zu codewords checked, %zu dropped by %zu resets, %llu cycles, %d errors\n", checked,
              dropped, resets.size(), (unsigned long long)bench.cycle, bench.errors);
  bench.top->final();
  return bench.errors == 0 ? 0 : 1;
}
