Design review
=============

Before any design work the architecture was reviewed from the requirements and
the plan alone. Each finding was worked through as a concrete failing case and
fixed in the plan. Rows DR-01 to DR-14 are that review, rows R2-1 to R2-5
are a second round of findings, settled in the specification, and rows R3-1
to R3-4 were found while the Ethernet and return-channel units were built,
and rows R4-1 to R4-21 while the image was closed on the device and the
remaining functions were provoked.
The named tests are those of the top-level testbench, and the camera model's
unit tests cover the code properties (encoding, decoding decisions and
miscorrections).

A status stays "not yet run" until the test or run has been made on the design
in full. The statuses below come from the top-level testbench's CI set, the
chain testbench and the unit testbenches of ``tests/`` in the release run of
commit f1630de, and from the routed runs recorded in ``runs/``. Chain cases are named
"chain"; unit testbenches by their folder.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 14 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-01
     - serious
     - Two legal 512-symbol bursts, one over headers 82 to 84 of a matrix and
       one over headers 0 to 2 of the next, spoil six headers in a row. If a
       loss of lock moved the alignment, about 1 ms of data (some 20
       matrices) would be lost. A 1,000-symbol burst does the same.
     - A loss of lock is only reported. The aligner keeps its alignment and
       frame count, and searches again only after 8 bad headers in a row.
     - adjacent_bursts, burst_1000; chain adjacent_bursts, burst_513; model
       unit tests
     - passed
   * - DR-02
     - serious
     - After a matrix abandoned by a dropout or an alignment move, codeword 0
       of a later matrix follows at once. The descrambler history and the open
       container carry across the seam, and wrong pixels leave unflagged.
     - The first codeword after any break carries the break mark. The
       descrambler flags container bytes 0 to 2 of that block and the
       demultiplexer drops its open container and resynchronizes on the
       pointer.
     - dropout; chain break_midline
     - passed
   * - DR-03
     - serious
     - A scrambled pointer is spoiled by the uncorrectable codeword before it,
       so resynchronization slips one block and a container that starts in
       that block is lost. Inserting the pointer after scrambling instead puts
       the two descramblers out of step on every block.
     - The pointer byte is sent unscrambled and never enters the scrambler
       history, and no container header starts at offsets 0 to 2 of a block.
       The container capacity becomes 2.217 Gb/s.
     - uncorrectable_then_container; chain uncorrectable_then_container
     - passed
   * - DR-04
     - serious
     - sys_clk sampling a toggle of the 150 MHz lane clock (75 MHz) aliases. A
       good clock reads as about 100 MHz and its lane reset is never released,
       and a 100 MHz clock reads the same. rgmii_rx_clk sits at the sampling
       limit.
     - Every monitored clock is divided by 16 in its own domain before the
       synchronizer (``clock_divider``, ``clock_monitor``).
     - clock_monitor, and the unit test ``tests/sys/tb_clock_monitor.sv``
     - passed
   * - DR-05
     - serious
     - One UI is 1.667 ns, and setup and hold take about 0.64 ns. A pair 0.6 ns
       late against its clock is sampled on its transitions, and a pair a
       whole UI late gives words that no common bit shift repairs.
     - A DELAYF on every data input is centred in the eye at link-up. Each
       pair is aligned on its own and the pairs are deskewed by whole lane
       cycles. The harness budget is in the specification (Deskew).
     - pair_skew (fractions and 0 to 12 whole UIs), pair_skew_first and
       pair_skew_last (12.4 UIs, four lane cycles of deskew)
     - passed
   * - DR-06
     - serious
     - 8b/10b at 125 Mbaud carries exactly 100 Mb/s. Downstream Ethernet at
       the camera's 100 Mb/s plus control messages and delimiters needs about
       104 Mb/s, so a downstream FIFO overflows within some 13 ms.
     - 64b/66b blocks scrambled by x^21 + x^19 + 1 carry 121.2 Mb/s, of which
       100 Mb/s Ethernet takes at most 81.9 % (specification, Return channel
       capacity).
     - return_capacity: 1.5 ms of 1,511-byte frames paced at 100 Mb/s with
       64-byte control messages, no drops and 81.9 % of the pair measured.
       ``make framer-long``: 3 s at the framer with a control message every
       56.8 us, 35,451 frames and 52,817 messages, none lost
       (``runs/framer_long.md``)
     - passed
   * - DR-07
     - serious
     - The host's ARP request to ff:ff:ff:ff:ff:ff matches no camera's MAC
       register and is dropped, so no IP session to a camera ever starts.
       DHCP, IPv6 neighbour discovery and gPTP fail the same way.
     - Group-addressed frames go to all four cameras. Unicast is steered by
       an address table learned from upstream source addresses plus address
       registers, and unknown unicast goes to all four.
     - downstream_delivery: an ARP request to ff:ff:ff:ff:ff:ff reaches
       every camera and camera 1's reply leaves on RGMII, beside multicast,
       learned, register and unknown unicast
     - passed
   * - DR-08
     - moderate
     - Health counters read by request and acknowledge from lane_clk[k] never
       answer while camera k's clock is stopped, which is when the host wants
       them.
     - The lane and dec sides push their status at a fixed interval, and
       sys_clk keeps the last value with a stale bit. Dropout and lock-loss
       counters are kept in sys_clk.
     - health_stale
     - passed
   * - DR-09
     - moderate
     - A VFLAG that covers a whole frame with an uncorrectable codeword cannot
       be made. With three lines of buffer, lines 0 to 997 have left before a
       fault in line 1,000 is known, and holding a frame takes 6.3 MB per
       camera.
     - VFLAG is valid with VLV and high on each line with flagged or
       substitute data. A sticky frame status is latched at the fall of VFV
       and kept in a register.
     - burst_1000; chain burst_513
     - passed
   * - DR-10
     - moderate
     - Resuming real video at the camera's next frame start adds up to 33.3 ms
       after link-up, about 34.6 ms in all against the 2 ms requirement read
       at the port.
     - The port switches at the next line boundary into the camera's current
       frame, using the line number in the video container, and sets that
       partial frame's status.
     - recovery_2ms (first real line 225 to 227 us after the clock returns),
       recovery_worst (1,547.7 us, line 0 of the next frame first)
     - passed
   * - DR-11
     - moderate
     - A dec_clk reset (PLL B unlock or a camera's dec soft reset) while port 2
       is at pixel 1,000 resets the line buffer's read side too, so VLV ends
       early or carries pixels from the wrong address.
     - A dec reset stops the write side only. The port finishes its line with
       VFLAG high and then treats the camera as down.
     - dec_reset_midline; chain dec_reset_midline
     - passed
   * - DR-12
     - moderate
     - Three line slots tracked by a 2-bit Gray count map counts 3 and 4 to
       slot 0, so line 4 overwrites line 3 when all three slots are full,
       which normal traffic reaches during a matrix read.
     - The line counts run modulo 6 in a 6-state Gray sequence, with the slot
       equal to the count modulo 3.
     - line_slots_full; chain line_slots_full; ``tests/sys`` video port
     - passed
   * - DR-13
     - note
     - The requirements can be read as forwarding the 150 MHz lane clock
       itself, which needs a PLL per camera and leaves none for dec_clk and
       sys_clk.
     - The specification states the 300 MHz forwarded DDR clock and the
       arithmetic against the requirements' wording (Pairs and forwarded
       clock).
     - clean, which forwards 300 MHz
     - passed
   * - DR-14
     - note
     - Each side's CLKDIVF 0 divides only ECLK0 of its two banks, and CLKDIVF 1
       only ECLK1, so two cameras of a side on the same edge-clock index
       cannot both be divided.
     - Both cameras of a side sit in one bank (6 and 3), where nextpnr 0.11
       gives them ECLK0 and ECLK1. It cannot be told to use ECLK1 in a bank
       of its own, which the architecture's banks 7/6 and 2/3 needed (pin
       plan, Changes from the architecture).
     - ``tools/pin_plan.py check``, and ``check --pnr-log`` on every seed of
       the routed runs (runs/pnr_b7cddb6.md, runs/pnr_5d2d2cc.md)
     - passed
   * - R2-1
     - moderate
     - "Link down" was not defined for the video port. A cable whose data
       pairs broke while its clock still ran, or a dec reset, left it open
       whether the port should send blank frames, and a lock loss could
       switch the port during two correctable bursts.
     - The specification defines link up and link down (Link up and link
       down). The lock status is a report only and never switches the port.
     - link_down_definitions
     - passed
   * - R2-2
     - serious
     - After a dec_clk reset the line buffer's write count and read count no
       longer agree, so the port could send a slot holding a stale or half
       written line.
     - A flush handshake. While blank, the sys side clears its read count and
       requests a flush, the dec side clears its write count and partial line
       and acknowledges, and writing starts again at the next video header.
     - chain dec_reset_flush_1 and _2 (flush at counts 1 and 2),
       dec_reset_midline, reset_each; chain dec_reset_flush_4 is a
       listed miss
     - passed, count 4 a listed miss
   * - R2-3
     - serious
     - A FIFO reset from one side breaks running logic on the other, which
       reads a cleared pointer as a multi-bit change. A camera whose upstream
       FIFO is reset in mid-frame could also keep the merge's grant and stop
       Ethernet from all four cameras.
     - A reset entering a running domain is synchronized on both edges. The
       lane FIFO's dec side is reset first and released last, and neither
       side transfers until both are out of reset. The merge ends such a
       frame with a transmit error and releases its grant.
     - ``tests/cdc`` (FIFO reset of each side), chain fifo_reset_ordering,
       reset_each; merge_fifo_reset for the merge (camera 1's Ethernet reset
       lands 694 byte times into one of its 1,518-byte frames, which ends
       on RGMII with the error byte after 702 bytes)
     - passed
   * - R2-4
     - moderate
     - A port frame had no defined line count when the source switched
       between blank frames and the camera, or when a line was lost.
     - VFV falls before the port joins the camera's frame. One substitute
       line is sent for each missing line number, lines missing at the end of
       a frame are not replaced, and the frame status is set.
     - chain missing_line, ``tests/sys`` video port, dropout, recovery_2ms
     - passed
   * - R2-5
     - serious
     - A miscorrected codeword delivers wrong bytes without a flag, and can
       leave the demultiplexer out of step with the containers, parsing
       payload as headers.
     - Every good block's pointer is compared with the offset at which the
       demultiplexer expects the next header. A mismatch drops the open
       container, flagged, and restarts at the pointer.
     - chain miscorrection_pointer (a crafted miscorrection changes a container
       length)
     - passed
   * - R2-6
     - serious
     - A 1,000-symbol burst inside one matrix puts 15 or 16 errors into every
       codeword, so the whole matrix is uncorrectable while only five or six
       headers are spoiled and the link stays up. The demultiplexer hunts
       through the matrix, and the two or three video lines whose headers lie
       in it are lost. The port only learns of the gap when the next line
       commits, and then sends every substitute line (16.9 us each) ahead of
       it. That line reaches the port up to 160 us after its first pixel
       reached the pins. While the port catches up all three slots stay full,
       so up to three later lines that arrived intact are dropped as
       overflows and replaced by more substitutes. Every phase of the burst
       against the line timing gives a latency above 150 us or a dropped
       intact line, and two lost lines from any cause already give 155 us.
     - Decide that a line is missing by time rather than by the next
       arrival. During a camera frame the port sends the substitute for the
       expected number once no line has committed within the longest spacing
       of normal traffic (31.3 us) after the previous one, and one line
       period (2,604 sys_clk cycles) later for each further number. In the
       same timing model this gives 123.0 us and no dropped line for the
       burst above. The latency and slot derivations then need a case with
       lost lines in a row.
     - ``tests/sys`` video port (one, two and three lost lines, 138.6 to 140.5
       us; the same at the start of a frame, where the timer now runs through
       the vertical blanking, 138.9 to 141.9 us instead of up to 157.5 us);
       lost_lines_latency at the pins (138.42 us on all four cameras)
     - fixed, passed
   * - R2-7
     - serious
     - A dec reset alone (PLL B losing lock) resets the read side of every
       lane FIFO, but the write side keeps its pointer, because the lane
       reset sequencer does not see a dec reset and the alignment is kept.
       After release the read pointer is 0 and the write pointer is wherever
       it stood (0 to 1,023). The deinterleaver is handed beats it has
       already taken, beats from an older lap of the memory, and up to 1,023
       of them against a depth of 512, with the full flag wrong meanwhile. In
       an Icarus run of ``async_fifo`` with the read side reset for 2 us, a
       write pointer of 300 gave 298 replayed beats, and a write pointer of
       740 gave 226 stale beats and 512 beats read twice. With duplicates the
       deinterleaver can count 4,080 beats before the next true matrix start
       and hand a matrix of shifted beats to the decoder.
     - Clear both pointers whenever either side of the lane FIFO is reset.
       The write side can clear its pointers while it sees the read side in
       reset, and the read side stays idle after its reset until it has seen
       that clear through a synchronizer, so the lane alignment is kept. The
       other way is to make a dec reset one more cause of the lane reset
       sequence, at the cost of a new alignment.
     - ``tests/cdc`` (3,027 stale words before the fix, none after)
     - fixed, passed
   * - R2-8
     - moderate
     - The link state in the registers ignores a dec path reset. With
       SOFT_RESET bit 8 set while camera 0 streams, port 0 goes blank (its
       write side waits for a flush), yet GLOBAL_STATUS bit 8 and STATUS bit
       0 of camera 0 still read 1, no link-down interrupt is raised and
       LINK_EVENTS counts no dropout. While PLL B is unlocked all four
       cameras show link up while all four ports send blank frames. The
       specification (Link up and link down) counts a held dec_clk reset as
       link down, but ``bridge_top`` forms link_up from the aligned level,
       the lane reset and the sequencer's FIFO request only.
     - Include camera k's dec path reset (dec reset or SOFT_RESET dec bit k),
       synchronized into sys_clk, in link_up[k], and hold it down until the
       port's flush after that reset has completed.
     - dec_reset_midline reads STATUS and GLOBAL_STATUS while the dec path
       is held, then LINK_EVENTS and IRQ_STATUS after it returns. With
       ``dec_rst_sys`` taken out of link_up it fails on all four checks
     - fixed, passed
   * - R2-9
     - moderate
     - The port has no bound on how far ahead a line number may jump. A
       miscorrected codeword (which the requirements accept as a rare event)
       that turns the number of line 10 into 1,500 without a flag makes the
       port send 1,490 substitute lines (25.2 ms). The three slots stay full
       for that time, so the camera's lines 11 to 1,500 are all lost, dropped
       as overflows or discarded as already passed, and line 10's pixels
       leave unflagged as line 1,500. One codeword thus costs most of a
       frame. The specification (Line buffer write port) now drops a number
       not below the active line count, but ``video_port`` does not yet check
       it, so a number of 2,000 gives 1,526 substitutes before the frame
       ends.
     - Accept a line number only when it lies within the line periods that
       have passed since the previous line (as in R2-6), and otherwise drop
       the line, count it and set the frame status. Check the number against
       BLANK_ACTIVE_LINES as the specification now requires.
     - ``tests/sys`` video port (jump from 10 to 1,500, numbers at or above the
       active count)
     - fixed, passed
   * - R2-10
     - moderate
     - The latency derivation follows pixel 0 only. A pixel late in its line
       whose high byte opens codeword 63 of matrix m leaves 1,927 port cycles
       after pixel 0 of a line that ends in codeword 0 of matrix m + 1, which
       gives 127.8 us. The first line after a switch from blank frames also
       waits up to 17.4 us for the blank line in progress. The full-length
       run measured 130.97 us for such a first line and 127.37 us for the
       others, both above the derived 123.7 us.
     - Derive the bound over every pixel and header position
       (``tools/latency_search.py``), and add the switch wait and the late
       pixel to the bounds after lost lines. Every bound stays inside 150 us,
       the largest being 148.6 us after three lost lines.
     - fulllength (worst of all lines and of the lines after each port's
       first); switch_latency (144.94 to 144.96 us against 145.2 us); the
       specification, Sizes and margins
     - fixed in the specification, passed
   * - R3-1
     - serious
     - A packet FIFO publishes its committed write pointer in Gray code, but
       one commit moves the pointer by a whole packet. A commit from word 0
       to word 64 changes Gray 0000000 to 1100000, and a read side that
       samples only the top bit sees 1000000, which is 127 in binary, and
       reads 63 words that were never committed.
     - The committed pointer crosses as a binary word held stable while a
       request toggle passes two flops, and the next word waits for the
       acknowledge (``async_packet_fifo``). The crossing check accepts the
       held word by name only.
     - ``tests/eth`` packet FIFOs, the crossing check on every routed seed
     - fixed, passed
   * - R3-2
     - serious
     - A reset of a packet FIFO's read side clears the write pointers while a
       frame is half written. The writer finishes the frame after the reset
       and commits its tail, so the merge or a downstream FIFO would receive
       a frame without its first bytes and with a good-looking end.
     - A packet that had words written when the other side's reset cleared
       them is void, and its commit acts as a discard. The writers also drop
       a frame during which the FIFO was not ready.
     - ``tests/eth`` packet FIFOs (read reset with the writer going on, and
       with the writer waiting)
     - fixed, passed
   * - R3-3
     - moderate
     - The address table of 1,024 entries of 51 bits was planned in two
       DP16KD. A DP16KD is 18 bits wide at a depth of 1,024, so two give 36
       bits, and the entry (48-bit address, camera, age and valid bits) does
       not fit.
     - Three DP16KD of 1,024 x 18 (54 bits, 2 unused). The merge and MAC take
       13 block RAMs against the estimate of 12, and the design 130 with the
       register block's one.
     - ``make synth`` utilization, ``tests/eth`` address table
     - fixed
   * - R3-4
     - moderate
     - The control queue and the upstream control FIFO were to hold 32
       messages of 64 bytes in 512 words. With its header word a maximal
       message takes 17 words, so only 30 fit, and a host that counted on 32
       would have its 31st send refused.
     - The documents give the size in words and the mailbox shows the free
       words (TX_STATUS). A send is refused, counted and flagged when fewer
       than 1 + length/4 words are free.
     - ``tests/eth`` return framer (queue free count), control_downstream
     - fixed
   * - R4-1
     - serious
     - PLL B's input divider of 5 ran its phase detector at 5 MHz, half the
       data sheet's minimum of 10 MHz, so neither lock nor frequency was
       assured, and an unlocked PLL B holds every camera's dec path in reset.
       With CLKOP feedback at 90 MHz no setting from 25 MHz reaches 10 MHz.
     - Input divider 1, CLKOP at 25 MHz as feedback only, VCO 450 MHz and
       dec_clk from CLKOS (divider 5), derived in the clocks and resets
       document (PLL settings).
     - ``tests/lane`` cell test (90 MHz on CLKOS), the CI set, every routed
       seed
     - fixed, passed in simulation and place and route
   * - R4-2
     - moderate
     - PLL B took the 25 MHz reference from ball B3 through 33 fabric wires,
       15 of them long wires down the left edge, whose delay moves with
       supply and neighbouring switching and adds input jitter to dec_clk.
       No ball reaches two PLLs, so one ball cannot feed both.
     - ``dec_ref_clk`` on B29, the dedicated input of the upper right PLL,
       driven by the board from the same oscillator through a fan-out
       buffer. ``tools/pin_plan.py check`` fails when a reference is not on a
       PLL input ball or when both reach the same PLL.
     - ``runs/pll_reference.md`` (routed CLKI nets, 6 wires each), the check
       seen to fail on balls C5 and C15
     - fixed, passed
   * - R4-3
     - note
     - The PLL simulation model ignored CLKI, so a reference ball left
       unconnected in the bench went unnoticed.
     - The model locks only after 64 reference edges.
     - ``tests/lane`` cell test (open reference never locks)
     - fixed, passed
   * - R4-4
     - serious
     - With TXC from a 90-degree sys_clk90 and the PHY's transmit delay off,
       the hold side of RGMII transmit comes to 2.0 - 0.4 (duty cycle) - 0.1
       (jitter) - 0.1 (phase) - 0.3 (output skew) - 0.1 (board) - 1.0 (PHY)
       = 0.0 ns.
     - TXC leaves edge-aligned from an ODDRX1F on sys_clk and the PHY's
       internal transmit delay centres it. sys_clk90 is gone. The PHY model
       samples 1.8 ns after each TXC edge and fails on a change 0.9 to 2.7 ns
       after it.
     - ethernet_upstream and the other RGMII tests (70,937 window failures
       on the old RTL), ``flow/check_pack.py`` (every budgeted output from an
       ODDRX1F)
     - fixed, passed
   * - R4-5
     - moderate
     - ``tools/pin_plan.py check`` compared the LPF only with its own
       generator, so a plan edit that dropped DIFFRESISTOR from the camera
       inputs passed.
     - The check holds every port's IOBUF attributes to the set its timing
       budget assumes, and a selftest damages six copies of the LPF.
     - ``make lint`` (selftest)
     - fixed, passed
   * - R4-6
     - moderate
     - The camera lane budget at 600 Mb/s leaves 0.29 ns a side against the
       0.3 ns a production board needs, with the assumed camera jitter and
       harness ISI, and counts no drift of a trained DELAYF.
     - Training now centres a whole eye to one tap (R4-7), which gives
       0.338 ns without drift. The drift of the trained DELAYF against the
       edge clock is counted as 5 % of the largest trained delay (2.56 ns,
       *assumed*, no device figure found), leaving 0.210 ns. Keeping the
       DELAYF centred in service is not built
     - Interface document, Timing budgets (Camera lanes)
     - open, 0.210 ns against 0.3 ns
   * - R4-7
     - moderate
     - With the assumed jitter the eye narrows to 29 DELAYF taps, and the
       four start taps (64, 96, 32 and 0) are up to 32 taps apart, so for some
       pair phases no start tap falls in the eye and the search cycles.
     - Start taps 66, 44, 88 and 22, 22 taps apart. A window still good at
       tap 0 or 127 is cut and the search moves on, so training centres an
       eye copy wholly inside the range. Each tap is checked over three
       frames. Worst-phase training 131.4 us (specification, Eye training)
     - ``tests/lane`` sweep of one pair over 0 to 128 taps in steps of 4 with
       a 29-tap eye (lock by 406.6 us, tap within 2 taps of the centre of a
       whole eye), ``fine_taps`` and the whole-copy tap check;
       ``narrow_eye`` (CI); ``runs/lane_training_sweep.md``
     - fixed, passed
   * - R4-8
     - note
     - PLL A's CLKOP_DIV is odd (5). A duty cycle of 40 % would leave RGMII
       transmit 0.0 ns of hold, and the data sheet's 45 to 55 % is not
       confirmed for an odd divider.
     - PLL A runs its VCO at 500 MHz with CLKOP_DIV 4, so sys_clk is two VCO
       cycles high and two low. The budgets keep the data sheet's 45 to 55 %
       for the output path
     - ``make unit``, tests/lane cell test (PLL A at 125 MHz, 4.0 ns high);
       ``make pnr`` on seeds 1 to 4 with the new setting
     - fixed
   * - R4-9
     - moderate
     - The hold check left the clock network out. nextpnr's arrivals start at
       the launching clock pin and its route delay of every global net is 0,
       so an input with 0.101 ns of slack passed although two clock pins of
       one clock can differ by more.
     - Each register input is charged the skew bound of its capture clock,
       the larger of the data sheet figure for its network and the spread of
       clock arrival that nextpnr's pip delays give over the clock's pins
       (``flow/clock_network.py``). A figure left blank fails the check. The
       data sheet figures could not be read where the flow was built, and
       are waived in ``flow/clock_skew.tsv``.
     - flowtest ``timing_hold_skew``, ``timing_skew_unset``,
       ``timing_no_network``; every routed seed
     - fixed, data sheet figures waived
   * - R4-10
     - serious
     - Nothing constrained the placement. On seed 2 of 6d644e6 the sys_clk
       logic spread from the camera banks to the top and bottom edges, and
       the mailbox's send check missed 125 MHz with 2.1 and 1.8 ns routes.
     - Each unit is held to a region of ``flow/floorplan.tsv``, sized from
       its synthesized LUT4 sites and the Trellis sites. A pre-place script
       binds every cluster to one region, and ``make pnr`` fails on a cell
       outside its region or on a floorplan rule.
     - ``make floorplan`` with planted bug M05, flowtest cases,
       ``runs/floorplan_trials.md``, every routed seed of the release run
     - open: holding the logic cost sys_clk and stalled the placer, and
       holding the block RAMs missed sys_clk on two seeds of four, so the
       release places without regions and reports the departures. The
       mailbox path is fixed by R4-17, and every clock is met on all four
       seeds
   * - R4-11
     - moderate
     - A codeword made uncorrectable by errors in its parity symbols only
       leaves an Ethernet frame's bytes and FCS intact, so only the flag
       check keeps it from leaving.
     - The upstream FIFO drops any frame with a flagged byte and counts it in
       UP_DROPS 31:16.
     - ethernet_flagged (cameras 0 and 2), ``tests/upstream``
     - passed
   * - R4-12
     - moderate
     - Four cameras' backlogs exceed the merge's 1 Gb/s and overflow the
       4 KB upstream FIFOs.
     - Overflowing frames are dropped whole and counted in UP_DROPS 15:0,
       and later frames leave whole.
     - ethernet_overflow, ``tests/upstream``
     - passed
   * - R4-13
     - moderate
     - A host that leaves a mailbox full fills the 512-word control FIFO.
     - Later messages are dropped whole and counted in CONTROL_EVENTS 31:16.
       The mailbox keeps its message and the interrupt follows the register
       map.
     - control_drops, ``tests/upstream``
     - passed
   * - R4-14
     - note
     - A control message that starts in the first two dec_clk cycles
       after a dec reset (three before R4-22) is dropped, before the FIFO's write side leaves
       the reset handshake.
     - None. The demultiplexer gives no payload for a matrix period after a
       dec reset, and the drop is counted.
     - ``tests/upstream`` (outcome printed)
     - open, cannot happen in the design
   * - R4-15
     - moderate
     - The bridge reference's port model had no timer. A line 0 after the
       timer opened its frame started a frame in the reference, and a frame
       cut in its last line ended short in the reference while the port
       filled it by time.
     - The port model follows the video port's line timer, timeout, jump
       limit and timer-opened frames.
     - Model unit tests, chain break_midline, the CI set, the worst-case
       runs
     - fixed, passed
   * - R4-16
     - note
     - A sender with no preamble and a one-byte gap, with rgmii_rx_clk
       200 ppm fast, gains 0.3 bytes a maximal frame on the sys side, so the
       receive FIFO overflows after about 3,300 such frames.
     - None. The interface document assumes the standard gap, and such a
       frame is dropped whole and counted.
     - ``tests/eth`` receive (reads held)
     - documented, not simulated
   * - R4-17
     - serious
     - The mailbox's send check ran from the SPI slave's address register
       through the camera select and the free-word compare to the first
       queue write, and missed sys_clk on seed 2 of 6d644e6 (124.61 MHz).
     - The send is decided one cycle after the TX_CONTROL write from
       registered request, length and queue state. The copy ends 18 cycles
       after the write (register map, Control mailboxes).
     - control_downstream, the register block alone on four seeds
       (``runs/spi_regs_mailbox_ooc.md``), the release run
     - fixed, passed
   * - R4-18
     - moderate
     - The upstream Ethernet reader's fetch decision ran four routes deep
       into the words-waiting compare, and missed sys_clk on seed 2 of a
       trial (124.86 MHz).
     - The packet FIFO gives read_available from one flop and read_bin_plus
       from a register, so the fetch is one LUT.
     - ``tests/eth`` packet FIFOs, ethernet_upstream, the upstream FIFO
       alone (``runs/upstream_ooc.md``)
     - fixed, passed
   * - R4-19
     - moderate
     - Yosys merged the packet FIFO's two words-waiting compares behind a
       mux on the reader's enable, and seeds 1 and 3 of 35477b1 missed
       sys_clk on the control FIFO's read loop (118.89 and 113.78 MHz).
     - ``keep`` on both compare results.
     - The control FIFO alone on four seeds, ``runs/pnr_35477b1.md``, the
       release run
     - fixed, passed
   * - R4-20
     - moderate
     - The control FIFO's block RAM output reached a register in 4.26 ns and
       missed 167 MHz alone (166.6 MHz).
     - A catch register whose only load is the landing register. Its
       margin depends on the placer putting it beside the RAM, because the
       DP16KD output register is not used.
     - The control FIFO alone on four seeds (``runs/upstream_ooc.md``)
     - fixed, passed
   * - R4-21
     - moderate
     - The lane FIFO's write_ready came within 0.55 ns of 150 MHz on seeds 1
       and 2 of 1541fdf.
     - Both outcomes of the writer's enable are compared from registers.
     - ``tests/cdc``, the lane FIFO alone (``runs/lane_capture_ooc.md``),
       the release run (lane clocks 192.5 MHz at the least)
     - fixed, passed
   * - R4-22
     - moderate
     - dec_clk kept 10 % of its period on seed 2 of the release run of
       f1630de (100.14 MHz), every seed's worst path ending at an upstream
       FIFO's write accept behind the demultiplexer's payload count and flag
       (9.16 to 9.99 ns, routes of 2.0 to 2.5 ns).
     - The control FIFO's write request is registered, and both upstream
       units commit from flops alone.
     - The demultiplexer with its FIFOs alone at 120 MHz
       (``runs/demux_ooc.md``); ``tests/upstream``; ``make pnr`` on seeds 1
       to 4 (README)
     - fixed, passed

