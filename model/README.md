# Camera model

The camera model makes each camera's link bit for bit as the specification
defines it, and holds the bridge reference that the testbenches check the RTL
against. It is plain C++17 with no library beyond the standard one.

## Building

```
make -C model lib        # build/model/libcamera_model.a
make -C model test       # unit tests, about 15 s
make -C model residual   # residual-error rates, several minutes on 2 cores
```

Set `BUILD=` to put the objects elsewhere. A testbench compiles with
`-Imodel/include` and links `build/model/libcamera_model.a`, as the decoder's
unit testbench does (`make -C tests/rs_decoder`, about 90 s with the build).

## How the pieces fit

One `CameraLink` holds everything for one camera, wired in the order the
data flows:

| Class | Role |
|---|---|
| `CameraSource` | Sensor lines, Ethernet and control sources, the container scheduler, scrambler, RS encoder, interleaver and framer. Gives link word n on demand. |
| `ImpairedStream` | Random bit errors, symbol bursts, header damage and dropouts on top of the camera's words. |
| `LinkClock` | The camera crystal with offset and drift. Maps picoseconds to UIs and words. |
| `PairSerializer` | Forwarded-clock edges and the level of each data pair at any time, with per-pair skew. |
| `BridgeReference` | Aligner with the lock rule and flywheel, deinterleaver, decoder, descrambler flags and demultiplexer. Gives every decoded codeword and every committed line. |
| `PortModel` | The video port's sequencer in time: turns committed lines into the expected port frames, with the line timer's substitutes, dropped lines, frames opened by the timer and frame status. |
| `PortChecker` | Compares what a video port shows with the reference. |

The Ethernet, control and return-channel side has its own classes, which the
top-level testbench uses beside the ones above.

| Class | Header | Role |
|---|---|---|
| `BridgeReference` | `bridge_reference.hpp` | Also gives every Ethernet frame and control message that the bridge must pass on upstream (`ethernet_frames()`, `control_messages()`) |
| `ReturnEncoder` | `return_channel.hpp` | The 64b/66b bit stream that a return framer must send for a sequence of packets |
| `ReturnReceiver` | `return_channel.hpp` | The camera's end of a return pair: block lock, descrambler, packets and counters |
| `Steering` | `ethernet.hpp` | The address table and the delivery rules of the downstream path |
| `HostTraffic` | `ethernet.hpp` | Downstream frames from the host: ARP broadcast, multicast, unicast to a learned, a static or an unknown address |
| `MergeChecker` | `merge_checker.hpp` | Checks the frames on RGMII transmit against the frames each camera offered |
| `VlanHistory` | `ethernet.hpp` | The VLAN_TAG registers over time, for frames that read them around a write |
| `TimeCount`, `FrameStamps` | `timestamps.hpp` | TIME_COUNT as the bench runs it, and the stamp and flags that each port frame must carry |

Time inside the camera is counted in words of its own 150 MHz clock, and the
sensor runs from the same crystal, so the 20.833 us line period is exactly
3,125 words. Picoseconds only appear in `LinkClock`, `PairSerializer` and
the frame timestamps.

The scheduler fills the container stream in real time, one matrix period
ahead of sending it. `fill_word(b)` gives the word in which stream byte b is
filled, and each `ContainerRecord` keeps that word for the boundary at which
it was chosen (`decided`). A bench that needs the time a line became
available, or how long it waited, can take it from there.

A testbench usually drives the pins from `serializer` and feeds every VFV
edge and every VLV burst of the port to `checker`. The checker pulls the
reference along to the port's time by itself.

## The port model

`PortModel` follows `video_port` in time. Each committed line is pushed with
the time of its commit, and `advance(t)` makes every decision that the port
makes up to time t. The settings are in `PortTiming`: the sys_clk period,
LINE_TIMEOUT (5,000 cycles), the line period (2,604 cycles) and BLANK_LINES,
which must match the registers the bridge was given.

