Register map
============

The host reaches the bridge's registers through an SPI slave on sys_clk
(125 MHz). Every register is 32 bits wide and sits at a byte address that is
a multiple of 4. The block holds the identification, the global status, the
soft resets, the blank-frame geometry, the interrupt registers, PHY
management, the MAC counters, access to the Ethernet address table, one health
block per camera and one control mailbox block per camera. Counters from the
lane and dec_clk sides arrive as snapshots pushed at a fixed interval, so a
camera whose clock has stopped still answers with its last values and a stale
bit. Lock losses, dropouts and the video port counters are counted on sys_clk.

SPI frames
----------

The port is SPI mode 0 (SCK idles low, both sides sample on the rising edge
and change on the falling edge), MSB first, with SCK up to 10 MHz. SCK, CS_N
and MOSI pass through two-flop synchronizers and sys_clk finds each SCK edge,
so the host needs no clock relation to the bridge.

A frame starts when CS_N falls. The host sends a command byte and a 16-bit
byte address, then data words.

.. list-table::
   :header-rows: 1

   * - Command
     - Value
     - Rest of the frame
   * - Write
     - 0x02
     - 32-bit words from the host. Each word is written when its last bit is
       received
   * - Read
     - 0x03
     - One dummy byte, then 32-bit words from the bridge on MISO. MOSI is
       ignored

Any other command byte makes the bridge ignore the rest of the frame. The two
low address bits are ignored. While CS_N stays low, each further word goes to
or comes from the next register (address + 4), so a whole camera block can be
read in one frame. A write word cut short by CS_N is dropped. MISO is low
outside read data.

For example, the host reads the identification register by sending 0x03,
0x00, 0x00 and a dummy byte, then clocks 32 more bits and receives
0x45535258.

The dummy byte gives the register block eight SCK periods to fetch the first
word. Without it, the word would be needed at the falling edge right after
the last address bit, 50 ns after that bit is sampled, of which the
synchronizers take up to 24 ns. Later words of a burst are fetched while the
previous word is shifted out.

A frame whose CS_N fell before a sys reset ended is ignored to its end. The
bridge takes a new frame only after it has seen CS_N high, and a frame that
starts in the first cycle after the reset is accepted.

Timing at 10 MHz
~~~~~~~~~~~~~~~~

The critical figure is the MISO launch. A data bit leaves on the falling SCK
edge and the host samples it on the next rising edge, 50 ns later at 10 MHz
with a 50 % duty cycle. Inside the bridge the falling edge is seen through
the synchronizer and MISO changes on the third sys_clk edge after the edge
reaches the first flop.

.. list-table::
   :header-rows: 1

   * - Step
     - ns
     - Source
   * - SCK trace, host to bridge pin
     - 1.0
     - Assumed board figure
   * - LVCMOS18 input buffer
     - 1.2
     - Trellis timing database, speed grade 8 (1.237 ns at the slow corner)
   * - Routing to the first synchronizer flop, with its setup
     - 1.3
     - Assumed, nextpnr does not report I/O paths
   * - Wait for the next sys_clk edge, worst phase
     - 8.0
     - One sys_clk period
   * - Second synchronizer flop, then edge detect into the MISO register
     - 16.0
     - Two sys_clk periods
   * - Clock to output of the MISO flip-flop, which is in the fabric
     - 0.4
     - Trellis timing database (0.395 ns)
   * - Routing from that flip-flop to the pin
     - 2.9
     - Assumed, nextpnr does not report I/O paths
   * - LVCMOS18 output buffer
     - 1.7
     - Trellis timing database (1.734 ns)
   * - MISO trace, bridge to host
     - 1.0
     - Assumed board figure
   * - Host input setup
     - 5.0
     - Assumed, a typical SPI host controller at 10 MHz
   * - Total
     - 38.5
     -

This leaves 11.5 ns of the 50 ns. A host whose SCK low time shrinks to 45 ns
(a 45/55 duty cycle) still has 6.5 ns. The 24 ns inside the logic is the
RTL's own figure, and the register testbench measures it: the latest MISO
change it saw was 23.5 ns after a falling SCK edge. The hold side is not at risk,
because MISO changes only after the falling edge, half a period after the
host's sample.

The synchronizers also set the host's own limits.

