# Ethernet, return-channel and PHY management unit tests

Each testbench is self-checking. It prints one summary line with its number of
checks and failures, and exits non-zero on any failure or time-out. Checks that
watch every cycle (gaps, stray outputs, refused writes) count their misses and
are reported as one check at the end.

```
make -C tests/eth                     # every test, against rtl/
make -C tests/eth eth_transmit RTL=/path/to/rtl BUILD=/tmp/eth
make -C tests/eth return_framer_long  # 3 s of 100 Mb/s with control messages
```

`RTL` selects the source tree, so the tests can run against another checkout.
A unit that is missing from that tree fails its target. Use `make -k` to run the
rest.

## Tests

| Target | Testbench | What is checked |
|---|---|---|
| `sync_packet_fifo` | `tb_packet_fifo.sv` with `SYNC_FIFO` | Commit alone and with a write, discard alone and with a write, full and a refused write, a commit after or with a refused write acting as a discard, `write_free` exact when idle and never above the true free space, whole packets only, reset in mid-packet and the first access after it, random packets with random commits, discards, reader stalls and resets |
| `async_packet_fifo` | `tb_packet_fifo.sv` | As above, plus commit latency to the reader (5 read cycles at most: the handshake takes 4, and the registered compare with the committed pointer one more), `write_ready` and `read_ready` after each reset, a reset of either side alone in mid-packet at 125/90 MHz and 90/150 MHz, a void packet after a read reset and a commit in the first cycle of that reset, a refused write always sets `write_overflow`, and two writers: one that keeps writing through a reset and one that waits on `write_ready` |
| `eth_transmit` | `tb_eth_transmit.sv` | 7 x 0x55 and 0xD5, FCS computed afresh (frames arrive with a wrong FCS), 12 bytes of gap at least, round-robin with two, three and four cameras ready in one cycle, a camera reset 700 bytes into a 1,518-byte frame (one byte with `tx_er`, then the next camera), a reset of a waiting camera, an upstream latency of 3 cycles, learning once per frame and never for a group source, counters, sys reset in mid-frame, 300 random frames |
| `eth_address_table` | `tb_eth_address_table.sv` | Empty after reset, group destination to all four, unknown unicast flooded, learned and relearned, static over learned and the lowest static camera, group sources never learned, host write and read by index, ageing with `AGE_CYCLES` = 20,000 (kept at 0.9 periods, age bit after one, removed after two plus a 4,096-cycle sweep), lookups within 8 cycles under learns and host accesses. Ageing against the sweep's timing: entries at indices 0, 1, 1022 and 1023 learned just before and just after a sweep, and a host-written entry, each first flooded between P - 2,048 and 2P + 8,192 cycles after its learn (polled by a lookup every 90 cycles) and read as zero afterwards, an entry refreshed every quarter period and a STATIC_ADDRESS found on every lookup for three periods. The timer of a second table with the real 300 s period is 36 bits wide and loads 37,499,999,999 at reset (a look inside the instance). Collisions: addresses built from the documented index function (checked against 02:11:22:33:44:55 at index 737), three in one bucket where each learn evicts the one before and the evicted address floods, a neighbouring bucket untouched, a STATIC_ADDRESS unaffected by a learn in its bucket, and 200 random pairs |
| `eth_receive` | `tb_eth_receive.sv` | `eth_receive`, `eth_downstream` and `eth_address_table` together. Preamble and SFD on the IDDRX1F outputs, good frames of 64 to 1,518 bytes, bad FCS, `RX_ER`, runts and oversize frames, the five receive counters, steering by static, learned, unknown and group destination, `floods`, a full downstream FIFO dropping only its own copy, camera 1 reset alone, an `rgmii_rx` reset alone while one frame is copied and the next received, then a frame from the first cycle after it, 430 back-to-back frames with the PHY clock 200 ppm ahead of sys_clk without an overflow and with at most 2 idle cycles between waiting frames on the sys side, two learned addresses in one table entry (the evicted one flooded and counted in `floods`), and the receive FIFO overflow: with the downstream reads held, three 1,518-byte frames and a 1,000-byte frame, the third counted once in `rx_overflows` and never delivered, the others delivered whole after the release, and three later frames whole |
| `return_framer` | `tb_return_framer.sv` | A block-lock, descrambler and packet decoder written from the interface document. Idle blocks, a 64-byte frame in 9 blocks ending in 0x99, every terminate length, control messages of 4 to 64 bytes, control ahead of a waiting frame at a packet boundary, `queue_free` with 30 messages of 17 words, queue reset, an abort block on a downstream FIFO reset, counters, and 20 periods of 100 Mb/s of 1,511-byte frames with 60 control messages |
| `return_framer_long` | `tb_return_framer.sv` with `FRAMER_LONG` | DR-06 at its length, 3 s of simulated time (`SECONDS`): frames paced as a 100 Mb/s wire delivers them, 1,511 bytes in the first half and uniform 64 to 1,518 bytes in the second, and a 64-byte control message every 56.8 us. Every frame and message arrives whole and in order, no abort, no downstream FIFO overflow, no refused send, RETURN_PACKETS equal to the packets received, the Ethernet blocks equal to the sum of ceil((n + 2)/8) over the frames, the 1,511-byte half between 81.8 and 82.0 % of the blocks, and no control message waiting longer than 13,926 cycles. Not in the unit set; `make full` runs it as `framer-long` |
| `mdio_master` | `tb_mdio_master.sv` | Clause 22 write and read against a PHY model that drives read data 300 ns after the rising MDC edge, MDC period at least 400 ns and high and low at least 160 ns, MDIO stable 10 ns around the rising edge, bus contention, reset in mid-frame and the access after it. Turnaround: in a read the station's output enable low at both turnaround bits and the line 0 at the second, in a write the output enable high at both and the values 1 then 0 |
| `eth_vlan_transmit` | `tb_eth_vlan_transmit.sv`, `vlan.svh` | The merge with VLAN_TAG per camera. Tags inserted after the source address on all four cameras with VIDs 100, 200, 4,094 and 1 and PCPs 0, 3, 7 and 5, at 64, 100 to 103 and 1,518 bytes (68 to 1,522 on the wire), and the FCS of every frame recomputed by the testbench over the bytes it expects on the wire. Cameras on and off side by side. A frame the camera tagged itself dropped whole with its VLAN on (nothing on the wire, one `vlan_tag_drop` pulse, not in `tx_frames`) and passed unchanged with it off. VLAN_TAG written between frames and 20, 40 and 500 bytes into a frame (the frame keeps the value it started with, the next frame of that camera takes the new one) and 40 cycles after a self-tagged frame's read began. 200 random frames with one in ten self-tagged. `up_tagged` is driven as bit 35 of the head word |
| `eth_vlan_receive` | `tb_eth_vlan_receive.sv`, `vlan.svh` | `eth_receive`, `eth_downstream` and the table with VLAN_TAG per camera. Tagged frames of 64 to 1,522 bytes accepted, 63 and 1,523 rejected, untagged 1,518 accepted and 1,519 and 1,520 rejected, with the length counter. Tags removed, VID 0 included, and frames of 64 to 69 tagged bytes padded to 64 with a fresh FCS, every copy compared byte for byte with what the interface document gives. The camera set per VID (the interface example, cameras sharing a VID, all off), group, static, learned, unknown and foreign unicast inside a VID with `floods`, VIDs 4,095 and unused ones dropped with `vlan_vid_drop`, every receiver of a frame getting the same bytes, VLAN_TAG written 100 and 200 bytes into a copy, and 150 random frames |

