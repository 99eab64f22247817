# Ethernet units and packet FIFOs out of context

Each Ethernet unit was synthesized alone and placed and routed with
nextpnr-ecp5 for the LFE5U-85F-8BG756 at 167 MHz, a third above sys_clk and
rgmii_rx_clk. The command is `tests/sys/ooc/run_ooc_ethernet.sh` with `BUILD`
and `SEED` set. The script now covers `eth_downstream` and `eth_receive` as
well as `eth_transmit` and `eth_address_table`, and times both clocks of
`eth_receive`.

## Cause

With the packet FIFOs' free count and full flag registered from the next
pointers, the late write accept (and in the sync FIFO the read accept) went
through the pointer increment, a subtract and a zero compare before the
flag's register. That is three carry chains in series behind a signal that
comes from the writer's own logic. The receive FIFO's write side reached only
115 MHz in `eth_receive`, below even the 125 MHz of rgmii_rx_clk, and the
FIFO alone made 127 MHz on its write clock.

## Fix

Both FIFOs now take every candidate for the next free count and full flag
from registers (free count after no write, after one write, and after a
rollback to the committed pointer), so the accept, commit and discard only
drive the final select. The sync FIFO steps its free count by the two accepts
instead of subtracting pointers. Both versions were run cycle for cycle
against the previous ones on random traffic with resets, with no difference,
and the Ethernet unit tests pass.

## Result at 167 MHz (MHz)

| Unit | Clock | main | Registered flags | Fixed, seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| eth_transmit | clk | 221.4 | 221.4 | 221.4 | 225.3 | 231.6 |
| eth_address_table | clk | 177.2 | 179.3 | 179.3 | 183.5 | 184.0 |
| eth_downstream | clk | 138.5 | 130.9 | 176.6 | 174.4 | 173.3 |
| eth_receive | rx_clk | 119.0 | 115.5 | 173.2 | 180.8 | 169.9 |
| eth_receive | sys_clk | 156.0 | 181.9 | 161.5 | 183.0 | 183.4 |
| return_framer | clk | 158.1 | 116.3 | 169.5 | 173.5 | 170.9 |

The main and registered-flags columns are seed 1. The return framer was run
with the commands of its own record. `eth_downstream` grows from 392 to 588
LUT4 for its four FIFOs, and `eth_receive` from 330 to 348.

```
PASS eth_receive rx_clk: 173.16 MHz against 167 MHz, 348 LUT4, 2 DP16KD
FAIL eth_receive sys_clk: 161.45 MHz against 167 MHz, 348 LUT4, 2 DP16KD
```

## Still failing

`eth_receive` misses 167 MHz on sys_clk with seed 1. The path is the receive
FIFO's block RAM output into the prefetch register, 4.26 ns of clock to
output and 1.63 ns of routing from a DP16KD placed 15 rows away. Seeds 2 and
3 place the two block RAMs together and pass. The cure is the DP16KD output
register, which would change the FIFO's read latency, and it was not made.

## VLAN tags, 257bef6 against cddbf2d

The merge and MAC gained the VLAN tag functions of release 1.1: the tag and
the tag check in `eth_transmit`, the 1,522-byte limit in `eth_receive`, and
tag removal, padding, a second CRC-32 and the VID compares in
`eth_downstream`. We ran `tests/sys/ooc/run_ooc_ethernet.sh` with `SEED` 1
to 4 and `LIMIT=1200` on 257bef6, and the same script on cddbf2d from a `git
archive`, four runs at a time. The script now places with `--placer static`,
as the release flow does, and stops a run after `LIMIT` seconds, which then
counts as a failure.

### Cause and fix

The first version of the new `eth_downstream` missed 167 MHz on every seed
with the default placer (143.2 to 152.2 MHz). Its worst path ran from the
queue's read pointer through an adder, the LUT RAM read of the end mark, the
send decision and the LUT RAM read of the data byte into the CRC register.
5cf5404 takes the new FCS from the write stage, a cycle after each byte
leaves the queue, and 257bef6 keeps the read pointer plus 3 and plus 4 in
registers of their own and the tag position in a flag. The worst path now
ends at the same send decision with one LUT RAM read and no adder.

```
Info: Max frequency for clock 'clk': 171.73 MHz (PASS at 167.00 MHz)
FAIL eth_downstream clk: stopped after 1200 s
```

`eth_transmit` drops from 217.6 to 237.4 MHz to 179.2 to 187.7 MHz. Its worst
path is now six LUTs from the tag state through the byte multiplexer (line,
deeper line tap, TPID or TCI byte) into the CRC register, 5.54 ns on seed 1,
and it meets 167 MHz on every seed.

### Result at 167 MHz, static placer (MHz)

| Unit | Clock | cddbf2d seed 1 | 2 | 3 | 4 | 257bef6 seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|---|---|---|
| eth_transmit | clk | 227.69 | 217.58 | 221.53 | 237.36 | 180.57 | 186.15 | 179.15 | 187.72 |
| eth_address_table | clk | 199.16 | 197.24 | 200.52 | 201.21 | 199.16 | 197.24 | 200.52 | 201.21 |
| eth_downstream | clk | stopped | 163.91 | 159.06 | 166.39 | 171.73 | stopped | stopped | stopped |
| eth_receive | rx_clk | stopped | stopped | stopped | stopped | stopped | 171.09 | 174.79 | stopped |
| eth_receive | sys_clk | stopped | stopped | stopped | stopped | stopped | 183.32 | 181.49 | stopped |

A stopped run is one in which the static placer had not legalized the block
RAMs after 1,200 s, its overlap staying near 25 %. Every such run is a
failure of the unit at that seed, for both commits. `eth_address_table` is
unchanged. The same netlist and seed do not always give the same figure: a
second run of `eth_receive` on seed 3 of 257bef6 gave 167.14 and 181.59 MHz.

Because so many static runs stopped, `eth_downstream` was also placed with
nextpnr's default placer, with the same command otherwise:

| Unit | Clock | cddbf2d seed 1 | 2 | 3 | 4 | 257bef6 seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|---|---|---|
| eth_downstream | clk | 163.08 | 161.26 | 159.06 | 158.73 | 169.95 | 159.36 | 172.47 | 171.35 |

In cddbf2d the worst paths are in the downstream packet FIFOs (the free count
after a rollback, and the words-waiting flag after a read). The table above
gives this unit 173.3 to 176.6 MHz with the default placer, and we did not
find out why the same FIFOs now miss. In 257bef6 seed 2 the worst path runs
from the write pointer through the queue's fill level and the end mark into
the send decision, 6.28 ns.

### Utilization

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| eth_transmit, cddbf2d | 214 | 24 | 0 | 239 | 0 |
| eth_transmit, 257bef6 | 332 | 24 | 0 | 369 | 0 |
| eth_downstream, cddbf2d | 771 | 272 | 0 | 609 | 8 |
| eth_downstream, 257bef6 | 1,066 | 278 | 3 | 775 | 8 |
| eth_receive, cddbf2d | 384 | 82 | 3 | 347 | 2 |
| eth_receive, 257bef6 | 405 | 87 | 3 | 348 | 2 |

### Not met or not checked

`eth_downstream` meets 167 MHz on one of four static seeds and three of four
default seeds, and `eth_receive` on two of four static seeds, where the other
seeds stopped. cddbf2d meets it on none of those seeds for either unit. The
units were not placed together, and the whole design was not placed and
routed with these changes.
