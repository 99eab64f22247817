Four-camera link bridge specification
=====================================

The bridge receives four camera links on an LFE5U-85F-8BG756 (speed grade 8).
Each camera sends scrambled, header-aligned frames of RS(255,239) codewords,
interleaved 64 deep, on four 600 Mb/s LVDS pairs with a forwarded clock. The
bridge aligns each link, deinterleaves and decodes it, descrambles the
container bytes and splits the containers. Video lines leave on the camera's
own 16-bit parallel port, tunneled Ethernet is merged onto one RGMII port,
control and Ethernet go back to each camera on a 125 Mb/s return pair, and a
host reads and writes the registers over SPI.

We own both ends of the link, so every bit of it is fixed here. The camera
model in ``model/`` implements this document bit for bit, and the RTL and the
testbench are checked against the model.

Link
----

Pairs and forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~

Each camera drives four data pairs at 600 Mb/s and a forwarded 300 MHz DDR
clock. A clock edge falls in the middle of every unit interval (UI, 1.667 ns),
so each clock transition is centred in the data eye at the camera's pins.
Inside the bridge the edge clock (lane_eclk, 300 MHz) feeds the IDDRX2F cells,
and CLKDIVF divides it by two to make the lane clock (lane_clk, 150 MHz). One
lane clock cycle carries four UIs on each pair, so 16 bits in all.

The requirements describe "four 150 MHz lane clocks ... forwarded with its
camera's four 600 Mb/s LVDS pairs, divided through four-to-one input gearing".
We read the 150 MHz figure as the lane clock inside the bridge, not the pin
clock. Forwarding 150 MHz would need a PLL per camera to make the 300 MHz edge
clock for the X2 gearing, which takes all four PLLs of the device and leaves
none for dec_clk and sys_clk, and it would put a PLL lock time into the
recovery budget. With a 300 MHz pin clock the arithmetic is
600 Mb/s / 2 bits per clock period = 300 MHz at the pin, 300 MHz / 2 = 150 MHz
after CLKDIVF, and 4 bits x 4 pairs = 16 bits per lane cycle, which is
16 x 150 MHz = 2.4 Gb/s.

Words and bit order
~~~~~~~~~~~~~~~~~~~

The link is a stream of 16-bit words, one per lane cycle. Bit n of a word
(n = 0 to 15) is sent on pair n mod 4 in UI slot n div 4 of that word, slot 0
first. Pair p therefore sends bits p, p+4, p+8 and p+12 of each word, in that
order.

There is no fixed relation between the word boundary and the phase of the
forwarded clock or of CLKDIVF. The bridge finds the word boundary on each pair
from the headers.

Frames and matrices
~~~~~~~~~~~~~~~~~~~

A frame is one header word followed by 96 payload words (97 words,
646.7 ns). A matrix is 85 frames (8,245 words, 54.97 us) and carries exactly
one interleaver matrix of 64 codewords of 255 symbols (16,320 symbols).

.. list-table:: Header words
   :header-rows: 1

   * - Frame
     - Header
     - Slice on every pair, in time order
   * - 0 of a matrix (matrix start)
     - 0x0F0F
     - 1, 0, 1, 0
   * - 1 to 84 (continuation)
     - 0x00FF
     - 1, 1, 0, 0

Headers are not scrambled. Each pair carries its own 4-bit slice of every
header, so each pair can be aligned on its own. The two slices were chosen so
that no shift of one to three UIs, in either direction, turns a continuation
slice into either valid slice, and a matrix-start slice only matches itself
when shifted by two UIs with both data bits right. A wrong bit alignment
therefore sees almost no good headers and never locks.

Payload word w (0 to 95) of frame f (0 to 84) carries matrix symbols
t = 192 f + 2 w in bits 7:0 and t + 1 in bits 15:8. Matrix symbol t is
symbol j = t div 64 of codeword i = t mod 64. The matrix is thus sent column
by column: symbol j of codewords 0 to 63 goes out before symbol j + 1 of any
of them, and a run of 512 consecutive symbols puts at most 8 into any
codeword.

Codewords
~~~~~~~~~

Every codeword is RS(255,239) over GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. The symbols of a codeword
are c_0 to c_254 in transmission order.

.. list-table:: Codeword layout
   :header-rows: 1

   * - Symbols
     - Content
   * - 0
     - Pointer byte, not scrambled
   * - 1 to 238
     - 238 container bytes, scrambled
   * - 239 to 254
     - Parity

As a polynomial, c(x) = sum c_j x^(254 - j), so c_0 is the coefficient of the
highest power. The generator is g(x) = prod (x - alpha^i) for i = 0 to 15.
The parity is the remainder of (c_0 ... c_238) x^16 divided by g(x), with
c_239 the coefficient of x^15. The syndromes are S_i = r(alpha^i) for
i = 0 to 15, and an error at symbol j has the locator X = alpha^(254 - j).

The decoder decides as follows, and the camera model makes the same decision
for every received word. Let L be the linear complexity of S_0 ... S_15 (the
length register of Berlekamp-Massey) and Lambda the error-locator polynomial.
The codeword is uncorrectable when L > 8, or when Lambda does not have exactly
L distinct roots among the 255 nonzero field elements. Otherwise every root
gives one error position, Forney gives its value, and the corrected codeword
leaves with a count of L corrected symbols. An uncorrectable codeword leaves
unchanged and flagged. A received word within 8 symbols of a codeword other
than the one sent is corrected to that codeword without a flag (a
miscorrection), and the model predicts each such case.

Blocks and the pointer byte
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The camera's container stream is cut into blocks of 238 bytes. Block k goes
into codeword k mod 64 of matrix k div 64, as symbols 1 to 238. Byte offset
o (0 to 237) of a block is codeword symbol o + 1.

The pointer byte gives the offset of the first container header that begins
in the block, or 0xFF when no header begins in it. The camera never starts a
container header at offsets 0, 1 or 2, because those are the bytes that the
descrambler spoils after a bad or missing block. Valid pointer values are
therefore 3 to 237 and 0xFF.

Scrambler
~~~~~~~~~

