# Place and route of e6803fb: training search, PLL A divider and dec_clk margin

`make pnr PNR_JOBS=4` on the integration tree of e6803fb, which holds the new
eye training search, PLL A at VCO 500 MHz with CLKOP_DIV 4 and the registered
write request of the control FIFO, with nextpnr-ecp5 on seeds 1 to 4,
`--placer static`, no placement regions and no allow-fail option, then the
clock network, timing with hold, crossing, pin plan and floorplan checks of
each seed. The four seeds took 39 min side by side, with the machine shared.

```
seed      dec_clk      sys_clk  lane_clk[0]  lane_clk[1]  lane_clk[2]  lane_clk[3] rgmii_rx_clk  hold ns  result
   1       112.52       143.00       217.39       189.14       222.22       220.22       144.80    0.243  pass (committed)
   2       115.82       142.78       211.64       232.88       209.29       218.05       152.53    0.243  pass
   3       109.33       127.98       206.10       192.75       226.96       183.82       161.42    0.324  pass
   4       129.48       126.87       176.24       238.55       207.17       215.70       140.00    0.243  pass
seed_summary: 4 of 4 seeds pass every check
```

| Clock | f1630de (release 1.0) | e6803fb |
|---|---|---|
| dec_clk (90) | 100.14 to 109.19 | 109.33 to 129.48 |
| sys_clk (125) | 136.52 to 140.85 | 126.87 to 143.00 |
| lane clocks (150) | 192.49 to 227.53 | 176.24 to 238.55 |
| rgmii_rx_clk (125) | 142.49 to 154.01 | 140.00 to 161.42 |

dec_clk now keeps 18 % of its period at the least (seed 3, 9.15 ns), and no
dec_clk path is within 15 % of the 11.1 ns period on any seed. Its worst
paths are now the dec reset's fan-out into the status counters (seeds 1 and
3, 8.89 and 9.15 ns with a 3.35 ns route), the line buffer's write count
(seed 2) and the control unit's new request register (seed 4, 7.72 ns). The
upstream FIFOs' write sides, the release's worst, arrive by 6.9 ns.

sys_clk lost margin on seeds 3 and 4 (127.98 and 126.87 MHz, 2 % to spare)
with no sys_clk logic changed. Both worst paths start at a camera's Ethernet
reset and cross the device with a long route: the merge's abort of a frame
whose upstream FIFO is reset (seed 3, `u_ethernet_up.in_reset` to the
transmit frame counter's enable, 3.00 ns of route) and the downstream FIFO's
discard on a reset (seed 4, `camera_ethernet_rst` to `read_available`). The
same paths appeared in the release run at 7.15 to 7.19 ns and are the first
to register for the later release, which adds logic to both units.

Hold: 81,720 register inputs per seed with the 0.084 ns skew bound, worst
0.243 ns (block RAM address inputs). Crossings: 2,621 paths on every seed,
none failing. The pin plan check and the floorplan report passed on every
seed. Synthesis: 55,883 LUT4 sites (67 %) and 130 DP16KD.

`runs/placement_e6803fb_seed1.png` is seed 1. Not run on this commit: the
bitstream, the full-length, worst-case, long framer and gate-level runs.
