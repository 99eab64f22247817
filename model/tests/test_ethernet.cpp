// Upstream deliveries of the reference, steering, host traffic and the merge check

#include <algorithm>
#include <random>

#include "camera_model/camera_link.hpp"
#include "camera_model/ethernet.hpp"
#include "camera_model/merge_checker.hpp"
#include "check.hpp"

using namespace camera_model;

namespace {

CameraLinkConfig ethernet_link(uint64_t seed, int camera) {
  CameraLinkConfig config;
  config.camera.seed = seed;
  config.camera.camera_index = camera;
  config.camera.active_lines = 8;
  config.camera.blank_lines = 2;
  config.camera.sensor_phase_words = -5000;
  config.camera.ethernet_load_bps = 100.0e6;
  config.camera.status_period_lines = 4;
  config.reference.active_lines = 8;
  config.checker.active_lines = 8;
  return config;
}

uint64_t matrix_end(uint64_t m) { return (m + 1) * uint64_t(kMatrixWords) - 1; }

} // namespace

TEST(reference_delivers_ethernet_in_order) {
  CameraLinkConfig config = ethernet_link(51, 2);
  CameraLink link(config);
  std::vector<DeliveredFrame> delivered;
  for (uint64_t m = 0; m < 40; ++m) {
    link.reference.advance(matrix_end(m));
    link.reference.codewords().clear();
    link.reference.lines().clear();
    for (auto& frame : link.reference.ethernet_frames())
      delivered.push_back(frame);
    link.reference.ethernet_frames().clear();
  }

  // Every frame the camera sent, in order, each complete with its matrix
  auto& sent = link.camera.ethernet_sent();
  const ReferenceCounters& counters = link.reference.counters();
  CHECK(delivered.size() > 30);
  CHECK_EQ(counters.ethernet_delivered, uint64_t(delivered.size()));
  CHECK_EQ(counters.ethernet_flagged + counters.ethernet_bad_fcs + counters.ethernet_aborted, uint64_t(0));
  size_t first = 0;
  while (first < sent.size() && !delivered.empty() && sent[first].bytes != delivered[0].bytes)
    ++first;
  CHECK(first < sent.size());
  for (size_t i = 0; i < delivered.size() && first + i < sent.size(); ++i) {
    CHECK(delivered[i].bytes == sent[first + i].bytes);
    CHECK_EQ(delivered[i].sequence, uint64_t(i));
    CHECK_EQ(source_of(delivered[i].bytes), camera_address(2));
    uint64_t end = sent[first + i].position + 4 + delivered[i].bytes.size() - 1;
    CHECK_EQ(delivered[i].complete_word, matrix_end(end / kMatrixBlockBytes));
  }
}

TEST(reference_drops_flagged_ethernet) {
  CameraLinkConfig config = ethernet_link(52, 1);

  // Ten symbol errors in the block that holds the middle of a long
  // Ethernet container, whose header lies in an earlier block
  CameraSource probe(config.camera);
  probe.codeword(14, 0);
  const ContainerRecord* target = nullptr;
  for (const ContainerRecord& record : probe.containers())
    if (target == nullptr && record.type == kContainerEthernet && record.length >= 600 &&
        record.position > 3 * uint64_t(kMatrixBlockBytes) && record.position < 10 * uint64_t(kMatrixBlockBytes))
      target = &record;
  CHECK(target != nullptr);
  if (target == nullptr)
    return;
  const uint64_t block = (target->position + 4 + target->length / 2) / kBlockBytes;
  const uint64_t m = block / kCodewords;
  for (int j = 5; j < 255; j += 25)
    config.impairments.bursts.push_back(burst_at(m, matrix_symbol(int(block % kCodewords), j), 1));
  const uint64_t target_position = target->position;
  CameraLink link(config);

  std::vector<std::vector<uint8_t>> delivered;
  for (uint64_t k = 0; k < 16; ++k) {
    link.reference.advance(matrix_end(k));
    link.reference.codewords().clear();
    link.reference.lines().clear();
    for (auto& frame : link.reference.ethernet_frames())
      delivered.push_back(frame.bytes);
    link.reference.ethernet_frames().clear();
  }
  const ReferenceCounters& counters = link.reference.counters();
  std::printf("     block %llu broken: delivered %llu, flagged %llu, bad FCS %llu, aborted %llu\n",
              (unsigned long long)block, (unsigned long long)counters.ethernet_delivered,
              (unsigned long long)counters.ethernet_flagged, (unsigned long long)counters.ethernet_bad_fcs,
              (unsigned long long)counters.ethernet_aborted);
  CHECK_EQ(counters.ethernet_flagged, uint64_t(1));
  CHECK_EQ(counters.ethernet_aborted, uint64_t(0));
  CHECK_EQ(counters.ethernet_delivered + counters.ethernet_flagged + counters.ethernet_bad_fcs,
           counters.ethernet_frames);

  // Every frame sent from matrix 2 on is delivered in order, apart from the target
  auto& sent = link.camera.ethernet_sent();
  size_t next = 0;
  int missing = 0;
  for (const auto& bytes : delivered) {
    while (next < sent.size() && sent[next].bytes != bytes) {
      bool early = sent[next].position + 4 + sent[next].bytes.size() <= 2 * uint64_t(kMatrixBlockBytes);
      CHECK(early || sent[next].position == target_position);
      missing += sent[next].position == target_position ? 1 : 0;
      ++next;
    }
    CHECK(next < sent.size());
    ++next;
  }
  CHECK_EQ(missing, 1);
}