Container bytes are scrambled by the self-synchronizing scrambler
x^21 + x^19 + 1 of the GBT reference ("GBT protocol implementation on Xilinx
FPGAs", Scrambling/Descrambling). Bits enter in block order, bytes in offset
order, each byte least significant bit first. With d[n] the data bit and s[n]
the line bit,

  s[n] = d[n] xor s[n-19] xor s[n-21]      (camera)

  d[n] = s[n] xor s[n-19] xor s[n-21]      (bridge)

The history runs across block and matrix boundaries and skips pointer and
parity bytes, which never enter it. The camera's history is all zeros at
power-up. The bridge descrambles after RS decoding, so a symbol error that
the decoder corrects is never multiplied by the descrambler.

A descrambled bit is wrong whenever any of s[n], s[n-19] or s[n-21] is wrong,
so the bridge flags a container byte when its codeword is uncorrectable, and
flags container bytes 0, 1 and 2 of a block that follows an uncorrectable
block or a break in the codeword stream (bits 0 to 20 depend on the previous
block). Bits 21 to 23 of byte 2 are in fact good, but we flag the whole byte.

Containers
~~~~~~~~~~

Every container has a 4-byte header followed by its payload. Multi-byte fields
are little-endian.

.. list-table:: Container header
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - Type
   * - 1
     - Tag
   * - 2, 3
     - Payload length in bytes

.. list-table:: Container types
   :header-rows: 1

   * - Type
     - Name
     - Tag
     - Length
     - Payload
   * - 0x00
     - Idle
     - 0
     - 0 to 237
     - Zero bytes, ignored
   * - 0x01
     - Video line
     - Frame number mod 256
     - 4,098
     - Line number (2 bytes, 0 to lines per frame - 1), then 2,048 pixels of
       2 bytes each
   * - 0x02
     - Ethernet
     - 0
     - 64 to 1,518
     - One frame from destination address to FCS
   * - 0x03
     - Control
     - Message kind
     - 4 to 64, a multiple of 4
     - Camera status or register read response

Pixel x of a line is payload bytes 2 + 2x (bits 7:0) and 3 + 2x (bits 15:8).
A line with line number 0 starts a frame. Any other type, or a length out of
range for its type, is a loss of container sync at the bridge.

Camera scheduling
~~~~~~~~~~~~~~~~~

The camera's sensor completes a line every 20.833 us (1/(30 x 1600)): 1,536
active lines and 64 blank line periods per frame. A short-frame mode used by
the testbench has fewer active lines with the same line period.

The camera writes its container stream in real time. The stream is filled at
a fixed rate of one matrix (15,232 bytes) per matrix period, and each matrix
is sent during the matrix period after the one in which it was filled, so
matrix m + 1 fills while matrix m is sent. Counting words from the header of
matrix m, container byte b of matrix m + 1 (b = 238 x block + offset) is
filled in word floor(8,245 b / 15,232). Matrix 0 is filled in the matrix
period before the camera sends its first word.

At each container boundary the camera sends what is complete in the word in
which the boundary's first byte is filled, in order of priority: a complete
video line, a queued control message, a queued Ethernet frame, or else an
idle container with 12 bytes of payload (the filler). A line is complete from
the word in which the sensor ends it, and a control message or an Ethernet
frame from the word in which its last byte is queued. An idle that the header
rule below places ahead of a container is chosen with that container, at the
same boundary. A complete line therefore waits only for the container in
progress and that idle, and consecutive lines lie a line period of stream
bytes (5,773 bytes) apart, give or take that wait (Rates).

For example, a line that the sensor ends in word 4,000 after the header of
matrix 9 goes into matrix 10. The first byte filled in that word is byte
7,390 (block 31, offset 12), and the line's header is placed at the first
container boundary from that byte on, behind a header-rule idle when one is
needed. The line leaves with matrix 10 in the next matrix period.

Before a container of total length T (header and payload) is placed at stream
position p, the camera checks where the next header would fall. When
(p + T) mod 238 is 0, 1 or 2, it first places an idle container with the
smallest payload n >= 0 for which neither (p + 4 + n) mod 238 nor
(p + 4 + n + T) mod 238 is 0, 1 or 2. The filler itself gets the smallest payload n >= 12 for which
(p + 4 + n) mod 238 is not 0, 1 or 2. At power-up the stream begins with three
zero bytes at offsets 0 to 2 of the first block and the first container at
offset 3.

Alignment and lock
------------------

Each pair is aligned on its own, then the four pairs are deskewed to the word.

Per-pair alignment
~~~~~~~~~~~~~~~~~~

Every data input passes through a DELAYF before its IDDRX2F. A pair's aligner
chooses a bit slip (0 to 3 UIs) and a word phase (0 to 96 lane cycles) at
which its 4-bit slice matches either header slice once per frame. A search
scores all 388 candidates at once over 16 consecutive frames, and accepts a
candidate when 15 of the 16 show a valid slice there, a clean one first. With
the wait for the first frame boundary and its pipeline a search takes at most
1,653 lane cycles (97 + 16 x 97 + 4).

Eye training
~~~~~~~~~~~~

Each pair's DELAYF moves in taps of 25 ps from 0 to 127 taps (3.175 ns). One
UI is 66.7 taps, so the pair's eye recurs every 66.7 taps, one bit slip
further on each time. With the lane budget's assumed jitter and interference
the eye is 0.727 ns wide, 29 taps, and without them 1.03 ns, 41 taps (Camera
lanes in the interface document). Training sets the DELAYF to the middle of a
copy of the eye that lies wholly inside the 0 to 127 range.

The aligner loads the DELAYF, moves it to a start tap and searches there
(Per-pair alignment). Once a candidate is found, it steps the DELAYF down one
tap at a time and checks the header slice at the found alignment at every
tap, until a tap fails. A tap passes when its slice is valid in three frames
running. The DELAYF then goes back to the start tap without checks and is
stepped and checked upwards in the same way. The last good taps on either side
bound the window, and the DELAYF is set to the middle of the window, rounded
down. The pair is then searched again at that tap (verification), and is
aligned when that search succeeds. The middle lies within one tap (25 ps) of
the middle of the eye, because each end of the window is found to within a
tap.

The start taps are 66, 44, 88 and 22, tried in that order. The pair moves on
to the next one when a search finds no candidate, when the window is still
good at tap 0 or at tap 127, or when the verification fails. A window that
reaches either end of the range belongs to a copy of the eye that the range
cuts, whose middle is not the eye's. Tap 66 comes first because a pair with
no skew against its clock, behind matched clock and data paths, has its eye
centred at 0 and at one UI of delay, and only the copy at one UI lies wholly
in range.

Every phase of a pair against its clock has a whole copy of the eye that
holds a start tap. Take a copy of width w taps with its middle at tap c. It
lies wholly inside the range when w/2 <= c <= 127 - w/2, and it holds start
tap s when s lies strictly within w/2 of c. For the 29-tap eye the first
condition is 14.5 <= c <= 112.5. The start taps are 22 apart, less than 29,
so the second holds for every c from 7.5 to 102.5. Both hold for every c from
14.5 to 102.5, a stretch of 88 taps, and since the copies lie 66.7 taps
apart, one of them always has its middle there. For a wider eye the stretch
runs from w/2 to the lower of 88 + w/2 and 127 - w/2, so its length is the
lower of 88 and 127 - w, which stays above 66.7 up to w = 60 taps. With the
29-tap eye the stretch is 21 taps longer than it needs to be, which leaves
room for eye ends that are not sharp.

As an example, take a pair 0.4 UI (26.7 taps) late against its clock, whose
eye copies are centred at taps 40 and 106.7. Tap 66 lies in neither, so the
first search fails. Tap 44 lies in the copy from 25.5 to 54.5, the window
comes out as taps 26 to 54, and the pair trains to tap 40. With the 41-tap
eye the same happens, and the copy at 106.7, which reaches 127.2, is never
used.

Without bit errors at most three start taps are searched, and no window is
stepped through before the one that is used, for any eye from 29 to 44 taps.
Tap 22 is searched only if no whole copy holds tap 66, 44 or 88. The whole
copy that holds tap 22 then has its middle between w/2 and 44 - w/2, and the
copy one UI later holds tap 88 and ends by tap 127, so tap 88 would have
succeeded. No cut copy of such an eye holds tap 66 or tap 44. A cut copy
holds tap 88 only when the eye is wider than 39 taps, and the copy one UI
earlier then holds tap 44, which is searched first.

If all four start taps fail, the aligner goes round them again and now takes
a cut window, centred on the part inside the range. This can happen when bit
errors spoil every search, or when no copy of the eye fits inside the range,
which needs a tap step below about 21.2 ps (127 taps then span less than one
UI plus the 1.03 ns eye). The link then comes up with a larger centring error
rather than never. The lane capture testbench runs this case with a 15 ps
step (``fine_taps``).

The check at each tap takes three frames, because just outside the eye a
sample can take either neighbouring bit. The continuation slice (1, 1, 0, 0
in slot order) keeps two of its four slots whichever bit is taken, so it
still looks valid in about 3 frames of 8. A two-frame check would let such a
tap widen the window about once in 7 taps, and three frames once in 19.

Training time
^^^^^^^^^^^^^

The four pairs train in parallel, so the time of one pair at its worst phase
is the training time of the camera. We bound it with every start tap
searched, the window found at the last one, and the widest window W that an
eye can give. An eye of 29.1 taps holds at most 30 good taps and the 1.03 ns
eye at most 42. A DELAYF step takes 11 lane cycles in all, with DIRECTION set
first, MOVE high for two cycles and five cycles for the new delay to reach the
gearing. A checked tap takes
its step, the wait for the found phase and three frames, at most 305 cycles,
and exactly three frames (291 cycles) once the steps fall into step with the
headers.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane cycles
     - W = 30 (29-tap eye)
     - W = 42 (1.03 ns eye)
   * - DELAYF load (4 cycles) and 2 steps from tap 64 to tap 66
     - 26
     - 26
     - 26
   * - Searches at the four start taps, 1,653 cycles each
     - 6,612
     - 6,612
     - 6,612
   * - Steps between the start taps, 22 + 44 + 66
     - 11 x 132
     - 1,452
     - 1,452
   * - Checked taps down and up, the W good taps and one failing tap
     - 305 (W + 1)
     - 9,455
     - 13,115
   * - Unchecked steps back to the start tap and down to the middle, at most
       1.5 W + 2
     - 11 (1.5 W + 2)
     - 517
     - 715
   * - Middle tap settling
     - 2
     - 2
     - 2
   * - Verification search
     - 1,653
     - 1,653
     - 1,653
   * - Total
     -
     - 19,717 (131.4 us)
     - 23,575 (157.2 us)

At a lane cycle of 6.67 ns the 29-tap eye trains within 131.4 us and the
1.03 ns eye within 157.2 us, from the release of the lane reset to the last
pair's verification. Without bit errors the fourth start tap is never
searched, which takes 1,653 + 66 x 11 cycles (15.9 us) off both, leaving
115.6 us and 141.3 us. Each tap that passes by chance at an edge of the
window adds 305 cycles (2.0 us). Recovery after a dropout allows 340 us for
this step.

Deskew
~~~~~~

After all four pairs are aligned and trained, each pair is delayed by 0 to 4
whole lane cycles so that its header slice lands in the same cycle as the
latest pair's. The harness budget that this covers is any pair-to-clock skew
within the DELAYF range plus whole UIs, and up to 12 UIs (20 ns) between the
earliest and the latest pair.

The four cycles come from the training and the lane clock phase. Training
centres each pair's sampling point in one bit at a DELAYF delay of 0.2 to 1.7
UIs (taps 14.5 to 112.5 for the 29-tap eye, Eye training), so two pairs whose
skews differ by 12 UIs and a fraction can end up sampling bits as much as
14.5 UIs apart, counting bit slip and word phase together. A lane cycle is 4
UIs, and CLKDIVF can start it at either of two phases against the word, so
14.5 UIs can reach four cycles. For example, with skews of 0.55 and 12.95 UIs
the pairs train to taps 30 and 70 and sample bits 13 UIs apart. At one lane
clock phase the early slice takes slip 1 and the late one slip 2, three
cycles later. At the other the early slice takes slip 3 and the late one slip
0, four cycles later. A pair that would need more than 4 cycles fails the
deskew, and the search starts again.

Header lock and flywheel
~~~~~~~~~~~~~~~~~~~~~~~~

Once deskewed, the aligner checks the full 16-bit header of every frame
against the value that its frame counter expects (0x0F0F at count 0, 0x00FF
at counts 1 to 84). The frame counter is set by the first matrix-start header
after alignment. The link status follows the GBT rule ("GBT protocol
implementation on Xilinx FPGAs", Word alignment): it locks when a window of 16
headers has 15 or more good, and drops lock when 4 headers of a window of 64
are bad. Windows are consecutive. The first 16-header window starts at the
matrix-start header that sets the frame counter, and each later window starts
at the lock change.

A drop of lock does not move the alignment. The aligner keeps feeding beats
and takes matrix starts from its frame counter. It searches again only after
8 bad headers in a row, and only then is the matrix in progress abandoned.

Link up and link down
~~~~~~~~~~~~~~~~~~~~~

Camera k's link is up when its lane clock is good, its aligner has completed
alignment, training and deskew and has locked once since then, and neither
its lane domain nor its dec_clk path is in reset. The link is down in every
other state: the clock is missing or out of range, an alignment search is in
progress (after 8 bad headers in a row, for example a cable whose data pairs
broke while the clock still runs), or a lane or dec_clk reset is held. The
lock status (15 of 16, 4 of 64) is a report in the registers and never
switches the video port. Two correctable bursts that spoil six headers in a
row thus leave the port showing the camera's video.

Lane to decode
--------------

Beats and the lane FIFO
~~~~~~~~~~~~~~~~~~~~~~~

While aligned, the aligner writes every pair of payload words as one beat of
four matrix symbols (t = 4b to 4b + 3, one column and codewords 4q to 4q + 3)
into the lane FIFO, a 512 x 36 asynchronous FIFO in one block RAM.

.. list-table:: Lane FIFO word
   :header-rows: 1

   * - Bits
     - Content
   * - 31:0
     - Matrix symbols 4b + s in bits 8s+7:8s
   * - 32
     - Matrix start, set on beat 0 of a matrix
   * - 33
     - Break, set on beat 0 of the first matrix after alignment
   * - 35:34
     - Matrix number bits 1:0 on beat 0 and bits 3:2 on beat 1 of a matrix
       (Frame timestamps), zero on other beats

Beats flow only from the first matrix start after alignment. Nothing before
that matrix start is written.

Deinterleaver
~~~~~~~~~~~~~

The deinterleaver holds two matrices. Each matrix has four banks of two
2K x 9 blocks (4,096 entries for 4,080 used). Symbol (codeword i, symbol j)
is stored in bank (i + j) mod 4 at address 16 j + i div 4. A write beat
(column j, codewords 4q to 4q + 3) and a read beat (codeword i, symbols 4r to
4r + 3) each touch four different banks at one cycle.

A matrix is read once all 4,080 of its beats are written, codeword 0 first,
each codeword in 64 consecutive cycles (the last beat carries three symbols).
A matrix start that arrives before 4,080 beats are written abandons the
partial matrix. The first codeword read after an abandoned matrix, after a
beat with the break bit, or after a reset of the FIFO's dec side carries the
break mark. Nothing after the deinterleaver read can stall it.

Codeword stream
~~~~~~~~~~~~~~~

Deinterleaver, decoder and descrambler pass codewords as 64 beats on
consecutive cycles.

.. list-table:: Codeword stream
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - valid
     - 1
     - Beat present
   * - first
     - 1
     - Beat 0 of a codeword
   * - last
     - 1
     - Beat 63
   * - data
     - 32
     - Beat r carries symbols 4r + s in bits 8s+7:8s. Beat 63 carries
       symbols 252 to 254 in lanes 0 to 2, and lane 3 is zero
   * - tag
     - 11
     - Bits 10:7 matrix number (Frame timestamps), bit 6 break mark, bits
       5:0 codeword index in the matrix, constant over the codeword's 64
       beats
   * - uncorrectable
     - 1
     - Decoder output only, constant over the codeword
   * - corrected
     - 4
     - Decoder output only, L for a corrected codeword

The decoder has a fixed latency and keeps every beat of a codeword
consecutive.

Descrambled stream
~~~~~~~~~~~~~~~~~~

The descrambler keeps the codeword beat structure and adds a byte mask and a
flag per lane. Lane s of beat r is codeword symbol 4r + s, so the block
offset of a container byte is 4r + s - 1.

.. list-table:: Descrambled stream
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - valid, first, last, tag
     - 1, 1, 1, 11
     - As in the codeword stream
   * - data
     - 32
     - Descrambled container bytes; lane 0 of beat 0 is the pointer byte as
       received
   * - mask
     - 4
     - Lane holds a container byte (symbols 1 to 238)
   * - flag
     - 4
     - Byte is unreliable
   * - bad
     - 1
     - Codeword uncorrectable, constant over the codeword

Container demultiplexer
-----------------------

The demultiplexer is either in sync, inside a container whose remaining
length it knows, or hunting for a pointer.

In sync, at each good block it compares the pointer with the offset at which
it expects the next header in this block (0xFF when the open container runs
past the block). On a mismatch it drops the open container, flagged, and
restarts at the pointer, or hunts when the pointer is 0xFF. A block is good
when it is not uncorrectable.

In an uncorrectable block the open container continues with its bytes
flagged. When it ends inside the bad block, the demultiplexer hunts, because
no header inside a bad block can be trusted.

A codeword with the break mark drops the open container and starts a hunt.
That block's pointer is used when the block is good.

A header with any flagged byte, an unknown type or a length out of range for
its type starts a hunt. While hunting, the demultiplexer discards bytes until
a good block with a pointer other than 0xFF, and parses a header at that
offset. A hunt that starts inside a good block waits for the next block's
pointer, even when the pointer of the block it started in lies ahead.

The camera never sends pointer values 0 to 2 or 238 to 254. In a good block
the demultiplexer takes 238 to 254 as 0xFF (no header begins in the block)
and 0 to 2 as ordinary offsets.

A video container whose line-number bytes are flagged is dropped. A video
container that is dropped before its end is aborted in the line buffer, and
the line counts as missing. A video container that completes is committed
with the line flag set when any of its bytes was flagged. The payload of
Ethernet and control containers leaves on the payload stream below, to the
camera's upstream Ethernet and control units, under the same rules. A
container that completes is counted (TRAFFIC) and passed on whole, flagged
bytes included, and one that is dropped before its end is aborted.

The expected header offset that the pointer check uses is that of the first
header after the container open at the start of the block, even when that
container began in an earlier block. In the descrambled stream the data and
flags of the pointer and parity lanes carry no meaning.

Line buffer write port
~~~~~~~~~~~~~~~~~~~~~~

The demultiplexer writes video lines into the camera's line buffer on
dec_clk. A line is written pixel pair by pixel pair at addresses 0 to 1023
(pixel 2a in bits 15:0 and 2a + 1 in bits 31:16), then committed or aborted.

.. list-table:: Line buffer write port (dec_clk)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - lb_ready
     - 1
     - A slot is free and no flush is in progress; sampled at line start
   * - lb_start
     - 1
     - Pulse, a video header was accepted and a new line begins
   * - lb_write
     - 1
     - Write lb_data at lb_address
   * - lb_address
     - 10
     - Pixel pair index
   * - lb_data
     - 32
     - Two pixels
   * - lb_commit
     - 1
     - Pulse, the line is complete
   * - lb_line
     - 11
     - Line number, with lb_commit
   * - lb_frame
     - 8
     - Frame number mod 256 (the container tag), with lb_commit
   * - lb_flagged
     - 1
     - The line carried flagged bytes, with lb_commit
   * - lb_matrix
     - 4
     - Number of the matrix that holds the first byte of the line's header,
       with lb_commit
   * - lb_offset
     - 13
     - Arrival word of that byte within its matrix (Frame timestamps), with
       lb_commit
   * - lb_abort
     - 1
     - Pulse, the line in progress is dropped

When lb_ready is low at lb_start the whole line is dropped and counted as a
line-buffer overflow. lb_start is still pulsed, and nothing more of that line
follows. lb_commit may share a cycle with the last lb_write of its line, but
lb_start never shares a cycle with lb_commit or lb_abort. lb_line carries the
low 11 bits of the container's line number, and the port drops a line whose
number is not below its active line count, setting the frame status.

A commit takes effect for the port when the write line
counter, a mod-6 Gray count, has passed through its synchronizer. The slot's
line number, frame number, flag, matrix number and offset are written before
the count moves, so
the port reads them only for committed slots.

Payload stream
~~~~~~~~~~~~~~

The demultiplexer passes the payload bytes of Ethernet and control
containers on dec_clk, packed to the low lanes, one container at a time and
in stream order. A beat of the descrambled stream gives at most one cycle of
the payload stream, with 1 to 4 bytes.

.. list-table:: Payload stream (dec_clk)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - payload_valid
     - 1
     - Bytes this cycle
   * - payload_control
     - 1
     - Control container (1) or Ethernet (0), constant over a container
   * - payload_start
     - 1
     - With payload_valid, the container's first bytes
   * - payload_end
     - 1
     - With payload_valid, the container's last bytes. The container completed
   * - payload_abort
     - 1
     - Pulse without payload_valid, the open container was dropped
   * - payload_data
     - 32
     - Bytes in lanes 0 to payload_count - 1, stream order from lane 0
   * - payload_count
     - 3
     - 1 to 4
   * - payload_flag
     - 4
     - Per lane, the byte is flagged
   * - payload_tag
     - 8
     - Container tag (the control message kind), valid with payload_start
   * - payload_length
     - 16
     - Container payload length, valid with payload_start

Lanes at and above payload_count, and their flags, carry no meaning. A
container that is dropped after its start gives payload_abort and never
payload_end. One that is dropped before any of its bytes left (its header
ended a beat and the next block's pointer check failed, for example) gives
nothing at all. A dec reset ends the stream without either. The four header
bytes of the next container lie between two payloads, so a new start never
brings a full word in the cycle after an end. The upstream units rely on
this.

The upstream Ethernet unit packs the bytes into words of the upstream FIFO
(bits 31:0 the bytes, 33:32 the byte count less one, 34 the last word of a
frame, 35 set on the first word of a frame whose bytes 12 and 13 are 0x81
and 0x00) while it checks the FCS (the register must end at 0xDEBB20E3), the
length (64 to 1,518 bytes) and the flags. A frame that passes is committed
with its last word, and any other is discarded. The merge only sees
committed frames, and it reads bit 35 while the first word waits at the head
of the FIFO, before it starts the frame (interface, VLAN tags). To set it,
the unit holds a frame's first three words back until the fourth arrives,
so each frame is committed 4 dec_clk cycles later than without the flag. A
frame shorter than four words leaves without the flag, and its length gets
it discarded. The upstream control unit writes a header word
(length in 31:16, kind in 7:0) and then the payload words, with bit 32 set
on the last, and commits the message unless a byte was flagged or a word
found no room. On sys_clk the message at the head of the FIFO is copied into
the camera's 16-word receive mailbox, where it waits until the host releases
it.

Every completed container is counted once more by its upstream unit, so for
each camera the Ethernet containers completed equal the upstream frames
committed plus those dropped as bad or as overflow, and the control
containers completed equal the messages committed plus those dropped. An
aborted container counts in none of these. A frame or message that meets a
reset of the FIFO's sys side while it is written is dropped as an overflow,
because the reset clears the FIFO's write pointers under it.

Video port
----------

Lines leave only when complete in the line buffer, with VLV high for 2,048
cycles of sys_clk. VFV is high from before the first line of a frame to after
its last. VFLAG is valid with VLV and is high on a line that carries flagged
bytes or substitute data, and on every line of a blank frame. The frame status
is sticky over a frame, given while VFV falls and held in a register. It is
set when any line of the frame had VFLAG high, when a line was missing, and
for a partial frame.

Line numbers
~~~~~~~~~~~~

The port expects each frame's lines in order from 0 and keeps every line in
its place. A number that never arrives is replaced by a substitute line (zero
pixels, VFLAG high), and a substitute sets the frame status.

The port notices a missing line by time, because waiting for the next line
would put that line's delay in front of every later one. While a camera frame
is open and its expected line number is below the active line count, a line
timer runs from the commit of the last line sent. When no line has arrived one
line timeout after that commit, the substitute for the expected number is
sent, and another follows every line period (BLANK_LINE_PERIOD) until a line
arrives. The timeout is 5,000 sys_clk cycles (40.0 us, parameter
LINE_TIMEOUT of ``video_port``) and is derived in Latency from lane pin to
video port. A line that arrives is handled by the first row that matches.

.. list-table::
   :header-rows: 1

   * - Line that arrives
     - Outcome
   * - Number not below the active line count
     - Dropped
   * - Number 0, or a frame number other than the open frame's
     - Ends the open frame, with VFV falling, and starts the next one
   * - The expected number
     - Sent
   * - A larger number, at most k ahead of the expected one
     - Sent after one substitute for each missing number
   * - A larger number, more than k ahead
     - Dropped
   * - A number that the frame has already passed or replaced
     - Dropped, and the line timer restarts from this line's commit

Here k is the number of whole line periods between this line's commit and
the commit before it, plus the whole line periods and one more for each line
dropped since the last line sent. Lines n apart commit more than n - 1 line
periods apart, so k is never less than the number of camera lines that can
lie between the last line sent and this one, and an intact line is never
dropped as too far ahead. A line that comes late, after its substitute, shows
that the camera is behind the timer, and the restart keeps every later line
from arriving just after its own substitute as well. A line dropped as out of
range or too far ahead does not restart the timer, because its number is most
likely wrong and its place still has to be filled in time.

For example, when lines 10 and 11 are lost in an uncorrectable matrix, the
substitute for line 10 leaves 40.0 us after line 9 committed and the one for
line 11 a line period later, unless line 12 arrives first and has it sent
straight ahead of it. When a miscorrected codeword turns the number of line
10 into 1,500, that line arrives about one line period after line 9 and is
dropped, and line 10's place is filled by the timer.

Every dropped line is counted (dropped_lines of ``video_port``) and sets the
status of its frame. A line dropped while VFV is low sets the status of the
next frame, except a leftover line of a frame that has already ended, which is
only counted.

The timer also fills lines missing at the end of a frame, unless line 0 of
the next frame arrives first and ends the frame short, with its status set.

The timer runs on through the vertical blanking after a frame that sent at
least one real line and ended at its active line count. The camera's blanking
lasts BLANK_LINES line periods, so line 0 of the next frame is due one line
period after the last blanking period, and its substitute is owed one line
timeout after that. The port counts the timer's expiries in the blanking. At
expiry BLANK_LINES + 1 with no line waiting, it opens the next frame itself,
with the frame number one above the last, sends the substitute for line 0
after the usual lead and then follows the rules above. The timer keeps the
camera's line schedule, so the substitute for line 1 is owed one line period
after the frame opened, 2,572 cycles after substitute 0 starts. For the 1,536-line
frame with 64 blanking periods this is 64 x 20.832 + 40.0 = 1,373.2 us after
the commit of the frame's last line. A line 0 that arrives after this frame
has opened, and before it has sent a real line, is late like any other
passed number and is dropped, so the late line does not start a second
frame. A frame that the timer opened and that receives no real line at all
is filled with substitutes to its active line count, and the timer does not
open another one after it. A camera that has stopped sending video while its
link stays up therefore costs one flagged frame, and the port then waits.

BLANK_LINE_PERIOD, BLANK_ACTIVE_LINES and BLANK_LINES thus describe the
camera as well as the blank frames, and must match its line period, active
lines and vertical blanking. A BLANK_LINES below the camera's blanking opens a
frame early. When the camera's frame number is the one the port chose, its
line 0 arrives as a passed number and is dropped, so the frame carries a
substitute in its place. Otherwise its first line starts a new frame and the
frame that the timer opened ends short with its status set.

Link down and recovery
~~~~~~~~~~~~~~~~~~~~~~

While camera k's link is down, a local timing generator sends flagged blank
frames with the nominal geometry from the registers. When the link is up
again and a complete line waits, the port ends the blank frame at the next
line boundary, with VFV falling, and then starts a new frame at the camera's
current line number. That partial frame has its frame status set, unless
the line it joins at is line 0, which makes it a whole frame.

When the link goes down, or when a dec_clk reset starts while a line is
leaving, the port finishes the line it is sending with VFLAG high and then
sends blank frames. While it sends blank frames it empties the line buffer:
the sys side clears the read counter and requests a flush, the dec side clears
the write counter and its partial line and acknowledges, and the writer then
starts again at the next video header. Lines that left the decoder after the
port went blank are thus never sent after recovery.

Frame timestamps
----------------

Every frame at a video port carries a timestamp: the time at which the first
symbol of its line 0 reached the camera's lane pins, in TIME_COUNT units
(sys_clk cycles of 8 ns), within 0.1 us wherever line 0 falls in the
interleaver matrix. It is not the time at which line 0 leaves the port,
because the deinterleaver alone moves that by up to 55 us from frame to frame.
The first symbol of line 0 is the first byte of its video container header.
A symbol reaches the pins at the start of the earliest UI that carries any of
its bits, on the pair with the least skew. This is also the instant that a
pixel's latency is measured from. The camera model records this time for
every line 0 it sends, and the testbench judges the stamps against it.

We get there in three steps. The lane side numbers every matrix start and
tells sys_clk when it happened. sys_clk stamps each mark with TIME_COUNT in a
table indexed by the matrix number. The number travels with the matrix
through the deinterleaver, decoder and demultiplexer, and when line 0's header
is found the demultiplexer hands the matrix number and the header's arrival
offset within the matrix to the port with the line. The port adds the offset
to the mark time of that matrix when it opens the frame.

Matrix numbers and marks
~~~~~~~~~~~~~~~~~~~~~~~~

The lane side keeps a 4-bit matrix number and a mark toggle per camera. At
every matrix-start beat that the beat packer forms, the number is incremented
and the toggle inverted in the same lane_clk cycle. Both registers have no
reset, so neither a lane reset nor a stopped lane clock can make a mark, and
numbers carry on across dropouts. The number goes into the lane FIFO with the
matrix: bits 35:34 of beat 0 carry number bits 1:0 and bits 35:34 of beat 1
carry bits 3:2 (Beats and the lane FIFO). A matrix whose beat 1 is lost is
broken anyway and is dropped by the deinterleaver. A matrix-start beat that
the lane FIFO refuses still makes its mark, and its matrix is then dropped on
the dec side, which costs that matrix's number and nothing more. While the
link stays aligned the marks come one matrix apart. After a new alignment
search the next mark comes with the first matrix start after alignment, and
the search window alone keeps it at least 16 frames (10.3 us) after the last
one.

The toggle changes at the lane_clk edge that forms beat 0. That edge comes
10.625 - s/4 lane cycles plus the pair's DELAYF delay (25 ps a tap) after the
matrix header word has ended at the pins of the latest pair, where s is that
pair's bit slip. The latest pair is the one with deskew delay 0, and for any
other pair the figure is larger by its own deskew delay. With a trained delay
of 0 to 1.9 UIs (Eye training) the mark comes 9.875 to 11.1 lane cycles
(65.8 to 74.0 ns) after the header word has ended. We count it from the end
of the header's last bit on that pair as follows.

.. list-table:: Lane-side delay of a mark
   :header-rows: 1

   * - Step
     - Slip 0
     - Slip 1 to 3
   * - DELAYF
     - tap x 25 ps
     - tap x 25 ps
   * - IDDRX2F, from the end of the bit to its outputs
     - 2.5 UIs
     - 6.5 - s UIs
   * - Aligner input registers and slice register
     - 3 cycles
     - 2 cycles
   * - Deskew stage and word register
     - 2 cycles
     - 2 cycles
   * - Header check register
     - 1 cycle
     - 1 cycle
   * - Frame counter outputs for the header and payload words 1 and 2
     - 3 cycles
     - 3 cycles
   * - Beat 0 and the toggle
     - 1 cycle
     - 1 cycle

The IDDRX2F samples a bit half a UI before its end (plus the DELAYF delay),
completes a word of four bits and shows it at the next rising edge of
lane_clk, 3 UIs after the edge-clock edge that takes the word. With slip 0
the header's last bit is the newest bit of its word (Q3). With slip s of 1 to
3 it is bit s - 1 of the next word, so that word completes 4 - s UIs later
and the slice takes the bit from the first aligner register instead of the
second. The IDDRX2F figures are those of the cell model in ``sim/cells``,
whose latency is our reading of the cell and has not been checked against
the device. The lane testbench measures the delay on every pair at every mark
and fails when it differs from the table by more than 0.02 lane cycles.

On sys_clk the toggle passes a two-flop synchronizer, and each change writes
TIME_COUNT and the time base epoch (below) into entry n of the camera's mark
table, where n is the lane's number, sampled in the same cycle. The number
changed together with the toggle, at least two sys_clk cycles before the
synchronized toggle shows the change, and it then holds until the next mark,
a matrix (54.97 us) later and never sooner than 16 frames, so it is sampled
settled. The mark table has 16 entries of 64 bits of time and 2 bits of
epoch, which have no reset. Each entry also has a valid bit, which the sys
reset clears and a mark sets.

Marks come one matrix apart, so entry n is written again 16 matrices
(879.5 us) after it was last written. A frame's line 0 leaves the port at
most 205 us after its matrix's mark (55 us to the end of the matrix and the
150 us latency limit). An entry older than 2^16 cycles (524.3 us) therefore
belongs to an earlier use of the number, and the frame gets no valid stamp.

The valid bits are needed because a sys reset restarts TIME_COUNT at 0, so an
entry left from before the reset can look fresh. For example, a sys reset
that covers the mark of matrix n leaves entry n with the mark of 16 matrices
earlier, say count 11,500 of the old run. If the frame's VFV rises at count
15,000 of the new run, that entry is 3,500 cycles old by the age test alone,
and the frame would leave VALID with a stamp some 90 us off. An entry that is
not valid gives NO_MARK instead.

A change of the toggle that reaches the synchronizer while the sys side is
in reset makes no mark, and a change after the reset ends is taken like any
other, including one in the first cycle. A sys reset also restarts
TIME_COUNT from zero, so an entry written before it would be measured
against a count on another base and could even look recent. Every entry that
has not been written since the last sys reset therefore reads as a mark
older than 2^16 cycles with the current epoch, and a frame whose line 0 lies
in that matrix gets NO_MARK.

Number through the decode path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deinterleaver takes the number from beats 0 and 1 of each matrix and
keeps it with the matrix. Every codeword of the matrix carries it in tag bits
10:7 of the codeword stream, through the decoder and descrambler, to the
demultiplexer. A matrix abandoned on the lane side or in the deinterleaver,
a reset of either side of the lane FIFO, or a new alignment search only
removes matrices, and a later matrix still carries its own number, so the
stamps of later matrices never shift.

The deinterleaver takes the two halves of the number while it writes beats 0
and 1 and attaches the number to the matrix when all 4,080 beats are in, in
the same cycle as the break mark. A matrix that is abandoned or dropped on
overflow therefore never passes a number on. The decoder carries the tag with
its decision rather than through its delay memory, and the descrambler passes
it unchanged.

Arrival offset of line 0
~~~~~~~~~~~~~~~~~~~~~~~~

When the demultiplexer accepts the header of a video container, it records
the container's first byte: its matrix number and codeword i (from the tag of
the codeword that holds the byte) and its symbol j within the codeword
(j = 1 + the byte's offset in the block, since symbol 0 is the pointer byte).
It does this for every video line, because the line number comes after the
header, and the port uses the result for line 0 only. Symbol j of codeword i
arrives at the pins in link word

    w = 97 (j div 3) + 1 + ((j mod 3) 64 + i) div 2

after the matrix's header word (word 0). A container byte is symbol 1 to
238, so w is at most 7,727 (symbol 238 of codeword 63) and takes 13 bits. The
parity symbols reach word 8,244, which would need 14, but never hold a
header. Counting symbols instead, at 3.33 ns a
symbol, would leave out the header words and be up to 0.53 us short at the
end of the matrix (LR-01). For example, line 0's header at block 63, offset
237 is symbol 238 of codeword 63, word 97 x 79 + 1 + (64 + 63) div 2 = 7,727,
which starts 51.513 us after the matrix's header word at the pins. Symbol 238
of an odd codeword is in bits 15:8 of its word, so it reaches the pins two UIs
(3.3 ns) later, at 51.517 us.

The first byte can lie in the beat before the one that completes the header,
and in a header that straddles two blocks it lies in the codeword before. In
the example above the other three bytes are in codeword 0 of the next matrix,
and the line still carries the number of the matrix that holds its first
byte.

The demultiplexer passes the matrix number and w with the line (lb_matrix,
lb_offset), and the port takes them from the line's slot record. The
arithmetic takes five register stages after the header is accepted, and both
values then hold until the line's lb_commit or lb_abort.

Word w carries two symbols, the one with even (j mod 3) 64 + i in its low
byte. Bits go out over the pairs a nibble per UI from bit 0, so a symbol in
the high byte starts 2 UIs (3.3 ns) into the word. The stamp gives the start
of word w, and the error budget counts the difference.

The stamp
~~~~~~~~~

When the port opens a camera frame with the camera's real line 0, it reads
entry lb_matrix of the mark table and forms

    stamp = mark time + round(w x 5 / 6) - D_CAPTURE

where w x 5 / 6 converts link words of 6.667 ns into 8 ns counts, rounded
half up, and D_CAPTURE is the fixed delay from the start of the matrix header
word at the pins (its first UI on the earliest pair, as for any symbol) to
the start of the count that its mark records, in
TIME_COUNT units. It is the parameter D_CAPTURE of ``video_port``, 11, so the
stamp is the count whose cycle starts nearest the start of word w, within the
budget below. The top-level timestamp tests measure the error against the
camera model's pin record.

.. list-table:: D_CAPTURE
   :header-rows: 1

   * - Step
     - ns
   * - Start of the header word to its end, one word
     - 6.67
   * - End of the header word to the toggle on the latest pair, 10.625 -
       slip / 4 lane cycles plus the pair's DELAYF delay (Matrix numbers and
       marks), 10.5 cycles on average
     - 70.0
   * - Toggle to the start of the count the mark records, two flops (8 to
       16 ns)
     - 12.0
   * - Total, 11.08 counts, taken as 11
     - 88.67

The lane figure holds for the IDDRX2F simulation model, whose latency may
differ from the cell's own by part of a lane cycle. That has not been
measured in the device.

The port reads the mark and converts the offset in four register stages that
run from the head of the line buffer. The head is settled from the cycle
before the port decides to open a frame, and VFV rises four cycles after that
decision, so the stamp is ready when VFV rises. The conversion uses
round(5w / 6) = w - (w + 2) div 6, with the division as a multiply by
0x5556 built from shifts and adds, and no multiplier block.

.. list-table:: Timestamp signals between units (sys_clk)
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - time_count[63:0], time_epoch[1:0]
     - ``spi_regs`` to ``stamp_marks`` and ``video_port``
     - TIME_COUNT and the time base epoch, changed together by a load
   * - lookup_matrix[3:0]
     - ``video_port`` to ``stamp_marks``
     - Matrix number of the line at the head of the buffer
   * - lookup_time[63:0], lookup_epoch[1:0]
     - ``stamp_marks`` to ``video_port``
     - Entry lookup_matrix of the mark table, one cycle after lookup_matrix.
       An unwritten entry reads as time 0xFFFF_FFFF_FFFF_0000 with the
       current epoch
   * - frame_strobe
     - ``video_port`` to ``spi_regs``
     - Pulse in the first cycle VFV is high
   * - frame_stamp[63:0], frame_flags[15:0], frame_count[15:0]
     - ``video_port`` to ``spi_regs``
     - The frame's stamp, flags and count, from frame_strobe to the next. In
       the cycle of frame_strobe the stamp and flags follow time_count and
       time_epoch through logic, and they are held after it

The port prepares the stamp and flags at the edge that raises VFV and settles
them in the strobe cycle from TIME_COUNT and the epoch of that cycle. Between
each port and ``spi_regs`` the strobe and the values pass one register stage
in ``bridge_top``, so that no path runs from the register block through a
port and back within one cycle, and the FRAME registers take each frame in
the cycle after VFV rises.

.. list-table:: Timestamp error budget
   :header-rows: 1

   * - Term
     - ns
   * - TIME_COUNT resolution
     - 8
   * - Synchronizer of the mark toggle, one sys_clk cycle of uncertainty
     - 8
   * - Lane word phase and DELAYF delay at the mark (9.875 to 11.1 lane
       cycles)
     - 8.2
   * - Pair skew, from the earliest pair, where the pin time is taken, to the
       latest, which the deskew follows (12 UIs)
     - 20
   * - Crystal offset over one matrix, 200 ppm of 54.97 us
     - 11
   * - Rounding of w x 5 / 6
     - 4
   * - Symbol in bits 15:8 of its word, two UIs after the word starts
     - 3.3
   * - Total
     - 62.5

The bound is 100 ns, so 37.5 ns remain for the error of D_CAPTURE itself.

Flags and special frames
~~~~~~~~~~~~~~~~~~~~~~~~

Each frame has a flags word, given on VD after the stamp and in the
FRAME_INFO register (register map).

.. list-table:: Timestamp flags
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - VALID
     - The stamp is the arrival of a real line 0, or the VFV rise of a blank
       frame
   * - 1
     - BLANK
     - The frame is a blank frame. Its stamp is TIME_COUNT in the cycle VFV
       rose, and VALID is set
   * - 2
     - NO_LINE0
     - The frame has no real line 0: it was joined at a later line after a
       relock, or its line 0 is a substitute. The stamp is zero
   * - 3
     - RELOADED
     - TIME_COUNT was loaded between the mark of line 0's matrix and the
       rise of VFV. The stamp is on the old time base and VALID is clear
   * - 4
     - NO_MARK
     - Line 0's mark table entry is 2^16 cycles or more older than the rise
       of VFV, or unwritten, and the epochs agree. The stamp is zero and
       VALID is clear
   * - 15:8
     - FRAME_COUNT
     - Bits 7:0 of the port's frame count, which counts every rise of VFV

The cycle VFV rises is the first cycle in which VFV is high, and the port
takes TIME_COUNT and the epoch of that cycle for the stamp of a blank frame
and for RELOADED and NO_MARK, so a load that lands on the edge that raises VFV
is seen. At most one of VALID, NO_LINE0, RELOADED and NO_MARK is set for a
camera frame, and BLANK comes with VALID alone. Every load of TIME_COUNT
increments a 2-bit epoch, and each mark records the epoch with its time. A stamp whose mark epoch
differs from the epoch when VFV rises is RELOADED, and RELOADED is judged
before NO_MARK, because the age of a mark means nothing across a load.
Frames in flight across a load, whose mark was taken
before the load and whose VFV rises after it, therefore carry their stamp on
the old time base with VALID clear, and the first frame whose matrix starts
after the load has a valid stamp on the new base. Four loads within 205 us
would wrap the epoch, and the host must space its loads by more than that.
A blank frame stamped in the cycle of a load takes the loaded value.

The age of an entry is TIME_COUNT less the entry's time, as an unsigned 64-bit
difference, and it is tested only when the epochs match, because an age taken
across a load means nothing. A camera frame therefore carries at most one of
NO_LINE0, NO_MARK and RELOADED, and VALID when it carries none. For example, a
frame in flight across a load that moves TIME_COUNT back by 1 ms is RELOADED
with its stamp on the old base, and not NO_MARK.

The flags are fixed when VFV rises. A frame that the line timer opens after
the blanking, because line 0 is late or lost, carries NO_LINE0 even when the
real line 0 commits within the frame's 32-cycle lead and is sent in place of
the substitute.

Resets
------

The reset domains are sys, dec, rgmii_rx and lane[k]. Each asserts
asynchronously and releases synchronously to its own clock. A reset that
enters a running domain from another domain is synchronized on both edges,
so the running domain sees it as a synchronous reset.

The lane reset of camera k is sequenced from sys_clk. The dec side of the
camera's lane FIFO is put into reset first, and only after it acknowledges is
lane[k] reset asserted, so the FIFO's dec side never samples a write pointer
that is being cleared. On release, lane[k] is released after the edge-clock
synchronization sequence, and the FIFO's dec side after it. Neither side of a
FIFO accepts a transfer until both are out of reset.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Use
   * - ref_clk
     - in
     - LVCMOS18
     - 25 MHz reference for PLL A (sys_clk)
   * - dec_ref_clk
     - in
     - LVCMOS18
     - 25 MHz reference for PLL B (dec_clk)
   * - reset_n
     - in
     - LVCMOS18
     - Board reset
   * - cam_clk_p[k]
     - in
     - LVDS
     - Camera k forwarded 300 MHz clock, PCLK pin
   * - cam_data_p[k][3:0]
     - in
     - LVDS
     - Camera k data pairs
   * - cam_ret_p[k]
     - out
     - LVDS
     - Camera k return pair, true-LVDS pad
   * - vid_clk[k]
     - out
     - LVCMOS18
     - Video port k clock (VCLK)
   * - vid_data[k][15:0]
     - out
     - LVCMOS18
     - Pixel (VD)
   * - vid_fv[k], vid_lv[k], vid_flag[k]
     - out
     - LVCMOS18
     - VFV, VLV, VFLAG
   * - rgmii_txc, rgmii_tx_ctl, rgmii_txd[3:0]
     - out
     - LVCMOS25
     - RGMII transmit
   * - rgmii_rxc, rgmii_rx_ctl, rgmii_rxd[3:0]
     - in
     - LVCMOS25
     - RGMII receive, RXC on a PCLK pin
   * - mdc, mdio, phy_reset_n
     - out, inout, out
     - LVCMOS25
     - PHY management
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - LVCMOS18
     - Host SPI, mode 0, up to 10 MHz
   * - spi_miso, irq_n
     - out
     - LVCMOS18
     - Host SPI data out, interrupt (active low)

Differential ports are declared by their true pin only, with the LVDS standard
on it.

Sizes and margins
-----------------

Every figure here follows from the link format above and the clocks
(lane_clk 150 MHz, dec_clk 90 MHz, sys_clk 125 MHz). Where the RTL sets a
figure, the module is named.

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Line rate
     - 2.4 Gb/s
     - 4 pairs x 600 Mb/s, or 16 bits x 150 MHz
   * - Frame
     - 646.7 ns
     - 97 words of one lane cycle (6.667 ns)
   * - Matrix period
     - 54.967 us
     - 85 frames = 8,245 lane cycles
   * - Beat rate into the lane FIFO
     - 74.2 M beats/s
     - 48 beats per 97 lane cycles
   * - Container capacity
     - 2.217 Gb/s (277.1 MB/s)
     - 64 blocks x 238 bytes = 15,232 bytes per matrix period, which is
       2.4 Gb/s x 96/97 x 238/255
   * - Video
     - 1.512 Gb/s
     - 46,080 lines/s (1,536 lines at 30 frames/s) x 4,102 container bytes.
       The pixels alone are 1.510 Gb/s
   * - Filler idles
     - 2.6 Mb/s at most
     - At most one filler idle of 4 to 7 bytes before each video container
       (the largest filler payload that the scheduling rule can choose is 3)
   * - Ethernet
     - 100 Mb/s at most
     - A frame of n bytes takes n + 20 byte times on the camera's 100 Mb/s
       Ethernet and at most n + 11 bytes as a container with its filler
   * - Offered load
     - 1.615 Gb/s, 72.8 %
     - Video, filler and Ethernet. The remaining 0.60 Gb/s carries control
       and idle containers
   * - Decoder throughput
     - 4,096 dec_clk cycles per matrix (45.51 us)
     - One codeword per 64 cycles, 82.8 % of the matrix period, so the
       reader finishes a matrix 9.46 us before the next one is complete

A video line occupies the link for 14.80 us (4,102 bytes at 277.1 MB/s)
against a line period of 20.833 us. The camera therefore never queues more
than one line, and a line starts at most one Ethernet container and one filler
after it completes, which is 1,529 bytes or 5.52 us. Consecutive video headers
in the container stream are thus between 4,244 and 7,302 bytes apart while
lines are active.

Matrix period
~~~~~~~~~~~~~

The requirement gives 54.4 us for one matrix: 64 x 255 x 8 = 130,560 bits at
2.4 Gb/s. That counts the payload only. Each frame sends one header word
ahead of its 96 payload words, so a matrix is 8,245 words rather than 8,160,
and 8,245 x 16 bits at 2.4 Gb/s is 54.967 us, 1.04 % longer. We keep the
external figure, the 2.4 Gb/s line rate, and every budget in this document
uses 54.967 us.

Buffers
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Depth
     - Block RAMs
     - Derivation
   * - Lane FIFO, per camera
     - 512 x 36
     - 1
     - Filled at 74.2 M beats/s and read at up to 90 M beats/s, and the
       deinterleaver never refuses a beat in normal traffic, so the FIFO holds
       only the few beats in its pointer synchronizers. 512 x 36 is the
       smallest DP16KD shape at this width. It holds 6.9 us of beats
   * - Deinterleaver, per camera
     - Two matrices, each four banks of 4,096 x 8
     - 16
     - A matrix is read codeword by codeword, so it cannot be read until its
       last column is in. One matrix fills while the other is read, and a
       read (45.51 us) ends before the next fill (54.97 us), so a third
       matrix is never needed
   * - Decoder delay and error memories, per camera
     - 512 x 35 and 512 x 32
     - 2
     - The decoder latency is 191 cycles (``rs_decoder``), below 512
   * - Upstream Ethernet store-and-forward FIFO, per camera
     - 1,024 x 36 (4,096 bytes)
     - 2
     - One maximal frame (1,518 bytes, 380 words) held until its FCS is
       checked, plus
       the frames that arrive while the merge serves the other three
       cameras (3 x 1,542 byte times at 1 Gb/s with a VLAN tag, 37.0 us) and
       then this one (12.3 us). At 100 Mb/s with the matrix bunching the
       decoder output by 54.97/45.51, that is at most about 2,300 more bytes,
       3,800 in all
   * - Upstream control FIFO, per camera
     - 512 x 33
     - 1
     - A maximal message takes 17 words (a header word and 16 payload
       words), so 30 maximal messages fit, which the host reads over SPI in
       about 1.6 ms. Shorter messages fit in larger numbers, up to 256 of
       4 bytes
   * - Line buffer, per camera
     - Three lines of 2,048 x 16
     - 6
     - See below
   * - RGMII receive FIFO
     - 4,096 bytes
     - 2
     - The frame being received (up to 1,522 bytes with a VLAN tag) and the
       one before it, which is being copied to the downstream FIFOs at the
       same 1 Gb/s
   * - Downstream Ethernet FIFO, per camera
     - 4,096 bytes
     - 2
     - Drained at 121.2 Mb/s by the return channel and filled at up to
       1 Gb/s. A frame starts on the return pair only once all of it is in
       the FIFO (interface, Downstream, RGMII to cameras), so little drains
       while a burst is copied. Two maximal frames fit back to back, and a
       third only once about 460 bytes have drained (3 x 1,518 - 4,096 =
       458). A frame that does not fit is dropped whole
   * - Return-channel control queue, per camera
     - 512 x 33
     - 1
     - A message is a header word and 1 to 16 payload words, so 30 maximal
       messages fit. An Ethernet packet starts only when no whole message
       waits, and while one blocks the pair (100.8 us at most) the host can
       add at most 19 sends of 17 words (323 words), one per 56-bit SPI
       write of TX_CONTROL (5.6 us at 10 MHz). After it the pair sends a
       maximal message in 4.75 us, faster than the host can send one
   * - Ethernet address table
     - 1,024 entries of 52 bits
     - 3
     - Learned addresses of the four cameras, direct mapped by a 10-bit fold
       of the address. An entry is the 48-bit address, a 2-bit camera, an age
       bit and a valid bit. A DP16KD is 18 bits wide at a depth of 1,024, so
       two blocks give 36 bits and the entry needs three (54 bits, 2 unused).
       The register addresses are compared in logic and take no entry

The block RAMs add up to 131: 4 lane FIFOs, 64 in the deinterleavers, 8 in
the decoders, 12 in the upstream FIFOs, 24 in the line buffers, 13 in the
merge and MAC (receive FIFO, downstream FIFOs and the three of the address
table), 4 in the return framers and 2 in the register block. That is one
more than the requirement's estimate of 130, which counted two blocks for the
table, and leaves 77 of the device's 208 free. The built register block uses
one, for TX_DATA, because the receive mailboxes sit in LUT RAM beside the
upstream control FIFOs.

The line buffer has three slots because two do not leave enough margin. Lines
reach the buffer at the decoder's rate, 238 bytes per 64 dec_clk cycles, so
two video headers 4,244 bytes apart can arrive 12.7 us apart inside one matrix
read, while the port needs 2,112 sys_clk cycles (16.9 us, with the 64-cycle
gap) per line. A search over every header position in a matrix and camera
delays of 0 or 5.52 us per line shows that, with three slots, the slot a new
line needs is free at least 18.5 us before the line starts. With two slots
that margin would be 1.2 us, less than one substitute line. The third slot
also covers one substitute line (16.9 us with its gap) sent ahead of a
waiting line.

Latency from lane pin to video port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel's latency runs from the earliest UI that carries any of its bits at
the lane pins to the VCLK edge that presents it at the port. The worst pixel
is one of the last of its line. Its high byte is the first container byte of
block 63 of matrix m, codeword symbol 1, which leaves in the first frame of
the matrix, while the line's last byte lies at offset 3 of block 0 of matrix
m + 1. The line is complete only after matrix m + 1 has filled and its
codeword 0 has been read, and the pixel leaves 1,927 port cycles after pixel
0 of its line. This is the line headed at offset 186 of block 46, pixel
1,927. ``tools/latency_search.py`` tries every header position in a matrix
and every pixel of the line, and finds nothing longer. A pixel late in its
line costs more than pixel 0 because the port sends a line at 8 ns a pixel
while a matrix read takes 11 ns a byte, so ending the line early in matrix
m + 1 saves less than the pixel's place in the line adds. Pixel 0 of the line
headed at offset 232 of block 62, the case the architecture's estimate
follows, gives 123.9 us.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Time (us)
   * - Pixel 1,927 at the pins (word 64 of frame 0, second byte), after
       matrix m starts
     - 64.5 lane
     - 0.430
   * - Matrix m + 1 complete at the pins, after matrix m starts
     - 16,490 lane
     - 109.933
   * - Last word of matrix m + 1 into the lane FIFO (t_lane)
     - 16 lane at most
     - 0.107
   * - Lane FIFO, write to the deinterleaver's input register
     - 1 lane + 5 dec
     - 0.062
   * - Deinterleaver, last beat to the first beat read
     - 6 dec
     - 0.067
   * - Reading up to beat 1 of codeword 0
     - 1 dec
     - 0.011
   * - Decoder (``rs_decoder``)
     - 191 dec
     - 2.122
   * - Descrambler, demultiplexer and line writer to lb_commit (t_demux)
     - 16 dec at most
     - 0.178
   * - Commit to pixel 0 at the port, with the 32-cycle lead of a first line
       (``video_port``)
     - 2 dec + 40 sys
     - 0.342
   * - Pixel 0 to pixel 1,927 at the port
     - 1,927 sys
     - 15.416
   * - Wait for the port
     - 0
     - 0

From the pins to the port this is 109.933 - 0.430 + 0.107 + 0.062 + 0.067 +
0.011 + 2.122 + 0.178 + 0.342 + 15.416 = 127.81 us, against the 150 us limit,
a margin of 22.2 us. t_lane and t_demux are bounds on pipelines whose exact
depth the full-length testbench run measures. The architecture's estimate of
about 124 us counted pixel 0 from the start of matrix m.

This line never waits for the port. Its predecessor ends in block 46 of
matrix m at the latest and commits at least 24 us earlier, and a port line
takes 16.9 us. A line can wait for the port only when it and its predecessor
end inside the same matrix read, 12.7 us apart at the least, and then it
waits at most 4.3 us. Such a line lies inside one matrix, where the search
finds at most 118.6 us, so it stays below 122.9 us. This holds while the gap
between port lines stays below 256 cycles (``video_port`` uses 64).

The first line after the port switches from blank frames to the camera also
waits for the blank line in progress. The switch is made only where VLV has
been low for GAP cycles, so a line that commits as a blank line's VLV rises
waits 2,112 cycles, and VFV then stays low for 64 cycles before the lead.
That line can thus leave up to 127.8 + 17.4 = 145.2 us after its pixel
reached the pins. Only the first line after a dropout or reset pays this.
The top-level run ``switch_latency`` places such a line, headed at offset 186
of block 46, so that it commits just after a blank line's VLV rises, and its
pixel 1,927 leaves 144.94 to 144.96 us after it reached the pins (2343b10,
``runs/worst_case_2343b10.md``).

A line waits behind substitutes only when lines were lost, for example the
two or three lines whose headers lie in an uncorrectable matrix. How long it
waits depends on the line timeout (Line numbers), which has to lie between
two limits.

The timeout must be longer than any gap that a line still on its way can
leave after the last commit. Two consecutive video headers are at most 7,302
bytes (30.7 blocks) apart. Their commits are furthest apart when the first
line ends in block 63 of a matrix and the second about 30 blocks into the
next one, because the reader stops for 9.46 us between matrices. With one
codeword read every 0.711 us (64 dec_clk cycles) that is
54.967 - 33 x 0.711 - 0.2 = 31.3 us, where 0.2 us comes from the positions of
the two last bytes in their codewords. After n - 1 lost lines the next line
is at most n x 20.833 + 5.52 us behind the last one in the stream, and the
reader's pause and codeword steps stretch that by at most 9.46 + 0.71 us, so
it commits at most 36.5 us plus n - 1 line periods after the last commit. We
take 5,000 cycles (40.0 us). That is 8.7 us above the longest spacing of
normal traffic, which covers one further maximal Ethernet container (5.5 us),
and 3.5 us above the bound after lost lines. The camera's line period is
1.3 ns longer than the port's 2,604 cycles, and crystal offsets (an assumed
100 ppm at each end) add up to 4.2 ns per line. Because the timer restarts
at every line sent, both only add up over a run of several hundred lost
lines, where the cost would be one more replaced line.

