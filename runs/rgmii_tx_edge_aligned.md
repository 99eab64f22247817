# RGMII transmit: TXC edge-aligned from sys_clk

The I/O budgets were derived again from data-sheet figures (`doc/interface.rst`, Timing budgets). RGMII transmit had 0.1 ns of margin with TXC shifted by 90 degrees from a second PLL output (sys_clk90) and the PHY's transmit delay off. With the data sheet's duty cycle of 45 to 55 % and an output skew of 0.3 ns the hold side of that scheme comes to 0.0 ns, against the 0.3 ns a production board needs.

The 90-degree scheme was budgeted against the RGMII specification's receive setup and hold of 1.0 ns at a PHY with its transmit delay off. It kept 0.5 ns of setup and no hold margin at all. On the hold side the 2.0 ns quarter period lost 0.4 ns to the duty cycle, 0.1 ns to PLL jitter, 0.1 ns to the phase error between the two PLL outputs, 0.3 ns to output skew, 0.1 ns to the board and 1.0 ns to the PHY's hold. The interface document carried this comparison under Timing budgets, RGMII transmit, before it moved to this record.

We moved TXC to an ODDRX1F on sys_clk with D0 = 1 and D1 = 0, so each TXC edge leaves with a data change, and the PHY must now have its internal transmit delay on. The duty cycle and the PLL jitter then move TXC and the data together, and the phase error between two PLL outputs is gone with sys_clk90. CLKOS of PLL A is disabled and its frequency line left the LPF.

The testbench's RGMII PHY now models a PHY with internal transmit delay. It takes TXD and TX_CTL 1.8 ns after each TXC edge and reports a failure for every change of them from 0.9 to 2.7 ns after an edge, the window of a typical gigabit PHY with that delay on. `flow/check_pack.py` also requires every video, RGMII transmit and return-pair output to leave from an ODDRX1F on sys_clk.

## Commands

The testbench runs were made at the repository root with `make -f tb/Makefile build BUILD=$PWD/build/sim JOBS=2` and then

```
python3 tb/run_tests.py --binary build/sim/rtl/Vtb_top --list tb/tests.txt --jobs 3 \
    --logs build/sim/logs_rgmii ethernet_upstream ethernet_upstream_uniform merge_fifo_reset \
    ethernet_bad_fcs_up ethernet_dropout clean
```

on the tree of 834f699 (the budget documents and the LPF checker were being edited beside it, and the testbench reads neither). The run with the old TXC was made the same way on a copy of that tree with `rtl/bridge_top.sv` of 1541fdf, so the old RTL met the new PHY model. The pack check ran on `build/pack/packed.json` of `make synth pack`, first on the RTL of 1541fdf and then on that of 834f699.

## Old TXC against the new PHY model

```
FAIL rgmii transmit timing: TXD or TX_CTL changed 2.000 ns after the TXC edge at 414.494 us, inside the PHY's window of 0.9 to 2.7 ns
...
FAIL ethernet_upstream: 70937 failures
  rgmii transmit timing        70937
```

Every frame still decoded, because the model samples 3.8 ns after the data change and the next change comes at 4.0 ns, so only the window check catches the shifted clock. `clean` sends no RGMII frame and passed.

## Edge-aligned TXC

```
test                         result     wall s      simulated
ethernet_upstream            pass         31.3      1455.3 us
ethernet_upstream_uniform    pass         32.0      1455.3 us
merge_fifo_reset             pass         33.0      1455.3 us
ethernet_bad_fcs_up          pass         31.1      1381.5 us
ethernet_dropout             pass         35.5      1678.9 us
clean                        pass         19.2       772.4 us
6 of 6 tests passed
```

`ethernet_upstream` received 52 frames on RGMII, none with TX_ER, and the merge check matched all 52.

## Pack check

On the RTL of 1541fdf:

```
outputs from an ODDRX1F on sys_clk: 89 of 90
FAIL rgmii_txc: I/O register clocked by sys_clk90, not sys_clk
check_pack: FAIL (1 problems)
```

On the RTL of 834f699, from `make lint pack JOBS=3` (8 min 24 s):

```
outputs from an ODDRX1F on sys_clk: 90 of 90
clock constraints applied by nextpnr: 8; warnings in the log: 0
check_pack: pass (0 problems)
pin_plan: checked 126 ports against /work/wt/io-budgets/constraints/bridge.lpf, netlist build/synth/bridge.json: 0 failures
```

Utilization did not move (55,436 LUT4 sites, 130 DP16KD).

## First make ci

The first `make ci JOBS=3 CI_JOBS=3`, on 7331fbc, failed in two places.
`bench_loopback`, which loops the PHY model's receive pins into its own
transmit pins, fed it data centred on the clock, and the new window check
caught every change:

```
FAIL rgmii transmit timing: TXD or TX_CTL changed 2.000 ns after the TXC edge at 0.121 us, inside the PHY's window of 0.9 to 2.7 ns
FAIL bench_loopback: 93753 failures
31 of 32 tests passed
```

The loop now takes the receive pins at each clock edge and drives the
transmit pins from that edge on, as the bridge does. The flow test
`pack_good` failed because the output-register check found none of the
budgeted ports in its small harness and treated that as a failure:

```
pack_good                  WRONG     2.5 s  gave fail
38 passed, 1 failed
```

The check now looks for the budgeted ports that the LPF places, so a
design without them has nothing to check, and a placed port missing from
the netlist still fails. The other stages that ran passed, and the planted
bugs (`mutants`) had not started when make stopped.

The second `make ci JOBS=3 CI_JOBS=3`, on dd16e9d, passed in 8 min 37 s. Lint,
the camera model's tests, the unit testbenches and synthesis were skipped
because their inputs had not changed since they passed in the first run and
in `make lint pack`.

```
32 of 32 tests passed
check_crossings: 2621 paths between clocks (structure only, no delays), 0 failing; 12 endpoints reached from pins only are not clock crossings
check_pack: pass (0 problems)
39 passed, 0 failed
4 passed, 0 failed
```

## Before and after

| Figure | TXC from sys_clk90 | TXC from sys_clk |
|---|---|---|
| Transmit setup margin, data-sheet figures | 0.5 ns | 0.5 ns |
| Transmit hold margin, data-sheet figures | 0.0 ns | 0.4 ns |
| `ethernet_upstream` with the internal-delay PHY model | 70,937 window violations | pass |
| Outputs from an ODDRX1F on sys_clk | 89 of 90 | 90 of 90 |
| Global buffers in the packed netlist | not counted | 7 |

## Not checked

No board or PHY was measured, and every device figure marked *to confirm* in the budget still has to be read from the data sheet's tables. The hold margin of 0.4 ns assumes the data sheet's duty cycle holds for the odd output divider of PLL A (CLKOP_DIV 5). A 40 % duty cycle would leave 0.0 ns. Place and route was not run on this change.
