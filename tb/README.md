# Top-level testbench

The bench drives `rtl/bridge_top.sv` at its pins from C++ and checks every
video port against the bridge reference of the camera model (`model/`). It
runs in Verilator with `--timing`, so the PLL models in `sim/cells/` make
dec_clk and sys_clk from their own `#` delays, and the bench interleaves its
pin events with the design's time slots. All times are integer picoseconds.

## What is driven

Each camera is a `camera_model::CameraLink`: the camera source with its
crystal offset and drift, the impairments, the pair serializer and the bridge
reference that reads the same received words. `CameraPins` toggles the
forwarded clock at the serializer's edge times and, half a UI ahead of each
edge, puts on each data pin the bit that the IDDRX2F will capture there. That
bit is the wire level at the edge time less the pair's DELAYF delay, which is
the tap that the DELAYF model reports through `delayf_tap` times the model's
`TAP_STEP_PS` (25 ps, read from `sim/cells/DELAYF.v` at build time). A
transition within 320 ps before or after the sampling point gives a random
bit. These 320 ps of setup and 320 ps of hold are assumed figures, taken from
the 0.64 ns window of the design review, and make eye training meaningful.

The 25 MHz reference, the PHY's 125 MHz receive clock (its own crystal,
+37 ppm by default) and reset_n are driven as plain clocks and levels. The
PLL model ignores its reference input, so the reference crystal's offset has
no effect on sys_clk or dec_clk in simulation.

The host is an SPI master in mode 0 at 10 MHz. It follows the frames of
`doc/register_map.rst` (command byte, 16-bit address, a dummy byte before
read data, 32-bit words), reads MISO just before each rising SCK edge, and
serves queued transfers in order. After reset the bench writes the blank-frame
geometry to the short frames of the test and reads it back.

A test can start the design from random flop and memory values
(`Setup::random_state_seed`). The bench then sets the Verilator runtime to
random initial values with that seed (`randReset(2)` and `randSeed`) before
it builds the model, and every variable without an initial value of its own
is drawn from it. Verilator still starts at zero the variables that hold a
submodule's output ports after inlining, so a random start does not reach
every flop. Before the reset the video ports show whatever their flops held,
so the monitors of such a test observe only from 1 us (`observe_from`).

## What is checked

A `VideoMonitor` per port samples VFV, VLV, VFLAG and VD on the rising edge
of VCLK and checks the port protocol: VLV only inside VFV, 2,048 pixels per
line, VFV never falling inside a line and VFLAG never falling inside a line.
VD must be zero whenever VLV is low, except in each frame's lead, the cycles
from the rise of VFV to its first line (32 at most), which carries the
timestamp words and goes to the timestamp check below.

`PortCheck` compares each port with the reference. It starts loose, where a
pixel with VFLAG low must belong to a line that the reference committed in
the last 400 us, and a line whose VFLAG is high from its first pixel cannot
be compared. The first whole line with VFLAG low that matches a committed
line makes the check exact. From there every line, every VFLAG, every
substitute line, every frame start and end and every frame status must be
what `camera_model::PortModel` makes of the committed lines. The model keeps
the port's line timer, so it sends substitutes and opens frames by time as
the port does, from commit times that `camera_model::commit_time_ps` derives
from the reference. It is run 2 us past each port event, and an event that
the model has not decided by then waits for it, up to 400 us. Frame status is
read from the camera's STATUS register after each fall of VFV, because it
has no pin.

A deviation while exact is a failure, unless a break is known: a dropout or
reset that the test applied, or a realignment of the reference itself. A
realignment of the reference makes the check loose at once, and the lines the
model had taken but the port had not shown go back to the loose check. Then
the port may leave the exact state, and its pixels with VFLAG low must still
be right, which is the "correct or flagged" rule of DR-02. Each test then
states which ports must be exact at its end, which must never have left the
exact state, and what the registers must show.

## Frame timestamps

Every frame of every port is checked for its timestamp words, in every test.
The monitor hands the lead to the port check with the port's frame count,
which the bench counts from the end of the port's own sys reset. The check
reads the stamp from cycles 8 to 11 and the flags from cycle 12
(`camera_model::read_lead`, which also requires the rest of the lead to be
zero) and judges them with the model's `camera_model::FrameStamps`.

When the check is exact at the rise of VFV, the port model's opening of the
frame gives the expectation. A frame opened by the camera's line 0 must carry
the pin time of that line's first header byte within 0.1 us, on the time base
in force when its matrix was marked, and VALID. Around a load of TIME_COUNT,
a sys reset or a mark older than 2^16 cycles the model allows RELOADED or
NO_MARK instead, as the specification's flags say. Any other opening (a
substitute line 0, a frame joined after a relock) must carry NO_LINE0 and a
zero stamp. A frame that the model did not follow from its start, which is
every blank frame and the frame in which the check joins the port, waits for
its first line. When that line is the first match of the loose check, its
number decides the expectation as above. Otherwise the frame is judged at its
end by `check_loose`: a blank frame's stamp must be TIME_COUNT in one of the
three cycles before the VCLK edge at which the bench sees VFV high, NO_MARK
needs a sys reset or load in the 206 us before, and a VALID or RELOADED stamp
must fit a line 0 that the camera sent in that time. A frame whose flags say
BLANK must carry only blank lines. A camera's own sys side reset (SOFT_RESET
19:16) clears its mark table, so a frame whose line 0 matrix was marked
before the end of that reset may also carry NO_MARK.

Every stamp judged against a pin time counts toward its port's worst
timestamp error, which each test prints in a table with the number of frames
judged each way (`line0`, `reload`, `blank`, `zero`, `loose`, `excused`) and
the FRAME register reads. `--set print_stamps=1` prints every frame's words
and how they were judged.