The timeout must also be short enough for the line after a run of lost lines
to meet the latency limit and find a free slot. Let W be the time this line
waits for the port beyond its normal path. The port takes 2,112 cycles
(16.896 us) for each substitute. Lines n apart start at least
n x 5,773 - 1,529 bytes apart in the stream, a line period of link bytes less
a maximal Ethernet container, so lines two, three and four apart commit at
least 29.9, 56.6 and 73.8 us apart (42, 66 and 90 codewords, the last two
with one pause of the reader). In general the spacing is at least n line
periods less 15.7 us (5.52 + 9.46 + 0.71), which is more than n - 1 line
periods, as the jump limit in Line numbers needs.

* With one lost line, the line either arrives before the timeout and has one
  substitute sent ahead of it, or arrives after that substitute has started.
  W is at most 16.9 us.
* With two, the first substitute starts at 40.0 us and ends at 56.9 us, 0.3 us
  after the line's earliest commit, and the line then waits for the second
  substitute as well. W is at most 17.2 us.
* With three, the second substitute starts at 60.8 us and ends at 77.7 us,
  3.9 us after the line's earliest commit. W is at most 20.8 us.

The latency of that line is at most 127.8 us plus W, since 127.8 us bounds
the path of any pixel. The search and the unit test below follow pixel 0 of
the line, whose own bound is 123.9 us plus W.

