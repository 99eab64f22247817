# Release run of c4dd4ae, release 1.1

`make full JOBS=8 PNR_JOBS=4` in a fresh `git clone` of c4dd4ae, with an
empty HOME, an empty `build/` and only /usr/local/bin, /usr/bin and /bin on
PATH. It passed from end to end with exit code 0 in 73 min 0 s, and every
clock met on all four seeds with every check passing.

c4dd4ae differs from 50d94d2 (`runs/release_50d94d2.md`) in `eth_transmit`
alone: the sender's next state is formed for a byte taken and for none from
local flops, and `take` picks one in the last LUT. The outputs are the same
cycle for cycle (the commit message gives the equivalence check), and every
simulated figure is the same as on de7b715 and 50d94d2.

| Stage | Result |
|---|---|
| `ci` | Lint with the pin plan check and the 254 frozen LOCATE and IOBUF lines; unit tests 0 failures; chain 24 of 24 as expected; CI set 45 of 45; four-state 75,055 checks; synthesis; 2,709 structural crossings; region table 57 of 57 rules; pack; flow checks 58 passed; planted bugs M01 to M05 caught |
| `pnr` | Seeds 1 to 4 meet every clock with hold, crossings, pin plan and floorplan passing |
| `bitstream` | Seed 1 packs: 2,229,065 bytes, SHA-256 92acd4c1e2b803bbd9ecbc57761510fee48063079a861a3a32c163d9f3d93841 (not kept) |
| `fulllength` | Two frames of 1,536 lines on four cameras with VLAN and timestamps: worst latency 127.373 us after each port's first line and 130.965 us for a first line after a switch; 98.294 to 98.327 Mpixel/s; 3,901 frames on RGMII, none with TX_ER, all tagged, 401.885 Mb/s; timestamp error +5.9, -12.6, +0.7 and -11.2 ns; 705 s |
| `worstcase` | `lost_lines_latency` 138.422 us worst (bound 148.6), `switch_latency` 144.955 us worst (bound 145.2), `recovery_worst` line 0 1,572.9 us after the clock returned (bound 1.89 ms, limit 2 ms) |
| `framer-long` | 3.000 s through one return framer, 35,451 frames and 52,817 messages, none wrong or aborted, Ethernet 81.91 % of blocks, worst control wait 101.4 us |
| `gate` | `clean` passes on the synth_ecp5 netlist with timestamps checked, 772.4 us simulated in 89.3 s |

```
seed      dec_clk      sys_clk  lane_clk[0]  lane_clk[1]  lane_clk[2]  lane_clk[3] rgmii_rx_clk  hold ns nextpnr    timing crossings  pin_plan floorplan  result
   1       131.22       132.00       210.57       183.59       184.47       196.58       166.56    0.243       0         0         0         0         0  pass (committed)
   2       128.06       133.96       216.83       215.19       188.11       170.79       164.74    0.243       0         0         0         0         0  pass
   3       131.41       146.97       215.19       205.68       211.73       189.79       170.39    0.243       0         0         0         0         0  pass
   4       131.54       132.61       204.04       211.10       209.34       196.23       155.59    0.243       0         0         0         0         0  pass
seed_summary: committed seed 1 passes, 3 of 3 other seeds pass: pass
seed_summary: 4 of 4 seeds pass every check
```

Hold: 97,240 register inputs per seed with the 0.084 ns skew bound, worst
0.243 ns (block RAM address pins). Crossings: 2,709 paths with routed delays
on every seed, none failing (`doc/crossing_delays.rst` is seed 1's). The
floorplan report held 90, 91, 91 and 91 of 100 rules. Synthesis gives
60,941 LUT4 sites (73 %), 130 DP16KD and 40,061 flip-flops, the merge and
MAC 3,479 LUT4 sites against 3,409 on 50d94d2.

## sys_clk against the two earlier runs

| Seed | de7b715 | 50d94d2 | c4dd4ae |
|---|---|---|---|
| 1 | 125.34 | 131.58 | 132.00 |
| 2 | 121.04 (miss) | 123.73 (miss) | 133.96 |
| 3 | 130.12 | 140.55 | 146.97 |
| 4 | 141.08 | 149.54 | 132.61 |

The merge's grant is still the worst sys_clk path on seed 1, now 7.58 ns
from camera 1's `up_in_reset` into a clock enable of the sender. The worst
paths on the other seeds are elsewhere: a video port's mode into its
delayed-bad flag (seed 2), a downstream FIFO's block RAM output into the
return framer (seed 3, 6.80 ns) and camera 0's `up_valid` into TXD (seed 4,
7.54 ns).

`runs/placement_c4dd4ae_seed1.png` is seed 1.
