# Place and route of fe91606, the downstream reset path removed

`make pnr PNR_JOBS=4` in a fresh `git clone` of fe91606 with an empty HOME,
nextpnr-ecp5 on seeds 1 to 4 with `--placer static` and no allow-fail
option. fe91606 differs from 84eb8e6 (`runs/release_84eb8e6.md`) only in
`eth_downstream`, whose keep decision no longer takes the camera's Ethernet
reset. Seeds 1, 2 and 4 were routed and checked (`make pnr-check-seedN`, the
same checks `make pnr` runs) while seed 3 was still routing. Seed 3 had not
finished routing after 55 min when this record was written, so it has no
figure here.

| Seed | dec_clk | sys_clk | lane clocks | rgmii_rx_clk | Hold slack | Checks |
|---|---|---|---|---|---|---|
| 1 | 113.31 | 136.76 | 173.91 to 209.47 | 171.59 | 0.243 ns | all pass |
| 2 | 127.19 | 145.84 | 174.61 to 210.66 | 167.93 | 0.243 ns | all pass |
| 3 | not finished | | | | | not run |
| 4 | 133.19 | 132.08 | 182.48 to 208.59 | 164.39 | 0.243 ns | all pass |

Each checked seed: hold over 97,219 register inputs with the 0.084 ns skew
bound, 2,709 crossings with routed delays and none failing, the pin plan
check and the floorplan report (93, 88 and 94 of 100 rules) passing.

Seed 1's sys_clk went from 124.24 to 136.76 MHz. The downstream FIFO's reset
path no longer appears. The worst sys_clk path on seeds 1, 2 and 4 is now
the merge's grant from camera 0's upstream `valid` into the transmit enable
and tag drop flops (6.86 to 7.57 ns), and the worst dec_clk paths are the
dec reset's fan-out into the status counters (seeds 1 and 4) and the key
equation solver's ring (seed 2, a 4.21 ns route).

The committed seed packs: `ecppack` of seed 1 gives 2,229,065 bytes, SHA-256
ba3c5828b9502e204fa484aa85533860d0e5240096857e599405fca271ab94d5 (not kept).
`runs/placement_fe91606_seed1.png` is seed 1.

Not run on fe91606: CI as a whole (the downstream and reset tests
`downstream_fifo_reset`, `reset_sys_ethernet`, `downstream_delivery`, `vlan`,
`reset_each` and `tests/eth` passed on it), the full-length, worst-case, long
framer and gate-level runs, and coverage.
