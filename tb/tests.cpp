#include "tests.h"

#include "latency.h"

#include <algorithm>
#include <cmath>
#include <functional>
#include <map>
#include <optional>
#include <set>


using namespace camera_model;

namespace {

constexpr uint64_t us = ps_per_us;
constexpr unsigned all_ports = 0xF;

struct Context {
  const Settings& settings;
  int argc;
  char** argv;
  std::string coverage_file;
  TestResult result;
  Environment* current = nullptr;
  // Self-test alterations of the Ethernet and mailbox checks, which the test
  // itself applies
  std::string ethernet_tamper;
  bool ethernet_tamper_used = false;

  std::unique_ptr<Environment> environment(const Setup& setup) {
    auto env = std::make_unique<Environment>(argc, argv, setup, coverage_file);
    env->trace_period = uint64_t(settings.integer("trace_us", 0)) * us;
    if (settings.integer("print_stamps", 0))
      for (auto& check : env->checks) check->print_stamps = true;
    env->read_frame_registers = unsigned(settings.integer("register_ports", 0));
    std::string tamper = settings.text("tamper", "none");
    const std::map<std::string, Environment::Tamper> kinds = {
        {"none", Environment::Tamper::none},     {"pixel", Environment::Tamper::pixel},
        {"flag", Environment::Tamper::flag},     {"status", Environment::Tamper::status},
        {"frame", Environment::Tamper::frame},   {"stamp", Environment::Tamper::stamp},
        {"lead", Environment::Tamper::lead},     {"gap", Environment::Tamper::gap},
        {"blank_flag", Environment::Tamper::blank_flag},
        {"frame_registers", Environment::Tamper::frame_registers},
        {"time_read", Environment::Tamper::time_read}};
    const std::set<std::string> ethernet_kinds = {"rgmii_byte", "rgmii_error", "rgmii_inject", "rgmii_late",
                                                  "up_overflow", "mailbox_byte", "rgmii_untag", "vlan_events"};
    if (ethernet_kinds.count(tamper)) {
      ethernet_tamper = tamper;
      tamper = "none";
    }
    if (!kinds.count(tamper)) throw TestAbort("unknown tamper kind " + tamper);
    env->tamper = kinds.at(tamper);
    current = env.get();
    return env;
  }
  void account(const Environment& env) {
    result.simulated += env.bench.now();
    result.evaluations += env.bench.evaluations();
    current = nullptr;
  }
};

uint32_t read_camera(Environment& env, int camera, uint16_t offset) {
  return env.registers.read(address::camera(camera, offset));
}

// Every port that carries video at the end must be exact, and a port that
// was never broken on purpose must not have left the exact state after joining it
void final_checks(Environment& env, unsigned steady_ports, unsigned live_ports = all_ports) {
  for (int k = 0; k < cameras; k++) {
    const auto& stats = env.checks[size_t(k)]->stats();
    if (live_ports >> k & 1)
      env.require(env.checks[size_t(k)]->exact(), "not exact", format("port %d does not match the reference at the end", k));
    if (steady_ports >> k & 1)
      env.require(stats.loose_since.empty(), "exactness lost",
                  format("port %d left the exact state %zu times", k, stats.loose_since.size()));
    env.require(env.checks[size_t(k)]->waiting() == 0, "reference behind",
                format("port %d: %zu port events still wait for the reference at the end", k,
                       env.checks[size_t(k)]->waiting()));
  }
  env.print_summary();
}

void require_no_flags(Environment& env, unsigned ports) {
  for (int k = 0; k < cameras; k++)
    if (ports >> k & 1)
      env.require(env.checks[size_t(k)]->stats().exact_flagged_lines == 0, "flagged",
                  format("port %d flagged %llu lines in a test that expects none", k,
                         (unsigned long long)env.checks[size_t(k)]->stats().exact_flagged_lines));
}

// Runs until the given matrix of every camera has had time to reach its
// port, then one more exact frame on every port
void run_past_matrix(Environment& env, const std::array<uint64_t, cameras>& matrix, uint64_t limit) {
  uint64_t until = 0;
  for (int k = 0; k < cameras; k++) {
    double end = env.links[size_t(k)]->clock.word_time((matrix[size_t(k)] + 3) * kMatrixWords);
    until = std::max(until, uint64_t(end) + 250 * us);
  }
  if (until > env.bench.now() + limit) throw TestAbort("the damaged matrices are beyond the time limit");
  env.bench.run_until(until);
  uint64_t frames = 0;
  for (int k = 0; k < cameras; k++) frames = std::max(frames, env.checks[size_t(k)]->stats().exact_frames);
  env.run_exact_frames(all_ports, frames + 1, limit);
}

// Timestamp tallies over the four ports

uint64_t total_stamps(Environment& env, uint64_t PortCheckStats::*field) {
  uint64_t sum = 0;
  for (int k = 0; k < cameras; k++) sum += env.checks[size_t(k)]->stats().*field;
  return sum;
}

void print_stamp_errors(Environment& env) {
  for (int k = 0; k < cameras; k++) {
    const auto& stats = env.checks[size_t(k)]->stats();
    printf("camera %d: worst timestamp error %+.1f ns over %llu stamps of line 0 (frame at %s)\n", k,
           stats.worst_stamp_error_ps / 1e3, (unsigned long long)(stats.stamps_line0 + stats.stamps_loose),
           time_text(stats.worst_stamp_frame).c_str());
  }
}

// clean, random_errors

uint64_t setup_seed(const Settings& settings) { return uint64_t(settings.integer("seed", 1)); }

void test_clean(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  uint64_t frames = uint64_t(s.integer("frames", 3));
  uint64_t limit = uint64_t(s.integer("limit_us", 3000)) * us;
  bool errors_expected = s.real("ber", 0.0) > 0.0;
  int downstream = int(s.integer("downstream_frames", 0));

  env->start();
  uint32_t received_before = address::low(env->registers.read(address::rgmii_rx_frames));
  HostTraffic host(HostTrafficConfig{setup_seed(s), 64, 1518, 0.0});
  for (int i = 0; i < downstream; i++) env->phy.send(host.next().bytes);
  env->run_exact_frames(all_ports, frames, limit);

  if (downstream > 0) {
    uint32_t received = (address::low(env->registers.read(address::rgmii_rx_frames)) - received_before) & 0xFFFF;
    printf("RGMII receive: %d frames sent by the PHY, %u counted\n", downstream, received);
    env->require(received == uint32_t(downstream), "rgmii receive",
                 format("RGMII_RX_FRAMES counted %u of %d frames", received, downstream));
  }

  for (int k = 0; k < cameras; k++) {
    uint32_t status = read_camera(*env, k, address::camera_status);
    uint32_t corrected = read_camera(*env, k, address::corrected_symbols);
    uint32_t uncorrectable = read_camera(*env, k, address::uncorrectable);
    uint32_t overflows = address::high(read_camera(*env, k, address::line_losses));
    const auto& reference = env->links[size_t(k)]->reference.counters();
    status = address::low(status);
    printf("camera %d: status 0x%03x, corrected symbols %u, uncorrectable %u (reference %llu), taps 0x%08x\n", k,
           status, corrected, uncorrectable, (unsigned long long)reference.uncorrectable,
           read_camera(*env, k, address::delay_taps));
    uint32_t up = status_bit::link_up | status_bit::clock_good | status_bit::port_live | status_bit::aligned;
    env->require((status & up) == up, "register", format("camera %d status 0x%03x is not up", k, status));
    env->require(overflows == 0, "register", format("camera %d counted %u line overflows", k, overflows));
    if (errors_expected) {
      env->require(corrected > 0, "register", format("camera %d corrected no symbols", k));
    } else {
      env->require(corrected == 0 && uncorrectable == 0, "register",
                   format("camera %d corrected %u symbols and flagged %u codewords on a clean link", k, corrected,
                          uncorrectable));
      env->require(reference.corrected_symbols == 0 && reference.uncorrectable == 0, "bench",
                   format("the reference of camera %d saw errors on a clean link", k));
    }
  }
  if (!errors_expected) require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  context.account(*env);
}

// Bursts: burst_512, adjacent_bursts, burst_1000

struct Counters {
  uint32_t corrected_symbols, uncorrectable, searches, lock_losses;
};

Counters read_counters(Environment& env, int k) {
  return {read_camera(env, k, address::corrected_symbols), read_camera(env, k, address::uncorrectable),
          address::high(read_camera(env, k, address::alignment)),
          address::low(read_camera(env, k, address::link_events))};
}

void test_bursts(Context& context, int length, bool adjacent) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  uint64_t limit = uint64_t(s.integer("limit_us", 3000)) * us;
  int first_symbol = int(s.integer("first_symbol", 2000));
  LatencyMeter meter(*env);

  env->start();
  env->run_exact_frames(all_ports, 1, limit);

  // Each camera gets its damage two matrices ahead of the pins, at its own offset
  std::array<uint64_t, cameras> matrix{};
  std::array<Counters, cameras> before{};
  std::array<ReferenceCounters, cameras> reference_before{};
  for (int k = 0; k < cameras; k++) {
    before[size_t(k)] = read_counters(*env, k);
    reference_before[size_t(k)] = env->links[size_t(k)]->reference.counters();
  }
  for (int k = 0; k < cameras; k++) {
    auto& stream = env->links[size_t(k)]->stream;
    matrix[size_t(k)] = env->matrix_at(k, env->bench.now()) + 2;
    uint64_t m = matrix[size_t(k)];
    if (adjacent) {
      // Headers 82 to 84 of matrix m and 0 to 2 of m + 1: the burst in m + 1
      // starts at symbol 0, so header 0 is damaged on its own
      stream.add_burst(burst_at(m, kMatrixSymbols - 577, 512));
      stream.add_burst(burst_at(m + 1, 0, 512));
      stream.add_header_damage({(m + 1) * kFramesPerMatrix, 0x5A5A});
    } else {
      stream.add_burst(burst_at(m, first_symbol + 700 * k, length));
    }
    printf("camera %d: burst of %d symbols in matrix %llu%s\n", k, length, (unsigned long long)m,
           adjacent ? " and another at the start of the next" : "");
  }

  run_past_matrix(*env, matrix, limit);

  for (int k = 0; k < cameras; k++) {
    Counters after = read_counters(*env, k);
    const auto& reference = env->links[size_t(k)]->reference.counters();
    const auto& old = reference_before[size_t(k)];
    uint64_t reference_corrected = reference.corrected_symbols - old.corrected_symbols;
    uint64_t reference_uncorrectable = reference.uncorrectable - old.uncorrectable;
    uint32_t corrected = after.corrected_symbols - before[size_t(k)].corrected_symbols;
    uint32_t uncorrectable = after.uncorrectable - before[size_t(k)].uncorrectable;
    printf("camera %d: corrected %u (reference %llu), uncorrectable %u (reference %llu), header errors in the "
           "reference %llu, lock losses %u\n",
           k, corrected, (unsigned long long)reference_corrected, uncorrectable,
           (unsigned long long)reference_uncorrectable,
           (unsigned long long)(reference.header_errors - old.header_errors),
           after.lock_losses - before[size_t(k)].lock_losses);
    env->require(corrected == reference_corrected && uncorrectable == reference_uncorrectable, "register",
                 format("camera %d decoder counts differ from the reference", k));
    env->require(after.searches == before[size_t(k)].searches, "realigned",
                 format("camera %d searched again after the burst", k));
    if (length <= 512) {
      env->require(reference_uncorrectable == 0 && reference_corrected == uint64_t(length) * (adjacent ? 2 : 1),
                   "bench", format("the reference of camera %d did not correct the burst cleanly", k));
    } else {
      env->require(reference_uncorrectable > 0, "bench",
                   format("the reference of camera %d found no uncorrectable codeword", k));
    }
    if (adjacent)
      env->require(reference.header_errors - old.header_errors == 6, "bench",
                   format("camera %d: the reference saw %llu bad headers, the case needs 6", k,
                          (unsigned long long)(reference.header_errors - old.header_errors)));
  }
  if (length <= 512) require_no_flags(*env, all_ports);
  for (int k = 0; k < cameras && length > 512; k++)
    env->require(env->checks[size_t(k)]->stats().exact_flagged_lines > 0, "flagged",
                 format("port %d flagged no line after an uncorrectable burst", k));

  // Lines after the damaged matrix wait behind their substitutes, and must
  // still meet the latency limit
  meter.report();
  env->require(meter.worst().latency_ps <= 150e6, "latency",
               format("worst latency %.3f us is above 150 us", meter.worst().latency_ps / 1e6));
  final_checks(*env, all_ports);
  context.account(*env);
}

// pair_skew

void print_alignment(Environment& env) {
  for (int k = 0; k < cameras; k++) {
    uint32_t taps = read_camera(env, k, address::delay_taps);
    uint32_t slips = read_camera(env, k, address::slip_deskew);
    uint32_t searches = read_camera(env, k, address::alignment) >> 16;
    const auto& skew = env.setup.links[size_t(k)].serializer.skew_ui;
    const auto& pins = *env.camera_pins[size_t(k)];
    printf("camera %d: skew %.2f %.2f %.2f %.2f UI, taps %u %u %u %u, slips %u %u %u %u, deskew %u %u %u %u "
           "(SLIP_DESKEW 0x%08x), searches %u, undecided samples %llu %llu %llu %llu\n",
           k, skew[0], skew[1], skew[2], skew[3], taps & 0x7F, taps >> 8 & 0x7F, taps >> 16 & 0x7F, taps >> 24 & 0x7F,
           slips & 3, slips >> 2 & 3, slips >> 4 & 3, slips >> 6 & 3, slips >> 16 & 7, slips >> 20 & 7,
           slips >> 24 & 7, slips >> 28 & 7, slips, searches, (unsigned long long)pins.undecided_samples(0),
           (unsigned long long)pins.undecided_samples(1), (unsigned long long)pins.undecided_samples(2),
           (unsigned long long)pins.undecided_samples(3));
  }
}

void test_pair_skew(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  env->start();

  // A camera that never comes up still shows where its alignment stands
  try {
    env->run_exact_frames(all_ports, uint64_t(s.integer("frames", 2)), uint64_t(s.integer("limit_us", 3000)) * us);
  } catch (const TestAbort&) {
    print_alignment(*env);
    throw;
  }
  print_alignment(*env);
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  context.account(*env);
}

// narrow_eye

// Eye copy m of a pair holds the taps at which its data delay (skew plus tap)
// lies between (m - 1/2) UI + hold and (m + 1/2) UI - setup, the range where
// CameraPins never resolves a sample at random
struct EyeCopy {
  int low, high;
  double centre;
};

EyeCopy eye_copy(double skew_ps, double setup_ps, double hold_ps, int m) {
  EyeCopy eye;
  eye.low = int(std::ceil(((m - 0.5) * kUnitIntervalPs + hold_ps - skew_ps) / DELAYF_STEP_PS));
  eye.high = int(std::floor(((m + 0.5) * kUnitIntervalPs - setup_ps - skew_ps) / DELAYF_STEP_PS));
  eye.centre = (m * kUnitIntervalPs + (hold_ps - setup_ps) / 2.0 - skew_ps) / DELAYF_STEP_PS;
  return eye;
}

// A trained tap must lie in an eye copy that the DELAYF range (0 to 127)
// holds whole, within two taps of its centre
void check_centred(Environment& env, int k, int pair, int tap, double centre_offset) {
  double skew = env.setup.links[size_t(k)].serializer.skew_ui[size_t(pair)] * kUnitIntervalPs;
  int first = int(std::floor(skew / kUnitIntervalPs)) - 1;
  for (int m = first; m <= first + 6; m++) {
    EyeCopy eye = eye_copy(skew, env.setup.setup_ps, env.setup.hold_ps, m);
    if (tap < eye.low || tap > eye.high) continue;
    double centre = eye.centre + centre_offset;
    printf("camera %d pair %d: tap %d in eye %d..%d, centre %.1f, %.1f taps away\n", k, pair, tap, eye.low, eye.high,
           centre, tap - centre);
    if (eye.low < 0 || eye.high > 127)
      env.require(false, "eye", format("camera %d pair %d: tap %d lies in eye %d..%d, which the DELAYF range cuts", k,
                                       pair, tap, eye.low, eye.high));
    else
      env.require(std::abs(tap - centre) <= 2.0, "eye",
                  format("camera %d pair %d: tap %d is %.1f taps off the centre %.1f of eye %d..%d", k, pair, tap,
                         tap - centre, centre, eye.low, eye.high));
    return;
  }
  env.require(false, "eye", format("camera %d pair %d: tap %d lies in no eye", k, pair, tap));
}

void test_narrow_eye(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  double centre_offset = s.real("centre_offset", 0.0);
  env->start();

  try {
    env->run_exact_frames(all_ports, uint64_t(s.integer("frames", 2)), uint64_t(s.integer("limit_us", 3000)) * us);
  } catch (const TestAbort&) {
    print_alignment(*env);
    throw;
  }
  print_alignment(*env);

  for (int k = 0; k < cameras; k++) {
    uint32_t status = address::low(read_camera(*env, k, address::camera_status));
    uint32_t up = status_bit::link_up | status_bit::clock_good | status_bit::port_live | status_bit::aligned;
    env->require((status & up) == up, "register", format("camera %d status 0x%03x is not up", k, status));
    uint32_t taps = read_camera(*env, k, address::delay_taps);
    for (int pair = 0; pair < 4; pair++) check_centred(*env, k, pair, int(taps >> (8 * pair) & 0x7F), centre_offset);
  }
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  context.account(*env);
}

// Dropouts: dropout, recovery_2ms

// Start of a dropout in the middle of a video line as the camera sends it:
// the time at which the middle byte of the next suitable line container is
// on the pins
double mid_line_time(Environment& env, int k, uint64_t after) {
  auto& link = *env.links[size_t(k)];
  uint64_t word_after = link.clock.word_at(double(after));
  link.stream.sent_word(word_after + 2 * kMatrixWords + 1);  // a header word builds nothing
  for (const auto& record : link.camera.containers()) {
    if (record.type != kContainerVideo) continue;
    uint64_t middle = record.position + 4 + kVideoPayload / 2;
    uint64_t block = middle / kBlockBytes;
    int symbol = int(middle % kBlockBytes) + 1;
    uint64_t matrix = block / kCodewords;
    int t = matrix_symbol(int(block % kCodewords), symbol);
    uint64_t word = matrix * kMatrixWords + uint64_t(matrix_word_of_symbol(t));
    if (word > word_after) return link.clock.word_time(word);
  }
  throw TestAbort(format("camera %d sent no video line after %s", k, time_text(after).c_str()));
}

struct DropoutRun {
  std::array<std::vector<PortRecord>, cameras> records;
};

DropoutRun dropout_run(Context& context, bool with_dropout) {
  const Settings& s = context.settings;
  int camera = int(s.integer("camera", 1));
  double length = s.real("dropout_us", 60.0) * 1e6;
  uint64_t limit = uint64_t(s.integer("limit_us", 3000)) * us;
  auto env = context.environment(default_setup(s));
  printf("%s the dropout\n", with_dropout ? "run with" : "run without");

  env->start();
  env->run_exact_frames(all_ports, 1, limit);
  double start = mid_line_time(*env, camera, env->bench.now() + 20 * us);
  uint64_t back = uint64_t(start + length);
  if (with_dropout) {
    env->camera_pins[size_t(camera)]->add_dropout(start, length);
    env->checks[size_t(camera)]->expect_break(uint64_t(start), uint64_t(length) + 600 * us);
    printf("camera %d stops from %s to %s\n", camera, time_text(uint64_t(start)).c_str(), time_text(back).c_str());
  }

  // The same end time in both runs: recovery plus two frames
  uint64_t end = back + uint64_t(s.integer("after_us", 1100)) * us;
  env->bench.run_until(end);

  DropoutRun run;
  for (int k = 0; k < cameras; k++) run.records[size_t(k)] = env->checks[size_t(k)]->record();

  if (with_dropout) {
    const auto& stats = env->checks[size_t(camera)]->stats();
    env->require(!stats.loose_since.empty(), "dropout", format("port %d never left the exact state", camera));
    env->require(stats.blank_lines > 0, "dropout", format("port %d sent no blank line", camera));
    uint32_t dropouts = address::high(read_camera(*env, camera, address::link_events));
    env->require(dropouts == 1, "register", format("camera %d counted %u dropouts", camera, dropouts));
    final_checks(*env, all_ports & ~(1u << camera));
  } else {
    final_checks(*env, all_ports);
  }
  context.account(*env);
  return run;
}

void test_dropout(Context& context) {
  int camera = int(context.settings.integer("camera", 1));
  DropoutRun quiet = dropout_run(context, false);
  DropoutRun broken = dropout_run(context, true);

  // The other ports must not move by a single cycle or bit
  for (int k = 0; k < cameras; k++) {
    if (k == camera) continue;
    const auto& a = quiet.records[size_t(k)];
    const auto& b = broken.records[size_t(k)];
    size_t common = std::min(a.size(), b.size());
    size_t first = 0;
    while (first < common && a[first].time == b[first].time && a[first].digest == b[first].digest) first++;
    if (first < common || a.size() != b.size())
      failures.report("other port changed", format("port %d differs from the run without the dropout at event %zu of "
                                                   "%zu (%s)", k, first, a.size(),
                                                   first < common ? time_text(b[first].time).c_str() : "count"));
    else
      printf("port %d: %zu events identical to the run without the dropout\n", k, a.size());
  }
}

void test_recovery(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  double length = s.real("dropout_us", 200.0) * 1e6;
  uint64_t limit_recovery = 2 * ps_per_ms;
  unsigned ports = unsigned(s.integer("ports", 0x5));

  env->start();
  env->run_exact_frames(all_ports, 1, uint64_t(s.integer("limit_us", 3000)) * us);

  std::array<uint64_t, cameras> back{};
  std::array<size_t, cameras> joins{};
  for (int k = 0; k < cameras; k++) {
    if (!(ports >> k & 1)) continue;
    double start = double(env->bench.now()) + 30e6 + 40e6 * k;
    double this_length = length * (1.0 + 0.5 * k);
    env->camera_pins[size_t(k)]->add_dropout(start, this_length);
    env->checks[size_t(k)]->expect_break(uint64_t(start), uint64_t(this_length) + 600 * us);
    back[size_t(k)] = uint64_t(start + this_length);
    joins[size_t(k)] = env->checks[size_t(k)]->stats().exact_since.size();
    printf("camera %d stops from %s to %s\n", k, time_text(uint64_t(start)).c_str(),
           time_text(back[size_t(k)]).c_str());
  }

  uint64_t last_back = *std::max_element(back.begin(), back.end());
  auto recovered = [&] {
    for (int k = 0; k < cameras; k++)
      if ((ports >> k & 1) && env->checks[size_t(k)]->stats().exact_since.size() <= joins[size_t(k)]) return false;
    return true;
  };
  env->bench.run_while([&] { return !recovered() || env->bench.now() < last_back; },
                       last_back - env->bench.now() + limit_recovery + 100 * us, "the first real line after recovery");

  for (int k = 0; k < cameras; k++) {
    if (!(ports >> k & 1)) continue;
    const auto& stats = env->checks[size_t(k)]->stats();
    uint64_t first_line = stats.exact_since[joins[size_t(k)]];
    uint64_t recovery = first_line - back[size_t(k)];
    printf("camera %d: clock back at %s, first real line at the port ends at %s, recovery %.1f us\n", k,
           time_text(back[size_t(k)]).c_str(), time_text(first_line).c_str(), recovery / 1e6);
    env->require(first_line > back[size_t(k)] && recovery <= limit_recovery, "recovery",
                 format("camera %d took %.1f us, the limit is 2,000 us", k, recovery / 1e6));
  }
  env->run_exact_frames(all_ports, env->checks[0]->stats().exact_frames + 1, 1500 * us);
  final_checks(*env, all_ports & ~ports);
  context.account(*env);
}

// uncorrectable_then_container

void test_uncorrectable_then_container(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  uint64_t limit = uint64_t(s.integer("limit_us", 3000)) * us;
  env->start();
  env->run_exact_frames(all_ports, 1, limit);

  // A video container that starts in block n + 1, where block n holds the
  // header of the container before it, two to twelve matrices ahead. A
  // 513-symbol burst from codeword n gives codeword n nine errors and every
  // other codeword eight, so block n alone is uncorrectable, the open
  // container ends inside it and the demultiplexer must resynchronize on the
  // pointer of block n + 1.
  std::array<uint64_t, cameras> matrix{};
  std::array<uint8_t, cameras> target_tag{};
  std::array<int, cameras> target_line{};
  for (int k = 0; k < cameras; k++) {
    auto& link = *env->links[size_t(k)];
    uint64_t earliest = env->matrix_at(k, env->bench.now()) + 2;
    link.stream.sent_word((earliest + 12) * kMatrixWords + 1);
    const ContainerRecord* previous = nullptr;
    const ContainerRecord* target = nullptr;
    for (const auto& record : link.camera.containers()) {
      uint64_t block = record.position / kBlockBytes;
      if (record.type == kContainerVideo && previous != nullptr && block / kCodewords >= earliest &&
          block % kCodewords != 0 && previous->position / kBlockBytes == block - 1) {
        target = &record;
        break;
      }
      previous = &record;
    }
    if (target == nullptr) throw TestAbort(format("camera %d: no suitable video container in the next matrices", k));
    uint64_t block = target->position / kBlockBytes;
    matrix[size_t(k)] = block / kCodewords;
    int codeword = int(block % kCodewords) - 1;
    link.stream.add_burst(burst_at(matrix[size_t(k)], codeword, 513));
    target_tag[size_t(k)] = uint8_t(target->frame);
    target_line[size_t(k)] = target->line;
    printf("camera %d: line %d starts at offset %llu of block %d in matrix %llu, after a header at offset %llu of "
           "block %d, which is made uncorrectable\n",
           k, target->line, (unsigned long long)(target->position % kBlockBytes), codeword + 1,
           (unsigned long long)matrix[size_t(k)], (unsigned long long)(previous->position % kBlockBytes), codeword);
  }

  std::array<ReferenceCounters, cameras> before{};
  for (int k = 0; k < cameras; k++) before[size_t(k)] = env->links[size_t(k)]->reference.counters();
  run_past_matrix(*env, matrix, limit);

  for (int k = 0; k < cameras; k++) {
    const auto& counters = env->links[size_t(k)]->reference.counters();
    env->require(counters.uncorrectable - before[size_t(k)].uncorrectable == 1, "bench",
                 format("camera %d: the reference found %llu uncorrectable codewords, the case needs exactly 1", k,
                        (unsigned long long)(counters.uncorrectable - before[size_t(k)].uncorrectable)));
    bool seen = false;
    for (const auto& line : env->checks[size_t(k)]->exact_history())
      if (line.frame_tag == target_tag[size_t(k)] && line.number == target_line[size_t(k)]) seen = !line.flag;
    env->require(seen, "container lost",
                 format("port %d did not send line %d of frame tag %u unflagged", k, target_line[size_t(k)],
                        target_tag[size_t(k)]));
    printf("camera %d: hunts started %llu, the line after the bad block %s\n", k,
           (unsigned long long)(counters.sync_losses - before[size_t(k)].sync_losses), seen ? "left unflagged" : "was lost");
  }
  final_checks(*env, all_ports);
  context.account(*env);
}

// clock_monitor

void test_clock_monitor(Context& context) {
  const Settings& s = context.settings;
  Setup setup = default_setup(s);
  int stopped = int(s.integer("stopped", 3));
  setup.links[size_t(stopped)].clock.start_ps = 1e15;
  auto env = context.environment(setup);
  env->start();
  env->bench.run_until(uint64_t(s.integer("settle_us", 600)) * us);

  for (int k = 0; k < cameras; k++) {
    double ppm = k == stopped ? -1e6 : setup.links[size_t(k)].clock.crystal_ppm;
    double lane_hz = 150e6 * (1.0 + ppm * 1e-6);
    double expected = 2048.0 * (lane_hz / 16.0) / 125e6;
    bool good = std::fabs(lane_hz - 150e6) < 1e3 * 150;  // within 1,000 ppm
    uint32_t status = read_camera(*env, k, address::camera_status);
    uint32_t count = address::high(status);
    bool reported_good = status & status_bit::clock_good;
    printf("camera %d: lane clock %.6f MHz, window count %u (expected %.2f), clock good %d\n", k, lane_hz / 1e6,
           count, expected, reported_good);
    env->require(std::fabs(double(count) - expected) <= 1.0, "clock count",
                 format("camera %d reads %u, expected %.2f", k, count, expected));
    env->require(reported_good == good, "clock good", format("camera %d reads clock good %d", k, reported_good));
    if (!good)
      env->require(!(status & status_bit::link_up), "link up", format("camera %d is up without a good clock", k));
  }
  uint32_t rgmii = env->registers.read(address::rgmii_clock_count);
  uint32_t global = env->registers.read(address::global_status);
  double rgmii_expected = 2048.0 * (125e6 * (1 + setup.rgmii_ppm * 1e-6) / 16.0) / 125e6;
  printf("rgmii_rx_clk: window count %u (expected %.2f), clock good %d\n", rgmii, rgmii_expected, global >> 2 & 1);
  env->require(std::fabs(double(rgmii) - rgmii_expected) <= 1.0 && (global >> 2 & 1), "clock count",
               "the rgmii_rx_clk monitor is wrong");

  // Cameras with a good clock carry video, the others send blank frames
  unsigned good_ports = unsigned(s.integer("good_ports", 0x3));
  env->run_exact_frames(good_ports, 1, 2000 * us);
  for (int k = 0; k < cameras; k++) {
    if (good_ports >> k & 1) continue;
    const auto& stats = env->checks[size_t(k)]->stats();
    env->require(!env->checks[size_t(k)]->exact() && stats.loose_lines == 0 && stats.blank_lines > 0, "blank",
                 format("port %d should send only blank frames", k));
  }
  env->print_summary();
  context.account(*env);
}

// dec_reset_midline

void test_dec_reset_midline(Context& context) {
  const Settings& s = context.settings;
  int camera = int(s.integer("camera", 2));
  auto env = context.environment(default_setup(s));
  env->start();
  env->run_exact_frames(all_ports, 1, uint64_t(s.integer("limit_us", 3000)) * us);

  // The link-down event of this camera is cleared, and its dropout count
  // read, before the reset
  const uint32_t link_down_irq = 1u << (4 * camera + 1);
  const uint32_t link_up_irq = 1u << (4 * camera);
  env->registers.write(address::irq_clear, link_down_irq | link_up_irq);
  uint32_t dropouts_before = address::high(read_camera(*env, camera, address::link_events));

  // Wait for a line to start at the port, then write the soft reset so that
  // it lands some 6 us into the line
  auto& monitor = *env->monitors[size_t(camera)];
  env->bench.run_while([&] { return monitor.line_valid(); }, 100 * us, "the port to finish a line");
  env->bench.run_while([&] { return !monitor.line_valid(); }, 100 * us, "a line at the port");
  uint64_t line_start = env->bench.now();
  uint64_t reset_time = 0;
  env->registers.write_later(address::soft_reset, 1u << (8 + camera), 0, [&](uint64_t end) { reset_time = end; });
  env->checks[size_t(camera)]->expect_break(line_start);
  env->bench.run_while([&] { return reset_time == 0; }, 20 * us, "the soft reset write");
  printf("dec soft reset of camera %d at %s, %.2f us into the line\n", camera, time_text(reset_time).c_str(),
         (reset_time - line_start) / 1e6);

  env->bench.run_while([&] { return monitor.line_valid(); }, 30 * us, "the line to end");
  const ObservedLine& cut = env->last_line[size_t(camera)];
  env->require(cut.start_time == line_start, "bench", "the line in flight was not seen to end");
  env->require(!cut.flags.empty() && cut.flags.back(), "VFLAG",
               format("port %d finished the line in flight with VFLAG low", camera));
  printf("port %d: the line in flight has VFLAG high from pixel %zu\n", camera, cut.first_flag());

  // While the dec path is held, the link reads down in the camera's status
  // and in GLOBAL_STATUS (the specification's Link up and link down)
  uint32_t held_status = address::low(read_camera(*env, camera, address::camera_status));
  uint32_t held_global = address::low(env->registers.read(address::global_status));
  uint64_t held_read = env->bench.now();
  printf("during the dec reset: camera %d status 0x%03x, global status 0x%04x\n", camera, held_status, held_global);
  env->require(!(held_status & status_bit::link_up), "link state",
               format("camera %d status 0x%03x shows link up while its dec path is in reset", camera, held_status));
  env->require(!(held_global >> (8 + camera) & 1), "link state",
               format("GLOBAL_STATUS 0x%04x shows camera %d up while its dec path is in reset", held_global, camera));
  env->bench.run_until(std::max(env->bench.now(), reset_time + 20 * us));
  env->registers.write(address::soft_reset, 0);
  env->wait_exact(all_ports, 2000 * us);
  env->run_exact_frames(all_ports, env->checks[size_t(camera)]->stats().exact_frames + 1, 1000 * us);

  // One dropout counted, a link-down and a link-up event, and the link up again
  uint32_t dropouts_after = address::high(read_camera(*env, camera, address::link_events));
  uint32_t irq = address::low(env->registers.read(address::irq_status));
  uint32_t status_after = address::low(read_camera(*env, camera, address::camera_status));
  printf("after the dec reset (held read at %s): dropouts %u to %u, IRQ_STATUS 0x%04x, status 0x%03x\n",
         time_text(held_read).c_str(), dropouts_before, dropouts_after, irq, status_after);
  env->require(((dropouts_after - dropouts_before) & 0xFFFF) == 1, "link state",
               format("camera %d counted %u dropouts over the dec reset, expected 1", camera,
                      (dropouts_after - dropouts_before) & 0xFFFF));
  env->require((irq & link_down_irq) && (irq & link_up_irq), "link state",
               format("IRQ_STATUS 0x%04x lacks camera %d's link-down or link-up event", irq, camera));
  env->require(status_after & status_bit::link_up, "link state",
               format("camera %d status 0x%03x is not link up after the reset", camera, status_after));
  final_checks(*env, all_ports & ~(1u << camera));
  context.account(*env);
}


// line_slots_full

