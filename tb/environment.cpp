#include "environment.h"

#include <cmath>
#include <memory>

Setup default_setup(const Settings& settings) {
  Setup setup;
  setup.seed = uint64_t(settings.integer("seed", 1));
  setup.active_lines = int(settings.integer("lines", 4));
  setup.blank_lines = int(settings.integer("blank", 2));
  setup.port_line_period = int(settings.integer("port_line_period", 2604));
  setup.setup_ps = settings.real("setup_ps", 320.0);
  setup.hold_ps = settings.real("hold_ps", 320.0);

  // Independent crystals: offset in ppm and drift in ppm per ms
  auto ppm = settings.list("ppm", {60.0, -45.0, 25.0, -80.0});
  auto drift = settings.list("drift", {0.4, -0.3, 0.2, -0.5});
  auto start_ns = settings.list("start_ns", {3000.0, 3777.0, 4321.0, 5050.0});
  auto phase = settings.list("sensor_phase", {0.0, -700.0, -1500.0, -2300.0});
  double ber = settings.real("ber", 0.0);
  int line_period_words = int(settings.integer("line_period_words", camera_model::kLinePeriodWords));
  double ethernet_bps = settings.real("ethernet_mbps", 0.0) * 1e6;
  setup.rgmii_ppm = settings.real("rgmii_ppm", 37.0);
  std::string sizes = settings.text("ethernet_sizes", "uniform");
  if (sizes != "uniform" && sizes != "shortest_and_longest") throw TestAbort("unknown ethernet_sizes " + sizes);
  setup.merge.allowance_ps = settings.real("merge_allowance_us", 20.0) * 1e6;

  for (int k = 0; k < cameras; k++) {
    auto& link = setup.links[size_t(k)];
    link.camera.seed = setup.seed * 16 + uint64_t(k);
    link.camera.camera_index = k;
    link.camera.active_lines = setup.active_lines;
    link.camera.blank_lines = setup.blank_lines;
    link.camera.line_period_words = line_period_words;
    link.camera.sensor_phase_words = int64_t(phase[size_t(k)]);
    link.camera.ethernet_load_bps = ethernet_bps;
    link.camera.ethernet_sizes = sizes == "uniform" ? camera_model::EthernetSizes::uniform
                                                    : camera_model::EthernetSizes::shortest_and_longest;
    link.impairments.seed = setup.seed * 16 + uint64_t(k) + 0x100;
    link.impairments.bit_error_rate = ber;
    link.clock.start_ps = start_ns[size_t(k)] * 1000.0;
    link.clock.crystal_ppm = ppm[size_t(k)];
    link.clock.drift_ppm_per_ms = drift[size_t(k)];
    auto skew = settings.list("skew" + std::to_string(k), {0.0, 0.0, 0.0, 0.0});
    for (int pair = 0; pair < 4; pair++) link.serializer.skew_ui[size_t(pair)] = skew[size_t(pair)];
    link.reference.active_lines = setup.active_lines;
    link.checker.active_lines = setup.active_lines;
    link.checker.port.line_period = setup.port_line_period;
    link.checker.port.blank_lines = setup.blank_lines;
  }
  return setup;
}

