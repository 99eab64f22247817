# Eye training sweep on a 29-tap eye

The lane budget leaves 1.667 - 2 x (0.32 + 0.1 + 0.05) = 0.727 ns of eye at
600 Mb/s, about 29 DELAYF taps, while the aligner's four start taps (64, 96,
32 and 0) are up to 32 taps apart. We swept one pair's phase against its
clock to find the phases where that breaks the training. The runs below were
made on a clean tree at c17aeb7, whose RTL is that of 1345523, with the
`+sweep` test of `tests/lane/lane_capture_tb.sv`. The CI sweep was repeated
on the tree of c82b6cb, which only ends a run whose lane reset is never
released, and gave the same table.

```
LANE_BUILD=$PWD/build/lane tests/lane/run_tests.sh
LANE_SWEEP_STEP=1 LANE_BUILD=$PWD/build/lane1 tests/lane/run_tests.sh
make -f tb/Makefile run TEST=narrow_eye
```

Pair 0 is delayed by 0 to 128 taps (0 to 3.2 ns) against the forwarded clock
and the other three pairs sit with tap 64 at the centre of their eye. Setup
and hold are 470.8 ps each, so every eye copy is exactly 29 taps wide, and
copies repeat every 66.7 taps. A phase passes when the link is aligned within
341.3 us and locked within 406.6 us of the lane reset release (T_align and
deskew of the recovery budget, then one matrix period and 16 headers), and
when every trained tap is within 2 taps of the centre of an eye copy that lies
whole inside taps 0 to 127.

## Results

The CI sweep in steps of 4 taps fails at 4 phases of 33. Phases 20, 52 and 84
never lock, because none of the four start taps lies in an eye copy. At phase
20, for example, the copies are taps 33 to 61 and 99 to 127, so 64, 96, 32 and
0 all fail the search and the aligner starts again from 64. A copy of the
bench that printed the aligner's start index, run with `+limit_us=3000`,
showed it going round the four start taps once every 57 us, 52 rounds in
3 ms, without locking. Phase 120 locks, but only start tap 0 lies in an eye,
and that copy (taps -1 to 27) is cut by the end of the range. The aligner
walks down to tap 0, takes it as the low edge and trains to tap 13.

```
FAIL lane sweep phase 20: no lock within 406.6 us of the lane reset release
FAIL lane sweep phase 52: no lock within 406.6 us of the lane reset release
FAIL lane sweep phase 84: no lock within 406.6 us of the lane reset release
FAIL lane sweep phase 120: pair 0 tap 13 lies in eye -1..27, which the DELAYF range cuts
PASS sweep check fails stuck_pair
PASS sweep check fails wrong_centre
46 passed, 4 failed
```

The sweep in steps of 1 tap fails at 10 phases of 129. Phases 18 to 20, 52
and 84 to 86 never lock, and phases 54, 120 and 121 train into an eye cut at
tap 0. These are listed misses until the search changes.