void test_line_slots_full(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  for (int k = 0; k < cameras; k++) env->checks[size_t(k)]->allow_overflow(true);
  env->start();
  env->run_exact_frames(all_ports, uint64_t(s.integer("frames", 2)), uint64_t(s.integer("limit_us", 3000)) * us);

  for (int k = 0; k < cameras; k++) {
    uint32_t losses = read_camera(*env, k, address::line_losses);
    uint32_t overflows = address::high(losses);
    const auto& stats = env->checks[size_t(k)]->stats();
    printf("camera %d: %u line-buffer overflows, %llu lines replaced at the port, %llu exact lines\n", k, overflows,
           (unsigned long long)stats.overflow_lines, (unsigned long long)stats.exact_lines);
    env->require(overflows > 0, "slots", format("camera %d never filled all three line slots", k));
    env->require(stats.overflow_lines > 0 && stats.overflow_lines <= overflows, "slots",
                 format("port %d replaced %llu lines against %u overflows", k,
                        (unsigned long long)stats.overflow_lines, overflows));
  }
  final_checks(*env, all_ports);
  context.account(*env);
}

// reset_each

// Waits for a level to fall and returns the time of the evaluation that saw it low
uint64_t wait_fall(Environment& env, const std::function<bool()>& level, uint64_t limit, const std::string& what) {
  env.bench.run_while([&] { return !level(); }, limit, what + " to rise");
  env.bench.run_while(level, limit, what + " to end");
  return env.bench.now();
}

// Frame status reads pause from here to the read after the reset, so that
// the bus is free when the reset ends
void quiet_bus(Environment& env) {
  env.check_frame_status = false;
  env.bench.run_while([&] { return !env.spi.idle(); }, 200 * us, "the SPI bus to be free");
}

// Reads a register with CS_N falling in the first sys_clk cycle after a reset ends
uint32_t read_after_reset(Environment& env, uint16_t address_read, const std::function<bool()>& in_reset,
                          const std::string& what, uint64_t& end) {
  end = wait_fall(env, in_reset, 200 * us, what);
  bool done = false;
  uint32_t value = 0;
  env.registers.read_later(address_read, [&](uint32_t read, uint64_t) {
    value = read;
    done = true;
  }, end + 1);
  env.bench.run_while([&] { return !done; }, 50 * us, "the read after " + what);
  env.require(env.spi.last_start() == end + 1, "bench", "the read after " + what + " did not start at once");
  env.check_frame_status = true;
  return value;
}

void break_all(Environment& env, unsigned ports) {
  for (int k = 0; k < cameras; k++)
    if (ports >> k & 1) env.checks[size_t(k)]->expect_break(env.bench.now(), 1500 * us);
}

void recover(Environment& env, unsigned broken, const std::string& phase) {
  std::array<size_t, cameras> losses{};
  for (int k = 0; k < cameras; k++) losses[size_t(k)] = env.checks[size_t(k)]->stats().loose_since.size();
  env.bench.run_until(env.bench.now() + 50 * us);
  env.wait_exact(all_ports, 2000 * us);
  uint64_t frames = 0;
  for (int k = 0; k < cameras; k++) frames = std::max(frames, env.checks[size_t(k)]->stats().exact_frames);
  env.run_exact_frames(all_ports, frames + 1, 1000 * us);
  for (int k = 0; k < cameras; k++) {
    if (broken >> k & 1) continue;
    env.require(env.checks[size_t(k)]->stats().loose_since.size() == losses[size_t(k)], "other port changed",
                format("%s: port %d lost the exact state", phase.c_str(), k));
  }
  printf("%s: every port matches the reference again at %s\n", phase.c_str(), time_text(env.bench.now()).c_str());
}

void reset_rgmii_rx(Environment& env) {
  Vtb_top& top = env.bench.top();
  uint32_t before = address::low(env.registers.read(address::rgmii_rx_frames));
  env.phy.pause(true);

  // A frame start inside the reset must not count
  top.pulse_rgmii_rx_reset = 1;
  top.rgmii_rx_ctl = 1;
  top.rgmii_rxd = 0x5;
  env.bench.run_until(env.bench.now() + 12 * ps_per_ns);
  top.pulse_rgmii_rx_reset = 0;
  top.rgmii_rx_ctl = 0;
  top.rgmii_rxd = 0;

  // One frame start in the first receive cycle after the reset ends
  uint64_t end = wait_fall(env, [&] { return top.rgmii_rx_rst_seen & 1; }, 10 * us, "the rgmii_rx reset");
  top.rgmii_rx_ctl = 1;
  top.rgmii_rxd = 0x5;
  env.bench.run_until(end + 64 * ps_per_ns);
  top.rgmii_rx_ctl = 0;
  top.rgmii_rxd = 0;
  env.bench.run_until(env.bench.now() + 20 * us);

  uint32_t after = address::low(env.registers.read(address::rgmii_rx_frames));
  printf("rgmii_rx reset ended at %s, receive frames %u before and %u after\n", time_text(end).c_str(), before, after);
  env.require(after == ((before + 1) & 0xFFFF), "rgmii_rx reset",
              format("%u frames counted across the reset, expected 1", (after - before) & 0xFFFF));
  env.phy.pause(false);
  recover(env, 0, "rgmii_rx reset");
}

void reset_lane(Environment& env, int camera) {
  Vtb_top& top = env.bench.top();
  break_all(env, 1u << camera);
  env.registers.write(address::soft_reset, 1u << camera);
  env.bench.run_while([&] { return !(top.lane_rst_seen >> camera & 1); }, 20 * us, "the lane reset");
  env.bench.run_until(env.bench.now() + 2 * us);
  quiet_bus(env);
  env.registers.write(address::soft_reset, 0);
  uint64_t end = 0;
  uint32_t status = read_after_reset(env, address::camera(camera, address::camera_status),
                                     [&] { return top.lane_rst_seen >> camera & 1; }, "the lane reset", end);
  printf("lane %d reset ended at %s, status 0x%04x\n", camera, time_text(end).c_str(), address::low(status));
  env.require(status & status_bit::clock_good, "lane reset", format("camera %d clock not good after its reset", camera));
  recover(env, 1u << camera, format("lane %d reset", camera));
}

void reset_dec(Environment& env) {
  Vtb_top& top = env.bench.top();
  break_all(env, all_ports);
  quiet_bus(env);
  top.hold_dec_pll_unlocked = 1;
  env.bench.run_until(env.bench.now() + 2 * us);
  top.hold_dec_pll_unlocked = 0;
  uint64_t end = 0;
  uint32_t global = read_after_reset(env, address::global_status, [&] { return top.dec_rst_seen & 1; },
                                     "the dec reset", end);
  printf("dec reset ended at %s, global status 0x%04x\n", time_text(end).c_str(), address::low(global));
  env.require(global & 2, "dec reset", "PLL B reads unlocked after the dec reset");
  recover(env, all_ports, "dec reset");
}

void reset_sys(Environment& env) {
  Vtb_top& top = env.bench.top();
  env.registers.write(address::scratch, 0x600DF00D);
  break_all(env, all_ports);
  quiet_bus(env);
  uint64_t start = env.bench.now();
  for (auto& monitor : env.monitors) monitor->excuse_until(start + 20 * us);
  top.hold_sys_pll_unlocked = 1;
  env.bench.run_until(env.bench.now() + 1 * us);

  // A write while sys is held must be dropped
  env.registers.write(address::scratch, 0xBAD0BAD0);
  env.bench.run_until(env.bench.now() + 1 * us);
  top.hold_sys_pll_unlocked = 0;
  uint64_t end = 0;
  uint32_t id = read_after_reset(env, address::id, [&] { return top.sys_rst_seen & 1; }, "the sys reset", end);
  uint32_t scratch = env.registers.read(address::scratch);
  for (int k = 0; k < cameras; k++)
    env.require(env.last_line[size_t(k)].start_time < start + 100 * ps_per_ns ||
                    env.last_line[size_t(k)].start_time > end,
                "sys reset", format("port %d began a line while its sys side was in reset", k));
  printf("sys reset ended at %s, identification 0x%08x, scratch 0x%08x\n", time_text(end).c_str(), id, scratch);
  env.require(id == 0x45535258, "sys reset", format("the first frame after the reset read 0x%08x", id));
  env.require(scratch == 0, "sys reset", format("scratch reads 0x%08x after the reset", scratch));
  uint64_t cut = 0;
  for (auto& monitor : env.monitors) cut += monitor->excused();
  printf("sys reset: %llu port protocol breaks where the reset cut a line or frame\n", (unsigned long long)cut);
  env.write_geometry();
  recover(env, all_ports, "sys reset");
}

void test_reset_each(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  env->start();
  env->run_exact_frames(all_ports, 1, uint64_t(s.integer("limit_us", 3000)) * us);

  reset_rgmii_rx(*env);
  for (int k = 0; k < cameras; k++) reset_lane(*env, k);
  reset_dec(*env);
  reset_sys(*env);
  final_checks(*env, 0);
  context.account(*env);
}

// health_stale

void test_health_stale(Context& context) {
  const Settings& s = context.settings;
  int camera = int(s.integer("camera", 3));
  auto env = context.environment(default_setup(s));
  env->start();
  env->run_exact_frames(all_ports, 1, uint64_t(s.integer("limit_us", 3000)) * us);

  const int words = address::health_end / 4;
  auto before = env->registers.read_burst(address::camera(camera, 0), words);
  double stop = double(env->bench.now()) + 5e6;
  env->camera_pins[size_t(camera)]->add_dropout(stop, 1e12);
  env->checks[size_t(camera)]->expect_break(uint64_t(stop), 1000 * ps_per_ms);
  env->bench.run_until(uint64_t(stop) + 100 * us);

  // Each register alone, then the whole block in one burst
  std::vector<uint32_t> single;
  for (int i = 0; i < words; i++) single.push_back(env->registers.read(address::camera(camera, uint16_t(4 * i))));
  env->bench.run_until(env->bench.now() + 30 * us);
  auto burst = env->registers.read_burst(address::camera(camera, 0), words);

  printf("%-6s %10s %10s %10s\n", "offset", "running", "stopped", "burst");
  for (int i = 0; i < words; i++)
    printf("0x%02x   0x%08x 0x%08x 0x%08x\n", 4 * i, before[size_t(i)], single[size_t(i)], burst[size_t(i)]);

  for (const auto* block : {&single, &burst}) {
    uint32_t status = address::low((*block)[0]);
    env->require(status & status_bit::lane_stale, "stale", format("camera %d status 0x%03x has no lane stale bit", camera, status));
    env->require(!(status & (status_bit::clock_good | status_bit::link_up)), "stale",
                 format("camera %d status 0x%03x still shows a good clock or link", camera, status));
    env->require(address::high((*block)[0]) == 0, "stale", "the lane clock count of a stopped clock is not 0");
  }
  // Lane-side values hold their last push; beats only grew since the read before the stop
  for (uint16_t offset : {address::alignment, address::delay_taps, address::slip_deskew, address::beats}) {
    env->require(single[offset / 4] == burst[offset / 4], "stale",
                 format("camera %d register 0x%02x moved while its clock was stopped", camera, offset));
    env->require(offset != address::beats || burst[offset / 4] >= before[offset / 4], "stale",
                 "beats went back while the clock was stopped");
  }
  env->require(address::high(burst[address::link_events / 4]) >= 1, "stale", "the dropout was not counted");
  env->run_exact_frames(all_ports & ~(1u << camera), env->checks[0]->stats().exact_frames + 1, 1000 * us);
  for (int k = 0; k < cameras; k++) {
    if (k == camera) continue;
    env->require(env->checks[size_t(k)]->stats().loose_since.empty(), "other port changed",
                 format("port %d lost the exact state", k));
  }
  env->print_summary();
  context.account(*env);
}

// link_down_definitions

void test_link_down_definitions(Context& context) {
  const Settings& s = context.settings;
  int broken = int(s.integer("broken_camera", 1));
  int burst_camera = int(s.integer("burst_camera", 0));
  auto env = context.environment(default_setup(s));
  env->start();
  env->run_exact_frames(all_ports, 1, uint64_t(s.integer("limit_us", 3000)) * us);

  // Data pairs of one camera go low while its clock runs
  uint64_t break_time = env->bench.now() + 5 * us;
  env->camera_pins[size_t(broken)]->break_data(break_time);
  env->checks[size_t(broken)]->expect_break(break_time, 1000 * ps_per_ms);

  // Two adjacent bursts spoil six headers of another camera
  auto& stream = env->links[size_t(burst_camera)]->stream;
  uint64_t m = env->matrix_at(burst_camera, env->bench.now()) + 2;
  stream.add_burst(burst_at(m, kMatrixSymbols - 577, 512));
  stream.add_burst(burst_at(m + 1, 0, 512));
  stream.add_header_damage({(m + 1) * kFramesPerMatrix, 0x5A5A});
  uint64_t lock_losses = address::low(read_camera(*env, burst_camera, address::link_events));
  uint32_t searches = address::high(read_camera(*env, burst_camera, address::alignment));

  // The bursting camera's link must stay up through the bad headers
  uint64_t watch_end = uint64_t(env->links[size_t(burst_camera)]->clock.word_time((m + 3) * kMatrixWords));
  int polls = 0;
  while (env->bench.now() < watch_end) {
    uint32_t status = address::low(read_camera(*env, burst_camera, address::camera_status));
    polls++;
    env->require((status & (status_bit::link_up | status_bit::port_live)) ==
                     (status_bit::link_up | status_bit::port_live),
                 "link down", format("camera %d went down during the header bursts (status 0x%03x)", burst_camera,
                                     status));
  }
  env->bench.run_until(std::max(env->bench.now(), break_time + 400 * us));

  uint32_t status = address::low(read_camera(*env, broken, address::camera_status));
  uint64_t settled = env->bench.now();
  env->bench.run_until(settled + 200 * us);
  printf("camera %d with broken pairs: status 0x%03x, last real line at the port %s\n", broken, status,
         time_text(env->last_real_line[size_t(broken)]).c_str());
  env->require(!(status & status_bit::link_up) && (status & status_bit::clock_good) && (status & status_bit::searching),
               "link down", format("camera %d status 0x%03x, expected clock good, searching and down", broken, status));
  env->require(env->last_real_line[size_t(broken)] < settled, "link down",
               format("port %d sent a line that was not blank after its pairs broke", broken));

  uint32_t losses_after = address::low(read_camera(*env, burst_camera, address::link_events));
  uint32_t searches_after = address::high(read_camera(*env, burst_camera, address::alignment));
  printf("camera %d: %d status polls up, lock losses %llu to %u, searches %u to %u\n", burst_camera, polls,
         (unsigned long long)lock_losses, losses_after, searches, searches_after);
  env->require(searches_after == searches, "realigned", format("camera %d searched again", burst_camera));
  require_no_flags(*env, all_ports & ~(1u << broken));
  final_checks(*env, all_ports & ~(1u << broken), all_ports & ~(1u << broken));
  context.account(*env);
}

// Upstream Ethernet and control

// Ethernet frames and status messages run inside a window that opens after
// the bridge is up, so that every delivery of the reference must reach RGMII
// or the mailbox
struct UpstreamSetup {
  Setup setup;
  uint64_t start = 0;
  uint64_t stop = 0;
};

UpstreamSetup upstream_setup(const Settings& s) {
  UpstreamSetup up;
  up.setup = default_setup(s);
  up.start = uint64_t(s.real("ethernet_start_us", 600.0) * 1e6);
  up.stop = uint64_t(s.real("ethernet_stop_us", 1100.0) * 1e6);
  double bad_share = s.real("ethernet_bad_fcs_share", 0.0);
  int status_period = int(s.integer("status_period_lines", 0));
  if (up.stop <= up.start) throw TestAbort("ethernet_stop_us must be after ethernet_start_us");
  for (auto& link : up.setup.links) {
    link.camera.traffic_start_word = uint64_t((double(up.start) - link.clock.start_ps) / kWordPs);
    link.camera.traffic_end_word = uint64_t((double(up.stop) - link.clock.start_ps) / kWordPs);
    link.camera.ethernet_bad_fcs_share = bad_share;
    link.camera.status_period_lines = status_period;
  }
  return up;
}

uint64_t time_left(Environment& env, uint64_t until) { return until > env.bench.now() ? until - env.bench.now() : 0; }

int camera_of(const std::vector<uint8_t>& bytes) {
  if (bytes.size() < 12) return -1;
  MacAddress source = source_of(bytes);
  if (source < kCameraAddressBase || source >= kCameraAddressBase + cameras) return -1;
  return int(source - kCameraAddressBase);
}

// The frame as the MAC sends it, with its FCS computed afresh
std::vector<uint8_t> with_fresh_fcs(std::vector<uint8_t> bytes) {
  uint32_t fcs = crc32(bytes.data(), bytes.size() - 4);
  for (int i = 0; i < 4; i++) bytes[bytes.size() - 4 + size_t(i)] = uint8_t(fcs >> (8 * i));
  return bytes;
}

// Every frame seen on RGMII transmit, with the Ethernet self-test
// alterations applied on the way to the checks
struct RgmiiLog {
  std::vector<RgmiiFrame> frames;
  std::vector<uint8_t> inject;  // for rgmii_inject, set by the test
  std::string tamper;
  bool tampered = false;

  void install(Environment& env, Context& context) {
    tamper = context.ethernet_tamper;
    if (tamper.rfind("rgmii", 0) == 0 || tamper == "up_overflow" || tamper == "vlan_events")
      context.ethernet_tamper_used = true;
    env.rgmii_hook = [this](RgmiiFrame& frame) {
      if (!tampered && tamper == "rgmii_late" && !frames.empty() && frames.back().error) {
        frame.start_ps += 100e6;
        frame.end_ps += 100e6;
        tampered = true;
        printf("self-test: the frame after the cut one moved 100 us later\n");
      }
      if (!tampered && tamper == "rgmii_untag" && !frame.error && vlan_tagged(frame.bytes)) {
        frame.bytes = with_fresh_fcs(remove_vlan_tag(frame.bytes));
        tampered = true;
        printf("self-test: the tag of the frame at %s removed\n", time_text(uint64_t(frame.start_ps)).c_str());
      }
      if (!tampered && tamper == "rgmii_byte" && frames.size() == 3 && frame.bytes.size() > 30) {
        frame.bytes[30] ^= 0x10;
        tampered = true;
        printf("self-test: byte 30 of the frame at %s altered\n", time_text(uint64_t(frame.start_ps)).c_str());
      }
      if (!tampered && tamper == "rgmii_error" && frame.error) {
        frame.error = false;
        tampered = true;
        printf("self-test: TX_ER of the frame at %s removed\n", time_text(uint64_t(frame.start_ps)).c_str());
      }
      if (!tampered && tamper == "rgmii_inject" && !inject.empty() && !frame.error) {
        frame.bytes = with_fresh_fcs(inject);
        tampered = true;
        printf("self-test: the frame at %s replaced by a frame that must not leave\n",
               time_text(uint64_t(frame.start_ps)).c_str());
      }
      frames.push_back(frame);
    };
  }

  std::vector<const RgmiiFrame*> of_camera(int camera, bool errors) const {
    std::vector<const RgmiiFrame*> found;
    for (const auto& frame : frames)
      if (camera_of(frame.bytes) == camera && frame.error == errors) found.push_back(&frame);
    return found;
  }
  uint64_t count(bool errors) const {
    return uint64_t(std::count_if(frames.begin(), frames.end(), [&](const RgmiiFrame& f) { return f.error == errors; }));
  }
};

// A frame that must never leave: neither whole (with the FCS the MAC would
// compute) nor as the start of a frame cut by TX_ER
void require_never_sent(Environment& env, const RgmiiLog& log, const std::vector<uint8_t>& forbidden,
                        const std::string& what) {
  for (const auto& frame : log.frames) {
    size_t kept = frame.error ? frame.bytes.size() - std::min<size_t>(frame.bytes.size(), 1) : frame.bytes.size();
    bool whole = !frame.error && frame.bytes.size() == forbidden.size() &&
                 std::equal(frame.bytes.begin(), frame.bytes.end() - 4, forbidden.begin());
    bool start = frame.error && kept >= 14 && kept <= forbidden.size() &&
                 std::equal(frame.bytes.begin(), frame.bytes.begin() + long(kept), forbidden.begin());
    if (whole || start)
      failures.report("never sent", format("%s left on RGMII at %s (%zu bytes%s)", what.c_str(),
                                           time_text(uint64_t(frame.start_ps)).c_str(), frame.bytes.size(),
                                           frame.error ? ", cut by TX_ER" : ""));
  }
}

// Every link must be up, and every port exact, before the traffic starts
void join_traffic(Environment& env, const UpstreamSetup& up, uint64_t limit,
                  const std::function<void()>& after_start = nullptr) {
  env.start();
  if (after_start) after_start();
  auto all_up = [&] {
    for (int k = 0; k < cameras; k++)
      if (!(read_camera(env, k, address::camera_status) & status_bit::link_up)) return false;
    return true;
  };
  uint64_t end = env.bench.now() + limit;
  while (!all_up()) {
    if (env.bench.now() >= end) throw TestAbort("time-out waiting for every link to come up");
    env.bench.run_until(env.bench.now() + 10 * us);
  }
  uint64_t links_up = env.bench.now();
  env.wait_exact(all_ports, limit);
  printf("every link up at %s and every port exact at %s, traffic from %s to %s\n", time_text(links_up).c_str(),
         time_text(env.bench.now()).c_str(), time_text(up.start).c_str(), time_text(up.stop).c_str());
  if (env.bench.now() >= up.start)
    throw TestAbort("the links came up after the traffic started; ethernet_start_us must be later");
  env.check_merge = true;
}

// A frame that arrives at its camera just before the window closes leaves in
// the matrix after the next and is read within one more matrix period. We
// wait four matrix periods and the merge allowance, then every frame the
// references delivered must have left.
void drain_traffic(Environment& env, const UpstreamSetup& up) {
  uint64_t until = up.stop + 4 * uint64_t(kMatrixWords * kWordPs) + uint64_t(env.setup.merge.allowance_ps) + 50 * us;
  env.bench.run_until(std::max(env.bench.now(), until));
  env.finish_merge();
  for (int k = 0; k < cameras; k++)
    env.require(env.merge.pending(k) == 0, "merge",
                format("camera %d: %zu frames delivered by the reference had not left at %s", k, env.merge.pending(k),
                       time_text(env.bench.now()).c_str()));
  env.require(env.merge.waiting() == 0, "merge", "transmitted frames were never judged");
  env.require(env.phy.false_carrier() == 0, "rgmii",
              format("%llu bytes of TX_ER without TX_EN", (unsigned long long)env.phy.false_carrier()));
}

// How a camera's upstream counters are judged: against the reference's
// deliveries, against the frames seen on RGMII, or only in sum, where every
// completed container is committed or dropped as bad or as overflow
enum class UpCheck { reference, sent, total };

void check_upstream_counters(Environment& env, const RgmiiLog& log, const std::array<UpCheck, cameras>& mode) {
  const auto& stats = env.merge.stats();
  printf("%-6s %6s %6s %9s %7s %7s %9s %6s %8s %6s %6s %6s %6s %6s\n", "camera", "sent", "badfcs", "delivered",
         "flagged", "aborted", "UP_FRAMES", "bad", "overflow", "merged", "voided", "tagged", "vdrop", "VLANEV");
  uint64_t merged = 0;
  for (int k = 0; k < cameras; k++) {
    const auto& link = *env.links[size_t(k)];
    const auto& reference = link.reference.counters();
    uint64_t camera_bad = 0;
    for (const auto& frame : env.links[size_t(k)]->camera.ethernet_sent()) camera_bad += frame.bad_fcs ? 1 : 0;
    uint32_t up_frames = read_camera(env, k, address::up_frames);
    uint32_t drops = read_camera(env, k, address::up_drops);
    uint32_t bad = address::high(drops), overflow = address::low(drops);
    if (log.tamper == "up_overflow" && k == 0) {
      overflow++;
      printf("self-test: camera 0's overflow count read one higher\n");
    }
    uint32_t vlan_events = address::low(read_camera(env, k, address::vlan_events));
    if (log.tamper == "vlan_events" && k == 2) {
      vlan_events++;
      printf("self-test: camera 2's VLAN_EVENTS read one higher\n");
    }
    merged += stats.frames[size_t(k)];
    printf("%-6d %6zu %6llu %9llu %7llu %7llu %9u %6u %8u %6llu %6llu %6llu %6llu %6u\n", k,
           env.links[size_t(k)]->camera.ethernet_sent().size(), (unsigned long long)camera_bad,
           (unsigned long long)reference.ethernet_delivered, (unsigned long long)reference.ethernet_flagged,
           (unsigned long long)reference.ethernet_aborted, up_frames, bad, overflow,
           (unsigned long long)stats.frames[size_t(k)], (unsigned long long)stats.voided[size_t(k)],
           (unsigned long long)stats.tagged[size_t(k)], (unsigned long long)stats.vlan_drops[size_t(k)], vlan_events);
    // A camera frame that carries a tag of its own is dropped by the merge
    // while the camera's VLAN is on, and counted in VLAN_EVENTS
    env.require(vlan_events == (stats.vlan_drops[size_t(k)] & 0xFFFF), "VLAN_EVENTS",
                format("camera %d: VLAN_EVENTS %u, tagged frames the merge dropped %llu", k, vlan_events,
                       (unsigned long long)stats.vlan_drops[size_t(k)]));

    if (mode[size_t(k)] == UpCheck::reference) {
      env.require(up_frames == uint32_t(reference.ethernet_delivered), "UP_FRAMES",
                  format("camera %d: UP_FRAMES %u, reference %llu", k, up_frames,
                         (unsigned long long)reference.ethernet_delivered));
      env.require(bad == uint32_t(reference.ethernet_flagged + reference.ethernet_bad_fcs), "UP_DROPS",
                  format("camera %d: UP_DROPS bad %u, reference %llu flagged and %llu with a bad FCS", k, bad,
                         (unsigned long long)reference.ethernet_flagged, (unsigned long long)reference.ethernet_bad_fcs));
      env.require(stats.frames[size_t(k)] + stats.vlan_drops[size_t(k)] == reference.ethernet_delivered, "merge",
                  format("camera %d: %llu frames left on RGMII and %llu were dropped for their tag, of %llu delivered",
                         k, (unsigned long long)stats.frames[size_t(k)],
                         (unsigned long long)stats.vlan_drops[size_t(k)],
                         (unsigned long long)reference.ethernet_delivered));
      env.require(reference.ethernet_bad_fcs == camera_bad, "bench",
                  format("camera %d sent %llu frames with a bad FCS and the reference counted %llu", k,
                         (unsigned long long)camera_bad, (unsigned long long)reference.ethernet_bad_fcs));
    }
    if (mode[size_t(k)] == UpCheck::sent)
      env.require(up_frames == uint32_t(log.of_camera(k, false).size()), "UP_FRAMES",
                  format("camera %d: UP_FRAMES %u, frames on RGMII %zu", k, up_frames, log.of_camera(k, false).size()));
    if (mode[size_t(k)] == UpCheck::total)
      env.require(up_frames + bad + overflow == uint32_t(reference.ethernet_frames), "UP_DROPS",
                  format("camera %d: UP_FRAMES %u and UP_DROPS %u and %u, against %llu containers completed", k,
                         up_frames, bad, overflow, (unsigned long long)reference.ethernet_frames));
    else
      env.require(overflow == 0, "UP_DROPS", format("camera %d: %u frames dropped for lack of room", k, overflow));
  }

  uint32_t tx_frames = env.registers.read(address::mac_tx_frames);
  uint32_t tx_aborts = address::low(env.registers.read(address::mac_tx_aborts));
  printf("RGMII: %llu frames, %llu with TX_ER; MAC_TX_FRAMES %u, MAC_TX_ABORTS %u; merge check %llu matched, "
         "%llu round-robin choices checked (%llu with a rival undecided)\n",
         (unsigned long long)log.count(false), (unsigned long long)log.count(true), tx_frames, tx_aborts,
         (unsigned long long)merged, (unsigned long long)stats.choices_checked,
         (unsigned long long)stats.choices_undecided);
  env.require(tx_frames == uint32_t(log.count(false)) && tx_frames == uint32_t(merged), "MAC_TX_FRAMES",
              format("MAC_TX_FRAMES %u, frames on RGMII %llu, matched by the merge check %llu", tx_frames,
                     (unsigned long long)log.count(false), (unsigned long long)merged));
  env.require(tx_aborts == uint32_t(log.count(true)), "MAC_TX_ABORTS",
              format("MAC_TX_ABORTS %u, frames with TX_ER %llu", tx_aborts, (unsigned long long)log.count(true)));
}

void require_traffic(Environment& env, const RgmiiLog& log, unsigned ports, size_t least) {
  for (int k = 0; k < cameras; k++)
    if (ports >> k & 1)
      env.require(log.of_camera(k, false).size() >= least, "bench",
                  format("camera %d sent only %zu frames, too few for the test", k, log.of_camera(k, false).size()));
}

// ethernet_upstream, ethernet_upstream_uniform, ethernet_bad_fcs_up

void test_ethernet_upstream(Context& context) {
  const Settings& s = context.settings;
  UpstreamSetup up = upstream_setup(s);
  auto env = context.environment(up.setup);
  RgmiiLog log;
  log.install(*env, context);
  join_traffic(*env, up, uint64_t(s.integer("limit_us", 3000)) * us);

  // Frames with a bad FCS must stay in their FIFO; the first one is the
  // self-test's injected frame
  std::vector<std::vector<uint8_t>> bad_frames;
  auto collect_bad = [&] {
    for (int k = 0; k < cameras; k++)
      for (const auto& frame : env->links[size_t(k)]->camera.ethernet_sent())
        if (frame.bad_fcs && std::find(bad_frames.begin(), bad_frames.end(), frame.bytes) == bad_frames.end())
          bad_frames.push_back(frame.bytes);
    if (log.inject.empty() && !bad_frames.empty()) log.inject = bad_frames.front();
  };
  while (env->bench.now() < up.stop) {
    env->bench.run_until(std::min(up.stop, env->bench.now() + 50 * us));
    collect_bad();
  }
  drain_traffic(*env, up);
  collect_bad();

  check_upstream_counters(*env, log, {UpCheck::reference, UpCheck::reference, UpCheck::reference, UpCheck::reference});
  require_traffic(*env, log, all_ports, 3);
  if (s.real("ethernet_bad_fcs_share", 0.0) > 0.0) {
    printf("%zu frames with a bad FCS sent by the cameras\n", bad_frames.size());
    env->require(!bad_frames.empty(), "bench", "no camera sent a frame with a bad FCS");
    for (const auto& bytes : bad_frames)
      require_never_sent(*env, log, bytes, format("a frame of camera %d with a bad FCS", camera_of(bytes)));
  }
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  context.account(*env);
}

// merge_fifo_reset

void test_merge_fifo_reset(Context& context) {
  const Settings& s = context.settings;
  int camera = int(s.integer("camera", 1));
  uint64_t hold = uint64_t(s.real("hold_us", 20.0) * 1e6);
  UpstreamSetup up = upstream_setup(s);

  // The cameras' sources share one arrival schedule, so with the same sizes
  // their long frames would always complete together. The others take
  // uniform sizes.
  for (int k = 0; k < cameras; k++)
    if (k != camera) up.setup.links[size_t(k)].camera.ethernet_sizes = EthernetSizes::uniform;
  auto env = context.environment(up.setup);
  RgmiiLog log;
  log.install(*env, context);
  join_traffic(*env, up, uint64_t(s.integer("limit_us", 3000)) * us);

  // The SOFT_RESET write starts at the start delimiter of a 1,518-byte frame
  // of the camera. The frame is known to be the camera's when no other
  // camera can have a frame in the bridge yet, since the reference time of
  // a frame is the earliest the bridge can have it.
  struct Trigger {
    bool armed = true;
    uint64_t delimiter = 0, write_end = 0, release_end = 0;
    std::vector<uint8_t> frame;
  };
  Trigger trigger;
  uint64_t arm_from = up.start + 100 * us;
  uint64_t release_margin = 7 * us;  // one 56-bit write at 10 MHz and the register's own delay
  env->phy.on_delimiter = [&](uint64_t time) {
    if (!trigger.armed || time < arm_from || !env->spi.idle()) return;
    env->feed_merge();
    double ready = 0.0;
    const auto* head = env->merge.next_frame(camera, &ready);
    if (head == nullptr || head->size() != size_t(kEthernetMax) || ready > double(time)) return;
    for (int k = 0; k < cameras; k++) {
      double other = 0.0;
      if (k != camera && env->merge.next_frame(k, &other) != nullptr && other <= double(time)) return;
    }
    trigger.armed = false;
    trigger.delimiter = time;
    trigger.frame = *head;
    env->registers.write_later(address::soft_reset, 1u << (24 + camera), 0,
                               [&](uint64_t end) { trigger.write_end = end; });
    env->registers.write_later(address::soft_reset, 0, time + hold, [&](uint64_t end) { trigger.release_end = end; });
    env->merge.camera_reset(camera, double(time), double(time + hold + release_margin));
  };
  env->bench.run_while([&] { return trigger.armed; }, time_left(*env, up.stop - 200 * us),
                       format("a 1,518-byte frame of camera %d sent while no other camera had one ready", camera));
  env->bench.run_until(std::max(env->bench.now(), up.stop));
  drain_traffic(*env, up);

  // The cut frame
  auto cut = log.of_camera(camera, true);
  // The write lands with its last rising SCK edge, one SCK period before CS_N rises
  uint64_t last_bit = trigger.write_end - 100 * ps_per_ns;
  printf("camera %d: SOFT_RESET write started at the start delimiter at %s, its last bit at %s (%llu byte times "
         "later), released at %s\n",
         camera, time_text(trigger.delimiter).c_str(), time_text(last_bit).c_str(),
         (unsigned long long)((last_bit - trigger.delimiter) / 8000), time_text(trigger.release_end).c_str());
  env->require(log.count(true) == 1 && cut.size() == 1, "TX_ER",
               format("%llu frames ended with TX_ER, %zu of them from camera %d; expected exactly one",
                      (unsigned long long)log.count(true), cut.size(), camera));
  const RgmiiFrame* aborted = nullptr;
  for (const auto& frame : log.frames)
    if (frame.start_ps < double(trigger.delimiter) && frame.end_ps > double(trigger.delimiter)) aborted = &frame;
  env->require(aborted != nullptr, "bench", "no frame was on RGMII at the delimiter that started the write");
  if (aborted != nullptr) {
    size_t kept = aborted->bytes.empty() ? 0 : aborted->bytes.size() - 1;
    bool prefix = kept <= trigger.frame.size() &&
                  std::equal(aborted->bytes.begin(), aborted->bytes.begin() + long(kept), trigger.frame.begin());
    printf("camera %d: the frame on RGMII %s with TX_ER after %zu frame bytes (%zu bytes after the delimiter), "
           "ended at %s\n",
           camera, aborted->error ? "ended" : "did not end", kept, aborted->bytes.size(),
           time_text(uint64_t(aborted->end_ps)).c_str());
    env->require(aborted->error, "TX_ER", format("camera %d's frame cut by the reset did not end with TX_ER", camera));
    env->require(prefix && kept > 0 && kept < trigger.frame.size() - 4, "TX_ER",
                 format("the cut frame's %zu bytes before the error byte are not the start of camera %d's frame",
                        kept, camera));
    env->require(aborted->end_ps > double(last_bit), "TX_ER",
                 format("the frame ended at %s, before the last bit of the reset write at %s",
                        time_text(uint64_t(aborted->end_ps)).c_str(), time_text(last_bit).c_str()));

    // The grant is released: the next frame of another camera leaves after
    // the gap, or as soon as it can be complete in the bridge
    const RgmiiFrame* next = nullptr;
    for (const auto& frame : log.frames)
      if (frame.start_ps > aborted->end_ps && camera_of(frame.bytes) >= 0 && camera_of(frame.bytes) != camera) {
        next = &frame;
        break;
      }
    env->require(next != nullptr, "grant", "no other camera's frame followed the cut frame");
    if (next != nullptr) {
      double ready = 0.0;
      for (const auto& offered : env->offered_log[size_t(camera_of(next->bytes))])
        if (offered.bytes == next->bytes) ready = offered.ready_ps;
      double latest = std::max(aborted->end_ps + 20 * 8000.0, ready + env->setup.merge.allowance_ps);
      printf("next frame of another camera: camera %d at %s, %.0f ns after the cut frame ended (complete in the "
             "reference at %s)\n",
             camera_of(next->bytes), time_text(uint64_t(next->start_ps)).c_str(),
             (next->start_ps - aborted->end_ps) / 1e3, time_text(uint64_t(ready)).c_str());
      env->require(next->start_ps <= latest, "grant",
                   format("the next frame started at %s, later than %s", time_text(uint64_t(next->start_ps)).c_str(),
                          time_text(uint64_t(latest)).c_str()));
    }
  }

  // The camera's frames resume after the release
  size_t resumed = 0;
  for (const auto* frame : log.of_camera(camera, false)) resumed += frame->start_ps > double(trigger.release_end);
  printf("camera %d: %zu frames sent after the release\n", camera, resumed);
  env->require(resumed > 0, "resume", format("camera %d sent no frame after its reset was released", camera));

  std::array<UpCheck, cameras> mode;
  for (int k = 0; k < cameras; k++) mode[size_t(k)] = k == camera ? UpCheck::total : UpCheck::reference;
  check_upstream_counters(*env, log, mode);
  require_traffic(*env, log, all_ports, 3);
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  context.account(*env);
}

