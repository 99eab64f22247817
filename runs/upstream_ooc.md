# Upstream Ethernet and control units out of context

We synthesized `eth_upstream` and `control_upstream` alone with `read_slang`
of `rtl/crc32_pkg.sv`, `rtl/cdc/sync_bit.sv`, `rtl/cdc/async_packet_fifo.sv`
and the unit, then `synth_ecp5 -nowidelut`, and placed and routed them with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1`,
dec_clk at 120 MHz and sys_clk at 167 MHz, a third above 90 and 125 MHz.

## Cause and fix

The first reader of `eth_upstream` loaded block RAM data straight into its
shift register, so the DP16KD clock-to-output delay (4.26 ns) sat in front of
the byte count, `last` and `frame_ready` logic. Both write sides also used
the FIFO's free count in the commit decision, behind the Gray-to-binary
conversion and the pointer subtraction.

```
ERROR: Max frequency for clock 'sys_clk': 111.41 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'dec_clk': 116.52 MHz (FAIL at 120.00 MHz)
```

Block RAM data now only lands in a register (the spare word, or the
mailbox's landing register), and the room check uses the free count of the
previous cycle and gives up the last free word.

| Unit | Clock | Target (MHz) | First run | Final |
|---|---|---|---|---|
| eth_upstream | dec_clk | 120 | 116.52, fail | 121.97 |
| eth_upstream | sys_clk | 167 | 111.41, fail | 177.71 |
| control_upstream | dec_clk | 120 | 130.40 | 129.02 |
| control_upstream | sys_clk | 167 | 155.28, fail | 166.78, fail |

The remaining control_upstream path is the DP16KD output into the landing
register with no logic between, 4.26 ns of clock-to-output and 1.73 ns of
routing. Only the RAM's output register would shorten it, and the shared
packet FIFO does not use it.

## Utilization

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| eth_upstream | 1,105 | 70 | 0 | 521 | 2 |
| control_upstream | 351 | 39 | 8 | 297 | 1 |

## Not checked

Only seed 1 was run. The decode path was not timed again after the
demultiplexer gained the payload stream.

## Fetch decision and RAM catch register, 3c02cc3 and 0062e00

A trial that took the mailbox path off seed 2 of the release run moved that
seed's worst sys_clk path to `eth_upstream`'s fetch decision, which ended at
the packet FIFO's words-waiting flag through four routes of 1.0 to 1.8 ns
(`runs/release_6d644e6.md`). The decision summed three busy flags, one of
them an OR of the byte count, and ANDed the FIFO's idle state and its
words-waiting flag, which came from two flops. In 3c02cc3 the FIFO gives
`read_available` from one flop, computed a cycle ahead from the same
compare and idle state, and keeps `read_bin_plus` in a register, so the
words-waiting compare starts from flops without the adder. The reader uses
`valid` for a word in the shift register. The fetch decision is then one
LUT4 of `read_available`, `spare_valid`, `pending` and `valid`. Behaviour at
the FIFO's ports is unchanged, cycle for cycle.

`control_upstream` still missed 167 MHz on sys_clk on three of four seeds of
1541fdf, on the DP16KD output into the landing register with no logic
between. The landing register also fed the mailbox's LUT RAM and the header
fields, and the placer put it beside them, up to 17 rows from the RAM. In
0062e00 a catch register whose only load is the landing register takes the
RAM output, and the mailbox load runs one cycle later. We did not use the
DP16KD output register, because Yosys 0.69 does not infer it and a hand
instance would need block RAM models in every testbench that builds the
packet FIFO.

Both commits were run the same way, 1541fdf from a `git archive`:
`yosys -s flow/ooc_upstream.ys`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --pre-pack flow/ooc_upstream_clocks.py --seed N
--report ... --detailed-timing-report` for seeds 1 to 4, three at a time.