`mdio_master` is tested on its own with the ports of the register block's
MDIO master, because the internal interfaces do not fix them.

The VLAN testbenches take `PLUSARGS=+fault=NAME`, which moves one expected
value so that its checks can be seen to fail. `tests/cases/planted.tsv` lists
the names, and `make planted` at the top runs every one and requires a
failure.

## Corrections to the testbenches

Each change below brings a testbench in line with a written rule. No check was
removed or widened beyond what the rule allows.

- Packet FIFOs, a refused write during the FIFO's own reset. The FIFO's own
  reset clears `write_overflow`, so a write refused because the write side
  went into reset is no longer counted as a refusal that left it clear.
- `async_packet_fifo`, a read reset that cuts an open packet. The packet is
  void and is discarded at its commit, and `write_overflow` reads 1 from the
  reset until that commit or a discard. The first ready cycle after such a
  reset now expects `write_overflow` high (low after a write reset), and a
  writer that gives up its packet discards it before the next one, because a
  writer may not abandon a packet without a commit or discard.
- `async_packet_fifo`, random writer. A packet whose last word was written but
  whose commit was still to come when the reset arrived had words written when
  the pointers were cleared, so it is void. The scoreboard now marks it as one
  that may be lost, as it already did for a packet with words still to write.
  A new directed case commits a packet in the first cycle of a read reset and
  requires the next packet to arrive.
- `eth_address_table`, dense learning. The table queues one learn while a
  lookup reads, and the interface document (Ethernet merge, Address table)
  requires learns and lookups each at least 2 cycles apart. The dense case now
  draws learns on about 30 % of cycles but never on two cycles in a row. With
  back-to-back learns it gave 107 wrong lookups of 4,000, which shows that the
  check still catches a lost learn. The case at the merge's own rate (one
  learn per 84 cycles at least) is unchanged.

## Results

On the merged `rtl/`, with the packet FIFOs' registered `write_free` and
`write_full`, before and after the fixes below and the corrections above.