The bench's TIME_COUNT is `camera_model::TimeCount`, driven from what the
wrapper `tb/tb_top.sv` shows of the design. TIME_COUNT is 0 in the sys_clk
cycle that starts at the edge where the sys reset ends, as the register block
counts it, and a load takes effect at the edge where the time base epoch
(`time_epoch_seen`) steps, with the value the bench wrote. sys_clk comes from
the PLL model's own delays, so its period is exactly 8,000 ps and the
bench's count is exact to the cycle. It adds no error of its own to the stamp
check beyond the 8 ns resolution that the specification's budget already
holds. It is checked against the design in two ways. A read of
TIME_COUNT_LOW and TIME_COUNT_HIGH must lie between the bench's counts at the
start and the end of the read of the low half (`timestamps` reads it after
the reset and after a load), which ties the origin to within the 6.4 us of
that read. Every blank frame's stamp must equal the bench's count within the
three cycles above, which ties it to 24 ns on every port.

With `--set register_ports=MASK` the bench reads FRAME_TIMESTAMP_LOW,
FRAME_TIMESTAMP_HIGH and FRAME_INFO, in that order, after every VFV rise of
the ports in the mask. The reads must end before the port's next VFV rise,
the stamp and flags must equal the frame's in-band words, and FRAME_INFO
31:16 must be the frame count whose low byte the flags carry.

The gate-level run takes the sys reset, the ports' sys resets and the epoch
from the netlist's nets of those names (`sys_rst`, `camera[k].cam_sys_rst`,
`time_epoch`), which synthesis keeps. A netlist without them does not build.

## Ethernet, return pairs and mailboxes

These parts of the bench are in place for the Ethernet merge, the MAC, the
return framers and the mailboxes. While the bridge drives cam_ret and RGMII
transmit idle, they observe without checking, and the PHY sends nothing
downstream unless a test asks it to.

| Part | File | Use |
|---|---|---|
| `RgmiiPhy phy` | `rgmii_phy.h` | `send(frame, options)` sends preamble, SFD, frame and gap on RXD and RX_CTL, with RX_ER on one byte if asked. Every frame seen on TXD and TX_CTL goes to `on_frame` as a `camera_model::RgmiiFrame`, and `on_delimiter` is called as its SFD is taken |
| `return_samplers[k]` | `return_sampler.h` | Camera k's return pair into `receiver`, a `camera_model::ReturnReceiver` |
| `merge` | `camera_model/merge_checker.hpp` | Checks every transmitted frame while `check_merge` is set. `rgmii_hook` sees each frame first, and `offered_log` keeps every frame offered, per camera |
| `mailbox` | `mailbox.h` | `send`, `tx_status`, `clear_refused`, `rx_status`, `wait_message`, `receive`, `set_static_address`, `mdio_read` and `mdio_write` |

RXC comes from `rgmii_clock`, the PHY's own crystal (`rgmii_ppm`). The PHY
changes RXD and RX_CTL midway between RXC edges, as its internal delay would,
so the data are stable around both edges of the bridge's DDR input cell. The
low nibble and RX_DV are presented for the rising edge and the high nibble
and RX_DV xor RX_ER for the falling edge. On transmit it takes TXD and TX_CTL
at both TXC edges in the same way and counts TX_ER outside a frame as false
carrier. `pause(true)` leaves RXD and RX_CTL to the test, as `reset_each`
does for its frame start in the first receive cycle.

The return framer's output flop changes on the rising edge of sys_clk, and
each port's VCLK is sys_clk inverted, so the sampler takes cam_ret on the
rising edge of VCLK, in the middle of the bit.

With `check_merge` set, every frame seen on transmit first pulls each
camera's reference to the present time and offers the frames it delivered.
A frame counts as complete once the word that completed its last matrix has
arrived and the deinterleaver has read the codeword that holds its last byte
(64 dec_clk cycles per codeword), which is the earliest the bridge can have
it. The check then judges the frame and reports each problem as a `merge` failure. A
test ends with `finish_merge()`, which reports frames never sent. A test that
resets a camera's Ethernet path declares it with `merge.camera_reset()`, and
one that overflows an upstream FIFO passes the bridge's overflow count to
`merge.allow_overflow()`. The latency allowance is `merge_allowance_us`
(20 us unless set). `ethernet_sizes=shortest_and_longest` makes every camera
alternate 64- and 1,518-byte frames.

The upstream tests run their Ethernet frames and status messages in a window
from `ethernet_start_us` to `ethernet_stop_us`. The window opens only after
every link is up and every port exact, because the reference aligns sooner
than the bridge and would otherwise deliver frames that the bridge never
decoded. After the window the test waits four matrix periods and the
allowance, so every frame the references delivered must have left, and the
counters are final. `ethernet_bad_fcs_share` gives that share of each
camera's frames a corrupted FCS, and `status_period_lines` makes each camera
send a status message (kind 1, 8 bytes) every so many line periods.

The mailbox routines use the register addresses of the register map. A send
writes the payload into TX_DATA (payload byte i in bits 8(i mod 4) + 7 to
8(i mod 4) of word i/4) and then TX_CONTROL with the kind, the length and
the send bit. `receive` reads RX_STATUS, the RX_DATA words in one burst, and
releases the message through RX_CONTROL. MDIO commands poll the busy bit of
MDIO_ACCESS for up to 200 us.

## Downstream checks

The downstream tests keep, per camera, the Ethernet packets and the control
packets that its return receiver must get, each in order. The expectation
comes from `camera_model::decide_downstream` on a copy of the steering, taken
when the PHY is given a frame, which learns the source address of every frame
seen on RGMII transmit and mirrors the STATIC_ADDRESS writes. The downstream
side reads every camera's VLAN_TAG at the frame's first byte, once the whole
frame is in the receive FIFO, so the expectation is settled when that window
has passed, from 1 us before the frame's end on the wire to 15 us after it.
Every value of the four registers in force in the window gives an allowed
outcome. When a write lies in the window, a camera that some outcomes reach
and others do not may get the frame or not, and the cameras that got it must
be exactly those of one allowed outcome. A frame is matched only
against packets of its own kind, so a control message may overtake frames,
and a packet that is altered, extra or out of order is a `delivery` failure.
At the end every receiver must be locked, with no packet discarded, no
invalid block and exactly the expected aborts. The counters are then read and
compared, as differences over the test:

| Register | Expected |
|---|---|
| RGMII_RX_FRAMES | Every frame the PHY sent |
| MAC_RX_FRAMES | Frames with a good FCS, no RX_ER and 64 to 1,518 bytes (1,522 with a tag) |
| MAC_RX_ERRORS 31:16, 15:0 | Frames with a bad FCS or RX_ER; the other frames out of length |
| MAC_RX_DROPS 31:16, 15:0 | Frames flooded to every camera that their VID selects; 0 |
| MAC_VLAN_DROPS 15:0 | Frames whose VID selected no camera |
| DOWN_FRAMES | Copies committed to the camera's FIFO, lost ones included |
| DOWN_DROPS 31:16, 15:0 | Packets ended with an abort block; 0 |
| RETURN_PACKETS | Packets the receiver took whole |

The MDIO PHY model samples MDIO on each rising MDC edge and, for a read of
its own address, drives the second turnaround bit and the data 10 ns after a
rising edge. MDIO is a wire in `tb/tb_top.sv` with a pull-up, driven by the
design and by the bench (`phy_mdio_enable`, `phy_mdio_data`). A pull-up alone
cannot tell a released line from a driven 1, so for the first turnaround bit
of every frame the model turns the pull-up into a pull-down
(`phy_mdio_pull_down`) from 40 to 140 ns after the falling MDC edge. A
released line reads 0 there and 1 at the rising edge, a driven one the same
value both times. On 3e91de7, `make -f tb/Makefile run TEST=mdio` against a
copy of the design whose MDIO master releases the line one bit late in a
read (`RELEASE_BIT` 47) fails with 4 driven read turnarounds, one per read, and
3,535 samples of contention while the PHY drives the second bit.
`hold_rgmii_rxc_low` stops RXC at the design's pin while it is low, and
`down_fifo_used` gives each downstream FIFO's written and unread bytes.

After a sys reset the camera's receiver needs some 64 blocks to find block
lock again, so `reset_sys_ethernet` decodes the pair offline from the end of
the reset. It puts 65 primed blocks with all-zero payload bits ahead of the
recorded bits, which gives lock and the zero scrambler history that the
framer starts from, and tries each bit offset until the stream decodes with
no invalid block.

Each of these checks can be made to fail on purpose with
`--set check_tamper=NAME`, which alters the first value that the named check
sees: `ethernet_bytes`, `control_bytes`, `ethernet_order`, `arp_reply`,
`aborts`, `back_to_back`, `ethernet_share`, `lag`, `abort_time`,
`queue_free`, `message_latency`, `message_first`, `read_data`, `mdc_period`,
`phy_reset`, `reset_in_sys`, `cut_frames`, `first_message`, `vlan_outcome`
(the cameras that a frame left open by a VLAN_TAG write reached), and each counter
of the table by its name in the printed table (`down_frames`, `floods` and so
on). A test that is given a name it never reaches fails. The upstream tests
`ethernet_overflow`, `ethernet_flagged` and `control_drops` take the same
setting for their own counts (`overflow_count`, `flagged_drops` and
`control_dropped`).

## Tests

`tb/tests.txt` names the tests and their settings. Unless a test sets them,
every camera sends 4 active lines and 2 blank line periods per frame, the
crystals run at +60, -45, +25 and -80 ppm and drift by +0.4, -0.3, +0.2 and
-0.5 ppm per ms, and the cameras start 3.0 to 5.1 us after power-up with
different sensor phases.

