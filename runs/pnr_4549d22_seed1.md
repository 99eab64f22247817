# Place and route of the sys side of frame timestamps, 4549d22, seed 1

4549d22 adds the mark tables, the ports' stamp logic and the 1.1 registers to
release 1.0, with the lane marks, the line offsets and the VLAN drop inputs
tied to zero in `bridge_top`. We ran `make synth`, then `make pnr-seed1` and
`make pnr-check-seed1` in the worktree, which is nextpnr-ecp5 0.11.1 with
`--placer static --seed 1` and no allow-fail option, followed by the clock
network, timing with hold, crossing, pin and floorplan checks. Seeds 2 to 4
were not run, and no bitstream was packed. Every check passed.

| Clock | f1630de seed 1 | 4549d22 seed 1 |
|---|---|---|
| sys_clk | 139.14 MHz | 131.32 MHz |
| dec_clk | 107.94 MHz | 104.42 MHz |
| lane clocks | 192.49 to 223.56 MHz | 217.77 to 226.19 MHz |
| rgmii_rx_clk | 154.01 MHz | 132.43 MHz |
| Hold, worst slack | 0.324 ns | 0.243 ns (dec_clk), 93,168 inputs |
| Crossings | 2,621 paths | 2,689 paths, none failing in routed delay |
| Floorplan report | 88 of 100 rules | 92 of 100 rules |

The worst sys_clk path is the merge's read strobe into camera 0's upstream
Ethernet FIFO, with a 3.10 ns route:

```
sys_clk  131.32 MHz  7.62 ns  u_transmit.up_read_TRELLIS_FF_Q_1
                              -> camera[0].u_ethernet_up.last_TRELLIS_FF_Q.DI
```

The new paths with the least margin are those of the strobe cycle, in which
a port gives its stamp straight from TIME_COUNT. The latest arrival is
7.09 ns at camera 3's held stamp and 6.35 ns at the register stage in
`bridge_top` that feeds the register block. The stamp add inside a port
arrives at 5.96 ns, and TIME_COUNT's own carry chain at 5.19 ns. The 68 new
crossing paths are the slot records' matrix number and arrival offset, four
ports of 17 bits, and the mark inputs carry no crossing while they are tied
to zero.

## Not checked here

Only seed 1 was run, so the release rule of the committed seed and one more
is not shown. The marks, offsets and VLAN units were not connected, so
their paths and the mark crossings were not placed. sys_clk lost 7.8 MHz
against release 1.0 on this seed, and the worst path is not in the new logic.
