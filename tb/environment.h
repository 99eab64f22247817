// The bridge with four cameras, the host and the video receivers around it
#pragma once

#include <array>
#include <memory>
#include <optional>

#include "bench.h"
#include "camera_model/merge_checker.hpp"
#include "camera_model/timestamps.hpp"
#include "camera_pins.h"
#include "mailbox.h"
#include "port_check.h"
#include "return_sampler.h"
#include "rgmii_phy.h"
#include "settings.h"
#include "spi_master.h"
#include "video_monitor.h"

constexpr int cameras = 4;

struct Setup {
  std::array<camera_model::CameraLinkConfig, cameras> links;
  int active_lines = 4;
  int blank_lines = 2;
  int port_line_period = 2604;  // sys_clk cycles per blank-frame line
  double setup_ps = 320.0;      // input flop window around each sampling edge
  double hold_ps = 320.0;
  double rgmii_ppm = 37.0;
  camera_model::MergeConfig merge;
  uint64_t seed = 1;
  // Flops and memories start at random values drawn from this seed, 0 for zeros
  uint64_t random_state_seed = 0;
};

Setup default_setup(const Settings& settings);

class Environment : public PortListener {
 public:
  Environment(int argc, char** argv, const Setup& setup, const std::string& coverage_file);

  Bench bench;
  Setup setup;
  std::array<std::unique_ptr<camera_model::CameraLink>, cameras> links;
  std::array<std::unique_ptr<CameraPins>, cameras> camera_pins;
  std::array<std::unique_ptr<VideoMonitor>, cameras> monitors;
  std::array<std::unique_ptr<PortCheck>, cameras> checks;
  ClockSource ref_clock;
  ClockSource rgmii_clock;
  SpiMaster spi;
  Registers registers;
  Mailbox mailbox;

  // Ethernet and return pairs. Nothing is sent downstream unless a test
  // asks, and the merge check runs only when check_merge is set.
  RgmiiPhy phy;
  std::array<std::unique_ptr<ReturnSampler>, cameras> return_samplers;
  camera_model::MergeChecker merge;
  bool check_merge = false;
  // Sees, and may alter, every frame from RGMII transmit before the merge check
  std::function<void(camera_model::RgmiiFrame& frame)> rgmii_hook;
  // Every frame offered to the merge check, per camera
  struct OfferedFrame {
    std::vector<uint8_t> bytes;
    double ready_ps;
  };
  std::array<std::vector<OfferedFrame>, cameras> offered_log;
  // Offers what the references delivered up to now to the merge check
  void feed_merge();
  // Judges the frames still waiting and reports frames lost by now
  void finish_merge();

  // TIME_COUNT as the design runs it: it starts from 0 at the sys_clk edge
  // that ends the sys reset and takes a load at the edge where the epoch
  // steps, both seen through the wrapper. stamps[k] gives what each frame of
  // port k must carry.
  camera_model::TimeCount time_count;
  std::array<std::unique_ptr<camera_model::FrameStamps>, cameras> stamps;
  // Writes TIME_COUNT_HIGH and TIME_COUNT_LOW; the load itself is taken from
  // the epoch. Returns the time of the load.
  uint64_t load_time_count(uint64_t value);
  // FRAME_TIMESTAMP_LOW, FRAME_TIMESTAMP_HIGH and FRAME_INFO are read after
  // every VFV rise of these ports and must equal the frame's in-band words
  unsigned read_frame_registers = 0;
  std::array<uint64_t, cameras> frame_register_reads{};
  // VLAN_TAG of every camera as the design holds it, with the time of each change
  camera_model::VlanHistory vlan_history;
  // Writes camera k's VLAN_TAG and waits until the register holds it
  uint64_t write_vlan_tag(int camera, uint32_t value);

  // Board reset, PLL lock and the geometry registers
  void start();
  void write_geometry();

  // Runs until every port in the mask has ended `frames` frames while exact
  void run_exact_frames(unsigned port_mask, uint64_t frames, uint64_t limit);
  void wait_exact(unsigned port_mask, uint64_t limit);

  // Frame status reads after every exact frame end
  bool check_frame_status = true;
  // A line of progress per camera every so often, 0 for none
  uint64_t trace_period = 0;

  // Self-test of the checks: one observed line, one status read, one
  // timestamp, one lead cycle or one FRAME register read is altered on its
  // way to the check, which must then fail
  enum class Tamper {
    none, pixel, flag, status, frame, stamp, lead, gap, blank_flag, frame_registers, time_read
  } tamper = Tamper::none;
  uint64_t tamper_line = 12;

  // PortListener
  void frame_start(int port, uint64_t time) override;
  void frame_lead(int port, uint64_t time, const std::vector<uint16_t>& data) override;
  void line(int port, const ObservedLine& line) override;
  void frame_end(int port, uint64_t time) override;

  uint64_t word_at(int camera, uint64_t time) const { return links[size_t(camera)]->clock.word_at(double(time)); }
  uint64_t matrix_at(int camera, uint64_t time) const { return word_at(camera, time) / camera_model::kMatrixWords; }

  // Test expectations
  void require(bool condition, const std::string& kind, const std::string& text);
  void print_summary() const;

  std::array<uint64_t, cameras> frame_ends{};
  std::array<ObservedLine, cameras> last_line;
  std::array<uint64_t, cameras> last_real_line{};  // start of the last line that was not blank
  std::array<uint64_t, cameras> lines_seen{};

 private:
  void report_merge_errors();
  size_t merge_errors_reported_ = 0;
  void read_frame_registers_of(int port, uint64_t vfv_time, uint16_t frame_count);

  // Port frame counts since each port's own sys reset
  std::array<uint16_t, cameras> port_frames_{};
  std::array<uint16_t, cameras> frame_count_{};
  std::optional<uint64_t> load_pending_;

  // Resets, loads of TIME_COUNT and VLAN_TAG changes, from the wrapper
  class InternalWatch : public Observer {
   public:
    explicit InternalWatch(Environment& env) : env_(env) {}
    void sample(uint64_t now) override;

   private:
    Environment& env_;
    bool sys_reset_ = true;
    uint8_t epoch_ = 0;
    uint8_t port_resets_ = 0xF;
    std::array<uint64_t, cameras> port_reset_start_{};
    uint64_t vlan_ = 0;
  };
  InternalWatch internal_watch_{*this};

  class Tracer : public Source {
   public:
    explicit Tracer(Environment& env) : env_(env) {}
    uint64_t next_time() const override { return env_.trace_period ? next_ : never; }
    void fire(uint64_t now) override;

   private:
    Environment& env_;
    uint64_t next_ = 0;
  };
  Tracer tracer_{*this};
};