TEST(reference_counts_bad_fcs_and_traffic_window) {
  CameraLinkConfig config = ethernet_link(54, 3);
  config.camera.ethernet_bad_fcs_share = 0.25;
  config.camera.traffic_start_word = 3 * uint64_t(kMatrixWords);
  config.camera.traffic_end_word = 20 * uint64_t(kMatrixWords);
  CameraLink link(config);
  std::vector<DeliveredFrame> delivered;
  for (uint64_t m = 0; m < 30; ++m) {
    link.reference.advance(matrix_end(m));
    link.reference.codewords().clear();
    link.reference.lines().clear();
    for (auto& frame : link.reference.ethernet_frames())
      delivered.push_back(frame);
    link.reference.ethernet_frames().clear();
  }

  // Frames with a bad FCS are counted and never delivered
  auto& sent = link.camera.ethernet_sent();
  uint64_t bad = 0;
  for (const auto& frame : sent) {
    bad += frame.bad_fcs ? 1 : 0;
    CHECK(frame.arrival_word >= config.camera.traffic_start_word);
    CHECK(frame.arrival_word <= config.camera.traffic_end_word + 1);
    CHECK(fcs_ok(frame.bytes.data(), frame.bytes.size()) == !frame.bad_fcs);
  }
  const ReferenceCounters& counters = link.reference.counters();
  std::printf("     %zu frames sent, %llu with a bad FCS, %llu delivered\n", sent.size(), (unsigned long long)bad,
              (unsigned long long)counters.ethernet_delivered);
  CHECK(bad > 0 && bad < sent.size());
  CHECK_EQ(counters.ethernet_bad_fcs, bad);
  CHECK_EQ(counters.ethernet_delivered + bad, uint64_t(sent.size()));
  CHECK_EQ(uint64_t(delivered.size()), counters.ethernet_delivered);
  for (const auto& frame : delivered)
    CHECK(frame.codeword >= 0 && frame.codeword < kCodewords);
}

TEST(reference_delivers_control_4_to_64) {
  CameraLinkConfig config = ethernet_link(53, 0);
  CameraLink link(config);
  for (int i = 0; i < 16; ++i) {
    ControlMessage message;
    message.kind = uint8_t(0x40 + i);
    message.payload.resize(size_t(4 * (i + 1)));
    for (size_t b = 0; b < message.payload.size(); ++b)
      message.payload[b] = uint8_t(i * 16 + int(b));
    message.at_word = 20000 + uint64_t(i) * 500;
    link.camera.queue_control(message);
  }
  std::vector<DeliveredMessage> received;
  for (uint64_t m = 0; m < 12; ++m) {
    link.reference.advance(matrix_end(m));
    link.reference.codewords().clear();
    link.reference.lines().clear();
    for (auto& message : link.reference.control_messages())
      received.push_back(message);
    link.reference.control_messages().clear();
  }
  int queued = 0, status = 0;
  for (const DeliveredMessage& message : received) {
    if (message.kind == 1) {
      CHECK_EQ(message.payload.size(), size_t(8));
      ++status;
      continue;
    }
    int i = message.kind - 0x40;
    CHECK_EQ(i, queued);
    CHECK_EQ(message.payload.size(), size_t(4 * (i + 1)));
    for (size_t b = 0; b < message.payload.size(); ++b)
      CHECK_EQ(message.payload[b], uint8_t(i * 16 + int(b)));
    ++queued;
  }
  CHECK_EQ(queued, 16);
  CHECK(status > 5);
  CHECK_EQ(link.reference.counters().control_delivered, uint64_t(received.size()));
}

TEST(ethernet_size_mix) {
  for (EthernetSizes sizes : {EthernetSizes::uniform, EthernetSizes::shortest_and_longest}) {
    CameraConfig config = ethernet_link(54, 3).camera;
    config.ethernet_sizes = sizes;
    CameraSource camera(config);
    camera.codeword(30, 0);
    auto& sent = camera.ethernet_sent();
    CHECK(sent.size() > 20);
    size_t shortest = 2000, longest = 0;
    for (size_t i = 0; i < sent.size(); ++i) {
      size_t length = sent[i].bytes.size();
      shortest = std::min(shortest, length);
      longest = std::max(longest, length);
      CHECK(fcs_ok(sent[i].bytes.data(), length));
      CHECK_EQ(source_of(sent[i].bytes), camera_address(3));
      CHECK_EQ(destination_of(sent[i].bytes), kHostAddress);
      if (sizes == EthernetSizes::shortest_and_longest && i > 0)
        CHECK(length + sent[i - 1].bytes.size() == 64 + 1518);
    }
    CHECK(shortest >= 64 && longest <= 1518);
    if (sizes == EthernetSizes::uniform)
      CHECK(shortest > 64 && longest < 1518);
  }
}