.. list-table:: Line after a run of lost lines
   :header-rows: 1

   * - Lost lines
     - W at most (us)
     - Latency bound (us)
     - Pixel 0, bound (us)
     - Pixel 0, worst found by search (us)
     - Pixel 0, unit test (us)
   * - 1
     - 16.9
     - 144.7
     - 140.8
     - 140.3
     - 140.31
   * - 2
     - 17.2
     - 145.0
     - 141.1
     - 140.6
     - 140.53
   * - 3
     - 20.8
     - 148.6
     - 144.7
     - 138.6
     - 138.62

The search uses a timing model of the stream, the reader and the port's
timer and sequencer. It places the line's header at every byte of a matrix,
with 0, 500, 1,000 or 1,529 bytes of other containers ahead of each line
before and after the run. In none of these cases is an intact line dropped or
refused, and the slot the next line needs is free at least 5.7 us before it
starts. The video port's unit test drives the worst case of each row, which
is the header at offset 232 of block 62 with a maximal Ethernet container
ahead of every line before the run, and measures from the pin time that the
same stream timing gives to VLV at the port's output. Lines after
the one measured wait less. A line that ends in the same matrix read commits
at least 12.7 us later and waits at most W + 4.2 us, on top of a path below
118.6 us, and a line that ends in a later read commits at least 21.5 us later
and waits at most W - 4.6 us.

