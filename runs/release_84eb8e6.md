# Release run of 1.1 from a clean clone, commit 84eb8e6

`make full JOBS=8 PNR_JOBS=4` in a fresh `git clone` of 84eb8e6, with an
empty HOME, an empty `build/` and only /usr/local/bin, /usr/bin and /bin on
PATH. CI passed and place and route ran on seeds 1 to 4, but seed 1, the
committed seed, missed sys_clk by 0.76 MHz, so the run stopped after `pnr`
with exit code 2 after 60 min 48 s. This run is therefore not a release.
`fulllength`, `worstcase`, `framer-long` and `gate` of the same commit ran in
a second clean clone beside it (`make fulllength worstcase framer-long gate
JOBS=4`), and the coverage run in a third.

| Stage | Result |
|---|---|
| `ci` | Lint with the pin plan check, its selftest and the LPF's 254 LOCATE and IOBUF lines as in f1630de; model tests (69); unit tests, with the new timestamp and VLAN testbenches (`stamp_marks` 65, `video_stamp` 1,321, `regs_stamp` 106, `eth_vlan_transmit` 246, `eth_vlan_receive` 261 checks, the decode-path stamp test), 0 failures; chain 24 of 24 as expected; the CI set 39 of 39 (`narrow_eye`, `timestamps`, `timestamp_breaks` and `vlan` new); four-state run; synthesis; 2,709 structural crossings; the region table (57 rules); pack; flow checks; planted bugs M01 to M05 all caught |
| `pnr` | Seeds 2, 3 and 4 meet every clock with every check passing. Seed 1 meets every clock but sys_clk (124.24 MHz against 125) |
| `fulllength` (second clone) | Two frames on four cameras, VLAN on every camera (VIDs 101 to 404, PCPs 1 to 7) and every frame's timestamp checked: worst latency 127.373 us after each port's first line and 130.965 us for a first line after a switch; ports 98.294 to 98.327 Mpixel/s; 3,901 frames on RGMII, all tagged, none with TX_ER, 99.937 to 100.033 Mb/s per camera of camera frames (100.431 to 100.525 Mb/s with tags), 401.9 Mb/s in all; worst timestamp error +5.9, -12.6, +0.7 and -11.2 ns on cameras 0 to 3; 1,077 s |
| `worstcase` (second clone) | `lost_lines_latency` 138.408 to 138.422 us (bound 148.6), `switch_latency` 144.939 to 144.955 us (bound 145.2), `recovery_worst` line 0 1,572.9 us after the clock returned (bound 1.89 ms, limit 2 ms) |
| `framer-long` (second clone) | 3.000 s through one return framer: 35,451 frames and 52,817 messages, none wrong or aborted, Ethernet 81.91 % of blocks, worst control wait 101.4 us |
| `gate` (second clone) | `clean` passes on the synth_ecp5 netlist with timestamps checked, 772.4 us simulated in 94.7 s; the second clone's four stages took 56 min 34 s |
| Coverage (third clone) | 95.5 % of 3,919 lines over the 39 CI tests (`runs/coverage_84eb8e6.md`) |

```
seed      dec_clk      sys_clk  lane_clk[0]  lane_clk[1]  lane_clk[2]  lane_clk[3] rgmii_rx_clk  hold ns nextpnr    timing crossings  pin_plan floorplan  result
   1       134.01       124.24       233.59       188.64       188.18       197.12       159.82    0.243       1         1         0         1         0  FAIL (committed)
   2       130.86       129.33       197.75       220.41       213.36       183.25       150.20    0.324       0         0         0         0         0  pass
   3       136.09       127.10       172.38       215.15       218.05       217.77       163.51    0.243       0         0         0         0         0  pass
   4       114.67       133.44       196.43       214.92       193.50       219.25       163.88    0.243       0         0         0         0         0  pass
seed_summary: committed seed 1 fails, 3 of 3 other seeds pass: FAIL
```

Hold: 97,219 register inputs per seed with the 0.084 ns skew bound, worst
0.243 ns. Crossings: 2,709 paths with routed delays on every seed, none
failing. Seed 1's pin plan check fails only because it reads nextpnr's
error line; the floorplan report held 91, 92, 90 and 93 of 100 rules.

## Cause and fix

Seed 1's worst sys_clk path is release 1.0's: camera 3's Ethernet reset
through the downstream FIFO's keep decision into its commit and
`read_available`, 8.05 ns with 6.57 ns of route (a 3.07 ns route from the
copy's commit logic to the FIFO).

```
camera[3].camera_ethernet_rst -> u_downstream.g_camera[3].u_fifo_write_discard (route 3.07 ns)
  -> u_downstream.g_camera[3].u_fifo.read_available.DI      8.05 ns, 1.48 ns logic
```

The reset needs no place in that decision. While it is high the FIFO is held
in its own reset whatever it commits, and from the next cycle the copy's
void mark carries it. fe91606 takes it out of `keep`. Its place and route is
`runs/pnr_fe91606.md`. The 1.0 release run had shown the same path at 7.15
to 7.19 ns and e6803fb at 7.88 ns.

Seed 4's worst sys_clk path is new: the merge's grant from a camera's
upstream `valid` into the tag drop decision, 7.49 ns with a 2.52 ns route.

## Utilization

`make synth`: 60,793 LUT4 sites (73 %) and 130 DP16KD. Against 1.0: lane
capture 8,503 (+4.7 %), deinterleaver 3,109 (+1.1 %), decoder 14,488
(+3.0 %), demultiplexer and FIFOs 15,373 (+3.9 %), video ports 7,441
(+58.4 %), merge and MAC 3,420 (+16.1 %), return framers 2,695, register
block 5,764 (+11.6 %). README known issue 18 gives the reasons.

Not run on 84eb8e6: the bitstream, because `make full` stops at `pnr`.