TEST(steering_rules) {
  Steering steering;
  auto cameras = [&](MacAddress address) { return steering.lookup(address).cameras; };

  // Unknown unicast floods, group addresses go to all without flooding
  CHECK_EQ(cameras(camera_address(1)), kAllCameras);
  CHECK(steering.lookup(camera_address(1)).flood);
  CHECK_EQ(cameras(kBroadcastAddress), kAllCameras);
  CHECK(!steering.lookup(kBroadcastAddress).flood);
  CHECK(!steering.lookup(0x01005E000001ull).flood);

  // Learned, and the later camera wins; group sources are never learned
  steering.learn(camera_address(1), 1);
  CHECK_EQ(cameras(camera_address(1)), 1u << 1);
  steering.learn(camera_address(1), 3);
  CHECK_EQ(cameras(camera_address(1)), 1u << 3);
  steering.learn(0x01005E0000AAull, 2);
  CHECK(steering.lookup(0x01005E0000AAull).cameras == kAllCameras);
  CHECK(!steering.entry(table_index(0x01005E0000AAull)).valid);

  // A static address beats a learned one, lowest camera first
  steering.set_static(2, camera_address(1));
  CHECK_EQ(cameras(camera_address(1)), 1u << 2);
  steering.set_static(0, camera_address(1));
  CHECK_EQ(cameras(camera_address(1)), 1u << 0);
  steering.set_static(0, camera_address(1), false);
  steering.set_static(2, camera_address(1), false);
  CHECK_EQ(cameras(camera_address(1)), 1u << 3);

  // Direct mapped: an address with the same index evicts the entry
  MacAddress twin = camera_address(1) ^ (MacAddress(0x155) << 10) ^ 0x155;
  CHECK(twin != camera_address(1));
  CHECK_EQ(table_index(twin), table_index(camera_address(1)));
  steering.learn(twin, 0);
  CHECK_EQ(cameras(twin), 1u << 0);
  CHECK(steering.lookup(camera_address(1)).flood);

  // Two sweeps remove an entry that was not refreshed
  steering.learn(camera_address(2), 2);
  steering.age_sweep();
  CHECK_EQ(cameras(camera_address(2)), 1u << 2);
  steering.age_sweep();
  CHECK(steering.lookup(camera_address(2)).flood);
}

TEST(host_traffic_kinds) {
  HostTraffic host(HostTrafficConfig{});
  Steering steering;
  for (int k = 0; k < kCameras; ++k) {
    steering.learn(camera_address(k), k);
    steering.set_static(k, HostTraffic::static_address(k));
  }
  for (int k = 0; k < kCameras; ++k) {
    HostFrame arp = host.make(HostFrameKind::broadcast, k, 64);
    CHECK_EQ(arp.bytes.size(), size_t(64));
    CHECK_EQ(destination_of(arp.bytes), kBroadcastAddress);
    CHECK(arp.bytes[12] == 0x08 && arp.bytes[13] == 0x06 && arp.bytes[41] == uint8_t(10 + k));
    auto decision = decide_downstream(steering, arp.bytes);
    CHECK(decision.accepted && decision.steering.cameras == kAllCameras && !decision.steering.flood);

    HostFrame multicast = host.make(HostFrameKind::multicast, k);
    CHECK_EQ(destination_of(multicast.bytes) >> 24, MacAddress(0x01005E));
    CHECK_EQ(decide_downstream(steering, multicast.bytes).steering.cameras, kAllCameras);

    HostFrame learned = host.make(HostFrameKind::learned_unicast, k, 1518);
    CHECK_EQ(decide_downstream(steering, learned.bytes).steering.cameras, 1u << k);
    HostFrame fixed = host.make(HostFrameKind::static_unicast, k);
    CHECK_EQ(decide_downstream(steering, fixed.bytes).steering.cameras, 1u << k);
    HostFrame unknown = host.make(HostFrameKind::unknown_unicast, k);
    CHECK(decide_downstream(steering, unknown.bytes).steering.flood);

    HostFrame bad = host.make(HostFrameKind::learned_unicast, k, 0, false);
    CHECK(!fcs_ok(bad.bytes.data(), bad.bytes.size()));
    CHECK(!decide_downstream(steering, bad.bytes).accepted);
    CHECK(!decide_downstream(steering, learned.bytes, true).accepted);
  }

  HostTraffic mixed(HostTrafficConfig{7, 64, 1518, 0.25});
  int bad = 0;
  for (int i = 0; i < 400; ++i) {
    HostFrame frame = mixed.next();
    CHECK(frame.bytes.size() >= 64 && frame.bytes.size() <= 1518);
    CHECK_EQ(fcs_ok(frame.bytes.data(), frame.bytes.size()), frame.fcs_good);
    bad += frame.fcs_good ? 0 : 1;
  }
  CHECK(bad > 60 && bad < 140);
}