.. list-table::
   :header-rows: 1

   * - Host timing
     - Limit
   * - SCK high time
     - 20 ns minimum
   * - SCK low time
     - 40 ns minimum, set by the MISO budget above
   * - CS_N fall to first SCK rise
     - 20 ns minimum
   * - MOSI stable around each rising SCK edge
     - 5 ns before to 20 ns after
   * - Last SCK fall to CS_N rise
     - 20 ns minimum
   * - CS_N high between frames
     - 40 ns minimum

A write takes effect within 40 ns of the rising SCK edge of its last bit,
long before any later frame can read it back.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Addresses
     - Block
   * - 0x0000 to 0x00FC
     - Global registers
   * - 0x1000 + 0x100 k
     - Health block of camera k (k = 0 to 3)
   * - 0x2000 + 0x100 k
     - Control mailboxes of camera k

Addresses outside these blocks, and the reserved registers listed below, read
as zero and ignore writes in this release.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - R
     - 0x45535258
     - Identification, "ESRX" in ASCII
   * - 0x0004
     - VERSION
     - R
     - 0x00010002
     - Register map version 1.2, major in bits 31:16
   * - 0x0008
     - GLOBAL_STATUS
     - R
     -
     - Bit 0 PLL A (sys_clk) locked, bit 1 PLL B (dec_clk) locked, bit 2
       RGMII receive clock good, bits 11:8 link up per camera, bits 15:12
       port live per camera
   * - 0x000C
     - RGMII_CLOCK_COUNT
     - R
     -
     - Bits 15:0, edges of the divided RGMII receive clock in the last
       monitor window
   * - 0x0010
     - SOFT_RESET
     - RW
     - 0
     - Bits 3:0 lane reset, bits 11:8 dec path reset, bits 19:16 sys side
       reset, bits 27:24 Ethernet reset, bit k for camera k, and bit 28
       RGMII receive reset. A bit set to 1 holds its reset until it is
       written back to 0
   * - 0x0014
     - IRQ_STATUS
     - R
     - 0
     - Interrupt sources, sticky, see below
   * - 0x0018
     - IRQ_ENABLE
     - RW
     - 0
     - Bits 19:0, one per IRQ_STATUS bit. IRQ_N is low while any enabled
       status bit is set
   * - 0x001C
     - IRQ_CLEAR
     - W
     -
     - Writing 1 to a bit clears that IRQ_STATUS bit. Reads as 0
   * - 0x0020
     - BLANK_ACTIVE_LINES
     - RW
     - 1,536
     - Bits 10:0, lines per frame, for blank frames and for the end of a
       camera frame
   * - 0x0024
     - BLANK_LINE_PERIOD
     - RW
     - 2,604
     - Bits 15:0, sys_clk cycles per line of a blank frame
   * - 0x0028
     - BLANK_LINES
     - RW
     - 64
     - Bits 7:0, vertical blanking in line periods, of a blank frame and of
       the camera, for the line timer between camera frames
   * - 0x002C
     - SCRATCH
     - RW
     - 0
     - Free for the host, for example to check the SPI link
   * - 0x0030
     - TIME_COUNT_LOW
     - RW
     - 0
     - Bits 31:0 of TIME_COUNT, the 64-bit count of sys_clk cycles since
       reset. A read latches bits 63:32 for TIME_COUNT_HIGH. A write loads
       the whole counter (Time counter, below)
   * - 0x0034
     - PHY_CONTROL
     - RW
     - 0
     - Bit 8 holds PHY_RESET_N low while set
   * - 0x0038
     - RGMII_RX_FRAMES
     - R
     - 0
     - Bits 15:0, frames seen on the RGMII receive port (RX_CTL rising with
       the preamble nibble), counted on the receive clock and pushed to
       sys_clk. Wraps
   * - 0x003C
     - MDIO_ACCESS
     - RW
     - 0
     - Bits 15:0 write data, or the data of the last read, bits 20:16
       register, bits 25:21 PHY address, bit 26 read (1) or write (0), bit
       31 start on write and busy on read (PHY management below)
   * - 0x0040
     - MAC_TX_FRAMES
     - R
     - 0
     - Frames sent complete on RGMII, 32 bits
   * - 0x0044
     - MAC_TX_ABORTS
     - R
     - 0
     - Bits 15:0, frames ended with a transmit error
   * - 0x0048
     - MAC_RX_FRAMES
     - R
     - 0
     - Good frames received on RGMII and written to the receive FIFO, 32 bits,
       pushed from the receive clock
   * - 0x004C
     - MAC_RX_ERRORS
     - R
     - 0
     - Bits 31:16 frames with a bad FCS or RX_ER, bits 15:0 frames outside 64
       to 1,518 bytes (1,522 with a VLAN tag), pushed from the receive clock
   * - 0x0050
     - MAC_RX_DROPS
     - R
     - 0
     - Bits 31:16 unicast frames flooded to every camera that the frame's
       VID selects (unknown, or held by a camera outside that set), bits 15:0
       frames dropped for lack of room in the receive FIFO (pushed from the
       receive clock)
   * - 0x0054
     - TIME_COUNT_HIGH
     - RW
     - 0
     - Read: bits 63:32 latched by the last read of TIME_COUNT_LOW. Write:
       bits 63:32 for the next load
   * - 0x0058
     - MAC_VLAN_DROPS
     - R
     - 0
     - Bits 15:0, received frames whose VID selected no camera
   * - 0x005C
     - Reserved
     -
     -
     -
   * - 0x0060
     - TABLE_INDEX
     - RW
     - 0
     - Bits 9:0, address table entry for TABLE_COMMAND
   * - 0x0064
     - TABLE_ENTRY_LOW
     - RW
     - 0
     - Address bits 31:0 of the entry
   * - 0x0068
     - TABLE_ENTRY_HIGH
     - RW
     - 0
     - Bits 15:0 address bits 47:32, bits 17:16 camera, bit 20 age, bit 31
       valid
   * - 0x006C
     - TABLE_COMMAND
     - RW
     - 0
     - Write 1 to read the entry into TABLE_ENTRY_LOW and HIGH, 2 to write
       them into the entry. Reads bit 31 busy