The model keeps the port's line timer. It runs from the commit of the last
line sent, expires one timeout later and then once every line period. Inside
a frame an expiry owes a substitute for the expected line number, which
leaves as soon as the port is free unless a line has become visible first.
After a frame that ended at its active line count with a real line in it,
the expiries are counted through the blanking, and expiry BLANK_LINES + 1
opens the next frame with the frame number one above the last and a
substitute for line 0. A line that arrives is handled by the rules of the
specification (Video port, Line numbers): out of range, a new frame, the
expected number, a jump of at most k line periods with substitutes ahead of
it, a jump too far, or a passed number, which restarts the timer. A line is
visible to the sequencer 8 cycles after its commit, a line takes 2,048
cycles and the gap after it 64, and VFV stays low for 64 cycles between
frames, so the model's decisions fall within a few cycles of the port's. A
commit that close to a timer expiry can go either way, and the checks must
not place one there.

A bench that sees `lb_commit` passes its time. One that sees only the pins
uses `commit_time_ps()`, which adds the lane FIFO, the deinterleaver, the
read up to the beat that holds the line's last byte, the decoder and the
demultiplexer to the arrival of the word that completed the line's last
matrix. In the top-level runs this estimate is about 0.2 us later than the
port's commit, which `switch_latency` shows (see `tb/README.md`).

## Checking a port

The bridge's timing decides when it aligns and when the port switches from
blank frames to video, which the model cannot predict. The checker therefore
starts loose. A line with VFLAG high is accepted, and a line with VFLAG low
must equal a line that the reference committed within `window_ps` before it.
The first such line fixes the position in the reference's line sequence, and
from there the checker is exact: every line, VFLAG, substitute line, frame
end and frame status must follow `PortModel`. The model is run 2 us past the
time of each port event, because the port decides a frame start a few cycles
before VFV rises and the commit times are estimates. A break sends the
checker back to loose. Breaks are lost words and realignments that the
reference sees itself, and resets that the testbench reports with
`link_break()`.

A testbench must also check `stats().exact_lines`, because a port that flags
every line never leaves loose mode.

## Upstream Ethernet and control

`BridgeReference::ethernet_frames()` holds, in order, every Ethernet
container that completed with no flagged byte and a good FCS, which is every
frame the bridge must offer to the merge. `control_messages()` does the same
for control containers with no flagged byte. Each entry carries
`complete_word`, the word whose arrival completed the container's last
matrix, and `LinkClock::word_time(complete_word + 1)` is the earliest time the
bridge can have it. Callers pop what they have used.