namespace {

// A merge that follows the round-robin rule, with a fixed latency from the
// reference's completion to the bridge
struct Offer {
  int camera;
  std::vector<uint8_t> bytes;
  double ready_ps;
};

std::vector<RgmiiFrame> legal_merge(const std::vector<Offer>& offers, double latency_ps) {
  constexpr double byte_ps = 8000.0;
  std::array<std::deque<Offer>, kCameras> queues;
  for (const Offer& offer : offers)
    queues[size_t(offer.camera)].push_back(offer);
  std::vector<RgmiiFrame> sent;
  int last = 3;
  double now = 0.0;
  while (true) {
    int chosen = -1;
    double soonest = 1e30;
    for (int step = 1; step <= kCameras; ++step) {
      int k = (last + step) % kCameras;
      if (queues[size_t(k)].empty())
        continue;
      double ready = queues[size_t(k)].front().ready_ps + latency_ps;
      soonest = std::min(soonest, ready);
      if (ready <= now && chosen < 0)
        chosen = k;
    }
    if (soonest > 1e29)
      break;
    if (chosen < 0) {
      now = soonest;
      continue;
    }
    RgmiiFrame frame;
    frame.preamble = {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};
    frame.bytes = queues[size_t(chosen)].front().bytes;
    queues[size_t(chosen)].pop_front();
    frame.start_ps = now + 3 * byte_ps;
    frame.end_ps = frame.start_ps + double(8 + frame.bytes.size()) * byte_ps;
    frame.gap_bytes = sent.empty() ? UINT64_MAX : 15;
    sent.push_back(frame);
    now = frame.end_ps + 12 * byte_ps;
    last = chosen;
  }
  return sent;
}

std::vector<Offer> camera_offers(uint64_t seed, double until_ps) {
  std::vector<Offer> offers;
  for (int k = 0; k < kCameras; ++k) {
    CameraConfig config = ethernet_link(seed, k).camera;
    config.ethernet_sizes = k % 2 ? EthernetSizes::uniform : EthernetSizes::shortest_and_longest;
    CameraSource camera(config);
    camera.codeword(30, 0);
    for (const EthernetFrame& frame : camera.ethernet_sent()) {
      double ready = double(frame.arrival_word) * kWordPs + 1000.0 * k;
      if (ready < until_ps)
        offers.push_back(Offer{k, frame.bytes, ready});
    }
  }
  std::sort(offers.begin(), offers.end(), [](const Offer& a, const Offer& b) { return a.ready_ps < b.ready_ps; });
  return offers;
}

MergeChecker run_merge(const std::vector<Offer>& offers, const std::vector<RgmiiFrame>& sent) {
  MergeConfig config;
  config.allowance_ps = 5.0e6;
  MergeChecker checker(config);
  size_t next = 0;
  for (const RgmiiFrame& frame : sent) {
    while (next < offers.size() && offers[next].ready_ps <= frame.start_ps) {
      checker.offer(offers[next].camera, offers[next].bytes, offers[next].ready_ps);
      ++next;
    }
    checker.offered_until(frame.start_ps);
    checker.transmitted(frame);
  }
  double end = sent.empty() ? 0.0 : sent.back().end_ps + 1.0e6;
  checker.offered_until(end);
  checker.finish(end);
  return checker;
}

} // namespace

TEST(merge_checker_accepts_round_robin) {
  std::vector<Offer> offers = camera_offers(55, 1.5e9);
  std::vector<RgmiiFrame> sent = legal_merge(offers, 3.0e6);
  MergeChecker checker = run_merge(offers, sent);
  for (const std::string& error : checker.errors())
    std::printf("     %s\n", error.c_str());
  const MergeStats& stats = checker.stats();
  std::printf("     %zu frames, %llu choices checked, %llu undecided\n", sent.size(),
              (unsigned long long)stats.choices_checked, (unsigned long long)stats.choices_undecided);
  CHECK(checker.errors().empty());
  CHECK(sent.size() > 80);
  for (int k = 0; k < kCameras; ++k)
    CHECK(stats.frames[size_t(k)] > 15);
  CHECK(stats.choices_checked > 80);
}

TEST(merge_checker_catches_faults) {
  std::vector<Offer> offers = camera_offers(56, 1.5e9);
  const std::vector<RgmiiFrame> good = legal_merge(offers, 3.0e6);
  CHECK(good.size() > 80);

  // One fault at a time; each must give at least one error
  auto faulty = [&](const char* name, const std::function<void(std::vector<RgmiiFrame>&)>& fault) {
    std::vector<RgmiiFrame> sent = good;
    fault(sent);
    MergeChecker checker = run_merge(offers, sent);
    std::printf("     %-22s %zu errors: %s\n", name, checker.errors().size(),
                checker.errors().empty() ? "-" : checker.errors().front().c_str());
    CHECK(!checker.errors().empty());
  };
  faulty("altered byte", [](auto& sent) { sent[40].bytes[30] ^= 0x10; });
  faulty("FCS recomputed wrong", [](auto& sent) { sent[41].bytes.back() ^= 0x80; });
  faulty("frame lost", [](auto& sent) { sent.erase(sent.begin() + 42); });
  faulty("frame repeated", [](auto& sent) { sent.insert(sent.begin() + 43, sent[43]); });
  faulty("short gap", [](auto& sent) { sent[44].gap_bytes = 11; });
  faulty("six preamble bytes", [](auto& sent) { sent[45].preamble.erase(sent[45].preamble.begin()); });
  faulty("transmit error", [](auto& sent) { sent[46].error = true; });
  faulty("order within a camera", [](auto& sent) {
    for (size_t i = 50; i < sent.size(); ++i)
      for (size_t j = i + 1; j < sent.size(); ++j)
        if (source_of(sent[i].bytes) == source_of(sent[j].bytes)) {
          std::swap(sent[i].bytes, sent[j].bytes);
          return;
        }
  });
  faulty("round robin", [&](auto& sent) {
    // Two back-to-back frames of different cameras, where the first was
    // ready long before the second began: serve them the other way round
    for (size_t i = 60; i + 1 < sent.size(); ++i) {
      int a = int(source_of(sent[i].bytes) & 3), b = int(source_of(sent[i + 1].bytes) & 3);
      if (a == b || sent[i + 1].gap_bytes > 15)
        continue;
      auto ready = [&](const std::vector<uint8_t>& bytes) {
        for (const Offer& offer : offers)
          if (offer.bytes == bytes)
            return offer.ready_ps;
        return 0.0;
      };
      if (ready(sent[i].bytes) + 10.0e6 < sent[i].start_ps && ready(sent[i + 1].bytes) + 10.0e6 < sent[i].start_ps) {
        std::swap(sent[i].bytes, sent[i + 1].bytes);
        return;
      }
    }
  });
  faulty("not offered", [](auto& sent) {
    sent[47].bytes[6 + 5] = 0x09;
    set_fcs(sent[47].bytes);
  });
}