The review also found these sound: the frame and matrix arithmetic (97 words,
8,245 lane cycles, 54.97 us), the conflict-free bank map of the deinterleaver,
the 4,096-cycle readout against the matrix period, a key equation solver
within 48 of 64 cycles, the worst pixel latency near 124 us (derived in the specification, Sizes and
margins, at first for pixel 0 and now, after R2-10, for every pixel), three line slots, the pin
counts per bank against the package data, the PLL settings and SPI MISO
timing at 10 MHz.

Review of the design as built
-----------------------------

Rows R2-6 to R2-9 come from a review of the design as it now stands, made
from the requirements, the architecture with its review findings, the
specification, the interface, register map, pin plan and clocks and resets
documents, the LPF and the RTL of the top level and its units. This review
includes the move of the cameras to banks 6 and 3 and of RGMII to bank 2,
which the earlier rounds did not cover. The four faults were open when they
were found, and the table gives how each now stands.

We worked the line buffer and port through a timing model built from the
specification's rates (lane, decoder and port pipelines, 191-cycle decoder,
2,112 sys_clk cycles per port line), not committed. It reproduces the
specification's own figures, 123.0 us worst latency against the derived
123.7 us and a slot margin of 18.4 us with three slots and 1.2 us with two.
R2-6 is that model with the lines of one uncorrectable matrix removed, swept
over the phase of the lines against the matrix in 0.25 us steps. R2-7 was run
in Icarus on ``async_fifo`` alone with the lane and dec clock rates. R2-8 and
R2-9 were found by reading ``bridge_top``, ``regs_camera`` and
``video_port``.