Environment::Environment(int argc, char** argv, const Setup& setup_in, const std::string& coverage_file)
    : bench(argc, argv, coverage_file, setup_in.random_state_seed),
      setup(setup_in),
      ref_clock(&bench.top().ref_clk, 25e6, 0.0),
      rgmii_clock(&bench.top().rgmii_rxc, 125e6, setup_in.rgmii_ppm, 0.0, 1234.0),
      spi(bench, &bench.top().spi_sck, &bench.top().spi_cs_n, &bench.top().spi_mosi, &bench.top().spi_miso),
      registers(spi),
      mailbox(bench, registers),
      phy({&bench.top().rgmii_rxc, &bench.top().rgmii_rx_ctl, &bench.top().rgmii_rxd, &bench.top().rgmii_txc,
           &bench.top().rgmii_tx_ctl, &bench.top().rgmii_txd},
          rgmii_clock),
      merge(setup_in.merge) {
  Vtb_top& top = bench.top();
  std::array<uint8_t*, cameras> clock_pins = {&top.cam0_clk_p, &top.cam1_clk_p, &top.cam2_clk_p, &top.cam3_clk_p};
  std::array<uint8_t*, cameras> data_pins = {&top.cam0_data_p, &top.cam1_data_p, &top.cam2_data_p, &top.cam3_data_p};
  std::array<PortPins, cameras> ports = {{
      {&top.vid0_clk, &top.vid0_data, &top.vid0_fv, &top.vid0_lv, &top.vid0_flag},
      {&top.vid1_clk, &top.vid1_data, &top.vid1_fv, &top.vid1_lv, &top.vid1_flag},
      {&top.vid2_clk, &top.vid2_data, &top.vid2_fv, &top.vid2_lv, &top.vid2_flag},
      {&top.vid3_clk, &top.vid3_data, &top.vid3_fv, &top.vid3_lv, &top.vid3_flag},
  }};

  // The internal view comes first, so that a load or reset is known before
  // any port event of the same instant is judged
  bench.add_observer(&internal_watch_);

  for (int k = 0; k < cameras; k++) {
    links[size_t(k)] = std::make_unique<camera_model::CameraLink>(setup.links[size_t(k)]);
    camera_pins[size_t(k)] = std::make_unique<CameraPins>(k, *links[size_t(k)], clock_pins[size_t(k)],
                                                          data_pins[size_t(k)], setup.seed);
    camera_pins[size_t(k)]->set_window(setup.setup_ps, setup.hold_ps);
    monitors[size_t(k)] = std::make_unique<VideoMonitor>(k, ports[size_t(k)], this);
    camera_model::PortTiming timing;
    timing.line_period = setup.port_line_period;
    timing.blank_lines = setup.blank_lines;
    checks[size_t(k)] = std::make_unique<PortCheck>(k, *links[size_t(k)], setup.active_lines, timing);
    stamps[size_t(k)] = std::make_unique<camera_model::FrameStamps>(*links[size_t(k)], time_count);
    checks[size_t(k)]->set_stamps(stamps[size_t(k)].get());
    bench.add_source(camera_pins[size_t(k)].get());
    bench.add_observer(monitors[size_t(k)].get());
  }
  std::array<uint8_t*, cameras> vid_clocks = {&top.vid0_clk, &top.vid1_clk, &top.vid2_clk, &top.vid3_clk};
  std::array<uint8_t*, cameras> ret_pins = {&top.cam0_ret_p, &top.cam1_ret_p, &top.cam2_ret_p, &top.cam3_ret_p};
  for (int k = 0; k < cameras; k++) {
    return_samplers[size_t(k)] = std::make_unique<ReturnSampler>(vid_clocks[size_t(k)], ret_pins[size_t(k)]);
    bench.add_observer(return_samplers[size_t(k)].get());
  }
  phy.on_frame = [this](const camera_model::RgmiiFrame& seen) {
    camera_model::RgmiiFrame frame = seen;
    if (rgmii_hook) rgmii_hook(frame);
    if (!check_merge) return;
    feed_merge();
    merge.transmitted(frame);
    report_merge_errors();
  };

  bench.add_source(&ref_clock);
  bench.add_source(&rgmii_clock);
  bench.add_source(&phy);
  bench.add_observer(&phy);
  bench.add_source(&spi);
  bench.add_source(&tracer_);

  top.reset_n = 0;
  top.rgmii_rx_ctl = 0;
  top.rgmii_rxd = 0;
  top.hold_sys_pll_unlocked = 0;
  top.hold_dec_pll_unlocked = 0;
  top.pulse_rgmii_rx_reset = 0;
  top.hold_rgmii_rxc_low = 0;
  top.phy_mdio_enable = 0;
  top.phy_mdio_data = 0;
  top.phy_mdio_pull_down = 0;
}