| Test | Checks | Failed before | Failed after |
|---|---|---|---|
| `sync_packet_fifo` | 8,546 | 1 | 0 |
| `async_packet_fifo` | 8,816 | 11 | 0 |
| `eth_transmit` | 46 | 2 | 0 |
| `eth_address_table` | 8,050 | 2 | 0 |
| `eth_receive` | 16 | 1,061 | 0 |
| `return_framer` | 108 | 0 | 0 |
| `mdio_master` | 35 | 1 | 0 |

The check counts depend on the random traffic, which moves with the design's
random initial values, so they differ a little from run to run of a changed
design.

The fixes in the RTL are these.

- `eth_receive` dropped a frame that started while its FIFO's write side was
  still leaving the receive reset, because it took `write_ready` low at the
  frame start for a sys-side reset. Every later copy then missed its place in
  the readers' queues, which gave the 1,061 failures. The frame is now dropped
  on `write_overflow` alone, which the FIFO raises for a refused write and for
  a packet that a reset of its other side cleared.
- `async_packet_fifo` kept `write_overflow` set when a commit or discard fell
  in the first cycle of a read reset, so the next packet was discarded too.
- `eth_transmit` reset its gap counter to a full gap, so a frame cut by a sys
  reset of 6 cycles was followed by a preamble 9 bytes later.
- `eth_address_table` learned group source addresses.
- `mdio_master` drove the next preamble 216 ns after the last rising MDC edge
  of a read, while the PHY may drive for 300 ns. A read now ends one released
  bit time later.

The earlier run below was made against the committed state of each unit's
branch.

| Test | Source | Checks | Failed |
|---|---|---|---|
| `sync_packet_fifo` | `rtl/` at b65c92a | 8,819 | 0 |
| `async_packet_fifo` | `rtl/` at b65c92a | 8,688 | 27 |
| `eth_transmit` | eth_transmit at 5a1f1bb | 47 | 2 |
| `eth_address_table` | eth_address_table at 5a1f1bb | 8,018 | 2 |
| `eth_receive` | eth_receive and eth_downstream at f218dd9, table at 5a1f1bb | 13 | 0 |
| `return_framer` | return_framer at 8ba8f5f | 108 | 0 |
| `mdio_master` | mdio_master at c11880d | 35 | 1 |

The failures are these.

- `async_packet_fifo`. A write refused while the other side is in reset does
  not set `write_overflow` (94 refused writes in the random phases). A writer
  that keeps writing through a read-side reset can then commit the tail of its
  packet, and the reader gets a packet without its first words (10 packets in
  the random phases). A writer that stops while `write_ready` is low and
  finishes its packet afterwards gets the same result every time (the directed
  read-reset case). The internal interfaces say that a refused write sets
  `write_overflow` and that a commit after one acts as a discard.
- `eth_transmit`. After a sys reset of six cycles in mid-frame, the next frame
  starts 9 bytes after the cut frame, not 12.
- `eth_address_table`. A learn with a group source address is entered in the
  table. With learns on 30 % of cycles, beside lookups and host accesses, 107
  of 4,000 lookups of settled addresses give the wrong camera or a flood. At
  the merge's rate (one learn per 84 cycles at most) every lookup is right.
- `mdio_master`. After a read, the next access drives its preamble while a
  PHY at the 300 ns output delay limit still drives the last data bit (3
  times, once after each read followed by another access).

The return framer carried Ethernet on 81.9 % of the blocks at 100 Mb/s of
1,511-byte frames, and a control message waited at most 100.9 us.

## Provoked cases

`make unit` on 97dfc04 passed every Ethernet test: `eth_address_table` 8,085
checks, `eth_receive` 24, `mdio_master` 38 and `return_framer` 108, none
failed. The address table's polled entries were first flooded at these
times after their learn, with `AGE_CYCLES` = 20,000 (window 17,952 to
48,192 cycles).

| Entry | First flooded lookup | Periods |
|---|---|---|
| Index 0, learned 50 cycles before a sweep | 20,644 cycles | 1.03 |
| Index 1023, learned 100 cycles before a sweep | 23,720 cycles | 1.19 |
| Host-written at index 512 | 36,041 cycles | 1.80 |
| Index 1022, learned after a sweep ended | 37,200 cycles | 1.86 |
| Index 1, learned 50 cycles after a sweep started | 40,569 cycles | 2.03 |

In the receive test the downstream side left at most 2 idle cycles between
50 waiting frames. `return_framer_long` is recorded in
`runs/framer_long.md`.

## Each check seen to fail

Every testbench was run once against a copy of its unit with one planted
fault, in the build folder.

