Clocks and resets
=================

The bridge runs on two clocks made from the board's 25 MHz reference, four
clocks from the cameras and one from the PHY. The board drives the reference
onto two balls, one for each PLL: PLL A makes sys_clk and PLL B makes
dec_clk. Each camera's
forwarded 300 MHz clock becomes an edge clock for its input gearing and,
divided by two, its lane clock. The PHY supplies the RGMII receive clock.
Every signal that passes between two of these clocks goes through one of the
synchronizers or FIFOs listed at the end of this document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
     - Drives
   * - ref_clk
     - 25 MHz
     - Board oscillator on B3 (ULC_GPLL1T_IN)
     - PLL A's dedicated input
     - PLL A
   * - dec_ref_clk
     - 25 MHz
     - The same oscillator on B29 (URC_GPLL1T_IN)
     - PLL B's dedicated input
     - PLL B
   * - sys_clk
     - 125 MHz
     - PLL A, CLKOP
     - Global
     - Video ports, registers and SPI, RGMII transmit with TXC, return pairs,
       clock monitors, lane reset sequencers
   * - dec_clk
     - 90 MHz
     - PLL B, CLKOS
     - Global
     - Deinterleavers, decoders, descramblers, demultiplexers, line buffer
       write sides
   * - lane_eclk[k]
     - 300 MHz
     - Camera k's clock pin through ECLKSYNCB
     - Edge clock of the camera's bank
     - Camera k's IDDRX2F cells and CLKDIVF
   * - lane_clk[k]
     - 150 MHz
     - CLKDIVF, divide by 2
     - Global
     - Camera k's lane capture, lane FIFO write side
   * - rgmii_rx_clk
     - 125 MHz
     - PHY RXC on P27 (PCLKT2_0)
     - Global
     - RGMII receive, receive FIFO write side

Seven clocks use the primary network: sys_clk, dec_clk, the four lane clocks
and rgmii_rx_clk. The packed netlist of 834f699's RTL has a global buffer
for each of them and no other.

PLL settings
~~~~~~~~~~~~

The phase detector runs at f_in / CLKI_DIV. The output in the feedback path
runs at that frequency times CLKFB_DIV, the VCO at the feedback output's
frequency times its own divider, and every other output at the VCO frequency
divided by its divider. The ECP5 and ECP5-5G Family Data Sheet (sysCLOCK PLL
Timing) limits the input to 8 to 400 MHz, the phase detector to 10 to 400
MHz, the VCO to 400 to 800 MHz and each output to 3.125 to 400 MHz. nextpnr
checks only the VCO range.

.. list-table::
   :header-rows: 1

   * - Setting
     - PLL A (sys_clk)
     - PLL B (dec_clk)
   * - Site chosen by nextpnr
     - EHXPLL_UL
     - EHXPLL_UR
   * - Reference
     - ref_clk, 25 MHz
     - dec_ref_clk, 25 MHz
   * - CLKI_DIV, phase detector
     - 1, 25 MHz
     - 1, 25 MHz
   * - FEEDBK_PATH, CLKFB_DIV
     - CLKOP, 5
     - CLKOP, 1
   * - CLKOP_DIV, CLKOP_CPHASE
     - 4, 3
     - 18, 17
   * - VCO
     - 25 x 5 x 4 = 500 MHz
     - 25 x 1 x 18 = 450 MHz
   * - CLKOP
     - 500 / 4 = 125 MHz, sys_clk
     - 450 / 18 = 25 MHz, feedback only
   * - CLKOS_DIV, CLKOS_CPHASE
     - Not used
     - 5, 4
   * - CLKOS
     - Not used
     - 450 / 5 = 90 MHz, dec_clk

PLL A has no second output. RGMII's TXC leaves from sys_clk edge-aligned
with the data, and the PHY's internal transmit delay centres it (interface
document, Timing budgets).

The video ports and RGMII transmit use both edges of sys_clk, so PLL A's
output divider is even. With a VCO of 500 MHz and CLKOP_DIV 4, sys_clk is
high for two VCO cycles and low for two, and the divider adds no asymmetry
of its own. Their budgets take the duty cycle of 45 to 55 % from the data
sheet, which then covers the output path and the clock tree alone. An odd
divider such as VCO 625 MHz with CLKOP_DIV 5 can split 2 VCO cycles high and
3 low (40 %), which leaves RGMII transmit with 0.0 ns of hold. The
PLL model in ``sim/cells/EHXPLLL.v`` gives every output a 50 % duty cycle,
and the cell test checks PLL A's settings at 125 MHz with 4.0 ns high.

