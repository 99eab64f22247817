# Release run of 50d94d2, the merge's grant by the one-hot read

`make full JOBS=8 PNR_JOBS=4` in a fresh `git clone` of 50d94d2, with an
empty HOME, an empty `build/` and only /usr/local/bin, /usr/bin and /bin on
PATH. It passed from end to end with exit code 0 in 69 min 25 s.

50d94d2 differs from de7b715 (`runs/release_de7b715.md`) in `eth_transmit`
alone, whose take, abort and tag drop decisions now pick the granted
camera's flags by the one-hot `up_read`. Every simulated figure is the same
as on de7b715, as the equivalence of the two merges predicts.

| Stage | Result |
|---|---|
| `ci` | As on de7b715, with the CI set at 45 of 45 (`stale_status_reset` and `stale_rgmii_reset` added in f442a54) |
| `pnr` | Seeds 1, 3 and 4 meet every clock with every check passing. Seed 2 misses sys_clk (123.73 MHz against 125, 121.04 on de7b715). `seed_summary` passes |
| `bitstream` | Seed 1 packs: 2,229,065 bytes, SHA-256 8c399efea49304aa0cf1455aeedfb30e857a8f842f1964769ab03d7e5960c97a (not kept) |
| `fulllength` | 127.373 and 130.965 us, 98.294 to 98.327 Mpixel/s, 3,901 frames all tagged, 401.885 Mb/s, timestamp error +5.9, -12.6, +0.7 and -11.2 ns; 688 s |
| `worstcase` | 138.408 to 138.422 us, 144.955 us worst, `recovery_worst` 1,572.9 us |
| `framer-long` | 3.000 s, 35,451 frames and 52,817 messages, none wrong or aborted |
| `gate` | `clean` passes on the synth_ecp5 netlist, 772.4 us in 86.6 s |

```
seed      dec_clk      sys_clk  lane_clk[0]  lane_clk[1]  lane_clk[2]  lane_clk[3] rgmii_rx_clk  hold ns nextpnr    timing crossings  pin_plan floorplan  result
   1       135.35       131.58       233.75       209.07       220.65       194.17       172.92    0.324       0         0         0         0         0  pass (committed)
   2       135.72       123.73       213.81       191.02       216.68       162.44       159.90    0.243       1         1         0         1         0  FAIL
   3       124.64       140.55       220.99       234.25       179.86       210.84       147.60    0.243       0         0         0         0         0  pass
   4       130.94       149.54       213.90       224.16       156.79       205.72       162.71    0.243       0         0         0         0         0  pass
seed_summary: committed seed 1 passes, 2 of 3 other seeds pass: pass
seed_summary: 3 of 4 seeds pass every check
```

Hold: 97,242 register inputs per seed. Crossings: 2,709 paths with routed
delays on every seed, none failing. Floorplan report 92, 92, 93 and 91 of
100 rules. The merge and MAC map to 3,409 LUT4 sites (3,413 on de7b715).

## Cause and fix

sys_clk gained 6.2, 10.4 and 8.5 MHz on seeds 1, 3 and 4 and 2.7 MHz on seed
2, whose worst path is still the merge: camera 0's `up_in_reset` crosses the
device and reaches `take` in two LUTs, as intended, but three more LUTs of
the sender's abort and frame-open decisions follow before `phase`.

```
Info:   clk-to-q  0.40  0.40 Source camera[0].u_ethernet_up.in_reset_TRELLIS_FF_Q.Q
Info:    routing  2.28  2.67 Net up_in_reset[0] (18,20) -> (62,21)
Info:      logic  0.18  2.85 Source u_transmit.up_valid_LUT4_D_Z_LUT4_Z.F
Info:    routing  1.00  3.85 Net u_transmit.up_last_LUT4_B_Z[1] (62,21) -> (69,23)
Info:      logic  0.18  4.03 Source u_transmit.take_LUT4_Z.F
...
Info:      setup  0.00  8.08 Source u_transmit.phase_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.DI
Info: 1.29 ns logic, 6.79 ns routing
```

c4dd4ae forms the sender's next state for a byte taken and for none from
local flops and lets `take` select between them in the last LUT
(`runs/release_c4dd4ae.md`).

`runs/placement_50d94d2_seed1.png` is seed 1.
