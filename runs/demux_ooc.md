# Demultiplexer and upstream FIFOs, dec_clk margin

In the release run of f1630de dec_clk had the least margin of any clock,
10 % on seed 2 (100.14 MHz against 90). Every seed's worst dec_clk path ended
at an upstream FIFO's write side, three of them behind the demultiplexer's
`payload_count` and `payload_flag`:

```
seed 1  payload_flag  -> camera[3].u_control_up.u_fifo.write_accept  9.26 ns, route 2.26 ns
seed 2  payload_count -> camera[3].u_control_up.u_fifo.write_accept  9.99 ns, route 2.37 ns
seed 3  payload_count -> camera[1].u_control_up.u_fifo.write_bin     9.73 ns, route 2.02 ns
seed 4  camera[2].u_ethernet_up.u_fifo.u_read_rst_sync.out -> write_accept  9.16 ns, route 2.46 ns
```

## Cause

`control_upstream` built its FIFO write from the payload stream in the same
cycle. The count and flags went through the packer and the skid register's
selection to the last-word and flag terms, then through the commit decision,
which also ORed in the FIFO's readiness, and on into the FIFO's rollback and
pointer selection. That is eight LUTs with two long routes between the
unit's logic and the FIFO's. The Ethernet unit already wrote from registers,
but its commit still took the readiness LUT, the lost term and the frame
check before the FIFO's own logic (seed 4).

The latest arrivals above 8.9 ns over the four seeds of f1630de, by register
(`build/pnr/seed*/report.json`, `detailed_net_timings`, all cameras). The
names are those nextpnr gives the flops, so `write_accept` is the flop that
feeds the accept LUT.

| Register | Arrival |
|---|---|
| `u_control_up.u_fifo.write_accept` | 9.99 ns |
| `u_control_up.u_fifo.write_bin` | 9.73 ns |
| `u_control_up.u_fifo.write_free` | 9.36 ns |
| `u_control_up.u_fifo.read_gray_sync` (a write pointer flop, by its source line) | 9.25 ns |
| `u_ethernet_up.u_fifo.write_accept` | 9.24 ns |
| `u_control_up.u_fifo.write_overflow` | 9.22 ns |
| `u_ethernet_up.u_fifo.write_bin` | 9.09 ns |
| `u_control_up.u_fifo.write_commit` | 9.04 ns |

## Fix

`control_upstream` now registers its write request (the word, its header
and last marks, a clean-last flag and the abort), and every input of the
FIFO's write side comes from that register. Words, commits and discards
reach the FIFO one dec_clk cycle later, in the same order. Both units then
commit from flops alone: the clean last word (in `eth_upstream` `frame_good`,
which is now set only beside the last word), `broken`, the FIFO's overflow
flag and `nearly_full`. The FIFO's readiness is left out of the commit,
because a last word that meets the write side idle is refused by the FIFO,
which then takes the commit as a discard. The units still count such a word
as dropped, from the same readiness. The unit tests check at every last word
that the counters move as the FIFO decided, and a sys reset swept across the
end of a frame and of a message makes commits meet the idle write side in
their own cycle (`tests/upstream/README.md`).

After a dec reset a control message is now dropped when it starts in one of
the first two dec_clk cycles, not three. No figure of the specification
depends on the control unit's write latency.

## Out of context

We timed one camera's unit as `flow/units.tsv` counts it, `dec_path`'s own
logic (descrambler, demultiplexer, line writer, status counters) with
`eth_upstream` and `control_upstream`. Its three block RAMs are the Ethernet
FIFO's two and the control FIFO's one, so the unit has two FIFOs. The
deinterleaver and decoder are replaced by register stand-ins
(`flow/ooc_demux.sv`), which take 10 LUT4, 3 CCU2C and 94 flops on their own.

```
mkdir -p build/ooc_demux
yosys -q -l build/ooc_demux/yosys.log -s flow/ooc_demux.ys
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --pre-pack flow/ooc_upstream_clocks.py --json build/ooc_demux/ooc_demux.json --seed N \
  --report build/ooc_demux/seedN/report.json --detailed-timing-report
```

The four seeds ran side by side, on a80ba45 (the RTL of f1630de) before the
change and on 2ac7b11 after it, with dec_clk at 120 MHz and sys_clk at
167 MHz.

| Seed | dec_clk before | dec_clk after | sys_clk before | sys_clk after |
|---|---|---|---|---|
| 1 | 141.88 MHz | 143.12 MHz | 195.92 MHz | 194.06 MHz |
| 2 | 141.46 MHz | 145.14 MHz | 196.04 MHz | 190.84 MHz |
| 3 | 141.58 MHz | 150.49 MHz | 190.77 MHz | 188.57 MHz |
| 4 | 145.01 MHz | 149.45 MHz | 193.84 MHz | 190.88 MHz |

