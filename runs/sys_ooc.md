# video_port and spi_regs out of context

Both units were synthesized alone with `synth_ecp5` and placed and routed with
nextpnr-ecp5 0.11 for the LFE5U-85F-8BG756 (`--85k --package CABGA756 --speed 8
--out-of-context`), a third above their running clocks: sys_clk at 167 MHz and,
for the line buffer's write side, dec_clk at 120 MHz. The command is
`make -C tests/sys ooc` (script `tests/sys/ooc/run_ooc.sh`, check
`tests/sys/ooc/check_ooc.py`), run on seeds 1, 2 and 3.

## Result

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| video_port | sys_clk | 167 MHz | 192.7 | 187.1 | 191.1 |
| video_port | dec_clk | 120 MHz | 197.2 | 203.6 | 191.3 |
| spi_regs | sys_clk | 167 MHz | 219.6 | 227.8 | 228.3 |

```
Info: Max frequency for clock 'dec_clk': 197.24 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'sys_clk': 192.72 MHz (PASS at 167.00 MHz)
Info: Max delay posedge dec_clk -> posedge sys_clk: 1.65 ns
Info: Max delay posedge sys_clk -> posedge dec_clk: 0.93 ns
```

The dec_clk to sys_clk delay is the slot-record path (line number, frame
number and flag), which crosses unsynchronized behind the line count. At
1.65 ns it is far below the 6 ns period.

## Utilization against the estimates

LUT4 equivalents count each CCU2C as two LUT4 and each distributed RAM
(TRELLIS_DPR16X4) as four.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Estimate | DP16KD | Estimate |
|---|---|---|---|---|---|---|---|---|
| video_port, one camera | 451 | 119 | 5 | 407 | 709 | 900 | 6 | 6 |
| spi_regs | 1,932 | 77 | 0 | 826 | 2,086 | 2,500 | 0 | 2 |
| clock_monitor, one of five | 42 | 30 | 0 | 55 | 102 | in the 2,500 | 0 | |

The line buffer uses exactly six DP16KD, one per slot and pixel parity. The
register block uses no block RAM yet, because the two in its estimate are for
the control mailboxes, which are not built. With the five clock monitors the
register unit comes to about 2,600 LUT4 equivalents, about 100 over its
estimate of 2,500 before the mailboxes are added. Most of it is the read
multiplexer: some 2,150 status bits feed it, and the AND-OR form maps at about
0.7 LUT4 per bit.

## Cause and fix

The first place and route of video_port missed sys_clk. The path ran from the
read line count through the slot decode and the distributed slot records into
the line-number compare, and on to the clock enables of the sequencer.

```
Info: Max frequency for clock 'sys_clk': 137.06 MHz (FAIL at 167.00 MHz)
Info: 1.68 ns logic, 5.61 ns routing
```

We moved the head of the buffer into two register stages (the slot record,
then the compares against the expected line and frame) and let the sequencer
decide only after two quiet cycles. The second run then failed on the block
RAM itself: a DP16KD without its output register takes 4.26 ns from clock to
data, and the three-way slot select followed before the output register.

```
Info:   clk-to-q  4.26  4.26 Source u_buffer.even_pixels.0.0.DOB9
Info: Max frequency for clock 'sys_clk': 133.58 MHz (FAIL at 167.00 MHz)
```

The Yosys mapping for ECP5 block RAM does not use the DP16KD output register,
so the buffer is now six separate 1,024 x 16 memories, each with a fabric
register straight after it, and the slot select comes one cycle later. This
adds a cycle of read latency, which the port's control pipeline matches.

| video_port sys_clk, seed 1 | Fmax |
|---|---|
| First run | 137.1 MHz |
| Head of buffer registered | 133.6 MHz |
| Block outputs registered | 192.7 MHz |

The register block first synthesized to 6,132 LUT4, with the read select
written as a case statement over 25 registers per camera. Packing pairs of
16-bit counters into 17 registers per camera and writing the select as an
indexed array brought it to 2,412 LUT4, and a registered one-hot select with
an AND-OR multiplexer to 1,932 LUT4. Its timing passed on every run.

## Not checked here

Out of context nextpnr has no global clock network and no I/O buffers, so the
clocks ride on general routing and no I/O path is timed. nextpnr reports the
paths between dec_clk and sys_clk but does not constrain them. The SPI timing
budget in the register map rests on assumed board and buffer figures that no
tool here checks. The utilization figures come from Yosys before packing and
from nextpnr's placed TRELLIS_COMB count (801 and 2,132).

