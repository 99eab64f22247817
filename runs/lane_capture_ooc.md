# Lane capture of one camera, timed alone

We placed one camera with real pins rather than out of context, because the
input cells only place next to their pads. Camera 0 sat in bank 7, with the
forwarded clock on PCLKT7_0 (ball P6 in CABGA756) and the data pairs on the
true pins K6, K5, H6 and L2, all LVDS. A placement harness, kept in the build
folder and not committed, wrapped `lane_capture` with `lane_reset_sequencer`,
the lane FIFO (`async_fifo`, 512 x 36) read on a second clock, and
`status_push` into a third. A second harness replaced the FIFO with a register,
so that the lane logic could be timed on its own.

The clock pin was constrained to 400 MHz, a third above the 300 MHz edge clock,
and nextpnr derived 200 MHz for lane_clk through CLKDIVF. The other two clocks
ran a third above their targets (sys_clk 167 MHz, dec_clk 120 MHz).

```
yosys -p "read_slang -v <yosys share>/ecp5/cells_bb.v rtl/bridge_pkg.sv rtl/cdc/*.sv rtl/lane_*.sv <harness> --top <harness>;
          synth_ecp5 -nowidelut -top <harness> -json <harness>.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json <harness>.json --lpf <harness>.lpf
             --report report.json --detailed-timing-report --seed N --placer static
```

`read_slang` needs the ECP5 black boxes as a library file (`-v .../cells_bb.v`).
Read with `read_verilog -lib` first, the black boxes lose their parameters and
elaboration stops at `DEL_VALUE`.

## Result

| Seed | lane_clk, lane logic alone (MHz) | lane_clk with the lane FIFO (MHz) | dec_clk (MHz) | sys_clk (MHz) |
|---|---|---|---|---|
| 1 | 230.9 | 204.0 | 137.5 | 241.6 |
| 2 | 225.0 | 207.3 | 135.9 | 240.4 |
| 3 | 231.7 | 212.7 | 134.8 | 235.0 |
| 4 | 208.7 | 198.0 (fails) | 130.5 | 235.6 |

The lane logic meets 200 MHz on every seed, with 4 % to 16 % to spare. With
the lane FIFO, seed 4 misses by 0.26 ns. Its critical path lies wholly inside
`async_fifo`, from the write Gray pointer through the full compare to the byte
enables of the DP16KD (5.05 ns). At the real 150 MHz every seed passes with at
least 1.6 ns of slack.

## What limited the clock

The first run reached 105.7 MHz. The header check compared the word with the
header the frame counter expected and fed the result straight into the lock
window adders. The compare now happens a cycle ahead of the counters, the
verdict is registered once more, and the 15-of-16 rule counts bad headers
against a constant instead of adding good ones.

The deskew arithmetic came next, a maximum over four signed offsets in one
cycle. It now runs through one small datapath, one pair at a time and one
carry chain per cycle, 51 cycles in all, which also took 68 carry cells out of
the unit. In the pair aligner we registered the best-candidate choice, the
header check and every tap comparison (at start tap, at home, at middle, at
either end). The states that read them wait the one or two cycles this costs.
The beat packer now registers the FIFO's `write_ready` before using it, so no
lane path starts in the FIFO's pointer compare.

| Run | Change | lane_clk, seed 1 (MHz) | Critical path |
|---|---|---|---|
| 1 | first placement, with FIFO | 105.7 | frame counter into the lock window adders |
| 2 | header compare a cycle ahead | 111.1 | deskew maximum |
| 3 | deskew over several cycles | 172.7 | inside `async_fifo` |
| 4 | the same, lane logic alone | 180.3 | deskew |
| 5 | deskew maximum as a tree, middle tap registered | 211.2 | deskew |
| 6 | candidate choice pipelined | 216.2 | pair aligner tap compares |
| 7 | tap compares and header check registered | 226.7 | `lane_capture` mode |
| 8 | deskew on one shared datapath | 186.9 | deskew compare |
| 9 | that compare split, FIFO answer registered | 230.9 | `lane_capture` mode |

Runs 4 to 9 time the lane logic alone. Run 8 traded 3.4 % of clock for 68
carry cells, and run 9 won it back.

## Utilization

| Block | LUT4 (logic + carry + RAM) | FF | DP16KD |
|---|---|---|---|
| `lane_capture` (yosys) | 1,258 + 304 + 336 = 1,898 | 1,119 | 0 |
| `lane_reset_sequencer` (yosys) | 40 + 6 = 46 | 18 | 0 |
| Harness with FIFO and status push (nextpnr) | 1,429 + 352 + 336 = 2,117 | 1,491 | 1 |
| Estimate per camera | 1,800 | | 1 |