PLL B cannot take its feedback from a 90 MHz output. With CLKOP feedback at
90 MHz the loop needs 25 / CLKI_DIV = 90 / CLKFB_DIV, which holds only for
CLKI_DIV = 5m and CLKFB_DIV = 18m, so the phase detector would run at 5 / m
MHz. CLKI_DIV 5 with CLKFB_DIV 18 (VCO 720 MHz) runs it at 5 MHz, half the
data sheet's minimum. ecppll also picks an input divider of
5 for 90 MHz, because it allows the phase detector down to 3.125 MHz. With the phase detector at 25 MHz or 12.5 MHz,
the VCO must be a multiple of 90 MHz in range (450, 540, 630 or 720 MHz) and
a whole multiple of the phase detector frequency, and only 450 MHz is both.
We therefore run CLKOP at 25 MHz as the feedback and take dec_clk from CLKOS.
The 25 MHz feedback is also within the data sheet's input range for CLKFB.
The CPHASE values follow the usual convention of divider minus one, and the
phase of dec_clk against its reference does not matter because every
crossing from dec_clk is asynchronous.

In the routed stand-in of the pin plan (pin plan, Results) the feedback of
each PLL leaves through the PLL's fabric output and returns on ``JCLKFB3``
within the PLL's own tiles.

Reference jitter
~~~~~~~~~~~~~~~~

Each PLL takes the reference over its dedicated wire (B3 to EHXPLL_UL, B29 to
EHXPLL_UR), so each sees only the oscillator's jitter, the fan-out buffer's
additive jitter and the input buffer's. We assume a 25 MHz LVCMOS crystal
oscillator with 3 ps RMS and 30 ps peak-to-peak period jitter, a typical
figure for such parts, and a fan-out buffer whose additive jitter is small
against it. Both PLLs then see about 30 ps peak to peak, which is 0.08 % of
the 40 ns reference period. The data sheet gives the PLL's input clock period
jitter tolerance and its output clock jitter in the sysCLOCK PLL Timing
section. Those values were not available in the material searched for this
document, so the margin against the tolerance is not stated as a number here
and must be read from the data sheet before the board is released.

Before this change PLL B took the reference from B3 through the fabric. In
the routed stand-in that path ran through 15 six-tile wires and their
switches from the top to the bottom of the left edge. Its delay moves with
the core supply and with the switching of neighbouring logic, which neither
nextpnr nor the data sheet quantifies, and all of that reached PLL B as input
jitter.

dec_clk meets no external timing. It only has to keep the decoders fed, and
every path from it leaves through a FIFO or a synchronizer, so its jitter
enters only the dec_clk timing margin that nextpnr reports.

Edge clocks and dividers
~~~~~~~~~~~~~~~~~~~~~~~~

A CLKDIVF can only divide an edge clock of its own index, and each side of the
device has one CLKDIVF of each index (DR-14). Both cameras of a side are
therefore in one bank, where nextpnr gives the first edge clock index 0 and
the second index 1 (the pin plan explains why the architecture's banks do not
work).

.. list-table::
   :header-rows: 1

   * - Camera
     - Clock pin
     - Edge clock
     - CLKDIVF
   * - 0
     - R7, PCLKT6_0
     - Bank 6, ECLK0
     - Left, CLKDIV0
   * - 1
     - P5, PCLKT6_1
     - Bank 6, ECLK1
     - Left, CLKDIV1
   * - 2
     - R26, PCLKT3_0
     - Bank 3, ECLK0
     - Right, CLKDIV0
   * - 3
     - P28, PCLKT3_1
     - Bank 3, ECLK1
     - Right, CLKDIV1

nextpnr picks the order of the two cameras within a bank itself. The table
shows its choice on the pin plan's stand-in and on the packed RTL, which
agree. A later netlist may swap the two cameras of a bank, which is
harmless. ``tools/pin_plan.py check --pnr-log``
fails unless each side ends up with two edge clocks of different index.

Clock monitors
~~~~~~~~~~~~~~