void Environment::InternalWatch::sample(uint64_t now) {
  Vtb_top& top = env_.bench.top();

  bool sys_reset = top.sys_rst_seen & 1;
  if (sys_reset && !sys_reset_ && env_.time_count.running(double(now))) env_.time_count.stop(double(now));
  if (!sys_reset && sys_reset_) {
    env_.time_count.start(double(now));
    epoch_ = 0;
  }
  sys_reset_ = sys_reset;

  uint8_t epoch = top.time_epoch_seen & 3;
  if (!sys_reset && epoch != epoch_) {
    if (!env_.load_pending_) {
      failures.report("bench", format("the time base epoch stepped at %s with no load of TIME_COUNT written",
                                      time_text(now).c_str()));
    } else {
      env_.time_count.load(double(now), *env_.load_pending_);
      env_.load_pending_.reset();
    }
  }
  epoch_ = epoch;

  uint8_t port_resets = top.port_rst_seen & 0xF;
  for (int k = 0; k < cameras; k++) {
    bool held = port_resets >> k & 1;
    bool was = port_resets_ >> k & 1;
    if (held) env_.port_frames_[size_t(k)] = 0;
    if (held && !was) port_reset_start_[size_t(k)] = now;
    if (!held && was && !sys_reset) env_.checks[size_t(k)]->port_reset(port_reset_start_[size_t(k)], now);
  }
  port_resets_ = port_resets;

  uint64_t vlan = top.vlan_seen;
  if (vlan != vlan_) {
    for (int k = 0; k < cameras; k++) {
      uint32_t field = uint32_t(vlan >> (16 * k) & 0xFFFF);
      if (field == (vlan_ >> (16 * k) & 0xFFFF)) continue;
      uint32_t value = (field >> 15) << 31 | (field >> 12 & 7) << 13 | (field & 0xFFF);
      env_.vlan_history.write(k, double(now), value);
      env_.merge.vlan_write(k, double(now), value);
    }
    vlan_ = vlan;
  }
}

uint64_t Environment::load_time_count(uint64_t value) {
  load_pending_ = value;
  registers.write(address::time_count_high, uint32_t(value >> 32));
  uint64_t written = 0;
  registers.write_later(address::time_count_low, uint32_t(value), 0, [&written](uint64_t end) { written = end; });
  bench.run_while([&] { return written == 0; }, 20 * ps_per_us, "the TIME_COUNT_LOW write");
  bench.run_until(bench.now() + 1 * ps_per_us);
  if (load_pending_) throw TestAbort("the TIME_COUNT load written at " + time_text(written) + " never stepped the epoch");
  return uint64_t(time_count.base_start(double(bench.now())));
}

uint64_t Environment::write_vlan_tag(int camera, uint32_t value) {
  registers.write(address::camera(camera, address::vlan_tag), value);
  bench.run_until(bench.now() + 1 * ps_per_us);
  camera_model::VlanTag expected = camera_model::VlanTag::stored(value);
  uint32_t read = registers.read(address::camera(camera, address::vlan_tag));
  require(read == expected.register_value(), "register",
          format("camera %d VLAN_TAG reads 0x%08x after a write of 0x%08x, expected 0x%08x", camera, read, value,
                 expected.register_value()));
  require(vlan_history.at(camera, double(bench.now())) == expected, "bench",
          format("camera %d: the design does not hold the VLAN_TAG value written", camera));
  return bench.now();
}

void Environment::write_geometry() {
  registers.write(address::blank_active_lines, uint32_t(setup.active_lines));
  registers.write(address::blank_line_period, uint32_t(setup.port_line_period));
  registers.write(address::blank_lines, uint32_t(setup.blank_lines));
  require(registers.read(address::blank_active_lines) == uint32_t(setup.active_lines), "register",
          "active lines did not read back");
  require(registers.read(address::blank_lines) == uint32_t(setup.blank_lines), "register",
          "blank lines did not read back");
  for (auto& check : checks) check->geometry_written(bench.now());
}