The top-level run ``lost_lines_latency`` builds the row of three lost lines at
the pins of all four cameras. The three headers are made uncorrectable, the
line after them is headed at offset 232 of block 62, and a 1,518-byte
Ethernet frame is placed ahead of each of the four lines before the run.
Pixel 0, which is also that line's worst pixel, leaves 138.42 us after it
reached the pins (2343b10, ``runs/worst_case_2343b10.md``).

The same search sets the upper limit. At 5,600 cycles (44.8 us) two lost
lines leave 1.0 us of slot margin, and at 5,800 cycles an intact line is
refused. LINE_TIMEOUT must therefore stay between 4,570 and 5,600 cycles
(36.5 to 44.8 us).

Lines lost at the start of a frame are bounded in the same way, because the
timer runs through the vertical blanking (Line numbers). The camera starts
line 0 exactly BLANK_LINES + 1 line periods after the last line of the frame
before, so the commit of line 0 lies at most 64 line periods plus the 31.3 us
of normal spacing after that line's commit. The port's 64 line periods are
1.3 ns per line shorter than the camera's, and crystal offsets add 4.2 ns per
line, 0.4 us over the blanking, which the timeout's 8.7 us of margin covers.
The substitute for a lost line 0 thus leaves one timeout after its line was
due, as inside a frame, and the rows above hold for lines 0 to 2 of a frame.

