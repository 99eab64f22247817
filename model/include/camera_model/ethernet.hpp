// Ethernet addresses, downstream steering and the host's traffic
#pragma once

#include <array>
#include <cstdint>
#include <optional>
#include <string>
#include <vector>

namespace camera_model {

// A 48-bit address with the first byte on the wire in bits 47:40, as in the
// address table, so the group bit is bit 40
using MacAddress = uint64_t;

constexpr MacAddress kBroadcastAddress = 0xFFFFFFFFFFFFull;
constexpr MacAddress kHostAddress = 0x020000000100ull;      // destination of every camera frame
constexpr MacAddress kCameraAddressBase = 0x020000000000ull; // camera k sends from base + k
constexpr MacAddress kStaticAddressBase = 0x020000000A00ull; // HostTraffic's STATIC_ADDRESS values

inline MacAddress camera_address(int camera) { return kCameraAddressBase + MacAddress(camera); }
inline bool group_address(MacAddress address) { return (address >> 40) & 1; }

MacAddress read_address(const uint8_t* bytes);
void put_address(uint8_t* bytes, MacAddress address);
MacAddress destination_of(const std::vector<uint8_t>& frame);
MacAddress source_of(const std::vector<uint8_t>& frame);
std::string address_text(MacAddress address);

// Writes the FCS over bytes 0 to n-5
void set_fcs(std::vector<uint8_t>& frame);

// Address table and delivery rules of the downstream path. The table is
// direct mapped like the bridge's, so a learned address can evict another
// one with the same index.
constexpr int kCameras = 4;
constexpr int kTableEntries = 1024;
constexpr unsigned kAllCameras = 0xF;

int table_index(MacAddress address); // 10-bit XOR fold

struct TableEntry {
  bool valid = false;
  bool age = false;
  int camera = 0;
  MacAddress address = 0;
};

struct SteeringResult {
  unsigned cameras = 0; // bit k for camera k
  bool flood = false;   // unknown unicast
};

class Steering {
public:
  // Every frame the merge sends; group source addresses are never learned
  void learn(MacAddress source, int camera);
  void learn_frame(const std::vector<uint8_t>& frame, int camera) { learn(source_of(frame), camera); }

  // Camera k's STATIC_ADDRESS registers
  void set_static(int camera, MacAddress address, bool valid = true);

  // Group bit, then a static address (lowest camera), then the table, else flood
  SteeringResult lookup(MacAddress destination) const;

  // The 300 s sweep: entries already marked are removed, the others marked
  void age_sweep();

  const TableEntry& entry(int index) const { return table_[size_t(index)]; }
  void write_entry(int index, const TableEntry& entry) { table_[size_t(index)] = entry; }

private:
  std::array<TableEntry, kTableEntries> table_{};
  std::array<MacAddress, kCameras> static_address_{};
  std::array<bool, kCameras> static_valid_{};
};

// VLAN tags. A camera's VLAN_TAG register holds bit 31 enable, PCP in 15:13
// and VID in 11:0. A write with VID 0 or 4,095 stores the enable as 0.
constexpr uint16_t kVlanTpid = 0x8100;
constexpr int kVlanTagBytes = 4;
constexpr int kEthernetTaggedMax = 1522;

struct VlanTag {
  bool enable = false;
  int pcp = 0;
  int vid = 0;