Interrupts
~~~~~~~~~~

Camera k owns IRQ_STATUS bits 4k to 4k + 3 and bit 16 + k. A bit is set by
its event and stays set until the host clears it through IRQ_CLEAR.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 4k
     - Link up: camera k's link came up
   * - 4k + 1
     - Link down: camera k's link went down
   * - 4k + 2
     - Frame status: a frame ended with its status set after a frame that
       ended good. A run of bad frames, such as blank frames during a
       dropout, gives one event. After a sys reset or the camera's sys soft
       reset the frame before counts as good, so the end of the first blank
       frame is an event
   * - 4k + 3
     - Uncorrectable: the pushed count of uncorrectable codewords changed.
       The first push after a reset, and a count that a dec reset returned to
       zero, are not events
   * - 16 + k
     - Control message: RX_STATUS bit 31 of camera k's mailbox rose

Status bits can be set right after a reset, because the links come up then.
The host clears IRQ_STATUS before it sets IRQ_ENABLE.

Soft resets
~~~~~~~~~~~

SOFT_RESET holds one camera's lane, dec path, sys side or Ethernet FIFOs in
reset while its bit is 1, and bit 28 holds the RGMII receive side. A camera's
Ethernet reset clears its upstream Ethernet FIFO and its downstream FIFO, and
its sys side reset also clears its return channel's control queue. The
register block only drives the request. The first cycle of a camera's Ethernet
or sys side reset, as the merge and the return framer see it, begins at the
seventh rising sys_clk edge after the rising SCK edge of the write's last bit
reaches the SCK synchronizer, which is 6 to 7 cycles (48 to 56 ns) after that
edge. The interface document times the merge's error byte and the framer's
abort block from that cycle (Ethernet merge, Return channel). The lane
sequencing, and what each domain does while in reset, are in the specification
(Reset of each domain). A camera's soft reset never touches the register
block, so its health block stays readable, with the stale bits telling which
values are no longer refreshed.

Blank frames and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a camera's link is down its port sends blank frames with the geometry
above. Every port line, blank or real, has VLV high for 2,048 sys_clk cycles.

.. list-table::
   :header-rows: 1

   * - Port timing
     - sys_clk cycles
   * - VFV rise to the first VLV rise (lead)
     - 32
   * - VLV low between lines of a frame, at least
     - 64
   * - Last VLV fall to VFV fall (lag), at least
     - 64
   * - VFV low between frames, at least
     - 64