TEST(merge_checker_excuses_declared_reset) {
  std::vector<Offer> offers = camera_offers(57, 1.5e9);
  std::vector<RgmiiFrame> sent = legal_merge(offers, 3.0e6);
  // Camera 2's frame at index i is cut short with TX_ER and its next one is lost
  size_t cut = 0;
  for (size_t i = 50; i < sent.size() && cut == 0; ++i)
    if ((source_of(sent[i].bytes) & 3) == 2)
      cut = i;
  CHECK(cut > 0);
  size_t lost = 0;
  for (size_t i = cut + 1; i < sent.size() && lost == 0; ++i)
    if ((source_of(sent[i].bytes) & 3) == 2)
      lost = i;
  CHECK(lost > cut);
  double reset_start = sent[cut].start_ps + 100.0e3;
  double reset_end = sent[lost].start_ps;
  sent[cut].bytes.resize(90);
  sent[cut].error = true;
  sent.erase(sent.begin() + long(lost));

  for (bool declared : {true, false}) {
    MergeConfig config;
    config.allowance_ps = 5.0e6;
    MergeChecker checker(config);
    if (declared)
      checker.camera_reset(2, reset_start, reset_end);
    size_t next = 0;
    for (const RgmiiFrame& frame : sent) {
      while (next < offers.size() && offers[next].ready_ps <= frame.start_ps) {
        checker.offer(offers[next].camera, offers[next].bytes, offers[next].ready_ps);
        ++next;
      }
      checker.offered_until(frame.start_ps);
      checker.transmitted(frame);
    }
    checker.finish(sent.back().end_ps + 1.0e6);
    for (const std::string& error : checker.errors())
      if (declared)
        std::printf("     %s\n", error.c_str());
    CHECK_EQ(checker.errors().empty(), declared);
    if (declared)
      CHECK(checker.stats().voided[2] >= 2);
  }
}

// VLAN tags

namespace {

std::vector<uint8_t> untagged_frame(MacAddress destination, MacAddress source, size_t length, uint8_t fill) {
  std::vector<uint8_t> frame(length, 0);
  put_address(&frame[0], destination);
  put_address(&frame[6], source);
  frame[12] = 0x88;
  frame[13] = 0xB5;
  for (size_t i = 14; i + 4 < length; ++i)
    frame[i] = uint8_t(fill + i);
  set_fcs(frame);
  return frame;
}

VlanTag vlan_on(int vid, int pcp = 0) { return VlanTag::stored(1u << 31 | uint32_t(pcp) << 13 | uint32_t(vid)); }

} // namespace

TEST(vlan_register_and_upstream_tag) {
  // VID 0 and 4,095 store the enable as 0, bit 12 (DEI) is not kept
  CHECK(VlanTag::stored(0x80000000u | 100).enable);
  CHECK(!VlanTag::stored(0x80000000u).enable);
  CHECK(!VlanTag::stored(0x80000FFFu).enable);
  CHECK(!VlanTag::stored(100).enable);
  CHECK_EQ(VlanTag::stored(0x8000F064u).register_value(), 0x8000E064u);
  CHECK_EQ(VlanTag::stored(0x80000FFFu | 3u << 13).register_value(), 0x00006FFFu);
  CHECK_EQ(vlan_on(100, 5).tci(), uint16_t(0xA064));

  // The tag goes after the source address and the FCS covers it
  std::vector<uint8_t> frame = untagged_frame(kHostAddress, camera_address(1), 1518, 3);
  std::optional<std::vector<uint8_t>> sent = upstream_frame(frame, vlan_on(100, 5));
  CHECK(sent.has_value());
  if (sent) {
    CHECK_EQ(sent->size(), size_t(1522));
    CHECK(std::equal(frame.begin(), frame.begin() + 12, sent->begin()));
    CHECK((*sent)[12] == 0x81 && (*sent)[13] == 0x00 && (*sent)[14] == 0xA0 && (*sent)[15] == 0x64);
    CHECK(std::equal(frame.begin() + 12, frame.end() - 4, sent->begin() + 16));
    CHECK(fcs_ok(sent->data(), sent->size()));
    CHECK(vlan_tagged(*sent) && vlan_vid(*sent) == 100);
  }
  CHECK(upstream_frame(frame, VlanTag()) == frame);

  // A camera frame that carries a tag is dropped while its VLAN is on, and
  // passes unchanged while it is off
  std::vector<uint8_t> own = insert_vlan_tag(untagged_frame(kHostAddress, camera_address(1), 64, 4), 0x0007);
  CHECK(!upstream_frame(own, vlan_on(100)).has_value());
  CHECK(upstream_frame(own, VlanTag()) == own);
}

