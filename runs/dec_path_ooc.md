# Decode path out of context

We timed one camera's decode path (`dec_path`: deinterleaver, decoder,
descrambler, container demultiplexer and line writer) alone at 120 MHz, a
third above the 90 MHz dec_clk. Synthesis was `synth_ecp5 -nowidelut -top
dec_path` after `read_slang` of the sources, and place and route was
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120
--placer static` with the default seed. The first runs used a pass-through
stand-in for `rs_decoder` that was never committed. The final runs used both
the stand-in and `rtl/rs_decoder.sv` as committed in c50d898.

## First run: the demultiplexer missed 120 MHz

The first parser decoded the header inside the cycle that updates its own
state. The held header bytes were selected by the held count, then checked for
type and length, then compared with the pointer through two carry chains, and
only then did the next mode settle. nextpnr reported

```
ERROR: Max frequency for clock 'dec_clk': 99.62 MHz (FAIL at 120.00 MHz)
Source u_demux.header_byte_TRELLIS_FF_Q.Q ... Sink u_demux.mode_TRELLIS_FF_Q.DI, 10.04 ns
```

A header that is still open at a beat always holds the last one to three
bytes of the previous beat with bytes in it, because every beat carries at
least three. The packing stage now keeps those bytes and decodes the header,
its length checks, its pointer comparison and its remaining count for each of
the four possible held counts, one cycle ahead. The parser only selects one
candidate by its held count. The header byte registers went away with it.

| Run (stand-in decoder) | Fmax | Worst path |
|---|---|---|
| Header decoded in the parser cycle | 99.62 MHz, fail | `u_demux.header_byte` to `u_demux.mode`, 10.04 ns |
| Header decoded one cycle ahead | 146.35 MHz, pass | `u_descrambler.beat_count` to `u_descrambler.out_data`, 6.83 ns |

## Final figures

Both runs are on the final RTL. Cells are from yosys `stat`, and the slices
from nextpnr's utilisation report.

| Decoder | Fmax at 120 MHz | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| Stand-in | 150.31 MHz | 1,348 | 279 | 2,076 | 1,317 | 16 |
| `rs_decoder` (c50d898) | 148.72 MHz | 4,717 | 363 | 5,659 | 2,284 | 18 |

In both runs the worst path runs from the descrambler's beat counter through
the container lane mask to its data register, 6.65 ns and 6.72 ns against the
8.33 ns period.

Each unit was also synthesized on its own to compare with the estimates per
camera. A CCU2C covers two LUT4s, so it counts twice here.

| Unit | LUT4 | CCU2C | LUT equivalent | Estimate | DP16KD | Estimate |
|---|---|---|---|---|---|---|
| `deinterleaver` | 563 | 12 | 587 | 700 | 16 (2K x 9 mode) | 16 |
| `container_demux` with `dec_line_writer` | 669 | 166 | 1,001 | 1,200 | 0 | 3 |
| `descrambler` | 171 | 6 | 183 | in the lane row | 0 | |

The demultiplexer estimate includes the upstream Ethernet and control FIFOs.
This release counts and drops those containers, so they have no FIFO yet. The
status counters of `dec_path` are about 270 bits of counter, which make up
most of the rest of the stand-in total.

## Overflow

A deinterleaver overflow cannot happen at the specified rates. The reason is
given where the write side is coded in `rtl/deinterleaver.sv`. The unit test
drives beats at one per cycle, well above the lane rate, to make overflows
happen. It drops 2 of 6 matrices there, counts both, and marks the matrix
after each drop.

## Unit tests

`python3 tests/dec/run.py` lints the path with `verilator -Wall`, runs the four
Verilator benches and the Icarus four-state check, and compares every output
with a byte-level reference in `tests/dec/decmodel.py`. The full run took
4 min 40 s with `rs_decoder`, mostly to compile the decoder and run it in Icarus.

| Unit | Cases | What is compared |
|---|---|---|
| `descrambler` | clean, errors (bad blocks, jumps, resets) | Every beat, and every unflagged byte against the camera's plain byte |
| `deinterleaver` | normal (lead-in, cut matrix), reset mid-read, overflow | Every beat and tag, 64 consecutive cycles per codeword, counters |
| `container_demux` | clean, errors, dense, targeted flags | Every line buffer event, port protocol, clean lines against the camera's pixels, counters, each demultiplexer rule hit |
| `dec_path` | clean, errors (bursts of 512 over a matrix boundary, 1,000, random, a cut matrix in mid-line), reset | As above, through `rs_decoder`, with the decoder's counters |
| `xcheck` | 5,300 cycles after reset in Icarus | No unknown control output |

Each check was seen to fail once on a planted fault in a copy of `rtl/`:

| Planted fault | Check | Failure |
|---|---|---|
| Descrambler tap 18 instead of 19 | descrambler | `event 2 is ... b38004b0 ..., expected ... 00000000` |
| No break mark after an abandoned matrix | deinterleaver | `event 4096 ... tag 00, expected 40` |
| Pointer expected one byte early in a spanning header | container_demux | `pointer_mismatches is 4, expected 0` |
| Writes into a line dropped for overflow | container_demux | `event 5131 is W ..., expected S` |
| Corrected symbols counted as one per codeword | dec_path | `corrected_symbols is 377, expected 1836` |
| Unused signal | lint | `%Warning-UNUSEDSIGNAL` |
| Status not reset | xcheck | `FAIL: 5296 cycles with unknown outputs` |
| Missing source file, missing verilator | all | `missing source ...`, `verilator not found` |

## Not checked

Only the default placer seed was run, and only out of context. The reference
in `tests/dec/decmodel.py` is our own reading of the specification. Where the
specification leaves a case open it follows the camera model's reading: a
pointer from 238 to 254 counts as 0xFF, pointers 0 to 2 are used like any
offset, a hunt that starts inside a good block waits for the next block's
pointer, and Ethernet and control containers are counted when they end. The
benches were not run against the camera model in `model/`. The four-state
check covers the first matrix only, because Icarus takes about 40 s per
thousand cycles with `rs_decoder`. `dec_status_t` has no field for
deinterleaver overflows, so they are counted in `abandoned_matrices`.

## Release 1.1: matrix number and arrival word

The deinterleaver now keeps the matrix number from bits 35:34 of beats 0
and 1, the tag grows to 11 bits through the decoder and descrambler, and the
demultiplexer works out the arrival word of every video header's first byte
for `lb_matrix` and `lb_offset`. We timed `dec_path` as above, with
`flow/ooc_demux.ys` not yet on main:

```
yosys: read_slang rtl/bridge_pkg.sv rtl/gf256_pkg.sv rtl/dec_symbol_ram.sv rtl/deinterleaver.sv
       rtl/rs_syndrome.sv rtl/rs_kes.sv rtl/rs_chien.sv rtl/rs_decoder.sv rtl/descrambler.sv
       rtl/dec_line_writer.sv rtl/container_demux.sv rtl/dec_path.sv --top dec_path
       synth_ecp5 -nowidelut -top dec_path -json dec_path.json
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json dec_path.json --out-of-context --freq 120
             --placer static --seed N --report pnr_sN.json