## Frame timestamps, video_port and stamp_marks

Release 1.1 gives each port a timestamp pipeline (the mark lookup, the
conversion of the arrival offset into 8 ns counts, a 64-bit add, the 64-bit
age of the mark) and a mark table per camera (`stamp_marks`). Both units were
synthesized alone with the Yosys commands of `tests/sys/ooc/run_ooc.sh` and
placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --pre-pack tests/sys/ooc/<unit>_clocks.py --seed N --report
... --detailed-timing-report` on seeds 1 to 4, three at a time (nextpnr
0.11.1, Yosys 0.69). The base is cddbf2d, whose RTL is that of release 1.0,
from a `git archive`.

| video_port sys_clk | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| cddbf2d, release 1.0 | 168.98 MHz | 159.18 MHz, fail | 158.33 MHz, fail | 169.41 MHz |
| Timestamps added, sequencer as in 1.0 | 158.15 MHz, fail | 159.72 MHz, fail | 159.54 MHz, fail | 155.06 MHz, fail |
| 3001140 | 176.87 MHz | 180.38 MHz | 169.58 MHz | 174.09 MHz |
| 4549d22, stamp settled in the strobe cycle | 177.09 MHz | 183.52 MHz | 178.70 MHz | 175.47 MHz |

dec_clk passes at 120 MHz on every run (158.45 to 208.86 MHz). `stamp_marks`
reaches 260.76, 264.62, 255.36 and 267.02 MHz at 167 MHz on 3001140, and
254.26, 261.44, 251.32 and 267.17 MHz on 4549d22.

| Unit | LUT4 | PFUMX | L6MUX21 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| video_port, cddbf2d | 728 | 92 | 18 | 228 | 5 | 731 | 6 |
| video_port, 3001140 | 954 | 152 | 10 | 355 | 10 | 1,289 | 6 |
| video_port, 4549d22 | 948 | 77 | 6 | 356 | 10 | 1,303 | 6 |
| stamp_marks, 3001140 | 64 | 19 | 10 | 0 | 17 | 158 | 0 |
| stamp_marks, 4549d22 | 61 | 19 | 10 | 0 | 17 | 156 | 0 |

## Cause and fix

Release 1.0's port already missed 167 MHz alone on seeds 2 and 3, which no
earlier record shows because the last run here was on seeds 1 to 3 of an
older port. Its worst paths run through the sequencer from a counter compare
into the clock enables of the counters, mostly in routing (2.23 ns logic and
4.05 ns routing on seed 2). The timestamp logic added placement pressure and
every seed then missed on the same kind of path:

```
Info: 2.05 ns logic, 4.40 ns routing
ERROR: Max frequency for clock 'sys_clk': 155.06 MHz (FAIL at 167.00 MHz)
```

The compare of `wait_count` with a constant chosen by `wait_after_line` had
become a carry chain at the head of that path, so it is now two bit tests and
a select. The next worst path ran from the line period register through the
clamp to the minimum line period and the timeout compare into
`timeout_last`, and the clamped period now has a register of its own, which
delays a new geometry by one more cycle. The stamp was first written as two
64-bit adds (e172da4) and, before the second row was run, changed to one add
of the mark time and a 15-bit offset, which saves 32 CCU2C per port. That add
is now the worst path of seed 1:

```
Info: 3.43 ns logic, 2.23 ns routing
Info: Max frequency for clock 'sys_clk': 176.87 MHz (PASS at 167.00 MHz)
```

On 3001140 seed 3 ended on the port's line compare `next_too_far` and seed 4
on the block RAM's clock to output into its fabric register, both of release
1.0. 4549d22 settles the stamp and flags in the strobe cycle from TIME_COUNT
and the epoch (specification, Frame timestamps), and its worst paths are the
stamp add on seeds 1 and 4 (3.41 ns logic, 2.29 ns routing on seed 4) and
sequencer paths of release 1.0 on seeds 2 and 3. `tests/sys` passes with both
changes to the sequencer.

## Not checked here

The paths between the port and its mark table, and from the register
block's TIME_COUNT into both, are timed only in the whole design, and so is
the path in the strobe cycle from TIME_COUNT through the port's output logic
to the register stage in `bridge_top`. The timestamp logic was not placed
and routed in context.
