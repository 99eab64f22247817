# spi_regs out of context with register map 1.1

The register block grew by the MDIO master, the MAC counters, the address
table access, the camera Ethernet and static address registers and the four
control mailboxes with their TX_DATA block RAM. It was synthesized alone and
placed and routed with sys_clk at 167 MHz, a third above its running clock.
The command is `tests/sys/ooc/run_ooc.sh` with `BUILD` set (the same as
`make -C tests/sys ooc`), on b65c92a before the change and on c11880d and
d6ac461 after it. Seeds 2 and 3 were run by hand with the script's nextpnr
command and `--seed 2` and `--seed 3`.

## Result

| Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| b65c92a, map 1.0 | 220.3 MHz | not run | not run |
| c11880d, map 1.1 | 138.6 MHz, fail | not run | not run |
| d6ac461, map 1.1 | 167.9 MHz | 179.3 MHz | 179.4 MHz |

| Commit | LUT4 | CCU2C | FF | LUT4 equivalents | Estimate | DP16KD | Estimate |
|---|---|---|---|---|---|---|---|
| b65c92a | 2,137 | 77 | 832 | 2,291 | 2,500 | 0 | 2 |
| d6ac461 | 3,654 | 100 | 1,475 | 3,854 | 2,500 | 1 | 2 |

The register block is now about 1,350 LUT4 equivalents over its estimate of
2,500, and about 1,850 over with the five clock monitors. Most of the growth
is read multiplexer. The new registers add some 1,600 readable bits (eight
32-bit words per camera, ten global words, and the mailbox status and data
words), and the AND-OR form still costs about 0.7 LUT4 per bit. The MDIO
master, the table access and the mailbox copy take the rest. The TX_DATA
storage is one DP16KD in its 512 x 36 mode.

## Cause and fix

The first run missed sys_clk on the TX_DATA block RAM. A DP16KD without its
output register takes 4.1 ns from clock to data, and the mailbox's read
select followed it in the same cycle.

```
Info:   clk-to-q  4.10  4.10 Source u_mailbox.tx_data_ram.0.0.DOA1
Info: 4.82 ns logic, 2.40 ns routing
ERROR: Max frequency for clock 'sys_clk': 138.60 MHz (FAIL at 167.00 MHz)
```

We now register the block output in the fabric before any logic, as the
video line buffer does, and join TX_DATA to the read data one stage later. To
keep the copy within 17 cycles of the TX_CONTROL write, word 0 is read ahead
while TX_CONTROL is shifted in, and the strobe cycle reads word 1. Yosys also
put a transparency mux between the block and the new register, because the
RAM was written and read in one process. A word read in the cycle it is
written is never used here, so the memory carries `no_rw_check`, which removes
the mux. With that, seed 2 failed to improve on 169.2 MHz, on the path from
the written length through the free-space compare into the clock enables of
the queue word. Only `copying` and `queue_write` now wait for the send checks,
and the rest of the copy state loads in every idle cycle.

The remaining critical path on seed 1 is the block RAM's own clock to output
and the route to its fabric register, with no logic between.

```
Info:   clk-to-q  4.26  4.26 Source u_mailbox.tx_data_ram.0.0.DOB13
Info: 4.26 ns logic, 1.69 ns routing
Info: Max frequency for clock 'sys_clk': 167.95 MHz (PASS at 167.00 MHz)
```

## Not checked here

The margin on seed 1 is 0.9 MHz and rests on where the placer puts the
registers behind the DP16KD. At the running 125 MHz the same path has 2 ns of
slack. Out of context nextpnr has no global clock network and no I/O buffers,
and input ports are not timed, so the paths from queue_free, table_busy and
rx_read_word in the other units are only timed once the block is wired into
bridge_top. The full design was not placed and routed with these changes.

## Send decision a cycle after the write, 4a0e619

In the release run of 6d644e6 the mailbox's send check was the worst sys_clk
path of seeds 1 and 2 (`runs/release_6d644e6.md`). It ran from the SPI
slave's address register through the camera select, the compare of that
camera's free words with the message length and the refusal to the first
queue write, all in the strobe cycle. The next SPI access is at least 32 SCK
periods away, so nothing needs the decision in that cycle. The strobe cycle
now only registers the request, the camera, the legal-length flag, that
camera's free words and the words needed, and the decision is taken from
those flops in the next cycle. The copy therefore ends 18 cycles after the
TX_CONTROL write instead of 17, and the register map says so.