```

on seeds 1 to 4, for main (cddbf2d, the RTL of f1630de) and for the RTL of
91d02de, two processes at a time.

The first version divided j = 16a + b by 3 with `/` and `%` on the 5-bit
sum a + b. Yosys built a divider from carry chains in series, and every seed
failed:

```
ERROR: Max frequency for clock 'dec_clk': 99.96 MHz (FAIL at 120.00 MHz)
Source u_demux.split_sum_TRELLIS_FF_Q_2.Q ... Sink u_demux.third_remainder_TRELLIS_FF_Q_DI ... (CCU2C chain)
```

Seeds 2 to 4 gave 97.72, 100.27 and 97.30 MHz. A 32-entry table now gives
(a + b) div 3 and (a + b) mod 3 in plain LUTs, and the worst path went back
to the descrambler's beat counter on every seed.

| Figure | cddbf2d | 91d02de, divider | 91d02de |
|---|---|---|---|
| LUT4 | 4,825 | | 4,904 |
| CCU2C | 362 | | 386 |
| LUT4 sites (a CCU2C counts two) | 5,549 | | 5,676 |
| TRELLIS_FF | 2,456 | | 2,754 |
| DP16KD | 18 | | 18 |
| Seed 1 | 150.92 MHz | 99.96 MHz, fail | 148.08 MHz |
| Seed 2 | 150.90 MHz | 97.72 MHz, fail | 152.98 MHz |
| Seed 3 | 141.58 MHz | 100.27 MHz, fail | 146.74 MHz |
| Seed 4 | 144.51 MHz | 97.30 MHz, fail | 142.49 MHz |

The lowest seed keeps 19 % over 120 MHz. On all eight passing runs the worst
path is `u_descrambler.beat_count` to `u_descrambler.out_data`, 2.54 to
2.56 ns of logic, as in 1.0. The path grows by 127 LUT4 sites and 298
flip-flops per camera. Synthesized alone, the demultiplexer with its line
writer grows from 1,121 to 1,239 LUT4 sites and from 453 to 636 flip-flops
(the byte places and the five arithmetic stages), the deinterleaver by
7 LUT4 and 30 flip-flops, and the descrambler by 4 flip-flops.

### Unit tests

The dec benches now carry the new bits, and the commit event of the line
buffer log gives `lb_matrix` and `lb_offset` after the flag.

| Bench | Change |
|---|---|
| `deinterleaver` | Beats 0 and 1 of each matrix carry a number in bits 35:34 (a different one per matrix), and every codeword's 11-bit tag is compared |
| `descrambler` | 11-bit tags with a matrix number, compared at the output |
| `container_demux` | Each block's tag carries a codeword index and matrix number. The reference records the place of each header's first byte and gives w from the specification's formula with every commit. In the clean case the block numbering puts a video header at codeword 63, offset 237, and the run fails unless committed lines cover every lane of a packed beat, headers at offsets 235, 236 and 237 that straddle two blocks, and that header at the end of a matrix |
| `dec_path` | The lane FIFO words carry a number per matrix through the decoder, including the cut matrix of the errors case |
| `xcheck` | `lb_matrix` and `lb_offset` are among the fields that must be known at a commit |

`python3 tests/dec/run.py` passed every unit on 91d02de. The clean case
committed the matrix-end header as line 2 of frame 0 with matrix 0 and
w = 7,727. Each new check failed once on a fault planted in a copy of `rtl/`:

| Planted fault | Check | Failure |
|---|---|---|
| Beat 0's bits stored as number bits 3:2 | deinterleaver | `event 0 is ('B', ['1', '0', '640', ...]), expected ('B', ['1', '0', '7c0', ...])` |
| Tag bits 10:7 dropped in the descrambler | descrambler | `event 4096 ... '000' ..., expected ... '080'` |
| Held header bytes placed in the completing beat's matrix | container_demux | `event 3077 is ('C', ['2', '0', '0', '1', '7727']), expected ('C', ['2', '0', '0', '0', '7727'])` |
| w one too large | container_demux | `event 1025 is ('C', [..., '7642']), expected ('C', [..., '7641'])` |

The chain bench (`tests/chain`) puts the matrix's place in the camera's
stream, modulo 16, in bits 35:34 of beats 0 and 1 and checks tag bits 10:7 of
every decoded codeword. It passed 24 of 24 cases as expected, the two listed
misses among them, and with the deinterleaver fault above its clean case
failed with `codeword 0 of matrix 1: matrix number 0`.

### Not checked

The arrival word is only compared with our own reading of the formula, not
with the camera model's pin record, which the top-level timestamp tests will
use. Hold and timing in context were not run for this change.