Each lane clock and rgmii_rx_clk is divided by 16 in its own domain
(``clock_divider``) and the result is counted in sys_clk over windows of
2,048 cycles (16.4 us) after a two-flop synchronizer (``clock_monitor``). A
clock is good after one whole window with a count in range and no stall. A
stall is 64 sys_clk cycles (0.5 us) without an edge, and it drops the clock
at once.

.. list-table::
   :header-rows: 1

   * - Clock
     - Expected count
     - Accepted range
   * - lane_clk[k]
     - 154 (150 MHz)
     - 148 to 160 (144.5 to 156.3 MHz)
   * - rgmii_rx_clk
     - 128 (125 MHz)
     - 122 to 134 (119.1 to 130.9 MHz)

Hold and clock skew
-------------------

nextpnr times each path from the clock pin of the launching register to the
data pin of the capturing one, with no delay for the clock network on either
side, and it prints its own hold check only when something fails. The flow's
timing check (``flow/check_timing.py``) therefore works out hold at every
register input itself and charges the clock skew against it as a bound::

    slack = least data arrival - hold time - skew bound of the capture clock

Every register input must have a slack of zero or more. The least arrival is
nextpnr's minimum arrival in the routed report, and the hold time is the
largest of the three corners in the Trellis timing database for speed 8. The
whole bound is charged against every input, even two flops of one slice that
share a clock wire, which is pessimistic there. Inputs reached only from pins
are left to the I/O budgets of the interface document and to the eye training.

The skew bound of a clock is the larger of two figures:

- the data sheet's skew for the clock's network, typed into
  ``flow/clock_skew.tsv``
- the spread of the clock arrival over all clock pins of that clock in the
  routed design, as nextpnr's own delay model gives it
  (``flow/clock_network.py``, run by ``make pnr`` on each seed)

The check fails on every clock of a network whose data sheet figure is left
blank, and on a run without the clock network file. A figure can also be
marked waived, and then the bound is the model spread alone and the check
names the waiver on every run.

Data sheet figures
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Network
     - Clock pins
     - Figure
     - Source
   * - Primary
     - Every register, block RAM and I/O register clock behind a DCCA
     - Waived
     - ECP5 and ECP5-5G Family Data Sheet, External Switching
       Characteristics, primary clock skew within a device
   * - Edge
     - IDDRX2F ECLK and CLKDIVF input behind an ECLKSYNCB
     - Waived
     - ECP5 and ECP5-5G Family Data Sheet, External Switching
       Characteristics, edge clock skew within a bank

Neither figure could be read where this flow was built, so both are waived
in ``flow/clock_skew.tsv`` and the bound of every clock is the model spread
below. The waiver is a known issue of the release. The check prints for each
clock the largest skew its worst input would still meet, so a data sheet
figure can be judged against a run at once, and entering it in the table puts
it into the bound.

Model figure
~~~~~~~~~~~~

The Trellis interconnect database for speed 8 holds 371 fitted pip classes,
all of them fabric, slice or block RAM pips. Its pip classifier names the
branch-to-slice pips ``global_to_*``, but no such class was fitted, and
neither was any class of the spines or the centre feeds. Asked through its
Python interface on a routed netlist, nextpnr-ecp5 0.11.1 returns a flat 50 ps
for every pip of the centre feeds, spines, branches and tile clock muxes, the
same at minimum and maximum and with no fanout term, which is its default for
a pip without a fitted class. The slice clock mux takes the ``slice_internal``
class (24 to 34 ps). nextpnr also names a spine or branch line separately in
each tile it passes and binds the branch wires without a pip, and it returns a
route delay of zero for every global net. ``flow/clock_network.py`` runs
inside nextpnr on the routed netlist, joins each branch to the taps of its
row, and adds up the pip delays from the spine feed to each clock pin. Every
quadrant has the same two pips above its spine (0.100 ns), which the script
leaves out as common to all pins.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Pips counted
     - Arrival (ns)
   * - Slice flop (TRELLIS_FF CLK)
     - 5
     - 0.224 to 0.234
   * - LUT RAM write clock (TRELLIS_COMB WCK)
     - 4
     - 0.174 to 0.184
   * - I/O register (IOLOGIC and SIOLOGIC CLK)
     - 4
     - 0.200
   * - Block RAM (DP16KD CLKA and CLKB)
     - 3
     - 0.150
   * - Edge clock (IDDRX2F ECLK, CLKDIVF CLKI), from the edge clock buffer
     - 2
     - 0.100