The counters split the rest by outcome. A container that completed with a
flagged byte is `ethernet_flagged` (or `control_flagged`), an unflagged frame
with a bad FCS is `ethernet_bad_fcs`, and a container dropped before its end
(the payload stream's abort) is `ethernet_aborted` (or `control_aborted`). A
length outside 64 to 1,518 bytes never reaches this point, because the
demultiplexer takes it as a loss of container sync. The bridge also drops a
delivered frame or message when its FIFO has no room. That depends on how
fast the merge and the host drain the FIFOs, so the reference cannot predict
it, and a check must take those drops from the bridge's own overflow counters
(`MergeChecker::allow_overflow`).

The camera's Ethernet source sends frames from `camera_address(k)`
(02:00:00:00:00:0k) to the host (02:00:00:00:01:00). `ethernet_sizes` picks
lengths uniformly from 64 to 1,518 bytes or alternates 64 and 1,518 bytes.
Control messages are the status messages (kind 1, 8 bytes) and whatever
`queue_control` adds, from 4 to 64 bytes. Ethernet frames arrive, and status
messages are made, only from `traffic_start_word` to `traffic_end_word`, and
`ethernet_bad_fcs_share` sends that share of the frames with a corrupted last
FCS byte (`EthernetFrame::bad_fcs`). Each delivery also names the codeword of
its matrix that holds its last byte (`codeword`), so a bench can tell when the
bridge's deinterleaver has read it.

## Frame timestamps

`timestamps.hpp` holds the camera side of the frame timestamps and their
check. The pin time of a symbol is the start of the earliest UI that carries
any of its bits: UI 4 w + s of the link word w that holds it, where s is 0 for
bits 7:0 and 2 for bits 15:8, on the pair with the least skew, with the
crystal's offset and drift. That is the instant a pixel's latency is measured
from. We take the earliest pair because the bridge cannot see the skew: its
deskew follows the latest pair, so the stamp runs late by at most the spread
between the pairs (12 UIs, 20 ns, in the harness budget), which is the pair
skew term of the specification's error budget. Times are integer picoseconds,
rounded as `CameraPins` rounds its edges.

The camera keeps every line 0 container it places (`line_zero_records()`,
apart from `containers()`, which the bench pops), and these give the stimulus
record without looking at the bridge.

| Call | Gives |
|---|---|
| `line_zero_pins(link)` | Every frame whose line 0 the camera sent, oldest first |
| `line_zero_pins(link, tag)` | The newest frame with that container frame tag |
| `line_zero_pins_at(link, header)` | The frame whose line 0 header is at that stream byte |
| `symbol_place(byte)`, `arrival_word(i, j)` | Matrix, codeword, symbol, link word w and UI slot of a stream byte |
| `pin_time_ps(serializer, word, slot)`, `symbol_pin_time_ps` | Pin time of a UI or a stream byte |

Each `LineZeroPins` has the frame number and tag, the header's stream byte
and place, `pin_ps`, `matrix_pin_ps` (the matrix's header word) and
`on_pins`, which is false when a dropout swallowed the word.

`TimeCount` follows TIME_COUNT as the bench runs it: `start(t)` at the
sys_clk edge from which it holds 0 after a sys reset, `stop(t)` when the sys
reset is asserted, and `load(t, value)` at the edge of the cycle in which a
load of TIME_COUNT_LOW takes effect. The origin must be right to a cycle,
because the bound is 12.5 cycles.

`FrameStamps` gives what each port frame must carry. `camera_frame(opening,
vfv_ps, count)` takes the `FrameOpening` of a `kFrameStart` event of
`PortModel`, the VCLK edge at which VFV was first seen high and the bench's
own count of VFV rises since the port's reset. `blank_frame(vfv_ps, count)` is
for the port's blank frames. The expectation holds one outcome, or two when a
load, a sys reset or a window edge leaves the port a choice:

| Opening | Flags | Stamp |
|---|---|---|
| `kLineZero` | VALID | Within 0.1 us of line 0's pin time |
| `kLineZero`, a load between the mark and VFV | RELOADED | The same, on the time base of the mark |
| `kLineZero`, the mark taken before the last sys reset, or older than 2^16 cycles on one base | NO_MARK | 0 |
| `kJoined`, `kLostLineZero`, `kTimer` | NO_LINE0 | 0 |
| Blank frame | VALID, BLANK | TIME_COUNT in a cycle from `vfv_lag_cycles` before the VFV edge to it |

The mark is taken somewhere from `mark_delay_min_ps` to `mark_delay_max_ps`
(0 to 1 us) after the matrix's header word reaches the pins, so a load or
reset in that window allows both outcomes. A test that wants one outcome
keeps its loads and resets away from matrix starts. `check(expected, words)`
compares the stamp and flags words, `read_lead(vd, n, words)` takes them from
VD in cycles 8 to 12 after the rise of VFV and requires zero in the other
cycles up to n, and `check_registers` takes FRAME_TIMESTAMP_LOW, HIGH and
FRAME_INFO. `check_loose` judges a frame whose start the port model did not
see: it accepts a blank frame, NO_LINE0, NO_MARK after a reset or load, or a
stamp that one of the camera's line 0 headers of the last 206 us allows.
Each check returns `ok`, the error text and, for a real line 0, the stamp's
error in picoseconds.

`PortEvent::opening` tells how the port opened a frame: with the camera's
line 0, with a later line after a switch from blank frames, with a later line
of a new frame whose line 0 was lost, or by the line timer. Every
`CommittedLine` also carries the stream byte of its container header
(`header`), from which the bridge's lb_matrix and lb_offset follow.

`place_video_header(config, byte, wanted)` finds a sensor phase and a short
Ethernet frame that put a video line's header on a given stream byte, as the
worst-case runs need, and `queue_placement_frame` queues that frame.

## VLAN tags

`VlanTag::stored(value)` is what VLAN_TAG keeps for a write (the enable
cleared for VID 0 and 4,095). Upstream, `upstream_frame(frame, tag)` gives the
frame the merge sends: unchanged while the camera's VLAN is off, tagged after
the source address with a fresh FCS while it is on, and nothing while it is on
and the camera's frame already carries TPID 0x8100. Downstream,
`decide_downstream(steering, frame, rx_error, settings)` now also takes the
four VLAN_TAG values. It accepts 64 to 1,518 bytes, or 1,522 with a tag,
selects the cameras by VID (`vlan_cameras`), applies the address rules within
that set, and gives `delivered`, the bytes every camera reached receives: the
tag removed, zeros up to 60 bytes and a fresh FCS. `vlan_drop` marks a frame
that selected no camera (MAC_VLAN_DROPS), and `steering.flood` one flooded
within the set (MAC_RX_DROPS 31:16). Without settings every camera's VLAN is
off, so untagged frames go as in release 1.0.

A VLAN_TAG write takes effect at a frame boundary, so the bench gives each
write at the time it landed. `VlanHistory` keeps them, and
`decide_downstream(steering, frame, rx_error, history, from_ps, to_ps)` gives
a `DownstreamChoices` with one decision per snapshot of the four registers in
that window: `certain()` and `possible()` are the cameras that every and some
decision reach, and `reaching(mask)` finds the decision that matches what the
cameras got. The window runs from the frame's start on RGMII to the latest
time its first byte can reach the downstream side.

`MergeChecker::vlan_write(camera, t, value)` does the same upstream. A
transmitted frame may follow any value that the camera's register held from
the merge's earliest choice to its first byte after the SFD, but one value
whole. A half-tagged frame (old VID with new PCP, an FCS over the untagged
bytes, a tag on a camera that is off) matches no offered frame and is an
error. A tagged camera frame that is never sent is a VLAN drop when the
camera's VLAN was on at some time from its completion to when it was passed
over, and a lost frame otherwise. `stats()` counts `tagged`, `vlan_drops`
(compare with VLAN_EVENTS) and `vlan_undecided`.

## Return channel

`ReturnEncoder` queues blocks (`packet`, `aborted_packet`, `idle`, or any
`block` for a test) and gives them out one bit per `next_bit()`, with an
idle block whenever nothing is queued. `ReturnReceiver::bit()` takes one bit
per sys_clk period. It locks after 64 valid sync headers in a row, sliding one
bit after every invalid header while it hunts, and drops lock after 16 invalid
headers in a window of 64. The descrambler takes its history from the 21 line
bits ahead of each sync header. While locked it delivers each packet ended by
a terminate block in `packets()`, with its kind, bytes and the bit count at its
end, and counts the rest.

| Counter | Meaning |
|---|---|
| `aborted` | Packets ended by an abort block |
| `discarded` | Packets ended by anything else: a start, an idle, an invalid block or a loss of lock |
| `idle_blocks`, `data_blocks` | Blocks received while locked |
| `invalid_blocks` | Bad sync header, unknown type, nonzero fill bytes, or a data, terminate or abort block outside a packet |

`return_blocks(n)` gives ceil((n + 2)/8), and `control_packet()` builds the
4-byte message header.

## Downstream steering

Addresses are 48-bit numbers with the first byte on the wire in bits 47:40,
as in the address table, so the group bit is bit 40. `Steering::learn()`
takes the source address of every frame the merge sends, `set_static()`
mirrors a camera's STATIC_ADDRESS registers, and `lookup()` gives the cameras
and whether the frame was flooded. The table is direct mapped with the 10-bit
XOR fold of the address, like the bridge's, so an address can evict another
with the same index. `decide_downstream()` adds the MAC's own drops (FCS,
receive error, length).

`HostTraffic::make(kind, camera, length, fcs_good)` builds one frame and
`next()` a random one. A unicast to a learned address goes to
`camera_address(k)`, which the merge learns from camera k's first frame. A
unicast to a static address goes to `HostTraffic::static_address(k)`
(02:00:00:00:0a:0k), which the test must write into camera k's
STATIC_ADDRESS first.

## Merge check

`MergeChecker` takes each camera's offered frames (`offer`, with the
reference time above) and the frames seen on RGMII transmit
(`transmitted`, an `RgmiiFrame` with the preamble, the bytes after the SFD, the
error flag, start and end times and the gap before it). A transmitted frame is
judged once `offered_until()` has passed its start. It checks that each
camera's frames appear in order and unaltered with a good FCS, that none is
lost or repeated and none comes from nowhere, the preamble and SFD, a gap of
at least 12 bytes, and round robin.

