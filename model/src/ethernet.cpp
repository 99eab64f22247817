#include "camera_model/ethernet.hpp"

#include <algorithm>
#include <cstdio>
#include <stdexcept>

#include "camera_model/link_format.hpp"

namespace camera_model {

MacAddress read_address(const uint8_t* bytes) {
  MacAddress address = 0;
  for (int i = 0; i < 6; ++i)
    address = (address << 8) | bytes[i];
  return address;
}

void put_address(uint8_t* bytes, MacAddress address) {
  for (int i = 0; i < 6; ++i)
    bytes[i] = uint8_t(address >> (8 * (5 - i)));
}

MacAddress destination_of(const std::vector<uint8_t>& frame) {
  return frame.size() < 6 ? 0 : read_address(&frame[0]);
}

MacAddress source_of(const std::vector<uint8_t>& frame) {
  return frame.size() < 12 ? 0 : read_address(&frame[6]);
}

std::string address_text(MacAddress address) {
  char text[24];
  std::snprintf(text, sizeof text, "%02x:%02x:%02x:%02x:%02x:%02x", unsigned(address >> 40) & 0xFF,
                unsigned(address >> 32) & 0xFF, unsigned(address >> 24) & 0xFF, unsigned(address >> 16) & 0xFF,
                unsigned(address >> 8) & 0xFF, unsigned(address) & 0xFF);
  return text;
}

void set_fcs(std::vector<uint8_t>& frame) {
  if (frame.size() < 4)
    throw std::invalid_argument("frame shorter than its FCS");
  uint32_t fcs = crc32(frame.data(), frame.size() - 4);
  for (int i = 0; i < 4; ++i)
    frame[frame.size() - 4 + size_t(i)] = uint8_t(fcs >> (8 * i));
}

// Steering

int table_index(MacAddress address) {
  MacAddress fold = 0;
  for (int shift = 0; shift < 48; shift += 10)
    fold ^= (address >> shift) & 0x3FF;
  return int(fold);
}

void Steering::learn(MacAddress source, int camera) {
  if (group_address(source))
    return;
  TableEntry& entry = table_[size_t(table_index(source))];
  entry.valid = true;
  entry.age = false;
  entry.camera = camera;
  entry.address = source;
}

void Steering::set_static(int camera, MacAddress address, bool valid) {
  static_address_[size_t(camera)] = address;
  static_valid_[size_t(camera)] = valid;
}

SteeringResult Steering::lookup(MacAddress destination) const {
  SteeringResult result;
  if (group_address(destination)) {
    result.cameras = kAllCameras;
    return result;
  }
  for (int k = 0; k < kCameras; ++k)
    if (static_valid_[size_t(k)] && static_address_[size_t(k)] == destination) {
      result.cameras = 1u << k;
      return result;
    }
  const TableEntry& entry = table_[size_t(table_index(destination))];
  if (entry.valid && entry.address == destination) {
    result.cameras = 1u << entry.camera;
    return result;
  }
  result.cameras = kAllCameras;
  result.flood = true;
  return result;
}

void Steering::age_sweep() {
  for (TableEntry& entry : table_) {
    if (entry.valid && entry.age)
      entry.valid = false;
    else if (entry.valid)
      entry.age = true;
  }
}

// VLAN tags

VlanTag VlanTag::stored(uint32_t written) {
  VlanTag tag;
  tag.vid = int(written & 0xFFF);
  tag.pcp = int(written >> 13 & 7);
  tag.enable = (written >> 31 & 1) && tag.vid != 0 && tag.vid != 0xFFF;
  return tag;
}

uint32_t VlanTag::register_value() const {
  return (enable ? 1u << 31 : 0u) | uint32_t(pcp) << 13 | uint32_t(vid);
}

bool vlan_tagged(const std::vector<uint8_t>& frame) {
  return frame.size() >= 16 && (frame[12] << 8 | frame[13]) == kVlanTpid;
}

int vlan_vid(const std::vector<uint8_t>& frame) { return (frame[14] << 8 | frame[15]) & 0xFFF; }

std::vector<uint8_t> insert_vlan_tag(const std::vector<uint8_t>& frame, uint16_t tci) {
  if (frame.size() < 16)
    throw std::invalid_argument("frame too short for a VLAN tag");
  std::vector<uint8_t> tagged(frame.begin(), frame.begin() + 12);
  tagged.push_back(uint8_t(kVlanTpid >> 8));
  tagged.push_back(uint8_t(kVlanTpid));
  tagged.push_back(uint8_t(tci >> 8));
  tagged.push_back(uint8_t(tci));
  tagged.insert(tagged.end(), frame.begin() + 12, frame.end());
  set_fcs(tagged);
  return tagged;
}

std::vector<uint8_t> remove_vlan_tag(const std::vector<uint8_t>& frame) {
  if (!vlan_tagged(frame) || frame.size() < 20)
    throw std::invalid_argument("frame carries no VLAN tag");
  std::vector<uint8_t> untagged(frame.begin(), frame.begin() + 12);
  untagged.insert(untagged.end(), frame.begin() + 16, frame.end() - 4);
  if (untagged.size() < size_t(kEthernetMin - 4))
    untagged.resize(size_t(kEthernetMin - 4), 0);
  untagged.resize(untagged.size() + 4, 0);
  set_fcs(untagged);
  return untagged;
}

std::optional<std::vector<uint8_t>> upstream_frame(const std::vector<uint8_t>& frame, const VlanTag& tag) {
  if (!tag.enable)
    return frame;
  if (vlan_tagged(frame))
    return std::nullopt;
  return insert_vlan_tag(frame, tag.tci());
}

unsigned vlan_cameras(const std::vector<uint8_t>& frame, const VlanSettings& settings) {
  const int vid = vlan_tagged(frame) ? vlan_vid(frame) : 0;
  unsigned cameras = 0;
  for (int k = 0; k < kCameras; ++k) {
    const VlanTag& tag = settings[size_t(k)];
    if (vid == 0 ? !tag.enable : tag.enable && tag.vid == vid)
      cameras |= 1u << k;
  }
  return cameras;
}

void VlanHistory::set(int camera, double time_ps, const VlanTag& tag) {
  if (!changes_.empty() && time_ps < changes_.back().time_ps)
    throw std::invalid_argument("VLAN_TAG writes must come in order");
  changes_.push_back(Change{time_ps, camera, tag});
}

VlanTag VlanHistory::at(int camera, double time_ps) const {
  VlanTag tag;
  for (const Change& change : changes_) {
    if (change.time_ps > time_ps)
      break;
    if (change.camera == camera)
      tag = change.tag;
  }
  return tag;
}

VlanSettings VlanHistory::at(double time_ps) const {
  VlanSettings settings;
  for (int k = 0; k < kCameras; ++k)
    settings[size_t(k)] = at(k, time_ps);
  return settings;
}

std::vector<VlanTag> VlanHistory::during(int camera, double from_ps, double to_ps) const {
  std::vector<VlanTag> tags{at(camera, from_ps)};
  for (const Change& change : changes_)
    if (change.camera == camera && change.time_ps > from_ps && change.time_ps <= to_ps &&
        std::find(tags.begin(), tags.end(), change.tag) == tags.end())
      tags.push_back(change.tag);
  return tags;
}

std::vector<VlanSettings> VlanHistory::snapshots(double from_ps, double to_ps) const {
  std::vector<VlanSettings> all{at(from_ps)};
  for (const Change& change : changes_)
    if (change.time_ps > from_ps && change.time_ps <= to_ps) {
      VlanSettings next = at(change.time_ps);
      if (next != all.back())
        all.push_back(next);
    }
  return all;
}

// Downstream decision

DownstreamDecision decide_downstream(const Steering& steering, const std::vector<uint8_t>& frame,
                                     bool receive_error, const VlanSettings& vlans) {
  DownstreamDecision decision;
  decision.tagged = vlan_tagged(frame);
  const size_t longest = size_t(decision.tagged ? kEthernetTaggedMax : kEthernetMax);
  decision.accepted = !receive_error && frame.size() >= size_t(kEthernetMin) && frame.size() <= longest &&
                      fcs_ok(frame.data(), frame.size());
  if (!decision.accepted)
    return decision;

  if (decision.tagged)
    decision.vid = vlan_vid(frame);
  const unsigned selected = vlan_cameras(frame, vlans);
  if (selected == 0) {
    decision.vlan_drop = true;
    return decision;
  }
  SteeringResult found = steering.lookup(destination_of(frame));
  if (group_address(destination_of(frame))) {
    decision.steering.cameras = selected;
  } else if (!found.flood && (found.cameras & selected) != 0) {
    decision.steering.cameras = found.cameras;
  } else {
    decision.steering.cameras = selected;
    decision.steering.flood = true;
  }
  decision.delivered = decision.tagged ? remove_vlan_tag(frame) : frame;
  return decision;
}

unsigned DownstreamChoices::certain() const {
  unsigned cameras = kAllCameras;
  for (const DownstreamDecision& decision : decisions)
    cameras &= decision.steering.cameras;
  return decisions.empty() ? 0 : cameras;
}

unsigned DownstreamChoices::possible() const {
  unsigned cameras = 0;
  for (const DownstreamDecision& decision : decisions)
    cameras |= decision.steering.cameras;
  return cameras;
}

int DownstreamChoices::reaching(unsigned cameras) const {
  for (size_t i = 0; i < decisions.size(); ++i)
    if (decisions[i].steering.cameras == cameras)
      return int(i);
  return -1;
}

DownstreamChoices decide_downstream(const Steering& steering, const std::vector<uint8_t>& frame, bool receive_error,
                                    const VlanHistory& vlans, double from_ps, double to_ps) {
  DownstreamChoices choices;
  for (const VlanSettings& settings : vlans.snapshots(from_ps, to_ps)) {
    DownstreamDecision decision = decide_downstream(steering, frame, receive_error, settings);
    bool known = false;
    for (const DownstreamDecision& other : choices.decisions)
      known = known || (other.steering.cameras == decision.steering.cameras &&
                        other.steering.flood == decision.steering.flood && other.vlan_drop == decision.vlan_drop);
    if (!known)
      choices.decisions.push_back(std::move(decision));
  }
  return choices;
}

// Host traffic

HostTraffic::HostTraffic(const HostTrafficConfig& config) : config_(config), state_(config.seed) {
  if (config_.min_length < kEthernetMin || config_.max_length > kEthernetMax ||
      config_.min_length > config_.max_length)
    throw std::invalid_argument("host frame lengths must lie in 64 to 1,518 bytes");
}

uint64_t HostTraffic::random() {
  uint64_t x = (state_ += 0x9E3779B97F4A7C15ull);
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

HostFrame HostTraffic::make(HostFrameKind kind, int camera, int length, bool fcs_good) {
  if (length == 0)
    length = config_.min_length + int(random() % uint64_t(config_.max_length - config_.min_length + 1));
  if (length < kEthernetMin || length > kEthernetMax)
    throw std::invalid_argument("host frame length out of range");
  return build(kind, camera, length, fcs_good);
}

HostFrame HostTraffic::make_tagged(HostFrameKind kind, uint16_t tci, int camera, int length, bool fcs_good) {
  if (length == 0)
    length = config_.min_length + int(random() % uint64_t(config_.max_length - config_.min_length + 1)) + 4;
  if (length < kEthernetMin || length > kEthernetTaggedMax)
    throw std::invalid_argument("tagged host frame length out of range");
  HostFrame frame = build(kind, camera, length - kVlanTagBytes, true);
  frame.bytes = insert_vlan_tag(frame.bytes, tci);
  frame.fcs_good = fcs_good;
  if (!fcs_good)
    frame.bytes[size_t(length - 1)] ^= 0x01;
  return frame;
}

// Frames below 64 bytes are built only to carry a tag
HostFrame HostTraffic::build(HostFrameKind kind, int camera, int length, bool fcs_good) {
  HostFrame frame;
  frame.kind = kind;
  frame.camera = -1;
  frame.fcs_good = fcs_good;
  frame.bytes.assign(size_t(length), 0);
  uint8_t* bytes = frame.bytes.data();

  MacAddress destination = kBroadcastAddress;
  switch (kind) {
  case HostFrameKind::broadcast:
    break;
  case HostFrameKind::multicast:
    destination = 0x01005E000000ull | (random() & 0x7FFFFF);
    break;
  case HostFrameKind::learned_unicast:
    destination = camera_address(camera);
    frame.camera = camera;
    break;
  case HostFrameKind::static_unicast:
    destination = static_address(camera);
    frame.camera = camera;
    break;
  case HostFrameKind::unknown_unicast:
    destination = unknown_address(random());
    break;
  }
  put_address(bytes, destination);
  put_address(bytes + 6, kHostAddress);

  if (kind == HostFrameKind::broadcast) {
    // ARP request from 192.168.1.1 for 192.168.1.(10 + camera)
    const uint8_t header[10] = {0x08, 0x06, 0x00, 0x01, 0x08, 0x00, 6, 4, 0x00, 0x01};
    for (int i = 0; i < 10; ++i)
      bytes[12 + i] = header[i];
    put_address(bytes + 22, kHostAddress);
    const uint8_t sender[4] = {192, 168, 1, 1};
    const uint8_t target[4] = {192, 168, 1, uint8_t(10 + (camera & 0xFF))};
    for (int i = 0; i < 4; ++i) {
      bytes[28 + i] = sender[i];
      bytes[38 + i] = target[i];
    }
  } else {
    bytes[12] = 0x88;
    bytes[13] = 0xB5;
    for (int i = 14; i < length - 4; ++i)
      bytes[i] = uint8_t(random() >> 40);
  }

  // A sequence number ahead of the FCS makes every frame unique
  for (int i = 0; i < 4; ++i)
    bytes[length - 8 + i] = uint8_t(number_ >> (8 * i));
  ++number_;

  set_fcs(frame.bytes);
  if (!fcs_good)
    frame.bytes[size_t(length - 1)] ^= 0x01;
  return frame;
}

HostFrame HostTraffic::next() {
  HostFrameKind kind = HostFrameKind(random() % 5);
  int camera = int(random() % kCameras);
  bool good = double(random() % 1000000) >= config_.bad_fcs_share * 1.0e6;
  return make(kind, camera, 0, good);
}

} // namespace camera_model
