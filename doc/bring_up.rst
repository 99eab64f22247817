Bring-up
========

The bridge comes up in a fixed order: the board's supplies and the FPGA
configuration, the two PLLs on their 25 MHz references, the sys and dec
domains, and then each camera on its own as its forwarded clock arrives. The
host follows that order over SPI. It first checks that the device answers
and that both PLLs are locked, then watches each camera's health block until
the link is up and the port sends video. Every address, value and time below
is taken from the register map, the interface document, the specification
and the clocks document. None of them was measured on a board.

Power-on and reset
------------------

The board powers the device, the FPGA loads its image from the configuration
flash and DONE rises. Each PLL then locks on its own reference (``ref_clk``
on B3 for PLL A, ``dec_ref_clk`` on B29 for PLL B), which the board's 25 MHz
oscillator drives. RESET_N may be high from power-on or be released by the
host later, because each domain waits for RESET_N and for its own PLL.

.. list-table::
   :header-rows: 1

   * - Domain
     - Held in reset while
     - Released
   * - sys (sys_clk, 125 MHz)
     - RESET_N is low or PLL A is not locked
     - 3 sys_clk cycles after both clear
   * - dec (dec_clk, 90 MHz)
     - RESET_N is low or PLL B is not locked
     - 3 dec_clk cycles after both clear
   * - rgmii_rx
     - sys is in reset, SOFT_RESET bit 28 is set, or the RGMII receive clock
       is not good
     - 3 rgmii_rx_clk cycles after all clear
   * - lane[k]
     - sys is in reset, camera k's clock is missing or out of range, or
       SOFT_RESET bit k is set
     - After the edge-clock synchronization, 48 sys_clk cycles once the clock
       is good

PHY_RESET_N stays low while sys is in reset and while PHY_CONTROL bit 8 is
set, so the PHY leaves reset with the bridge. The register block is in the
sys domain, which means the bridge answers on SPI only once RESET_N is high
and PLL A is locked. Every video port sends flagged blank frames from the
release of sys until its camera's link is up.

First SPI reads
---------------

The SPI port is mode 0, MSB first, with SCK up to 10 MHz. A read frame is the
command byte 0x03, a 16-bit byte address, one dummy byte and then 32-bit
words on MISO, and a frame that keeps CS_N low reads the following registers
in turn. We start with these reads:

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Expected
     - If not
   * - 1
     - Read ID (0x0000)
     - 0x45535258 ("ESRX")
     - MISO stays low outside read data, so 0x00000000 means that the
       register block does not answer: check RESET_N, the reference on B3
       (PLL A) and the SPI wiring
   * - 2
     - Read VERSION (0x0004)
     - 0x00010002 (register map 1.2)
     - Another image is loaded
   * - 3
     - Write a pattern to SCRATCH (0x002C), read it back
     - The pattern
     - Bits lost or shifted on MOSI or MISO
   * - 4
     - Read GLOBAL_STATUS (0x0008)
     - Bits 0 and 1 set (PLL A and PLL B locked), bit 2 set once the PHY
       sends its receive clock
     - Bit 1 clear with bit 0 set points at PLL B's reference on B29. The
       dec domain stays in reset, so no camera decodes
   * - 5
     - Write 0x000FFFFF to IRQ_CLEAR (0x001C), then the wanted sources to
       IRQ_ENABLE (0x0018)
     - IRQ_N high
     - Status bits set after the reset were not cleared first

For example, step 1 is the frame 0x03, 0x00, 0x00, 0x00 followed by 32 SCK
periods, during which the bridge shifts out 0x45535258.

RGMII_CLOCK_COUNT (0x000C) reads 128 for a 125 MHz receive clock and counts
122 to 134 as good. The PHY is reached through MDIO_ACCESS (0x003C). For
example, writing 0x84610000 reads register 1 of the PHY at address 3, and bit
31 reads 0 with the data in bits 15:0 about 26 us later.

Bringing up a camera link
-------------------------

Camera k's health block starts at 0x1000 + 0x100 k, so camera 2's STATUS is
at 0x1200. The link comes up in the steps below, each visible in STATUS
(offset 0x00) and the registers next to it. The times are the
specification's bounds from the moment the camera's clock reaches its pin
(Recovery after a dropout).