TEST(vlan_downstream_sets_and_padding) {
  // Camera 0 on VID 100, camera 1 on VID 200, cameras 2 and 3 off
  VlanSettings vlans{vlan_on(100, 3), vlan_on(200), VlanTag(), VlanTag()};
  Steering steering;
  HostTraffic host(HostTrafficConfig{});

  // A 64-byte frame tagged VID 100 reaches camera 0 alone as 64 bytes: its
  // 56 bytes without tag and FCS, 4 zero bytes and a new FCS
  HostFrame small = host.make_tagged(HostFrameKind::learned_unicast, 100, 0, 64);
  CHECK_EQ(small.bytes.size(), size_t(64));
  DownstreamDecision decision = decide_downstream(steering, small.bytes, false, vlans);
  CHECK(decision.accepted && decision.tagged && decision.vid == 100 && !decision.vlan_drop);
  CHECK_EQ(decision.steering.cameras, 1u << 0);
  CHECK_EQ(decision.delivered.size(), size_t(64));
  CHECK(std::equal(small.bytes.begin(), small.bytes.begin() + 12, decision.delivered.begin()));
  CHECK(std::equal(small.bytes.begin() + 16, small.bytes.end() - 4, decision.delivered.begin() + 12));
  for (size_t i = 56; i < 60; ++i)
    CHECK_EQ(int(decision.delivered[i]), 0);
  CHECK(fcs_ok(decision.delivered.data(), decision.delivered.size()));

  // Broadcasts: tagged VID 200 to camera 1, untagged to cameras 2 and 3
  HostFrame tagged_broadcast = host.make_tagged(HostFrameKind::broadcast, 200, 1, 100);
  CHECK_EQ(decide_downstream(steering, tagged_broadcast.bytes, false, vlans).steering.cameras, 1u << 1);
  HostFrame broadcast = host.make(HostFrameKind::broadcast, 2, 64);
  decision = decide_downstream(steering, broadcast.bytes, false, vlans);
  CHECK_EQ(decision.steering.cameras, 0xCu);
  CHECK(decision.delivered == broadcast.bytes);

  // VID 300 and VID 4,095 select nobody, and the drop is counted
  for (uint16_t tci : {uint16_t(300), uint16_t(0xFFF)}) {
    decision = decide_downstream(steering, host.make_tagged(HostFrameKind::broadcast, tci, 0, 80).bytes, false, vlans);
    CHECK(decision.accepted && decision.vlan_drop && decision.steering.cameras == 0 && decision.delivered.empty());
  }

  // Two cameras on one VID both get it; with no camera on, VID 0 goes to all
  VlanSettings shared{vlan_on(100), vlan_on(100), VlanTag(), vlan_on(7)};
  CHECK_EQ(decide_downstream(steering, small.bytes, false, shared).steering.cameras, 0x3u);
  CHECK_EQ(decide_downstream(steering, host.make_tagged(HostFrameKind::broadcast, 0x2000, 0, 70).bytes).steering.cameras,
           kAllCameras);
}

TEST(vlan_priority_tags_and_lengths) {
  // Priority-tagged frames of 64 and 1,522 bytes to cameras whose VLAN is off
  VlanSettings vlans{vlan_on(100), VlanTag(), VlanTag(), VlanTag()};
  Steering steering;
  steering.learn(camera_address(2), 2);
  HostTraffic host(HostTrafficConfig{});
  for (int length : {64, 1522}) {
    HostFrame frame = host.make_tagged(HostFrameKind::learned_unicast, 0xE000, 2, length);
    DownstreamDecision decision = decide_downstream(steering, frame.bytes, false, vlans);
    CHECK(decision.accepted && decision.tagged && decision.vid == 0);
    CHECK_EQ(decision.steering.cameras, 1u << 2);
    CHECK_EQ(decision.delivered.size(), size_t(length == 64 ? 64 : 1518));
    CHECK(!vlan_tagged(decision.delivered));
    CHECK(fcs_ok(decision.delivered.data(), decision.delivered.size()));
    CHECK(std::equal(frame.bytes.begin() + 16, frame.bytes.begin() + 56, decision.delivered.begin() + 12));
  }

  // 1,522 bytes with a tag, 1,518 without, 64 at least either way
  auto accepted = [&](const std::vector<uint8_t>& bytes) { return decide_downstream(steering, bytes, false, vlans).accepted; };
  CHECK(accepted(host.make_tagged(HostFrameKind::broadcast, 100, 0, 1522).bytes));
  std::vector<uint8_t> long_tagged = host.make_tagged(HostFrameKind::broadcast, 100, 0, 1522).bytes;
  long_tagged.insert(long_tagged.begin() + 20, 0x55);
  set_fcs(long_tagged);
  CHECK(!accepted(long_tagged));
  std::vector<uint8_t> long_plain = untagged_frame(kBroadcastAddress, kHostAddress, 1519, 9);
  CHECK(!accepted(long_plain));
  std::vector<uint8_t> short_tagged = insert_vlan_tag(untagged_frame(kBroadcastAddress, kHostAddress, 64, 9), 100);
  short_tagged.erase(short_tagged.begin() + 20, short_tagged.begin() + 25);
  set_fcs(short_tagged);
  CHECK_EQ(short_tagged.size(), size_t(63));
  CHECK(!accepted(short_tagged));
  CHECK(!decide_downstream(steering, host.make_tagged(HostFrameKind::broadcast, 100, 0, 64, false).bytes, false, vlans)
             .accepted);

  // The camera receives what the bridge sends on its return pair: never
  // tagged and never longer than 1,518 bytes
  for (int i = 0; i < 200; ++i) {
    HostFrame frame = host.make_tagged(HostFrameKind::broadcast, uint16_t(i % 3 == 0 ? 0 : 100), 0, 0);
    DownstreamDecision decision = decide_downstream(steering, frame.bytes, false, vlans);
    CHECK(decision.accepted);
    CHECK(decision.delivered.size() >= 64 && decision.delivered.size() <= 1518);
    CHECK(!vlan_tagged(decision.delivered));
  }
}