The camera slice is 2,117 LUT4 against the estimate of 1,800, 18 % over. The
four search RAMs (97 phases x 8 bits per pair, 56 TRELLIS_DPR16X4) account for
336 of them. The block RAM count meets the estimate.

## Edge clock and clock crossings

nextpnr reports the edge clock only through the derived constraints.

```
Info:     Derived frequency constraint of 400.0 MHz for net u_lane.eclk
Info:     Derived frequency constraint of 400.0 MHz for net u_lane.eclk$eclk7_0
Info:     Derived frequency constraint of 200.0 MHz for net lane_clk
Info: Promoted 'u_lane.eclk' to bank 7 ECLK0.
```

No maximum frequency is printed for it, because nothing in the fabric runs on
it. The IDDRX2F transfer from the edge clock to lane_clk happens inside the
I/O cell and is not timed.

Paths between clocks are printed as maximum delays (seed 1, with FIFO), with
no requirement.

```
Info: Max delay posedge dec_clk -> posedge lane_clk : 1.15 ns
Info: Max delay posedge lane_clk -> posedge dec_clk : 1.60 ns
Info: Max delay posedge lane_clk -> posedge sys_clk : 1.38 ns
Info: Max delay posedge sys_clk -> posedge lane_clk : 1.70 ns
```

The worst path of each pair of clocks ends in a `sync_bit` stage, an
`async_fifo` Gray pointer synchronizer or the `status_push` destination
register, with one exception. The sys_clk to lane_clk path runs from the
sequencer's `div_rst` register into the LSR pin of each IDDRX2F
(`cam_data_p[3]$tr_io$IOL.LSR`). In earlier runs the worst path of that pair
was `lane_rst_async` into the `reset_sync` stages, which is a synchronizer.
The IDDRX2F reset, and the CLKDIVF reset beside it, may only change while
ECLKSYNCB holds the edge clock stopped, which is the purpose of the
synchronization sequence. The sequencer testbench asserts, on every cycle,
that STOP has been high for at least 8 sys_clk cycles before and after each
change of `div_rst`. A crossing check that accepts only synchronizer endpoints
will list this path, and needs it as a named exception with that testbench as
its proof. We saw only the worst path of each pair of clocks, so other
crossings were not listed one by one here.

## Four cameras

We placed four cameras with the edge clocks that the architecture planned,
camera 0 in bank 7, camera 1 in bank 6, camera 2 in bank 2 and camera 3 in
bank 3, first with a stripped design of the I/O cells only.

```
Info: Promoted 'cam[0].eclk' to bank 7 ECLK0.
Info: Promoted 'cam[1].eclk' to bank 6 ECLK0.
Info: Promoted 'cam[2].eclk' to bank 2 ECLK0.
Info: Promoted 'cam[3].eclk' to bank 3 ECLK0.
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
```

nextpnr 0.11 gives the first edge clock of every bank index 0, so both cameras
of a side want CLKDIVF 0. BEL attributes on ECLKSYNCB and CLKDIVF (the sites
are named like `X0/Y47/ECLKSYNC1_BK6` and `X0/Y46/CLKDIV1`) did not change that
in our trials, and the packer's source chooses the index as the first free one
of the bank. With both cameras of a side in one bank, the second edge clock of
the bank takes index 1 and everything routes. We checked this with the stripped
design in banks 7 and 2, and with four full cameras (sequencer, lane FIFO and
status push each) on the pin plan's banks 6 and 3.

```
Info: Promoted 'g_cam[0].u_lane.eclk' to bank 6 ECLK0.
Info: Promoted 'g_cam[1].u_lane.eclk' to bank 6 ECLK1.
Info: Promoted 'g_cam[2].u_lane.eclk' to bank 3 ECLK0.
Info: Promoted 'g_cam[3].u_lane.eclk' to bank 3 ECLK1.
```

The `ECLKSYNC_LOC` and `CLKDIV_LOC` parameters are kept and become BEL
attributes when set, but the top level leaves them empty. The four-camera run
on banks 6 and 3 reached 172.9 to 206.6 MHz on the lane clocks at the 200 MHz
target. Every critical path started in `async_fifo`, and two ended in the beat
counter, which now counts from a registered copy of `write_ready`. That run was
synthesized before runs 8 and 9.

## Time from a good clock to link_aligned

Each pair runs its own search and training, the four in parallel. With a frame
of 97 lane cycles (646.7 ns), the worst case without bit errors is built up as
follows. W is the width of the good tap window, at most one UI (67 taps of
25 ps).

