#include "bench.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>

#include "verilated_cov.h"

Failures failures;

std::string format(const char* pattern, ...) {
  char buffer[1024];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(buffer, sizeof buffer, pattern, arguments);
  va_end(arguments);
  return buffer;
}

std::string time_text(uint64_t time) { return format("%.3f us", time / 1e6); }

void Failures::report(const std::string& kind, const std::string& text) {
  total_++;
  auto found = std::find_if(kinds_.begin(), kinds_.end(), [&](const Kind& k) { return k.name == kind; });
  if (found == kinds_.end()) {
    kinds_.push_back({kind, 0});
    found = kinds_.end() - 1;
  }
  found->count++;
  if (found->count <= 10) printf("FAIL %s: %s\n", kind.c_str(), text.c_str());
  if (found->count == 10) printf("FAIL %s: further reports of this kind suppressed\n", kind.c_str());
  fflush(stdout);
}

void Failures::summary() const {
  for (const Kind& kind : kinds_) printf("  %-28s %d\n", kind.name.c_str(), kind.count);
}

Bench::Bench(int argc, char** argv, const std::string& coverage_file, uint64_t random_state_seed)
    : coverage_file_(coverage_file) {
  context_.commandArgs(argc, argv);
  context_.fatalOnError(false);

  // Both must be set before the model is built, which draws the values
  if (random_state_seed != 0) {
    context_.randReset(2);
    context_.randSeed(int(random_state_seed & 0x7FFFFFFF));
  }
  top_ = std::make_unique<Vtb_top>(&context_, "TOP");

  // Every time in the bench is an integer number of picoseconds
  if (context_.timeprecision() != -12)
    throw TestAbort(format("model time precision is 1e%d s, the bench needs 1 ps", context_.timeprecision()));
}

Bench::~Bench() {
  top_->final();
#if VM_COVERAGE
  // A test may build the bench more than once, so each run gets its own file
  static int run = 0;
  if (!coverage_file_.empty()) context_.coveragep()->write(format("%s_%d.dat", coverage_file_.c_str(), run++).c_str());
#endif
}

void Bench::at(uint64_t time, std::function<void()> action) {
  actions_.push({time, action_order_++, std::move(action)});
}

void Bench::step(uint64_t limit) {
  uint64_t next = limit;
  for (Source* source : sources_) next = std::min(next, source->next_time());
  if (!actions_.empty()) next = std::min(next, actions_.top().time);
  if (top_->eventsPending()) next = std::min(next, top_->nextTimeSlot());
  if (next < now()) throw TestAbort(format("an event at %s is already in the past", time_text(next).c_str()));
  context_.time(next);

  for (Source* source : sources_)
    if (source->next_time() == next) source->fire(next);
  while (!actions_.empty() && actions_.top().time <= next) {
    auto action = actions_.top().action;
    actions_.pop();
    action();
  }

  top_->eval();
  evaluations_++;
  if (context_.gotFinish() || context_.gotError())
    throw TestAbort("the design stopped the simulation at " + time_text(next));

  for (Observer* observer : observers_) observer->sample(next);
}

void Bench::run_until(uint64_t end_time) {
  while (now() < end_time) step(end_time);
}

void Bench::run_while(const std::function<bool()>& busy, uint64_t limit, const std::string& what) {
  uint64_t end_time = now() + limit;
  while (busy()) {
    if (now() >= end_time) throw TestAbort(format("time-out after %s waiting for %s", time_text(limit).c_str(), what.c_str()));
    step(end_time);
  }
}

ClockSource::ClockSource(uint8_t* pin, double frequency_hz, double offset_ppm, double drift_ppm_per_ms, double phase_ps)
    : pin_(pin), frequency_(frequency_hz), offset_ppm_(offset_ppm), drift_(drift_ppm_per_ms),
      edge_time_(phase_ps), next_edge_(llround(phase_ps)) {
  *pin_ = 0;
}

double ClockSource::half_period(double time) const {
  double ppm = offset_ppm_ + drift_ * time / ps_per_ms;
  return 0.5e12 / (frequency_ * (1.0 + ppm * 1e-6));
}

void ClockSource::fire(uint64_t) {
  *pin_ ^= 1;
  edge_time_ += half_period(edge_time_);
  next_edge_ = llround(edge_time_);
}