```
Info: Max frequency for clock 'sys_clk': 194.06 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'dec_clk': 143.12 MHz (PASS at 120.00 MHz)
```

Alone, the unit met 120 MHz before the change as well. Placed compactly,
the control FIFO's write path took 6.26 ns at most before and 5.66 ns after
(`write_bin`, latest arrival over the four seeds). The worst dec_clk path on
every seed, before and after, is the descrambler's beat count through the
container lane mask into its data register, 6.65 to 7.07 ns:

```
  dec_clk         143.12 MHz   6.99 ns  u_dec.u_descrambler.beat_count_TRELLIS_FF_Q
                                       -> u_dec.u_descrambler.out_data_TRELLIS_FF_Q_13.DI
```

On sys_clk the worst path is a block RAM output into the Ethernet spare word
or the control catch register, as in `runs/upstream_ooc.md`.

| Cells | Before | After |
|---|---|---|
| LUT4 | 2,684 | 2,673 |
| CCU2C | 437 | 438 |
| TRELLIS_DPR16X4 | 8 | 8 |
| TRELLIS_FF | 1,901 | 1,939 |
| DP16KD | 3 | 3 |

## In the whole design

`make synth` and then `make -j4 pnr-seed1 pnr-seed2 pnr-seed3 pnr-seed4` and
the four `pnr-check-seed` targets, on the RTL of 2ac7b11. Every seed passes
every check (`flow/seed_summary.py`):

```
seed      dec_clk      sys_clk  lane_clk[0]  lane_clk[1]  lane_clk[2]  lane_clk[3] rgmii_rx_clk  hold ns nextpnr    timing crossings  pin_plan floorplan  result
   1       116.74       125.60       212.99       195.35       159.06       225.94       153.61    0.324       0         0         0         0         0  pass (committed)
   2       124.58       141.32       193.39       223.46       198.61       201.57       149.50    0.324       0         0         0         0         0  pass
   3       128.34       131.32       210.08       202.22       180.02       214.92       158.23    0.243       0         0         0         0         0  pass
   4       118.46       128.93       221.68       212.63       227.32       218.96       144.55    0.324       0         0         0         0         0  pass
```

| Seed | dec_clk f1630de | dec_clk after | sys_clk f1630de | sys_clk after |
|---|---|---|---|---|
| 1 | 107.94 MHz | 116.74 MHz | 139.14 MHz | 125.60 MHz |
| 2 | 100.14 MHz | 124.58 MHz | 140.85 MHz | 141.32 MHz |
| 3 | 102.82 MHz | 128.34 MHz | 139.82 MHz | 131.32 MHz |
| 4 | 109.19 MHz | 118.46 MHz | 136.52 MHz | 128.93 MHz |

dec_clk now has 23 % to 30 % of its period to spare, against 10 % to 18 %
before. The latest arrival at any upstream FIFO write-side flop over the four
seeds is 6.90 ns (the Ethernet FIFO's `write_free`), against 9.99 ns before,
and no dec_clk flop sees an arrival later than 8.44 ns. The worst dec_clk
paths have moved to the dec reset's fan-out into the status counters'
enables and to the line buffer's write address, 7.79 to 8.57 ns with the
block RAM's setup:

```
  dec_clk         116.74 MHz   8.57 ns  camera[0].cam_dec_rst_TRELLIS_FF_Q
                                       -> camera[0].u_video.u_buffer.g_slot[0].even_pixels.0.0.ADA1
                                          route 3.02 ns  camera[0].cam_dec_rst
```

sys_clk lost margin on seeds 1, 3 and 4, and seed 1 meets 125 MHz by
0.04 ns. The RTL on sys_clk did not change. Its worst path on seeds 1, 3
and 4 is now the merge's abort, from a camera's upstream reader (`in_reset`
or `valid`) through the grant multiplexer to the frame counters' enables in
`u_transmit`, with two routes of 1.46 to 2.54 ns between the camera's reader
and the merge:

```
  sys_clk         125.60 MHz   7.96 ns  camera[1].u_ethernet_up.in_reset_TRELLIS_FF_Q
                                       -> u_transmit.tx_frames_TRELLIS_FF_Q_28.CE
```

The same endpoint arrived at 7.22 ns at worst in f1630de. Earlier runs saw
sys_clk range from 124.61 to 146.52 MHz over four seeds
(`runs/release_6d644e6.md`), so this is within the spread that placement
alone gives.

## Not run

Hold and the paths between dec_clk and sys_clk are not checked out of
context. Only the stand-ins feed the descrambler there, so the decoder's own
output timing is not part of those figures. The whole design was placed and
routed but not packed into a bitstream, and `make full` was not run.