// ethernet_dropout

// The time at which the middle byte of camera k's next Ethernet container of
// at least min_length bytes is on the pins, after a given time
struct ContainerCut {
  double time;
  std::vector<uint8_t> frame;
};

ContainerCut mid_ethernet_time(Environment& env, int k, uint64_t after, size_t min_length) {
  auto& link = *env.links[size_t(k)];
  uint64_t word_after = link.clock.word_at(double(after));
  link.stream.sent_word(word_after + 2 * kMatrixWords + 1);
  for (const auto& record : link.camera.containers()) {
    if (record.type != kContainerEthernet || record.length < min_length) continue;
    uint64_t middle = record.position + 4 + record.length / 2;
    uint64_t block = middle / kBlockBytes;
    int t = matrix_symbol(int(block % kCodewords), int(middle % kBlockBytes) + 1);
    uint64_t word = block / kCodewords * kMatrixWords + uint64_t(matrix_word_of_symbol(t));
    if (word <= word_after) continue;
    for (const auto& frame : link.camera.ethernet_sent())
      if (frame.position == record.position) return {link.clock.word_time(word), frame.bytes};
  }
  throw TestAbort(format("camera %d sent no Ethernet container of %zu bytes after %s", k, min_length,
                         time_text(after).c_str()));
}

void test_ethernet_dropout(Context& context) {
  const Settings& s = context.settings;
  int camera = int(s.integer("camera", 1));
  double length = s.real("dropout_us", 60.0) * 1e6;
  UpstreamSetup up = upstream_setup(s);
  auto env = context.environment(up.setup);
  RgmiiLog log;
  log.install(*env, context);
  join_traffic(*env, up, uint64_t(s.integer("limit_us", 3000)) * us);

  // Camera k stops in the middle of an Ethernet container
  ContainerCut cut = mid_ethernet_time(*env, camera, up.start + 50 * us, 1000);
  uint64_t back = uint64_t(cut.time + length);
  env->camera_pins[size_t(camera)]->add_dropout(cut.time, length);
  env->checks[size_t(camera)]->expect_break(uint64_t(cut.time), uint64_t(length) + 600 * us);
  env->merge.camera_reset(camera, cut.time, double(back + 600 * us));
  log.inject = cut.frame;
  printf("camera %d stops from %s to %s, in the middle of a %zu-byte frame\n", camera,
         time_text(uint64_t(cut.time)).c_str(), time_text(back).c_str(), cut.frame.size());

  // The port's return to the exact state marks the bridge's recovery
  auto& check = *env->checks[size_t(camera)];
  size_t joins = check.stats().exact_since.size();
  env->bench.run_while([&] { return check.stats().exact_since.size() <= joins; }, time_left(*env, up.stop),
                       format("port %d to match the reference again", camera));
  uint64_t recovered = check.stats().exact_since.back();
  printf("port %d exact again at %s\n", camera, time_text(recovered).c_str());
  env->bench.run_until(std::max(env->bench.now(), up.stop));
  drain_traffic(*env, up);

  // Every frame the reference delivered after the recovery left on RGMII
  auto sent = log.of_camera(camera, false);
  size_t after = 0, missing = 0;
  for (const auto& offered : env->offered_log[size_t(camera)]) {
    if (offered.ready_ps <= double(recovered) + env->setup.merge.allowance_ps) continue;
    after++;
    bool found = std::any_of(sent.begin(), sent.end(), [&](const RgmiiFrame* f) { return f->bytes == offered.bytes; });
    if (!found) {
      missing++;
      failures.report("resume", format("camera %d: the frame complete at %s after the recovery never left", camera,
                                       time_text(uint64_t(offered.ready_ps)).c_str()));
    }
  }
  printf("camera %d: %zu frames delivered after the recovery, %zu missing; %llu frames voided around the dropout\n",
         camera, after, missing, (unsigned long long)env->merge.stats().voided[size_t(camera)]);
  env->require(after > 0, "bench", format("camera %d delivered no frame after its recovery", camera));
  for (const auto& offered : env->offered_log[size_t(camera)])
    env->require(offered.bytes != cut.frame, "bench", "the reference delivered the frame cut by the dropout");
  require_never_sent(*env, log, cut.frame, format("camera %d's frame cut by the dropout", camera));

  std::array<UpCheck, cameras> mode;
  for (int k = 0; k < cameras; k++) mode[size_t(k)] = k == camera ? UpCheck::sent : UpCheck::reference;
  check_upstream_counters(*env, log, mode);
  require_traffic(*env, log, all_ports, 3);
  require_no_flags(*env, all_ports & ~(1u << camera));
  final_checks(*env, all_ports & ~(1u << camera));
  context.account(*env);
}

// control_upstream

void test_control_upstream(Context& context) {
  const Settings& s = context.settings;
  UpstreamSetup up = upstream_setup(s);
  int queued = int(s.integer("control_messages", 8));
  auto env = context.environment(up.setup);
  std::string tamper = context.ethernet_tamper;
  if (tamper == "mailbox_byte") context.ethernet_tamper_used = true;

  // Queued messages of 4 to 64 bytes spread over the window, two of them
  // queued in the same word
  for (int k = 0; k < cameras; k++) {
    auto& camera = env->links[size_t(k)]->camera;
    uint64_t first = camera.config().traffic_start_word;
    uint64_t span = camera.config().traffic_end_word - first;
    for (int i = 0; i < queued; i++) {
      ControlMessage message;
      message.kind = uint8_t(0x20 + i);
      message.payload.resize(size_t(4 * (1 + (3 * i + 5 * k) % 16)));
      for (size_t b = 0; b < message.payload.size(); b++) message.payload[b] = uint8_t(0x40 * k + 7 * i + int(b));
      message.at_word = first + span * uint64_t(i == 4 ? 3 : i) / uint64_t(queued + 1) + 100;
      camera.queue_control(message);
    }
  }

  join_traffic(*env, up, uint64_t(s.integer("limit_us", 3000)) * us);
  env->check_merge = false;
  env->registers.write(address::irq_clear, 0xFFFFFFFF);
  env->registers.write(address::irq_enable, 0xFu << 16);

  // The host serves IRQ_N: it reads IRQ_STATUS, clears the mailbox bits it
  // saw and empties those mailboxes
  std::array<std::deque<DeliveredMessage>, cameras> expected;
  std::array<uint64_t, cameras> events{}, received{}, matched{};
  double worst_wait = 0.0;
  auto take_reference = [&] {
    for (int k = 0; k < cameras; k++) {
      auto& link = *env->links[size_t(k)];
      link.reference.advance(link.clock.word_at(double(env->bench.now())));
      for (auto& message : link.reference.control_messages()) expected[size_t(k)].push_back(message);
      link.reference.control_messages().clear();
    }
  };
  // The host needs some 25 us of SPI time for a short message, so it may
  // fall behind while the traffic runs. It serves until the traffic is over,
  // every delivered message is read and IRQ_N is high.
  uint64_t total = 0, services = 0;
  uint64_t quiet = up.stop + 4 * uint64_t(kMatrixWords * kWordPs) + 100 * us;
  uint64_t limit = quiet + 3 * ps_per_ms;
  auto pending = [&] {
    take_reference();
    for (const auto& queue : expected)
      if (!queue.empty()) return true;
    return false;
  };
  while (env->bench.now() < quiet || !(env->bench.top().irq_n & 1) || pending()) {
    if (env->bench.now() >= limit) {
      failures.report("control", format("the host was still busy at %s", time_text(limit).c_str()));
      break;
    }
    if (env->bench.top().irq_n & 1) {
      env->bench.run_until(env->bench.now() + 1 * us);
      continue;
    }
    uint32_t irq = env->registers.read(address::irq_status);
    unsigned mailboxes = irq >> 16 & 0xF;
    if (mailboxes == 0) {
      failures.report("IRQ", format("IRQ_N low with IRQ_STATUS 0x%08x", irq));
      env->bench.run_until(env->bench.now() + 20 * us);
      continue;
    }
    env->registers.write(address::irq_clear, mailboxes << 16);
    if (++services <= 8) printf("%s: IRQ_STATUS 0x%08x\n", time_text(env->bench.now()).c_str(), irq);
    for (int k = 0; k < cameras; k++) {
      if (!(mailboxes >> k & 1)) continue;
      events[size_t(k)]++;

      // RX_STATUS after every release, as the register map asks
      for (RxStatus status = env->mailbox.rx_status(k); status.waiting; status = env->mailbox.rx_status(k)) {
        MailboxMessage message;
        message.kind = status.kind;
        auto words = env->registers.read_burst(address::mailbox(k, address::rx_data), int(status.length + 3) / 4);
        for (uint32_t word : words)
          for (int i = 0; i < 4; i++) message.payload.push_back(uint8_t(word >> (8 * i)));
        message.payload.resize(status.length);
        env->registers.write(address::mailbox(k, address::rx_control), 1);
        if (tamper == "mailbox_byte" && ++total == 3) {
          message.payload[0] ^= 0x01;
          printf("self-test: byte 0 of the third message altered\n");
        }
        received[size_t(k)]++;
        take_reference();
        auto& queue = expected[size_t(k)];
        if (queue.empty()) {
          failures.report("control", format("camera %d: message of kind 0x%02x (%zu bytes) that the reference never "
                                            "delivered", k, message.kind, message.payload.size()));
          continue;
        }
        const DeliveredMessage& want = queue.front();
        auto& link = *env->links[size_t(k)];
        double ready = link.clock.word_time(want.complete_word + 1);
        worst_wait = std::max(worst_wait, double(env->bench.now()) - ready);
        if (message.kind != want.kind || message.payload != want.payload)
          failures.report("control", format("camera %d message %llu: kind 0x%02x and %zu bytes, reference kind 0x%02x "
                                            "and %zu bytes%s", k, (unsigned long long)received[size_t(k)],
                                            message.kind, message.payload.size(), want.kind, want.payload.size(),
                                            message.payload.size() == want.payload.size() ? ", contents differ" : ""));
        else
          matched[size_t(k)]++;
        queue.pop_front();
      }
    }
  }
  take_reference();

  printf("%-6s %8s %8s %8s %8s %8s %9s %9s\n", "camera", "events", "read", "matched", "status", "queued",
         "reference", "CTRL_EVT");
  for (int k = 0; k < cameras; k++) {
    const auto& reference = env->links[size_t(k)]->reference.counters();
    uint32_t control_events = read_camera(*env, k, address::control_events);
    uint32_t received_count = address::low(control_events), dropped = address::high(control_events);
    uint64_t status_messages = reference.control_delivered - uint64_t(queued);
    printf("%-6d %8llu %8llu %8llu %8llu %8d %9llu %4u/%-4u\n", k, (unsigned long long)events[size_t(k)],
           (unsigned long long)received[size_t(k)], (unsigned long long)matched[size_t(k)],
           (unsigned long long)status_messages, queued, (unsigned long long)reference.control_delivered,
           received_count, dropped);
    env->require(events[size_t(k)] > 0, "IRQ", format("IRQ_STATUS bit %d never seen", 16 + k));
    env->require(expected[size_t(k)].empty(), "control",
                 format("camera %d: %zu messages delivered by the reference never reached the host", k,
                        expected[size_t(k)].size()));
    env->require(received_count == uint32_t(reference.control_delivered) && dropped == 0, "CONTROL_EVENTS",
                 format("camera %d: CONTROL_EVENTS %u received, %u dropped; reference %llu delivered", k,
                        received_count, dropped, (unsigned long long)reference.control_delivered));
    env->require(reference.control_flagged == 0 && reference.control_aborted == 0 &&
                     reference.control_delivered > uint64_t(queued),
                 "bench", format("camera %d: the reference lost messages on a clean link, or no status message came", k));
  }
  printf("longest wait from the reference's completion to the host's read: %.1f us\n", worst_wait / 1e6);
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  context.account(*env);
}

// fulllength

// Ethernet throughput per camera and on RGMII, as carried on the wire: a
// frame of n bytes takes n + 20 byte times with its preamble and gap. A
// camera's rate counts its frames as the camera sent them, without the tag
// that the merge inserts, and the rate on RGMII with the tags is given beside.
void report_throughput(Environment& env, const RgmiiLog& log) {
  auto rate = [](const std::vector<const RgmiiFrame*>& frames, bool untagged) {
    if (frames.size() < 2) return 0.0;
    double bits = 0.0;
    for (size_t i = 0; i + 1 < frames.size(); i++) {
      size_t bytes = frames[i]->bytes.size();
      if (untagged && vlan_tagged(frames[i]->bytes)) bytes -= size_t(kVlanTagBytes);
      bits += double(bytes + 20) * 8.0;
    }
    return bits / ((frames.back()->start_ps - frames.front()->start_ps) * 1e-12);
  };
  for (int k = 0; k < cameras; k++) {
    auto frames = log.of_camera(k, false);
    const auto& link = env.setup.links[size_t(k)];
    double camera_rate = link.camera.ethernet_load_bps * (1.0 + link.clock.crystal_ppm * 1e-6);
    double measured = rate(frames, true);
    printf("camera %d: %zu frames, %.3f Mb/s on RGMII (%.3f Mb/s with tags) against %.3f Mb/s offered by the "
           "camera\n", k, frames.size(), measured / 1e6, rate(frames, false) / 1e6, camera_rate / 1e6);
    env.require(std::fabs(measured / camera_rate - 1.0) < 5e-3, "throughput",
                format("camera %d: %.3f Mb/s, its camera offers %.3f", k, measured / 1e6, camera_rate / 1e6));
  }
  std::vector<const RgmiiFrame*> all;
  for (const auto& frame : log.frames) all.push_back(&frame);
  double total = rate(all, false);
  printf("RGMII: %zu frames, %.3f Mb/s, %.1f %% of the gigabit line\n", all.size(), total / 1e6, total / 1e7);
}

void test_fulllength(Context& context) {
  const Settings& s = context.settings;
  UpstreamSetup up = upstream_setup(s);
  const Setup& setup = up.setup;
  bool ethernet = s.real("ethernet_mbps", 0.0) > 0.0;
  auto env = context.environment(setup);
  LatencyMeter meter(*env);
  RgmiiLog log;
  log.install(*env, context);
  env->check_frame_status = true;

  // VLAN tags on every camera, written before the traffic window opens
  std::vector<double> vids, pcps;
  if (s.has("vlan_vids")) {
    vids = s.list("vlan_vids", {0.0, 0.0, 0.0, 0.0});
    pcps = s.list("vlan_pcps", {0.0, 0.0, 0.0, 0.0});
  }
  if (ethernet)
    join_traffic(*env, up, 3000 * us, [&] {
      for (int k = 0; k < cameras && !vids.empty(); k++)
        env->write_vlan_tag(k, 1u << 31 | uint32_t(pcps[size_t(k)]) << 13 | uint32_t(vids[size_t(k)]));
    });
  else
    env->start();
  env->run_exact_frames(all_ports, uint64_t(s.integer("frames", 1)), uint64_t(s.integer("limit_us", 80000)) * us);

  meter.report();
  double camera_period = kLinePeriodWords * kWordPs;
  for (int k = 0; k < cameras; k++) {
    double ppm = setup.links[size_t(k)].clock.crystal_ppm;
    double period = meter.line_period_ps(k);
    double pixels_per_second = kLinePixels / (period * 1e-12);
    printf("port %d: sustained %.3f Mpixel/s (%.4f Gb/s) over %llu lines, camera %.3f Mpixel/s at %+.0f ppm\n", k,
           pixels_per_second / 1e6, pixels_per_second * 16 / 1e9, (unsigned long long)meter.lines_on(k),
           kLinePixels / (camera_period * 1e-12) / 1e6, ppm);
    env->require(meter.lines_on(k) >= uint64_t(setup.active_lines), "fulllength",
                 format("port %d: only %llu lines measured", k, (unsigned long long)meter.lines_on(k)));

    // The port follows its camera. Line positions in the stream move each
    // line start by some microseconds, so the mean is compared within 0.1 %.
    double camera_rate = kLinePixels / (camera_period * 1e-12) * (1.0 + ppm * 1e-6);
    env->require(period > 0.0 && std::fabs(pixels_per_second / camera_rate - 1.0) < 1e-3, "port rate",
                 format("port %d: %.3f Mpixel/s against its camera's %.3f", k, pixels_per_second / 1e6,
                        camera_rate / 1e6));
  }
  env->require(meter.worst().latency_ps <= 150e6, "latency",
               format("worst latency %.3f us is above 150 us", meter.worst().latency_ps / 1e6));
  if (ethernet) {
    drain_traffic(*env, up);
    check_upstream_counters(*env, log, {UpCheck::reference, UpCheck::reference, UpCheck::reference, UpCheck::reference});
    report_throughput(*env, log);
    for (int k = 0; k < cameras && !vids.empty(); k++)
      env->require(env->merge.stats().tagged[size_t(k)] == env->merge.stats().frames[size_t(k)], "vlan",
                   format("camera %d: %llu of %llu frames left tagged", k,
                          (unsigned long long)env->merge.stats().tagged[size_t(k)],
                          (unsigned long long)env->merge.stats().frames[size_t(k)]));
  }
  print_stamp_errors(*env);
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  context.account(*env);
}

// bench_loopback: the PHY, the return-pair sampler and the mailbox routines
// against their own counterparts, on local pins and without the design

void run_local(const std::vector<Source*>& sources, const std::vector<Observer*>& observers, uint64_t end) {
  while (true) {
    uint64_t next = never;
    for (Source* source : sources) next = std::min(next, source->next_time());
    if (next > end) return;
    for (Source* source : sources)
      if (source->next_time() == next) source->fire(next);
    for (Observer* observer : observers) observer->sample(next);
  }
}

// The framer's output flop on sys_clk, and VCLK as sys_clk inverted
class ReturnDriver : public Source {
 public:
  ReturnDriver(uint8_t* vid_clk, uint8_t* ret, ReturnEncoder& encoder) : vid_clk_(vid_clk), ret_(ret), encoder_(encoder) {}
  uint64_t next_time() const override { return next_; }
  void fire(uint64_t now) override {
    rising_ = !rising_;
    if (rising_) *ret_ = uint8_t(encoder_.next_bit());
    *vid_clk_ = rising_ ? 0 : 1;
    next_ = now + 4 * ps_per_ns;
  }

 private:
  uint8_t* vid_clk_;
  uint8_t* ret_;
  ReturnEncoder& encoder_;
  bool rising_ = false;
  uint64_t next_ = 1000;
};

struct PhySend {
  std::vector<uint8_t> bytes;
  RgmiiSendOptions options;
};

// RXD and RX_CTL sit a quarter period ahead of each RXC edge. The loop takes
// them at every edge and drives TXD and TX_CTL from that edge on, so they
// leave edge-aligned with TXC, as the bridge sends them.
class EdgeAlignedLoop : public Observer {
 public:
  EdgeAlignedLoop(const uint8_t* clock, const uint8_t* rx_control, const uint8_t* rx_data, uint8_t* tx_control,
                  uint8_t* tx_data)
      : clock_(clock), rx_control_(rx_control), rx_data_(rx_data), tx_control_(tx_control), tx_data_(tx_data) {}
  void sample(uint64_t) override {
    if (*clock_ == last_clock_) return;
    last_clock_ = *clock_;
    *tx_control_ = *rx_control_;
    *tx_data_ = *rx_data_;
  }

 private:
  const uint8_t* clock_;
  const uint8_t* rx_control_;
  const uint8_t* rx_data_;
  uint8_t* tx_control_;
  uint8_t* tx_data_;
  uint8_t last_clock_ = 0;
};

// RXC looped into TXC, and RXD and RX_CTL into TXD and TX_CTL through the loop
std::vector<RgmiiFrame> phy_loopback(const std::vector<PhySend>& sends, double ppm) {
  uint8_t clock = 0, control = 0, data = 0, tx_control = 0, tx_data = 0;
  ClockSource rx_clock(&clock, 125e6, ppm, 0.0, 1234.0);
  RgmiiPhy phy({&clock, &control, &data, &clock, &tx_control, &tx_data}, rx_clock);
  EdgeAlignedLoop loop(&clock, &control, &data, &tx_control, &tx_data);
  std::vector<RgmiiFrame> frames;
  phy.on_frame = [&](const RgmiiFrame& frame) { frames.push_back(frame); };
  uint64_t bytes = 100;
  for (const PhySend& send : sends) {
    phy.send(send.bytes, send.options);
    bytes += uint64_t(send.options.preamble_bytes + 1 + send.options.gap_bytes) + send.bytes.size();
  }
  run_local({&rx_clock, &phy}, {&loop, &phy}, bytes * 8 * ps_per_ns);
  if (phy.false_carrier() != 0) failures.report("loopback", "TX_ER seen outside a frame");
  return frames;
}

void test_bench_loopback(Context&) {
  auto require = [](bool condition, const std::string& text) {
    if (!condition) failures.report("loopback", text);
  };

  // PHY encoder against its own decoder
  HostTraffic host(HostTrafficConfig{});
  std::vector<PhySend> sends;
  const int gaps[] = {12, 13, 40};
  for (int i = 0; i < 12; i++) {
    PhySend send;
    send.bytes = host.make(HostFrameKind(i % 5), i % 4, i == 0 ? 64 : i == 1 ? 1518 : 0).bytes;
    send.options.gap_bytes = gaps[i % 3];
    if (i == 5) send.options.error_byte = 30;
    sends.push_back(send);
  }
  std::vector<RgmiiFrame> frames = phy_loopback(sends, 37.0);
  require(frames.size() == sends.size(), format("%zu frames looped back of %zu", frames.size(), sends.size()));
  const std::vector<uint8_t> preamble = {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};
  for (size_t i = 0; i < std::min(frames.size(), sends.size()); i++) {
    require(frames[i].bytes == sends[i].bytes, format("frame %zu came back altered", i));
    require(frames[i].preamble == preamble, format("frame %zu: wrong preamble", i));
    require(frames[i].error == (i == 5), format("frame %zu: error flag %d", i, frames[i].error));
    uint64_t gap = i == 0 ? UINT64_MAX : uint64_t(sends[i - 1].options.gap_bytes);
    require(frames[i].gap_bytes == gap, format("frame %zu: gap %llu", i, (unsigned long long)frames[i].gap_bytes));
  }
  printf("PHY loopback: %zu frames, 64 to 1,518 bytes, one with RX_ER\n", frames.size());

  // Camera frames through the PHY into the merge check, served round robin,
  // then with one byte altered and with two cameras' turns swapped
  std::array<std::vector<std::vector<uint8_t>>, cameras> camera_frames;
  for (int k = 0; k < cameras; k++) {
    CameraConfig config;
    config.seed = 90 + uint64_t(k);
    config.camera_index = k;
    config.ethernet_load_bps = 100e6;
    CameraSource camera(config);
    camera.codeword(8, 0);
    for (size_t i = 0; i < 5 && i < camera.ethernet_sent().size(); i++)
      camera_frames[size_t(k)].push_back(camera.ethernet_sent()[i].bytes);
    require(camera_frames[size_t(k)].size() == 5, "the camera sent too few frames");
  }
  for (int variant = 0; variant < 3; variant++) {
    std::vector<PhySend> merged;
    for (size_t round = 0; round < 5; round++)
      for (int k = 0; k < cameras; k++) {
        int camera = variant == 2 && round == 3 ? (k == 1 ? 2 : k == 2 ? 1 : k) : k;
        merged.push_back({camera_frames[size_t(camera)][round], {}});
      }
    if (variant == 1) merged[9].bytes[20] ^= 0x04;
    MergeChecker checker(MergeConfig{});
    for (int k = 0; k < cameras; k++)
      for (const auto& bytes : camera_frames[size_t(k)]) checker.offer(k, bytes, 0.0);
    checker.offered_until(1.0);
    for (const RgmiiFrame& frame : phy_loopback(merged, -20.0)) checker.transmitted(frame);
    checker.finish(1.0e9);
    printf("merge check through the PHY, %s: %zu errors%s%s\n",
           variant == 0 ? "round robin" : variant == 1 ? "one byte altered" : "two turns swapped",
           checker.errors().size(), checker.errors().empty() ? "" : ", first: ",
           checker.errors().empty() ? "" : checker.errors().front().c_str());
    require(checker.errors().empty() == (variant == 0), format("merge check variant %d", variant));
  }

  // Return pair: encoder, output flop and VCLK, sampler
  uint8_t vid_clk = 0, ret = 0;
  ReturnEncoder encoder;
  ReturnDriver driver(&vid_clk, &ret, encoder);
  ReturnSampler sampler(&vid_clk, &ret);
  encoder.idle(70);
  std::vector<std::pair<PacketKind, std::vector<uint8_t>>> packets;
  for (int i = 0; i < 6; i++) {
    std::vector<uint8_t> payload(size_t(4 + 12 * i), uint8_t(i));
    packets.push_back({PacketKind::control, control_packet(uint8_t(0x10 + i), payload)});
    packets.push_back({PacketKind::ethernet, host.make(HostFrameKind::learned_unicast, i % 4, i == 0 ? 64 : 0).bytes});
  }
  for (const auto& packet : packets) encoder.packet(packet.first, packet.second);
  uint64_t bits = encoder.queued_bits() + 200;
  run_local({&driver}, {&sampler}, bits * 8 * ps_per_ns);
  auto& received = sampler.receiver.packets();
  require(received.size() == packets.size(), format("%zu return packets of %zu", received.size(), packets.size()));
  for (size_t i = 0; i < std::min(received.size(), packets.size()); i++)
    require(received[i].kind == packets[i].first && received[i].bytes == packets[i].second,
            format("return packet %zu differs", i));
  printf("return pair: %zu packets, locked %d, %llu idle blocks\n", received.size(), sampler.receiver.locked(),
         (unsigned long long)sampler.receiver.counters().idle_blocks);

  // Register writes of the mailbox routines
  auto writes = Mailbox::send_writes(1, 0x21, {1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12});
  std::vector<RegisterWrite> expected = {
      {0x2140, 0x04030201}, {0x2144, 0x08070605}, {0x2148, 0x0C0B0A09}, {0x2100, 0x800C0021}};
  require(writes == expected, "TX_DATA and TX_CONTROL writes");
  auto address_writes = Mailbox::static_address_writes(3, 0x0200000A0003ull, true);
  expected = {{0x1360, 0x000A0003}, {0x1364, 0x80000200}};
  require(address_writes == expected, "STATIC_ADDRESS writes");
  require(Mailbox::mdio_command(true, 1, 2, 0) == 0x84220000, "MDIO_ACCESS read command");
  require(Mailbox::mdio_command(false, 31, 31, 0xBEEF) == 0x83FFBEEF, "MDIO_ACCESS write command");
}

// Downstream Ethernet, control messages and the return pairs

// check_tamper=<check> alters the first value that the named check sees, so
// that each check can be seen to fail
class CheckTamper {
 public:
  explicit CheckTamper(const Settings& settings) : target_(settings.text("check_tamper", "none")) {}

  bool hit(const std::string& check) {
    if (used_ || target_ != check) return false;
    used_ = true;
    printf("check_tamper: altering what the %s check sees\n", check.c_str());
    return true;
  }
  uint32_t value(const std::string& check, uint32_t observed) { return hit(check) ? observed + 1 : observed; }

  void finish() const {
    if (target_ != "none" && !used_) failures.report("bench", "check_tamper=" + target_ + " reached no check");
  }

 private:
  std::string target_;
  bool used_ = false;
};

// Expected packets on each return pair, in order per kind, and the MAC's
// expected counts. Packets are taken from the receivers after every
// evaluation.
class Delivery : public Observer {
 public:
  struct Expected {
    std::vector<uint8_t> bytes;
    uint64_t sent;
    bool optional = false;  // reached only under one of the VLAN settings a write left open
    int group = -1;
  };
  struct Arrival {
    PacketKind kind;
    size_t length;
    uint64_t end_bit;
    uint64_t time;
    uint64_t lag;  // from the send, Ethernet only
  };

  Delivery(Environment& env, CheckTamper& tamper) : env_(env), tamper_(tamper) {
    env.bench.add_observer(this);
    auto previous = env.phy.on_frame;
    env.phy.on_frame = [this, previous](const RgmiiFrame& frame) {
      if (previous) previous(frame);
      transmitted(frame);
    };
  }

  Steering steering;
  std::array<std::deque<Expected>, cameras> ethernet, control;
  std::array<std::vector<Arrival>, cameras> arrivals;
  std::array<uint64_t, cameras> copies{};  // committed to the downstream FIFO, so counted in DOWN_FRAMES
  std::array<uint64_t, cameras> lost{};    // committed, then lost with the FIFO
  std::array<uint64_t, cameras> aborts{};  // packets that must end with an abort block
  uint64_t started = 0, accepted = 0, floods = 0, fcs_errors = 0, length_errors = 0, vlan_drops = 0;
  std::vector<RgmiiFrame> transmitted_frames;
  unsigned learned = 0;
  bool quiet = false;

  struct Counts {
    uint64_t started, accepted, floods, fcs_errors, length_errors, vlan_drops;
    std::array<uint64_t, cameras> copies, aborts, packets;
  };
  Counts counts() {
    settle(env_.bench.now());
    resolve_groups();
    Counts c{started, accepted, floods, fcs_errors, length_errors, vlan_drops, copies, aborts, {}};
    for (int k = 0; k < cameras; k++) c.packets[size_t(k)] = arrivals[size_t(k)].size();
    return c;
  }

  // One frame from the PHY; bytes as on the wire after the SFD. What reaches
  // each camera depends on the VLAN_TAG values that the downstream side reads
  // at the frame's first byte, after the whole frame is in the receive FIFO,
  // so the expectation is settled once that window has passed.
  void send(const std::vector<uint8_t>& bytes, RgmiiSendOptions options = {}, unsigned excluded = 0) {
    bool receive_error = options.error_byte >= 0 && options.error_byte < int(bytes.size());
    DownstreamDecision decision =
        decide_downstream(steering, bytes, receive_error, env_.vlan_history.at(double(env_.bench.now())));
    started++;
    if (decision.accepted) {
      accepted++;
      uint64_t wire_end = env_.bench.now() + (env_.phy.queued_bytes() + uint64_t(options.preamble_bytes) + 1 +
                                              bytes.size()) * 8 * ps_per_ns;
      pending_.push_back({bytes, excluded, env_.bench.now(), wire_end - copy_lead, wire_end + copy_window, steering});
      env_.bench.at(wire_end + copy_window, [this] { settle(env_.bench.now()); });
    } else if (receive_error || !fcs_ok(bytes.data(), bytes.size())) {
      fcs_errors++;
    } else {
      length_errors++;
    }
    env_.phy.send(bytes, options);
    if (!quiet)
      printf("%s: PHY sends %zu bytes to %s%s%s, cameras 0x%x%s\n", time_text(env_.bench.now()).c_str(), bytes.size(),
             address_text(destination_of(bytes)).c_str(),
             decision.tagged ? format(" tagged VID %d", decision.vid).c_str() : "", receive_error ? " with RX_ER" : "",
             decision.accepted ? decision.steering.cameras & ~excluded : 0,
             !decision.accepted    ? " (dropped by the MAC)"
             : decision.vlan_drop  ? " (no camera has its VID)"
             : decision.steering.flood ? " (flooded)" : "");
  }

