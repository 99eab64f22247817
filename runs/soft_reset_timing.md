# Soft reset timing from the SCK edge

The register map said that a write takes effect within 40 ns of the rising
SCK edge of its last bit, which covers the SOFT_RESET register itself. The
interface times the merge's error byte (the byte-700 example) and the return
framer's abort block (2 to 67 cycles) from "the first cycle of the reset",
and the specification said that the rgmii_rx side is out of reset after
3 rx_clk cycles, while bring-up releases the domain 3 rgmii_rx_clk cycles
after its sources clear. Neither document said how long after the SCK edge
those cycles come. We read the path in the RTL, derived the figures as
ranges over the clock phases and checked them with the top-level testbench.
The register map (Soft resets) and the specification (Reset of each domain,
rgmii_rx row) now carry the results.

## Path from the SCK edge

t0 is the rising SCK edge of the write's last bit at the SCK synchronizer's
input, and E1 the first rising sys_clk edge after it, 0 to 8 ns later. The
stages are:

| Edge | What changes |
|---|---|
| E1, E2 | `spi_slave` SCK synchronizer (`sync_bit`), so `sck_rise` is high from E2 |
| E3 | `write_strobe` and `write_data` |
| E4 | the SOFT_RESET register in `spi_regs` |
| E5 | `soft_reset_sys`, `soft_reset_ethernet` and `soft_reset_rgmii`, registered outputs of the register block |
| E6 | `cam_sys_rst`, `camera_ethernet_rst` (`ethernet_rst[k]`) and `rgmii_rx_rst_request` in `bridge_top` |
| E7 | `in_reset` of `eth_upstream`, which the merge reads, and the framer's `ethernet_reset_seen` and `queue_reset_seen` |

From E6 the camera's upstream and downstream FIFOs and its control queue are
held in reset. The merge and the framer act on registered copies, which are
high from E7. In the cycle that begins at E7 the merge sees `in_reset`, takes
no byte and decides the error byte, which is on `tx_er` from E8 and at the
pins one cycle later through the ODDRX1F. The framer replaces a block whose
gathering window includes that cycle. So the first cycle of the reset, as
the interface counts it, begins at E7, 6 to 7 sys_clk cycles (48 to 56 ns)
after t0. At the pins the error byte follows 8 to 9 cycles after t0, and the
abort block's first bit at most 7 + 67 + 1 = 75 cycles after it.

For bit 28, `rgmii_rx_rst_request` clears at E6 (40 to 48 ns after t0). The
`reset_sync` on RXC then releases `rgmii_rx_rst` at R3, the third rising RXC
edge after E6, which is 56 to 72 ns after t0. `eth_receive` starts a frame
when `rx_dv` is high and `rx_dv_previous` low, and both reset high, so a
frame under way at the release is never taken for a new one. With the
IDDRX1F's one-cycle delay, a frame is received exactly when the RXC edge
that samples its first preamble nibble is R3 or later. The PHY model drives
that nibble 2 ns ahead of its edge, so a frame whose preamble starts 70 ns or
more after t0 is always received, one that starts before 54 ns never, and in
between the phases decide. The receive FIFO's write side is ready 3 cycles
after R3 (`write_in_reset`, `write_pending` and the read-reset synchronizer
of `async_packet_fifo`), and the earliest write of such a frame, with no
preamble byte before its delimiter, comes 5 cycles after its first sample.

## Commands

On a88b47e with a throwaway probe in `tb/` (`git describe --always --dirty`
gave a88b47e-dirty): `tb/tb_top.sv` brought out the nets named above, and a
test `probe_reset_timing` (`video=0`, `rgmii_ppm=1000`) was added to
`tb/tests.cpp`. None of it is committed.

```
make -f tb/Makefile build BUILD=$PWD/build/sim JOBS=4
build/sim/rtl/Vtb_top --list tb/tests.txt --test probe_reset_timing
build/sim/rtl/Vtb_top --list tb/tests.txt --test merge_fifo_reset
build/sim/rtl/Vtb_top --list tb/tests.txt --test health_stale
build/sim/rtl/Vtb_top --list tb/tests.txt --test dec_reset_midline
```