| Step | Bound | Frames |
|---|---|---|
| Sequencer, STOP to lane reset release | 33 sys_clk cycles + 3 lane cycles | 0.4 |
| Search windows at taps 64, 96, 32 and 0 | 4 x (97 + 1,552 + 4 cycles) | 68.2 |
| Tap steps between start taps | 128 steps x 11 cycles | 14.5 |
| Checked taps, down and up | (W + 1) x 208 cycles | 145.8 |
| Unchecked steps, back to the start tap and to the middle | (1.5 W + 2) x 11 cycles | 11.7 |
| Verification window | 1,653 cycles | 17.0 |
| Deskew | 51 cycles | 0.5 |
| First matrix start | 85 frames | 85.0 |
| Lock, 16 headers from the matrix start | 15 frames | 15.0 |
| Total | | 358.1 frames, 231.6 us |

The first window usually succeeds, and a checked tap costs exactly two frames
once the steps fall into step with the headers. If the real tap step were
smaller than 25 ps, the good window could grow to the whole range of 128 taps.
Checks then reach 129 x 208 cycles (276.6 frames) and unchecked steps 194
(22.0 frames), and the total becomes 499.2 frames, 322.8 us. This is the bound we quote, and it lies inside
the 340 us that the specification's recovery table allows for alignment.

Simulation gave 137.3 us (212 frames) from `clock_good` to `link_aligned` on a
clean link, and 149.6 us after a 40 us dropout.

Read at the video port, the recovery is then at most 32.8 us of clock
qualification, 322.8 us to `link_aligned`, 45.3 us for the rest of the first
matrix (`link_aligned` comes 15 frames after its start), 36.9 us to read,
decode and commit the first complete line and 21.6 us for the port to switch,
459 us in all against 2 ms.

## Sources for the cell models

The technical note "ECP5 and ECP5-5G High-Speed I/O Interface" was reachable
only in its interface timing sections (Receive Aligned Interface, Transmit
Centered Interfaces), not in the sections on the primitives. The IDDRX2F bit
order (Q0 received first, Q3 last), the DELAYF step (25 ps, 7-bit tap, 0 to
127) and its protocol (LOADN low reloads DEL_VALUE, a step on the falling edge
of MOVE, DIRECTION low for more delay, CFLAG at either end) come from Lattice's
simulation models of those cells. The synchronization order (STOP, divider
reset, release, STOP release) is the one used by ECP5 DDR memory interfaces at
start-up. The 8-cycle spacing is our own.

## Unit tests

`tests/lane/run_tests.sh` runs lint, the check of the cell models in Icarus and
Verilator, the sequencer testbench in both, and the lane capture testbench
(tests clean, skew, headers, lost_beats and dropout in Verilator, clean in
Icarus). It ended with `13 passed, 0 failed` in about 90 s on two cores. The
script also runs the cell check against an IDDRX2F with Q3 first, which must
fail. Seven faults planted in copies of the design were each caught.

| Fault | Caught by |
|---|---|
| Beat halves swapped | every lane capture test |
| Break bit never set | lint and every lane capture test |
| New search after six bad headers | headers |
| Lane reset without waiting for the dec side | sequencer (both simulators), dropout |
| DELAYF left at the found tap | lint and every lane capture test |
| Deskew delay ignored | lint, skew |
| Unused signal | lint |

## Not done or not met

- lane_clk at 200 MHz with the lane FIFO fails on seed 4 (198.0 MHz) and on
  three of the four cameras of the four-camera run, inside `async_fifo`.
- The camera slice is 18 % over its LUT estimate.
- No hold figures, since nextpnr printed none. The I/O cell timing (pin to
  IDDRX2F, edge clock to lane_clk) was not checked by any tool here.
- The eye model in the testbench is ours (320 ps of uncertainty either side of
  a transition, zero clock insertion delay). No bench result exists.
- The cell models were written from the simulation models and public designs
  named above, not from the technical note's primitive sections.

## Lane FIFO alone, 35477b1

The place and route of 1541fdf left the lane clocks with less than 0.6 ns
to spare on seeds 1 and 2, on the lane FIFO's `write_ready` flop of cameras
0, 1 and 2 (`runs/worst_endpoints_1541fdf.md`). Its next state ran from
`write_bin` through the pointer adder and the Gray conversion, a mux on the
writer's enable and the ten-bit compare with the synchronized read pointer.
We now keep `write_bin_plus` in a register and compare both outcomes of the
enable from registers, so the enable only picks one result. The FIFO
behaves the same at its ports, cycle for cycle, and `tests/cdc` passes
(28,442 words read, 0 errors).