  // Frames whose VLAN window has closed by `now` become expectations. A
  // write of VLAN_TAG inside the window allows each of the settings it
  // separates, and the cameras that the frame then reaches must be exactly
  // those of one of them.
  void settle(uint64_t now) {
    while (!pending_.empty() && pending_.front().from <= now) {
      Pending frame = std::move(pending_.front());
      pending_.pop_front();
      DownstreamChoices choices = decide_downstream(frame.steering, frame.bytes, false, env_.vlan_history,
                                                    double(frame.from), double(std::min(frame.to, now)));
      unsigned certain = choices.certain() & ~frame.excluded;
      unsigned possible = choices.possible() & ~frame.excluded;
      int group = -1;
      if (choices.decisions.size() > 1) {
        group = int(groups_.size());
        groups_.push_back({choices, frame.excluded, 0, 0, frame.sent});
        printf("%s: the frame sent at %s met a VLAN_TAG write, %zu outcomes allowed (cameras 0x%x certain, 0x%x "
               "possible)\n", time_text(now).c_str(), time_text(frame.sent).c_str(), choices.decisions.size(),
               certain, possible);
      } else {
        const DownstreamDecision& decision = choices.decisions.front();
        if (decision.steering.flood) floods++;
        if (decision.vlan_drop) vlan_drops++;
      }
      const std::vector<uint8_t>* delivered = nullptr;
      for (const auto& decision : choices.decisions)
        if (!decision.delivered.empty()) delivered = &decision.delivered;
      for (int k = 0; k < cameras; k++) {
        if (!(possible >> k & 1) || delivered == nullptr) continue;
        bool optional = !(certain >> k & 1);
        ethernet[size_t(k)].push_back({*delivered, frame.sent, optional, group});
        if (!optional) copies[size_t(k)]++;
      }
    }
  }  void set_static(int camera, MacAddress address, bool valid = true) {
    env_.mailbox.set_static_address(camera, address, valid);
    steering.set_static(camera, address, valid);
  }

  void expect_control(int camera, uint8_t kind, const std::vector<uint8_t>& payload) {
    control[size_t(camera)].push_back({control_packet(kind, payload), env_.bench.now()});
  }

  // A mailbox send; TX_DATA goes in one burst
  uint64_t send_control(int camera, uint8_t kind, const std::vector<uint8_t>& payload) {
    expect_control(camera, kind, payload);
    auto writes = Mailbox::send_writes(camera, kind, payload);
    std::vector<uint32_t> words;
    for (size_t i = 0; i + 1 < writes.size(); i++) words.push_back(writes[i].second);
    env_.registers.write_burst(writes.front().first, words);
    uint64_t end = 0;
    env_.registers.write_later(writes.back().first, writes.back().second, 0, [&end](uint64_t time) { end = time; });
    env_.bench.run_while([&] { return end == 0; }, 50 * us, "the TX_CONTROL write");
    return end;
  }

  // Camera k's FIFO was reset: what it held is gone, and counted in DOWN_FRAMES already
  size_t forget_ethernet(int camera) {
    settle(env_.bench.now());
    size_t count = ethernet[size_t(camera)].size();
    lost[size_t(camera)] += count;
    ethernet[size_t(camera)].clear();
    return count;
  }

  bool complete() const {
    if (!pending_.empty()) return false;
    for (int k = 0; k < cameras; k++) {
      for (const auto& expected : ethernet[size_t(k)])
        if (!expected.optional) return false;
      if (!control[size_t(k)].empty()) return false;
    }
    return true;
  }

  void wait_complete(uint64_t limit, const std::string& what) {
    uint64_t end = env_.bench.now() + limit;
    while (!complete() && env_.bench.now() < end) env_.bench.run_until(std::min(end, env_.bench.now() + 5 * us));
    if (!complete()) {
      for (int k = 0; k < cameras; k++)
        failures.report("delivery", format("%s: camera %d still waits for %zu Ethernet and %zu control packets",
                                           what.c_str(), k, ethernet[size_t(k)].size(), control[size_t(k)].size()));
      for (int k = 0; k < cameras; k++) {
        ethernet[size_t(k)].clear();
        control[size_t(k)].clear();
      }
    }
  }

  void sample(uint64_t now) override {
    for (int k = 0; k < cameras; k++) {
      auto& packets = env_.return_samplers[size_t(k)]->receiver.packets();
      while (!packets.empty()) {
        ReturnPacket packet = std::move(packets.front());
        packets.pop_front();
        take(k, packet, now);
      }
    }
  }

  // Receiver counts from here on, after a reset that broke the pairs
  void rebase_receivers() {
    for (int k = 0; k < cameras; k++) receiver_base_[size_t(k)] = env_.return_samplers[size_t(k)]->receiver.counters();
    aborts = {};
  }

  // Receiver state at the end: nothing discarded or invalid, aborts as expected
  void finish() {
    for (int k = 0; k < cameras; k++) {
      ReturnCounters counters = env_.return_samplers[size_t(k)]->receiver.counters();
      const ReturnCounters& base = receiver_base_[size_t(k)];
      counters.aborted -= base.aborted;
      counters.discarded -= base.discarded;
      counters.invalid_blocks -= base.invalid_blocks;
      counters.idle_blocks -= base.idle_blocks;
      counters.lock_losses -= base.lock_losses;
      uint64_t ethernet_count = 0, control_count = 0;
      for (const auto& arrival : arrivals[size_t(k)]) (arrival.kind == PacketKind::ethernet ? ethernet_count : control_count)++;
      printf("return pair %d: %llu Ethernet and %llu control packets, %llu aborted, %llu discarded, %llu invalid "
             "blocks, %llu idle blocks, locks %llu, lock losses %llu\n",
             k, (unsigned long long)ethernet_count, (unsigned long long)control_count,
             (unsigned long long)counters.aborted, (unsigned long long)counters.discarded,
             (unsigned long long)counters.invalid_blocks, (unsigned long long)counters.idle_blocks,
             (unsigned long long)counters.locks, (unsigned long long)counters.lock_losses);
      env_.require(env_.return_samplers[size_t(k)]->receiver.locked() && counters.lock_losses == 0, "return pair",
                   format("camera %d's receiver lost block lock or is not locked at the end", k));
      env_.require(tamper_.value("aborts", uint32_t(counters.aborted)) == aborts[size_t(k)], "return pair",
                   format("camera %d's receiver counted %llu aborted packets, expected %llu", k,
                          (unsigned long long)counters.aborted, (unsigned long long)aborts[size_t(k)]));
      env_.require(counters.discarded == 0 && counters.invalid_blocks == 0, "return pair",
                   format("camera %d's receiver discarded %llu packets and saw %llu invalid blocks", k,
                          (unsigned long long)counters.discarded, (unsigned long long)counters.invalid_blocks));
    }
  }

 private:
  void take(int k, ReturnPacket& packet, uint64_t now) {
    if (tamper_.hit(packet.kind == PacketKind::ethernet ? "ethernet_bytes" : "control_bytes"))
      packet.bytes[packet.bytes.size() / 2] ^= 0x10;
    if (packet.kind == PacketKind::ethernet && tamper_.hit("ethernet_order") && !ethernet[size_t(k)].empty())
      std::swap(ethernet[size_t(k)].front(), ethernet[size_t(k)].back());
    bool is_ethernet = packet.kind == PacketKind::ethernet;
    auto& queue = is_ethernet ? ethernet[size_t(k)] : control[size_t(k)];
    const char* kind = is_ethernet ? "Ethernet" : "control";
    uint64_t lag = 0;

    if (is_ethernet) settle(now);
    size_t match = 0;
    while (match < queue.size() && queue[match].bytes != packet.bytes) match++;
    if (match < queue.size()) {
      // Frames that only one VLAN setting would have sent here did not come
      size_t skipped = 0;
      while (skipped < match && queue[skipped].optional) skipped++;
      if (skipped == match) {
        queue.erase(queue.begin(), queue.begin() + long(match));
        match = 0;
      }
      if (queue[match].optional) {
        groups_[size_t(queue[match].group)].received |= 1u << k;
        copies[size_t(k)]++;
      }
    }
    if (match == queue.size()) {
      std::string detail = "none was expected";
      if (!queue.empty()) {
        const auto& next = queue.front().bytes;
        size_t first = 0;
        while (first < next.size() && first < packet.bytes.size() && next[first] == packet.bytes[first]) first++;
        detail = format("the next expected has %zu bytes and differs from byte %zu", next.size(), first);
        queue.pop_front();
      }
      failures.report("delivery", format("camera %d got a %s packet of %zu bytes at %s that was not expected (%s)", k,
                                         kind, packet.bytes.size(), time_text(now).c_str(), detail.c_str()));
    } else {
      if (match > 0)
        failures.report("delivery", format("camera %d got a %s packet at %s after %zu others that should come first",
                                           k, kind, time_text(now).c_str(), match));
      lag = now - queue[match].sent;
      queue.erase(queue.begin(), queue.begin() + long(match) + 1);
    }
    arrivals[size_t(k)].push_back({packet.kind, packet.bytes.size(), packet.end_bit, now, lag});
  }

  // Each frame that a VLAN_TAG write left open must have reached exactly the
  // cameras of one allowed setting. Run once nothing more can arrive.
  void resolve_groups() {
    for (int k = 0; k < cameras; k++) {
      auto& queue = ethernet[size_t(k)];
      bool waiting_real = std::any_of(queue.begin(), queue.end(), [](const Expected& e) { return !e.optional; });
      if (!waiting_real)
        queue.clear();
    }
    for (auto& group : groups_) {
      if (group.resolved) continue;
      group.resolved = true;
      unsigned certain = group.choices.certain() & ~group.excluded;
      unsigned reached = group.received | certain;
      if (tamper_.hit("vlan_outcome")) reached |= ~group.choices.possible() & kAllCameras;
      int found = -1;
      for (size_t i = 0; i < group.choices.decisions.size() && found < 0; i++)
        if ((group.choices.decisions[i].steering.cameras & ~group.excluded) == reached) found = int(i);
      if (found < 0) {
        failures.report("delivery", format("the frame sent at %s reached cameras 0x%x, which no VLAN_TAG setting "
                                           "around its copy allows", time_text(group.sent).c_str(), reached));
        continue;
      }
      const DownstreamDecision& decision = group.choices.decisions[size_t(found)];
      if (decision.steering.flood) floods++;
      if (decision.vlan_drop) vlan_drops++;
      printf("the frame sent at %s reached cameras 0x%x under one of its allowed VLAN settings\n",
             time_text(group.sent).c_str(), reached);
    }
  }

  void transmitted(const RgmiiFrame& frame) {
    transmitted_frames.push_back(frame);
    if (frame.error || frame.bytes.size() < 12) return;
    MacAddress source = source_of(frame.bytes);
    for (int k = 0; k < cameras; k++)
      if (source == camera_address(k)) {
        steering.learn(source, k);
        learned |= 1u << k;
      }
  }

  Environment& env_;
  CheckTamper& tamper_;
  std::array<ReturnCounters, cameras> receiver_base_{};

  // The copy reads VLAN_TAG once the frame is in the receive FIFO, within a
  // frame's copy after the end on the wire when another frame is ahead
  static constexpr uint64_t copy_lead = 1 * us;
  static constexpr uint64_t copy_window = 15 * us;
  struct Pending {
    std::vector<uint8_t> bytes;
    unsigned excluded;
    uint64_t sent, from, to;
    Steering steering;
  };
  std::deque<Pending> pending_;
  struct Group {
    DownstreamChoices choices;
    unsigned excluded;
    unsigned received;
    bool resolved;
    uint64_t sent;
  };
  std::vector<Group> groups_;
};

// MAC, downstream and return counters, read together
struct DownstreamCounters {
  uint32_t rgmii_started, rx_frames, fcs_errors, length_errors, floods, overflows, vlan_drops;
  std::array<uint32_t, cameras> down_frames, fifo_full, return_aborts, return_packets;
};

DownstreamCounters read_downstream_counters(Environment& env) {
  DownstreamCounters c{};
  c.rgmii_started = address::low(env.registers.read(address::rgmii_rx_frames));
  c.rx_frames = env.registers.read(address::mac_rx_frames);
  uint32_t errors = env.registers.read(address::mac_rx_errors);
  c.fcs_errors = address::high(errors);
  c.length_errors = address::low(errors);
  uint32_t drops = env.registers.read(address::mac_rx_drops);
  c.floods = address::high(drops);
  c.overflows = address::low(drops);
  c.vlan_drops = address::low(env.registers.read(address::mac_vlan_drops));
  for (int k = 0; k < cameras; k++) {
    c.down_frames[size_t(k)] = read_camera(env, k, address::down_frames);
    uint32_t down_drops = read_camera(env, k, address::down_drops);
    c.return_aborts[size_t(k)] = address::high(down_drops);
    c.fifo_full[size_t(k)] = address::low(down_drops);
    c.return_packets[size_t(k)] = read_camera(env, k, address::return_packets);
  }
  return c;
}

// Counter differences against what the delivery expects. The receive
// counters are pushed from rgmii_rx_clk, so the caller waits for a push
// after the last frame.
void check_downstream_counters(Environment& env, CheckTamper& tamper, const DownstreamCounters& before,
                               const Delivery::Counts& base, const Delivery::Counts& delivery) {
  DownstreamCounters now = read_downstream_counters(env);
  auto diff16 = [](uint32_t a, uint32_t b) { return (a - b) & 0xFFFF; };
  struct Row {
    const char* name;
    uint32_t seen;
    uint64_t expected;
  };
  std::vector<Row> rows = {
      {"rgmii_rx_frames", diff16(now.rgmii_started, before.rgmii_started), (delivery.started - base.started) & 0xFFFF},
      {"mac_rx_frames", now.rx_frames - before.rx_frames, delivery.accepted - base.accepted},
      {"mac_rx_fcs_errors", diff16(now.fcs_errors, before.fcs_errors), delivery.fcs_errors - base.fcs_errors},
      {"mac_rx_length_errors", diff16(now.length_errors, before.length_errors),
       delivery.length_errors - base.length_errors},
      {"floods", diff16(now.floods, before.floods), delivery.floods - base.floods},
      {"rx_overflows", diff16(now.overflows, before.overflows), 0},
      {"mac_vlan_drops", diff16(now.vlan_drops, before.vlan_drops), delivery.vlan_drops - base.vlan_drops},
  };
  const size_t global_rows = rows.size();
  for (int k = 0; k < cameras; k++) {
    uint64_t packets = delivery.packets[size_t(k)] - base.packets[size_t(k)];
    rows.push_back({"down_frames", now.down_frames[size_t(k)] - before.down_frames[size_t(k)],
                    delivery.copies[size_t(k)] - base.copies[size_t(k)]});
    rows.push_back({"fifo_full", diff16(now.fifo_full[size_t(k)], before.fifo_full[size_t(k)]), 0});
    rows.push_back({"return_aborts", diff16(now.return_aborts[size_t(k)], before.return_aborts[size_t(k)]),
                    delivery.aborts[size_t(k)] - base.aborts[size_t(k)]});
    rows.push_back({"return_packets", now.return_packets[size_t(k)] - before.return_packets[size_t(k)], packets});
  }
  printf("%-22s %6s %9s %9s\n", "counter", "camera", "counted", "expected");
  for (size_t i = 0; i < rows.size(); i++) {
    Row& row = rows[i];
    int camera = i < global_rows ? -1 : int(i - global_rows) / 4;
    row.seen = tamper.value(row.name, row.seen);
    printf("%-22s %6s %9u %9llu\n", row.name, camera < 0 ? "" : std::to_string(camera).c_str(), row.seen,
           (unsigned long long)row.expected);
    env.require(row.seen == row.expected, "counter",
                format("%s%s counted %u, expected %llu", row.name,
                       camera < 0 ? "" : format(" of camera %d", camera).c_str(), row.seen,
                       (unsigned long long)row.expected));
  }
}

// Camera k's ARP reply to the host's request for 192.168.1.(10 + k)
std::vector<uint8_t> arp_reply(int camera) {
  std::vector<uint8_t> frame(64, 0);
  put_address(&frame[0], kHostAddress);
  put_address(&frame[6], camera_address(camera));
  const uint8_t header[10] = {0x08, 0x06, 0x00, 0x01, 0x08, 0x00, 6, 4, 0x00, 0x02};
  std::copy(header, header + 10, frame.begin() + 12);
  put_address(&frame[22], camera_address(camera));
  const uint8_t sender[4] = {192, 168, 1, uint8_t(10 + camera)};
  const uint8_t target[4] = {192, 168, 1, 1};
  std::copy(sender, sender + 4, frame.begin() + 28);
  put_address(&frame[32], kHostAddress);
  std::copy(target, target + 4, frame.begin() + 38);
  set_fcs(frame);
  return frame;
}

// Runs until the ports carry video and, when asked, every camera's source
// address has been seen on RGMII transmit
void downstream_start(Environment& env, Delivery& delivery, const Settings& s, bool learn) {
  env.start();
  uint64_t limit = uint64_t(s.integer("limit_us", 3000)) * us;
  env.run_exact_frames(all_ports, 1, limit);
  if (learn)
    env.bench.run_while([&] { return delivery.learned != 0xF; }, limit, "a frame from every camera on RGMII");
  delivery.quiet = false;
}

void wait_push(Environment& env) { env.bench.run_until(env.bench.now() + 20 * us); }

void test_downstream_delivery(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  CheckTamper tamper(s);
  Delivery delivery(*env, tamper);
  HostTraffic host(HostTrafficConfig{setup_seed(s) + 7, 64, 1518, 0.0});

  env->start();
  int static_camera = int(s.integer("static_camera", 2));
  delivery.set_static(static_camera, HostTraffic::static_address(static_camera));
  uint64_t limit = uint64_t(s.integer("limit_us", 3000)) * us;
  env->run_exact_frames(all_ports, 1, limit);
  env->bench.run_while([&] { return delivery.learned != 0xF; }, limit, "a frame from every camera on RGMII");
  printf("%s: every camera's source address has left on RGMII\n", time_text(env->bench.now()).c_str());
  env->bench.run_until(env->bench.now() + 5 * us);

  DownstreamCounters before = read_downstream_counters(*env);
  auto base = delivery.counts();

  // Each kind of destination, twice, in a burst that fits every FIFO
  int arp_camera = int(s.integer("arp_camera", 1));
  const int learned_camera[3] = {0, 1, 3};
  for (int round = 0; round < 2; round++) {
    delivery.send(host.make(HostFrameKind::broadcast, arp_camera, 64).bytes);
    delivery.send(host.make(HostFrameKind::multicast, 0, round ? 64 : 300).bytes);
    for (int k : learned_camera) delivery.send(host.make(HostFrameKind::learned_unicast, k, round ? 1518 : 100 + 50 * k).bytes);
    delivery.send(host.make(HostFrameKind::static_unicast, static_camera, round ? 64 : 700).bytes);
    delivery.send(host.make(HostFrameKind::unknown_unicast, 0, round ? 1518 : 150).bytes);
    delivery.wait_complete(1000 * us, format("round %d", round));
  }

  // The camera answers the ARP request, and the reply must leave on RGMII
  auto reply = arp_reply(arp_camera);
  auto& link = *env->links[size_t(arp_camera)];
  link.camera.queue_ethernet(reply, link.clock.word_at(double(env->bench.now())) + 150);
  auto expected_reply = reply;
  if (tamper.hit("arp_reply")) expected_reply[30] ^= 0x01;
  size_t seen_before = delivery.transmitted_frames.size();
  auto reply_seen = [&] {
    for (size_t i = seen_before; i < delivery.transmitted_frames.size(); i++)
      if (delivery.transmitted_frames[i].bytes == expected_reply && !delivery.transmitted_frames[i].error) return true;
    return false;
  };
  uint64_t asked = env->bench.now();
  try {
    env->bench.run_while([&] { return !reply_seen(); }, 800 * us, "the ARP reply on RGMII");
    printf("ARP reply of camera %d left on RGMII %.1f us after the camera queued it\n", arp_camera,
           (env->bench.now() - asked) / 1e6);
  } catch (const TestAbort& abort) {
    failures.report("arp", abort.what());
  }

  // An address register beats a learned entry, and clearing its valid bit
  // hands the address back to the table
  int owner = 0, thief = 3;
  delivery.set_static(thief, camera_address(owner));
  delivery.send(host.make(HostFrameKind::learned_unicast, owner, 400).bytes);
  delivery.wait_complete(300 * us, "frame to a register address");
  delivery.set_static(thief, camera_address(owner), false);
  delivery.send(host.make(HostFrameKind::learned_unicast, owner, 400).bytes);
  delivery.send(host.make(HostFrameKind::broadcast, thief, 64).bytes);
  delivery.wait_complete(300 * us, "frames after the register was cleared");

  wait_push(*env);
  check_downstream_counters(*env, tamper, before, base, delivery.counts());
  delivery.finish();
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  tamper.finish();
  context.account(*env);
}

// Highest fill of each downstream FIFO, bytes written and not yet read
class FifoWatch : public Observer {
 public:
  explicit FifoWatch(Vtb_top& top) : top_(top) {}
  void sample(uint64_t) override {
    uint64_t used = top_.down_fifo_used;
    for (int k = 0; k < cameras; k++) peak[size_t(k)] = std::max(peak[size_t(k)], unsigned(used >> (13 * k) & 0x1FFF));
  }
  std::array<unsigned, cameras> peak{};

 private:
  Vtb_top& top_;
};

std::vector<uint8_t> message_payload(uint64_t number, size_t length) {
  std::vector<uint8_t> payload(length);
  for (size_t i = 0; i < length; i++) payload[i] = uint8_t(number * 37 + i * 11 + (number >> 3));
  return payload;
}

void test_return_capacity(Context& context) {
  const Settings& s = context.settings;
  Setup setup = default_setup(s);
  bool video = s.integer("video", 1) != 0;
  if (!video)
    for (auto& link : setup.links) link.clock.start_ps = 1e15;
  auto env = context.environment(setup);
  CheckTamper tamper(s);
  Delivery delivery(*env, tamper);
  FifoWatch fifo(env->bench.top());
  env->bench.add_observer(&fifo);
  delivery.quiet = true;

  int camera = int(s.integer("camera", 1));
  int frame_bytes = int(s.integer("frame_bytes", 1511));
  int message_bytes = int(s.integer("message_bytes", 64));
  uint64_t duration = uint64_t(s.integer("duration_us", 1000)) * us;
  HostTraffic host(HostTrafficConfig{setup_seed(s) + 11, 64, 1518, 0.0});

  env->start();
  delivery.set_static(camera, HostTraffic::static_address(camera));
  if (video) env->run_exact_frames(all_ports, 1, uint64_t(s.integer("limit_us", 3000)) * us);
  DownstreamCounters before = read_downstream_counters(*env);
  auto base = delivery.counts();

  // Two frames back to back: the second packet must follow the first with no idle block
  delivery.send(host.make(HostFrameKind::static_unicast, camera, frame_bytes).bytes);
  delivery.send(host.make(HostFrameKind::static_unicast, camera, frame_bytes).bytes);
  delivery.wait_complete(400 * us, "two frames back to back");
  const auto& pair = delivery.arrivals[size_t(camera)];
  if (pair.size() >= 2) {
    uint64_t bits = pair[1].end_bit - pair[0].end_bit;
    uint64_t expected = uint64_t(return_blocks(size_t(frame_bytes))) * kReturnBlockBits;
    if (tamper.hit("back_to_back")) bits += kReturnBlockBits;
    printf("back to back: the second packet ended %llu bits after the first, %llu expected\n",
           (unsigned long long)bits, (unsigned long long)expected);
    env->require(bits == expected, "capacity", format("%llu bits between two waiting packets, expected %llu",
                                                      (unsigned long long)bits, (unsigned long long)expected));
  }

  // Frames as a 100 Mb/s wire delivers them, with the preamble and gap
  uint64_t period = uint64_t(frame_bytes + 20) * 80 * ps_per_ns;
  uint64_t start = env->bench.now() + 10 * us;
  size_t frames = size_t(duration / period);
  for (size_t i = 0; i < frames; i++)
    env->bench.at(start + i * period, [&delivery, &host, camera, frame_bytes] {
      delivery.send(host.make(HostFrameKind::static_unicast, camera, frame_bytes).bytes);
    });
  size_t first_paced = pair.size();
  uint64_t idle_before = env->return_samplers[size_t(camera)]->receiver.counters().idle_blocks;

  // Control messages as fast as the SPI port takes them
  uint64_t messages = 0;
  uint64_t end = start + frames * period;
  while (env->bench.now() + 70 * us < end) {
    delivery.send_control(camera, uint8_t(0x40 + messages % 16), message_payload(messages, size_t(message_bytes)));
    messages++;
  }
  env->bench.run_until(end);
  delivery.wait_complete(600 * us, "the paced frames and messages");

  // Rates over whole frame periods, from the first paced packet to the last
  std::vector<const Delivery::Arrival*> paced;
  for (size_t i = first_paced; i < pair.size(); i++)
    if (pair[i].kind == PacketKind::ethernet) paced.push_back(&pair[i]);
  env->require(paced.size() == frames, "capacity", format("%zu of %zu paced frames arrived", paced.size(), frames));
  if (paced.size() >= 8) {
    double elapsed = double(paced.back()->time - paced.front()->time);
    double blocks = elapsed / (kReturnBlockBits * 8.0 * ps_per_ns);
    double ethernet_blocks = double(paced.size() - 1) * return_blocks(size_t(frame_bytes));
    double payload_rate = double(paced.size() - 1) * frame_bytes * 8 / (elapsed * 1e-12);
    double offered_rate = double(frame_bytes) * 8 / (double(period) * 1e-12);
    uint64_t control_blocks = messages * uint64_t(return_blocks(size_t(message_bytes + 4)));
    uint64_t idle = env->return_samplers[size_t(camera)]->receiver.counters().idle_blocks - idle_before;
    double derived_share = return_blocks(size_t(frame_bytes)) * kReturnBlockBits * 8.0 * ps_per_ns / double(period);
    double share = ethernet_blocks / blocks;
    if (tamper.hit("ethernet_share")) share -= 0.01;

    double lag_sum_first = 0, lag_sum_last = 0, lag_max = 0;
    for (size_t i = 0; i < 3; i++) {
      lag_sum_first += double(paced[i]->lag);
      lag_sum_last += double(paced[paced.size() - 1 - i]->lag);
    }
    for (const auto* arrival : paced) lag_max = std::max(lag_max, double(arrival->lag));
    if (tamper.hit("lag")) {
      lag_max += 150e6;
      lag_sum_last += 100e6;
    }

    printf("return capacity, camera %d: %zu frames of %d bytes every %.2f us and %llu control messages of %d bytes "
           "over %.1f us\n",
           camera, frames, frame_bytes, period / 1e6, (unsigned long long)messages, message_bytes, elapsed / 1e6);
    printf("%-34s %10s %10s\n", "figure", "measured", "derived");
    printf("%-34s %10.2f %10.2f\n", "Ethernet frame bytes (Mb/s)", payload_rate / 1e6, offered_rate / 1e6);
    printf("%-34s %9.2f%% %9.2f%%\n", "Ethernet share of the pair", 100 * share, 100 * derived_share);
    printf("%-34s %9.2f%% %10s\n", "control share of the pair", 100.0 * double(control_blocks) / blocks, "");
    printf("%-34s %9.2f%% %10s\n", "idle blocks", 100.0 * double(idle) / blocks, "");
    printf("%-34s %10.1f %10s\n", "frame lag, first three (us)", lag_sum_first / 3e6, "");
    printf("%-34s %10.1f %10s\n", "frame lag, last three (us)", lag_sum_last / 3e6, "");
    printf("%-34s %10.1f %10s\n", "frame lag, worst (us)", lag_max / 1e6, "235.0");
    printf("%-34s %10u %10s\n", "downstream FIFO peak (bytes)", fifo.peak[size_t(camera)], "4096");

    env->require(std::fabs(share - derived_share) < 0.005, "capacity",
                 format("the frames took %.2f %% of the pair, the specification derives %.2f %%", 100 * share,
                        100 * derived_share));
    env->require(std::fabs(payload_rate / offered_rate - 1.0) < 0.005, "capacity",
                 format("%.2f Mb/s delivered against %.2f Mb/s offered", payload_rate / 1e6, offered_rate / 1e6));
    env->require(lag_sum_last <= lag_sum_first + 30e6, "capacity", "the frames fall further behind over the run");
    env->require(lag_max <= 235e6, "capacity", format("a frame took %.1f us from the PHY to the camera", lag_max / 1e6));
  }

  wait_push(*env);
  check_downstream_counters(*env, tamper, before, base, delivery.counts());
  delivery.finish();
  if (video) final_checks(*env, all_ports);
  tamper.finish();
  context.account(*env);
}

// Watches a receiver's abort count and keeps the time of each new abort
class AbortWatch : public Observer {
 public:
  explicit AbortWatch(const ReturnReceiver& receiver) : receiver_(receiver) {}
  void sample(uint64_t now) override {
    if (receiver_.counters().aborted > seen_) {
      seen_ = receiver_.counters().aborted;
      times.push_back(now);
    }
  }
  std::vector<uint64_t> times;

 private:
  const ReturnReceiver& receiver_;
  uint64_t seen_ = 0;
};

uint64_t write_register_timed(Environment& env, uint16_t address_written, uint32_t value) {
  uint64_t end = 0;
  env.registers.write_later(address_written, value, 0, [&end](uint64_t time) { end = time; });
  env.bench.run_while([&] { return end == 0; }, 50 * us, "a register write");
  return end;
}

void test_downstream_fifo_reset(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  CheckTamper tamper(s);
  Delivery delivery(*env, tamper);
  HostTraffic host(HostTrafficConfig{setup_seed(s) + 13, 64, 1518, 0.0});
  int camera = int(s.integer("camera", 2));
  auto& receiver = env->return_samplers[size_t(camera)]->receiver;
  AbortWatch aborts(receiver);
  env->bench.add_observer(&aborts);

  env->start();
  for (int k = 0; k < cameras; k++) delivery.set_static(k, HostTraffic::static_address(k));
  env->run_exact_frames(all_ports, 1, uint64_t(s.integer("limit_us", 3000)) * us);
  DownstreamCounters before = read_downstream_counters(*env);
  auto base = delivery.counts();

  // A long frame for every camera, then a broadcast that waits behind them
  uint64_t blocks_before = receiver.counters().data_blocks;
  for (int k = 0; k < cameras; k++) delivery.send(host.make(HostFrameKind::static_unicast, k, 1518).bytes);
  delivery.send(host.make(HostFrameKind::broadcast, 0, 200).bytes);
  env->bench.run_while([&] { return receiver.counters().data_blocks < blocks_before + 20; }, 200 * us,
                       "camera's long frame on its return pair");

  // The reset lands while that packet is on the pair
  uint64_t packets_before = delivery.arrivals[size_t(camera)].size();
  uint64_t reset_time = write_register_timed(*env, address::soft_reset, 1u << (24 + camera));
  size_t lost = delivery.forget_ethernet(camera);
  delivery.aborts[size_t(camera)]++;
  env->require(delivery.arrivals[size_t(camera)].size() == packets_before, "bench",
               "the long frame ended before the reset landed");
  printf("%s: Ethernet reset of camera %d, %zu expected frames lost with its FIFO\n", time_text(reset_time).c_str(),
         camera, lost);

  // A broadcast copied while the reset is held is kept from that camera alone
  env->bench.run_until(env->bench.now() + 3 * us);
  delivery.send(host.make(HostFrameKind::broadcast, 0, 500).bytes, {}, 1u << camera);
  env->bench.run_until(env->bench.now() + 15 * us);
  uint64_t release = write_register_timed(*env, address::soft_reset, 0);

  // The abort block leaves 2 to 67 cycles after the reset, and takes 66 more
  env->bench.run_until(env->bench.now() + 5 * us);
  uint64_t abort_time = aborts.times.empty() ? never : aborts.times.front();
  if (tamper.hit("abort_time")) abort_time += 2 * us;
  double abort_delay = aborts.times.empty() ? -1.0 : double(abort_time - reset_time) / 1e6;
  printf("abort block complete at the camera %.3f us after the reset write ended (limit 1.2 us)\n", abort_delay);
  env->require(!aborts.times.empty() && abort_time <= reset_time + 1200 * ps_per_ns, "abort",
               format("camera %d's packet was not aborted within 1.2 us of the reset (%.3f us)", camera, abort_delay));
  printf("%s: reset released\n", time_text(release).c_str());

  // Later frames for that camera arrive whole
  delivery.send(host.make(HostFrameKind::static_unicast, camera, 1518).bytes);
  delivery.send(host.make(HostFrameKind::broadcast, 0, 64).bytes);
  delivery.send(host.make(HostFrameKind::static_unicast, camera, 64).bytes);
  delivery.wait_complete(800 * us, "frames after the reset");

  wait_push(*env);
  check_downstream_counters(*env, tamper, before, base, delivery.counts());
  delivery.finish();
  final_checks(*env, all_ports);
  tamper.finish();
  context.account(*env);
}

// A frame with a good FCS over whatever length it has
std::vector<uint8_t> odd_frame(size_t length, uint64_t number) {
  std::vector<uint8_t> frame(length, 0);
  put_address(&frame[0], kBroadcastAddress);
  if (length >= 12) put_address(&frame[6], kHostAddress);
  for (size_t i = 12; i + 4 < length; i++) frame[i] = uint8_t(number * 13 + i);
  set_fcs(frame);
  return frame;
}

void test_ethernet_bad_fcs_down(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  CheckTamper tamper(s);
  Delivery delivery(*env, tamper);
  HostTraffic host(HostTrafficConfig{setup_seed(s) + 17, 64, 1518, 0.0});

  env->start();
  delivery.set_static(1, HostTraffic::static_address(1));
  env->run_exact_frames(all_ports, 1, uint64_t(s.integer("limit_us", 3000)) * us);
  DownstreamCounters before = read_downstream_counters(*env);
  auto base = delivery.counts();

  auto good = [&](int length) { delivery.send(host.make(HostFrameKind::broadcast, 0, length).bytes); };
  auto with_error = [&](std::vector<uint8_t> bytes, int error_byte) {
    RgmiiSendOptions options;
    options.error_byte = error_byte;
    delivery.send(bytes, options);
  };

  good(100);
  delivery.send(host.make(HostFrameKind::broadcast, 0, 100, false).bytes);
  delivery.send(host.make(HostFrameKind::static_unicast, 1, 300).bytes);
  delivery.send(host.make(HostFrameKind::static_unicast, 1, 1518, false).bytes);
  good(64);
  with_error(host.make(HostFrameKind::broadcast, 0, 200).bytes, 30);
  with_error(host.make(HostFrameKind::broadcast, 0, 64).bytes, 0);
  with_error(host.make(HostFrameKind::broadcast, 0, 64).bytes, 63);
  good(64);
  with_error(host.make(HostFrameKind::broadcast, 0, 80, false).bytes, 40);
  delivery.send(odd_frame(63, 1));
  delivery.send(odd_frame(20, 2));
  good(1518);
  delivery.send(odd_frame(1519, 3));
  delivery.send(odd_frame(2000, 4));
  good(64);
  delivery.send(odd_frame(64, 5));
  delivery.send(odd_frame(1518, 6));
  delivery.wait_complete(800 * us, "the good frames");

  wait_push(*env);
  check_downstream_counters(*env, tamper, before, base, delivery.counts());
  delivery.finish();
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  tamper.finish();
  context.account(*env);
}