`probe_reset_timing` writes SOFT_RESET bit 26 and then bit 18 (camera 2) with
the last SCK edge placed 0.25 to 7.75 ns after a sys_clk edge in 0.5 ns
steps, and records when each net rises. It then lands bit 26 on five cycles
around the framer's block boundary while a 1,518-byte broadcast is on
camera 2's pair, and records the edge at which the framer counts the abort
block (`count_abort`), one cycle before the block's first bit leaves the
framer. Last, in 64 trials, it clears bit 28 at the same 16 SCK phases and
asks the PHY for a 64-byte broadcast 40 to 87 ns after the SCK edge. The RXC
crystal at 1,000 ppm moves the RXC phase against sys_clk between trials. A
frame counts as received when `rx_frames` of `eth_receive` steps.
`merge_fifo_reset` had a print added of the same nets and of the merge's
`take` run before its `abort`, and `dec_reset_midline` a print of
LINK_EVENTS before and after the dec reset.

## Results

```
A summary: reset at the FIFOs from 5.031 to 5.969 cycles, merge and framer copies from 6.031 to 6.969 cycles after the SCK edge
B m E6_after_block_end serial_abort_from_E6 serial_abort_from_E7 (cycles)
B -1 on-target 1319.000  3.000  2.000  (E6-t0 5.500)
B 0 on-target 1320.000 68.000 67.000  (E6-t0 5.500)
C trial phase_ns call_ns request_clear rx_release preamble_start received started rule
C  3  1.75  55.0  46.250  68.575  58.587 0 0 0
C 47  7.75  51.0  40.250  57.564  55.568 1 1 1
C summary: 45 received, 19 lost, latest lost start 61.318 ns, earliest received start 55.568 ns, 0 against the rule
PROBE merge: last SCK 564.284 us, E6 5.525, merge in_reset 6.525, abort cycle 6.525 cycles after it, bytes taken before the abort 710
camera 1: the frame on RGMII ended with TX_ER after 702 frame bytes (703 bytes after the delimiter), ended at 564.360 us
```

In part B the abort block leaves the framer 2 cycles after E7 when the
framer's registered copy first shows in the last cycle of a block (m = -1),
and 67 cycles after E7 when it first shows in the first cycle of the next
block (m = 0). Counted from E6 the same blocks leave 3 and 68 cycles later.
The interface's 2 to 67 cycles therefore count from the cycle that begins at
E7.
In `merge_fifo_reset` the merge took 710 bytes of the frame, saw `in_reset`
in the cycle that begins at E7, and the wire carried 702 frame bytes and the
error byte. That is 8 fewer than were taken, as in the byte-700 example, so
that example also counts from E7. Over the 64 rgmii trials the request
cleared 40.250 to 47.750 ns and the receive side was released 57.564 to
71.306 ns after the SCK edge. Every frame was received or lost as the rule
above predicts, and no lost frame was counted in `rx_started`.

| Figure, from the SCK edge | Documents before | Derived | Simulated |
|---|---|---|---|
| Ethernet or sys side reset at the FIFOs and the control queue | not given | 5 to 6 cycles | 5.031 to 5.969 cycles |
| First cycle of that reset at the merge and the framer | not given | 6 to 7 cycles | 6.031 to 6.969 cycles |
| rgmii_rx reset request clear | within 40 ns for the register | 40 to 48 ns | 40.250 to 47.750 ns |
| rgmii_rx release | 3 cycles, from an unstated origin | 56 to 72 ns | 57.564 to 71.306 ns |
| Frame received when its preamble starts | in the first cycle after the reset | from 54 to 70 ns | lost up to 61.318 ns, received from 55.568 ns |

## Link events

`health_stale` read camera 3's LINK_EVENTS as 0x00000000 while running and
0x00010001 after its clock stopped (one dropout, one lock loss).
`dec_reset_midline` read camera 2's as 0x00000000 before and 0x00010000
after its dec soft reset (one dropout, no lock loss). The lane soft reset
was not run for this, and its lock loss is taken from the RTL, where the
lane reset clears `locked` in `lane_header_lock`.

## Not checked

All figures are from the RTL in Verilator, with no I/O delay. On the device
the SCK input buffer and routing delay t0 itself, so the windows in ns hold
from the synchronizer's input and not from the pin. The 2 ns lead of the
preamble nibble is the PHY model's, and a PHY with less lead moves the
54 to 70 ns window later by the difference. The probe's video checks
reported 16 line-length and 16 VFV failures, because the sys side resets of
part A cut camera 2's blank frames at its port, which the probe does not
excuse. The three existing tests passed with their prints added. The gate
netlist was not run.