| Unit | Clock | Target | 1541fdf, seeds 1 to 4 | 0062e00, seeds 1 to 4 |
|---|---|---|---|---|
| eth_upstream | sys_clk | 167 | 185.84, 197.78, 197.12, 194.25 | 195.24, 178.00, 191.28, 198.45 |
| eth_upstream | dec_clk | 120 | 163.93, 172.83, 170.74, 173.55 | 172.06, 158.40, 166.36, 160.75 |
| control_upstream | sys_clk | 167 | 178.16, 166.67 fail, 166.72 fail, 166.61 fail | 193.61, 194.97, 194.63, 183.99 |
| control_upstream | dec_clk | 120 | 167.34, 146.28, 163.59, 157.23 | 169.00, 167.45, 164.42, 164.18 |

The latest arrival at the FIFO's words-waiting flop (1541fdf) and at
`read_available` (0062e00) in the detailed reports:

| Seed | 1541fdf | 0062e00 |
|---|---|---|
| 1 | 4.76 ns | 3.58 ns |
| 2 | 4.67 ns | 4.40 ns |
| 3 | 5.07 ns, the worst sys_clk path | 3.91 ns |
| 4 | 4.65 ns | 4.36 ns |

On every seed of 0062e00 the worst sys_clk path of `eth_upstream` is now the
DP16KD output into the spare word (4.26 ns and 0.78 to 1.36 ns of routing),
and that of `control_upstream` the DP16KD output into the catch register:

```
Info:   clk-to-q  4.10  4.10 Source u_fifo.memory.0.0.DOA8
Info:    routing  1.34  5.43 Net fifo_word[8]
Info: Max frequency for clock 'sys_clk': 183.99 MHz (PASS at 167.00 MHz)
```

| Unit | Commit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|---|
| eth_upstream | 1541fdf | 1,247 | 76 | 0 | 541 | 2 |
| eth_upstream | 0062e00 | 1,240 | 76 | 0 | 552 | 2 |
| control_upstream | 1541fdf | 463 | 44 | 8 | 316 | 1 |
| control_upstream | 0062e00 | 476 | 44 | 8 | 360 | 1 |

The changes to the packet FIFO apply to `eth_receive` as well, which was not
timed alone again. The full design was not placed and routed with these
changes.

In the full design, seeds 1 and 3 of 35477b1 then missed sys_clk on the read
loop between `control_upstream` and its FIFO, because Yosys had merged the
two words-waiting compares behind a mux on the enable (`runs/pnr_35477b1.md`).
868e900 keeps the two compares apart. `control_upstream` alone, run in the
same way:

| Clock | 868e900, seeds 1 to 4 |
|---|---|
| sys_clk | 173.97, 168.01, 174.19, 172.65 |
| dec_clk | 157.01, 170.68, 169.55, 169.03 |

Its worst sys_clk path is again the RAM output into the catch register, now
with 1.53 to 1.69 ns of routing on seeds 2 and 4, so the catch register
does not always sit beside the RAM. `eth_upstream` was not timed alone again
after 868e900.

## Tag look-ahead, 257bef6 against cddbf2d

For the merge's VLAN tag check, `eth_upstream` now holds a frame's first
three words in three stages until the fourth arrives and writes bit 35 of the
first word. Both commits were run as above, cddbf2d from a `git archive`:
`yosys -s flow/ooc_upstream.ys`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --pre-pack flow/ooc_upstream_clocks.py --seed N`,
seeds 1 and 2 only.

| Clock | Target | cddbf2d, seeds 1 and 2 | 257bef6, seeds 1 and 2 |
|---|---|---|---|
| dec_clk | 120 | 175.69, 172.21 | 169.20, 172.41 |
| sys_clk | 167 | 168.18, 187.37 | 195.69, 173.43 |

The unit grows from 1,235 to 1,268 LUT4 and from 552 to 713 flip-flops, the
stages and the registered FIFO word. Seeds 3 and 4 were not run, and neither
was `control_upstream`, which did not change.