void test_control_downstream(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  CheckTamper tamper(s);
  Delivery delivery(*env, tamper);
  HostTraffic host(HostTrafficConfig{setup_seed(s) + 19, 64, 1518, 0.0});

  env->start();
  for (int k = 0; k < cameras; k++) delivery.set_static(k, HostTraffic::static_address(k));
  env->run_exact_frames(all_ports, 1, uint64_t(s.integer("limit_us", 3000)) * us);
  DownstreamCounters before = read_downstream_counters(*env);
  auto base = delivery.counts();

  auto tx_status = [&](int k) {
    TxStatus status = env->mailbox.tx_status(k);
    status.queue_free = tamper.value("queue_free", status.queue_free);
    return status;
  };
  for (int k = 0; k < cameras; k++) {
    TxStatus status = tx_status(k);
    printf("camera %d TX_STATUS at idle: %u free, refused %d, %u refusals\n", k, status.queue_free, status.refused,
           status.refused_count);
    env->require(status.queue_free == 512 && !status.refused && status.refused_count == 0, "tx status",
                 format("camera %d TX_STATUS reads %u free words, refused %d, count %u at idle", k, status.queue_free,
                        status.refused, status.refused_count));
  }

  // Messages of 4 to 64 bytes to every camera, in turn. On an idle pair the
  // message starts 68 to 133 cycles after its last word is queued, which is
  // at most 18 cycles after the TX_CONTROL write.
  const std::vector<std::vector<int>> lengths = {{4, 64, 32}, {8, 60, 4}, {16, 44, 64}, {24, 52, 12}};
  uint64_t number = 0;
  for (size_t round = 0; round < 3; round++)
    for (int k = 0; k < cameras; k++) {
      int length = lengths[size_t(k)][round];
      size_t arrived = delivery.arrivals[size_t(k)].size();
      uint64_t written = delivery.send_control(k, uint8_t(0x10 * k + round), message_payload(number++, size_t(length)));
      env->bench.run_while([&] { return delivery.arrivals[size_t(k)].size() == arrived; }, 20 * us,
                           "a control message on an idle pair");
      uint64_t limit = written + uint64_t(18 + 133 + 1 + 66 * return_blocks(size_t(length + 4)) + 2) * 8 * ps_per_ns;
      uint64_t ended = delivery.arrivals[size_t(k)].back().time;
      if (tamper.hit("message_latency")) ended += 2 * us;
      env->require(ended <= limit, "latency",
                   format("camera %d: a %d-byte message ended %.3f us after its send, limit %.3f us", k, length,
                          (ended - written) / 1e6, (limit - written) / 1e6));
    }
  delivery.wait_complete(50 * us, "messages to every camera");

  // A message sent while a long frame is on the pair goes ahead of the next frame
  int camera = int(s.integer("camera", 1));
  auto& receiver = env->return_samplers[size_t(camera)]->receiver;
  uint64_t blocks_before = receiver.counters().data_blocks;
  size_t arrived = delivery.arrivals[size_t(camera)].size();
  delivery.send(host.make(HostFrameKind::static_unicast, camera, 1518).bytes);
  delivery.send(host.make(HostFrameKind::static_unicast, camera, 1518).bytes);
  env->bench.run_while([&] { return receiver.counters().data_blocks < blocks_before + 10; }, 100 * us,
                       "the first frame on the pair");
  delivery.send_control(camera, 0x77, message_payload(99, 16));
  TxStatus waiting = tx_status(camera);
  bool first_done = delivery.arrivals[size_t(camera)].size() > arrived;
  printf("TX_STATUS with a 16-byte message queued behind a frame: %u free%s\n", waiting.queue_free,
         first_done ? " (the frame had already ended, so the figure proves nothing)" : "");
  env->require(!first_done, "bench", "the first frame ended before TX_STATUS was read");
  env->require(waiting.queue_free == 512 - 5, "tx status",
               format("camera %d TX_STATUS reads %u free words with a 5-word message queued", camera,
                      waiting.queue_free));
  delivery.wait_complete(400 * us, "the frames around the message");
  std::vector<PacketKind> order;
  for (size_t i = arrived; i < delivery.arrivals[size_t(camera)].size(); i++)
    order.push_back(delivery.arrivals[size_t(camera)][i].kind);
  if (tamper.hit("message_first") && order.size() == 3) std::swap(order[1], order[2]);
  bool ahead = order == std::vector<PacketKind>{PacketKind::ethernet, PacketKind::control, PacketKind::ethernet};
  printf("camera %d order: %s\n", camera, ahead ? "frame, message, frame" : "not frame, message, frame");
  env->require(ahead, "priority", "the message did not go between the two frames");

  // Refused sends: illegal lengths, then a queue held in reset by the
  // camera's sys soft reset. Neither reaches the pair.
  auto refused_send = [&](int k, uint32_t control, const char* why) {
    TxStatus old = tx_status(k);
    env->registers.write(address::mailbox(k, address::tx_control), control);
    TxStatus now = tx_status(k);
    printf("camera %d send with %s: refused %d, refusals %u to %u, %u free\n", k, why, now.refused, old.refused_count,
           now.refused_count, now.queue_free);
    env->require(now.refused && ((now.refused_count - old.refused_count) & 0xFF) == 1, "refused",
                 format("camera %d: a send with %s was not refused and counted", k, why));
    return now;
  };
  refused_send(0, 1u << 31 | 6u << 16 | 0x21, "6 bytes");
  refused_send(0, 1u << 31 | 68u << 16 | 0x22, "68 bytes");
  refused_send(0, 1u << 31 | 0u << 16 | 0x23, "no payload");
  env->mailbox.clear_refused(0);
  TxStatus cleared = tx_status(0);
  env->require(!cleared.refused && cleared.refused_count == 3 && cleared.queue_free == 512, "refused",
               format("after the clear camera 0 TX_STATUS shows refused %d, %u refusals, %u free", cleared.refused,
                      cleared.refused_count, cleared.queue_free));

  int held = int(s.integer("held_camera", 3));
  // The port's outputs go low at once, which may cut a line
  env->checks[size_t(held)]->expect_break(env->bench.now(), 1500 * us);
  env->monitors[size_t(held)]->excuse_until(env->bench.now() + 100 * us);
  env->registers.write(address::soft_reset, 1u << (16 + held));
  env->mailbox.send(held, 0x31, message_payload(7, 8));
  TxStatus in_reset = tx_status(held);
  printf("camera %d with its queue in reset: %u free, refused %d, %u refusals\n", held, in_reset.queue_free,
         in_reset.refused, in_reset.refused_count);
  env->require(in_reset.queue_free == 0 && in_reset.refused && in_reset.refused_count == 1, "refused",
               format("camera %d: a send into a queue in reset shows %u free, refused %d, %u refusals", held,
                      in_reset.queue_free, in_reset.refused, in_reset.refused_count));
  env->registers.write(address::soft_reset, 0);
  env->mailbox.clear_refused(held);
  env->bench.run_until(env->bench.now() + 20 * us);
  delivery.send_control(held, 0x32, message_payload(8, 20));
  delivery.wait_complete(100 * us, "the message after the queue reset");

  wait_push(*env);
  check_downstream_counters(*env, tamper, before, base, delivery.counts());
  delivery.finish();
  env->wait_exact(all_ports, 2000 * us);
  final_checks(*env, all_ports & ~(1u << held));
  tamper.finish();
  context.account(*env);
}

// Clause 22 PHY on MDC and MDIO. It samples MDIO on the rising edge of MDC
// and drives the turnaround zero and the read data 10 ns after a rising edge.
class MdioPhy : public Observer {
 public:
  struct Frame {
    bool read;
    int phy, reg;
    uint16_t data;
    int preamble;
  };

  MdioPhy(Bench& bench, int address) : bench_(bench), address_(address) {
    registers[0] = 0x1140;
    registers[1] = 0x796D;
    registers[2] = 0x0022;
    registers[3] = 0x1622;
  }

  std::array<uint16_t, 32> registers{};
  std::vector<Frame> frames;
  uint64_t min_period = never, min_high = never, min_low = never;
  uint64_t setup_violations = 0, hold_violations = 0, contention = 0, turnaround_driven = 0;
  uint64_t read_turnaround_bad = 0, write_turnaround_bad = 0;
  bool flip_read_bit = false;

  void sample(uint64_t now) override {
    Vtb_top& top = bench_.top();
    uint8_t mdc = top.mdc & 1, mdio = top.mdio_out & 1;
    if (driving_ && mdio != drive_value_ && now >= drive_since_ + 2 * ps_per_ns) contention++;
    if (!driving_ && mdio != last_mdio_) {
      if (now < last_rise_ + 10 * ps_per_ns) hold_violations++;
      last_change_ = now;
    }
    last_mdio_ = mdio;
    if (mdc == last_mdc_) return;
    last_mdc_ = mdc;
    if (!mdc) {
      if (last_rise_) min_high = std::min(min_high, now - last_rise_);
      last_fall_ = now;
      if (state_ == State::turnaround && count_ == 0) probe_turnaround();
      return;
    }
    if (last_rise_) min_period = std::min(min_period, now - last_rise_);
    if (last_fall_) min_low = std::min(min_low, now - last_fall_);
    if (!driving_ && last_change_ && now < last_change_ + 10 * ps_per_ns) setup_violations++;
    last_rise_ = now;
    rise(mdio);
  }

 private:
  enum class State { preamble, start, fields, turnaround, write_data, read_data };

  // With a pull-up alone a released line and a driven 1 look the same. For
  // the first turnaround bit we pull the line down in the middle of the low
  // MDC phase, note what it reads, and restore the pull-up 60 ns before the
  // rising edge. A released line reads 0 then 1, a driven one the same twice.
  void probe_turnaround() {
    uint64_t fall = bench_.now();
    bench_.at(fall + 40 * ps_per_ns, [this] { bench_.top().phy_mdio_pull_down = 1; });
    bench_.at(fall + 140 * ps_per_ns, [this] {
      pulled_down_ = bench_.top().mdio_out & 1;
      bench_.top().phy_mdio_pull_down = 0;
    });
  }

  void drive(bool enable, bool value) {
    bench_.at(bench_.now() + 10 * ps_per_ns, [this, enable, value] {
      bench_.top().phy_mdio_enable = enable;
      bench_.top().phy_mdio_data = value;
      driving_ = enable;
      drive_value_ = value;
      drive_since_ = bench_.now();
    });
  }

  void rise(uint8_t bit) {
    switch (state_) {
      case State::preamble:
        if (bit) ones_++;
        else if (ones_ >= 32) state_ = State::start;
        else ones_ = 0;
        break;
      case State::start:
        if (bit) {
          state_ = State::fields;
          count_ = 0;
          fields_ = 0;
        } else {
          reset();
        }
        break;
      case State::fields:
        fields_ = fields_ << 1 | bit;
        if (++count_ == 12) {
          frame_ = {(fields_ >> 10) == 2, int(fields_ >> 5 & 0x1F), int(fields_ & 0x1F), 0, ones_};
          if ((fields_ >> 10) != 1 && (fields_ >> 10) != 2) {
            reset();
            break;
          }
          state_ = State::turnaround;
          count_ = 0;
        }
        break;
      case State::turnaround:
        // Read: the station releases the first bit and the PHY drives the
        // second low. Write: the station drives 1 then 0.
        if (count_++ == 0) {
          bool released = !pulled_down_ && bit;
          bool driven_high = pulled_down_ && bit;
          if (frame_.read && !released) turnaround_driven++;
          if (!frame_.read && !driven_high) write_turnaround_bad++;
          if (frame_.read && frame_.phy == address_) drive(true, false);
          break;
        }
        if (frame_.read && frame_.phy == address_ && bit) read_turnaround_bad++;
        if (!frame_.read && bit) write_turnaround_bad++;
        state_ = frame_.read ? State::read_data : State::write_data;
        count_ = 0;
        frame_.data = 0;
        if (frame_.read && frame_.phy == address_) {
          read_value_ = registers[size_t(frame_.reg)];
          if (flip_read_bit) read_value_ ^= 0x0100;
          drive(true, read_value_ >> 15 & 1);
        }
        break;
      case State::write_data:
        frame_.data = uint16_t(frame_.data << 1 | bit);
        if (++count_ == 16) {
          if (frame_.phy == address_) registers[size_t(frame_.reg)] = frame_.data;
          frames.push_back(frame_);
          reset();
        }
        break;
      case State::read_data:
        frame_.data = uint16_t(frame_.data << 1 | bit);
        count_++;
        if (frame_.phy == address_) {
          if (count_ < 16) drive(true, read_value_ >> (15 - count_) & 1);
          else drive(false, false);
        }
        if (count_ == 16) {
          frames.push_back(frame_);
          reset();
        }
        break;
    }
  }

  void reset() {
    state_ = State::preamble;
    ones_ = 0;
  }

  Bench& bench_;
  int address_;
  State state_ = State::preamble;
  int ones_ = 0, count_ = 0;
  uint32_t fields_ = 0;
  Frame frame_{};
  uint16_t read_value_ = 0;
  bool pulled_down_ = false;
  uint8_t last_mdc_ = 0, last_mdio_ = 1;
  uint64_t last_rise_ = 0, last_fall_ = 0, last_change_ = 0, drive_since_ = 0;
  bool driving_ = false, drive_value_ = false;
};

constexpr uint16_t phy_control_address = 0x0034;

void test_mdio(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  CheckTamper tamper(s);
  int phy_address = int(s.integer("phy_address", 1));
  MdioPhy phy(env->bench, phy_address);
  env->bench.add_observer(&phy);
  phy.flip_read_bit = tamper.hit("read_data");

  // PHY_RESET_N is low while sys is in reset
  bool low_in_reset = true;
  env->bench.at(2 * us, [&] { low_in_reset = !(env->bench.top().phy_reset_n & 1); });
  env->start();
  env->require(tamper.value("reset_in_sys", low_in_reset ? 0 : 1) == 0, "phy reset", "PHY_RESET_N was high while sys was in reset");
  env->require(env->bench.top().phy_reset_n & 1, "phy reset", "PHY_RESET_N is low after reset with PHY_CONTROL 0");

  env->mailbox.mdio_write(phy_address, 4, 0x01E1);
  uint16_t value4 = env->mailbox.mdio_read(phy_address, 4);
  uint32_t access = env->registers.read(address::mdio_access);
  uint16_t value2 = env->mailbox.mdio_read(phy_address, 2);
  env->mailbox.mdio_write(phy_address, 0, 0x9140);
  uint16_t value0 = env->mailbox.mdio_read(phy_address, 0);
  uint16_t absent = env->mailbox.mdio_read(phy_address ^ 4, 2);
  printf("MDIO: register 4 reads 0x%04x, register 2 0x%04x, register 0 0x%04x, PHY %d 0x%04x, MDIO_ACCESS 0x%08x\n",
         value4, value2, value0, phy_address ^ 4, absent, access);
  env->require(value4 == 0x01E1 && value0 == 0x9140, "mdio", "a written register did not read back");
  env->require(value2 == 0x0022, "mdio", format("PHY identifier read as 0x%04x", value2));
  env->require(absent == 0xFFFF, "mdio", format("an absent PHY read as 0x%04x, the pull-up gives 0xffff", absent));
  uint32_t expected_access = uint32_t(1) << 26 | uint32_t(phy_address) << 21 | 4u << 16 | 0x01E1;
  env->require(access == expected_access, "mdio",
               format("MDIO_ACCESS reads 0x%08x after the read, expected 0x%08x", access, expected_access));

  // The frames as the PHY saw them
  const std::vector<MdioPhy::Frame> expected = {{false, phy_address, 4, 0x01E1, 32}, {true, phy_address, 4, 0x01E1, 32},
                                                {true, phy_address, 2, 0x0022, 32}, {false, phy_address, 0, 0x9140, 32},
                                                {true, phy_address, 0, 0x9140, 32}, {true, phy_address ^ 4, 2, 0xFFFF, 32}};
  env->require(phy.frames.size() == expected.size(), "mdio",
               format("the PHY saw %zu frames, expected %zu", phy.frames.size(), expected.size()));
  for (size_t i = 0; i < std::min(phy.frames.size(), expected.size()); i++) {
    const auto& seen = phy.frames[i];
    const auto& want = expected[i];
    printf("MDIO frame %zu: %s PHY %d register %d data 0x%04x after %d preamble ones\n", i, seen.read ? "read" : "write",
           seen.phy, seen.reg, seen.data, seen.preamble);
    env->require(seen.read == want.read && seen.phy == want.phy && seen.reg == want.reg &&
                     (seen.read || seen.data == want.data) && seen.preamble >= 32,
                 "mdio", format("MDIO frame %zu differs from the command", i));
  }

  uint64_t min_period = phy.min_period;
  if (tamper.hit("mdc_period")) min_period = 390 * ps_per_ns;
  printf("MDC: shortest period %.1f ns, high %.1f ns, low %.1f ns; setup violations %llu, hold %llu, contention %llu, "
         "driven read turnaround %llu, bad second read turnaround %llu, bad write turnaround %llu\n",
         min_period / 1e3, phy.min_high / 1e3, phy.min_low / 1e3, (unsigned long long)phy.setup_violations,
         (unsigned long long)phy.hold_violations, (unsigned long long)phy.contention,
         (unsigned long long)phy.turnaround_driven, (unsigned long long)phy.read_turnaround_bad,
         (unsigned long long)phy.write_turnaround_bad);
  env->require(min_period >= 400 * ps_per_ns && phy.min_high >= 160 * ps_per_ns && phy.min_low >= 160 * ps_per_ns,
               "mdc", "MDC faster than 2.5 MHz or with a high or low time under 160 ns");
  env->require(phy.setup_violations == 0 && phy.hold_violations == 0, "mdio",
               "MDIO changed within 10 ns of a rising MDC edge");
  env->require(phy.contention == 0 && phy.turnaround_driven == 0, "mdio",
               "the bridge drove MDIO while the PHY did, or in the first turnaround bit of a read");
  env->require(phy.read_turnaround_bad == 0, "mdio", "the second turnaround bit of a read was not 0");
  env->require(phy.write_turnaround_bad == 0, "mdio", "the turnaround bits of a write were not driven 1 then 0");

  // PHY_RESET_N follows PHY_CONTROL bit 8
  env->registers.write(phy_control_address, 1u << 8);
  env->bench.run_until(env->bench.now() + 1 * us);
  bool held_low = !(env->bench.top().phy_reset_n & 1);
  env->registers.write(phy_control_address, 0);
  env->bench.run_until(env->bench.now() + 1 * us);
  bool released = env->bench.top().phy_reset_n & 1;
  if (tamper.hit("phy_reset")) held_low = false;
  printf("PHY_RESET_N with PHY_CONTROL bit 8 set: %d, cleared: %d\n", !held_low, released);
  env->require(held_low && released, "phy reset", "PHY_RESET_N does not follow PHY_CONTROL bit 8");
  tamper.finish();
  context.account(*env);
}

// Sends a frame from the PHY in the first rgmii_rx_clk cycle after the
// receive reset ends: the PHY puts a queued byte on the pins a quarter
// period ahead of the next rising RXC edge
void send_after_rgmii_reset(Environment& env, Delivery& delivery, const std::vector<uint8_t>& frame,
                            const std::string& what) {
  Vtb_top& top = env.bench.top();
  env.require(!env.phy.sending(), "bench", "the PHY was still sending when the receive reset ended");
  env.bench.run_while([&] { return top.rgmii_rx_rst_seen & 1; }, 100 * us, what + " to end");
  delivery.send(frame);
  printf("%s: %s ended, frame queued for the next rising RXC edge\n", time_text(env.bench.now()).c_str(), what.c_str());
}

void test_reset_rgmii_rx(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  CheckTamper tamper(s);
  Delivery delivery(*env, tamper);
  HostTraffic host(HostTrafficConfig{setup_seed(s) + 23, 64, 1518, 0.0});
  Vtb_top& top = env->bench.top();

  env->start();
  for (int k = 0; k < cameras; k++) delivery.set_static(k, HostTraffic::static_address(k));
  env->run_exact_frames(all_ports, 1, uint64_t(s.integer("limit_us", 3000)) * us);
  uint32_t tx_before = env->registers.read(address::mac_tx_frames);
  size_t transmitted_before = delivery.transmitted_frames.size();
  std::array<uint32_t, cameras> down_before{};
  for (int k = 0; k < cameras; k++) down_before[size_t(k)] = read_camera(*env, k, address::down_frames);

  // SOFT_RESET bit 28 lands while a frame is on the wire, then while one is
  // copied to the downstream FIFOs. Neither frame reaches a camera.
  struct Cut {
    const char* name;
    uint64_t delay;
  };
  for (const Cut& cut : {Cut{"on the wire", 0}, Cut{"being copied", 13 * us}}) {
    env->phy.send(host.make(HostFrameKind::broadcast, 0, 1518).bytes);
    env->bench.run_until(env->bench.now() + cut.delay);
    uint64_t asserted = write_register_timed(*env, address::soft_reset, 1u << 28);
    env->require(top.rgmii_rx_rst_seen & 1, "rgmii_rx reset", "SOFT_RESET bit 28 did not reset the receive side");
    printf("%s: rgmii_rx soft reset with a frame %s\n", time_text(asserted).c_str(), cut.name);
    env->bench.run_while([&] { return env->phy.sending(); }, 50 * us, "the cut frame to end");
    env->registers.write_later(address::soft_reset, 0);
    send_after_rgmii_reset(*env, delivery, host.make(HostFrameKind::broadcast, 1, 64).bytes, "the soft reset");
    delivery.wait_complete(300 * us, "the frame in the first cycle after the reset");
  }

  // RXC stops for 10 us in mid-frame. The clock monitor holds the receive
  // side in reset until it has seen a whole good window.
  env->phy.send(host.make(HostFrameKind::broadcast, 0, 1518).bytes);
  env->bench.run_until(env->bench.now() + 4 * us);
  env->bench.run_while([&] { return top.rgmii_rxc & 1; }, 1 * us, "RXC low");
  top.hold_rgmii_rxc_low = 1;
  uint64_t stopped = env->bench.now();
  env->bench.run_until(stopped + 2 * us);
  uint32_t global = env->registers.read(address::global_status);
  bool reset_seen = top.rgmii_rx_rst_seen & 1;
  env->bench.run_until(stopped + 10 * us);
  env->bench.run_while([&] { return top.rgmii_rxc & 1; }, 1 * us, "RXC low");
  top.hold_rgmii_rxc_low = 0;
  printf("%s: RXC stopped for %.1f us, GLOBAL_STATUS 0x%04x, receive reset %d\n", time_text(stopped).c_str(),
         (env->bench.now() - stopped) / 1e6, address::low(global), reset_seen);
  env->require(!(global >> 2 & 1) && reset_seen, "rgmii_rx reset",
               "the stopped RXC neither cleared the clock good bit nor reset the receive side");
  send_after_rgmii_reset(*env, delivery, host.make(HostFrameKind::broadcast, 2, 64).bytes, "the clock monitor's reset");
  delivery.wait_complete(300 * us, "the frame in the first cycle after the clock returned");

  // Traffic both ways again, and counters from here
  wait_push(*env);
  DownstreamCounters before = read_downstream_counters(*env);
  auto base = delivery.counts();
  for (int k = 0; k < cameras; k++) delivery.send(host.make(HostFrameKind::static_unicast, k, 0).bytes);
  delivery.send(host.make(HostFrameKind::broadcast, 3, 64).bytes);
  delivery.wait_complete(800 * us, "frames after the resets");
  wait_push(*env);
  check_downstream_counters(*env, tamper, before, base, delivery.counts());

  // The three cut frames were never delivered or counted
  for (int k = 0; k < cameras; k++) {
    uint32_t down = read_camera(*env, k, address::down_frames) - down_before[size_t(k)];
    uint64_t expected = delivery.copies[size_t(k)];
    down = tamper.value("cut_frames", down);
    env->require(down == expected, "rgmii_rx reset",
                 format("camera %d DOWN_FRAMES grew by %u, the frames outside the resets were %llu", k, down,
                        (unsigned long long)expected));
  }

  // The transmit side carried on through every receive reset
  uint32_t tx_after = env->registers.read(address::mac_tx_frames);
  uint64_t tx_errors = 0;
  for (size_t i = transmitted_before; i < delivery.transmitted_frames.size(); i++)
    tx_errors += delivery.transmitted_frames[i].error || !fcs_ok(delivery.transmitted_frames[i].bytes.data(),
                                                                 delivery.transmitted_frames[i].bytes.size());
  printf("RGMII transmit over the resets: MAC_TX_FRAMES %u to %u, %zu frames seen, %llu bad\n", tx_before, tx_after,
         delivery.transmitted_frames.size() - transmitted_before, (unsigned long long)tx_errors);
  env->require(tx_after != tx_before && tx_errors == 0, "transmit", "upstream frames stopped or broke over the resets");

  delivery.finish();
  final_checks(*env, all_ports);
  tamper.finish();
  context.account(*env);
}

// Records camera k's return pair bit by bit from a given time, as its sampler sees it
class ReturnRecorder : public Observer {
 public:
  ReturnRecorder(Vtb_top& top, int camera) : top_(top), camera_(camera) {}
  void sample(uint64_t now) override {
    uint8_t clock = (camera_ == 0 ? top_.vid0_clk : camera_ == 1 ? top_.vid1_clk : camera_ == 2 ? top_.vid2_clk : top_.vid3_clk) & 1;
    if (clock == last_clock_) return;
    last_clock_ = clock;
    if (!clock || now < from) return;
    uint8_t bit = (camera_ == 0 ? top_.cam0_ret_p : camera_ == 1 ? top_.cam1_ret_p : camera_ == 2 ? top_.cam2_ret_p
                                                                                                    : top_.cam3_ret_p) & 1;
    bits.push_back(bit);
  }
  uint64_t from = never;
  std::vector<uint8_t> bits;

 private:
  Vtb_top& top_;
  int camera_;
  uint8_t last_clock_ = 0;
};

// Decodes a stream that starts in the reset, at each possible block start.
// Lock comes from 64 primed headers with all-zero payload bits, which also
// leave the zero scrambler history that the framer starts from after a reset.
std::vector<ReturnPacket> decode_after_reset(const std::vector<uint8_t>& bits, int& offset_found) {
  for (int offset = 0; offset < 2 * kReturnBlockBits && size_t(offset) < bits.size(); offset++) {
    ReturnReceiver receiver;
    for (int block = 0; block < kLockHeaders + 1; block++) {
      receiver.bit(1);
      receiver.bit(0);
      for (int i = 0; i < 64; i++) receiver.bit(0);
    }
    uint64_t invalid = receiver.counters().invalid_blocks;
    for (size_t i = size_t(offset); i < bits.size(); i++) receiver.bit(bits[i]);
    if (receiver.locked() && receiver.counters().invalid_blocks == invalid && receiver.counters().idle_blocks > 0) {
      offset_found = offset;
      return {receiver.packets().begin(), receiver.packets().end()};
    }
  }
  offset_found = -1;
  return {};
}

void test_reset_sys_ethernet(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  CheckTamper tamper(s);
  Delivery delivery(*env, tamper);
  HostTraffic host(HostTrafficConfig{setup_seed(s) + 29, 64, 1518, 0.0});
  Vtb_top& top = env->bench.top();
  int camera = int(s.integer("camera", 0));
  ReturnRecorder recorder(top, camera);
  env->bench.add_observer(&recorder);

  env->start();
  for (int k = 0; k < cameras; k++) delivery.set_static(k, HostTraffic::static_address(k));
  uint64_t limit = uint64_t(s.integer("limit_us", 3000)) * us;
  env->run_exact_frames(all_ports, 1, limit);
  env->bench.run_while([&] { return delivery.learned != 0xF; }, limit, "a frame from every camera on RGMII");

  // Frames in every downstream FIFO, then a long upstream frame on RGMII
  // transmit and a downstream frame on receive when sys goes down
  for (int k = 0; k < cameras; k++) delivery.send(host.make(HostFrameKind::static_unicast, k, 1000).bytes);
  env->bench.run_while([&] { return env->phy.sending(); }, 100 * us, "the PHY to send the frames");
  env->bench.run_until(env->bench.now() + 15 * us);
  break_all(*env, all_ports);
  quiet_bus(*env);
  auto transmitting = [&] { return bool(top.rgmii_tx_ctl & 1); };
  uint64_t long_frame = 0;
  for (int attempt = 0; attempt < 40 && !long_frame; attempt++) {
    env->bench.run_while([&] { return transmitting(); }, 100 * us, "RGMII transmit to go idle");
    env->bench.run_while([&] { return !transmitting(); }, 400 * us, "a frame on RGMII transmit");
    uint64_t begun = env->bench.now();
    env->bench.run_until(begun + 1 * us);
    if (transmitting()) long_frame = begun;
  }
  if (!long_frame) throw TestAbort("no long upstream frame to cut");
  env->require(!env->phy.sending(), "bench", "the PHY was busy before the sys reset");
  env->phy.send(host.make(HostFrameKind::broadcast, 0, 300).bytes);
  env->bench.run_until(env->bench.now() + 1 * us);
  for (auto& monitor : env->monitors) monitor->excuse_until(env->bench.now() + 20 * us);
  size_t transmitted_before = delivery.transmitted_frames.size();
  top.hold_sys_pll_unlocked = 1;
  uint64_t reset_start = env->bench.now();
  uint64_t tx_active = 0;
  env->bench.run_while([&] {
    if (env->bench.now() > reset_start + 200 * ps_per_ns && (top.sys_rst_seen & 1) && ((top.rgmii_tx_ctl & 1) || top.rgmii_txd))
      tx_active++;
    return env->bench.now() < reset_start + 2 * us;
  }, 3 * us, "the sys reset");
  top.hold_sys_pll_unlocked = 0;
  for (int k = 0; k < cameras; k++) {
    delivery.forget_ethernet(k);
    delivery.steering.set_static(k, 0, false);
  }
  recorder.from = env->bench.now();

  // A mailbox send is the SPI frame that starts in the first cycle after the reset
  uint64_t end = wait_fall(*env, [&] { return top.sys_rst_seen & 1; }, 200 * us, "the sys reset");
  uint8_t kind = 0x5A;
  unsigned length = 16;
  bool sent = false;
  env->registers.write_later(address::mailbox(camera, address::tx_control), 1u << 31 | length << 16 | kind, end + 1,
                             [&](uint64_t) { sent = true; });
  env->bench.run_while([&] { return !sent; }, 50 * us, "the send after the sys reset");
  env->require(env->spi.last_start() == end + 1, "bench", "the send after the sys reset did not start at once");
  uint32_t id = env->registers.read(address::id);
  TxStatus status = env->mailbox.tx_status(camera);
  auto words = env->registers.read_burst(address::mailbox(camera, address::tx_data), int(length / 4));
  std::vector<uint8_t> payload;
  for (uint32_t word : words)
    for (int i = 0; i < 4; i++) payload.push_back(uint8_t(word >> (8 * i)));
  env->check_frame_status = true;
  printf("sys reset from %s to %s; the send that followed at once: TX_STATUS %u free, refused %d; ID 0x%08x; RGMII "
         "transmit active in %llu evaluations during the reset\n",
         time_text(reset_start).c_str(), time_text(end).c_str(), status.queue_free, status.refused, id,
         (unsigned long long)tx_active);
  env->require(id == 0x45535258, "sys reset", format("ID reads 0x%08x after the reset", id));
  env->require(!status.refused && status.refused_count == 0, "sys reset", "the send in the first cycle was refused");
  env->require(tx_active == 0, "sys reset", "RGMII transmit was not low while sys was in reset");

  // The message on the pair, decoded from the first block after the reset
  env->bench.run_until(env->bench.now() + 20 * us);
  auto expected = control_packet(kind, payload);
  if (tamper.hit("first_message")) expected[5] ^= 1;
  int offset = -1;
  auto packets = decode_after_reset(recorder.bits, offset);
  bool found = false;
  for (const auto& packet : packets) found = found || (packet.kind == PacketKind::control && packet.bytes == expected);
  printf("camera %d's pair after the reset: block start found %d bits after release, %zu packets, the message %s\n",
         camera, offset, packets.size(), found ? "among them" : "missing");
  env->require(found, "sys reset", "the message sent in the first cycle after the sys reset did not leave whole");

  // Upstream: one frame cut at most, and every later frame whole
  uint64_t bad = 0;
  for (size_t i = transmitted_before; i < delivery.transmitted_frames.size(); i++) {
    const auto& frame = delivery.transmitted_frames[i];
    bool good = !frame.error && fcs_ok(frame.bytes.data(), frame.bytes.size());
    if (!good && frame.end_ps <= double(end)) continue;
    bad += !good;
  }
  env->require(bad == 0, "transmit", format("%llu bad frames on RGMII transmit after the sys reset", (unsigned long long)bad));

  // Downstream again once every receiver has found block lock
  env->write_geometry();
  for (int k = 0; k < cameras; k++) delivery.set_static(k, HostTraffic::static_address(k));
  env->bench.run_until(env->bench.now() + 100 * us);
  delivery.rebase_receivers();
  DownstreamCounters before = read_downstream_counters(*env);
  auto base = delivery.counts();
  for (int k = 0; k < cameras; k++) delivery.send(host.make(HostFrameKind::static_unicast, k, 0).bytes);
  delivery.send(host.make(HostFrameKind::broadcast, 2, 64).bytes);
  delivery.wait_complete(800 * us, "frames after the sys reset");
  wait_push(*env);
  check_downstream_counters(*env, tamper, before, base, delivery.counts());
  delivery.finish();
  recover(*env, all_ports, "sys reset");
  final_checks(*env, 0);
  tamper.finish();
  context.account(*env);
}