With real video the port sends a waiting line every 2,112 cycles (16.9 us),
against one line per 20.833 us from the camera, so it catches up by 3.9 us a
line after any delay. In a blank frame VLV rises 32 cycles into each line
period and VFV falls 64 cycles after the last line. The port takes the
geometry at the start of each blank frame. A line period below 2,208 cycles
(32 + 2,048 + 64 + 64) is raised to 2,208 and 0 active lines is raised to 1,
but the register reads back as written. At the defaults a blank frame is
1,600 line periods of 20.832 us, 33.33 ms.

BLANK_ACTIVE_LINES also ends a camera frame. The port lowers VFV once it has
sent that many lines of the frame, and a frame that ends with fewer has its
status set. A testbench that uses short frames sets it to their length.

PHY management
~~~~~~~~~~~~~~

MDIO_ACCESS runs one clause 22 management frame on MDC and MDIO. A write
with bit 31 set starts the frame with the fields written, and bit 31 reads 1
until the frame has ended. MDC runs at 2.5 MHz (sys_clk / 50, high and low for
200 ns each) only during a frame and is low otherwise. MDIO changes on the
falling edge of MDC and is released while no frame runs. A frame is 32
preamble ones, start 01, op code 10 for a read or 01 for a write, the PHY
address, the register, the turnaround and 16 data bits, 64 bits and 25.6 us in
all. On a read the bridge releases MDIO from the turnaround on and takes each
data bit as the pin stood at the rising edge of MDC, through a synchronizer.
The data appear in bits 15:0 when busy falls. A write frame leaves bits 15:0
with the data of the last read.

After a read, busy stays high for one more bit time (400 ns) with MDC low and
MDIO released. A PHY may drive the last data bit until 300 ns after the last
rising edge of MDC, and the next frame must not drive its preamble against
it, so a read takes 65 bit times (26.0 us) and a write 64 (25.6 us).

A write to MDIO_ACCESS while it is busy is ignored, so the host polls bit 31
before the next access. For example, to read register 1 of the PHY at
address 3 the host writes 0x84610000 and reads MDIO_ACCESS until bit 31 is 0,
about 26 us later. Bits 30:27 read as 0.

Address table access
~~~~~~~~~~~~~~~~~~~~

The address table's 1,024 entries are reached through TABLE_INDEX,
TABLE_ENTRY_LOW, TABLE_ENTRY_HIGH and TABLE_COMMAND. To read an entry the host
writes its index and then 1 to TABLE_COMMAND, waits for bit 31 of
TABLE_COMMAND to read 0, and reads the two entry words. To write an entry it
writes the index and the two entry words, then 2 to TABLE_COMMAND. Writing an
entry with the valid bit clear removes it. Other command values are ignored.
The command waits for the table to finish its own learning and lookups, and
bit 31 stays set until the table has answered.

While TABLE_COMMAND reads busy, writes to TABLE_INDEX, TABLE_ENTRY_LOW,
TABLE_ENTRY_HIGH and TABLE_COMMAND are ignored, so the table sees one stable
request. Addresses are 48-bit numbers with the first byte on the wire in bits
47:40, which puts the group bit at bit 40 (bit 8 of TABLE_ENTRY_HIGH).

Clock monitors
~~~~~~~~~~~~~~

Each lane clock and the RGMII receive clock is divided by 16 in its own
domain and its edges are counted over windows of 2,048 sys_clk cycles
(16.384 us). A clock is good after one whole window whose count lies within
the expected value plus or minus 6. A stall detector drops clock good as soon
as no divided edge has been seen for 64 sys_clk cycles (512 ns), so a clock
that stops is seen within one window wherever in the window it stops.

.. list-table::
   :header-rows: 1

   * - Clock
     - Count at nominal
     - Good range
     - Frequencies read as good
   * - Lane clock, 150 MHz
     - 153.6
     - 148 to 160
     - 144.5 to 156.25 MHz
   * - RGMII receive clock, 125 MHz
     - 128.0
     - 122 to 134
     - 119.1 to 130.9 MHz

A crystal tolerance of 100 ppm (an assumed figure) moves the lane count by
0.015 edges. The window phase and the synchronizer move it by one edge, so a
good lane clock reads 153 or 154. The window in which the lane is released
reads 151 to 153, because the edge-clock synchronization stops the lane
clock for 24 sys_clk cycles (192 ns, 1.8 counted edges). 100 MHz reads 102
or 103 and a stopped clock 0, both far outside the range. The clock monitor testbench reads
150 MHz at nominal and at plus and minus 100 ppm as good, and 100, 140 and
160 MHz and a stopped clock as bad.