TEST(vlan_address_rules_within_the_set) {
  // Cameras 0 and 1 on VID 100, 2 and 3 off. Camera 0 learned, camera 2 static.
  VlanSettings vlans{vlan_on(100), vlan_on(100), VlanTag(), VlanTag()};
  Steering steering;
  steering.learn(camera_address(0), 0);
  steering.learn(camera_address(3), 3);
  steering.set_static(2, HostTraffic::static_address(2));
  HostTraffic host(HostTrafficConfig{});
  auto reach = [&](const HostFrame& frame) { return decide_downstream(steering, frame.bytes, false, vlans).steering; };

  SteeringResult result = reach(host.make_tagged(HostFrameKind::learned_unicast, 100, 0, 200));
  CHECK(result.cameras == 1u << 0 && !result.flood);
  // Held by a camera outside the set: every camera of the set, counted as a flood
  result = reach(host.make_tagged(HostFrameKind::learned_unicast, 100, 3, 200));
  CHECK(result.cameras == 0x3u && result.flood);
  result = reach(host.make(HostFrameKind::learned_unicast, 0, 200));
  CHECK(result.cameras == 0xCu && result.flood);
  result = reach(host.make(HostFrameKind::static_unicast, 2, 200));
  CHECK(result.cameras == 1u << 2 && !result.flood);
  result = reach(host.make_tagged(HostFrameKind::multicast, 100, 0, 200));
  CHECK(result.cameras == 0x3u && !result.flood);
  result = reach(host.make_tagged(HostFrameKind::unknown_unicast, 0, 0, 200));
  CHECK(result.cameras == 0xCu && result.flood);
}

TEST(vlan_write_during_a_frame) {
  VlanHistory history;
  history.set(1, 10.0e6, vlan_on(100));
  history.write(1, 50.0e6, 0x00000000u);
  history.write(2, 60.0e6, 0x80000000u | 100u);
  CHECK(history.at(1, 9.0e6) == VlanTag());
  CHECK(history.at(1, 10.0e6) == vlan_on(100));
  CHECK_EQ(history.during(1, 40.0e6, 55.0e6).size(), size_t(2));
  CHECK_EQ(history.snapshots(0.0, 100.0e6).size(), size_t(4));

  Steering steering;
  HostTraffic host(HostTrafficConfig{});
  HostFrame frame = host.make_tagged(HostFrameKind::broadcast, 100, 0, 300);
  DownstreamChoices before = decide_downstream(steering, frame.bytes, false, history, 20.0e6, 21.0e6);
  CHECK_EQ(before.decisions.size(), size_t(1));
  CHECK_EQ(before.certain(), 1u << 1);

  // Read around the write to camera 1: old or new value, whole. In the
  // second case no camera is on with VID 100 and the frame is dropped.
  DownstreamChoices around = decide_downstream(steering, frame.bytes, false, history, 49.0e6, 51.0e6);
  CHECK_EQ(around.decisions.size(), size_t(2));
  CHECK_EQ(around.certain(), 0u);
  CHECK_EQ(around.possible(), 1u << 1);
  CHECK_EQ(around.reaching(1u << 1), 0);
  CHECK(around.reaching(0) == 1 && around.decisions[1].vlan_drop);

  // Across both writes: camera 1 and then camera 2, never both
  DownstreamChoices both = decide_downstream(steering, frame.bytes, false, history, 49.0e6, 61.0e6);
  CHECK_EQ(both.possible(), 0x6u);
  CHECK_EQ(both.reaching(0x6u), -1);
  CHECK(both.reaching(1u << 2) >= 0);
}

namespace {

// The legal merge above, with each camera's VLAN_TAG read at the choice
std::vector<RgmiiFrame> legal_vlan_merge(const std::vector<Offer>& offers, double latency_ps,
                                         const VlanHistory& history) {
  std::vector<RgmiiFrame> sent = legal_merge(offers, latency_ps);
  std::vector<RgmiiFrame> kept;
  for (RgmiiFrame& frame : sent) {
    int camera = int(source_of(frame.bytes) & 3);
    std::optional<std::vector<uint8_t>> bytes = upstream_frame(frame.bytes, history.at(camera, frame.start_ps));
    if (!bytes)
      continue;
    frame.end_ps += double(bytes->size() - frame.bytes.size()) * 8000.0;
    frame.bytes = *bytes;
    kept.push_back(frame);
  }
  return kept;
}

MergeChecker run_vlan_merge(const std::vector<Offer>& offers, const std::vector<RgmiiFrame>& sent,
                            const VlanHistory& history, const std::vector<std::pair<int, double>>& writes) {
  MergeConfig config;
  config.allowance_ps = 5.0e6;
  MergeChecker checker(config);
  for (const auto& [camera, time] : writes)
    checker.vlan_write(camera, time, history.at(camera, time).register_value());
  size_t next = 0;
  for (const RgmiiFrame& frame : sent) {
    while (next < offers.size() && offers[next].ready_ps <= frame.start_ps) {
      checker.offer(offers[next].camera, offers[next].bytes, offers[next].ready_ps);
      ++next;
    }
    checker.offered_until(frame.start_ps);
    checker.transmitted(frame);
  }
  double end = sent.empty() ? 0.0 : sent.back().end_ps + 300.0e6;
  while (next < offers.size())
    checker.offer(offers[next].camera, offers[next].bytes, offers[next].ready_ps), ++next;
  checker.offered_until(end);
  checker.finish(end);
  return checker;
}

void print_errors(const MergeChecker& checker) {
  for (size_t i = 0; i < checker.errors().size() && i < 3; ++i)
    std::printf("     %s\n", checker.errors()[i].c_str());
}

} // namespace