// ethernet_overflow

// A frame of a backlog that a camera releases at once, with the camera's
// source address and its number in bytes 14 and 15
std::vector<uint8_t> backlog_frame(int camera, int number, int length) {
  std::vector<uint8_t> frame(size_t(length), 0);
  put_address(&frame[0], kHostAddress);
  put_address(&frame[6], camera_address(camera));
  frame[12] = 0x88;
  frame[13] = 0xB5;
  frame[14] = 0xBA;
  frame[15] = uint8_t(number);
  for (int i = 16; i < length - 4; i++) frame[size_t(i)] = uint8_t(7 * i + 13 * number + camera);
  return with_fresh_fcs(frame);
}

void test_ethernet_overflow(Context& context) {
  const Settings& s = context.settings;
  UpstreamSetup up = upstream_setup(s);
  int backlog = int(s.integer("backlog_frames", 12));
  auto env = context.environment(up.setup);
  CheckTamper tamper(s);
  RgmiiLog log;
  log.install(*env, context);
  join_traffic(*env, up, uint64_t(s.integer("limit_us", 3000)) * us);

  // Four cameras that each release a backlog of 1,518-byte frames offer far
  // more than the merge's 1 Gb/s, so their upstream FIFOs overflow. Which
  // frames are lost depends on the merge's timing, so the check excuses
  // missing frames and requires at the end that exactly as many were missing
  // as the cameras counted.
  for (int k = 0; k < cameras; k++) {
    auto& link = *env->links[size_t(k)];
    uint64_t word = link.clock.word_at(double(env->bench.now())) + 150;
    for (int i = 0; i < backlog; i++) link.camera.queue_ethernet(backlog_frame(k, i, kEthernetMax), word);
    env->merge.allow_overflow(k, 1000);
  }
  printf("%d frames of 1,518 bytes queued on every camera at %s\n", backlog, time_text(env->bench.now()).c_str());

  while (env->bench.now() < up.stop) env->bench.run_until(std::min(up.stop, env->bench.now() + 50 * us));
  drain_traffic(*env, up);

  check_upstream_counters(*env, log, {UpCheck::total, UpCheck::total, UpCheck::total, UpCheck::total});
  const auto& stats = env->merge.stats();
  for (int k = 0; k < cameras; k++) {
    const auto& reference = env->links[size_t(k)]->reference.counters();
    uint32_t overflow = tamper.value("overflow_count", address::low(read_camera(*env, k, address::up_drops)));
    printf("camera %d: %u frames dropped for lack of room, %llu missing on RGMII\n", k, overflow,
           (unsigned long long)stats.overflows[size_t(k)]);
    env->require(overflow > 0, "UP_DROPS", format("camera %d: no frame dropped for lack of room", k));
    env->require(stats.overflows[size_t(k)] == overflow, "merge",
                 format("camera %d: %llu frames missing on RGMII, %u counted as overflows", k,
                        (unsigned long long)stats.overflows[size_t(k)], overflow));
    env->require(stats.frames[size_t(k)] + stats.overflows[size_t(k)] == reference.ethernet_delivered, "merge",
                 format("camera %d: %llu frames sent and %llu missing, reference %llu delivered", k,
                        (unsigned long long)stats.frames[size_t(k)], (unsigned long long)stats.overflows[size_t(k)],
                        (unsigned long long)reference.ethernet_delivered));

    // Frames that leave after the camera's last backlog frame show that the
    // FIFO carries whole frames again once the overflow is over
    size_t last_backlog = 0, after = 0;
    auto sent = log.of_camera(k, false);
    for (size_t i = 0; i < sent.size(); i++)
      if (sent[i]->bytes.size() == size_t(kEthernetMax) && sent[i]->bytes[14] == 0xBA) last_backlog = i + 1;
    after = sent.size() - last_backlog;
    env->require(after >= 2, "merge", format("camera %d: only %zu frames left after its backlog", k, after));
  }
  env->require(log.count(true) == 0, "MAC_TX_ABORTS",
               format("%llu frames cut by TX_ER, where an overflow must drop frames whole",
                      (unsigned long long)log.count(true)));
  tamper.finish();
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  context.account(*env);
}

// ethernet_flagged

// A 513-symbol burst from symbol n of a column gives codeword n nine errors
// and every other codeword eight, so block n alone is uncorrectable. Each
// camera gets it under the middle of a 1,518-byte frame, whose bytes in that
// block are then flagged, so the frame must be dropped and counted as bad.
// Cameras 0 and 2 get it in parity columns 246 to 254, which leaves the
// frame's bytes and FCS intact, so only the flags can drop it. Cameras 1 and 3
// get it from column 0, which also spoils the frame's bytes.
void test_ethernet_flagged(Context& context) {
  const Settings& s = context.settings;
  UpstreamSetup up = upstream_setup(s);
  auto env = context.environment(up.setup);
  CheckTamper tamper(s);
  RgmiiLog log;
  log.install(*env, context);
  join_traffic(*env, up, uint64_t(s.integer("limit_us", 3000)) * us);

  std::array<uint64_t, cameras> matrix{};
  std::array<ReferenceCounters, cameras> before{};
  std::vector<std::vector<uint8_t>> broken;
  for (int k = 0; k < cameras; k++) {
    auto& link = *env->links[size_t(k)];
    before[size_t(k)] = link.reference.counters();
    uint64_t earliest = env->matrix_at(k, env->bench.now()) + 2;
    link.stream.sent_word((earliest + 8) * kMatrixWords + 1);
    const ContainerRecord* target = nullptr;
    for (const auto& record : link.camera.containers()) {
      uint64_t first = record.position / kBlockBytes;
      uint64_t last = (record.position + 4 + record.length - 1) / kBlockBytes;
      if (record.type == kContainerEthernet && first / kCodewords >= earliest && last >= first + 2) {
        target = &record;
        break;
      }
    }
    if (target == nullptr) throw TestAbort(format("camera %d: no long Ethernet frame in the next matrices", k));
    uint64_t block = target->position / kBlockBytes + 1;
    matrix[size_t(k)] = block / kCodewords;
    int column = k % 2 == 0 ? kDataSymbols + kParitySymbols - 9 : 0;
    link.stream.add_burst(burst_at(matrix[size_t(k)], column * kCodewords + int(block % kCodewords), 513));
    for (const auto& frame : link.camera.ethernet_sent())
      if (frame.position == target->position) broken.push_back(frame.bytes);
    printf("camera %d: an Ethernet frame of %u bytes from offset %llu of block %llu, block %llu of matrix %llu made "
           "uncorrectable from column %d\n",
           k, target->length, (unsigned long long)(target->position % kBlockBytes),
           (unsigned long long)(block - 1), (unsigned long long)(block % kCodewords),
           (unsigned long long)matrix[size_t(k)], column);
  }
  env->require(broken.size() == cameras, "bench", format("%zu of the broken frames found among those sent", broken.size()));

  while (env->bench.now() < up.stop) env->bench.run_until(std::min(up.stop, env->bench.now() + 50 * us));
  drain_traffic(*env, up);

  check_upstream_counters(*env, log, {UpCheck::reference, UpCheck::reference, UpCheck::reference, UpCheck::reference});
  for (int k = 0; k < cameras; k++) {
    const auto& reference = env->links[size_t(k)]->reference.counters();
    const auto& old = before[size_t(k)];
    uint64_t flagged = reference.ethernet_flagged - old.ethernet_flagged;
    uint32_t bad = tamper.value("flagged_drops", address::high(read_camera(*env, k, address::up_drops)));
    printf("camera %d: %llu uncorrectable codewords and %llu flagged frames in the reference, UP_DROPS bad %u\n", k,
           (unsigned long long)(reference.uncorrectable - old.uncorrectable), (unsigned long long)flagged, bad);
    env->require(reference.uncorrectable - old.uncorrectable == 1 && flagged == 1 &&
                     reference.ethernet_aborted == old.ethernet_aborted,
                 "bench", format("camera %d: the case needs one uncorrectable codeword and one flagged frame", k));
    env->require(bad == uint32_t(reference.ethernet_flagged + reference.ethernet_bad_fcs), "UP_DROPS",
                 format("camera %d: UP_DROPS bad %u, reference %llu flagged and %llu with a bad FCS", k, bad,
                        (unsigned long long)reference.ethernet_flagged,
                        (unsigned long long)reference.ethernet_bad_fcs));
  }
  for (const auto& bytes : broken)
    require_never_sent(*env, log, bytes, format("the flagged frame of camera %d", camera_of(bytes)));
  require_traffic(*env, log, all_ports, 3);
  tamper.finish();
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  context.account(*env);
}

// control_drops

// The host leaves camera k's mailbox full while the camera sends 40 messages
// of 64 bytes. The mailbox holds the first, and the control FIFO of 512 words
// takes 30 more of 17 words each (510 words), so messages 32 to 40 find no
// room and are dropped.
void test_control_drops(Context& context) {
  const Settings& s = context.settings;
  UpstreamSetup up = upstream_setup(s);
  int camera = int(s.integer("camera", 2));
  constexpr int sent = 40, kept = 31, later = 3;
  auto env = context.environment(up.setup);
  CheckTamper tamper(s);
  join_traffic(*env, up, uint64_t(s.integer("limit_us", 3000)) * us);
  env->check_merge = false;
  auto& link = *env->links[size_t(camera)];
  uint32_t irq_bit = 1u << (16 + camera);

  env->registers.write(address::irq_clear, 0xFFFFFFFF);
  env->registers.write(address::irq_enable, irq_bit);
  env->require(env->bench.top().irq_n & 1, "IRQ", "IRQ_N low before any message");

  auto message_of = [&](int number) {
    ControlMessage message;
    message.kind = uint8_t(0x30 + number);
    message.payload.resize(64);
    for (size_t b = 0; b < message.payload.size(); b++) message.payload[b] = uint8_t(5 * number + int(b));
    message.at_word = link.clock.word_at(double(env->bench.now())) + 150;
    return message;
  };
  for (int i = 0; i < sent; i++) link.camera.queue_control(message_of(i));

  // Wait until the reference has delivered all of them, then a matrix more
  std::deque<DeliveredMessage> expected;
  auto take_reference = [&] {
    link.reference.advance(link.clock.word_at(double(env->bench.now())));
    for (auto& message : link.reference.control_messages()) expected.push_back(message);
    link.reference.control_messages().clear();
  };
  uint64_t limit = env->bench.now() + 500 * us;
  while (expected.size() < size_t(sent) && env->bench.now() < limit) {
    env->bench.run_until(env->bench.now() + 10 * us);
    take_reference();
  }
  env->require(expected.size() == size_t(sent), "bench",
               format("the reference delivered %zu of %d messages", expected.size(), sent));
  env->bench.run_until(env->bench.now() + uint64_t(kMatrixWords * kWordPs) + 20 * us);

  uint32_t events = read_camera(*env, camera, address::control_events);
  uint32_t taken = address::low(events), dropped = tamper.value("control_dropped", address::high(events));
  uint32_t irq = env->registers.read(address::irq_status);
  printf("camera %d: CONTROL_EVENTS %u taken, %u dropped; IRQ_STATUS 0x%08x, IRQ_N %d\n", camera, taken, dropped, irq,
         env->bench.top().irq_n & 1);
  env->require(taken == uint32_t(kept) && dropped == uint32_t(sent - kept), "CONTROL_EVENTS",
               format("camera %d: %u taken and %u dropped, %d and %d expected", camera, taken, dropped, kept,
                      sent - kept));
  env->require((irq & irq_bit) != 0 && !(env->bench.top().irq_n & 1), "IRQ",
               format("IRQ_STATUS 0x%08x and IRQ_N %d with a message waiting", irq, env->bench.top().irq_n & 1));
  for (int k = 0; k < cameras; k++)
    if (k != camera)
      env->require(read_camera(*env, k, address::control_events) == 0 && !(irq >> (16 + k) & 1), "CONTROL_EVENTS",
                   format("camera %d counted control messages or raised its interrupt", k));

  // One rise of RX_STATUS bit 31 gives one event, so the bit stays clear
  // once cleared while the same message waits
  env->registers.write(address::irq_clear, irq_bit);
  env->bench.run_until(env->bench.now() + 1 * us);
  env->require((env->bench.top().irq_n & 1) && !(env->registers.read(address::irq_status) & irq_bit), "IRQ",
               "IRQ_STATUS set again, or IRQ_N low, with no new message");

  // The host reads the kind and length of every waiting message, and the
  // payload of the first three and the last two, then releases it. Each new
  // head message must raise the interrupt again.
  int received = 0, irq_misses = 0;
  for (RxStatus status = env->mailbox.rx_status(camera); status.waiting; status = env->mailbox.rx_status(camera)) {
    if (received > 0) {
      if (!(env->registers.read(address::irq_status) & irq_bit)) irq_misses++;
      env->registers.write(address::irq_clear, irq_bit);
    }
    bool whole = received < 3 || received >= kept - 2;
    MailboxMessage message;
    message.kind = status.kind;
    if (whole) {
      message = env->mailbox.receive(camera);
    } else {
      env->registers.write(address::mailbox(camera, address::rx_control), 1);
    }
    if (expected.empty()) {
      failures.report("control", format("camera %d: message of kind 0x%02x beyond those delivered", camera,
                                        message.kind));
      break;
    }
    const DeliveredMessage& want = expected.front();
    bool same = message.kind == want.kind && status.length == want.payload.size() &&
                (!whole || message.payload == want.payload);
    if (!same)
      failures.report("control", format("camera %d message %d: kind 0x%02x and %u bytes, expected kind 0x%02x and %zu "
                                        "bytes%s", camera, received + 1, message.kind, status.length, want.kind,
                                        want.payload.size(), whole ? " with its payload" : ""));
    expected.pop_front();
    received++;
  }
  printf("camera %d: %d messages read from the mailbox, %d of them with their payload\n", camera, received, 5);
  env->require(received == kept, "control", format("camera %d: %d messages in the mailbox, %d expected", camera,
                                                  received, kept));
  env->require(irq_misses == 0, "IRQ", format("%d new head messages raised no interrupt", irq_misses));
  env->registers.write(address::irq_clear, irq_bit);
  env->bench.run_until(env->bench.now() + 1 * us);
  env->require(env->bench.top().irq_n & 1, "IRQ", "IRQ_N low with the mailbox empty and IRQ_STATUS cleared");

  // The dropped ones never come, and later messages arrive whole
  expected.clear();
  for (int i = sent; i < sent + later; i++) link.camera.queue_control(message_of(i));
  for (int i = 0; i < later; i++) {
    if (!env->mailbox.wait_message(camera, env->bench.now() + 400 * us)) {
      failures.report("control", format("camera %d: message %d after the drops never arrived", camera, sent + i + 1));
      break;
    }
    MailboxMessage message = env->mailbox.receive(camera);
    take_reference();
    bool same = !expected.empty() && message.kind == expected.front().kind &&
                message.payload == expected.front().payload && message.kind == uint8_t(0x30 + sent + i);
    env->require(same, "control", format("camera %d: message %d after the drops differs from the reference", camera,
                                         sent + i + 1));
    if (!expected.empty()) expected.pop_front();
  }
  events = read_camera(*env, camera, address::control_events);
  env->require(address::low(events) == uint32_t(kept + later) && address::high(events) == uint32_t(sent - kept),
               "CONTROL_EVENTS", format("camera %d: %u taken and %u dropped at the end", camera, address::low(events),
                                        address::high(events)));
  tamper.finish();
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  context.account(*env);
}

// Worst-case runs: lines placed by the camera's sensor phase and start time

// Stream byte of block `block`, offset `offset` of matrix m
uint64_t stream_byte(uint64_t matrix, int block, int offset) {
  return matrix * uint64_t(kMatrixBlockBytes) + uint64_t(block) * kBlockBytes + uint64_t(offset);
}

const ContainerRecord* video_record(CameraSource& camera, uint64_t global_line) {
  const auto& config = camera.config();
  uint64_t per_frame = uint64_t(config.active_lines + config.blank_lines);
  for (const auto& record : camera.containers())
    if (record.type == kContainerVideo && record.frame == global_line / per_frame &&
        uint64_t(record.line) == global_line % per_frame)
      return &record;
  return nullptr;
}

// Builds the camera's stream through the matrix after `matrix`
void build_through(CameraSource& camera, uint64_t matrix) { camera.word((matrix + 2) * kMatrixWords + 1); }

// A 1,518-byte frame from camera k to the host
std::vector<uint8_t> longest_frame(int camera, uint64_t number) {
  std::vector<uint8_t> frame(size_t(kEthernetMax), 0);
  put_address(frame.data(), kHostAddress);
  put_address(frame.data() + 6, camera_address(camera));
  frame[12] = 0x88;
  frame[13] = 0xB5;
  for (size_t i = 14; i < frame.size() - 4; i++) frame[i] = uint8_t(i * 7 + number * 13 + size_t(camera));
  set_fcs(frame);
  return frame;
}

// A short frame of 64 + grid bytes that arrives at the camera just before
// line `global_line` is complete, so that the line follows it. Idle fillers
// keep every boundary at an odd stream byte, and this frame is what lets a
// header fall on an even one.
void queue_grid_frame(CameraSource& camera, int k, uint64_t global_line, int grid) {
  const auto& config = camera.config();
  uint64_t per_frame = uint64_t(config.active_lines + config.blank_lines);
  std::vector<uint8_t> frame(size_t(kEthernetMin + grid), 0);
  put_address(frame.data(), kHostAddress);
  put_address(frame.data() + 6, camera_address(k));
  frame[12] = 0x88;
  frame[13] = 0xB5;
  set_fcs(frame);
  int64_t ready = camera.line_ready_word(global_line / per_frame, int(global_line % per_frame));
  camera.queue_ethernet(frame, uint64_t(ready - 9));
}

// Traffic that a worst-case run adds to a camera for a given sensor phase.
// `grid` sets the length of a short Ethernet frame just ahead of the line.
using Prepare = std::function<void(CameraSource& camera, uint64_t global_line, int grid)>;

struct Placement {
  int64_t phase = 0;
  int grid = 0;
  uint64_t line = 0;    // global line index, blank periods counted
  uint64_t header = 0;  // stream byte of its header
};

// A sensor phase that puts the header of one line exactly at `target`.
// Headers fall on container boundaries, which the filler idles space 16
// bytes apart, so the phase brings the header within 16 bytes and the
// length of a short frame ahead of the line picks the byte. `wanted` picks the lines that may be
// used. Each trial builds a copy of the camera with `prepare` applied.
Placement place_header(const CameraConfig& config, uint64_t target, const std::function<bool(uint64_t)>& wanted,
                       const Prepare& prepare) {
  const int period = config.line_period_words;
  const int64_t fill = fill_word(target);
  const uint64_t matrix = target / kMatrixBlockBytes;
  auto header_at = [&](int64_t phase, uint64_t line, int grid) -> int64_t {
    CameraConfig trial_config = config;
    trial_config.sensor_phase_words = phase;
    CameraSource camera(trial_config);
    prepare(camera, line, grid);
    build_through(camera, matrix);
    const ContainerRecord* record = video_record(camera, line);
    return record == nullptr ? -1 : int64_t(record->position);
  };
  for (uint64_t line = 0; line < 1000; line++) {
    if (!wanted(line)) continue;
    int64_t phase = fill - int64_t(line + 1) * period - 4;
    if (phase > 0 || phase < -int64_t(config.active_lines + config.blank_lines) * period) continue;
    for (int grid = 0; grid < 16; grid++) {
      std::set<int64_t> tried;
      int64_t trial_phase = phase;
      for (int trial = 0; trial < 40 && !tried.count(trial_phase); trial++) {
        tried.insert(trial_phase);
        int64_t position = header_at(trial_phase, line, grid);
        if (position < 0) break;
        if (uint64_t(position) == target) return {trial_phase, grid, line, target};
        double bytes = double(int64_t(target) - position);
        int64_t step = int64_t(bytes * kMatrixWords / kMatrixBlockBytes);
        trial_phase += step != 0 ? step : (bytes > 0 ? 1 : -1);
        // Within one boundary, only the grid frame can close the gap
        if (std::fabs(bytes) < 16 && tried.count(trial_phase)) break;
      }
    }
  }
  throw TestAbort(format("no sensor phase puts a video header at stream byte %llu", (unsigned long long)target));
}

// The codeword that holds a container's first header byte gets twelve
// symbol errors, so it is uncorrectable and the container never starts
void break_header(ImpairedStream& stream, uint64_t header) {
  uint64_t block = header / kBlockBytes;
  uint64_t matrix = block / kCodewords;
  int codeword = int(block % kCodewords);
  for (int symbol = 100; symbol < 112; symbol++)
    stream.add_burst({matrix * uint64_t(kMatrixSymbols) + uint64_t(matrix_symbol(codeword, symbol)), 1});
}

std::string place_text(uint64_t byte) {
  uint64_t block = byte / kBlockBytes;
  return format("offset %llu of block %llu of matrix %llu", (unsigned long long)(byte % kBlockBytes),
                (unsigned long long)(block % kCodewords), (unsigned long long)(block / kCodewords));
}

// lost_lines_latency: the line after a run of lost lines, with its header
// where the specification's search puts the worst pixel 0 (offset 232 of
// block 62) and a maximal Ethernet container ahead of each line before the
// run. The run's headers are made uncorrectable.

void test_lost_lines_latency(Context& context) {
  const Settings& s = context.settings;
  Setup setup = default_setup(s);
  const int lost = int(s.integer("lost", 3));
  const int delayed = int(s.integer("delayed_lines", 4));
  const uint64_t first_matrix = uint64_t(s.integer("matrix", 16));
  const int block = int(s.integer("block", 62)), offset = int(s.integer("offset", 232));
  const double bound = s.real("bound_us", 148.6) * 1e6;
  const double pixel0_bound = s.real("pixel0_bound_us", 144.7) * 1e6;
  const uint64_t per_frame = uint64_t(setup.active_lines + setup.blank_lines);

  // Lines before the run wait behind an Ethernet frame that the camera
  // chooses at its last container boundary before the line is complete
  std::array<std::vector<std::pair<uint64_t, int64_t>>, cameras> ethernet;
  auto ethernet_for = [&](const CameraSource& camera, uint64_t line) {
    std::vector<std::pair<uint64_t, int64_t>> frames;
    uint64_t run = line - uint64_t(lost);
    for (uint64_t before = run - uint64_t(delayed); before < run; before++) {
      int64_t ready = camera.line_ready_word(before / per_frame, int(before % per_frame));
      frames.push_back({before, ready - 9});
    }
    return frames;
  };
  auto wanted = [&](uint64_t line) {
    uint64_t number = line % per_frame;
    return number >= uint64_t(lost + delayed) && number < uint64_t(setup.active_lines);
  };

  std::array<Placement, cameras> placement;
  for (int k = 0; k < cameras; k++) {
    auto& camera_config = setup.links[size_t(k)].camera;
    Prepare prepare = [&, k](CameraSource& camera, uint64_t line, int grid) {
      for (const auto& [before, word] : ethernet_for(camera, line))
        camera.queue_ethernet(longest_frame(k, before), uint64_t(word));
      queue_grid_frame(camera, k, line, grid);
    };
    placement[size_t(k)] = place_header(camera_config, stream_byte(first_matrix + uint64_t(k), block, offset),
                                        wanted, prepare);
    camera_config.sensor_phase_words = placement[size_t(k)].phase;
  }

  auto env = context.environment(setup);
  LatencyMeter meter(*env);
  std::array<LatencyMeter::LineLatency, cameras> measured{};
  std::array<bool, cameras> seen{};
  meter.on_line = [&](const LatencyMeter::LineLatency& line) {
    const auto& place = placement[size_t(line.camera)];
    if (line.header == place.header) {
      measured[size_t(line.camera)] = line;
      seen[size_t(line.camera)] = true;
    }
  };

  std::array<uint64_t, cameras> matrix{};
  for (int k = 0; k < cameras; k++) {
    auto& link = *env->links[size_t(k)];
    const auto& place = placement[size_t(k)];
    for (const auto& [before, word] : ethernet_for(link.camera, place.line))
      link.camera.queue_ethernet(longest_frame(k, before), uint64_t(word));
    queue_grid_frame(link.camera, k, place.line, place.grid);
    build_through(link.camera, first_matrix + uint64_t(k));
    const ContainerRecord* target = video_record(link.camera, place.line);
    if (target == nullptr || target->position != place.header) throw TestAbort("the camera did not repeat the search");
    printf("camera %d: sensor phase %lld words, line %llu of frame %llu headed at %s\n", k,
           (long long)place.phase, (unsigned long long)(place.line % per_frame),
           (unsigned long long)(place.line / per_frame), place_text(place.header).c_str());
    for (uint64_t line = place.line - uint64_t(lost + delayed); line < place.line; line++) {
      const ContainerRecord* record = video_record(link.camera, line);
      if (record == nullptr) throw TestAbort(format("camera %d: line %llu was never sent", k, (unsigned long long)line));
      int64_t ready = link.camera.line_ready_word(line / per_frame, int(line % per_frame));
      uint64_t filled = 0;
      while (fill_word(filled + 4096) <= ready) filled += 4096;
      while (fill_word(filled + 1) <= ready) filled++;
      bool run = line >= place.line - uint64_t(lost);
      printf("  line %llu headed at %s, %lld bytes after the fill at its completion%s\n",
             (unsigned long long)(line % per_frame), place_text(record->position).c_str(),
             (long long)(record->position - filled), run ? ", made uncorrectable" : "");
      if (run) break_header(link.stream, record->position);
    }
    matrix[size_t(k)] = target->position / kMatrixBlockBytes + 1;
  }

  env->start();
  run_past_matrix(*env, matrix, uint64_t(s.integer("limit_us", 3000)) * us);

  printf("%-6s %10s %12s %12s %12s %12s %9s\n", "camera", "line", "pixel 0 us", "bound us", "worst us", "bound us",
         "pixel");
  for (int k = 0; k < cameras; k++) {
    const auto& counters = env->links[size_t(k)]->reference.counters();
    env->require(counters.uncorrectable == uint64_t(lost), "bench",
                 format("camera %d: %llu uncorrectable codewords, the run needs %d", k,
                        (unsigned long long)counters.uncorrectable, lost));
    env->require(env->checks[size_t(k)]->stats().substitute_lines == uint64_t(lost), "substitutes",
                 format("port %d sent %llu substitute lines, %d lines were lost", k,
                        (unsigned long long)env->checks[size_t(k)]->stats().substitute_lines, lost));
    if (!seen[size_t(k)]) {
      failures.report("latency", format("port %d never sent the line after the run exactly", k));
      continue;
    }
    const auto& line = measured[size_t(k)];
    printf("%-6d %10d %12.3f %12.1f %12.3f %12.1f %9d\n", k, line.number, line.pixel0_ps / 1e6, pixel0_bound / 1e6,
           line.worst_ps / 1e6, bound / 1e6, line.worst_pixel);
    for (const auto& shown : env->checks[size_t(k)]->exact_history())
      if (shown.flag) printf("port %d: line %d of frame tag %u left flagged\n", k, shown.number, shown.frame_tag);
    env->require(line.worst_ps <= 150e6, "latency",
                 format("camera %d: the line after %d lost lines left %.3f us after its pixel reached the pins, "
                        "the limit is 150 us", k, lost, line.worst_ps / 1e6));
    if (line.worst_ps > bound || line.pixel0_ps > pixel0_bound)
      printf("camera %d: above the specification's bound\n", k);
  }
  meter.report();
  env->require(meter.worst().latency_ps <= 150e6, "latency",
               format("worst latency %.3f us is above 150 us", meter.worst().latency_ps / 1e6));
  final_checks(*env, all_ports);
  context.account(*env);
}

// switch_latency: the first line after the switch from blank frames. Its
// header is where the specification's search puts the worst pixel (offset
// 186 of block 46, pixel 1,927), every earlier header is made uncorrectable
// so that it is the first line the port can show, and the camera starts so
// that the line commits just after a blank line's VLV rises, which makes the
// switch wait for that whole blank line.

void test_switch_latency(Context& context) {
  const Settings& s = context.settings;
  Setup setup = default_setup(s);
  const uint64_t first_matrix = uint64_t(s.integer("matrix", 16));
  const int block = int(s.integer("block", 46)), offset = int(s.integer("offset", 186));
  const double lead = s.real("lead_ns", 40.0) * 1e3;
  const double bound = s.real("bound_us", 145.2) * 1e6;
  const uint64_t per_frame = uint64_t(setup.active_lines + setup.blank_lines);
  const double cycle = 8000.0;
  const double port_period = setup.port_line_period * cycle;

  // The blank frames run from the sys reset with the reset geometry (1,536
  // lines), so a first run finds the VLV rises of the blank lines
  uint64_t first_rise = 0;
  {
    auto env = context.environment(setup);
    env->start();
    env->bench.run_while([&] { return env->lines_seen[0] < 2; }, 100 * us, "two blank lines on port 0");
    first_rise = env->last_line[0].start_time - uint64_t(port_period);
    printf("blank lines start at %s and every %.3f us\n", time_text(first_rise).c_str(), port_period / 1e6);
    context.account(*env);
  }

  std::array<Placement, cameras> placement;
  std::array<double, cameras> commit{};
  for (int k = 0; k < cameras; k++) {
    auto& link_config = setup.links[size_t(k)];
    Prepare prepare = [k](CameraSource& camera, uint64_t line, int grid) { queue_grid_frame(camera, k, line, grid); };
    auto wanted = [&](uint64_t line) { return line % per_frame < uint64_t(setup.active_lines); };
    placement[size_t(k)] = place_header(link_config.camera, stream_byte(first_matrix + uint64_t(k), block, offset),
                                        wanted, prepare);
    link_config.camera.sensor_phase_words = placement[size_t(k)].phase;

    // The line's last byte decides its commit. The camera's start moves every
    // commit, so it is set to put this one just after a blank VLV rise.
    uint64_t last = placement[size_t(k)].header + 4 + uint64_t(kVideoPayload) - 1;
    CommittedLine line{};
    line.commit_word = (last / kMatrixBlockBytes + 1) * uint64_t(kMatrixWords) - 1;
    line.codeword = int(last / kBlockBytes % kCodewords);
    line.offset = int(last % kBlockBytes);
    double estimate = commit_time_ps(LinkClock(link_config.clock), line);
    double periods = std::ceil((estimate - double(first_rise)) / port_period);
    double shift = double(first_rise) + periods * port_period + lead - estimate;
    link_config.clock.start_ps += shift;
    commit[size_t(k)] = estimate + shift;
  }

  auto env = context.environment(setup);
  LatencyMeter meter(*env);
  std::array<LatencyMeter::LineLatency, cameras> measured{};
  std::array<int, cameras> first{};
  meter.on_line = [&](const LatencyMeter::LineLatency& line) {
    if (first[size_t(line.camera)]++ == 0) measured[size_t(line.camera)] = line;
  };

  std::array<uint64_t, cameras> matrix{};
  for (int k = 0; k < cameras; k++) {
    auto& link = *env->links[size_t(k)];
    const auto& place = placement[size_t(k)];
    queue_grid_frame(link.camera, k, place.line, place.grid);
    build_through(link.camera, first_matrix + uint64_t(k));
    const ContainerRecord* target = video_record(link.camera, place.line);
    if (target == nullptr || target->position != place.header) throw TestAbort("the camera did not repeat the search");
    int broken = 0;
    for (const auto& record : link.camera.containers())
      if (record.type == kContainerVideo && record.position < place.header) {
        break_header(link.stream, record.position);
        broken++;
      }
    matrix[size_t(k)] = place.header / kMatrixBlockBytes + 1;
    printf("camera %d: starts at %.3f us with sensor phase %lld words; line %llu of frame %llu headed at %s is the "
           "first of %d, committing at %s\n",
           k, setup.links[size_t(k)].clock.start_ps / 1e6, (long long)place.phase,
           (unsigned long long)(place.line % per_frame), (unsigned long long)(place.line / per_frame),
           place_text(place.header).c_str(), broken + 1, time_text(uint64_t(commit[size_t(k)])).c_str());
  }

  env->start();
  run_past_matrix(*env, matrix, uint64_t(s.integer("limit_us", 3000)) * us);

  printf("%-6s %10s %14s %12s %12s %9s\n", "camera", "line", "commit to VLV", "worst us", "bound us", "pixel");
  for (int k = 0; k < cameras; k++) {
    const auto& line = measured[size_t(k)];
    if (first[size_t(k)] == 0 || line.header != placement[size_t(k)].header) {
      failures.report("latency", format("port %d did not switch to the placed line first", k));
      continue;
    }
    printf("%-6d %10d %11.3f us %12.3f %12.1f %9d\n", k, line.number, (double(line.start_time) - commit[size_t(k)]) / 1e6,
           line.worst_ps / 1e6, bound / 1e6, line.worst_pixel);
    env->require(line.worst_ps <= 150e6, "latency",
                 format("camera %d: the first line after the switch left %.3f us after its pixel reached the pins, "
                        "the limit is 150 us", k, line.worst_ps / 1e6));
    // The switch waits for the blank line only when the line commits after its VLV rises
    const double wait = double(line.start_time) - commit[size_t(k)];
    env->require(wait >= (kLinePixels + 64) * cycle, "bench",
                 format("camera %d: pixel 0 left %.3f us after the commit, so the switch did not wait for a blank "
                        "line and the case is not the worst", k, wait / 1e6));
    if (line.worst_ps > bound) printf("camera %d: above the specification's bound\n", k);
  }
  meter.report();
  final_checks(*env, 0);
  context.account(*env);
}

// recovery_worst: with full vertical blanking, camera k's clock returns so
// that the last active line of a frame is just lost and the next line the
// port can show is line 0 of the next frame, 65 line periods later. A first
// run finds the matrix in which the link comes up after a return. The second
// moves the return by whole matrix periods, so the alignment runs alike and
// ends just after the start of the matrix that holds the last line's header.
// The other three cameras carry video and 100 Mb/s of Ethernet throughout.

// Polls camera k's status until the bit is set, and gives the time of the read
uint64_t wait_status(Environment& env, int camera, uint32_t bit, uint64_t limit) {
  uint64_t end = env.bench.now() + limit;
  while (!(read_camera(env, camera, address::camera_status) & bit)) {
    if (env.bench.now() >= end) throw TestAbort(format("camera %d's status bit 0x%x was never set", camera, bit));
    env.bench.run_until(env.bench.now() + 2 * us);
  }
  return env.bench.now();
}