Camera health block
-------------------

Camera k's block starts at 0x1000 + 0x100 k. All its registers are read-only
apart from STATIC_ADDRESS_LOW and STATIC_ADDRESS_HIGH. Two 16-bit counters
share a register where they can, which halves the read multiplexer and takes
both counters in the same cycle. Every counter wraps.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits 31:16
     - Bits 15:0
     - Source
   * - 0x00
     - STATUS
     - Edges of the divided lane clock in the last monitor window
     - Flags, below
     - sys_clk, lane push
   * - 0x04
     - ALIGNMENT
     - Alignment searches started
     - Bad headers
     - Lane push
   * - 0x08
     - DELAY_TAPS
     - Pair 3 tap in 30:24, pair 2 in 22:16
     - Pair 1 tap in 14:8, pair 0 in 6:0
     - Lane push
   * - 0x0C
     - SLIP_DESKEW
     - Deskew of pair p (0 to 4 lane cycles) in bits 18 + 4p:16 + 4p
     - Bit slip of pair p in bits 1 + 2p:2p
     - Lane push
   * - 0x10
     - BEATS
     - 32-bit count
     -
     - Lane push
   * - 0x14
     - CODEWORDS
     - 32-bit count
     -
     - Dec push
   * - 0x18
     - CORRECTED_CODEWORDS
     - 32-bit count
     -
     - Dec push
   * - 0x1C
     - CORRECTED_SYMBOLS
     - 32-bit count
     -
     - Dec push
   * - 0x20
     - UNCORRECTABLE
     - 32-bit count
     -
     - Dec push
   * - 0x24
     - MATRIX_EVENTS
     - Breaks in the codeword stream
     - Abandoned matrices
     - Dec push
   * - 0x28
     - CONTAINER_EVENTS
     - Pointer mismatches
     - Sync losses (hunts started)
     - Dec push
   * - 0x2C
     - LINES_COMMITTED
     - 32-bit count
     -
     - Dec push
   * - 0x30
     - LINE_LOSSES
     - Line buffer overflows
     - Lines aborted
     - Dec push
   * - 0x34
     - TRAFFIC
     - Control messages
     - Ethernet frames
     - Dec push
   * - 0x38
     - LINK_EVENTS
     - Dropouts (link up to link down)
     - Lock losses
     - sys_clk
   * - 0x3C
     - PORT_LINES
     - Partial frames
     - Substitute lines
     - Video port
   * - 0x40
     - BLANK_FRAMES
     - Dropped lines (out of order, too far ahead, or not below the active
       line count)
     - Blank frames started
     - Video port
   * - 0x44
     - FRAME_TIMESTAMP_LOW
     - Timestamp bits 31:16
     - Timestamp bits 15:0
     - Video port. A read latches FRAME_TIMESTAMP_HIGH and FRAME_INFO
   * - 0x48
     - VLAN_TAG
     - Bit 31 enable
     - PCP in 15:13, VID in 11:0
     - Host, read and write, reset 0
   * - 0x4C
     - FRAME_TIMESTAMP_HIGH
     - Timestamp bits 63:48
     - Timestamp bits 47:32
     - Video port, latched by the read of FRAME_TIMESTAMP_LOW
   * - 0x50
     - UP_FRAMES
     - 32-bit count of good Ethernet frames into the upstream FIFO
     -
     - Dec push
   * - 0x54
     - UP_DROPS
     - Frames dropped for a flagged byte, a bad FCS or a length out of range
     - Frames dropped for lack of room in the upstream FIFO
     - Dec push
   * - 0x58
     - DOWN_FRAMES
     - 32-bit count of frames committed to the downstream FIFO. A copy that a
       later reset of the FIFO throws away stays counted
     -
     - sys_clk
   * - 0x5C
     - DOWN_DROPS
     - Return packets ended with an abort block
     - Frames dropped because the downstream FIFO was full
     - sys_clk
   * - 0x60
     - STATIC_ADDRESS_LOW
     - Address bits 31:16
     - Address bits 15:0
     - Host, read and write, reset 0
   * - 0x64
     - STATIC_ADDRESS_HIGH
     - Bit 31 valid
     - Address bits 47:32
     - Host, read and write, reset 0
   * - 0x68
     - CONTROL_EVENTS
     - Control messages dropped for a flagged byte or no room
     - Control messages into the control FIFO
     - Dec push
   * - 0x6C
     - RETURN_PACKETS
     - 32-bit count of return packets ended with a terminate block
     -
     - sys_clk
   * - 0x70
     - FRAME_INFO
     - Frame count, every rise of VFV
     - Timestamp flags (specification, Frame timestamps)
     - Video port, latched by the read of FRAME_TIMESTAMP_LOW
   * - 0x74
     - VLAN_EVENTS
     - Zero
     - Camera frames dropped for carrying a VLAN tag while the camera's VLAN
       is on
     - sys_clk

