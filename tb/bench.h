// Event loop around the verilated bridge, time in picoseconds
#pragma once

#include <cstdint>
#include <cstdio>
#include <functional>
#include <memory>
#include <queue>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"

constexpr uint64_t never = UINT64_MAX;
constexpr uint64_t ps_per_ns = 1000;
constexpr uint64_t ps_per_us = 1000000;
constexpr uint64_t ps_per_ms = 1000000000;

// Test failure that ends the run at once (time-out, broken protocol)
struct TestAbort : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// Mismatches are counted and the first few of each kind printed
class Failures {
 public:
  void report(const std::string& kind, const std::string& text);
  int count() const { return total_; }
  void summary() const;

 private:
  struct Kind {
    std::string name;
    int count = 0;
  };
  std::vector<Kind> kinds_;
  int total_ = 0;
};

extern Failures failures;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string time_text(uint64_t time);

// Something that drives pins at times of its own choosing
class Source {
 public:
  virtual ~Source() = default;
  virtual uint64_t next_time() const = 0;
  virtual void fire(uint64_t now) = 0;
};

// Something that looks at the outputs after every evaluation
class Observer {
 public:
  virtual ~Observer() = default;
  virtual void sample(uint64_t now) = 0;
};

class Bench {
 public:
  // A nonzero random_state_seed starts every variable of the design without
  // an initial value at a random value drawn from it, instead of zero
  Bench(int argc, char** argv, const std::string& coverage_file, uint64_t random_state_seed = 0);
  ~Bench();

  Vtb_top& top() { return *top_; }
  uint64_t now() const { return context_.time(); }

  void add_source(Source* source) { sources_.push_back(source); }
  void add_observer(Observer* observer) { observers_.push_back(observer); }
  void at(uint64_t time, std::function<void()> action);

  void run_until(uint64_t end_time);
  // Runs until the condition holds; a time-out aborts the test
  void run_while(const std::function<bool()>& busy, uint64_t limit, const std::string& what);

  uint64_t evaluations() const { return evaluations_; }

 private:
  void step(uint64_t limit);

  struct Action {
    uint64_t time;
    uint64_t order;
    std::function<void()> action;
    bool operator>(const Action& other) const {
      return time != other.time ? time > other.time : order > other.order;
    }
  };

  VerilatedContext context_;
  std::unique_ptr<Vtb_top> top_;
  std::vector<Source*> sources_;
  std::vector<Observer*> observers_;
  std::priority_queue<Action, std::vector<Action>, std::greater<Action>> actions_;
  uint64_t action_order_ = 0;
  uint64_t evaluations_ = 0;
  std::string coverage_file_;
};

// Free-running clock on one pin, with crystal offset and linear drift
class ClockSource : public Source {
 public:
  ClockSource(uint8_t* pin, double frequency_hz, double offset_ppm = 0.0,
              double drift_ppm_per_ms = 0.0, double phase_ps = 0.0);

  uint64_t next_time() const override { return next_edge_; }
  void fire(uint64_t now) override;

 private:
  double half_period(double time) const;

  uint8_t* pin_;
  double frequency_;
  double offset_ppm_;
  double drift_;
  double edge_time_;
  uint64_t next_edge_;
};