We timed `async_fifo` alone at 512 x 36, out of context, with lane_clk on the
write side at 200 MHz and dec_clk on the read side at 120 MHz:
`yosys -s flow/ooc_lane_fifo.ys`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --pre-pack flow/ooc_lane_fifo_clocks.py --seed N
--report ... --detailed-timing-report` for seeds 1 to 4, 1541fdf from a
`git archive`.

| Seed | write_clk 1541fdf | write_clk 35477b1 | read_clk 1541fdf | read_clk 35477b1 |
|---|---|---|---|---|
| 1 | 201.45 MHz | 269.83 MHz | 167.00 MHz | 215.70 MHz |
| 2 | 204.58 MHz | 262.47 MHz | 184.06 MHz | 212.99 MHz |
| 3 | 194.17 MHz, fail | 252.46 MHz | 169.06 MHz | 210.04 MHz |
| 4 | 211.06 MHz | 270.93 MHz | 194.89 MHz | 224.82 MHz |

The write side's worst path on 1541fdf was `write_bin` to `write_ready` or
`write_full`, 4.74 to 5.15 ns with 1.80 to 1.93 ns of logic. On 35477b1 it
is the write Gray pointer or `write_ready` through the compare, 3.69 to
3.96 ns with 1.12 ns of logic. The read side did not change, and its gain
comes from placement. The FIFO takes 91 LUT4 and 102 FF against 75 and 93.

Out of context the writer's enable is an input port and is not timed, so the
path from the beat packer through `write_accept` is only timed in the full
design, which was not placed and routed with this change. The harnesses with
real pins above were not run again.

## Eye training with whole-eye windows, 7dd11cc

The eye training search of `lane_pair_aligner` changed in 8b88fbe: start taps
66, 44, 88 and 22, a window still good at tap 0 or tap 127 moves on to the
next start tap, a second round of start taps takes cut windows, and a tap is
checked over three frames instead of two (specification, Eye training). The
new start taps are compared against the DELAYF tap with carry chains, where
64, 96, 32 and 0 were simpler constants, and the state machine has one more
flag. We timed the lane logic alone again at 200 MHz on both sides of the
change.

The harness is now committed as `flow/ooc_lane_capture.sv` with its pins in
`flow/ooc_lane_capture.lpf`. It wraps `lane_capture` with
`lane_reset_sequencer`, the beat register in place of the lane FIFO and
`status_push` into sys_clk, like the second harness above, but sits on camera
0's pins of the present pin plan (bank 6, clock on R7, data on T4, R3, U2 and
W3) rather than bank 7. The clock pin is constrained to 400 MHz, so nextpnr
derives 200 MHz for lane_clk, and sys_clk runs at 167 MHz on P27. The runs
before the change used 1345523 with the harness files of 7dd11cc copied in.

```
SYNTH_DIR=build/ooc_lane_capture yosys -q -l build/ooc_lane_capture/yosys.log -c flow/ooc_lane_capture.tcl
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/ooc_lane_capture/ooc_lane_capture.json
             --lpf flow/ooc_lane_capture.lpf --report report_N.json --detailed-timing-report --seed N --placer static