.. list-table:: STATUS flags
   :header-rows: 1

   * - Bit
     - Flag
   * - 0
     - Link up
   * - 1
     - Locked (15 of 16 / 4 of 64), a synchronized level
   * - 2
     - Aligned, training and deskew complete
   * - 3
     - Alignment search in progress
   * - 4
     - Lane status stale
   * - 5
     - Dec status stale
   * - 6
     - Lane clock good
   * - 7
     - Port live, sending the camera's video rather than blank frames
   * - 8
     - Frame status of the last frame

A lock loss is a fall of the locked level and a dropout a fall of link up,
both counted on sys_clk, so they keep counting while the camera's clock is
stopped. A lane reset clears the locked level, so a dropout of a locked link
through a lane reset (a lost lane clock or SOFT_RESET bit k) counts one lock
loss as well. A dec reset takes the link down with the lock kept and counts
a dropout alone. A partial frame is a camera frame that the port began or
ended at a switch between video and blank frames.

Frame timestamps and VLAN tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port gives the stamp, the flags and the frame count of each frame in the
cycle VFV rises, and the three FRAME registers take them in the next cycle,
behind a register stage between the port and the register block. A read of
FRAME_TIMESTAMP_LOW takes the low half and copies FRAME_TIMESTAMP_HIGH and
FRAME_INFO into read registers in the same cycle, so reading the three in
the order LOW, HIGH, INFO gives one frame's values even when the next frame
starts between the reads. The frame count in FRAME_INFO 31:16 and bits 15:8
of the flags count the same rises of VFV and wrap. The first frame after a
reset of the port (the sys reset or the camera's sys soft reset) has count 0.

The SPI slave fetches each read word while the word before it is sent, so
the word after the last of a read frame is fetched but never sent. The copy
that a read of FRAME_TIMESTAMP_LOW makes is therefore taken when the word is
fetched and shown only once the host has clocked in its first bit. A read
frame that ends at BLANK_FRAMES (0x40) leaves FRAME_TIMESTAMP_HIGH and
FRAME_INFO as they were.

VLAN_TAG is written whole. A write whose VID is 0 or 4,095 stores the enable
bit as 0, so the camera's VLAN is off and the register reads back with bit 31
clear. Bits 30:16 and 12 read as zero. The merge and the downstream side each
take the register once per frame (interface, VLAN tags).

Time counter
~~~~~~~~~~~~

TIME_COUNT counts sys_clk cycles from the end of the sys reset and never
wraps (2^64 cycles of 8 ns are 4,677 years). To read it, the host reads
TIME_COUNT_LOW and then TIME_COUNT_HIGH. To load it, the host writes
TIME_COUNT_HIGH and then TIME_COUNT_LOW, and the counter takes both halves
in the cycle the write of TIME_COUNT_LOW completes and counts on from there.
Every load increments the 2-bit time base epoch that marks the stamps of
frames in flight (specification, Frame timestamps). A read of TIME_COUNT_LOW
in the cycle of a load returns the loaded value's low half. As with
FRAME_TIMESTAMP_LOW, the copy of the high half is shown only once the host
has clocked in the first bit of the low half, so a read frame that ends at
SCRATCH (0x002C) leaves TIME_COUNT_HIGH as it was. A write of TIME_COUNT_HIGH
alone changes neither the count nor what TIME_COUNT_HIGH reads.

Stale status
~~~~~~~~~~~~

At the top level the lane side pushes its status every 256 lane_clk cycles,
the dec side every 256 dec_clk cycles and the RGMII receive side its counters
every 256 rgmii_rx_clk cycles. The register block keeps the last push, and the
stale bit of that side rises once no push has arrived for 8,192 sys_clk
cycles (65.5 us). After a sys reset both stale bits are set and the pushed
fields read zero until the first push after the reset arrives. A read never
waits for a camera, so every register of a camera whose clock has stopped
returns its last pushed value at once, with
STATUS bits 4 and 5 telling which values have stopped moving. The register
testbench stops camera 1's lane and dec clocks, changes their status behind
the stopped push and reads the whole block, singly and in a burst, before and
after the clocks return.

Control mailboxes
-----------------

Each camera has a mailbox block at 0x2000 + 0x100 k. The host sends a control
message to camera k by writing the payload into TX_DATA and then the kind, the
length and the send bit into TX_CONTROL. A legal send that fits is copied into
the return channel's control queue of that camera as a header word
(kind in bits 7:0, zero in bits 15:8, the payload length in bits 31:16)
followed by length / 4 TX_DATA words, starting at 0x40. The send is decided
in the sys_clk cycle after the TX_CONTROL write, from a registered copy of
the request and of that queue's free words, and the header word enters the
queue in the cycle after that. The copy runs one word per cycle, so the last
word of a 64-byte message is in the queue 18 cycles after the TX_CONTROL
write. The framer then sends the queued messages in order.

A send is refused when the length is not 4 to 64 in steps of 4, when the
queue has fewer than 1 + length / 4 free words, or while the camera's sys
side is held in soft reset, because its queue is then held in reset too. A
refused send copies nothing, sets TX_STATUS bit 31 and counts in TX_STATUS
bits 23:16, both in the cycle after the TX_CONTROL write. For example, the
host sends a 12-byte message of kind 0x21 by writing three words to 0x2040 to
0x2048 in one burst and then 0x800C0021 to TX_CONTROL. If TX_STATUS bits 9:0
read below 4, the send would be refused.

Messages from camera k wait in its upstream control FIFO. The head message is
moved out of the FIFO into the mailbox, so 31 maximal messages wait (30 in
the FIFO and one in the mailbox) when the host releases none. It is shown
through RX_STATUS and RX_DATA until the host writes 1 to RX_CONTROL, which
drops it and brings up the next one. RX_DATA word i is payload word i,
and words past the length carry no meaning. Each rise of RX_STATUS bit 31 sets
IRQ_STATUS bit 16 + k.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - TX_CONTROL
     - RW
     - 0
     - Bits 7:0 message kind, bits 22:16 payload length in bytes. Writing bit
       31 sends the message. Bit 31 reads 0
   * - 0x04
     - TX_STATUS
     - R, W1C
     - 0x00000200 with an empty queue
     - Bits 9:0 free words in the control queue (of 512), bits 23:16 refused
       sends (wraps), bit 31 a send was refused (sticky, writing 1 clears it)
   * - 0x08
     - RX_STATUS
     - R
     - 0
     - Bit 31 a message is waiting, bits 7:0 its kind, bits 22:16 its payload
       length in bytes
   * - 0x0C
     - RX_CONTROL
     - W
     -
     - Writing 1 to bit 0 releases the waiting message. Reads as 0
   * - 0x40 to 0x7C
     - TX_DATA
     - RW
     - None
     - Sixteen payload words of the next message to the camera, byte 0 in
       bits 7:0. Kept over a reset
   * - 0x80 to 0xBC
     - RX_DATA
     - R
     -
     - Sixteen payload words of the waiting message from the camera

Offsets 0x10 to 0x3C and 0xC0 to 0xFC read as zero and ignore writes.

Host access against hardware updates
------------------------------------

A read takes all 32 bits of its register in one sys_clk cycle, a few cycles
after its last address bit is seen (or, in a burst, after the first bit of
the word before it). These are all the places where a host access and a
hardware update can meet.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - A counter read while it increments
     - The read returns the value before or after the increment, never a
       mix. Two counters in one register are taken in the same cycle
   * - A lane or dec counter read while a push lands
     - The read returns either the old push or the new one. One push
       replaces all fields of that side together
   * - Several registers read in one burst
     - Each word is taken 32 SCK periods after the one before, so a burst is
       not one snapshot. Fields that must agree share a register
   * - IRQ_CLEAR written in the same cycle as an event on that bit
     - The event wins and the bit stays set, so no event is lost
   * - IRQ_STATUS read while an event arrives
     - The read shows the bit only if the event came before the capture
       cycle. Writing the value read to IRQ_CLEAR never clears a bit that the
       read did not show
   * - IRQ_ENABLE written while status bits are set
     - IRQ_N follows within two cycles. The order is free
   * - SOFT_RESET, IRQ_ENABLE, the blank geometry, SCRATCH, PHY_CONTROL,
       STATIC_ADDRESS_LOW and HIGH, VLAN_TAG, TX_CONTROL and TX_DATA
     - The hardware never writes them, so the order is free
   * - FRAME_TIMESTAMP_LOW read in the cycle VFV rises
     - The read takes the frame before or the new frame, all three
       registers from the same one
   * - Other registers read between FRAME_TIMESTAMP_LOW and HIGH, or
       between TIME_COUNT_LOW and HIGH
     - HIGH and FRAME_INFO still belong to the last LOW word the host
       clocked in, even when a read frame ends just before LOW and so
       fetches it ahead
   * - TIME_COUNT_LOW written while a mark or a blank frame's VFV is stamped
     - A stamp in the cycle of the load takes the loaded value and the new
       epoch, and a stamp in the cycle before takes the old value and epoch
   * - VLAN_TAG written while a frame is merged or copied downstream
     - The frame in progress keeps the value it read at its first byte
   * - Blank geometry written while a frame is sent
     - The port takes the geometry at the start of each frame, so the frame
       in progress keeps the old values
   * - A soft reset of a camera whose block is being read
     - The read completes. The counters of the reset domain return to zero
       with its next push, and a stopped clock leaves the stale bit set
   * - A host frame across a sys reset
     - Ignored to its end. The next frame after CS_N rises is served
   * - Any access to a mailbox while a send is decided or copies, for
       example a TX_DATA write
     - Cannot happen. The copy ends 18 cycles after the TX_CONTROL write,
       and the SPI slave takes at least two cycles per SCK period, so the
       next write comes at least 64 cycles later (32 SCK periods) and the
       next read request at least 48 cycles later (24 SCK periods of command
       and address). A message always carries the mailbox contents at its
       send
   * - TX_STATUS read right after a TX_CONTROL write, in a new frame
     - The read shows the outcome of that send. A refusal sets bit 31 and
       the count one cycle after the write, and the free words show the
       whole copy 20 cycles after the write, because TX_STATUS lags the
       queue by two cycles. Both come before the read's capture, 48 cycles
       after the write at the earliest
   * - TX_STATUS written with bit 31 set in the same burst as a refused
       TX_CONTROL write
     - The refusal is recorded 63 cycles or more before the TX_STATUS word
       is written, so the write clears it. The count keeps the refusal
   * - A send while the framer takes words from the queue
     - The check uses the free words held in the cycle of the TX_CONTROL
       write and decides a cycle later. The framer only frees words
       meanwhile, so an accepted send always fits
   * - TX_STATUS read while the framer takes words from the queue
     - The read returns the free words before or after, never a mix
   * - RX_CONTROL release and RX_DATA reads
     - A read frame never writes, so the host sets the order. Once released,
       RX_STATUS and RX_DATA belong to the next message only after RX_STATUS
       bit 31 reads 1 again, so the host reads RX_STATUS after every release
   * - A message arrives while RX_STATUS is read
     - The read shows the old or the new state. IRQ_STATUS bit 16 + k is set
       either way
   * - TABLE_COMMAND while a learn writes the same entry
     - The table serves one access at a time. A read returns the entry before
       or after the learn, and of a write and a learn the later one stays.
       The order is free
   * - TABLE_INDEX, TABLE_ENTRY_LOW, TABLE_ENTRY_HIGH or TABLE_COMMAND
       written while TABLE_COMMAND reads busy
     - Ignored
   * - STATIC_ADDRESS_HIGH or LOW written while a received frame is steered
     - The frame goes by the old or the new address. The order is free
   * - MDIO_ACCESS written while it reads busy
     - Ignored. The frame in progress ends unchanged
   * - A sys reset during an MDIO frame
     - MDC goes low and MDIO is released at once. The PHY ignores the cut
       frame, and the preamble of the next one brings it back in step

None of the registers are cleared by a read or a write, apart from IRQ_STATUS
through IRQ_CLEAR and bit 31 of TX_STATUS. The host takes differences of the
wrapping counters.