The model's spread is therefore 0.234 - 0.150 = 0.084 ns on every primary
clock that reaches a block RAM, and zero on the edge clocks. These are the
tool's stand-in delays and say little about the silicon, which is why the data
sheet figure belongs in the bound as well.

I/O cells
~~~~~~~~~

The I/O registers launch and capture on the primary network: the IDDRX2F
outputs on SCLK (lane_clk), the IDDRX1F outputs on rgmii_rx_clk, and the
ODDRX1F and output register inputs on sys_clk. Their clock pins are among the
pins of their clock above and share its bound. The transfer inside an IDDRX2F
from ECLK to SCLK belongs to the gearing. The Trellis database gives it a zero
setup and hold, neither nextpnr nor the check times it, and it rests on the
edge-clock synchronization sequence (Lane reset sequence below). The IDDRX2F
data inputs come from pins, and the eye training places their sampling point
(specification, Eye training). No register path in this design has an edge
clock at both ends, so the edge figure bounds no path today, but the check
still requires it.

Results
~~~~~~~

On the four seeds of the release run (commit c4dd4ae, ``make full``), the
model bound is 0.084 ns on every primary clock and zero on the edge clocks,
and 97,240 register inputs are checked on each seed. Every input meets the
bound, and nextpnr reports no hold violation.

.. list-table::
   :header-rows: 1

   * - Seed
     - Worst slack with the model bound (ns)
     - Largest skew met (ns)
     - Worst input
   * - 1
     - 0.243
     - 0.327
     - ``camera[3].u_video.u_buffer`` block RAM, ADB12 (sys_clk)
   * - 2
     - 0.243
     - 0.327
     - ``camera[0].u_lane_fifo`` block RAM, ADB12 (dec_clk)
   * - 3
     - 0.243
     - 0.327
     - ``camera[2].u_dec.u_deinterleaver`` block RAM, ADB4 (dec_clk)
   * - 4
     - 0.243
     - 0.327
     - ``camera[1].u_dec.u_deinterleaver`` block RAM, ADB9 (dec_clk)

The worst inputs are block RAM address pins fed straight from a pointer
flop, whose hold time in the Trellis database (0.086 ns on ADB, 0.005 ns on
ADA) is the largest of any input. A data sheet skew figure above 0.327 ns
would fail these first. ``runs/hold_skew_1541fdf.md`` has the same check on
the routing of 1541fdf.

Resets
------

Every reset asserts asynchronously and releases synchronously to its own clock.
A reset that reaches a running domain from another domain is synchronized on
both edges (``reset_bridge``), so that domain sees it as a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Asserted by
     - Released
   * - sys
     - sys_clk
     - RESET_N low, or PLL A not locked
     - 3 sys_clk cycles after both clear (``reset_sync``)
   * - dec
     - dec_clk
     - RESET_N low, or PLL B not locked
     - 3 dec_clk cycles after both clear
   * - Camera k dec path
     - dec_clk
     - dec, or SOFT_RESET dec bit k
     - 3 dec_clk cycles after the soft reset clears (``reset_bridge``)
   * - Lane FIFO k, dec side
     - dec_clk
     - dec, or the lane reset sequencer's request
     - By the sequencer, after the lane domain
   * - lane[k]
     - lane_clk[k]
     - The lane reset sequencer, for a bad clock, SOFT_RESET lane bit k or sys
     - 3 lane_clk cycles after the sequencer lets go (``reset_sync`` in
       ``lane_capture``)
   * - Camera k sys side
     - sys_clk
     - sys, or SOFT_RESET sys bit k
     - One sys_clk cycle after the soft reset clears
   * - Camera k Ethernet
     - sys_clk
     - sys, SOFT_RESET Ethernet bit k or sys bit k
     - One sys_clk cycle after the soft reset clears. Resets the sys sides of
       the camera's upstream Ethernet FIFO and downstream FIFO, and through
       the FIFO handshake the upstream FIFO's dec side
   * - rgmii_rx
     - rgmii_rx_clk
     - sys, SOFT_RESET RGMII bit, or the RGMII clock monitor seeing no good
       clock
     - 3 rgmii_rx_clk cycles after all clear (``reset_sync``)

