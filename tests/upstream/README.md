# Upstream Ethernet and control unit tests

These testbenches drive `eth_upstream` and `control_upstream` from the payload
stream on dec_clk and read them on sys_clk, as the merge and the register block
do. They reuse `checks.svh` and `ethernet.svh` from `tests/eth`, and each prints
one summary line and exits non-zero on any failure or time-out.

```
make -C tests/upstream                          # both tests, against rtl/
make -C tests/upstream eth_upstream RTL=/path/to/rtl BUILD=/tmp/upstream
```

## Stimulus

`payload_stream.svh` lays the containers, each with its four header bytes,
into the container lanes of 64-beat codewords (symbols 1 to 238), with 0 to 3
idle cycles between codewords. The payload stream therefore has the byte
counts and gaps that the demultiplexer gives: 1 to 4 bytes a cycle, no payload
in the parity beats, and never a full word in the cycle after an end. Lanes
above `payload_count` carry random data and flags, and the tag and length are
random outside `payload_start`. Ethernet and control containers are mixed in
both testbenches, so each unit must ignore the other's. Aborted containers end
with a `payload_abort` pulse, and a dec reset ends the stream with neither an
end nor an abort.

dec_clk runs at 90 MHz and sys_clk at 125 MHz in the directed phase. From the
random phase on, both drift in steps every 200 ns, dec_clk between 70 and
110 MHz and sys_clk between 100 and 150 MHz, so the ratio of the two swings
both ways. Resets change just after a rising edge of their own clock, as from
a reset synchronizer.

## Checks

| Test | Phase | What is checked |
|---|---|---|
| `eth_upstream` | Directed | Good frames of 64 to 68, 100, 255, 1,517 and 1,518 bytes come out bit for bit and in order. Bad FCS, a flagged byte (first, middle and last FCS byte), lengths 20, 63, 1,519 and 2,000 with a good FCS are never offered and count in `up_bad`. Aborted frames are neither offered nor counted |
| | Random | 1,000 frames with drifting clocks and a random wait of the merge before each frame (10 cycles on average). 8 % bad FCS, 6 % flagged, 3 % bad length, 3 % aborted. Exact counts |
| | Overflow | The merge stops while 24 good frames arrive. The counts add up to 24, every dropped frame would not have fitted beside those taken (within 4 words), no more than 1,024 words plus the reader's two are taken, and those taken come out whole and in order once the merge reads again. 20 frames after that all come out |
| | Resets | sys side alone while a frame is written (the frame counts as an overflow, a read in the first cycle after the reset sees nothing offered), sys side alone while the merge reads a 1,518-byte frame (exactly one frame cut, flagged by `in_reset`), dec side alone while a frame is written (counters return to zero, the cut frame never appears) and while the merge reads. After each dec reset a frame starts in the first cycle, and must come out whole or be counted as an overflow. The counts since the reset add up to the frames completed |
| | Reset sweep | 32 frames of 64 bytes, each with a sys reset 0 to 7 dec_clk cycles after its last 16 bytes began, so that some commits meet the write side idle in their own cycle. At least one must, and the frames and overflows counted add up to 32 |
| | Always | Once the merge has its first byte, `valid` stays high to `last` unless `in_reset` rises. The first byte comes within 8 cycles of the read. A frame cut by a reset is never delivered. At every last word the counters move as the FIFO decided: `up_frames` when it committed, `up_overflow` for a good frame it did not commit, `up_bad` for a bad one |
| `control_upstream` | Directed | Messages of 4 to 64 bytes come out with their kind, length and payload words, in order. Messages with a flagged byte count in `up_dropped`, aborted ones in nothing, Ethernet containers are ignored |
| | Random | 1,000 messages with drifting clocks and a random wait of the host before each message (20 cycles on average). 8 % flagged, 4 % aborted. Exact counts |
| | Overflow | The host stops releasing while 48 messages arrive. The first stays in the mailbox, the counts add up to 48, every dropped message would not have fitted beside those queued (within 4 words), and at most 512 words are queued behind the mailbox |
| | Resets | sys alone while a message is written (no message shown in the first cycle after, when a release and a read are made) and while one waits in the mailbox (gone after the reset). dec alone while a message is written (counters return to zero, a message from the first cycle after must come out whole or be counted as dropped) and while one waits in the mailbox |
| | Reset sweep | 32 messages of 16 bytes, each with a sys reset 0 to 7 dec_clk cycles after its first payload bytes, so that some commits meet the write side idle in their own cycle. At least one must, and the counts add up to 32 |
| | Always | The mailbox shows no message in the second cycle after a release at the latest, and RX_DATA words equal payload words. At every last word `up_messages` moves when the FIFO committed and `up_dropped` when it did not |

## Results

| Test | Checks | Failed | Simulated | Wall |
|---|---|---|---|---|
| `eth_upstream` | 1,874 | 0 | 11 ms | 3 s |
| `control_upstream` | 2,106 | 0 | 6 ms | 3 s |

The build of each takes about 70 s, and `make -C tests/upstream -j2` took
74 s with both built side by side. In the overflow phases 18 of 24 frames were dropped
with 1,019 words taken, and 8 of 48 messages with 512 words queued behind the
mailbox. In the reset sweeps 4 frame commits and 3 message commits met the
write side idle, and each was counted as an overflow or a dropped message.

The check of the counts against the FIFO was seen to fail on a copy of `rtl/`
in which each unit counted such a last word by its room and overflow state
alone, without the write side's readiness: `3 cycles where the counts left
the FIFO's commits` for `control_upstream` and 4 for `eth_upstream`.

After a dec reset, a message that starts in one of the first two dec_clk
cycles is dropped and counted by `control_upstream`, and one that starts in
the third is delivered (measured once with the start moved by 0 to 6, 8 and
10 cycles). `eth_upstream` delivers a frame from the first cycle, because its
words reach the FIFO three cycles after the payload. The control unit writes
its header word one cycle after the payload, from its write request register,
which is still before the FIFO's write side has come out of the reset
handshake. In the design the demultiplexer gives no payload for at least
a matrix period after a dec reset, so the case does not arise there.

The merge never pauses inside a frame (interface document, Ethernet merge), so
the merge model waits only between frames. A reader that stalls in mid-frame
is not tried.