Recovery after a dropout
~~~~~~~~~~~~~~~~~~~~~~~~

We read the 2 ms requirement at the video port, from the return of camera k's
clock at its pin to the first pixel of real video on VLV.

.. list-table::
   :header-rows: 1

   * - Step
     - Bound (us)
   * - Clock qualification, at most two monitor windows of 2,048 sys_clk
       cycles because the window in progress when the clock returns is not
       clean (``clock_monitor``)
     - 32.8
   * - Edge-clock synchronization and lane reset release, 48 sys_clk cycles
       (``lane_reset_sequencer``)
     - 0.4
   * - Per-pair search, eye training and verification, pairs in parallel
       (T_align): searches at the four start taps, 43 tap checks, 199
       DELAYF steps and the verification come to at most 157.2 us (Eye
       training), and the rest is margin (``lane_pair_aligner``)
     - 340
   * - Deskew
     - 1.3
   * - Wait for the first matrix start, header lock meanwhile
     - 55.0
   * - Fill of the first matrix
     - 55.0
   * - Read, decode and commit of the first complete line, which ends within
       11,409 bytes of the matrix start
     - 36.9
   * - The port ends its blank line, keeps VFV low for 64 cycles and raises
       VLV 32 cycles after VFV
     - 21.6
   * - Total
     - 543