The SOFT_RESET register is in the register map. Its bits are levels, so a
domain stays in reset for as long as the host leaves its bit set.

Lane reset sequence
~~~~~~~~~~~~~~~~~~~

``lane_reset_sequencer`` runs one sequence per camera in sys_clk. A bad clock,
a soft reset and a sys reset all start the same ordered assertion:

#. The sequencer requests the reset of the lane FIFO's dec side.
#. The reset bridge asserts it in dec_clk, and a synchronizer returns it to
   sys_clk.
#. Once the returned level has been high for 4 sys_clk cycles, with sys out
   of reset, the sequencer asserts lane[k].

The dec side therefore never samples a write pointer that is being cleared.
Release waits for a good clock, no soft reset and no sys reset, and then runs
the edge-clock synchronization with 8 sys_clk cycles (19 edge-clock periods)
per step:

#. ECLKSYNCB STOP goes high and stops the edge clock.
#. The CLKDIVF and IDDRX2F reset goes high.
#. The reset goes low.
#. STOP goes low, so the divider and the gearing restart on the same
   edge-clock edge.
#. lane[k] is released, and 16 sys_clk cycles later the FIFO's dec side.

A clock that fails during steps 1 to 5 sends the sequence back to the start.
The edge clock keeps running while the lane is held in reset, because the
clock monitor counts the lane clock and could never see it good again
otherwise. The whole release takes 48 sys_clk cycles.

FIFO reset order
~~~~~~~~~~~~~~~~

A FIFO between two domains is reset when either side is. Each side of
``async_fifo`` sees the other side's reset through a synchronizer and holds
itself idle while it sees it, so neither side accepts a transfer until both
are out of reset. For the lane FIFO the dec side goes into reset first and
comes out last, as above. A beat refused by the FIFO sets the break bit of
the next matrix start, and the first codeword read after the FIFO's dec side
leaves reset carries the break mark.

The upstream Ethernet and control FIFOs and the RGMII receive FIFO
(``async_packet_fifo``) follow the same rule. A packet whose words a reset of
the other side cleared is discarded at its commit, so a frame cut by a reset
never reaches the reader. When camera k's upstream Ethernet FIFO is reset
while the merge sends its frame, the merge ends the frame with a transmit
error and releases its grant (see the interface document). The address
table's entries are kept through a sys reset and left to the age sweep.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

What a reset of each domain alone does, and what every port does while the
logic behind it is in reset, is specified in the specification (Reset of each
domain). In short, a lane or dec reset never disturbs another camera, because
the cameras share only dec_clk, sys_clk, the merge and the register block.
A video port treats a lane or dec reset of its camera as a link going down,
at a line boundary. Only sys and a camera's sys-side soft reset drive the
port's outputs low.

Clock crossings
---------------

