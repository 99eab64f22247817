# Chain testbench

This bench runs one camera's path from the lane FIFO to the video port, wired
as `bridge_top` wires it: `async_fifo` (the lane FIFO), `dec_path` and
`video_port`. The lane capture is left out. The bench takes the camera model's
word stream and writes lane FIFO words itself, one word per lane clock, so a
case can place every symbol error, burst, break and reset exactly where it
wants. Verilator runs the RTL, and the model's `BridgeReference` and
`PortModel` give what every output must be.

## Clocks and stimulus

The lane clock runs at 150 MHz with a crystal offset that each case sets
(between -90 and +90 ppm), dec_clk at 90 MHz and sys_clk at 125 MHz. The
three are unrelated, and their edges are placed in picoseconds.

The writer in `bench.cpp` stands in for the lane capture. It aligns on the
first header it sees and starts beats at the next matrix-start header, with
the break bit on beat 0. After that it takes matrix starts from its own frame
count, as the flywheel does, so damaged headers do not move it. A beat that
the FIFO refuses is lost and the next matrix start carries the break bit, as
in `lane_beat_packer`. The reference is fed the same words, and is built with
`acquire_frames = 1` so that it aligns on the same header. The bench checks
after every header that the two agree.

Cases add impairments through the model (`bit_error_rate`, bursts, header
damage, dropouts) or edit single symbols of a codeword on top of them. Port
geometry and `link_up` are driven directly. Resets are driven on the wire
where `bridge_top` has them: `dec_rst`, the camera's dec soft reset and the
FIFO read-side reset request through `reset_bridge`, and the FIFO write side
(`lane_rst`).

## Checks

| Check | What it compares |
|---|---|
| fifo | Every word the FIFO delivers is the oldest word written and not yet read |
| decoder | Every codeword at the decoder output: 255 symbols, uncorrectable, corrected count, break mark and index |
| descrambler | Every block at the descrambler output: 238 bytes and their flags, and the bad bit |
| commit | Every `lb_commit` (line number, frame tag, flag) against the reference's committed lines, in order. A line may be missing only after an `lb_start` with `lb_ready` low, and that is allowed only while three lines are held |
| port | Every port line: 2,048 pixels, VFLAG over the whole line, line order, substitute lines, frame starts and ends and the frame status, against `PortModel` fed with the committed lines. Blank frames: every line flagged and zero, the line period and the line count of the geometry. Timing: VLV 2,048 cycles, at least 64 cycles low between lines and between frames, at least 32 cycles from VFV to the first VLV, VD zero outside lines apart from the timestamp words in cycles 8 to 12 after VFV rises |
| status | The dec path's status counters against the reference's counters at the end of a run without a dec reset |
| case | The case's own conditions, for example that the crafted word really miscorrects |
| bench | Anything the bench cannot decide, such as a condition that never arrives |

When the link goes down (link_up low or a dec reset), the line that is leaving
must finish with VFLAG rising and staying high, the frame ends with its
status set, and every line committed before the link comes back is dropped
from the expectation. The port must then go live on the first line committed
after that. A commit within 2 us of the link's return cannot be placed on
either side and fails the case.

The port check cannot predict at which blank-line boundary the port switches
to video, so it uses the `port_live` output to tell a video frame from a blank
one at the rise of VFV. Every line of both kinds is still checked.

`PortModel` follows the port's line timer, so it sends substitute lines and
opens frames by time as the port does, from the commit times that the bench
sees on `lb_commit`. An observation at the pins is compared with the next
event that the model has decided by then. The port decides a few cycles
before its pins show the result, so an observation may wait for the model to
reach the same decision. Whatever has waited 50 us is compared anyway, and
also when the link goes down, since no line committed after that is kept.
Either way it then fails as it would have without the wait. A case also
fails when anything is still held at its end, and the port's summary line
gives the number of observations held. After the camera stops, the port's
timer goes on filling frames, and the bench does not wait for those
substitutes at the end of a case.

## Cases

The camera sends short frames of 6 active and 2 blank lines at the normal
line period, and starts in mid-frame, unless the case says otherwise.

| Case | What it does |
|---|---|
| clean | No errors, Ethernet at 100 Mb/s and a status message every 4 lines |
| random_errors | As clean, with bit errors at 1e-4 on every received bit, headers included (about 8e-4 per symbol) |
| switch_at_line0 | The camera starts at a frame start, so the first frame after the switch from blank frames begins at line 0 |
| burst_512, burst_513 | A burst from symbol 100 of a codeword inside a video line. 512 symbols put 8 errors into every codeword of the matrix, 513 put 9 into that one |
| adjacent_bursts | Two 512-symbol bursts, the last 512 symbols of matrix 4 and the first 512 of matrix 5, with headers 82 to 84 and 0 to 2 damaged (six in a row) |
| uncorrectable_then_container | Twelve symbol errors in the block before a video header, where the container ahead of the header has its own header, so the demultiplexer hunts and must take the next block's pointer |
| break_midline | Words stop at frame 40 of a matrix that a video line runs into and resume at the next matrix start, with lines of 2,300 words so that lines cross matrices |
| missing_line | Twelve symbol errors in the block that holds a video header |
| miscorrection_pointer | 9 of the 17 terms of x^s g(x) added to a codeword, chosen so that the decoder moves it to another codeword that gives a container a new, legal length ending in the next block, whose pointer disagrees |
| dec_reset_midline, dec_soft_reset_midline | A 2 us dec reset (or the camera's dec soft reset) at pixel 1,000 of the fourth video line |
| dec_reset_flush_4, _1, _2 | A 2 us dec reset while the line buffer is empty with both counts at 4, 1 or 2. The sensor phase is chosen so that video does not return at a line 0, which switch_at_line0 covers |
| line_slots_full | Lines every 2,300 words (15.3 us) in frames of 16 lines without blank lines, against 16.9 us per line at the port, until all three slots are full and lines overflow |
| fifo_reset_ordering | A lane reset in the order of the specification at pixel 1,000 of a line in mid-matrix: FIFO read side first, lane reset once that is seen, and release in the opposite order. link_up is low from the request until beats flow again |
| fifo_write_reset_alone | The same with the write side reset alone |
| broken_* | The clean case with one expected value of one check altered |

## Running

```
make -C tests/chain                  # CI set, two cases at a time
make -C tests/chain long             # the same cases over more matrices
make -C tests/chain case CASE=burst_513
```

`JOBS` sets the cases run at once and the build jobs, `BUILD` the build folder
(`build/chain` by default) and `RTL_DIR` the RTL folder. The binary can also be
run alone: `build/chain/Vchain --case NAME --matrices N [--seed N] [--ppm X]`.
The case list with the matrix counts of both variants is
`tests/cases/chain/cases.tsv`. A case listed as `fail:CHECK` alters one
expected value of that check on purpose and must fail there. A case listed as
`miss:CHECK` is a known miss, with its reason in the comment at the top of the
list, and must still fail in that check. The runner exits non-zero when any
case ends other than as listed, on a time-out or a crash.

The Verilated model is compiled at -O1, because the decoder's unrolled field
logic takes many minutes at -O2. A build takes about 1.5 minutes on two cores.