// The PLL model locks 5 us after power-up, and sys_clk leaves reset a few
// cycles after that
void Environment::start() {
  if (tamper == Tamper::gap) monitors[0]->tamper_gap_after(300 * ps_per_us);
  bench.at(1 * ps_per_us, [this] { bench.top().reset_n = 1; });
  bench.run_until(8 * ps_per_us);
  uint32_t id = registers.read(address::id);
  require(id == 0x45535258, "register", format("identification reads 0x%08x", id));
  write_geometry();
}

void Environment::run_exact_frames(unsigned port_mask, uint64_t frames, uint64_t limit) {
  auto done = [&] {
    for (int k = 0; k < cameras; k++)
      if ((port_mask >> k & 1) && checks[size_t(k)]->stats().exact_frames < frames) return false;
    return true;
  };
  bench.run_while([&] { return !done(); }, limit, format("%llu exact frames on every port", (unsigned long long)frames));
}

void Environment::wait_exact(unsigned port_mask, uint64_t limit) {
  auto done = [&] {
    for (int k = 0; k < cameras; k++)
      if ((port_mask >> k & 1) && !checks[size_t(k)]->exact()) return false;
    return true;
  };
  bench.run_while([&] { return !done(); }, limit, "every port to match the reference");
}

void Environment::frame_start(int port, uint64_t time) {
  if (tamper == Tamper::frame && port == 0 && lines_seen[0] >= tamper_line) {
    tamper = Tamper::none;
    checks[size_t(port)]->frame_end(time);
  }
  frame_count_[size_t(port)] = port_frames_[size_t(port)]++;
  checks[size_t(port)]->frame_start(time);
}

void Environment::frame_lead(int port, uint64_t time, const std::vector<uint16_t>& data) {
  std::vector<uint16_t> lead = data;
  if (tamper == Tamper::lead && port == 0 && frame_ends[0] >= 2 && lead.size() > 20) {
    tamper = Tamper::none;
    lead[20] = 0x0100;
    printf("self-test: VD of port 0 set to 0x0100 in cycle 20 of the lead at %s\n", time_text(time).c_str());
  }
  if (tamper == Tamper::stamp && port == 0) {
    tamper = Tamper::none;
    checks[size_t(port)]->tamper_stamp();
  }
  if (tamper == Tamper::blank_flag && port == 0 && lead.size() > 12 && (lead[12] & 0xFF) == camera_model::kStampValid) {
    tamper = Tamper::none;
    lead[12] |= camera_model::kStampBlank;
    printf("self-test: BLANK set in the flags of port 0's frame at %s\n", time_text(time).c_str());
  }
  uint16_t count = frame_count_[size_t(port)];
  checks[size_t(port)]->frame_lead(time, lead, count);
  if (read_frame_registers >> port & 1) read_frame_registers_of(port, time, count);
}