TEST(merge_checker_vlan_tags) {
  // Camera 0 on VID 100 from the start, camera 1 switched on to VID 200 in
  // mid-traffic, and every third frame of camera 3 carrying its own tag
  // while camera 3's VLAN is switched on
  std::vector<Offer> offers = camera_offers(58, 1.5e9);
  int own_tags = 0;
  for (Offer& offer : offers)
    if (offer.camera == 3 && (own_tags++ % 3) == 0 && offer.bytes.size() <= 1514)
      offer.bytes = insert_vlan_tag(offer.bytes, 0x0042);
  const double middle = offers[offers.size() / 2].ready_ps;
  VlanHistory history;
  history.set(0, 0.0, vlan_on(100, 6));
  history.set(1, middle, vlan_on(200));
  history.set(3, middle, vlan_on(300));
  const std::vector<std::pair<int, double>> writes{{0, 0.0}, {1, middle}, {3, middle}};

  std::vector<RgmiiFrame> good = legal_vlan_merge(offers, 3.0e6, history);
  MergeChecker checker = run_vlan_merge(offers, good, history, writes);
  print_errors(checker);
  const MergeStats& stats = checker.stats();
  std::printf("     %zu frames, tagged %llu %llu %llu %llu, camera 3 tags dropped %llu, %llu undecided\n", good.size(),
              (unsigned long long)stats.tagged[0], (unsigned long long)stats.tagged[1],
              (unsigned long long)stats.tagged[2], (unsigned long long)stats.tagged[3],
              (unsigned long long)stats.vlan_drops[3], (unsigned long long)stats.vlan_undecided);
  CHECK(checker.errors().empty());
  CHECK_EQ(stats.tagged[0], stats.frames[0]);
  CHECK(stats.tagged[1] > 5 && stats.tagged[1] < stats.frames[1]);
  CHECK_EQ(stats.tagged[2], uint64_t(0));
  CHECK(stats.vlan_drops[3] > 2);
  CHECK_EQ(stats.vlan_drops[0] + stats.vlan_drops[1] + stats.vlan_drops[2], uint64_t(0));

  // One fault at a time; each must give at least one error
  auto faulty = [&](const char* name, const std::function<void(std::vector<RgmiiFrame>&)>& fault) {
    std::vector<RgmiiFrame> sent = good;
    fault(sent);
    MergeChecker judged = run_vlan_merge(offers, sent, history, writes);
    std::printf("     %-26s %zu errors: %s\n", name, judged.errors().size(),
                judged.errors().empty() ? "-" : judged.errors().front().c_str());
    CHECK(!judged.errors().empty());
  };
  auto first_of = [&](std::vector<RgmiiFrame>& sent, int camera, double after) -> RgmiiFrame* {
    for (RgmiiFrame& frame : sent)
      if (int(source_of(frame.bytes) & 3) == camera && frame.start_ps > after)
        return &frame;
    return nullptr;
  };
  faulty("FCS over the untagged frame", [&](auto& sent) {
    RgmiiFrame* frame = first_of(sent, 0, 0.0);
    std::copy(frame->bytes.end() - 8, frame->bytes.end() - 4, frame->bytes.end() - 4);
  });
  faulty("old VID with the new PCP", [&](auto& sent) {
    RgmiiFrame* frame = first_of(sent, 0, 0.0);
    frame->bytes[14] ^= 0x20;
    set_fcs(frame->bytes);
  });
  faulty("tag on a camera that is off", [&](auto& sent) {
    RgmiiFrame* frame = first_of(sent, 2, 0.0);
    frame->bytes = insert_vlan_tag(frame->bytes, 100);
  });
  faulty("untagged after the write", [&](auto& sent) {
    RgmiiFrame* frame = first_of(sent, 1, middle + 50.0e6);
    frame->bytes = remove_vlan_tag(frame->bytes);
  });
  faulty("own tag sent while on", [&](auto& sent) {
    for (const Offer& offer : offers)
      if (offer.camera == 3 && vlan_tagged(offer.bytes) && offer.ready_ps > middle + 50.0e6) {
        RgmiiFrame* frame = first_of(sent, 3, offer.ready_ps + 10.0e6);
        frame->bytes = offer.bytes;
        return;
      }
  });
  faulty("own tag dropped while off", [&](auto& sent) {
    for (size_t i = 0; i < sent.size(); ++i)
      if (vlan_tagged(sent[i].bytes) && int(source_of(sent[i].bytes) & 3) == 3) {
        sent.erase(sent.begin() + long(i));
        return;
      }
  });
}

TEST(merge_checker_vlan_write_in_a_frame_window) {
  // A write that lands between the merge's choice and the first byte after
  // the SFD: the frame may follow either value, but only one of them whole
  std::vector<Offer> offers = camera_offers(59, 1.0e9);
  std::vector<RgmiiFrame> plain = legal_merge(offers, 3.0e6);
  const RgmiiFrame* target = nullptr;
  for (const RgmiiFrame& frame : plain)
    if (target == nullptr && frame.start_ps > 300.0e6 && int(source_of(frame.bytes) & 3) == 2)
      target = &frame;
  CHECK(target != nullptr);
  if (target == nullptr)
    return;
  const double write = target->start_ps + 20.0e3;
  VlanHistory history;
  history.set(2, write, vlan_on(55));
  const std::vector<std::pair<int, double>> writes{{2, write}};

  for (bool tag_target : {false, true}) {
    std::vector<RgmiiFrame> sent = legal_vlan_merge(offers, 3.0e6, history);
    for (RgmiiFrame& frame : sent)
      if (frame.start_ps == target->start_ps)
        frame.bytes = upstream_frame(target->bytes, tag_target ? vlan_on(55) : VlanTag()).value();
    MergeChecker checker = run_vlan_merge(offers, sent, history, writes);
    print_errors(checker);
    CHECK(checker.errors().empty());
    CHECK(checker.stats().vlan_undecided >= 1);
  }
}