  static VlanTag stored(uint32_t written);
  uint32_t register_value() const;
  uint16_t tci() const { return uint16_t(pcp << 13 | vid); } // DEI 0
  bool operator==(const VlanTag& other) const {
    return enable == other.enable && pcp == other.pcp && vid == other.vid;
  }
  bool operator!=(const VlanTag& other) const { return !(*this == other); }
};
using VlanSettings = std::array<VlanTag, kCameras>;

bool vlan_tagged(const std::vector<uint8_t>& frame); // bytes 12 and 13 hold 0x8100
int vlan_vid(const std::vector<uint8_t>& frame);     // bits 11:0 of bytes 14 and 15
// TPID and TCI after the source address, FCS afresh
std::vector<uint8_t> insert_vlan_tag(const std::vector<uint8_t>& frame, uint16_t tci);
// The tag removed, zeros after the data up to 60 bytes, FCS afresh
std::vector<uint8_t> remove_vlan_tag(const std::vector<uint8_t>& frame);

// What the merge sends for one camera frame under that camera's VLAN_TAG:
// the frame unchanged while the VLAN is off, tagged while it is on, and
// nothing while it is on and the frame already carries a tag (counted in
// VLAN_EVENTS)
std::optional<std::vector<uint8_t>> upstream_frame(const std::vector<uint8_t>& frame, const VlanTag& tag);

// The cameras a received frame's VID selects: untagged and VID 0 every
// camera whose VLAN is off, VID 1 to 4,094 every camera on with that VID,
// VID 4,095 none
unsigned vlan_cameras(const std::vector<uint8_t>& frame, const VlanSettings& settings);

// The VLAN_TAG registers over time. A write is given at the time it took
// effect, and a frame that read the register around then may have either
// value.
class VlanHistory {
public:
  void write(int camera, double time_ps, uint32_t written) { set(camera, time_ps, VlanTag::stored(written)); }
  void set(int camera, double time_ps, const VlanTag& tag);
  VlanTag at(int camera, double time_ps) const;
  VlanSettings at(double time_ps) const;
  // Every value camera k's register held at some time in [from_ps, to_ps]
  std::vector<VlanTag> during(int camera, double from_ps, double to_ps) const;
  // Every value of the four registers together in [from_ps, to_ps], oldest first
  std::vector<VlanSettings> snapshots(double from_ps, double to_ps) const;

private:
  struct Change {
    double time_ps;
    int camera;
    VlanTag tag;
  };
  std::vector<Change> changes_;
};

// What the MAC and the steering do with one frame received on RGMII. The
// address rules apply within the cameras that the VID selects: a group
// address goes to all of them, a unicast address whose camera is among them
// to that camera, and any other unicast address to all of them as a flood.
struct DownstreamDecision {
  bool accepted = false;  // FCS good, no receive error, 64 to 1,518 bytes, or 1,522 with a tag
  bool tagged = false;
  int vid = -1;
  bool vlan_drop = false; // accepted, and the VID selected no camera (MAC_VLAN_DROPS)
  SteeringResult steering;
  std::vector<uint8_t> delivered; // what every camera reached receives
};
DownstreamDecision decide_downstream(const Steering& steering, const std::vector<uint8_t>& frame,
                                     bool receive_error = false, const VlanSettings& vlans = VlanSettings());

// The decisions that the VLAN_TAG values in force from from_ps to to_ps
// allow for one frame. The downstream side reads all four registers at the
// frame's first byte, so one snapshot decides the whole frame.
struct DownstreamChoices {
  std::vector<DownstreamDecision> decisions;
  unsigned certain() const;  // cameras that every decision reaches
  unsigned possible() const; // cameras that some decision reaches
  // The decision that reaches exactly these cameras, or -1
  int reaching(unsigned cameras) const;
};
DownstreamChoices decide_downstream(const Steering& steering, const std::vector<uint8_t>& frame, bool receive_error,
                                    const VlanHistory& vlans, double from_ps, double to_ps);

// Downstream frames from the host
enum class HostFrameKind {
  broadcast,        // ARP request to ff:ff:ff:ff:ff:ff
  multicast,        // 01:00:5e:...
  learned_unicast,  // to camera_address(camera), once the merge has learned it
  static_unicast,   // to HostTraffic::static_address(camera)
  unknown_unicast,
};

struct HostFrame {
  HostFrameKind kind;
  int camera;          // addressed camera for the unicast kinds, -1 otherwise
  bool fcs_good;
  std::vector<uint8_t> bytes; // destination address to FCS
};

struct HostTrafficConfig {
  uint64_t seed = 1;
  int min_length = 64;
  int max_length = 1518;
  double bad_fcs_share = 0.0; // of frames from next()
};

class HostTraffic {
public:
  explicit HostTraffic(const HostTrafficConfig& config);

  static MacAddress static_address(int camera) { return kStaticAddressBase + MacAddress(camera); }
  // Unicast, and never a camera, static or host address
  static MacAddress unknown_address(uint64_t number) { return 0x02000000EE00ull + (number & 0xFF); }

  // length 0 picks one at random in the configured range
  HostFrame make(HostFrameKind kind, int camera = 0, int length = 0, bool fcs_good = true);
  // The same with a VLAN tag of this TCI, length 64 to 1,522 with the tag
  HostFrame make_tagged(HostFrameKind kind, uint16_t tci, int camera = 0, int length = 0, bool fcs_good = true);
  // Random kind, camera and length
  HostFrame next();

private:
  uint64_t random();
  HostFrame build(HostFrameKind kind, int camera, int length, bool fcs_good);
  HostTrafficConfig config_;
  uint64_t state_;
  uint64_t number_ = 0;
};

} // namespace camera_model