| Test | What it does | Checked | Simulated | Wall |
|---|---|---|---|---|
| `clean` | Clean traffic for three frames after joining. With `downstream_frames=N` the PHY also sends N host frames | Every port exact, no flag, no decoder count, link up in STATUS, and RGMII_RX_FRAMES counts the N frames | 772 us | 38 s |
| `random_errors` | Bit error rate 1e-4 on every camera, headers included, with 50 Mb/s of upstream Ethernet | Every port exact against the reference's decisions, corrected symbols counted | 772 us | 40 s |
| `burst_512` | A 512-symbol burst in one matrix of every camera | Ports exact and unflagged, the decoder counts equal the reference's, no new search, every pixel measured within 150 us of the pins | 1,226 us | 58 s |
| `adjacent_bursts` | DR-01: bursts over headers 82 to 84 of matrix m and 0 to 2 of m + 1 | Six bad headers in the reference, ports exact and unflagged, no new search, every pixel measured within 150 us of the pins | 1,226 us | 57 s |
| `burst_1000` | A 1,000-symbol burst in one matrix of every camera | Flags exactly as the reference gives them, decoder counts equal, no new search, every pixel measured within 150 us of the pins | 1,226 us | 57 s |
| `pair_skew` | DR-05: pairs skewed by fractions of a UI, by whole UIs up to 12, and both | Every port exact; taps, slips, deskew, searches and undecided samples printed, also when a camera never comes up | 571 us | 12 s |
| `pair_skew_first` | DR-05: one or three pairs 12.4 UIs behind the others, pair 0 earliest. Cameras 1 and 3 start at the lane clock phase that needs four lane cycles of deskew, cameras 0 and 2 at the one that needs three | As `pair_skew` | 571 us | 13 s |
| `pair_skew_last` | As `pair_skew_first`, with pair 0 latest | As `pair_skew` | 571 us | 11 s |
| `narrow_eye` | A 29-tap eye on every camera (setup and hold 470.833 ps, from the lane budget's setup, hold, jitter and interference), with camera 1's four pairs 0.3 UI (20 taps) late, the phase at which the lane sweep finds no start tap inside the eye (`runs/lane_training_sweep.md`) | Every camera up in STATUS, every port exact and unflagged, and every tap in DELAY_TAPS within 2 taps of the centre of an eye copy that lies whole inside taps 0 to 127. The eye copies come from the bench's own pin timing. `centre_offset=N` moves every expected centre by N taps, so the check must then fail | 650 us | 11 s |
| `dropout` | DR-02: camera 1 stops for 60 us, starting at the middle byte of a video line | Port 1 correct or flagged, then exact again; ports 0, 2 and 3 identical, cycle for cycle, to a run without the dropout | 2 x 1,541 us | 143 s |
| `uncorrectable_then_container` | DR-03: a 513-symbol burst makes block n the only uncorrectable one, where block n holds a header and a video container starts in block n + 1; 100 Mb/s of upstream Ethernet | The reference sees one uncorrectable codeword and one hunt, that line leaves exact and unflagged | 1,475 us | 70 s |
| `clock_monitor` | DR-04: lane clocks at +200 and -200 ppm (two crystals at 100 ppm each, opposite), 100 MHz and stopped | Window counts within one edge of the expected value, clock good, links and blank frames | 649 us | 39 s |
| `recovery_2ms` | DR-10: cameras 0 and 2 stop for 200 and 400 us | The first real line at the port ends within 2 ms of the clock's return | 1,346 us | 63 s |
| `dec_reset_midline` | DR-11: the dec soft reset of camera 2 lands some 6 to 10 us into a line at its port | That line ends with VFLAG high. While the reset is held, STATUS and GLOBAL_STATUS read the link down (R2-8), and afterwards LINK_EVENTS has counted one dropout and IRQ_STATUS holds the link-down and link-up events. The port recovers and the other ports stay exact | 593 us | 31 s |
| `line_slots_full` | DR-12: 16-line frames with a camera line period of 2,300 words (15.3 us), faster than the port's 16.9 us | All three slots fill (line overflows counted), every line that leaves is exact or a substitute in the dropped line's place | 1,004 us | 50 s |
| `reset_each` | rgmii_rx, lane 0 to 3, dec and sys reset alone in mid-traffic | An access or transfer in the first cycle after each reset ends (below), recovery, other ports undisturbed | 2,973 us | 132 s |
| `health_stale` | DR-08: camera 3's clock stops for good | Every register of the health block, read singly and in one burst, with the lane stale bit set and lane values held | 854 us | 42 s |
| `link_down_definitions` | Camera 1's data pairs go low with its clock running; camera 0 gets the six bad headers of DR-01 | Port 1 sends only blank frames and STATUS shows clock good, searching, link down; camera 0 stays up and exact | 998 us | 47 s |
| `bench_loopback` | The PHY looped from its receive pins to its transmit pins, camera frames through that loop into the merge check, a return encoder through an output flop and VCLK into the sampler, and the mailbox routines' register writes, all without the design | Frames, preamble, gaps and RX_ER come back as sent; the merge check passes round robin and fails an altered byte and two swapped turns; return packets come back as sent; the writes are the register map's | 0 us | 0.1 s |
| `downstream_delivery` | DR-07: after every camera's source address has left on RGMII, the PHY sends twice an ARP request to ff:ff:ff:ff:ff:ff, a multicast frame, unicast to the three learned cameras, unicast to camera 2's STATIC_ADDRESS and unknown unicast; camera 1 then answers the ARP request upstream; camera 3's STATIC_ADDRESS is set to camera 0's learned address and cleared again | Each return receiver gets exactly the frames of the delivery table, unaltered and in order; the ARP reply leaves on RGMII unaltered; the address register wins over the learned entry and its valid bit hands the address back; MAC and camera counters as below; ports exact | 1,194 us | 21 s |
| `return_capacity` | DR-06: camera 1's pair carries 1,511-byte frames paced as a 100 Mb/s wire delivers them (one per 122.48 us) for 1.5 ms, plus 64-byte control messages as fast as the SPI port sends them. Two frames back to back first. Cameras stopped (`video=0`) to leave time for the run | The second of two waiting packets follows the first with no idle block; every frame and message arrives; the frames' share of the pair within 0.5 % of the specification's 81.9 %; delivered rate within 0.5 % of the offered one; no frame lags more than 235 us and the lag does not grow; DOWN_DROPS zero; the downstream FIFO's highest fill printed | 2,006 us | 60 s |
| `downstream_fifo_reset` | A 1,518-byte frame for each camera and a broadcast behind them; camera 2's Ethernet reset (SOFT_RESET bit 26) lands while its frame is on the pair, and a broadcast is copied while the reset is held | The packet ends with an abort block within 1.2 us of the reset write (receiver count and DOWN_DROPS 31:16), the frames queued for camera 2 are lost, the broadcast during the reset reaches only the other cameras and is not counted for camera 2, the other pairs carry their frames whole, later frames to camera 2 arrive whole | 849 us | 14 s |
| `ethernet_bad_fcs_down` | From the PHY, between good frames: bad FCS (100 and 1,518 bytes), RX_ER on byte 0, 30 and 63, RX_ER with a bad FCS, runts of 20 and 63 bytes and frames of 1,519 and 2,000 bytes with a good FCS | Only the good frames reach the cameras; MAC_RX_ERRORS 31:16 counts the FCS and RX_ER frames and 15:0 the length errors; RGMII_RX_FRAMES counts all | 877 us | 16 s |
| `control_downstream` | Mailbox messages of 4 to 64 bytes to every camera on idle pairs; a 16-byte message to camera 1 while the first of two long frames is on its pair; sends with 6, 68 and 0 bytes; a send while camera 3's queue is held by its sys soft reset | Messages in order and unaltered, each ended within 18 + 133 cycles plus its blocks of its TX_CONTROL write; TX_STATUS reads 512 free at idle and 507 with the 5-word message queued; the message goes between the two frames; refused sends set bit 31 and count in 23:16, never reach the pair, and W1C clears bit 31 only; the queue in reset reads 0 free | 1,658 us | 27 s |
| `mdio` | MDIO writes and reads through MDIO_ACCESS against a clause 22 PHY model at address 1, and a read of an absent PHY; PHY_CONTROL bit 8 set and cleared | Read data, MDIO_ACCESS fields after a read, 0xFFFF from the absent PHY; each frame's op, PHY, register, data and 32 preamble ones; MDC period at least 400 ns with high and low at least 160 ns; MDIO stable 10 ns around each rising MDC edge; in a read the first turnaround bit released and the second 0, in a write the two driven 1 then 0; no contention; PHY_RESET_N low in sys reset and following bit 8 | 329 us | 7 s |
| `reset_rgmii_rx` | With 50 Mb/s upstream per camera, SOFT_RESET bit 28 lands while a 1,518-byte frame is on the wire, then while one is copied to the downstream FIFOs; RXC stops for 10 us in mid-frame | The cut frames reach no camera and are not counted in DOWN_FRAMES; a frame that starts in the first rgmii_rx_clk cycle after each reset is delivered; GLOBAL_STATUS bit 2 falls while RXC is stopped; later frames and counters as below; RGMII transmit carries on with good frames | 989 us | 16 s |
| `reset_sys_ethernet` | With 50 Mb/s upstream per camera (64 and 1,518 bytes in turn) and packets on every return pair, sys goes down 1 us into a downstream frame and while a long upstream frame leaves | RGMII transmit low during the reset; the TX_CONTROL send whose SPI frame starts in the first sys_clk cycle after the reset is accepted, and its message is the first packet found on the pair after the reset; ID reads right after; later frames whole on both sides; ports recover | 1,353 us | 23 s |
| `ethernet_upstream` | 100 Mb/s of Ethernet on every camera, 64- and 1,518-byte frames in turn, beside the video | Every delivered frame leaves on RGMII unaltered, in order per camera and by the round-robin rule, with a good FCS, preamble and gap. UP_FRAMES and UP_DROPS equal the reference's counts, no overflow, MAC_TX_FRAMES equals the frames matched, MAC_TX_ABORTS the frames with TX_ER. Every port exact | 1,455 us | 26 s |
| `ethernet_upstream_uniform` | As `ethernet_upstream` with lengths uniform over 64 to 1,518 bytes | As `ethernet_upstream` | 1,455 us | 26 s |
| `merge_fifo_reset` | R2-3: camera 1 sends 64- and 1,518-byte frames in turn and the others uniform sizes. The SOFT_RESET write of camera 1's Ethernet reset (bit 25) starts at the start delimiter of one of its 1,518-byte frames, at a moment when no other camera can have a frame ready, so it lands some 700 bytes in, and is released 20 us later | That frame ends with TX_ER after the start of the camera's frame, MAC_TX_ABORTS counts one, the next frame of another camera follows after the gap, camera 1 sends again after the release, and the other cameras' frames and counters are as in `ethernet_upstream` | 1,455 us | 25 s |
| `ethernet_bad_fcs_up` | A quarter of every camera's frames carry a corrupted FCS | None of them leaves, whole or cut, and UP_DROPS (31:16) counts them as the reference does | 1,382 us | 24 s |
| `ethernet_dropout` | Camera 1 stops for 60 us in the middle of a 1,518-byte frame, with Ethernet on all four | That frame never leaves, camera 1's frames delivered after its port is exact again all leave and UP_FRAMES equals its frames on RGMII, and the other three cameras are as in `ethernet_upstream` with their ports never leaving the exact state | 1,679 us | 30 s |
| `control_upstream` | Status messages every 3 line periods and 8 queued messages of 4 to 64 bytes per camera, two of them queued in the same word. The host serves IRQ_N, reads IRQ_STATUS, clears bits 19:16 and empties each mailbox through RX_STATUS, RX_DATA and RX_CONTROL | Every message equals the reference's, in order, IRQ_STATUS bit 16 + k is seen for every camera, and CONTROL_EVENTS counts the messages with no drops | 2,935 us | 48 s |
| `ethernet_overflow` | 100 Mb/s of Ethernet on every camera, and each camera releases a backlog of 12 frames of 1,518 bytes at once, far more than the merge's 1 Gb/s | Every frame on RGMII matches one the reference delivered, in order, and none has TX_ER. On every camera UP_DROPS 15:0 moves, the frames missing on RGMII equal it exactly, and UP_FRAMES plus UP_DROPS equal the containers completed. At least two frames of every camera leave after its last backlog frame. Every port exact | 1,308 us | 40 s |
| `ethernet_flagged` | 100 Mb/s of Ethernet on every camera. A 513-symbol burst makes one block uncorrectable in the middle of a 1,518-byte frame of each camera. On cameras 0 and 2 it lies in the last nine parity columns, so the frame's bytes and FCS stay intact and only the flags can drop it, and on cameras 1 and 3 it starts in column 0 and spoils the bytes too | The reference sees one uncorrectable codeword and one flagged frame per camera. That frame never leaves, whole or cut, UP_DROPS 31:16 counts it as the reference does, and the other frames and counters are as in `ethernet_upstream`. No port line is flagged | 1,408 us | 44 s |
| `control_drops` | Camera 2 sends 40 messages of 64 bytes at once while its mailbox waits for the host | CONTROL_EVENTS counts 31 taken and 9 dropped (the mailbox holds one, and the FIFO's 512 words 30 of 17 words). IRQ_STATUS bit 18 is set and IRQ_N low, and both clear on IRQ_CLEAR while the same message waits. The host then reads the 31 messages in order (kind and length of each, payload of the first three and the last two), and each new head message sets the interrupt again. Three later messages arrive whole, and the other cameras count nothing | 2,296 us | 49 s |
| `timestamps` | Crystals at +200, -200, +25 and -80 ppm, camera 2's pair 0 and camera 3's pairs 1 to 3 late by 12.4 UIs. One line 0 of every camera placed with its header at offset 237 of block 63 (arrival word 7,727, LR-01), in matrices 11 to 14, by the camera's sensor phase and a short Ethernet frame ahead of the line. TIME_COUNT read after the reset, loaded with 0x0000_1234_5678_0000 under video after two exact frames and read again. FRAME registers read after every VFV rise of ports 0 and 3 | Every frame's words as above; each placed line 0 judged VALID against its pin time, some frame RELOADED across the load, the reads of TIME_COUNT inside the bench's count, at least four line 0 stamps and one blank frame on every port, every port exact and unflagged | 1,111 us | 32 s |
| `timestamp_breaks` | LR-03: camera 0 loses the line 0 of a frame to an uncorrectable header and later gets 8 bad headers in a row (headers 40 to 47 of a matrix), which start a new alignment search; cameras 1 and 2 stop for 60 us with their lane's mark toggle at 0 and at 1, in mid-frame; camera 3's dec path is reset 3 us before a matrix start reaches the pins, so the lane FIFO holds that start while the dec side is held, for 20 us | Every frame's words as above through each break; camera 0 shows a frame without line 0 and the bridge and the reference both search again; the frame after one of the relocks is joined after its line 0 and carries NO_LINE0; every port shows at least two valid line 0 stamps after its break and is exact at the end | 1,511 us | 35 s |
| `vlan` | 100 Mb/s of Ethernet on every camera, 64- and 1,518-byte frames in turn, with every camera's VLAN on (VIDs 101, 202, 303 and 404, PCPs 1, 3, 5 and 7); VLAN_TAG written with VID 0 and 4,095. Downstream: a 64-byte tagged broadcast, a 1,522-byte tagged unicast, unicast to a camera outside the VID, unknown unicast and multicast inside a VID, VIDs 999 and 4,095, untagged and priority-tagged frames, and a 1,523-byte tagged frame. A tagged frame from camera 0. Then, with downstream frames of both settings on the wire, cameras 1 and 3 turned off and camera 2 moved to VID 222 with PCP 6. Downstream again with the cameras mixed (LR-02: priority-tagged frames of 64 and 1,522 bytes, untagged unicast to a camera that is on), and tagged frames from cameras 3 (off) and 2 (on) | VLAN_TAG reads back with the enable cleared for VID 0 and 4,095. Every upstream frame tagged or not as its camera's VLAN_TAG says when it left, with 1,522-byte frames on RGMII; the tagged frames of cameras 0 and 2 never leave and VLAN_EVENTS counts one each, camera 3's leaves unchanged. Every camera gets exactly the untagged, padded frames that its VID and the address rules give, and the counter table, MAC_VLAN_DROPS included, matches. Every port exact | 1,895 us | 41 s |
| `rx_status_reset` | Camera 2 sends one control message of kind 0x45 with 56 bytes, the host reads RX_STATUS and leaves the message waiting, and RESET_N is held low for 1 us. Once the link is up again a second such message is read and released through RX_CONTROL before the same reset. Then eight power-ups from random flop and memory values (`random_starts`, seeds 1 to 8) with the cameras stopped | RX_STATUS reads 0x80380045 with each message waiting and 0 in the first read after each sys reset. After each random power-up, RX_STATUS of all four mailboxes reads 0, read back to back from the first sys_clk cycle after the reset | 937 us | 14 s |
| `table_command_values` | Cameras stopped, so nothing is learned. TABLE_COMMAND 6 at the empty entry 481 with a valid entry (0x80010AB4, 0x378821E1) in TABLE_ENTRY_HIGH and LOW. Then at entries 600 to 605 an entry stored with command 2, other values written to the entry registers and TABLE_COMMAND 0, 3, 5, 6, 0x101 and 0x80000002 in turn | Entry 481 reads zero. After each of the other values the entry registers still hold what was written, and command 1 returns the stored entry | 619 us | 13 s |
| `table_entry_removed` | Cameras stopped. Entry 270 written valid (0x8002B687, 0xE9CB5BED), then written again with TABLE_ENTRY_HIGH 0x0002B687, whose valid bit is clear | Command 1 returns zero in both entry registers | 115 us | 3 s |
| `mailbox_registers` | Cameras stopped, so no message arrives. Every camera's TX_CONTROL (bit 31 clear) and its sixteen TX_DATA words are written with values of its own, one-hot per camera in each field (TX_CONTROL 0x00040011, 0x00080022, 0x00100044 and 0x00200088). Then camera k gets k + 1 refused sends with illegal lengths (the last of 2, 6, 66 and 127 bytes), and camera 1's TX_STATUS bit 31 is cleared | Before the writes, TX_CONTROL, TX_STATUS (0x00000200), RX_STATUS and RX_CONTROL read their reset values. After them every camera reads back its own TX_CONTROL and TX_DATA, singly and in a burst from offset 0x00 to 0x7C, with RX_STATUS, RX_CONTROL and a sample of offsets 0x10 to 0x3C and 0xC0 to 0xFC reading 0. After the refusals TX_CONTROL reads the last write with bit 31 clear and TX_STATUS bit 31 and the camera's own count, and after the clear only camera 1's bit 31 is clear. No value equals another camera's or the OR of the other three, so a read that selects the wrong camera fails. RX_STATUS reads 0 in every camera here, so a wrong camera's RX_STATUS is not seen | 1,199 us | 27 s |
| `searching_in_lane_reset` | Camera 2's lane clock at 160 MHz and then at 140 MHz (a forwarded clock of 320 and 280 MHz), each from power-up. Then a good clock from power-up, which stops for 60 us once the link is up | With the clock out of range, STATUS and ALIGNMENT are read 45, 78 and 111 us after the clock starts. The count must be within one edge of 163.84 or 143.36, with clock good, ALIGNMENT and STATUS bit 3 all clear. With the good clock, STATUS is read from the end of the power-up reset, and again from the clock's return, until the lane is released. Every read that ends while the lane is held in reset must show bit 3 clear, and at least one must end there each time | 583 us | 16 s |
| `stale_status_reset` | A 1 us RESET_N pulse while every camera is linked and decoding. Then every camera's clock stops four times, first while linked and then after runs of 128 lane cycles (0.853 us, half a lane push interval), and each stop is followed by 66 us with the clock stopped and a 1 us RESET_N pulse | Registers are read back to back from the first sys_clk cycle after each reset. After the first, every camera's CODEWORDS reads 0, because no codeword can be decoded in the first 70 us, and STATUS, read after them, has bit 5 clear. Before each later reset STATUS bit 4 must already be set. After it, STATUS has bit 4 set and bits 0 to 3, 6 and 7 clear, and ALIGNMENT, DELAY_TAPS, SLIP_DESKEW and BEATS read 0 | 1,815 us | 18 s |
| `stale_rgmii_reset` | Cameras stopped. Four rounds, each of two good unknown unicast frames, one frame with a bad FCS and a 63-byte runt from the PHY, then RXC stopped and a 1 us RESET_N pulse. RXC runs 24 x 512 + 128 cycles between stops, so the stops lie a quarter of the push toggle's period apart | Before each stop the counters hold exactly the round's frames (RGMII_RX_FRAMES 4, MAC_RX_FRAMES 2, MAC_RX_ERRORS 0x00010001, MAC_RX_DROPS 0x00020000), so every round starts from zero. From the first sys_clk cycle after each reset the four registers read 0 | 608 us | 13 s |
| `lost_lines_latency` | Three lines lost in a row before a line whose header is at offset 232 of block 62 (the worst pixel 0 after lost lines in the specification's search), on every camera in its own matrix (16 to 19), with a 1,518-byte Ethernet frame ahead of each of the four lines before the run. The run's headers are made uncorrectable with twelve symbol errors each (not in CI) | Every port exact, three substitutes on each, the reference's three uncorrectable codewords, and the line after the run within 150 us, printed beside the bounds of 144.7 us (pixel 0) and 148.6 us (any pixel) | 1,595 us | 36 s |
| `switch_latency` | The first line after the switch from blank frames, headed at offset 186 of block 46 (worst pixel 1,927), on every camera. Every earlier video header is made uncorrectable, and the camera starts so that the line commits `lead_ns` after a blank line's VLV rises. The blank lines run from the sys reset, and a first short run finds them (not in CI) | The placed line is the first the port shows, within 150 us, printed beside the 145.2 us bound with the time from the commit to its pixel 0 | 1,646 us | 67 s |
| `recovery_worst` | Camera 1 with full blanking (8 active and 64 blank lines) and pairs skewed by 0, 1, 5 and 12 UIs returns so that the last active line of frame 2 is just lost: a first run finds when the aligner finishes after a return, and the second moves the return by whole link frames so that it finishes `margin_us` after the matrix with that line's header starts. 100 Mb/s of Ethernet on every camera (not in CI) | The first real line after the return is line 0 of the next frame, within 2 ms of the clock's return, printed beside the 1.89 ms bound; the other three ports never leave the exact state and flag nothing, and their Ethernet is as in `ethernet_upstream` | 8,464 us | 146 s |
| `fulllength` | Two whole frames of 1,536 lines on all four cameras with 100 Mb/s of Ethernet on each, every camera's VLAN on (VIDs 101, 202, 303 and 404) and the FRAME registers read after every VFV rise (not in CI) | Every port exact, worst lane-pin-to-port latency within 150 us with the worst pixel's place in the stream, port rate within 0.1 % of the camera's. The merge check and the counters as in `ethernet_upstream`, every frame on RGMII tagged, and each camera's Ethernet throughput on RGMII within 0.5 % of what it offers, counted without the tags it gained (the rate with them is printed beside). Every frame's timestamp as above, with the worst error per camera printed | 66,100 us | 1,371 s |

Wall times are for one process on this machine with a second test running
beside it. The CI set takes 7.6 minutes with `JOBS=2` and needs 15 minutes of
processor time in all, so with `JOBS=8` the longest test (`dropout`, about
2.5 minutes) sets the time. The upstream tests' wall times come from a later run
on a quieter machine, in which the whole CI set of 24 tests took 4.5 minutes
with `JOBS=2` and 8.9 minutes of processor time. The rows of `timestamps`,
`timestamp_breaks` and `vlan` come from a run of the CI set with `JOBS=4`, in
which the 38 tests took 5.4 minutes and 19.6 minutes of processor time, 109 s
of it in those three. The rows of `rx_status_reset`,
`table_command_values`, `table_entry_removed` and `searching_in_lane_reset`
come from a run of the CI set with `JOBS=4` in which the 43 tests took 3.6
minutes and 14.1 minutes of processor time, and those four 45 s of wall time
between them.
The rows of `stale_status_reset` and `stale_rgmii_reset` come from a run of
the CI set with `JOBS=4` in which the 45 tests took 3.7 minutes and 14.6
minutes of processor time.
The row of `mailbox_registers` comes from a run of that test alone. Nearly
all of its time is SPI frames at 3.2 us a word, and a third of it goes to
writing and reading back the 64 TX_DATA words.

In `reset_each` the sys and dec resets come from the PLL lock pins, which the
wrapper `tb/tb_top.sv` pulls low for 2 us, and the rgmii_rx reset from its
synchronizer input, which gives a reset of three receive clock cycles that
neither SOFT_RESET bit 28 nor the RGMII clock monitor can give.
`reset_rgmii_rx` uses those two sources instead. The
lane resets use SOFT_RESET. After each reset ends the bench does the
following in the first cycle of the domain.

| Reset | First-cycle access | Expected |
|---|---|---|
| rgmii_rx | RX_CTL rises with the preamble nibble | RGMII_RX_FRAMES counts it, and not the frame sent during the reset |
| lane k | SPI read of camera k's STATUS, CS_N falling in the first sys_clk cycle after the sequencer releases | Clock good |
| dec | SPI read of GLOBAL_STATUS in the first sys_clk cycle after | PLL B locked |
| sys | SPI read of ID, CS_N falling in the first sys_clk cycle after | 0x45535258, and a write sent during the reset has no effect |

A push toggle cannot be seen from the pins, so `stale_status_reset` and
`stale_rgmii_reset` stop each source clock at phases that cover both halves
of the toggle's period. Whatever the phase, every source then leaves its
toggle at 1 at two of its four stops, or at least one where a stop falls next
to a push. Against `status_push` as it stood before 2825e6e, with its toggle
synchronizer and seen flop reset by sys, both tests fail at exactly two stops
of every source. Camera 0 shows its linked snapshot after stops 0 and 1
(STATUS 0x00000024 and BEATS 19,776 after stop 0), cameras 1 and 2 show
STATUS bit 4 clear after stops 1 and 2, and camera 3 after stops 2 and 3. The
receive counters read 4, 2, 0x00010001 and 0 after rounds 0 and 3.

The CODEWORDS check passes on that design as well. The dec side pushes every
256 dec_clk cycles (2.84 us), and the first read captures its word no sooner
than 3.4 us after RESET_N falls (1 us of reset and 24 SCK periods), so a push
taken after the fall, which carries zeros, always replaces a copied snapshot
before the read. We see the check fail with
`--set check_tamper=codewords_after_reset`, which hands it camera 0's count
from before the reset. The other checks that the old design passes, and
MAC_RX_DROPS, which read 0 after every reset there, take `check_tamper` names
of their own, and each fails when given it. `dec_stale_after_reset` sets bit
5 in camera 0's STATUS read after the first reset, `receive_counts` adds one
to RGMII_RX_FRAMES before the first stop and `receive_counts_after_reset`
adds one to MAC_RX_DROPS after the first reset.

The latency of a pixel runs from the start of the earliest UI that carries
any of its bits at the lane pins to the rising VCLK edge that presents it at
the port.

## Worst-case runs

The three runs of `make -f tb/Makefile worstcase` place a line where the
specification's derivations put the worst case, using copies of the camera
model before the bridge runs. A sensor phase moves a line's header in steps
of about 16 bytes, because the filler idles space the container boundaries
that far apart. The fillers also keep every boundary at an odd stream byte,
so a short Ethernet frame of 64 to 79 bytes is queued just before the line
is complete, and its length moves the header onto the wanted byte. The runs
print where each line landed.

`switch_latency` needs the line to commit just after a blank line's VLV
rises. The commit time comes from `commit_time_ps`, which is about 0.2 us
later than the port's own commit in these runs. With `lead_ns=40` the line
was visible before VLV rose, the switch did not wait, and the line left
128.13 us after its pixel reached the pins. With 250 and 200 ns it waited
for the whole blank line, and 200 ns is the setting. A change to the decode
path's pipeline can move the commit, so the run prints the time from the
estimated commit to pixel 0, which is 17.48 us when the switch waits.

`recovery_worst` places the return by the aligner. Moving the return by
whole link frames keeps the word phase that the per-pair search meets, but
the clock monitor's windows fall differently, so the alignment time changes
by some microseconds between the two runs (116.3 and 107.9 us in the run of
the record). The run fails when the first line after the return is not line
0, because the case is then not the worst.

## Running

From the repository root:

| Command | What it does |
|---|---|
| `make -f tb/Makefile ci` | Builds the bench and runs the CI set, `JOBS` tests at once |
| `make -f tb/Makefile run TEST=dropout` | One named test |
| `make -f tb/Makefile selftest` | Alters one observed pixel, VFLAG, frame status and frame end, a stamp by 25 counts, one cycle of a frame's lead, VD between two lines, the flags of a frame of video (BLANK set), one FRAME_INFO read and one TIME_COUNT read in turn, and requires the checks to fail each time |
| `make -f tb/Makefile selftest_ethernet` | Alters one RGMII byte, removes the TX_ER of the cut frame, moves the frame after it 100 us later, puts a frame that must never leave in place of a transmitted one, raises one overflow count, alters one mailbox message, removes the VLAN tag of one transmitted frame and raises one VLAN_EVENTS count, and requires the Ethernet and mailbox checks to fail each time |
| `make -f tb/Makefile fulllength` | The full-length run |
| `make -f tb/Makefile worstcase` | `lost_lines_latency`, `switch_latency` and `recovery_worst` |
| `make -f tb/Makefile coverage` | The CI set with Verilator line coverage, the coverage of `rtl/`, and the lines not reached grouped by the units of `flow/units.tsv` (`uncovered.txt` in the report folder) |
| `make -f tb/Makefile gate` | `clean` on the netlist from `synth_ecp5 -nowidelut` (flattened during synthesis, where the flow flattens after it), with the yosys cell library and `tb/gate_cells.v` for the block RAM and the MDIO tristate driver |
| `make -f tb/Makefile fourstate` | Icarus run from reset, no control output X or Z |

A test can also be run directly, with settings overridden:
`build/tb/rtl/Vtb_top --list tb/tests.txt --test clean --set trace_us=50`.
Every setting given must be used by the test, or it fails. A test prints
`PASS <name>` and exits 0, or prints each failure and exits 1.

The design is verilated into a library that is rebuilt only when `rtl/`,
`sim/cells/` or the wrapper change. The four RS decoders alone give some
84 MB of C++, so that build takes most of the time.