This list follows the RTL in ``rtl/``. nextpnr checks none of these paths.
Each one is either a synchronizer on a level, a Gray-coded count, or a data
word that is held stable while a qualifying signal crosses through flops, and
the flow's crossing check must bound the routed delay of the data words.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Structure
   * - lane_clk[k]
     - dec_clk
     - Beats with matrix-start and break bits
     - ``async_fifo`` 512 x 36 in one block RAM, Gray pointers through two
       flops each way
   * - lane_clk[k], dec_clk
     - dec_clk, lane_clk[k]
     - Each side's FIFO reset
     - ``sync_bit`` inside ``async_fifo``, each way
   * - lane_clk[k]
     - sys_clk
     - Lane status and counters
     - ``status_push``, a snapshot every 256 lane_clk cycles with a toggle
       through ``sync_bit``, stale after 8,192 sys_clk cycles
   * - lane_clk[k]
     - sys_clk
     - Aligned and locked levels
     - ``sync_bit``
   * - lane_clk[k], rgmii_rx_clk
     - sys_clk
     - Clock activity
     - Divide by 16 in the source domain (``clock_divider``), then
       ``sync_bit`` in ``clock_monitor``
   * - sys_clk
     - lane_clk[k]
     - Lane reset
     - Asynchronous assertion, release through ``reset_sync``
   * - sys_clk
     - lane_eclk[k]
     - ECLKSYNCB STOP, CLKDIVF and IDDRX2F reset
     - Levels held for 8 sys_clk cycles per step, the reset changing only
       while the edge clock is stopped
   * - sys_clk
     - dec_clk
     - Lane FIFO dec-side reset request, camera soft dec reset
     - ``reset_bridge``
   * - dec_clk
     - sys_clk
     - Lane FIFO dec-side reset seen
     - ``sync_bit``
   * - dec_clk
     - sys_clk
     - Decoder and demultiplexer status and counters
     - ``status_push``
   * - dec_clk
     - sys_clk
     - Video lines
     - Dual-clock line buffer in block RAM, read only in committed slots
   * - dec_clk
     - sys_clk
     - Write line count
     - 6-state Gray count, three ``sync_bit``
   * - dec_clk
     - sys_clk
     - Slot records (line number, frame number, flag)
     - Written one dec_clk cycle before the write count moves and read only
       after the count has passed two flops
   * - dec_clk
     - sys_clk
     - Flush acknowledge, restart pending
     - ``sync_bit``
   * - sys_clk
     - dec_clk
     - Read line count
     - 6-state Gray count, three ``sync_bit``
   * - sys_clk
     - dec_clk
     - Flush request, sys reset level
     - ``sync_bit``
   * - sys_clk
     - rgmii_rx_clk
     - rgmii_rx reset (sys, soft reset, clock missing)
     - ``reset_sync``
   * - PLL LOCK outputs
     - sys_clk, dec_clk
     - Lock
     - ``reset_sync`` into sys and dec, ``sync_bit`` into the registers
   * - Pins
     - sys_clk
     - SCK, CS_N, MOSI
     - ``sync_bit`` in ``spi_slave``
   * - Pins
     - sys_clk, dec_clk
     - RESET_N
     - ``reset_sync``
   * - dec_clk
     - sys_clk
     - Upstream Ethernet frames (``eth_upstream``, 1,024 x 36) and control
       messages (``control_upstream``, 512 x 33)
     - ``async_packet_fifo`` in block RAM, read only below the committed
       pointer
   * - rgmii_rx_clk
     - sys_clk
     - Received frames (``eth_receive``)
     - ``async_packet_fifo`` 4,096 x 9 in two block RAMs
   * - Write side
     - Read side
     - Committed write pointer of every ``async_packet_fifo``
     - Binary word held stable while a request toggle crosses through
       ``sync_bit``, taken by the read side only after the toggle, and
       acknowledged back through ``sync_bit`` before the next word. A commit
       moves the pointer by a whole packet, so a Gray code would change
       several bits at once
   * - Read side
     - Write side
     - Read pointer of every ``async_packet_fifo``
     - Gray code through two flops, converted to binary in a third register
   * - Either side
     - The other side
     - Each side's reset of an ``async_packet_fifo``, and its acknowledge
     - ``sync_bit`` inside ``async_packet_fifo``, each way
   * - rgmii_rx_clk
     - sys_clk
     - Receive counters
     - ``status_push``
   * - lane_clk[k]
     - sys_clk
     - Matrix mark toggle and 4-bit matrix number, for frame timestamps
     - Toggle through ``sync_bit``. The number changes with the toggle and
       then holds until the next mark, a matrix (54.97 us) later and never
       sooner than 16 frames (10.3 us), and ``handshake_capture`` takes it
       only after the synchronized toggle has changed
   * - dec_clk
     - sys_clk
     - Line slot record (line, frame, flag, matrix number, arrival offset)
     - Written before the Gray-coded write line count moves, read only for
       committed slots

The status snapshots and the slot records are the multi-bit paths without a
synchronizer of their own. A snapshot is held for 256 source cycles around
its toggle, and a slot record is written before its count moves, so both are
stable for far longer than the two flops take, provided their routed delay
stays below the shorter of the two clock periods.

Routed crossing delays
~~~~~~~~~~~~~~~~~~~~~~

``make pnr`` writes every crossing path of each seed with its routed delay
and bound to ``build/pnr/seedN/crossings.tsv``. ``flow/crossing_table.py``
condenses one seed's list into the table below, one row per pair of clocks and
structure, with the worst routed delay against the bound. The generator fails
on a list without routed delays or with a failing path. The table is
regenerated from each release run, and its first line names the commit and
seed it came from.

.. include:: crossing_delays.rst