A frame is complete in the bridge at its reference time at the earliest and
`allowance_ps` later at the latest. The merge's choice lies between the end of
the previous frame (less `choice_lead_ps`) or the chosen frame's own
completion, whichever is later, and the start of the chosen frame. A camera
that comes earlier in round-robin order than the chosen one, and whose next
frame was certainly complete at the earliest choice, is an error. One that
may have been complete is counted as undecided and accepted.

`camera_reset()` declares a reset of one camera's upstream FIFO. Its frames
complete before the end of the reset plus the allowance may then be missing,
and one frame may end with TX_ER if its bytes begin that camera's next frame.
`merge_reset()` forgets the round-robin position, and `finish()` reports
frames never sent.

## Readings of the specification

These points are not fixed by the specification's wording, and the model
takes the reading below.

- Nothing is complete before word 0. Earlier sensor lines are never sent, and
  Ethernet and status messages start at word 0, so matrix 0 (filled before
  word 0) holds idle containers only.
- "An idle container that is itself chosen as filler" is the idle sent when
  nothing else is queued. It has at least 12 bytes of payload, grown until the
  next header is legal. The idle placed ahead of a container keeps the
  smallest payload from 0 upwards.
- A pointer value from 238 to 254 in a good block is treated as 0xFF.
- Ethernet and control containers are counted when they complete, flagged or
  not (`ethernet_frames`, `control_messages`). The delivered, flagged and
  bad-FCS counts split that total.
- A container dropped before its end is counted apart (`ethernet_aborted`).
  The contract's `ethernet_up_bad` names flagged bytes, bad FCS and length,
  so whether the bridge counts an aborted container as bad is not settled.
- When the port switches from blank frames and the first line it joins is
  line 0, the frame is whole. The switch sets the frame status only for a
  frame joined after its line 0.
- At the port, a committed line ends the frame in progress when its number is
  0 (unless the timer opened the frame and no real line has left in it) or
  when its frame tag differs from the frame's. A frame that starts this way
  without line 0 gets substitute lines from line 0, like any other missing
  line. A number below the next expected one is dropped, as `video_port`
  does.
- The reference aligns after 16 frames with at most one bad header and takes
  the next matrix start. The bridge needs longer, which only matters while
  the checker is loose.
- A line 0 with flagged pixels but an intact header is a real line 0, and its
  frame's stamp is VALID.
- Downstream, the address table's answer is taken as in 1.0 (group bit,
  static address of the lowest camera, learned entry) and then held against
  the VID's set. An address whose camera lies outside the set is flooded
  within the set, even when another camera of the set has the same static
  address.