While the camera sends active lines, its video is back at the port within
0.55 ms. When the clock returns just after the camera's last active line of a
frame, the next line to show is line 0 of the next frame, up to 65 line
periods later. That case is bounded by 27 matrix periods plus the first five
steps above and the port's switch, 1.89 ms, which still meets the 2 ms limit
with 0.11 ms to spare. The table allows 340 us for T_align, and the aligner's
own bound is 157.2 us (131.4 us for the 29-tap eye of the lane budget), so
both cases hold a further 0.18 ms in reserve. Every microsecond that training
grows beyond 340 us would come off the 0.11 ms margin.

The top-level run ``recovery_worst`` returns camera 1's clock so that the last
active line of a frame is just lost. The aligner finishes 11.7 us after the
matrix that holds that line's header starts, so the bridge decodes from the
next matrix on, and line 0 of the next frame is the first real line, 1,547.7
us after the clock returned (2343b10, ``runs/worst_case_2343b10.md``). The
run does not reach the other terms of the bound. Clock qualification and
alignment took 107.9 us together, against 373 us in the table, and line 0
was not placed to wait for a blank line at the switch.

Return channel capacity
~~~~~~~~~~~~~~~~~~~~~~~

The return pair runs at 125 Mb/s, one bit per sys_clk cycle. 64b/66b blocks
carry 125 x 64/66 = 121.2 Mb/s of payload. A packet of n bytes takes
ceil((n + 2)/8) blocks, one start block with 7 bytes, data blocks of 8 bytes
and a terminate block with the last 0 to 7 bytes (the block formats are in the
interface document).

