# RS decoder, out-of-context timing

We time one `rs_decoder` on its own at 120 MHz, which is dec_clk (90 MHz) plus a third, because the full device takes that margin back. The decoder sums four-lane syndromes while a codeword arrives. It then runs an inversionless Berlekamp-Massey solver at three cycles per step and a four-lane Chien search with Forney. The codeword waits in one DP16KD and its error words in another. The solver loop is a plain register loop (products, delta, update), and no path in the unit is multicycle or false.

## Latency

The latency is 191 dec_clk cycles (2.12 us at 90 MHz) for every codeword: a beat on the input ports in cycle n is on the output ports in cycle n + 191. In this count a lone register has a latency of 1. Cycle 0 below is the cycle in which beat 0 is on the input ports.

| Cycle | Event |
|---|---|
| 1 + b | Beat b in the input register, written to the delay memory |
| 65 | Syndromes complete, solver starts |
| 123 | Solver done (48 cycles for 16 steps, 9 for omega, 1 for the hand-over) |
| 127 + b | Error word of beat b written to the pattern memory (`ERROR_LAG` = 126) |
| 188 + b | Beat b read from both memories (`READ_LAG` = 187) |
| 190 | Decision registered, used by beat 0 in the same cycle |
| 191 + b | Beat b on the output ports |

The solver needs 58 of the 64 cycles between codewords, so back-to-back codewords never wait. A beat stays 187 cycles in the delay memory and 61 in the pattern memory, well inside their 512 words.

## Commands

From the repository root, with `build/rs/` created first:

```
yosys -q -l build/rs/yosys.log -s flow/ooc_rs_decoder.ys
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/rs/rs_decoder.json \
    --out-of-context --freq 120 --placer static --seed N --report build/rs/pnr_sN.json
```

We ran seeds 1 to 4, two at a time, on `24f0733-dirty` with the decoder sources not yet committed. Yosys was 0.69 with `read_slang`, and nextpnr-ecp5 was 0.11.1. Logs stay in `build/rs/`.

## Utilization

| Cell | Final run | Estimate |
|---|---|---|
| LUT4 | 3,448 | 6,000 LUTs |
| CCU2C | 28 | |
| TRELLIS_FF | 1,189 | |
| DP16KD | 2 | 2 |

nextpnr counts 3,534 TRELLIS_COMB (LUT4 plus the CCU2C halves). Both memories map through `$__PDPW16KD_` as 512 x 36. The Forney inversion goes through the GF(16) norm (a^-1 = a^16 (a^17)^-1). A standalone inverter built this way synthesized to 111 LUT4, against 300 for a 256-entry table.

## Run 1: block RAM output

All four seeds passed, at 144 to 152 MHz. The worst path (seed 2) started at the delay memory:

```
clk-to-q  4.26  4.26 Source delay_memory.0.0.DOB16
 routing  0.67  4.93 Net delayed[34] (64,46) -> (64,48)
   logic  0.18  5.11 Source leaving_LUT4_Z.F
 routing  0.66  5.77 Net leaving (64,48) -> (64,47)
   logic  0.18  5.95 Source out_uncorrectable_LUT4_A.F
 routing  0.69  6.64 Net out_uncorrectable_LUT4_A_Z[2] (64,47) -> (62,47)
   logic  0.18  6.82 Source out_uncorrectable_LUT4_A_Z_LUT4_D_Z_LUT4_Z_24.F
 routing  0.12  6.94 Net out_uncorrectable_LUT4_A_Z_LUT4_D_Z[29] (62,47) -> (62,47)
   setup  0.00  6.94 Source out_data_TRELLIS_FF_Q_19.DI
4.80 ns logic, 2.14 ns routing
```

The DP16KD clock-to-output is 4.26 ns when its output register is not used, and the output stage then added three LUT levels (valid gate, correction select, XOR). We now register both memory outputs once more in the fabric and read one cycle earlier (`READ_LAG` 188 to 187), so the latency stays at 191. This costs 67 flip-flops.

## Run 2: final

All four seeds passed, at 182 to 187 MHz:

```
seed 1: Info: Max frequency for clock 'clk': 182.38 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 187.30 MHz (PASS at 120.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 182.95 MHz (PASS at 120.00 MHz)
seed 4: Info: Max frequency for clock 'clk': 185.46 MHz (PASS at 120.00 MHz)
```

The worst path is now the solver update cycle, from the phase register through the operand select and one GF(2^8) multiplier into lambda:

```
clk-to-q  0.40  0.40 Source u_kes.phase_update_TRELLIS_FF_Q.Q
 routing  1.01  1.40 Net u_kes.done_TRELLIS_FF_Q_DI[1] (66,35) -> (65,30)
   logic  0.18  1.58 Source u_kes.scaled_LUT4_Z_14_A_LUT4_Z_3.F
 routing  0.81  2.40 Net u_kes.scaled_LUT4_Z_14_A[3] (65,30) -> (62,33)
   logic  0.18  2.58 Source u_kes.scaled_LUT4_Z_42_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
 routing  0.58  3.16 Net u_kes.scaled_LUT4_Z_42_D_LUT4_Z_D_LUT4_Z_D[2] (62,33) -> (62,31)
   logic  0.18  3.34 Source u_kes.scaled_LUT4_Z_42_D_LUT4_Z_D_LUT4_Z.F
 routing  0.85  4.18 Net u_kes.scaled_LUT4_Z_42_D_LUT4_Z_D[2] (62,31) -> (63,33)
   logic  0.18  4.36 Source u_kes.scaled_LUT4_Z_42_D_LUT4_Z.F
 routing  0.39  4.76 Net u_kes.scaled_LUT4_Z_42_D[2] (63,33) -> (64,31)
   logic  0.18  4.94 Source u_kes.scaled_LUT4_Z_42.F
 routing  0.55  5.48 Net u_kes.scaled[1] (64,31) -> (64,30)
   setup  0.00  5.48 Source u_kes.lambda_TRELLIS_FF_Q_60.M
1.29 ns logic, 4.19 ns routing
```

The output status registers were given a reset between the two runs, which does not change timing.

| Run | Change | LUT4 | TRELLIS_FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|---|---|---|
| 1 | Baseline | 3,442 | 1,122 | 152.25 | 144.03 | 145.62 | 151.81 | DP16KD to `out_data` |
| 2 | Memory outputs registered | 3,448 | 1,189 | 182.38 | 187.30 | 182.95 | 185.46 | Solver update |

Fmax is in MHz, and every run was constrained at 120 MHz. The lowest seed has 52 % over the target. A check run at `--freq 250` stopped with `ERROR: Max frequency ... (FAIL at 250.00 MHz)` and exit status 1.

## Functional check

This check is not part of the repository. A small Python RS(255,239) codec (encoder, Berlekamp-Massey with inverses, Chien search, Forney) gave a cycle-exact expectation for every output port, and a Verilator testbench compared the RTL against it. On the final RTL we ran 15,000 codewords in 8 runs. Four of these runs contained resets in mid-traffic, and two sent every codeword back to back. The words carried 0 to 8 random errors, 9 to 16 random errors, bursts of 1 to 11 symbols, errors at symbols 0 to 3 and 251 to 254, random and all-zero words, and words with parity-position errors chosen to give set syndromes. The last kind gave L up to 16, and L of 2 to 7 with fewer distinct roots than L (repeated roots and irreducible quadratic factors). Every beat matched, and the latency was 191 cycles throughout. The unit testbench in `tests/rs_decoder` also passed against the camera model (4,000 codewords on each of seeds 1 and 2, two resets each, 0 errors). It prints a latency of 190 because it counts from the cycle after the edge that samples beat 0. An Icarus run of 40 codewords with 3 resets showed no unknown value on `out_valid`, `out_first`, `out_last`, `out_uncorrectable`, `out_corrected` or `out_tag` from the first cycle after reset.

We saw each check fail once on a planted fault. The planted faults were a length test of 2L < r instead of 2L <= r, a root counted at the padding position (lane 3 of beat 63), and status outputs left without reset (Icarus).

## Not checked

- nextpnr-ecp5 printed no hold figure, so hold was not checked.
- Ports are not timed out of context. All outputs come straight from flip-flops. `in_valid` and `in_first` pass one LUT4 before a flip-flop, and the other inputs are registered directly.
- Timing in context, with four decoders at 90 MHz, has not been run.
- No gate-level simulation of the synthesized netlist was run.
- Icarus prints 48 `sorry: constant selects in always_* processes` notes for the package functions. They only widen the sensitivity of those processes, and the run above passed with them.

## Release 1.1: tag of 11 bits

The codeword tag grew from 7 to 11 bits for the matrix number (bits 10:7).
The decoder carries it beside the codeword through the syndrome, solver and
Chien stages to the decision register, as before, so only those registers
widened and the delay memory is unchanged. We ran the commands above on
seeds 1 to 4, once on main (cddbf2d, whose RTL is that of f1630de) and once
on the RTL of 91d02de, two processes at a time, with the same Yosys and
nextpnr-ecp5.

| Figure | cddbf2d | 91d02de |
|---|---|---|
| LUT4 | 3,448 | 3,445 |
| CCU2C | 28 | 28 |
| TRELLIS_FF | 1,189 | 1,217 |
| DP16KD | 2 | 2 |
| Seed 1 | 182.38 MHz | 182.25 MHz |
| Seed 2 | 187.30 MHz | 184.16 MHz |
| Seed 3 | 182.95 MHz | 185.70 MHz |
| Seed 4 | 185.46 MHz | 191.79 MHz |

Every run passed at 120 MHz, and on every seed the worst path is still the
solver update into `lambda`, for example on seed 1 of 91d02de:

```
Info: Max frequency for clock 'clk': 182.25 MHz (PASS at 120.00 MHz)
u_kes.delta_TRELLIS_FF_Q_7.Q -> u_kes.lambda_TRELLIS_FF_Q_53.DI, 1.29 ns logic, 4.19 ns routing
```

`tests/rs_decoder` now drives random 11-bit tags and checks all 11 bits at
the output: 3,994 codewords, 6 dropped by 2 resets, 0 errors. With bits 10:7
of the decision tag forced to zero in a copy of `rs_chien.sv` it reported
239,641 errors. Hold and timing in context were not run.