// The three FRAME registers, LOW first, read while the frame is the
// port's latest, against the words the port sent in band
void Environment::read_frame_registers_of(int port, uint64_t vfv_time, uint16_t frame_count) {
  uint64_t frame = monitors[size_t(port)]->frames();
  auto values = std::make_shared<std::array<uint32_t, 3>>();
  auto judge = [this, port, vfv_time, frame_count, frame, values](uint64_t end) {
    if (monitors[size_t(port)]->frames() != frame) {
      failures.report("bench", format("port %d: the FRAME register reads for the frame at %s ended at %s, after the "
                                      "next VFV rise", port, time_text(vfv_time).c_str(), time_text(end).c_str()));
      return;
    }
    uint32_t low = (*values)[0], high = (*values)[1], info = (*values)[2];
    if (tamper == Tamper::frame_registers && port == 0) {
      tamper = Tamper::none;
      info ^= 0x0001;
      printf("self-test: FRAME_INFO of port 0 read with bit 0 inverted\n");
    }
    const auto& seen = checks[size_t(port)]->frame_words();
    const PortCheck::FrameWords* words = nullptr;
    for (const auto& entry : seen)
      if (entry.vfv_time == vfv_time) words = &entry;
    frame_register_reads[size_t(port)]++;
    if (words == nullptr) {
      failures.report("bench", format("port %d: no in-band words kept for the frame at %s", port,
                                      time_text(vfv_time).c_str()));
      return;
    }
    uint64_t stamp = uint64_t(high) << 32 | low;
    if (stamp != words->words.stamp || (info & 0xFFFF) != words->words.flags || info >> 16 != frame_count)
      failures.report("frame registers",
                      format("port %d frame at %s: FRAME_TIMESTAMP 0x%016llx and FRAME_INFO 0x%08x, in band "
                             "0x%016llx and flags 0x%04x with frame count %u", port, time_text(vfv_time).c_str(),
                             (unsigned long long)stamp, info, (unsigned long long)words->words.stamp,
                             unsigned(words->words.flags), unsigned(frame_count)));
  };
  const uint16_t offsets[3] = {address::frame_timestamp_low, address::frame_timestamp_high, address::frame_info};
  for (int i = 0; i < 3; i++)
    registers.read_later(address::camera(port, offsets[i]), [values, i, judge](uint32_t value, uint64_t end) {
      (*values)[size_t(i)] = value;
      if (i == 2) judge(end);
    });
}

void Environment::line(int port, const ObservedLine& observed) {
  ObservedLine line = observed;
  if (port == 0 && ++lines_seen[0] == tamper_line) {
    if (tamper == Tamper::pixel) line.pixels[1000] ^= 0x0008;
    if (tamper == Tamper::flag)
      for (auto& flag : line.flags) flag ^= 1;
  }
  last_line[size_t(port)] = line;
  if (!(line.first_flag() == 0 && line.all_zero())) last_real_line[size_t(port)] = line.start_time;
  checks[size_t(port)]->line(line);
}

// The frame status is held in the camera status register from the fall of
// VFV, so we read it back before the next frame can end. The reference may
// give its status later, when it has caught up with the port.
void Environment::frame_end(int port, uint64_t time) {
  frame_ends[size_t(port)]++;
  uint64_t frame = frame_ends[size_t(port)];
  struct Compare {
    int observed = -1;
    int expected = -2;
  };
  auto compare = std::make_shared<Compare>();
  auto judge = [port, time, compare] {
    if (compare->observed < 0 || compare->expected < 0) return;
    if (compare->observed != compare->expected)
      failures.report("frame status", format("port %d frame ending at %s: status %d, reference %d", port,
                                             time_text(time).c_str(), compare->observed, compare->expected));
  };
  bool read = check_frame_status && checks[size_t(port)]->exact();
  checks[size_t(port)]->frame_end(time, [compare, judge](int expected) {
    compare->expected = expected;
    judge();
  });
  if (!read || compare->expected == -1) return;
  registers.read_later(address::camera(port, address::camera_status), [this, port, frame, compare, judge](
                                                                          uint32_t value, uint64_t end) {
    if (frame_ends[size_t(port)] != frame) {
      failures.report("bench", format("port %d: the frame status read ending at %s came after the next frame end",
                                      port, time_text(end).c_str()));
      return;
    }
    bool status = value & status_bit::frame_status;
    if (tamper == Tamper::status && port == 0 && frame_ends[0] >= 3) {
      tamper = Tamper::none;
      status = !status;
    }
    compare->observed = status ? 1 : 0;
    judge();
  });
}

// A frame can be complete in the bridge once the word that completes its
// last matrix has arrived and the deinterleaver has read the codeword that
// holds its last byte, 64 dec_clk cycles per codeword
void Environment::feed_merge() {
  constexpr double codeword_read_ps = 64 * 1e12 / 90e6;
  uint64_t now = bench.now();
  for (int k = 0; k < cameras; k++) {
    auto& link = *links[size_t(k)];
    link.reference.advance(link.clock.word_at(double(now)));
    auto& frames = link.reference.ethernet_frames();
    for (const auto& frame : frames) {
      double ready = link.clock.word_time(frame.complete_word + 1) + (frame.codeword + 1) * codeword_read_ps;
      merge.offer(k, frame.bytes, ready);
      offered_log[size_t(k)].push_back({frame.bytes, ready});
    }
    frames.clear();
  }
  merge.offered_until(double(now));
  report_merge_errors();
}