void test_recovery_worst(Context& context) {
  const Settings& s = context.settings;
  const int camera = int(s.integer("camera", 1));
  const double length = s.real("dropout_us", 200.0) * 1e6;
  const double margin = s.real("margin_us", 20.0) * 1e6;
  const uint64_t frame = uint64_t(s.integer("frame", 2));
  const double bound = s.real("bound_us", 1890.0) * 1e6;
  const uint64_t limit = uint64_t(s.integer("limit_us", 3000)) * us;
  UpstreamSetup up = upstream_setup(s);
  const auto& camera_config = up.setup.links[size_t(camera)].camera;
  const uint64_t per_frame = uint64_t(camera_config.active_lines + camera_config.blank_lines);
  const uint64_t last_line = frame * per_frame + uint64_t(camera_config.active_lines) - 1;

  // The matrix that holds the header of the frame's last active line, from a
  // copy of the camera, since the camera itself keeps only 32 matrices
  CameraSource copy(camera_config);
  int64_t ready = copy.line_ready_word(frame, camera_config.active_lines - 1);
  build_through(copy, uint64_t(ready) / kMatrixWords + 3);
  const ContainerRecord* record = video_record(copy, last_line);
  if (record == nullptr) throw TestAbort("the frame's last line was never sent");
  const uint64_t header = record->position / kMatrixBlockBytes;

  // First run: a return 100 us before that matrix starts
  double first_return = 0.0;
  uint64_t first_aligned = 0;
  {
    auto env = context.environment(up.setup);
    auto& link = *env->links[size_t(camera)];
    first_return = link.clock.word_time(header * kMatrixWords) - 100e6;
    env->camera_pins[size_t(camera)]->add_dropout(first_return - length, length);
    env->start();
    env->bench.run_until(uint64_t(first_return));
    first_aligned = wait_status(*env, camera, status_bit::aligned, 2 * ps_per_ms);
    printf("first run: camera %d back at %s, aligned by %s\n", camera, time_text(uint64_t(first_return)).c_str(),
           time_text(first_aligned).c_str());
    context.account(*env);
  }

  // The return moves by whole link frames, so the aligner meets the same
  // word phase, and the alignment ends margin_us after the matrix starts
  auto env = context.environment(up.setup);
  auto& link = *env->links[size_t(camera)];
  RgmiiLog log;
  log.install(*env, context);
  const double frame_ps = kFrameWords * kWordPs;
  const double matrix_start = link.clock.word_time(header * kMatrixWords);
  const double back = first_return + std::round((matrix_start + margin - double(first_aligned)) / frame_ps) * frame_ps;
  const double stop = back - length;
  join_traffic(*env, up, limit);
  if (stop <= double(env->bench.now())) throw TestAbort("the dropout would start before every port is exact");
  env->camera_pins[size_t(camera)]->add_dropout(stop, length);
  env->checks[size_t(camera)]->expect_break(uint64_t(stop), uint64_t(length) + 2500 * us);
  env->merge.camera_reset(camera, stop, back + 600e6);
  printf("camera %d stops from %s to %s; the header of line %d of frame %llu is in matrix %llu, which starts at %s\n",
         camera, time_text(uint64_t(stop)).c_str(), time_text(uint64_t(back)).c_str(), camera_config.active_lines - 1,
         (unsigned long long)frame, (unsigned long long)header, time_text(uint64_t(matrix_start)).c_str());

  LatencyMeter meter(*env);
  struct First {
    bool seen = false;
    LatencyMeter::LineLatency line{};
  } first;
  meter.on_line = [&](const LatencyMeter::LineLatency& line) {
    if (!first.seen && line.camera == camera && double(line.start_time) > back) first = {true, line};
  };
  env->bench.run_until(uint64_t(back));
  uint64_t aligned = wait_status(*env, camera, status_bit::aligned, 2 * ps_per_ms);
  uint64_t up_time = wait_status(*env, camera, status_bit::link_up, 200 * us);
  printf("camera %d: aligned by %s, %.1f us after the return and %.1f us after matrix %llu started; link up by %s\n",
         camera, time_text(aligned).c_str(), (double(aligned) - back) / 1e6, (double(aligned) - matrix_start) / 1e6,
         (unsigned long long)header, time_text(up_time).c_str());
  env->bench.run_while([&] { return !first.seen; }, uint64_t(back) + 2500 * us - env->bench.now(),
                       format("a real line on port %d", camera));

  double recovery = double(first.line.start_time) - back;
  printf("camera %d: first real line is line %d at %s, %.1f us after the clock returned, its pixel 0 %.3f us after "
         "it reached the pins; the specification's bound is %.0f us and the limit 2,000 us\n",
         camera, first.line.number, time_text(first.line.start_time).c_str(), recovery / 1e6,
         first.line.pixel0_ps / 1e6, bound / 1e6);
  env->require(first.line.number == 0, "bench",
               format("the first line after the return is line %d, so the return missed the worst case",
                      first.line.number));
  env->require(recovery <= 2000e6, "recovery", format("camera %d took %.1f us, the limit is 2,000 us", camera,
                                                      recovery / 1e6));

  env->bench.run_until(std::max(env->bench.now(), up.stop));
  drain_traffic(*env, up);
  std::array<UpCheck, cameras> mode;
  for (int k = 0; k < cameras; k++) mode[size_t(k)] = k == camera ? UpCheck::sent : UpCheck::reference;
  check_upstream_counters(*env, log, mode);
  require_traffic(*env, log, all_ports, 3);
  require_no_flags(*env, all_ports & ~(1u << camera));
  final_checks(*env, all_ports & ~(1u << camera));
  context.account(*env);
}

// Frame timestamps: timestamps, timestamp_breaks

// TIME_COUNT read over SPI must lie between the bench's counts at the start
// and the end of the read of TIME_COUNT_LOW
void check_time_read(Environment& env, const std::string& when) {
  uint64_t before = env.bench.now();
  uint32_t low = env.registers.read(address::time_count_low);
  uint64_t after = env.bench.now();
  uint32_t high = env.registers.read(address::time_count_high);
  uint64_t value = uint64_t(high) << 32 | low;
  if (env.tamper == Environment::Tamper::time_read) {
    env.tamper = Environment::Tamper::none;
    value += 1000;
    printf("self-test: TIME_COUNT read 1,000 counts higher\n");
  }
  uint64_t lowest = env.time_count.count_at(double(before));
  uint64_t highest = env.time_count.count_at(double(after));
  printf("TIME_COUNT %s: read 0x%016llx, the bench's count runs from 0x%016llx to 0x%016llx over the read\n",
         when.c_str(), (unsigned long long)value, (unsigned long long)lowest, (unsigned long long)highest);
  env.require(value >= lowest && value <= highest, "TIME_COUNT",
              format("%s: TIME_COUNT reads 0x%016llx, outside 0x%016llx to 0x%016llx", when.c_str(),
                     (unsigned long long)value, (unsigned long long)lowest, (unsigned long long)highest));
}

// Frames of a port judged against a line 0 pin time, and the one whose
// header is at a given stream byte
const PortCheck::FrameWords* frame_with_header(Environment& env, int k, uint64_t header) {
  for (const auto& frame : env.checks[size_t(k)]->frame_words())
    if (frame.header == header) return &frame;
  return nullptr;
}

// Every frame of all four cameras, each at its own crystal offset and
// matrix phase. One line 0 of each camera is placed at block 63, offset 237
// (LR-01, the latest arrival word, 7,727). TIME_COUNT is loaded under video,
// and the FRAME registers are read after VFV rises on some ports.
void test_timestamps(Context& context) {
  const Settings& s = context.settings;
  Setup setup = default_setup(s);
  auto matrices = s.list("lr01_matrix", {11.0, 12.0, 13.0, 14.0});
  uint64_t per_frame = uint64_t(setup.active_lines + setup.blank_lines);
  std::array<HeaderPlacement, cameras> placements;
  for (int k = 0; k < cameras; k++) {
    auto& config = setup.links[size_t(k)].camera;
    uint64_t target = stream_byte(uint64_t(matrices[size_t(k)]), 63, 237);
    placements[size_t(k)] = place_video_header(config, target, [per_frame](uint64_t line) {
      return line % per_frame == 0;
    });
    config.sensor_phase_words = placements[size_t(k)].phase;
  }
  auto env = context.environment(setup);
  for (int k = 0; k < cameras; k++) {
    queue_placement_frame(env->links[size_t(k)]->camera, placements[size_t(k)]);
    const auto& place = placements[size_t(k)];
    SymbolPlace symbol = symbol_place(place.header);
    printf("camera %d: line 0 of frame %llu has its header at %s, arrival word %d, with sensor phase %lld and a "
           "%d-byte frame ahead\n", k, (unsigned long long)(place.line / per_frame), place_text(place.header).c_str(),
           symbol.arrival_word, (long long)place.phase, kEthernetMin + place.grid);
  }
  if (!s.has("register_ports")) env->read_frame_registers = 0x9;
  uint64_t limit = uint64_t(s.integer("limit_us", 3000)) * us;

  env->start();
  check_time_read(*env, "after the sys reset");
  env->run_exact_frames(all_ports, 2, limit);

  // A load under video: frames whose mark came before it are RELOADED on
  // the old time base, later ones valid on the new base
  uint64_t value = uint64_t(s.integer("load_value", 0x0000123456780000ll));
  uint64_t loaded = env->load_time_count(value);
  printf("TIME_COUNT loaded with 0x%016llx at %s\n", (unsigned long long)value, time_text(loaded).c_str());
  check_time_read(*env, "after the load");
  uint64_t frames = 0;
  for (int k = 0; k < cameras; k++) frames = std::max(frames, env->checks[size_t(k)]->stats().exact_frames);
  env->run_exact_frames(all_ports, frames + uint64_t(s.integer("frames", 4)), limit);

  for (int k = 0; k < cameras; k++) {
    const auto* frame = frame_with_header(*env, k, placements[size_t(k)].header);
    if (frame == nullptr) {
      failures.report("stamp", format("camera %d: the frame whose line 0 is at block 63, offset 237 was never judged "
                                      "against its pin time", k));
      continue;
    }
    printf("camera %d: line 0 at block 63, offset 237 stamped %llu (flags 0x%04x), %+.1f ns from the pins\n", k,
           (unsigned long long)frame->words.stamp, unsigned(frame->words.flags), frame->error_ps / 1e3);
  }
  uint64_t reloaded = total_stamps(*env, &PortCheckStats::stamps_reloaded);
  printf("%llu frames RELOADED across the load\n", (unsigned long long)reloaded);
  env->require(reloaded > 0, "bench", "no frame was in flight across the load of TIME_COUNT");
  for (int k = 0; k < cameras; k++) {
    const auto& stats = env->checks[size_t(k)]->stats();
    env->require(stats.stamps_line0 >= 4 && stats.stamps_blank >= 1, "bench",
                 format("port %d judged %llu line 0 stamps and %llu blank frames, too few for the test", k,
                        (unsigned long long)stats.stamps_line0, (unsigned long long)stats.stamps_blank));
    if (env->read_frame_registers >> k & 1)
      env->require(env->frame_register_reads[size_t(k)] >= 4, "bench",
                   format("port %d: FRAME registers read for only %llu frames", k,
                          (unsigned long long)env->frame_register_reads[size_t(k)]));
  }
  print_stamp_errors(*env);
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  context.account(*env);
}

int mark_toggle(Environment& env, int k) { return env.bench.top().mark_toggle_seen >> k & 1; }

// Waits until camera k's lane mark toggle has held `level` for 5 us, well
// inside a matrix, so that a dropout starting now leaves it there
void wait_toggle(Environment& env, int k, int level, uint64_t limit) {
  int last = mark_toggle(env, k);
  uint64_t changed = env.bench.now();
  env.bench.run_while([&] {
    int now_level = mark_toggle(env, k);
    if (now_level != last) {
      last = now_level;
      changed = env.bench.now();
    }
    return !(now_level == level && env.bench.now() >= changed + 5 * us);
  }, limit, format("camera %d's mark toggle at %d", k, level));
}

// Flags of the frames a port showed from a given time on
std::vector<uint16_t> flags_since(Environment& env, int k, uint64_t from) {
  std::vector<uint16_t> flags;
  for (const auto& frame : env.checks[size_t(k)]->frame_words())
    if (frame.vfv_time >= from) flags.push_back(frame.words.flags & kStampFlagMask);
  return flags;
}

bool any_flags(const std::vector<uint16_t>& flags, uint16_t wanted) {
  return std::any_of(flags.begin(), flags.end(), [wanted](uint16_t f) { return f == wanted; });
}

// Breaks that LR-03 names, each on its own camera, with every frame's stamp
// checked before, during and after: camera 0 loses a line 0 and later sees
// 8 bad headers in a row, which start a new alignment search; cameras 1 and 2
// drop out with the lane's mark toggle at 0 and at 1, in mid-frame, so the
// port joins the frame after the relock; camera 3's dec path is reset just
// before a matrix start, so the lane FIFO holds that start while the dec side
// is held.
void test_timestamp_breaks(Context& context) {
  const Settings& s = context.settings;
  auto env = context.environment(default_setup(s));
  uint64_t limit = uint64_t(s.integer("limit_us", 3000)) * us;
  double dropout = s.real("dropout_us", 60.0) * 1e6;
  env->start();
  env->run_exact_frames(all_ports, 1, limit);
  uint64_t began = env->bench.now();
  std::array<uint64_t, cameras> line0_before{};
  for (int k = 0; k < cameras; k++) line0_before[size_t(k)] = env->checks[size_t(k)]->stats().stamps_line0;

  // Camera 0: the header of a line 0 three matrices ahead is made uncorrectable
  auto& link0 = *env->links[0];
  uint64_t earliest = env->matrix_at(0, env->bench.now()) + 3;
  link0.stream.sent_word((earliest + 4) * kMatrixWords + 1);
  uint64_t lost_header = UINT64_MAX;
  for (const auto& record : link0.camera.line_zero_records())
    if (record.position / kMatrixBlockBytes >= earliest) {
      lost_header = record.position;
      break;
    }
  if (lost_header == UINT64_MAX) throw TestAbort("camera 0 sends no line 0 in the next matrices");
  break_header(link0.stream, lost_header);
  printf("camera 0: line 0 with its header at %s is made uncorrectable\n", place_text(lost_header).c_str());

  // Camera 3: the dec reset lands 3 us before a matrix start reaches the
  // pins and holds for 20 us. The SPI frame of the write takes 5.6 us.
  const int dec_camera = 3;
  uint64_t matrix = env->matrix_at(dec_camera, env->bench.now()) + 2;
  uint64_t matrix_pins = uint64_t(env->links[dec_camera]->clock.word_time(matrix * kMatrixWords));
  quiet_bus(*env);
  uint64_t reset_written = 0;
  env->checks[dec_camera]->expect_break(matrix_pins - 10 * us, 800 * us);
  env->registers.write_later(address::soft_reset, 1u << (8 + dec_camera), matrix_pins - 3 * us - 5600 * ps_per_ns,
                             [&](uint64_t end) { reset_written = end; });
  env->bench.run_while([&] { return reset_written == 0; }, 200 * us, "the dec reset write");
  printf("camera %d: dec reset written at %s, matrix %llu starts at the pins at %s\n", dec_camera,
         time_text(reset_written).c_str(), (unsigned long long)matrix, time_text(matrix_pins).c_str());
  env->require(reset_written + 300 * ps_per_ns < matrix_pins && reset_written + 6500 * ps_per_ns > matrix_pins, "bench",
               "the dec reset does not end the lane FIFO's reads within 6.5 us before the matrix start");
  env->bench.run_until(reset_written + 20 * us);
  env->registers.write(address::soft_reset, 0);
  env->check_frame_status = true;

  // Cameras 1 and 2: dropouts that leave the toggle at 0 and at 1
  std::array<uint64_t, cameras> back{};
  for (int k = 1; k <= 2; k++) {
    int level = k == 1 ? 0 : 1;
    wait_toggle(*env, k, level, 200 * us);
    double start = double(env->bench.now()) + 1e6;
    env->camera_pins[size_t(k)]->add_dropout(start, dropout);
    env->checks[size_t(k)]->expect_break(uint64_t(start), uint64_t(dropout) + 800 * us);
    back[size_t(k)] = uint64_t(start + dropout);
    printf("camera %d stops from %s to %s with its mark toggle at %d\n", k, time_text(uint64_t(start)).c_str(),
           time_text(back[size_t(k)]).c_str(), level);
    env->bench.run_until(uint64_t(start) + 1 * us);
    env->require(mark_toggle(*env, k) == level, "bench", format("camera %d's toggle moved as its clock stopped", k));
  }

  // Camera 0: 8 bad headers in a row in the middle of a later matrix
  uint64_t search_matrix = env->matrix_at(0, env->bench.now()) + 6;
  uint32_t searches_before = address::high(read_camera(*env, 0, address::alignment));
  uint64_t reference_searches = link0.reference.counters().searches;
  for (int i = 0; i < 8; i++) link0.stream.add_header_damage({search_matrix * kFramesPerMatrix + 40 + uint64_t(i), 0x5A5A});
  printf("camera 0: headers 40 to 47 of matrix %llu damaged\n", (unsigned long long)search_matrix);
  uint64_t search_time = uint64_t(link0.clock.word_time(search_matrix * kMatrixWords));
  env->bench.run_until(search_time + 50 * us);

  env->wait_exact(all_ports, 2000 * us);
  uint64_t frames = 0;
  for (int k = 0; k < cameras; k++) frames = std::max(frames, env->checks[size_t(k)]->stats().exact_frames);
  env->run_exact_frames(all_ports, frames + 2, limit);

  // Each case must have happened as intended
  uint32_t searches_after = address::high(read_camera(*env, 0, address::alignment));
  printf("camera 0: searches %u to %u, the reference %llu to %llu\n", searches_before, searches_after,
         (unsigned long long)reference_searches, (unsigned long long)link0.reference.counters().searches);
  env->require(searches_after > searches_before && link0.reference.counters().searches > reference_searches,
               "bench", "the 8 bad headers did not start a new alignment search");
  env->require(any_flags(flags_since(*env, 0, began), kStampNoLine0), "bench",
               "camera 0 showed no frame without line 0 after its line 0 was lost");
  bool joined = false;
  for (int k = 1; k <= 2; k++) {
    auto flags = flags_since(*env, k, back[size_t(k)]);
    bool no_line0 = any_flags(flags, kStampNoLine0);
    printf("camera %d: after the relock the frames carry flags", k);
    for (uint16_t f : flags) printf(" 0x%02x", f);
    printf("\n");
    joined = joined || no_line0;
    uint32_t dropouts = address::high(read_camera(*env, k, address::link_events));
    env->require(dropouts >= 1, "register", format("camera %d counted no dropout", k));
  }
  env->require(joined, "bench", "neither relock joined a camera frame after its line 0");
  for (int k = 0; k < cameras; k++) {
    uint64_t after = env->checks[size_t(k)]->stats().stamps_line0 - line0_before[size_t(k)];
    env->require(after >= 2, "stamp", format("port %d showed only %llu frames with a valid line 0 stamp after its "
                                             "break", k, (unsigned long long)after));
  }
  print_stamp_errors(*env);
  final_checks(*env, 0);
  context.account(*env);
}

// VLAN tags: vlan

// A camera frame to the host that carries a VLAN tag of its own
std::vector<uint8_t> camera_tagged_frame(int camera, int vid, size_t length) {
  std::vector<uint8_t> frame(length - kVlanTagBytes, 0);
  put_address(frame.data(), kHostAddress);
  put_address(frame.data() + 6, camera_address(camera));
  frame[12] = 0x88;
  frame[13] = 0xB5;
  for (size_t i = 14; i + 4 < frame.size(); i++) frame[i] = uint8_t(i * 3 + size_t(camera) * 7 + size_t(vid));
  return insert_vlan_tag(frame, uint16_t(vid));
}

// Queues a frame at camera k a few words from now
void queue_camera_frame(Environment& env, int k, const std::vector<uint8_t>& frame) {
  auto& link = *env.links[size_t(k)];
  link.camera.queue_ethernet(frame, link.clock.word_at(double(env.bench.now())) + 150);
}

uint16_t tci(int pcp, int vid) { return uint16_t(pcp << 13 | vid); }

// Both directions with every camera's VLAN on, each with its own VID and
// PCP, then, under upstream traffic and with downstream frames on the wire,
// two cameras turned off and a third moved to another VID, and both
// directions again with the cameras mixed on and off
void test_vlan(Context& context) {
  const Settings& s = context.settings;
  UpstreamSetup up = upstream_setup(s);
  auto env = context.environment(up.setup);
  CheckTamper tamper(s);
  RgmiiLog log;
  log.install(*env, context);
  Delivery delivery(*env, tamper);
  HostTraffic host(HostTrafficConfig{setup_seed(s) + 11, 64, 1518, 0.0});
  uint64_t limit = uint64_t(s.integer("limit_us", 3000)) * us;

  // Every camera on, before the traffic window opens
  auto vids = s.list("vids", {101.0, 202.0, 303.0, 404.0});
  auto pcps = s.list("pcps", {1.0, 3.0, 5.0, 7.0});
  env->start();
  for (int k = 0; k < cameras; k++) {
    uint32_t value = 1u << 31 | uint32_t(pcps[size_t(k)]) << 13 | uint32_t(vids[size_t(k)]);
    env->write_vlan_tag(k, value);
    printf("camera %d: VLAN_TAG 0x%08x (VID %d, PCP %d)\n", k, value, int(vids[size_t(k)]), int(pcps[size_t(k)]));
  }
  // VID 0 and 4,095 store the enable as 0
  for (uint32_t vid : {0u, 4095u}) {
    env->registers.write(address::camera(0, address::vlan_tag), 1u << 31 | 2u << 13 | vid);
    uint32_t read = env->registers.read(address::camera(0, address::vlan_tag));
    env->require(read == (2u << 13 | vid), "register", format("VLAN_TAG written with VID %u reads 0x%08x", vid, read));
  }
  env->write_vlan_tag(0, 1u << 31 | uint32_t(pcps[0]) << 13 | uint32_t(vids[0]));

  env->wait_exact(all_ports, limit);
  if (env->bench.now() >= up.start) throw TestAbort("the ports were exact only after the traffic started");
  env->check_merge = true;
  env->bench.run_while([&] { return delivery.learned != 0xF; }, limit, "a frame from every camera on RGMII");
  printf("%s: every camera's source address has left on RGMII\n", time_text(env->bench.now()).c_str());
  DownstreamCounters before = read_downstream_counters(*env);
  auto base = delivery.counts();
  std::array<uint32_t, cameras> vlan_events_before{};
  for (int k = 0; k < cameras; k++)
    vlan_events_before[size_t(k)] = address::low(read_camera(*env, k, address::vlan_events));

  // Downstream with every camera on
  auto vid = [&](int k) { return int(vids[size_t(k)]); };
  delivery.send(host.make_tagged(HostFrameKind::broadcast, tci(2, vid(1)), 1, 64).bytes);
  delivery.send(host.make_tagged(HostFrameKind::learned_unicast, tci(0, vid(2)), 2, 1522).bytes);
  delivery.send(host.make_tagged(HostFrameKind::learned_unicast, tci(4, vid(0)), 3, 200).bytes);
  delivery.send(host.make_tagged(HostFrameKind::unknown_unicast, tci(1, vid(3)), 0, 300).bytes);
  delivery.send(host.make_tagged(HostFrameKind::multicast, tci(5, vid(0)), 0, 100).bytes);
  delivery.send(host.make_tagged(HostFrameKind::broadcast, tci(0, 999), 0, 80).bytes);
  delivery.send(host.make_tagged(HostFrameKind::broadcast, tci(0, 4095), 0, 80).bytes);
  delivery.send(host.make(HostFrameKind::broadcast, 0, 64).bytes);
  delivery.send(host.make_tagged(HostFrameKind::broadcast, 0, 2, 96).bytes);
  delivery.send(insert_vlan_tag(odd_frame(1519, 7), tci(0, vid(1))));
  delivery.wait_complete(1000 * us, "frames with every camera's VLAN on");

  // A camera frame with a tag of its own is dropped while the camera's VLAN is on
  auto own_tagged = camera_tagged_frame(0, 55, 200);
  queue_camera_frame(*env, 0, own_tagged);

  // Under traffic: cameras 1 and 3 off, camera 2 to another VID and PCP,
  // while downstream frames of both settings are copied
  delivery.send(host.make(HostFrameKind::broadcast, 1, 1518).bytes);
  delivery.send(host.make_tagged(HostFrameKind::broadcast, tci(3, vid(2)), 2, 1522).bytes);
  delivery.send(host.make_tagged(HostFrameKind::broadcast, tci(6, 222), 2, 1000).bytes);
  delivery.send(host.make(HostFrameKind::learned_unicast, 3, 1518).bytes);
  env->bench.run_until(env->bench.now() + 10 * us);
  uint64_t written = env->write_vlan_tag(1, 0);
  env->write_vlan_tag(2, 1u << 31 | 6u << 13 | 222u);
  env->write_vlan_tag(3, 0);
  printf("%s: cameras 1 and 3 off and camera 2 on VID 222 with PCP 6, written from %s\n",
         time_text(env->bench.now()).c_str(), time_text(written).c_str());
  delivery.wait_complete(1000 * us, "frames around the VLAN_TAG writes");

  // Downstream with cameras 0 and 2 on and 1 and 3 off (LR-02)
  delivery.send(host.make_tagged(HostFrameKind::broadcast, tci(3, 0), 1, 64).bytes);
  delivery.send(host.make_tagged(HostFrameKind::learned_unicast, tci(5, 0), 1, 1522).bytes);
  delivery.send(host.make(HostFrameKind::learned_unicast, 0, 400).bytes);
  delivery.send(host.make(HostFrameKind::learned_unicast, 3, 300).bytes);
  delivery.send(host.make_tagged(HostFrameKind::learned_unicast, tci(6, 222), 2, 1522).bytes);
  delivery.send(host.make_tagged(HostFrameKind::multicast, tci(1, vid(0)), 0, 72).bytes);
  delivery.send(host.make_tagged(HostFrameKind::broadcast, tci(0, vid(2)), 0, 90).bytes);
  delivery.send(host.make(HostFrameKind::unknown_unicast, 0, 1518).bytes);
  delivery.wait_complete(1000 * us, "frames with cameras mixed on and off");

  // A camera frame with a tag passes unchanged while its camera is off
  auto passing = camera_tagged_frame(3, 66, 300);
  queue_camera_frame(*env, 3, passing);
  auto dropped = camera_tagged_frame(2, 77, 64);
  queue_camera_frame(*env, 2, dropped);

  while (env->bench.now() < up.stop) env->bench.run_until(std::min(up.stop, env->bench.now() + 50 * us));
  drain_traffic(*env, up);
  wait_push(*env);
  check_downstream_counters(*env, tamper, before, base, delivery.counts());
  delivery.finish();

  // Upstream: tags, drops and VLAN_EVENTS
  check_upstream_counters(*env, log, {UpCheck::reference, UpCheck::reference, UpCheck::reference, UpCheck::reference});
  require_traffic(*env, log, all_ports, 3);
  require_never_sent(*env, log, own_tagged, "camera 0's own tagged frame");
  require_never_sent(*env, log, dropped, "camera 2's own tagged frame");
  bool passed = std::any_of(log.frames.begin(), log.frames.end(),
                            [&](const RgmiiFrame& frame) { return !frame.error && frame.bytes == passing; });
  env->require(passed, "vlan", "camera 3's tagged frame did not leave unchanged while its VLAN was off");
  const auto& stats = env->merge.stats();
  size_t longest = 0;
  for (const auto& frame : log.frames)
    if (!frame.error && vlan_tagged(frame.bytes)) longest = std::max(longest, frame.bytes.size());
  printf("merge: tagged frames per camera %llu %llu %llu %llu, dropped for their own tag %llu %llu %llu %llu, %llu "
         "frames judged across a VLAN_TAG write, longest tagged frame on RGMII %zu bytes\n",
         (unsigned long long)stats.tagged[0], (unsigned long long)stats.tagged[1], (unsigned long long)stats.tagged[2],
         (unsigned long long)stats.tagged[3], (unsigned long long)stats.vlan_drops[0],
         (unsigned long long)stats.vlan_drops[1], (unsigned long long)stats.vlan_drops[2],
         (unsigned long long)stats.vlan_drops[3], (unsigned long long)stats.vlan_undecided, longest);
  env->require(longest == size_t(kEthernetTaggedMax), "bench", "no 1,522-byte tagged frame left on RGMII");
  for (int k = 0; k < cameras; k++) {
    env->require(stats.tagged[size_t(k)] > 0, "bench", format("camera %d sent no tagged frame", k));
    uint32_t events = (address::low(read_camera(*env, k, address::vlan_events)) - vlan_events_before[size_t(k)]) & 0xFFFF;
    uint32_t expected = k == 0 || k == 2 ? 1 : 0;
    env->require(events == expected, "VLAN_EVENTS",
                 format("camera %d counted %u frames dropped for their tag, expected %u", k, events, expected));
  }
  require_no_flags(*env, all_ports);
  final_checks(*env, all_ports);
  tamper.finish();
  context.account(*env);
}

// Register values after resets, table commands and lane resets

uint32_t read_rx_status(Environment& env, int camera) {
  return env.registers.read(address::mailbox(camera, address::rx_status));
}

// RESET_N low for 1 us, returning once the sys reset has ended
uint64_t pulse_reset_n(Environment& env) {
  Vtb_top& top = env.bench.top();
  break_all(env, all_ports);
  quiet_bus(env);
  for (auto& monitor : env.monitors) monitor->excuse_until(env.bench.now() + 20 * us);
  top.reset_n = 0;
  env.bench.run_until(env.bench.now() + 1 * us);
  top.reset_n = 1;
  uint64_t end = wait_fall(env, [&] { return top.sys_rst_seen & 1; }, 20 * us, "the sys reset");
  env.check_frame_status = true;
  return end;
}

void test_rx_status_reset(Context& context) {
  const Settings& s = context.settings;
  int camera = int(s.integer("camera", 2));
  uint64_t limit = uint64_t(s.integer("limit_us", 1500)) * us;

  // A message of kind 0x45 with 56 bytes, left waiting and then released
  {
    auto env = context.environment(default_setup(s));
    auto& link = *env->links[size_t(camera)];
    env->start();
    for (bool release : {false, true}) {
      wait_status(*env, camera, status_bit::link_up, limit);
      ControlMessage message;
      message.kind = 0x45;
      message.payload.resize(56);
      for (size_t b = 0; b < message.payload.size(); b++) message.payload[b] = uint8_t(0x90 + b);
      message.at_word = link.clock.word_at(double(env->bench.now())) + 150;
      link.camera.queue_control(message);
      if (!env->mailbox.wait_message(camera, 400 * us, 5 * us))
        throw TestAbort(format("camera %d's message never reached its mailbox", camera));

      uint32_t waiting = read_rx_status(*env, camera);
      env->require(waiting == 0x80380045, "RX_STATUS",
                   format("camera %d reads 0x%08x with the message waiting, expected 0x80380045", camera, waiting));
      uint32_t released = 0;
      if (release) {
        env->registers.write(address::mailbox(camera, address::rx_control), 1);
        released = read_rx_status(*env, camera);
      }

      uint64_t end = pulse_reset_n(*env);
      uint32_t after = read_rx_status(*env, camera);
      const char* variant = release ? "released" : "left waiting";
      printf("camera %d message %s: RX_STATUS 0x%08x waiting", camera, variant, waiting);
      if (release) printf(", 0x%08x released", released);
      printf(", 0x%08x after the RESET_N pulse (sys reset ended at %s)\n", after, time_text(end).c_str());
      env->require(after == 0, "RX_STATUS after reset",
                   format("camera %d reads 0x%08x after a sys reset with the message %s, expected 0", camera, after,
                          variant));
      env->write_geometry();
    }
    env->print_summary();
    context.account(*env);
  }

  // Power-up from random flop and memory values with the cameras stopped. The
  // four mailboxes are read back to back from the first cycle after the sys reset.
  for (long seed = 1; seed <= s.integer("random_starts", 8); seed++) {
    Setup setup = default_setup(s);
    setup.random_state_seed = uint64_t(seed);
    for (auto& link : setup.links) link.clock.start_ps = 1e15;
    auto env = context.environment(setup);
    Vtb_top& top = env->bench.top();
    for (auto& monitor : env->monitors) monitor->observe_from(1 * us);
    env->bench.at(1 * us, [&top] { top.reset_n = 1; });
    uint64_t end = wait_fall(*env, [&] { return top.sys_rst_seen & 1; }, 20 * us, "the power-up sys reset");
    std::array<uint32_t, cameras> values{};
    int done = 0;
    for (int k = 0; k < cameras; k++)
      env->registers.read_later(address::mailbox(k, address::rx_status), [&values, &done, k](uint32_t value, uint64_t) {
        values[size_t(k)] = value;
        done++;
      }, end + 1);
    env->bench.run_while([&] { return done < cameras; }, 100 * us, "the RX_STATUS reads");
    printf("random start, seed %ld: RX_STATUS", seed);
    for (uint32_t value : values) printf(" 0x%08x", value);
    printf(" from the first cycle after the sys reset at %s\n", time_text(end).c_str());
    for (int k = 0; k < cameras; k++)
      env->require(values[size_t(k)] == 0, "RX_STATUS after power-up",
                   format("seed %ld: camera %d reads 0x%08x after the power-up reset, expected 0", seed, k,
                          values[size_t(k)]));
    context.account(*env);
  }
}

// Address table access through TABLE_INDEX, TABLE_ENTRY_LOW and HIGH and TABLE_COMMAND

struct TableEntry {
  uint32_t low = 0;
  uint32_t high = 0;
  bool operator==(const TableEntry& other) const { return low == other.low && high == other.high; }
};

std::string entry_text(const TableEntry& entry) { return format("0x%08x 0x%08x", entry.high, entry.low); }

void table_command(Environment& env, uint32_t value) {
  env.registers.write(address::table_command, value);
  uint64_t end = env.bench.now() + 50 * us;
  while (env.registers.read(address::table_command) >> 31 & 1)
    if (env.bench.now() >= end) throw TestAbort(format("TABLE_COMMAND still busy 50 us after 0x%08x", value));
}