| Test | Planted fault | Seen as |
|---|---|---|
| `sync_packet_fifo` | A commit after a refused write commits | "commit after a refused write: data became readable" and four more |
| `async_packet_fifo` | None needed, the unit fails on its own | Partial packets and refused writes without `write_overflow`, as above |
| `eth_transmit` | Start delimiter 0xD4 | "351 frames without 7 x 0x55 and 0xD5" |
| `eth_address_table` | Group bit taken from bit 41 | Multicast flooded, unknown unicast not flooded, learned entries ignored |
| `eth_receive` | Longest frame 1,519 bytes | "camera 0 got frame 8 (1519 bytes)" on all four cameras |
| `return_framer` | Terminate with one byte typed 0x98 | "unknown block type 98", "64-byte frame: no packet received" |
| `mdio_master` | 40 cycles per MDC bit (3.1 MHz) | "access took 2559 cycles, under 64 MDC periods at 2.5 MHz" on every access, then a time-out |

The checks for the ageing bounds, collisions, the receive FIFO overflow, the
turnaround bits and the long framer run were each run once against a copy
of the unit with one planted fault, or with an input beyond the design's
rating, in the build folder.

| Test | Planted fault or input | Seen as |
|---|---|---|
| `eth_address_table` | The sweep removes every valid entry it visits | "index 1023 learned 100 cycles before a sweep: first flooded lookup 3519 cycles after the learn (window 17952 to 48192)", the refreshed entry lost, and the older ageing checks |
| `eth_address_table` | The sweep never removes an entry | The learned and host-written entries never flooded, a removed entry reading `dd66910a00f84`, and the older ageing checks |
| `eth_address_table` | The lookup does not compare the stored address | "first address after the second took its bucket: ... gave cameras 0010 flood 0, expected 1111 1" and "200 wrong lookups of 400 in 200 colliding pairs" |
| `eth_address_table` | A 32-bit age timer | "the 300 s timer is 32 bits and reads 3140261629 2 cycles after reset" |
| `eth_receive` | The lookup does not compare the stored address | "floods 1 after a frame to an evicted address, expected 2" and misdelivered frames |
| `eth_receive` | The overflow counter does not count | "downstream held: overflows up by 0 and frames by 3, expected 1 and 3" |
| `eth_receive` | A frame that overflowed is committed, in `eth_receive` and in the FIFO | "overflows up by 2 and frames by 2", then "camera 0 got frame 465 (2582 bytes), expected 466" on every camera |
| `eth_receive` | The downstream side starts the next frame a cycle later | "the downstream side left 3 idle cycles between waiting frames (50 seen), not 2 at most" |
| `mdio_master` | The station releases MDIO one bit late in a read | "the station drove MDIO in a read turnaround bit 4 times" |
| `mdio_master` | The station releases MDIO at the turnaround of a write too | "the station released MDIO in a write turnaround bit 6 times", with the written registers reading 0xFFFF |
| `return_framer_long` | Frames paced at 8 cycles a byte (125 Mb/s offered), 0.05 s | 52 downstream FIFO overflows, 17 of 756 frames delivered, 91.64 % of the blocks Ethernet, and the block count and RETURN_PACKETS checks |

Planting the overflow commit in `eth_receive` alone changes nothing that the
test can see, because the FIFO already turns a commit after a refused write
into a discard. That fault is equivalent, so the FIFO's discard was planted
with it.

The checks added with the corrections were seen to fail as well. The commit
in the first cycle of a read reset fails against the FIFO without its fix
("overflow after the commit in the reset" and the next packet lost). The
`rgmii_rx` reset in mid-copy fails with the downstream abort tied low ("4
copies missing" and every later frame out of place). The dense-learning case
fails with learns on consecutive cycles (107 of 4,000 lookups wrong).

## Not checked

- A sys-side reset of the receive FIFO alone (the top level always resets
  `rgmii_rx` with sys). The receive FIFO overflow is provoked only with the
  downstream reads held by the testbench, because the design's downstream
  side drains it faster than the wire fills it (interface document, Receive
  FIFO depth).
- Round-robin order when frames become ready at different times; only frames
  ready in the same cycle are ordered, and random traffic checks delivery.
- The register block around the MDIO master (`MDIO_ACCESS` over SPI).
- Ageing at the real 300 s period itself. Only the timer's width and start
  value are checked for it, and the ageing bounds with a period of 20,000
  cycles.
- Learns on consecutive cycles while lookups run. The case of four learns on
  consecutive cycles has no lookups beside it, so no learn waits.
- The return framer after a sys reset, beyond the first message and lock.
- VLAN: learning from tagged frames, and no learning from a frame dropped for
  its tag, are not checked, nor a camera reset or an `rgmii_rx` reset during
  a tagged frame, nor back-to-back 1,522-byte frames against the receive
  FIFO's depth. The upstream FIFO's flag for self-tagged frames is driven by
  the testbench, not taken from `eth_upstream`.
