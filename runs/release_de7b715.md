# Release run of de7b715, the register and status mends

`make full JOBS=8 PNR_JOBS=4` in a fresh `git clone` of de7b715, with an
empty HOME, an empty `build/` and only /usr/local/bin, /usr/bin and /bin on
PATH. It passed from end to end with exit code 0 in 71 min 32 s. Coverage
ran in a second clone beside it (`runs/coverage_de7b715.md`).

de7b715 carries the mends of four register faults and of one more cause of
the same kind:

| Register | Fault at the pins | Mend |
|---|---|---|
| RX_STATUS | Kind and length of the last message kept over a sys reset (0x00380045 after a 1 us RESET_N) | `control_upstream` resets both |
| TABLE_COMMAND | Values 5, 6, 0x101 and 0x80000002 read or wrote the entry | Decoded from all 32 bits |
| TABLE_ENTRY_LOW and HIGH | An entry removed by a host write read back its address and camera | A host write with the valid bit clear stores zero |
| STATUS bit 3 | Set while the lane was held in reset (clock out of range, in qualification, after power-up) | Set only while the aligner searches or deskews |
| Lane, dec and RGMII pushed fields | A push toggle left at 1 before a sys reset passed for a push after it and brought back the old snapshot with stale clear | The toggle synchronizer and its seen flop run through the destination's reset |

| Stage | Result |
|---|---|
| `ci` | Lint with the pin plan check and the 254 frozen LOCATE and IOBUF lines; unit tests 0 failures (`spi_regs` 145, `video_port` 819, `clock_monitor` 63, address table 8,089 checks among them); chain 24 of 24 as expected; CI set 43 of 43, with `rx_status_reset`, `table_command_values`, `table_entry_removed` and `searching_in_lane_reset` new; four-state 75,055 checks; synthesis; 2,709 structural crossings; region table 57 of 57 rules; pack; flow checks; planted bugs M01 to M05 caught |
| `pnr` | Seeds 1, 3 and 4 meet every clock with every check passing. Seed 2 misses sys_clk (121.04 MHz against 125). `seed_summary` passes (committed seed and two others) |
| `bitstream` | Seed 1 packs: 2,229,065 bytes, SHA-256 43f921a90476e4b61ea2921e7b621a1a77d813ccfd464a061a30e4458f455e09 (not kept) |
| `fulllength` | Worst latency 127.373 us after each port's first line and 130.965 us for a first line after a switch; 98.294 to 98.327 Mpixel/s; 3,901 frames on RGMII, all tagged, 401.885 Mb/s; timestamp error +5.9, -12.6, +0.7 and -11.2 ns; 776 s |
| `worstcase` | `lost_lines_latency` 138.408 to 138.422 us (bound 148.6), `switch_latency` 144.955 us worst (bound 145.2), `recovery_worst` 1,572.9 us (bound 1.89 ms) |
| `framer-long` | 3.000 s, 35,451 frames and 52,817 messages, none wrong or aborted, Ethernet 81.91 % of blocks |
| `gate` | `clean` passes on the synth_ecp5 netlist, 772.4 us in 90.7 s |

```
seed      dec_clk      sys_clk  lane_clk[0]  lane_clk[1]  lane_clk[2]  lane_clk[3] rgmii_rx_clk  hold ns nextpnr    timing crossings  pin_plan floorplan  result
   1       134.64       125.34       199.32       225.38       205.21       219.06       167.90    0.324       0         0         0         0         0  pass (committed)
   2       130.91       121.04       207.21       200.04       177.37       217.77       158.25    0.243       1         1         0         1         0  FAIL
   3       133.82       130.12       215.70       179.40       176.83       194.25       151.10    0.243       0         0         0         0         0  pass
   4       133.58       141.08       213.58       194.59       186.32       211.69       172.98    0.243       0         0         0         0         0  pass
seed_summary: committed seed 1 passes, 2 of 3 other seeds pass: pass
seed_summary: 3 of 4 seeds pass every check
```

Hold: 97,242 register inputs per seed with the 0.084 ns skew bound. Crossings:
2,709 paths with routed delays on every seed, none failing. Seed 2's pin plan
check fails only because it reads nextpnr's error line. The floorplan report
held 89, 92, 93 and 90 of 100 rules.

## Cause and fix

Seed 2's worst sys_clk path, and seed 1's at 7.98 ns, is the merge's grant:
an upstream FIFO's flag crosses the device into `eth_transmit`, is picked by
the grant index, and reaches the clock enable of the transmit byte's flops
through five LUTs.

```
Info:   clk-to-q  0.40  0.40 Source camera[3].u_ethernet_up.valid_TRELLIS_FF_Q.Q
Info:    routing  2.16  2.55 Net up_valid[3] (112,42) -> (84,32)
...
Info:      setup  0.00  8.26 Source u_transmit.tx_en_..._TRELLIS_FF_Q.CE
Info: 1.29 ns logic, 6.97 ns routing
```

50d94d2 picks the granted camera's valid, last and reset by the one-hot
`up_read` instead of the grant index, so the flags reach `take` through two
LUTs instead of three. Its outputs are unchanged (the commit message gives
the equivalence check). The release run of 50d94d2 is in
`runs/release_50d94d2.md`.

Seeds 3 and 4 have a different worst sys_clk path, from a lane push's seen
flop through the stale bit into the register block's health counters (7.69
ns on seed 3, with a 2.75 ns route from the camera's push to the register
block).

`runs/placement_de7b715_seed1.png` is seed 1.