void write_entry_registers(Environment& env, const TableEntry& entry) {
  env.registers.write(address::table_entry_low, entry.low);
  env.registers.write(address::table_entry_high, entry.high);
}

TableEntry read_entry_registers(Environment& env) {
  auto words = env.registers.read_burst(address::table_entry_low, 2);
  return {words[0], words[1]};
}

TableEntry read_table_entry(Environment& env) {
  table_command(env, 1);
  return read_entry_registers(env);
}

// For register tests that need no camera. Every camera stays stopped, so
// nothing is learned and no control message arrives.
std::unique_ptr<Environment> stopped_environment(Context& context) {
  Setup setup = default_setup(context.settings);
  for (auto& link : setup.links) link.clock.start_ps = 1e15;
  auto env = context.environment(setup);
  env->start();
  return env;
}

void test_table_command_values(Context& context) {
  auto env = stopped_environment(context);

  // A valid entry written to the registers, then command 6 at an empty index
  const TableEntry written{0x378821E1, 0x80010AB4};
  env->registers.write(address::table_index, 481);
  write_entry_registers(*env, written);
  table_command(*env, 6);
  write_entry_registers(*env, {});
  TableEntry entry = read_table_entry(*env);
  printf("entry 481 after command 6 with %s in the registers: %s\n", entry_text(written).c_str(),
         entry_text(entry).c_str());
  env->require(entry == TableEntry{}, "TABLE_COMMAND 6",
               format("entry 481 reads %s after command 6, expected zero", entry_text(entry).c_str()));

  // Each value over a stored entry with other values in the registers. The
  // registers must keep them, so nothing was read, and command 1 must then
  // return the stored entry, so nothing was written.
  const uint32_t values[] = {0, 3, 5, 6, 0x101, 0x80000002};
  printf("%-10s %5s %-21s %-21s %-21s %-21s\n", "command", "index", "stored", "in registers", "registers after",
         "entry after");
  for (uint32_t i = 0; i < std::size(values); i++) {
    uint32_t index = 600 + i;
    const TableEntry stored{0x11220000 + i, 0x80010000 | (0x3300 + i)};
    const TableEntry other{0xA5A50000 + i, 0x80020000 | (0x5A00 + i)};
    env->registers.write(address::table_index, index);
    write_entry_registers(*env, stored);
    table_command(*env, 2);
    write_entry_registers(*env, other);
    table_command(*env, values[i]);
    TableEntry registers_after = read_entry_registers(*env);
    TableEntry entry_after = read_table_entry(*env);
    printf("0x%08x %5u %-21s %-21s %-21s %-21s\n", values[i], index, entry_text(stored).c_str(),
           entry_text(other).c_str(), entry_text(registers_after).c_str(), entry_text(entry_after).c_str());
    env->require(registers_after == other, format("TABLE_COMMAND 0x%x read", values[i]),
                 format("command 0x%08x at entry %u replaced the entry registers with %s", values[i], index,
                        entry_text(registers_after).c_str()));
    env->require(entry_after == stored, format("TABLE_COMMAND 0x%x write", values[i]),
                 format("entry %u reads %s after command 0x%08x, expected the stored %s", index,
                        entry_text(entry_after).c_str(), values[i], entry_text(stored).c_str()));
  }
  context.account(*env);
}

void test_table_entry_removed(Context& context) {
  auto env = stopped_environment(context);

  // Written valid, then written again with the valid bit clear
  env->registers.write(address::table_index, 270);
  write_entry_registers(*env, {0xE9CB5BED, 0x8002B687});
  table_command(*env, 2);
  env->registers.write(address::table_entry_high, 0x0002B687);
  table_command(*env, 2);
  TableEntry entry = read_table_entry(*env);
  printf("entry 270 after a write with the valid bit clear: %s\n", entry_text(entry).c_str());
  env->require(entry == TableEntry{}, "removed entry",
               format("entry 270 reads %s after its removal, expected zero", entry_text(entry).c_str()));
  context.account(*env);
}

// Mailbox registers read back per camera, with different contents in each

std::string mailbox_register(uint16_t offset) {
  switch (offset) {
    case address::tx_control: return "TX_CONTROL";
    case address::tx_status: return "TX_STATUS";
    case address::rx_status: return "RX_STATUS";
    case address::rx_control: return "RX_CONTROL";
    default: break;
  }
  if (offset >= address::tx_data && offset < address::rx_data)
    return format("TX_DATA word %d", (offset - address::tx_data) / 4);
  return format("offset 0x%02x", offset);
}

// What each offset of one camera's mailbox block must read. RX_DATA is not
// judged, because its words mean nothing while no message waits.
struct MailboxContents {
  uint32_t control = 0;
  uint32_t status = 0x200;
  std::array<uint32_t, 16> data{};
  bool data_written = false;

  std::optional<uint32_t> expected(uint16_t offset) const {
    if (offset == address::tx_control) return control & ~(1u << 31);
    if (offset == address::tx_status) return status;
    if (offset >= address::tx_data && offset < address::rx_data) {
      if (!data_written) return std::nullopt;
      return data[size_t(offset - address::tx_data) / 4];
    }
    if (offset >= address::rx_data && offset < 0xC0) return std::nullopt;
    return 0u;
  }
};

struct MailboxRead {
  int camera;
  uint16_t first;
  std::vector<uint32_t> values;

  std::optional<uint32_t> at(uint16_t offset) const {
    if (offset < first || size_t(offset) >= first + 4 * values.size()) return std::nullopt;
    return values[size_t(offset - first) / 4];
  }
};

MailboxRead read_mailbox(Environment& env, int camera, uint16_t first, int words) {
  if (words == 1) return {camera, first, {env.registers.read(address::mailbox(camera, first))}};
  return {camera, first, env.registers.read_burst(address::mailbox(camera, first), words)};
}

void check_mailbox_reads(Environment& env, const std::vector<MailboxRead>& reads,
                         const std::array<MailboxContents, cameras>& contents, const std::string& check) {
  for (const auto& read : reads) {
    std::string how = read.values.size() == 1 ? "single read" : format("burst from 0x%02x", read.first);
    for (size_t i = 0; i < read.values.size(); i++) {
      uint16_t offset = uint16_t(read.first + 4 * i);
      std::optional<uint32_t> expected = contents[size_t(read.camera)].expected(offset);
      if (expected)
        env.require(read.values[i] == *expected, check,
                    format("camera %d %s reads 0x%08x in a %s, expected 0x%08x", read.camera,
                           mailbox_register(offset).c_str(), read.values[i], how.c_str(), *expected));
    }
  }
}

std::string word_text(std::optional<uint32_t> value) { return value ? format("0x%08x", *value) : "-"; }

void test_mailbox_registers(Context& context) {
  auto env = stopped_environment(context);
  std::array<MailboxContents, cameras> contents{};

  // Reset values
  std::vector<MailboxRead> reset;
  for (int k = 0; k < cameras; k++) reset.push_back(read_mailbox(*env, k, 0, 4));
  check_mailbox_reads(*env, reset, contents, "mailbox reset");

  // Every field is one-hot per camera, so a read that takes in any other
  // camera's register sets a bit that the own value lacks. Bit 31 stays clear
  // and nothing is sent.
  for (int k = 0; k < cameras; k++) {
    auto& mailbox = contents[size_t(k)];
    mailbox.control = (4u << k) << 16 | 0x11u << k;
    for (uint32_t word = 0; word < mailbox.data.size(); word++)
      mailbox.data[word] = 0x11111100u << k | uint32_t(k) << 4 | word;
    mailbox.data_written = true;
    env->registers.write_burst(address::mailbox(k, address::tx_data),
                               std::vector<uint32_t>(mailbox.data.begin(), mailbox.data.end()));
    env->registers.write(address::mailbox(k, address::tx_control), mailbox.control);
  }

  // Single reads, then a burst over the block up to the last TX_DATA word and
  // one over four of the zero words above RX_DATA
  std::vector<MailboxRead> singles, bursts;
  for (int k = 0; k < cameras; k++) {
    const uint16_t offsets[] = {address::tx_control,
                                address::tx_status,
                                address::rx_status,
                                address::rx_control,
                                uint16_t(address::tx_data + 4 * ((5 * k + 3) % 16)),
                                uint16_t(0x14 + 0x0C * k),
                                uint16_t(0xFC - 0x10 * k)};
    for (uint16_t offset : offsets) singles.push_back(read_mailbox(*env, k, offset, 1));
  }
  for (int k = 0; k < cameras; k++) {
    bursts.push_back(read_mailbox(*env, k, 0, 32));
    bursts.push_back(read_mailbox(*env, k, uint16_t(0xC0 + 0x10 * k), 4));
  }

  printf("%-6s %-10s %-10s %-10s %-10s %-10s %-10s %-10s\n", "camera", "TX_CONTROL", "single", "burst",
         "TX_DATA 0", "burst", "TX_DATA 15", "burst");
  for (int k = 0; k < cameras; k++) {
    const auto& mailbox = contents[size_t(k)];
    const auto& block = bursts[size_t(2 * k)];
    printf("%-6d 0x%08x %-10s %-10s 0x%08x %-10s 0x%08x %-10s\n", k, mailbox.control,
           word_text(singles[size_t(7 * k)].at(address::tx_control)).c_str(),
           word_text(block.at(address::tx_control)).c_str(), mailbox.data[0],
           word_text(block.at(address::tx_data)).c_str(), mailbox.data[15],
           word_text(block.at(uint16_t(address::tx_data + 60))).c_str());
  }
  check_mailbox_reads(*env, singles, contents, "mailbox read back");
  check_mailbox_reads(*env, bursts, contents, "mailbox read back");

  // Refused sends, k + 1 for camera k, each with an illegal length. The
  // last kind and length of a camera again equal neither another camera's nor
  // the OR of the other three.
  const uint32_t lengths[] = {2, 6, 66, 127};
  for (int k = 0; k < cameras; k++) {
    uint32_t kind = ~(0x11u << k) & 0xFF;
    for (int send = 0; send <= k; send++) {
      uint32_t control = 1u << 31 | lengths[send] << 16 | kind;
      env->registers.write(address::mailbox(k, address::tx_control), control);
      contents[size_t(k)].control = control;
    }
    contents[size_t(k)].status = 1u << 31 | uint32_t(k + 1) << 16 | 0x200;
  }
  std::vector<MailboxRead> refused;
  for (int k = 0; k < cameras; k++) {
    refused.push_back(read_mailbox(*env, k, address::tx_control, 1));
    refused.push_back(read_mailbox(*env, k, address::tx_status, 1));
  }
  auto refused_contents = contents;

  // Clearing one camera's sticky bit must leave the others set
  const int cleared = 1;
  env->registers.write(address::mailbox(cleared, address::tx_status), 1u << 31);
  contents[size_t(cleared)].status &= ~(1u << 31);
  std::vector<MailboxRead> after;
  for (int k = 0; k < cameras; k++) after.push_back(read_mailbox(*env, k, 0, 4));

  printf("%-6s %5s %-10s %-10s %-10s %-10s %-10s %-10s\n", "camera", "sends", "TX_CONTROL", "read", "TX_STATUS",
         "expected", format("cleared %d", cleared).c_str(), "expected");
  for (int k = 0; k < cameras; k++)
    printf("%-6d %5d 0x%08x %-10s %-10s 0x%08x %-10s 0x%08x\n", k, k + 1, contents[size_t(k)].control,
           word_text(refused[size_t(2 * k)].at(address::tx_control)).c_str(),
           word_text(refused[size_t(2 * k + 1)].at(address::tx_status)).c_str(), refused_contents[size_t(k)].status,
           word_text(after[size_t(k)].at(address::tx_status)).c_str(), contents[size_t(k)].status);
  check_mailbox_reads(*env, refused, refused_contents, "mailbox refusals");
  check_mailbox_reads(*env, after, contents, "mailbox clear");
  context.account(*env);
}

// STATUS bit 3 while a lane is held in reset

// Polls STATUS of one camera while its lane is held in reset. Only reads
// that end before the release are judged, because their values were taken
// in reset. Returns the reads judged.
int searching_while_held(Environment& env, int camera, uint64_t limit, const std::string& when) {
  Vtb_top& top = env.bench.top();
  uint64_t end = env.bench.now() + limit;
  int judged = 0, set = 0;
  uint32_t first_set = 0;
  while (top.lane_rst_seen >> camera & 1) {
    if (env.bench.now() >= end) throw TestAbort(format("camera %d's lane still held after %s", camera, when.c_str()));
    uint32_t status = read_camera(env, camera, address::camera_status);
    if (!(top.lane_rst_seen >> camera & 1)) break;
    judged++;
    if (status & status_bit::searching && set++ == 0) first_set = status;
  }
  printf("camera %d %s: %d STATUS reads with the lane held, %d with bit 3 set, lane released at %s\n", camera,
         when.c_str(), judged, set, time_text(env.bench.now()).c_str());
  env.require(set == 0, "searching in lane reset",
              format("camera %d %s: %d of %d reads with the lane held show bit 3, the first 0x%08x", camera,
                     when.c_str(), set, judged, first_set));
  return judged;
}

void test_searching_in_lane_reset(Context& context) {
  const Settings& s = context.settings;
  int camera = int(s.integer("camera", 2));
  uint64_t read_after = uint64_t(s.real("read_after_us", 45.0) * 1e6);
  uint64_t limit = uint64_t(s.integer("limit_us", 1500)) * us;

  // A clock out of range keeps the lane in reset for good
  for (double ppm : s.list("bad_ppm", {66666.667, -66666.667})) {
    Setup setup = default_setup(s);
    setup.links[size_t(camera)].clock.crystal_ppm = ppm;
    setup.links[size_t(camera)].clock.drift_ppm_per_ms = 0.0;
    double lane_hz = 150e6 * (1.0 + ppm * 1e-6);
    double expected = 2048.0 * (lane_hz / 16.0) / 125e6;
    auto env = context.environment(setup);
    env->start();
    uint64_t clock_start = uint64_t(setup.links[size_t(camera)].clock.start_ps);
    env->bench.run_until(std::max(env->bench.now(), clock_start + read_after));
    for (int read = 0; read < 3; read++) {
      uint64_t at = env->bench.now();
      uint32_t status = read_camera(*env, camera, address::camera_status);
      uint32_t alignment = read_camera(*env, camera, address::alignment);
      printf("lane clock %.3f MHz, %.1f us after it started: STATUS 0x%08x, ALIGNMENT 0x%08x\n", lane_hz / 1e6,
             (at - clock_start) / 1e6, status, alignment);
      env->require(std::fabs(double(address::high(status)) - expected) <= 1.0 && !(status & status_bit::clock_good),
                   "clock count", format("camera %d reads %u, clock good %d at %.3f MHz, expected %.2f and not good",
                                         camera, address::high(status), bool(status & status_bit::clock_good),
                                         lane_hz / 1e6, expected));
      env->require(alignment == 0, "alignment",
                   format("camera %d ALIGNMENT 0x%08x with its lane in reset", camera, alignment));
      env->require(!(status & status_bit::searching), "searching in lane reset",
                   format("camera %d STATUS 0x%08x with a %.3f MHz lane clock shows bit 3", camera, status,
                          lane_hz / 1e6));
      env->bench.run_until(env->bench.now() + 20 * us);
    }
    env->print_summary();
    context.account(*env);
  }

  // A good clock, from power-up to its lane release and again as it returns after a stop
  auto env = context.environment(default_setup(s));
  Vtb_top& top = env->bench.top();
  env->bench.at(1 * us, [&top] { top.reset_n = 1; });
  wait_fall(*env, [&] { return top.sys_rst_seen & 1; }, 20 * us, "the power-up sys reset");
  int judged = searching_while_held(*env, camera, 100 * us, "after power-up");
  env->require(judged > 0, "bench", "no read of STATUS ended before the lane release after power-up");
  env->write_geometry();

  wait_status(*env, camera, status_bit::link_up, limit);
  double stop = double(env->bench.now()) + 5e6;
  double stopped = s.real("stop_us", 60.0) * 1e6;
  env->camera_pins[size_t(camera)]->add_dropout(stop, stopped);
  env->checks[size_t(camera)]->expect_break(uint64_t(stop), 2000 * us);
  env->bench.run_while([&] { return !(top.lane_rst_seen >> camera & 1); }, 20 * us, "the lane reset at the stop");
  env->bench.run_until(uint64_t(stop + stopped));
  judged = searching_while_held(*env, camera, 100 * us, "as its clock returns");
  env->require(judged > 0, "bench", "no read of STATUS ended before the lane release after the clock returned");
  env->print_summary();
  context.account(*env);
}

// Pushed status after a sys reset

// Register reads queued back to back from the first sys_clk cycle after a
// sys reset, each one frame of `words` registers
struct ReadAfterReset {
  uint16_t address;
  int words = 1;
  std::vector<uint32_t> values;
  uint64_t end = 0;
};

void reads_after_reset(Environment& env, uint64_t reset_end, std::vector<ReadAfterReset>& reads) {
  env.check_frame_status = false;
  size_t done = 0;
  uint64_t first_start = 0;
  for (size_t i = 0; i < reads.size(); i++) {
    env.spi.queue(Registers::read_frame(reads[i].address, reads[i].words),
                  [&env, &reads, &done, &first_start, i](const std::vector<bool>& in, uint64_t end) {
                    if (i == 0) first_start = env.spi.last_start();
                    for (int word = 0; word < reads[i].words; word++) {
                      uint32_t value = 0;
                      for (size_t bit = 32 + 32 * size_t(word); bit < 64 + 32 * size_t(word); bit++)
                        value = value << 1 | uint32_t(in[bit]);
                      reads[i].values.push_back(value);
                    }
                    reads[i].end = end;
                    done++;
                  },
                  i == 0 ? reset_end + 1 : 0);
  }
  env.bench.run_while([&] { return done < reads.size(); }, 400 * us, "the reads after the sys reset");
  env.require(first_start == reset_end + 1, "bench", "the first read after the sys reset did not start at once");
  env.check_frame_status = true;
}

double us_after(uint64_t time, uint64_t reset_end) { return (double(time) - double(reset_end)) / 1e6; }

void test_stale_status_reset(Context& context) {
  const Settings& s = context.settings;
  uint64_t limit = uint64_t(s.integer("limit_us", 1500)) * us;
  int stops = int(s.integer("stops", 4));
  double step = s.real("stop_step_us", 0.8533) * 1e6;
  const uint64_t period = 260 * us;
  CheckTamper tamper(s);
  auto env = context.environment(default_setup(s));
  env->start();
  env->run_exact_frames(all_ports, 1, limit);

  // Dec push with every clock running. After a sys reset the lanes wait for
  // a good clock window (16.4 us) and a matrix then takes 55 us to land, so
  // no codeword is decoded in the first 70 us and every CODEWORDS read must
  // show 0, whether it is the reset value or the first push.
  std::array<uint32_t, cameras> codewords_before{};
  for (int k = 0; k < cameras; k++) codewords_before[size_t(k)] = read_camera(*env, k, address::codewords);
  uint64_t end = pulse_reset_n(*env);
  std::vector<ReadAfterReset> reads;
  for (int k = 0; k < cameras; k++) reads.push_back({address::camera(k, address::codewords)});
  for (int k = 0; k < cameras; k++) reads.push_back({address::camera(k, address::camera_status)});
  reads_after_reset(*env, end, reads);
  printf("RESET_N pulse with every clock running, sys reset ended at %s\n", time_text(end).c_str());
  printf("%-6s %12s %12s %9s %10s %9s\n", "camera", "CODEWORDS", "after", "read end", "STATUS", "read end");
  for (int k = 0; k < cameras; k++) {
    const auto& codewords_read = reads[size_t(k)];
    const auto& status_read = reads[size_t(cameras + k)];
    uint32_t codewords = codewords_read.values[0];
    if (tamper.hit("codewords_after_reset")) codewords = codewords_before[size_t(k)];
    uint32_t status = status_read.values[0];
    if (tamper.hit("dec_stale_after_reset")) status |= status_bit::dec_stale;
    printf("%-6d %12u %12u %6.1f us 0x%08x %6.1f us\n", k, codewords_before[size_t(k)], codewords,
           us_after(codewords_read.end, end), status, us_after(status_read.end, end));
    if (codewords_before[size_t(k)] == 0) throw TestAbort(format("camera %d decoded nothing before the reset", k));
    if (codewords_read.end > end + 70 * us) throw TestAbort("the CODEWORDS reads ended too late after the reset");
    env->require(codewords == 0, "dec push after reset",
                 format("camera %d CODEWORDS reads %u %.1f us after the sys reset (%u before it), expected 0", k,
                        codewords, us_after(codewords_read.end, end), codewords_before[size_t(k)]));
    env->require(!(status & status_bit::dec_stale), "dec push after reset",
                 format("camera %d STATUS 0x%08x shows the dec stale bit %.1f us after the sys reset, with dec_clk "
                        "running",
                        k, status, us_after(status_read.end, end)));
  }
  env->write_geometry();
  recover(*env, all_ports, "RESET_N pulse");

  // Lane push with the clock stopped. Every camera stops `stops` times and
  // its clock runs 128 lane cycles (half a push interval) between stops, so
  // the stops fall in both halves of the push toggle's period whatever its
  // phase. The first stop comes from a linked camera.
  std::array<std::vector<uint32_t>, cameras> linked{};
  for (int k = 0; k < cameras; k++) {
    linked[size_t(k)] = env->registers.read_burst(address::camera(k, 0), 5);
    if (!(linked[size_t(k)][0] & status_bit::aligned) || linked[size_t(k)][4] == 0)
      throw TestAbort(format("camera %d is not aligned and counting beats before its stop", k));
  }
  uint64_t base = env->bench.now() + 5 * us;
  std::vector<uint64_t> stop_times, resume_times;
  for (int j = 0; j < stops; j++) {
    resume_times.push_back(base + uint64_t(j) * period);
    stop_times.push_back(j == 0 ? base : resume_times.back() + uint64_t(step));
  }
  for (int k = 0; k < cameras; k++) {
    for (int j = 0; j < stops; j++) {
      double next = j + 1 < stops ? double(resume_times[size_t(j + 1)]) : double(base) + 1e12;
      env->camera_pins[size_t(k)]->add_dropout(double(stop_times[size_t(j)]), next - double(stop_times[size_t(j)]));
    }
    env->checks[size_t(k)]->expect_break(base, 1000 * ps_per_ms);
  }

  printf("STATUS linked, stopped for 66 us and after the sys reset, then the other lane fields after the reset\n");
  printf("%-4s %-6s %10s %10s %10s %10s %10s %11s %10s\n", "stop", "camera", "linked", "stopped", "after",
         "ALIGNMENT", "DELAY_TAPS", "SLIP_DESKEW", "BEATS");
  for (int j = 0; j < stops; j++) {
    env->bench.run_until(stop_times[size_t(j)] + 66 * us);
    std::array<uint32_t, cameras> stopped{};
    for (int k = 0; k < cameras; k++) {
      stopped[size_t(k)] = read_camera(*env, k, address::camera_status);
      if (!(stopped[size_t(k)] & status_bit::lane_stale))
        throw TestAbort(format("camera %d shows no lane stale bit 66 us after its clock stopped", k));
    }

    end = pulse_reset_n(*env);
    reads.clear();
    for (int k = 0; k < cameras; k++) reads.push_back({address::camera(k, address::camera_status)});
    for (int k = 0; k < cameras; k++) reads.push_back({address::camera(k, address::alignment), 4});
    reads_after_reset(*env, end, reads);

    for (int k = 0; k < cameras; k++) {
      uint32_t status = reads[size_t(k)].values[0];
      const auto& fields = reads[size_t(cameras + k)].values;
      std::string linked_status = j == 0 ? format("0x%08x", linked[size_t(k)][0]) : "-";
      printf("%-4d %-6d %10s 0x%08x 0x%08x 0x%08x 0x%08x  0x%08x %10u\n", j, k, linked_status.c_str(),
             stopped[size_t(k)], status, fields[0], fields[1], fields[2], fields[3]);
      const uint32_t cleared = status_bit::link_up | status_bit::locked | status_bit::aligned |
                               status_bit::searching | status_bit::clock_good | status_bit::port_live;
      env->require((status & status_bit::lane_stale) && !(status & cleared), "lane push after reset",
                   format("stop %d: camera %d STATUS 0x%08x %.1f us after the sys reset, expected bit 4 set and "
                          "bits 0 to 3, 6 and 7 clear with the clock stopped",
                          j, k, status, us_after(reads[size_t(k)].end, end)));
      const char* names[] = {"ALIGNMENT", "DELAY_TAPS", "SLIP_DESKEW", "BEATS"};
      for (size_t field = 0; field < 4; field++)
        env->require(fields[field] == 0, "lane push after reset",
                     format("stop %d: camera %d %s reads 0x%08x after the sys reset with the clock stopped, "
                            "expected 0",
                            j, k, names[field], fields[field]));
    }
    env->write_geometry();
    if (j + 1 < stops && env->bench.now() >= resume_times[size_t(j + 1)])
      throw TestAbort(format("the reads after stop %d ran past the clocks' return", j));
  }
  env->print_summary();
  tamper.finish();
  context.account(*env);
}

// Receive counters after a sys reset with RXC stopped. Each round sends four
// frames and stops RXC. RXC runs a whole number of push toggle periods (512
// cycles) plus 128 cycles between stops, a quarter period, so the stops fall
// in both halves of the period whatever its phase. The receive counters go
// through the same status_push as the lane status, 256 cycles a push.
void test_stale_rgmii_reset(Context& context) {
  const Settings& s = context.settings;
  int stops = int(s.integer("stops", 4));
  CheckTamper tamper(s);
  Setup setup = default_setup(s);
  for (auto& link : setup.links) link.clock.start_ps = 1e15;
  double rxc_period_ps = 8000.0 / (1.0 + setup.rgmii_ppm * 1e-6);
  uint64_t run = uint64_t(llround(rxc_period_ps * (24 * 512 + 128)));
  auto env = context.environment(setup);
  HostTraffic host(HostTrafficConfig{setup_seed(s) + 29, 64, 1518, 0.0});
  Vtb_top& top = env->bench.top();
  env->start();

  // Two good unknown unicast frames (both flooded), one with a bad FCS and a 63-byte runt
  struct Counts {
    uint32_t rgmii_rx_frames, mac_rx_frames, mac_rx_errors, mac_rx_drops;
  };
  const Counts sent{4, 2, 0x00010001, 0x00020000};
  auto read_counts = [&env] {
    uint32_t started = address::low(env->registers.read(address::rgmii_rx_frames));
    auto mac = env->registers.read_burst(address::mac_rx_frames, 3);
    return Counts{started, mac[0], mac[1], mac[2]};
  };
  auto wait_rxc_low = [&] { env->bench.run_while([&] { return top.rgmii_rxc & 1; }, 1 * us, "RXC low"); };

  printf("RGMII_RX_FRAMES, MAC_RX_FRAMES, MAC_RX_ERRORS and MAC_RX_DROPS before the stop and after the reset\n");
  printf("%-5s %9s %8s %8s %10s %10s   %8s %8s %10s %10s\n", "round", "RXC ran", "started", "good", "errors",
         "drops", "started", "good", "errors", "drops");
  uint64_t resumed = 0;
  for (int j = 0; j < stops; j++) {
    env->bench.run_while([&] { return top.rgmii_rx_rst_seen & 1; }, 60 * us, "the receive side to leave reset");
    env->phy.send(host.make(HostFrameKind::unknown_unicast, 0, 64).bytes);
    env->phy.send(host.make(HostFrameKind::unknown_unicast, 0, 100).bytes);
    env->phy.send(host.make(HostFrameKind::broadcast, 0, 64, false).bytes);
    env->phy.send(odd_frame(63, uint64_t(j)));
    env->bench.run_while([&] { return env->phy.sending(); }, 20 * us, "the frames to leave the PHY");
    wait_push(*env);
    Counts before = read_counts();
    before.rgmii_rx_frames = tamper.value("receive_counts", before.rgmii_rx_frames);

    // The first stop takes RXC as it comes, the others after `run`
    if (j > 0) {
      if (env->bench.now() >= resumed + run) throw TestAbort(format("round %d ran past its RXC stop", j));
      env->bench.run_until(resumed + run);
    }
    wait_rxc_low();
    top.hold_rgmii_rxc_low = 1;
    uint64_t stopped = env->bench.now();
    env->bench.run_until(stopped + 5 * us);

    uint64_t end = pulse_reset_n(*env);
    std::vector<ReadAfterReset> reads{{address::rgmii_rx_frames}, {address::mac_rx_frames, 3}};
    reads_after_reset(*env, end, reads);
    Counts after{address::low(reads[0].values[0]), reads[1].values[0], reads[1].values[1], reads[1].values[2]};
    after.mac_rx_drops = tamper.value("receive_counts_after_reset", after.mac_rx_drops);
    std::string ran = j > 0 ? format("%.3f us", (double(stopped) - double(resumed)) / 1e6) : "-";
    printf("%-5d %9s %8u %8u 0x%08x 0x%08x   %8u %8u 0x%08x 0x%08x\n", j, ran.c_str(), before.rgmii_rx_frames,
           before.mac_rx_frames, before.mac_rx_errors, before.mac_rx_drops, after.rgmii_rx_frames,
           after.mac_rx_frames, after.mac_rx_errors, after.mac_rx_drops);

    // Every round starts from zero, so the counts before the stop are this round's frames
    env->require(before.rgmii_rx_frames == sent.rgmii_rx_frames && before.mac_rx_frames == sent.mac_rx_frames &&
                     before.mac_rx_errors == sent.mac_rx_errors && before.mac_rx_drops == sent.mac_rx_drops,
                 "receive counters",
                 format("round %d counted %u, %u, 0x%08x and 0x%08x for its frames, expected %u, %u, 0x%08x and "
                        "0x%08x",
                        j, before.rgmii_rx_frames, before.mac_rx_frames, before.mac_rx_errors, before.mac_rx_drops,
                        sent.rgmii_rx_frames, sent.mac_rx_frames, sent.mac_rx_errors, sent.mac_rx_drops));
    env->require(after.rgmii_rx_frames == 0 && after.mac_rx_frames == 0 && after.mac_rx_errors == 0 &&
                     after.mac_rx_drops == 0,
                 "receive counters after reset",
                 format("round %d: RGMII_RX_FRAMES %u, MAC_RX_FRAMES %u, MAC_RX_ERRORS 0x%08x and MAC_RX_DROPS "
                        "0x%08x after the sys reset with RXC stopped, expected 0",
                        j, after.rgmii_rx_frames, after.mac_rx_frames, after.mac_rx_errors, after.mac_rx_drops));
    env->write_geometry();

    wait_rxc_low();
    top.hold_rgmii_rxc_low = 0;
    resumed = env->bench.now();
  }
  env->print_summary();
  tamper.finish();
  context.account(*env);
}

const std::map<std::string, std::function<void(Context&)>> registry = {
    {"clean", test_clean},
    {"random_errors", test_clean},
    {"burst_512", [](Context& c) { test_bursts(c, 512, false); }},
    {"adjacent_bursts", [](Context& c) { test_bursts(c, 512, true); }},
    {"burst_1000", [](Context& c) { test_bursts(c, 1000, false); }},
    {"pair_skew", test_pair_skew},
    {"pair_skew_first", test_pair_skew},
    {"pair_skew_last", test_pair_skew},
    {"narrow_eye", test_narrow_eye},
    {"dropout", test_dropout},
    {"uncorrectable_then_container", test_uncorrectable_then_container},
    {"clock_monitor", test_clock_monitor},
    {"recovery_2ms", test_recovery},
    {"dec_reset_midline", test_dec_reset_midline},
    {"line_slots_full", test_line_slots_full},
    {"reset_each", test_reset_each},
    {"health_stale", test_health_stale},
    {"link_down_definitions", test_link_down_definitions},
    {"fulllength", test_fulllength},
    {"lost_lines_latency", test_lost_lines_latency},
    {"switch_latency", test_switch_latency},
    {"recovery_worst", test_recovery_worst},
    {"ethernet_upstream", test_ethernet_upstream},
    {"ethernet_upstream_uniform", test_ethernet_upstream},
    {"ethernet_bad_fcs_up", test_ethernet_upstream},
    {"merge_fifo_reset", test_merge_fifo_reset},
    {"ethernet_dropout", test_ethernet_dropout},
    {"control_upstream", test_control_upstream},
    {"ethernet_overflow", test_ethernet_overflow},
    {"ethernet_flagged", test_ethernet_flagged},
    {"control_drops", test_control_drops},
    {"bench_loopback", test_bench_loopback},
    {"downstream_delivery", test_downstream_delivery},
    {"return_capacity", test_return_capacity},
    {"downstream_fifo_reset", test_downstream_fifo_reset},
    {"ethernet_bad_fcs_down", test_ethernet_bad_fcs_down},
    {"control_downstream", test_control_downstream},
    {"mdio", test_mdio},
    {"reset_rgmii_rx", test_reset_rgmii_rx},
    {"reset_sys_ethernet", test_reset_sys_ethernet},
    {"timestamps", test_timestamps},
    {"timestamp_breaks", test_timestamp_breaks},
    {"vlan", test_vlan},
    {"rx_status_reset", test_rx_status_reset},
    {"table_command_values", test_table_command_values},
    {"table_entry_removed", test_table_entry_removed},
    {"mailbox_registers", test_mailbox_registers},
    {"searching_in_lane_reset", test_searching_in_lane_reset},
    {"stale_status_reset", test_stale_status_reset},
    {"stale_rgmii_reset", test_stale_rgmii_reset},
};

}  // namespace

TestResult run_test(const std::string& name, const Settings& settings, int argc, char** argv,
                    const std::string& coverage_file) {
  auto found = registry.find(name);
  if (found == registry.end()) throw TestAbort("no test called " + name);
  Context context{settings, argc, argv, coverage_file, {}, nullptr};
  try {
    found->second(context);
    if (!context.ethernet_tamper.empty() && !context.ethernet_tamper_used)
      failures.report("setting", "tamper=" + context.ethernet_tamper + " does not apply to " + name);
  } catch (const TestAbort& abort) {
    failures.report("abort", abort.what());
    if (context.current != nullptr) {
      context.current->print_summary();
      context.account(*context.current);
    }
  }
  return context.result;
}