.. list-table::
   :header-rows: 1

   * - Step
     - What the host sees
     - Bound
   * - Clock good
     - STATUS bit 6 set. STATUS bits 31:16 read 153 or 154 for the 150 MHz
       lane clock, and 148 to 160 is good
     - 32.8 us
   * - Edge-clock synchronization and lane release
     - Nothing of its own. The lane status pushes start, so STATUS bit 4
       (lane status stale) clears
     - 0.4 us
   * - Per-pair alignment and eye training
     - STATUS bit 3 set while the search runs. ALIGNMENT bits 31:16 count
       the searches started, DELAY_TAPS (0x08) shows each pair's DELAYF tap,
       SLIP_DESKEW (0x0C) each pair's bit slip and deskew
     - 340 us
   * - Deskew
     - STATUS bit 2 (aligned) set, bit 3 clear
     - 1.3 us
   * - Header lock
     - STATUS bit 1 (locked, 15 good headers of 16) set
     - Within the wait for the first matrix start, 55 us
   * - Link up
     - STATUS bit 0, GLOBAL_STATUS bit 8 + k and IRQ_STATUS bit 4k set
     - With the lock
   * - Decoding
     - CODEWORDS (0x14) counts up by 64 per matrix, about 1.16 million a
       second. CORRECTED_CODEWORDS, CORRECTED_SYMBOLS and UNCORRECTABLE
       (0x18 to 0x20) count what the decoder did. LINES_COMMITTED (0x2C)
       counts the lines written to the line buffer
     - 55 us fill and 36.9 us to the first committed line
   * - Port live
     - STATUS bit 7 and GLOBAL_STATUS bit 12 + k set. The port ends its
       blank frame at the next line boundary and starts a frame at the
       camera's current line, with its frame status set unless it joins at
       line 0
     - 21.6 us

The whole sequence takes at most 543 us while the camera sends active lines.
When the clock returns just after the camera's last active line of a frame,
the first real line is line 0 of the next frame, bounded at 1.89 ms, inside
the 2 ms limit.

A link that stays in alignment (STATUS bit 3 set, ALIGNMENT counting searches)
points at the data pairs or their skew. The harness may skew a pair against
the clock by up to the DELAYF range plus whole UIs, and the earliest and
latest pairs by up to 12 UIs (20 ns). A link that aligns but does not lock
points at header errors, which ALIGNMENT bits 15:0 count.

Health registers
----------------

A camera in steady operation reads as follows. Every counter wraps, so the
host watches differences between reads, not values.

.. list-table::
   :header-rows: 1

   * - Register
     - Healthy
   * - STATUS
     - Bits 0, 1, 2, 6 and 7 set, bits 3, 4 and 5 clear, bits 31:16 at 153
       or 154. Bit 8 is the frame status of the last frame
   * - ALIGNMENT
     - Searches started (31:16) steady. Bad headers (15:0) grow only with
       line errors
   * - BEATS, CODEWORDS, LINES_COMMITTED
     - Counting
   * - CORRECTED_CODEWORDS, CORRECTED_SYMBOLS
     - Grow with the link's error rate
   * - UNCORRECTABLE
     - Steady. Each change sets IRQ_STATUS bit 4k + 3, and the lines it
       touched leave with VFLAG high
   * - MATRIX_EVENTS, CONTAINER_EVENTS
     - Steady. Breaks, abandoned matrices, pointer mismatches and sync
       losses follow dropouts, resets and uncorrectable codewords
   * - LINE_LOSSES
     - Steady (line buffer overflows and aborted lines)
   * - LINK_EVENTS
     - Dropouts (31:16) and lock losses (15:0) steady
   * - PORT_LINES, BLANK_FRAMES
     - Partial frames, substitute lines, dropped lines and blank frames
       steady
   * - UP_DROPS, DOWN_DROPS, CONTROL_EVENTS bits 31:16
     - Steady (Ethernet and control traffic lost)

The lane side pushes its status every 256 lane_clk cycles and the dec side
every 256 dec_clk cycles. If no push arrives for 8,192 sys_clk cycles (65.5
us), STATUS bit 4 (lane) or bit 5 (dec) rises, and the registers of that side
keep their last values.

A dropped camera
----------------

When camera k's forwarded clock stops, the other three cameras, their ports
and their registers carry on untouched. Camera k shows the following.

At its port:

* The line that is leaving when the link goes down carries on to its end with
  VFLAG high from that point.
* The port then sends blank frames from its own timing generator with the
  geometry of BLANK_ACTIVE_LINES, BLANK_LINE_PERIOD and BLANK_LINES (1,536
  lines, 2,604 sys_clk cycles per line and 64 blank lines after reset, 33.33
  ms a frame). Every blank line has VLV high for 2,048 cycles, VFLAG high and
  zero pixels.
* The camera frame that the dropout cut has its frame status set.

In the registers:

* STATUS bit 6 (clock good) falls within 64 sys_clk cycles (512 ns) of the
  last edge, and bits 31:16 read 0 after the next monitor window.
* STATUS bit 0 (link up) and bit 7 (port live) fall, and GLOBAL_STATUS bits
  8 + k and 12 + k clear. IRQ_STATUS bit 4k + 1 (link down) is set, and bit
  4k + 2 (frame status) once the cut frame ends.
* LINK_EVENTS bits 31:16 (dropouts) count one.
* STATUS bit 4 (lane status stale) rises 65.5 us after the last lane push.
  Every lane register keeps its last value, and a read answers at once. The
  dec side still runs on dec_clk, so bit 5 stays clear.
* BLANK_FRAMES bits 15:0 count the blank frames started and PORT_LINES bits
  31:16 the partial frames.

When the clock returns the link comes up again through the steps above, and
the port switches back to video at the next line boundary.