| Phase (taps) | Whole eye copies | Result | Tap | Centre | Aligned (us) | Locked (us) |
|---|---|---|---|---|---|---|
| 0 | 53..81 | pass | 67 | 66.7 | 62.5 | 82.0 |
| 4 | 49..77 | pass | 63 | 62.7 | 63.8 | 82.0 |
| 8 | 45..73 | pass | 59 | 58.7 | 62.5 | 82.0 |
| 12 | 41..69 | pass | 55 | 54.7 | 63.1 | 82.0 |
| 16 | 37..65 | pass | 51 | 50.7 | 63.8 | 82.0 |
| 20 | 33..61, 99..127 | fail, no lock | | 46.7 | | |
| 24 | 29..57, 95..123 | pass | 109 | 109.3 | 74.1 | 137.0 |
| 28 | 25..53, 91..119 | pass | 105 | 105.3 | 73.5 | 137.0 |
| 32 | 21..49, 87..115 | pass | 101 | 101.3 | 74.1 | 137.0 |
| 36 | 17..45, 83..111 | pass | 97 | 97.3 | 74.8 | 137.0 |
| 40 | 13..41, 79..107 | pass | 93 | 93.3 | 75.4 | 137.0 |
| 44 | 9..37, 75..103 | pass | 89 | 89.3 | 74.8 | 137.0 |
| 48 | 5..33, 71..99 | pass | 84 | 85.3 | 78.0 | 137.0 |
| 52 | 1..29, 67..95 | fail, no lock | | 81.3 | | |
| 56 | 63..91 | pass | 77 | 77.3 | 63.1 | 82.0 |
| 60 | 59..87 | pass | 73 | 73.3 | 63.1 | 82.0 |
| 64 | 55..83 | pass | 69 | 69.3 | 62.5 | 82.0 |
| 68 | 51..79 | pass | 65 | 65.3 | 62.5 | 82.0 |
| 72 | 47..75 | pass | 61 | 61.3 | 63.1 | 82.0 |
| 76 | 43..71 | pass | 57 | 57.3 | 62.5 | 82.0 |
| 80 | 39..67 | pass | 53 | 53.3 | 63.8 | 82.0 |
| 84 | 35..63 | fail, no lock | | 49.3 | | |
| 88 | 31..59, 98..126 | pass | 45 | 45.3 | 90.3 | 137.0 |
| 92 | 27..55, 94..122 | pass | 109 | 108.0 | 77.4 | 137.0 |
| 96 | 23..51, 90..118 | pass | 104 | 104.0 | 73.5 | 137.0 |
| 100 | 19..47, 86..114 | pass | 100 | 100.0 | 76.1 | 137.0 |
| 104 | 15..43, 82..110 | pass | 96 | 96.0 | 74.8 | 137.0 |
| 108 | 11..39, 78..106 | pass | 92 | 92.0 | 75.4 | 137.0 |
| 112 | 7..35, 74..102 | pass | 88 | 88.0 | 74.8 | 137.0 |
| 116 | 3..31, 70..98 | pass | 84 | 84.0 | 75.4 | 137.0 |
| 120 | 66..94 | fail, cut eye | 13 | 13.3 | 100.0 | 137.0 |
| 124 | 62..90 | pass | 76 | 76.0 | 61.8 | 82.0 |
| 128 | 58..86 | pass | 72 | 72.0 | 62.5 | 82.0 |

Where the pair locks in the 1-tap sweep, training takes 61.8 to 101.3 us to
alignment, well inside 341.3 us. Lock follows at 82.0 or 137.0 us, set by where the first
matrix start falls after deskew. The widest centring error of a passing phase
is 1.7 taps at phase 51 and 2.0 taps at phase 115 in the 1-tap sweep, at the
limit. The aligner centres on the window it finds, and a tap just outside the
eye can pass its two-frame check when the random bits happen to match.

`narrow_eye` puts camera 1's four pairs at 0.3 UI (phase 20) with the same
29-tap eye on every camera. It fails on this RTL after 1,323 us simulated
(35.9 s), with camera 1 never aligned and the other three ports at 8 exact
frames each. With
camera 1 at 0.36 UI (phase 24) it passes in 650 us (17.7 s), and with
`centre_offset=5` there the centring check fails on all 16 pairs. At 1.8 UI
(phase 120) camera 1 comes up with taps 13, 13, 14 and 13, and the check fails
each of them on the eye cut at tap 0.

The sweep adds 6.5 s of wall time for 33 runs four at once (16.6 s of
processor time) and 1.7 s for its two self-tests. `make unit-lane` took 88.9 s
at c45a3d1 against 82.6 s at 1345523, on a machine with a load average of 12
to 20.

## Not checked

Only pair 0 was swept, at one lane clock phase (`link_shift` 0), with one
random seed for the undecided bits and one benign phase for the other pairs.
The eye is a hard window with random bits inside setup and hold. It has no
jitter distribution and no drift during the run, and the 25 ps tap step is
the cell model's figure, still to be confirmed. The sweep runs in Verilator
only. We did not run `make unit` as a whole or the top-level CI set.