.. list-table::
   :header-rows: 1

   * - Ethernet frame
     - Blocks
     - Time on the return pair
     - Time at 100 Mb/s (with preamble and gap)
     - Share of the return pair
   * - 64 bytes
     - 9
     - 4.75 us
     - 6.72 us
     - 70.7 %
   * - 1,511 bytes (worst)
     - 190
     - 100.32 us
     - 122.48 us
     - 81.9 %
   * - 1,518 bytes
     - 190
     - 100.32 us
     - 123.04 us
     - 81.5 %

Ethernet at the camera's full 100 Mb/s thus uses at most 81.9 % of the return
pair. The remaining 18.1 % (22.6 Mb/s of line time) carries control messages:
a message with 64 payload bytes is a 68-byte packet of 9 blocks, so at least
38,000 messages/s still fit. Control goes first at every packet boundary, so
the head message of the control queue waits at most for one maximal Ethernet
packet and the block in which that packet's start was chosen, 191 blocks or
100.8 us. Each message ahead of it in the queue adds at most 9 blocks
(4.75 us). The 8b/10b alternative carries exactly 100 Mb/s and could not add
any control (DR-06).

Reset of each domain
--------------------

The reset domains and their sources are in Resets above. This section gives
what a reset of one domain alone does, and what each port does while the logic
behind it is in reset. No port accepts a transfer while the logic behind it is
in reset, and every port is usable from the first cycle after its reset ends,
subject to the rules below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on its own
   * - sys (RESET_N low, or PLL A not locked)
     - Registers return to their reset values, so soft resets are released,
       interrupts disabled and the blank geometry set to 1,536 active lines,
       2,604 cycles per line and 64 blank lines. Every lane FIFO's dec side is
       held in reset, so the lane sides refuse beats. Once sys is released,
       each camera's lane domain is reset in the order of Resets above and
       released after its clock monitor has seen a good window. The video
       ports' dec sides stop accepting lines. rgmii_rx is reset with sys.
       TIME_COUNT and its epoch restart from zero, every mark table entry is
       unwritten and every port's frame count restarts from zero.
       After release each port sends blank frames until its camera's link is
       up
   * - dec (RESET_N low, or PLL B not locked)
     - Every deinterleaver, decoder, descrambler and demultiplexer restarts,
       and the lane FIFOs' dec sides are reset, so the lane sides refuse
       beats. Each video port finishes the line it is sending with VFLAG high,
       then sends blank frames and empties its line buffer through the flush
       handshake. Lane alignment is kept. After release the first codeword of
       every camera carries the break mark and video returns at the next
       matrix start
   * - Camera k dec path (soft reset)
     - As a dec reset, for camera k only. The lane FIFO of camera k is not
       reset. Its deinterleaver does not read it during the reset, and after
       release writes nothing until the next matrix start, with the break mark
   * - lane[k] (clock missing or out of range, soft reset, or sys)
     - The lane FIFO's dec side is reset first and lane[k] only after that is
       seen. Camera k's link is down, so its port finishes its line with VFLAG
       high and sends blank frames. Its status registers keep their last
       pushed values with the stale bit set while the lane clock is stopped.
       The other cameras are not affected
   * - Camera k sys side (soft reset)
     - Video port k drives VFV, VLV, VFLAG and VD low and its dec side stops
       accepting lines. Its mark table entries are unwritten and its frame
       count restarts from zero, while TIME_COUNT and the camera's FRAME
       registers keep their values. After release the port empties the line
       buffer and sends blank frames until the link is up
   * - rgmii_rx (sys, SOFT_RESET bit 28, or the RGMII clock missing)
     - The receive side drops any frame in progress, and a frame that was
       being copied from the receive FIFO when the reset came is discarded
       in every downstream FIFO. The receive FIFO's sys side accepts nothing
       until both sides are out of reset. The domain is released at the
       third rising rgmii_rx_clk edge after its reset request from sys_clk
       clears, and a frame whose first preamble nibble is sampled at that
       edge or later is received (interface, Receive). After the write that
       clears SOFT_RESET bit 28, that edge comes 56 to 72 ns after the
       rising SCK edge of the write's last bit reaches the SCK synchronizer.
       With the PHY's nibbles 2 ns ahead of RXC, every frame whose preamble
       starts 70 ns or more after the SCK edge is therefore received, and
       none that starts before 54 ns. In between, the phases of sys_clk and
       RXC decide. The receive counters restart from zero with their next
       push
   * - Camera k Ethernet (SOFT_RESET bit 24 + k, or camera k's sys side)
     - Camera k's upstream Ethernet FIFO is emptied on both sides. A frame
       that the merge is sending from it ends on RGMII with a transmit error,
       and the merge goes on with the next camera. Camera k's downstream FIFO
       is emptied, and a packet on its return pair ends with an abort block.
       Frames for camera k that arrive during the reset are not delivered and
       not counted

.. list-table:: Ports while the logic behind them is in reset
   :header-rows: 1

   * - Port
     - Logic behind it
     - While in reset
   * - cam_clk_p[k], cam_data_p[k]
     - lane[k]
     - Ignored. The edge clock keeps running, because the clock monitor
       counts the lane clock
   * - cam_ret_p[k]
     - sys
     - Driven low, with no blocks, so the camera loses block lock
   * - vid_clk[k]
     - sys_clk
     - Keeps toggling while sys_clk runs
   * - vid_data[k], vid_fv[k], vid_lv[k], vid_flag[k]
     - sys, camera k sys side
     - Low
   * - rgmii_txc
     - sys_clk
     - Keeps toggling while sys_clk runs
   * - rgmii_tx_ctl, rgmii_txd
     - sys
     - Low, no frame
   * - rgmii_rxc, rgmii_rx_ctl, rgmii_rxd
     - rgmii_rx
     - Ignored
   * - mdc, mdio, phy_reset_n
     - sys
     - MDC low, MDIO released, PHY_RESET_N low
   * - spi_sck, spi_cs_n, spi_mosi
     - sys
     - Ignored. A frame whose CS_N fell before the reset ended is ignored to
       its end, and the host starts a new frame by raising CS_N
   * - spi_miso, irq_n
     - sys
     - MISO low, IRQ_N high

A dec or lane reset never changes a video port's output timing by itself. The
port only sees the camera's link go down, which it treats at a line boundary.