Both commits were run the same way, 1541fdf from a `git archive` and 4a0e619
in its worktree: the Yosys command of `tests/sys/ooc/run_ooc.sh` for
`spi_regs`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --pre-pack tests/sys/ooc/spi_regs_clocks.py --seed N
--report ... --detailed-timing-report` for seeds 1 to 4, three at a time.
The send-check column is the latest arrival at the `copying` and
`queue_write` flops in the detailed report.

| Seed | 1541fdf fmax | 4a0e619 fmax | 1541fdf send check | 4a0e619 send check |
|---|---|---|---|---|
| 1 | 177.87 MHz | 178.95 MHz | 5.03 ns | 4.29 ns |
| 2 | 179.60 MHz | 180.05 MHz | 5.21 ns | 4.17 ns |
| 3 | 174.58 MHz | 180.93 MHz | 5.27 ns | 3.97 ns |
| 4 | 180.08 MHz | 180.60 MHz | 5.16 ns | 4.80 ns |

Out of context the send check was never the worst path, because the address
register and the framers' queue counts sit close by. The worst paths are now
the TX_DATA block RAM into its fabric register (seeds 1 and 2, 4.26 ns of
clock to output and 1.33 ns of routing) and the register write decode into
the clock enables of the global registers (seeds 3 and 4, 1.12 ns of logic
and 4.41 ns of routing on seed 3).

```
Info: Max frequency for clock 'sys_clk': 180.93 MHz (PASS at 167.00 MHz)
```

| Commit | LUT4 | PFUMX | L6MUX21 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|
| 1541fdf | 3,774 | 399 | 75 | 101 | 1,548 | 1 |
| 4a0e619 | 3,942 | 483 | 161 | 101 | 1,567 | 1 |

The 19 new flops are the registered request. This synthesis runs
`synth_ecp5` without `-nowidelut`, as `run_ooc.sh` does. Where the 168 extra
LUT4 and the extra wide multiplexers come from was not traced.

The full design was not placed and routed with this change, so whether seed
2's sys_clk now meets 125 MHz in context is not known.

## Register map 1.2, time counter, frame and VLAN registers

The register block gained TIME_COUNT (a 64-bit counter with its load and the
copy of the high half), MAC_VLAN_DROPS, and per camera VLAN_TAG, the frame
registers with their read copies and VLAN_EVENTS. A read of a low half now
takes its copy when the word is fetched and shows it only once the host has
clocked in the word's first bit, for which `spi_slave` gives two more pulses.
Both commits were run like 4a0e619 above: cddbf2d (the RTL of release 1.0)
from a `git archive`, and e172da4 in its worktree, with the Yosys command of
`tests/sys/ooc/run_ooc.sh` for `spi_regs` and nextpnr on seeds 1 to 4, three
at a time.

| Seed | cddbf2d | e172da4 |
|---|---|---|
| 1 | 178.95 MHz | 179.34 MHz |
| 2 | 180.05 MHz | 167.62 MHz |
| 3 | 180.93 MHz | 169.29 MHz |
| 4 | 180.60 MHz | 172.50 MHz |

| Commit | LUT4 | PFUMX | L6MUX21 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|
| cddbf2d | 3,942 | 483 | 161 | 101 | 1,567 | 1 |
| e172da4 | 4,433 | 487 | 159 | 173 | 3,071 | 1 |

The base figures repeat those of 4a0e619 to the hundredth. The 72 new CCU2C
are the time counter (32) and the five 16-bit VLAN counters (40). Most of the
491 new LUT4 are read multiplexer for 592 new readable bits and the load
multiplexer of the counter. The 1,504 new flops are the counter with its
staged and copied halves (some 210), and per camera the latched frame (96),
its read copies in three steps (192), VLAN_TAG and VLAN_EVENTS.

Every seed still passes. Seed 1 ends as before on the TX_DATA block RAM into
its fabric register (4.26 ns logic, 1.31 ns routing). Seeds 2 and 3 end on
the register write decode into the clock enables of a camera's static
address, now with more routing than the same path had in the base:

```
Info: 1.24 ns logic, 4.72 ns routing
Info: Max frequency for clock 'sys_clk': 167.62 MHz (PASS at 167.00 MHz)
```

Seed 2 keeps 0.6 MHz of margin. None of the new paths is the worst on any
seed, and the time counter's carry chain does not appear among them. The
frame inputs from the ports, TIME_COUNT's fanout to the ports and mark tables,
and the VLAN ports are timed only in the whole design, which was not placed
and routed with this change.