```

| Seed | lane_clk, 1345523 (MHz) | lane_clk, 7dd11cc (MHz) | sys_clk, 1345523 (MHz) | sys_clk, 7dd11cc (MHz) |
|---|---|---|---|---|
| 1 | 208.12 | 224.87 | 250.38 | 239.87 |
| 2 | 219.68 | 217.82 | 241.72 | 234.36 |
| 3 | 222.37 | 227.63 | 221.04 | 239.64 |
| 4 | 212.04 | 223.51 | 216.22 | 243.61 |

```
Info: Max frequency for clock '$glbnet$sys_clk$TRELLIS_IO_IN': 234.36 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock              '$glbnet$lane_clk': 217.82 MHz (PASS at 200.00 MHz)
```

Every seed meets 200 MHz on both commits, with 8.9 % to 13.8 % to spare
after the change against 4.1 % to 11.2 % before. The spread comes from
placement. On seeds 1, 3 and 4 after the change the worst lane_clk path runs
from the word phase counter through a search score RAM's read mux (4.4 to
4.5 ns, 1.12 ns of it logic), which the change did not touch. On seed 2 it
runs through four LUTs that yosys named after `restart`, which fans out to
the four aligners' state machines, into a clock enable (4.59 ns). Before the
change the worst paths started in the header lock (seed 1), the deskew
datapath (seed 2) and the word phase counter into the score RAMs (seeds 3
and 4).

| Harness (yosys) | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | TRELLIS_COMB (nextpnr) |
|---|---|---|---|---|---|
| 1345523 | 1,363 | 170 | 56 | 1,453 | 2,189 |
| 7dd11cc | 1,406 | 182 | 56 | 1,457 | 2,272 |

The four aligners grew by 43 LUT4 and 12 carry cells, 67 LUT4 sites in all,
3.3 % of the harness.

Not run: the harness with the lane FIFO, the four-camera placement and the
whole design's place and route. Hold is not reported by nextpnr here, and
the I/O cell timing is still unchecked, as above.

## Release 1.1: matrix number and mark

The beat packer now keeps a 4-bit matrix number and a mark toggle, both
without reset, changes them at every matrix-start beat it forms and puts the
number in bits 35:34 of beats 0 and 1. `lane_capture` gives them out as
`mark_toggle` and `mark_number`.

The harness of the runs above was never committed, and the pin plan has
moved camera 0 since. `flow/lane_timing.sv` is a new harness of the second
kind: `lane_capture` and `lane_reset_sequencer` with a register in place of
the lane FIFO, `status_push` into sys_clk, and every output bit reaching a
pin through a parity flop. `flow/lane_timing.lpf` puts camera 0 on the pins
of `constraints/bridge.lpf` (R7, T4, R3, U2, W3), constrains the clock pin
to 400 MHz and a sys_clk pin to 167 MHz. We ran, from the repository root,

```
yosys -q -l build/lane_timing/yosys.log -c flow/lane_timing.tcl
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/lane_timing/lane_timing.json
             --lpf flow/lane_timing.lpf --placer static --seed N
             --report build/lane_timing/report_sN.json --detailed-timing-report
```

on seeds 1 to 4, for main (cddbf2d, the RTL of f1630de, with the two mark
ports taken out of the harness) and for 15f3578, two processes at a time.
nextpnr derived 200 MHz for lane_clk in every run.

| Figure | cddbf2d | 15f3578 |
|---|---|---|
| LUT4 | 1,374 | 1,384 |
| CCU2C | 171 | 170 |
| TRELLIS_DPR16X4 | 56 | 56 |
| TRELLIS_FF | 1,462 | 1,472 |
| lane_clk, seed 1 | 210.88 MHz | 219.64 MHz |
| lane_clk, seed 2 | 214.45 MHz | 236.80 MHz |
| lane_clk, seed 3 | 223.96 MHz | 227.27 MHz |
| lane_clk, seed 4 | 230.57 MHz | 227.07 MHz |
| sys_clk, seeds 1 to 4 | 222.77, 247.40, 242.78, 243.19 MHz | 226.04, 220.46, 233.70, 212.27 MHz |

Every run meets 200 MHz on lane_clk and 167 MHz on sys_clk. On 15f3578 the
worst lane path on all four seeds runs from the word phase counter into a
pair aligner's evaluation register (1.12 ns logic, 3.11 to 3.44 ns routing),
on cddbf2d from the lock window (seed 1), the deskew datapath (seeds 2 and
3) or the same aligner path (seed 4). The mark adds 8 LUT4
sites and 10 flip-flops per camera. In `make synth` of the whole design the
lane unit grows from 8,123 to 8,163 LUT4 sites for four cameras.

### Delay of a mark, and the unit tests

`tests/lane/lane_capture_tb.sv` now checks that the toggle and the number
change together at every matrix-start beat formed, taken or refused, and
nowhere else, that the number counts on by one across the dropout and the
new searches, and that beats 0 and 1 carry its bits while every other beat
has bits 35:34 at zero. At every mark it also measures, for each pair, the
time from the end of the matrix header word at that pair's pins to the
lane_clk edge that moves the toggle, and requires 10.625 - s/4 + d lane
cycles plus the DELAYF delay (slip s, deskew delay d), within 0.02 cycles.
`tests/lane/run_tests.sh` gave `15 passed, 0 failed`. The latest pair's
delay was 10.41 cycles in the clean, headers, lost_beats and dropout tests,
10.65 in skew and 11.02 to 11.03 in skew_first and skew_last.

| Planted fault | Failure |
|---|---|
| Beat 1 carries number bits 1:0 | `beat carries number bits 01 as beat 1`, every lane capture test |
| Number steps by two | `mark number 2 follows 0` |
| One more register before the header check, so beats and marks come a cycle later | `pair 0: header end to mark 11.605 lane cycles, expected 10.604`, every lane capture test, and no other check |

### Not checked

The IDDRX2F latency in the delay is the cell model's. Hold was not checked,
and the harness with the lane FIFO and the four-camera placement were not run
for this change.