We found these sound:

* The bank move against the Trellis database for the LFE5U-85F in CABGA756.
  The banks hold 56, 48, 48, 64, 24, 64, 48 and 13 pins (banks 0 to 4, 6, 7
  and 8). The camera clocks are on PCLKT6_0, PCLKT6_1, PCLKT3_0 and
  PCLKT3_1, every LVDS port sits on a true pin with a bonded complement, the
  return pairs are on A pins of banks 6 and 3, RXC is on PCLKT2_0 and the
  reference on ULC_GPLL1T_IN. The 2.5 V standards are all in banks 2, 3 and
  6 and the 1.8 V ones in banks 0, 1 and 4. Both cameras of a side share one
  bank, so they take ECLK0 and ECLK1 and the two CLKDIVF of that side.
* The rates, with 74.2 M beats/s into the lane FIFO against 90 M read, a
  4,096-cycle matrix readout against the 54.97 us matrix, and 2,112 port
  cycles per line against 2,604 per camera line.
* The three line slots in normal traffic. The latency of 123.7 us was also
  taken as sound here, but it follows pixel 0 only (R2-10).
* The recovery budget. From the aligner's parameters, four 17-frame
  searches, 130 tap checks of at most 2 frames, a 17-frame verification and
  about 540 DELAYF steps of 11 lane cycles come to about 263 us, inside the
  340 us allowed for T_align. A clock that returns at the end of a frame
  gives about 1.89 ms.