void Environment::finish_merge() {
  feed_merge();
  merge.finish(double(bench.now()));
  report_merge_errors();
}

void Environment::report_merge_errors() {
  const auto& errors = merge.errors();
  for (; merge_errors_reported_ < errors.size(); merge_errors_reported_++)
    failures.report("merge", errors[merge_errors_reported_]);
}

void Environment::require(bool condition, const std::string& kind, const std::string& text) {
  if (!condition) failures.report(kind, text);
}

void Environment::print_summary() const {
  printf("%-5s %7s %7s %7s %7s %7s %7s %9s %18s\n", "port", "line0", "reload", "blank", "zero", "loose", "excused",
         "registers", "worst stamp error");
  for (int k = 0; k < cameras; k++) {
    const auto& s = checks[size_t(k)]->stats();
    printf("%-5d %7llu %7llu %7llu %7llu %7llu %7llu %9llu %+15.1f ns\n", k, (unsigned long long)s.stamps_line0,
           (unsigned long long)s.stamps_reloaded, (unsigned long long)s.stamps_blank,
           (unsigned long long)s.stamps_zero, (unsigned long long)s.stamps_loose,
           (unsigned long long)s.stamps_excused, (unsigned long long)frame_register_reads[size_t(k)],
           s.worst_stamp_error_ps / 1e3);
  }
  printf("%-5s %7s %7s %7s %7s %7s %7s %7s %7s %7s\n", "port", "frames", "exact", "lines", "flagged", "subst",
         "loose", "blank", "excused", "status");
  for (int k = 0; k < cameras; k++) {
    const auto& s = checks[size_t(k)]->stats();
    printf("%-5d %7llu %7llu %7llu %7llu %7llu %7llu %7llu %7llu %7llu\n", k, (unsigned long long)s.frames,
           (unsigned long long)s.exact_frames, (unsigned long long)s.exact_lines,
           (unsigned long long)s.exact_flagged_lines, (unsigned long long)s.substitute_lines,
           (unsigned long long)(s.loose_lines + s.loose_prefixes), (unsigned long long)s.blank_lines,
           (unsigned long long)s.excused, (unsigned long long)s.statuses_checked);
  }
}

void Environment::Tracer::fire(uint64_t now) {
  next_ = now + env_.trace_period;
  for (int k = 0; k < cameras; k++) {
    const auto& stats = env_.checks[size_t(k)]->stats();
    const auto& reference = env_.links[size_t(k)]->reference;
    printf("%10.3f us port %d: frames %llu lines %llu exact %d exact frames %llu | reference up %d committed %llu | "
           "edges %llu taps %d %d %d %d\n",
           now / 1e6, k, (unsigned long long)env_.monitors[size_t(k)]->frames(),
           (unsigned long long)env_.monitors[size_t(k)]->lines(), env_.checks[size_t(k)]->exact(),
           (unsigned long long)stats.exact_frames, reference.link_up(),
           (unsigned long long)reference.counters().lines_committed,
           (unsigned long long)env_.camera_pins[size_t(k)]->edges(), delay_taps.tap[size_t(k)][0],
           delay_taps.tap[size_t(k)][1], delay_taps.tap[size_t(k)][2], delay_taps.tap[size_t(k)][3]);
  }
  for (int k = 0; k < cameras && env_.spi.idle(); k++)
    env_.registers.read_later(address::camera(k, address::camera_status), [k](uint32_t value, uint64_t end) {
      printf("%10.3f us camera %d status 0x%03x\n", end / 1e6, k, value);
    });
  fflush(stdout);
}
