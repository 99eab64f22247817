# Unit tests of frame timestamps and VLAN tags

Six testbenches check the logic that release 1.1 adds, each written from the
specification (Frame timestamps), the interface document (Frame timestamp
words, Receive, VLAN tags) and the register map. None of their expected
values comes from the RTL, apart from ``video_port``'s parameter D_CAPTURE,
which the port test reads from the instance because the specification leaves
its value to the RTL.

| Target | Testbench | Unit |
|---|---|---|
| `make -C tests/sys stamp_marks` | `tests/sys/tb_stamp_marks.sv` | `stamp_marks` |
| `make -C tests/sys video_stamp` | `tests/sys/tb_video_stamp.sv` | `video_port` with a modelled mark table and time counter |
| `make -C tests/sys regs_stamp` | `tests/sys/tb_regs_stamp.sv` | `spi_regs` over SPI |
| `make -C tests/eth eth_vlan_transmit` | `tests/eth/tb_eth_vlan_transmit.sv` | `eth_transmit` |
| `make -C tests/eth eth_vlan_receive` | `tests/eth/tb_eth_vlan_receive.sv` | `eth_receive`, `eth_downstream`, `eth_address_table` |
| `python3 tests/dec/stamp.py` (`make unit-dec-stamp`) | `tests/dec/tb_dec_stamp.sv` | `dec_path` |

`make unit` runs all six. The units came from three lines of development that
were not merged when the tests ran, so each was run against a copy of `rtl/`
with the new files of one commit laid over it (`RTL=` for the sys and
Ethernet targets, `--rtl` for `stamp.py`).

## Results

| Test | RTL | Checks | Failed |
|---|---|---|---|
| `stamp_marks` | sys side at e172da4 | 65 | 2 |
| `video_stamp` | sys side at e172da4 | 1,321 | 245 |
| `regs_stamp` | sys side at e172da4 | 106 | 0 |
| `stamp` (dec) | dec side at acf0eca | 66 | 0 |
| `eth_vlan_transmit` | Ethernet at b8b447a | 246 | 0 |
| `eth_vlan_receive` | Ethernet at b8b447a | 261 | 0 |
| all six | dec side at e66bd6b, sys side at c8f14cc and Ethernet at b8b447a together | 2,065 | 0 |
| `eth_vlan_transmit`, `eth_vlan_receive` | Ethernet at 6da0958 | 246, 261 | 0 |

Against the RTL of release 1.0 every one of them fails, as it must:
`stamp_marks` has no source, `video_stamp` finds no D_CAPTURE and
`eth_vlan_receive` no VLAN ports, `regs_stamp` fails 139 of 176 checks,
`eth_vlan_transmit` 194 of 268 and `stamp` 19 of 66 (every line commits, with
lb_matrix and lb_offset read as zero).

The failures at e172da4 were these.

- `video_stamp`: every blank frame carried TIME_COUNT of the cycle before VFV
  rose, one count low, and a blank frame whose VFV rose in the cycle of a
  load carried the old count (0xA302 where 0x1_FFFF_0000 was loaded). The
  specification gives TIME_COUNT in the cycle VFV rose, and the register map
  gives the loaded value for a stamp in the cycle of the load.

```
FAIL 121960.0 ns: video_stamp: first blank frame: stamp 0000000000000042 flags 03, expected 0000000000000043 (TIME_COUNT at the rise) and 03
FAIL 455272.0 ns: video_stamp: blank frame whose VFV rose 0 cycles after a load: stamp 000000000000a302 flags 03, expected 00000001ffff0000 (TIME_COUNT at the rise) and 03
```

- `stamp_marks`: a toggle change seen by the first sys_clk edge after a sys
  reset made no mark, because the mark table ignored the synchronized toggle
  for three cycles after the reset. A change after the reset ends is a mark
  like any other.

```
FAIL 2692232.0 ns: stamp_marks: first cycle after reset, toggle to 0: mark 51 entry 4 holds ffffffffffff0000 epoch 0, the time of no edge near the toggle
```

Both pass at c8f14cc. Every camera-frame stamp and flag of `video_stamp`
(VALID at arrival words 130 to 7,727, RELOADED after loads forward and back,
NO_MARK at 70,000 and 2^32 + 5 cycles, NO_LINE0 for a lost line 0 and for a
frame joined at line 3) was right at e172da4 already.

## Planted expectations

Each test takes a fault name (`+fault=NAME`, or `--fault` for `stamp.py`)
that moves one expected value. `tests/cases/planted.tsv` lists 56 of them, at
least one for every check, and `make planted` runs them all and fails unless
every run fails. Against the three commits together the base runs pass, and
all 56 planted runs failed, each in the check it names, for example:

```
PASS stamp_marks first: FAIL 2692232.0 ns: stamp_marks: first cycle after reset, toggle to 0: mark 51 entry 4 holds 0000000000000003 epoch 0, the time of edge 2 after the toggle, expected 3 (1 to 4)
PASS regs_stamp latch: FAIL 47544.0 ns: regs_stamp: TIME_COUNT low fffffc94 then high 00000005 after the carry, expected high 5
PASS eth_vlan_receive pad: FAIL 2000.2 ns: eth_vlan_receive: camera 0 got frame 1, 64 bytes untagged, expected frame 1, 64 bytes untagged with a bad FCS
PASS stamp word: FAIL stamp: line 0 of frame 3 at block 63 offset 237 of matrix 1: flagged 0, lb_matrix 14 lb_offset 7727, expected 0, 14 and 7728
planted: 56 caught, 0 missed
```

The planted runs took 7 min 14 s. They are not part of CI.

## Time

The unit suites ran with `make -j4` (the CI runs them at `-j7`) from clean
build folders on the shared machine, with load averages of 15 to 28 from
other work.

| Run | Wall | CPU (user) |
|---|---|---|
| Every unit suite, release 1.0 tree | 513 s | 1,578 s |
| Every unit suite, these tests merged with the three commits | 630 s | 2,012 s |
| The six tests alone, built and run one after another | 307 s | 438 s |

The merged tree also carries the other commits' own test changes, so the
117 s of wall time it adds is an upper bound for these tests. Each
simulation takes 0.5 to 2 s (`dec_path` 5 s); the rest is the Verilator
build, at `-O1` as the decode benches have it.

## Not checked

- The lane side's mark toggle and number, and the delay from the pins to
  the mark, are not tested here. The port test reads D_CAPTURE from the
  instance, so it checks the arithmetic of the stamp and not the value.
- A read of TIME_COUNT_LOW in the cycle of a load cannot be made over SPI and
  is not tested. The frame registers and the frame count over a sys reset in
  mid-run are not tested; the count is checked from the reset at the start.
- The port test's mark table is a model that answers one cycle after
  lookup_matrix, and the mark table test drives the time counter from the
  testbench; the two units and the register block are not run together here.
- The merge test assumes that the merge starts a frame's preamble within 40
  cycles of the start of its read, for the case of a VLAN_TAG write during
  the read of a self-tagged frame.
- The arrival-word test uses one stream of ten matrices with 27 placed
  headers, one lane-side cut and one dec reset, and lb_ready always high.