* The flush handshake against a dec reset in each of its four states and in
  live mode. The reset clears flush_ack and sets restart_pending, which stays
  set until the next flush request, and the write count never moves while
  the reset is held.
* The lane reset order against a lane clock that stops at every step of the
  sequence. The FIFO's dec side stays held through the whole release, the
  lane side cannot leave reset without its clock, and the four-cycle seen
  count outlasts the round trip of a request that was dropped for a single
  cycle.
* VFV falling before the port joins a camera frame, and the port's return
  to blank frames at a line boundary.

We did not run place and route, the top-level testbench, the camera model or
the lane capture bench, and we did not exercise the pointer check.

Later release: VLAN tags and frame timestamps
---------------------------------------------

The plan for per-camera VLAN tags and frame timestamps was reviewed against
the requirements and the documents of release 1.0, for ordinary cases,
limits, mode changes and budgets (rows LR-01 to LR-04). Rows LR-05 to LR-08
were found while the specification, the bridge reference and the RTL were
written. The statuses come from the release run of 1.1 named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 14 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - LR-01
     - serious
     - Line 0's header at block 10, offset 200 is link word 6,505 (43.367 us
       after the matrix start). Counting 3.33 ns a symbol gives 42.913 us,
       0.453 us early, and at block 63, offset 237 the error reaches
       0.53 us against the 0.1 us bound.
     - The demultiplexer gives the arrival word of the header's first byte
       with the header words counted, w = 97 (j div 3) + 1 + ((j mod 3) 64
       + i) div 2, and the port converts it at 6.667 ns a word
       (specification, Frame timestamps)
     - ``tests/dec`` stamp (words 6,505 and 7,727), ``tests/sys``
       video_stamp, model tests of the arrival word, top-level
       ``timestamps`` (a line 0 at block 63, offset 237 on every camera)
     - fixed
   * - LR-02
     - serious
     - A priority-tagged 1,522-byte frame to a camera with its VLAN off
       passed unchanged, over the return channel's 1,518-byte limit.
     - A VID 0 tag is removed too, with padding to 64 bytes and a fresh
       FCS, so every frame to a camera is untagged and 64 to 1,518 bytes
     - ``tests/eth`` VLAN receive, top-level ``vlan`` (priority-tagged
       frames of 64 and 1,522 bytes)
     - fixed
   * - LR-03
     - serious
     - Stamps paired with matrices by order shift by one matrix (54.97 us)
       for good after a dropout that leaves the mark toggle at 1 or a dec
       reset whose held beats include a matrix start.
     - Matrices are numbered on the lane side, the number travels with the
       matrix to the port, and the stamp is read from a mark table by that
       number. The toggle and number have no reset
     - ``tests/sys`` stamp_marks, ``tests/dec`` stamp (a lane-side cut and a
       dec reset), top-level ``timestamp_breaks`` (dropouts with the toggle
       at 0 and at 1, a dec reset before a matrix start, 8 bad headers)
     - fixed
   * - LR-04
     - risk
     - The merge and MAC had about 295 LUT4 sites of room for the tag
       insertion, tag check, VID compares and a second CRC-32.
     - The unit was synthesized first and its growth is reported with its
       reason (README, Release 1.1)
     - ``make synth``
     - over, see README
   * - LR-05
     - serious
     - The mark table has no reset but a sys reset restarts TIME_COUNT, so an
       entry left from the old run can look fresh. An entry at count 11,500
       of the old run against a VFV at count 15,000 of the new one passes the
       age test, and the frame leaves VALID about 90 us off.
     - An entry not written since the last sys reset reads as older than
       2^16 cycles, so the frame gets NO_MARK
     - ``tests/sys`` stamp_marks, model tests of the flags
     - fixed
   * - LR-06
     - moderate
     - A load that moves TIME_COUNT far could set both RELOADED and NO_MARK,
       against RELOADED's rule that the stamp is on the old base.
     - The age is tested only when the epochs agree, so the flags exclude
       each other
     - ``tests/sys`` video_stamp (loads forward and back), model tests
     - fixed
   * - LR-07
     - note
     - D_CAPTURE was counted from the header's last bit, which puts the
       stamp on the end of word w, and the error budget had no term for a
       first symbol in the high byte of its word.
     - D_CAPTURE runs from the start of the header word on the earliest
       pair to the mark's count (11 counts), and the budget counts 3.3 ns
       for the high byte (62.5 ns in all)
     - Top-level ``timestamps`` at +200 and -200 ppm with 12.4 UIs of pair
       skew
     - fixed
   * - LR-08
     - note
     - The specification gave w 13 bits for values up to 8,244, which needs
       14.
     - A container byte's arrival word lies between 130 and 7,727, so 13
       bits hold every value the port receives
     - ``tests/dec`` stamp
     - fixed
