Pin and bank plan
=================

The bridge uses the LFE5U-85F in the CABGA756 package at speed grade 8. This
document is what the board designer needs from the repository: the bank
voltages, every ball with its standard and settings, the clock inputs, and
what the board has to supply around the device. Every ball, bank and ball
function comes from the Trellis device database (``iodb.json`` of the
LFE5U-85F, package CABGA756). ``tools/pin_plan.py`` writes both
``constraints/bridge.lpf`` and the bank and pin tables at the end of this
document from one plan, so the tables and the constraints cannot drift apart.
Edit the plan in the script, run ``tools/pin_plan.py write``, and never edit
the LPF or the tables by hand.

The design has 127 top-level ports on 151 balls. Each camera takes 12 balls
(six LVDS pairs: forwarded clock, four data pairs and the return pair), each
video port 20 LVCMOS18 balls, RGMII with its management 15 LVCMOS25 balls,
and the host SPI, interrupt and board reset 6 LVCMOS18 balls. The two 25 MHz
reference inputs take one ball each.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Use
   * - 0
     - top, left half
     - 1.8 V
     - Video ports 0 and 1, ``ref_clk`` on ULC_GPLL1T_IN (B3)
   * - 1
     - top, right half
     - 1.8 V
     - Video ports 2 and 3, ``dec_ref_clk`` on URC_GPLL1T_IN (B29)
   * - 2
     - right, upper
     - 2.5 V
     - RGMII with RXC on PCLKT2_0 (P27), MDC, MDIO, PHY reset
   * - 3
     - right, lower
     - 2.5 V
     - Cameras 2 and 3, clocks on PCLKT3_0 (R26) and PCLKT3_1 (P28)
   * - 4
     - bottom
     - 1.8 V
     - Host SPI, IRQ_N, RESET_N
   * - 6
     - left, lower
     - 2.5 V
     - Cameras 0 and 1, clocks on PCLKT6_0 (R7) and PCLKT6_1 (P5)
   * - 7
     - left, upper
     - 2.5 V
     - Spare
   * - 8
     - bottom, left
     - configuration
     - Configuration flash

The ball counts per bank are in the generated bank table below. Bank 5 has no
balls in this package. Bank 7 carries no port, and its VCCIO can be tied to
the 2.5 V rail with banks 2, 3 and 6. The cameras and the return pairs need
2.5 V because a true LVDS driver only works at that VCCIO, and the video
ports and the host interface run at the processor's 1.8 V.

Clock inputs and PLLs
---------------------

Each PLL of the device has a reference multiplexer, and a few balls reach it
over a dedicated wire. Any other source reaches it through the general
routing of the fabric. The Trellis routing data (the ``REFCLK0`` and
``REFCLK1`` multiplexers of the PLL tiles) gives these dedicated balls for the
85k device in CABGA756:

.. list-table::
   :header-rows: 1

   * - PLL site
     - Dedicated reference balls
     - Use in this plan
   * - EHXPLL_UL
     - B3 ULC_GPLL1T_IN (bank 0), C5 ULC_GPLL0T_IN (bank 7), P6 and N6
       PCLKT7_0 and PCLKT7_1 (bank 7), C17 and A17 PCLKT0_0 and PCLKT0_1
       (bank 0)
     - PLL A (``sys_clk``), reference ``ref_clk`` on B3
   * - EHXPLL_UR
     - B29 URC_GPLL1T_IN (bank 1), C28 URC_GPLL0T_IN (bank 2), P27 and N27
       PCLKT2_0 and PCLKT2_1 (bank 2), A18 and E17 PCLKT1_0 and PCLKT1_1
       (bank 1)
     - PLL B (``dec_clk``), reference ``dec_ref_clk`` on B29
   * - EHXPLL_LL
     - AD1 LLC_GPLL0T_IN (bank 6), R7 and P5 PCLKT6_0 and PCLKT6_1 (bank 6)
     - Unused. R7 and P5 carry the clocks of cameras 0 and 1
   * - EHXPLL_LR
     - AD32 LRC_GPLL0T_IN (bank 3), R26 and P28 PCLKT3_0 and PCLKT3_1 (bank 3)
     - Unused. R26 and P28 carry the clocks of cameras 2 and 3

No ball reaches two PLLs, so one reference ball cannot feed both PLLs over
dedicated wires. Each PLL therefore has a reference ball of its own, and the
board drives both from one 25 MHz oscillator. nextpnr places each PLL at the
site nearest the ball that drives its CLKI, which puts PLL A at EHXPLL_UL and
PLL B at EHXPLL_UR.

We chose B29 for PLL B because it is a 1.8 V ball in bank 1, like B3 in bank
0, so both references are LVCMOS18 from the same rail, and because the video
ports already leave it free. The other candidate, AD1 for EHXPLL_LL, sits in
the 2.5 V camera bank 6 and would need a second output voltage on the board.
Feeding PLL B from PLL A's output is also possible, because the PLL's clock
input from the fabric can take a primary clock, but PLL B would then see PLL
A's output jitter and the primary network's on top of the oscillator's, and
dec_clk would depend on PLL A's lock. The clocks document gives the jitter
and the PLL settings.

The other clock inputs are the four camera clocks and the PHY's receive
clock, each on a PCLK true ball so that it reaches the edge clock or the
primary network without general routing.

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Frequency
     - Destination
   * - ``ref_clk``
     - B3, ULC_GPLL1T_IN
     - 25 MHz
     - PLL A CLKI, dedicated wire
   * - ``dec_ref_clk``
     - B29, URC_GPLL1T_IN
     - 25 MHz
     - PLL B CLKI, dedicated wire
   * - ``cam0_clk_p`` to ``cam3_clk_p``
     - R7, P5, R26, P28 (PCLKT6_0, PCLKT6_1, PCLKT3_0, PCLKT3_1)
     - 300 MHz DDR
     - ECLKSYNCB of the camera's bank
   * - ``rgmii_rxc``
     - P27, PCLKT2_0
     - 125 MHz
     - Primary clock ``rgmii_rx_clk``

What the board provides
-----------------------

The bridge needs the following from the board. Figures marked *assumed* are
the ones the design and its budgets were made with, and the board design must
confirm them.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - VCCIO rails
     - 1.8 V on banks 0, 1 and 4, 2.5 V on banks 2, 3 and 6, and bank 7 at
       2.5 V or any legal level. Bank 8 follows the configuration flash
   * - 25 MHz reference
     - One oscillator, LVCMOS 1.8 V, on B3 and B29 through a 1:2 fan-out
       buffer with a series-terminated trace to each ball. Frequency
       tolerance 50 ppm (*assumed*), period jitter 3 ps RMS and 30 ps peak
       to peak (*assumed*, a typical figure for a 25 MHz crystal oscillator).
       Two separate oscillators also work, because every crossing between
       sys_clk and dec_clk is asynchronous
   * - Camera pairs
     - 100 ohm differential routing. The camera inputs need no resistor on
       the board because ``DIFFRESISTOR=100`` terminates them on the die. The
       return pairs need 100 ohm at the camera's receiver
   * - RGMII PHY
     - 2.5 V I/O, strapped (or set over MDIO) for the internal delay on in
       both directions, because TXC leaves edge-aligned with the data and the
       bridge expects RXC already centred (see the interface document, RGMII
       port)
   * - MDIO
     - Pull-up resistor to 2.5 V, as clause 22 needs. The weak pull-up of
       the ball does not replace it
   * - PHY_RESET_N
     - Pull-down resistor, so the PHY stays in reset while the FPGA is not
       yet configured. The bridge drives it low while sys is in reset
   * - RESET_N
     - Low holds the sys and dec domains in reset. The bridge also waits for
       its PLLs to lock, so RESET_N may be high from power-on, and the weak
       pull-up of the ball keeps an open RESET_N high. The host can reset the
       bridge at any time by taking it low
   * - SPI_CS_N
     - The weak pull-up of the ball keeps the bridge deselected while the
       host is absent
   * - Configuration
     - Configuration flash on bank 8 and the mode selected by the board (the
       design sets nothing here, see Configuration pins)

The bridge comes out of reset in this order: supplies, configuration (DONE
high), PLL A and PLL B locked on the running reference, and the sys and dec
domains released once RESET_N is high as well. PHY_RESET_N stays low until
sys is released. The bring-up document follows this order from the host.

Configuration pins
~~~~~~~~~~~~~~~~~~

The design places no port in bank 8, and the LPF sets no ``SYSCONFIG``
option, so every configuration setting keeps its default and ecppack writes
the image with its defaults. The configuration mode (CFG_0 to CFG_2),
PROGRAMN, INITN, DONE, CCLK and JTAG are dedicated balls that the Trellis
database does not list, so they are not in the tables below. The bank 8 balls
that it lists (D0 to D7, CSN, CS1N, HOLDN, DOUT and WRITEN) carry no port and
serve only the configuration.

Changes from the architecture
-----------------------------

The architecture's bank table holds against the database in its pin counts
(56, 48, 48, 64, 24, 64, 48 and 13), its PCLK names and the reference pin
(ULC_GPLL1T_IN is B3 in bank 0). Two of its assignments do not survive place
and route, and we moved them. PLL B also gets a reference ball of its own.

Both cameras of a side now share one bank. The architecture put cameras 0 and
1 in banks 7 and 6, and cameras 2 and 3 in banks 2 and 3, relying on camera 0
taking ECLK0 and camera 1 ECLK1 so that each gets its own CLKDIVF (DR-14).
nextpnr 0.11 gives the first edge clock of every bank index 0 and overwrites a
BEL attribute on ECLKSYNCB or CLKDIVF, so we have no way to ask for ECLK1 in a
bank of its own. Both edge clocks of a side then become ECLK0 and both
dividers want CLKDIV0. A stand-in design with the architecture's banks fails
in packing::

    Info: Promoted 'e0' to bank 7 ECLK0.
    Info: Promoted 'e1' to bank 6 ECLK0.
    ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI

With both cameras in bank 6 the second edge clock of the bank gets index 1,
and the two dividers are CLKDIV0 and CLKDIV1 of the left side. Banks 6 and 3
are the 64-pin banks, and each has two PCLK pairs, so two cameras (24 pins)
fit with room to spare.

RGMII moves from bank 3 to bank 2. Both PCLK pins of bank 3 now carry camera
clocks, and RXC needs a PCLK pin of its own. Bank 2 is a 2.5 V bank, as the
RGMII PHY needs, so the MAC is placed beside bank 2 rather than bank 3.

PLL B takes its reference on B29 (``dec_ref_clk``) and moves from EHXPLL_LL
to EHXPLL_UR. With one reference port, the architecture's PLL B reached the
25 MHz clock through the fabric. In a routed stand-in its CLKI net ran from
B3 through fifteen six-tile wires down the left edge to the PLL's fabric
clock input (``JCLK0``), while PLL A took B3 over its dedicated wire
(``JPADDIA_PIO`` to ``JREFCLK1_4``). Its input divider of 5 also ran the phase
detector at 5 MHz, below the data sheet's 10 MHz. The clocks document has the
new settings.

Pin rules
---------

Each LVDS port is declared on the true pin of its pair, which is the A pin of
an A/B pair or the C pin of a C/D pair. The complement pin (B or D) carries the
negative leg and is left out of the LPF. The return pairs sit on A pins,
because the device has a true LVDS driver only on the A/B pair of the left and
right banks.

Camera pins are kept close to their clock. In each camera bank the camera
whose clock is on the bank's PCLKT_0 pin (a C pin) uses the C/D pairs of rows
53, 59, 62 and 65, and the camera on the PCLKT_1 pin (an A pin) uses the A/B
pairs of the same rows. The return pairs are the A/B pairs of rows 68 and 71. We left out the pairs that
hold a VREF or GR_PCLK pin, so those remain free.

The video ports avoid the PCLK, GR_PCLK and PLL input pins of banks 0 and 1.
That leaves exactly 40 pins in bank 1, which is what ports 2 and 3 need. Each
port takes ten neighbouring pin columns, with VCLK, VFV, VLV and VFLAG in the
middle and the data bits either side.

The references are on B3 and B29, the GPLL inputs of the upper-left and
upper-right PLLs. The video ports avoid both, and bank 1 keeps 41 of its 48
balls in use with ``dec_ref_clk``.

Electrical settings
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Settings
   * - LVDS inputs
     - ``DIFFRESISTOR=100`` (on-die termination, so the board needs no
       receiver resistor)
   * - LVDS outputs
     - Default
   * - LVCMOS18 and LVCMOS25 outputs
     - ``SLEWRATE=FAST``, default drive
   * - ``mdio``
     - ``SLEWRATE=FAST PULLMODE=UP``
   * - ``reset_n``, ``spi_cs_n``
     - ``PULLMODE=UP``, so a missing host leaves the part selected off and out
       of reset

We do not set ``DRIVE``. Trellis only programs it on 3.3 V pins and nextpnr
warns that it is ignored elsewhere, so the 1.8 V and 2.5 V outputs run at the
default drive. The interface budgets assume that drive. The weak pull-up on
``mdio`` does not replace the board's MDIO pull-up resistor.

Clock constraints
-----------------

The LPF gives every clock its frequency where it enters the design:
``ref_clk`` and ``dec_ref_clk`` at 25 MHz, ``cam0_clk_p`` to ``cam3_clk_p`` at
300 MHz and ``rgmii_rxc`` at 125 MHz as ports, and ``sys_clk`` and
``dec_clk`` as top-level nets. nextpnr derives each lane clock (150 MHz) from its port constraint
through ECLKSYNCB and CLKDIVF, so we do not name the lane clock nets, whose
names depend on the hierarchy. nextpnr only warns about a ``FREQUENCY NET``
that names no net, so the checker below compares the net names with the
synthesized netlist.

Port names
----------

The top level uses flat ports per camera and per video port (``cam0_clk_p``,
``cam0_data_p[3:0]``, ``cam0_ret_p``, ``vid0_clk``, ``vid0_data[15:0]``,
``vid0_fv``, ``vid0_lv``, ``vid0_flag``, and so on for 1 to 3), and the shared
ports keep the names of the specification's port table. A bus bit is written
as in ``cam0_data_p[3]``. We avoid 2-D ports because yosys flattens a packed
``[3:0][3:0]`` port into one 16-bit vector, in which element ``[k][b]`` becomes
bit ``4k + b``.

Checking the plan
-----------------

``tools/pin_plan.py check`` reads an LPF back and fails on any of these:

* a port of the specification's port table without a LOCATE, or without an
  IOBUF whose IO_TYPE matches the table, or an LPF entry for a port the table
  does not have
* a pin that is not in the package, a pin used twice (the complement of an
  LVDS pair counts as used), or a pin outside the bank the plan gives
* a standard whose VCCIO differs from its bank's (LVCMOS18 at 1.8 V, LVCMOS25
  and LVDS outputs at 2.5 V, LVDS inputs in any bank)
* an LVDS port outside banks 2, 3, 6 and 7, an LVDS input off a true pin, an
  LVDS output off an A pin, or a complement pin that is not bonded
* a camera clock or ``rgmii_rxc`` off a PCLKT pin, ``ref_clk`` or
  ``dec_ref_clk`` off a GPLL input pin, both references on inputs of the same
  PLL, or a camera whose pins span two banks
* two cameras of a side in different banks, or on the same PCLK pin, which
  would give them the same edge-clock index (DR-14)
* a clock frequency that differs from the plan
* an IOBUF whose attributes are not exactly the set that the port's timing
  budget assumes (interface document, Timing budgets): ``DIFFRESISTOR=100`` on
  every camera input and on nothing else, ``SLEWRATE=FAST`` on every
  LVCMOS output, ``PULLMODE=UP`` where the plan sets it, and no ``DRIVE``

Run without ``--lpf``, it also fails when the committed LPF, the bank or pin
table below or the port table of the interface document differs from what
the plan writes. ``--netlist`` compares the ports and the
``FREQUENCY NET`` names with a yosys JSON netlist of the top level, and
``--pnr-log`` reads the edge-clock assignments from a nextpnr log and fails
unless each side has two edge clocks of different index. A missing database,
specification, LPF or log, or an LPF line that it cannot parse, is a failure.

``tools/pin_plan.py selftest``, run by ``make lint``, damages six settings in
copies of the planned LPF (a missing termination, a termination on a return
pair, a slow video clock, a set drive, a missing slew rate and a missing
pull-up on ``mdio``) and fails unless the settings check reports each one.

``tools/pin_plan.py stub`` writes a stand-in top level with the real ports and
the design's clock cells (both PLLs, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F and
ODDRX1F), so the LPF can go through nextpnr before the RTL is complete.

Results
~~~~~~~

The reference pins were checked on commit 217cca8. The stand-in that
``tools/pin_plan.py stub`` writes was synthesized by yosys (``read_verilog
-sv``, ``synth_ecp5``) and placed and routed by nextpnr-ecp5 0.11.1 with seed
1, once with the LPF of 1541fdf (one reference port) and once with the
committed LPF. We read the placed PLL sites from the log and the CLKI nets
from the ``ROUTING`` attribute of the routed netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Stand-in, LPF of 1541fdf
     - PLL A at EHXPLL_UL, CLKI from B3 over ``JPADDIA_PIO`` to
       ``JREFCLK1_4``, 6 wires. PLL B at EHXPLL_LL, CLKI from B3 through
       ``JDIA`` and ``H01W0100`` into 15 ``V06`` wires down column 3 and
       ``JCLK0`` to ``JREFCLK0_0``, 33 wires
   * - Stand-in, committed LPF
     - PLL A unchanged. PLL B at EHXPLL_UR, CLKI from B29 over
       ``JPADDIA_PIO`` to ``JREFCLK0_4``, 6 wires. No errors or warnings,
       and every clock met
   * - The full design, seed 1 (``make pnr-seed1``, commit 666973b)
     - PLL A at EHXPLL_UL and PLL B at EHXPLL_UR, each CLKI on its dedicated
       wire in 6 wires (``JREFCLK1_4`` of each PLL), every clock met
       (``runs/pll_reference.md``)
   * - ``check``, and ``check --netlist --pnr-log`` on the stand-in
     - 127 ports, 0 failures. Each side's two edge clocks got indices 0 and
       1 as before

The new rule and the table comparison were seen to fail:

.. list-table::
   :header-rows: 1

   * - Broken input
     - Checker output
   * - ``dec_ref_clk`` on C5 (ULC_GPLL0T_IN)
     - bank errors and ``ref_clk and dec_ref_clk both reach only EHXPLL_UL,
       so one PLL would take its reference through general routing``
   * - ``dec_ref_clk`` on C15
     - bank error and ``dec_ref_clk: pin C15 is not a PLL input pin (plain
       I/O)``
   * - The pin table with ``dec_ref_clk`` on B30
     - ``doc/pin_plan.rst: the generated pin table differs from the plan``
   * - The bank table with 22 balls used in bank 6
     - ``doc/pin_plan.rst: the generated bank table differs from the plan``

The runs below were made before ``dec_ref_clk`` existed, on the plan with
one reference port. The stand-in was synthesized by
yosys (``synth_ecp5``) and placed and routed by nextpnr-ecp5 0.11 for the 85k
device, CABGA756, speed 8, seed 1, with the committed LPF. The RTL in
``rtl/`` as it stood (the Ethernet merge, MAC and return framers not yet
built) was synthesized the same way and only packed (``--pack-only``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``check``
     - 126 ports, 0 failures
   * - ``check --netlist`` (stand-in) ``--pnr-log`` (stand-in)
     - 0 failures
   * - nextpnr on the stand-in
     - No errors and no warnings. ``cam0`` and ``cam1`` promoted to bank 6
       ECLK0 and ECLK1, ``cam2`` and ``cam3`` to bank 3 ECLK0 and ECLK1, PLLs
       placed at EHXPLL_UL (``sys_clk``) and EHXPLL_LL (``dec_clk``), lane
       clocks derived at 150 MHz, all four CLKDIVF used
   * - ``check --netlist`` on the RTL before synthesis
     - 0 failures
   * - nextpnr packing of the synthesized RTL, and ``check --netlist
       --pnr-log`` on it
     - Packing passed with the same edge clocks, dividers and PLL sites as the
       stand-in. The checker failed once, on ``mdio``, which the synthesized
       netlist has as an output because its only driver is a constant
       ``1'bz``. It becomes a bidirectional port when the MAC drives and reads
       MDIO

Each rule was also seen to fail on a broken copy of the LPF:

.. list-table::
   :header-rows: 1

   * - Broken input
     - Checker output
   * - ``cam2_clk_p`` moved to AB26
     - ``cam2_clk_p: pin AB26 is not a PCLK true pin (plain I/O)``
   * - Cameras 0 and 2 on the architecture's banks (P6, P27)
     - bank errors and ``left side: camera clocks in banks 7 and 6 would both
       get edge clock 0 and the same CLKDIVF``
   * - ``cam1_ret_p`` on the B pin Y6
     - ``LVDS output on Y6 (PIO B), true LVDS drivers are on A pins only``
   * - ``cam0_data_p[1]`` on the D pin T3
     - ``LVDS input on T3 (PIO D), not the true pin of a pair``
   * - ``mdc`` moved into bank 0
     - bank error and ``LVCMOS25 out needs 2.5 V, bank 0 is 1.8 V``
   * - ``ref_clk`` on C15
     - ``ref_clk: pin C15 is not a PLL input pin (plain I/O)``
   * - ``LOCATE`` of ``vid3_flag`` removed
     - ``vid3_flag: no LOCATE``
   * - ``dec_clk`` at 75 MHz
     - ``FREQUENCY NET dec_clk: 75.0 MHz, plan says 90``
   * - An LPF line without its semicolon
     - ``cannot parse``
   * - The database path missing
     - ``cannot read the device database``
   * - nextpnr log of the architecture's banks
     - ``left side edge clocks e0 (bank 7) and e1 (bank 6) both got index 0``
   * - The committed LPF after a plan change, before ``write``
     - ``constraints/bridge.lpf differs from the plan``

None of this checks the board. Signal integrity, the package's flight times
and the VCCIO rails are for the board design, and I/O timing is budgeted in
the interface document.

Bank table
----------

.. Bank table generated by tools/pin_plan.py write; do not edit by hand.

====  =============  ================  ==========
Bank  VCCIO          Balls in package  Balls used
====  =============  ================  ==========
0     1.8            56                41
1     1.8            48                41
2     2.5            48                15
3     2.5            64                24
4     1.8            24                6
6     2.5            64                24
7     2.5            48                0
8     configuration  13                0
====  =============  ================  ==========

.. End of generated bank table.

Pin table
---------

.. Pin table generated by tools/pin_plan.py write; do not edit by hand.

==============  ====  ====  =====  ========  =====  ============  =======================  ==================  =============
Port            Ball  Bank  VCCIO  IO_TYPE   Dir    True / comp.  Termination              Drive               Ball function
==============  ====  ====  =====  ========  =====  ============  =======================  ==================  =============
ref_clk         B3    0     1.8    LVCMOS18  in                   none                     default             ULC_GPLL1T_IN
dec_ref_clk     B29   1     1.8    LVCMOS18  in                   none                     default             URC_GPLL1T_IN
reset_n         AJ32  4     1.8    LVCMOS18  in                   none                     pull-up
cam0_clk_p      R7    6     2.5    LVDS      in     R7 / T7       100 ohm on die           default             PCLKT6_0
cam0_data_p[0]  T4    6     2.5    LVDS      in     T4 / U5       100 ohm on die           default
cam0_data_p[1]  R3    6     2.5    LVDS      in     R3 / T3       100 ohm on die           default
cam0_data_p[2]  U2    6     2.5    LVDS      in     U2 / U3       100 ohm on die           default
cam0_data_p[3]  W3    6     2.5    LVDS      in     W3 / Y3       100 ohm on die           default
cam0_ret_p      T1    6     2.5    LVDS      out    T1 / U1       100 ohm at the receiver  default
cam1_clk_p      P5    6     2.5    LVDS      in     P5 / P4       100 ohm on die           default             PCLKT6_1
cam1_data_p[0]  R4    6     2.5    LVDS      in     R4 / T5       100 ohm on die           default
cam1_data_p[1]  P2    6     2.5    LVDS      in     P2 / P3       100 ohm on die           default
cam1_data_p[2]  N1    6     2.5    LVDS      in     N1 / P1       100 ohm on die           default
cam1_data_p[3]  R1    6     2.5    LVDS      in     R1 / T2       100 ohm on die           default
cam1_ret_p      Y7    6     2.5    LVDS      out    Y7 / Y6       100 ohm at the receiver  default
cam2_clk_p      R26   3     2.5    LVDS      in     R26 / T26     100 ohm on die           default             PCLKT3_0
cam2_data_p[0]  T29   3     2.5    LVDS      in     T29 / U28     100 ohm on die           default
cam2_data_p[1]  R30   3     2.5    LVDS      in     R30 / T30     100 ohm on die           default
cam2_data_p[2]  U31   3     2.5    LVDS      in     U31 / U30     100 ohm on die           default
cam2_data_p[3]  W30   3     2.5    LVDS      in     W30 / Y30     100 ohm on die           default
cam2_ret_p      T32   3     2.5    LVDS      out    T32 / U32     100 ohm at the receiver  default
cam3_clk_p      P28   3     2.5    LVDS      in     P28 / P29     100 ohm on die           default             PCLKT3_1
cam3_data_p[0]  R29   3     2.5    LVDS      in     R29 / T28     100 ohm on die           default
cam3_data_p[1]  P31   3     2.5    LVDS      in     P31 / P30     100 ohm on die           default
cam3_data_p[2]  N32   3     2.5    LVDS      in     N32 / P32     100 ohm on die           default
cam3_data_p[3]  R32   3     2.5    LVDS      in     R32 / T31     100 ohm on die           default
cam3_ret_p      Y26   3     2.5    LVDS      out    Y26 / Y27     100 ohm at the receiver  default
vid0_data[0]    A2    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[1]    A3    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[2]    A4    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[3]    A5    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[4]    D7    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[5]    C7    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[6]    B7    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[7]    A7    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_clk        F8    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_fv         E8    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_lv         D8    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_flag       C8    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[8]    B8    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[9]    A8    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[10]   F9    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[11]   D9    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[12]   C9    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[13]   A9    0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[14]   F10   0     1.8    LVCMOS18  out                  none                     fast slew
vid0_data[15]   E10   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[0]    D10   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[1]    C10   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[2]    B10   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[3]    A10   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[4]    F11   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[5]    E11   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[6]    D11   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[7]    C11   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_clk        B11   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_fv         A11   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_lv         F13   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_flag       D13   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[8]    C13   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[9]    A13   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[10]   F14   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[11]   E14   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[12]   D14   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[13]   C14   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[14]   B14   0     1.8    LVCMOS18  out                  none                     fast slew
vid1_data[15]   A14   0     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[0]    A19   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[1]    B19   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[2]    C19   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[3]    D19   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[4]    E19   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[5]    F19   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[6]    A20   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[7]    C20   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_clk        D20   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_fv         F20   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_lv         A22   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_flag       B22   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[8]    C22   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[9]    D22   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[10]   E22   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[11]   F22   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[12]   A23   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[13]   B23   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[14]   C23   1     1.8    LVCMOS18  out                  none                     fast slew
vid2_data[15]   D23   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[0]    E23   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[1]    F23   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[2]    A24   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[3]    C24   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[4]    D24   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[5]    F24   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[6]    A25   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[7]    B25   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_clk        C25   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_fv         D25   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_lv         E25   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_flag       F25   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[8]    A26   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[9]    B26   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[10]   C26   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[11]   D26   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[12]   A28   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[13]   A29   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[14]   A30   1     1.8    LVCMOS18  out                  none                     fast slew
vid3_data[15]   A31   1     1.8    LVCMOS18  out                  none                     fast slew
rgmii_rxc       P27   2     2.5    LVCMOS25  in                   none                     default             PCLKT2_0
rgmii_rx_ctl    K27   2     2.5    LVCMOS25  in                   none                     default
rgmii_rxd[0]    K26   2     2.5    LVCMOS25  in                   none                     default
rgmii_rxd[1]    K28   2     2.5    LVCMOS25  in                   none                     default
rgmii_rxd[2]    L29   2     2.5    LVCMOS25  in                   none                     default
rgmii_rxd[3]    N29   2     2.5    LVCMOS25  in                   none                     default
rgmii_txc       L31   2     2.5    LVCMOS25  out                  none                     fast slew
rgmii_tx_ctl    L30   2     2.5    LVCMOS25  out                  none                     fast slew
rgmii_txd[0]    J29   2     2.5    LVCMOS25  out                  none                     fast slew
rgmii_txd[1]    K29   2     2.5    LVCMOS25  out                  none                     fast slew
rgmii_txd[2]    K31   2     2.5    LVCMOS25  out                  none                     fast slew
rgmii_txd[3]    J32   2     2.5    LVCMOS25  out                  none                     fast slew
mdc             K32   2     2.5    LVCMOS25  out                  none                     fast slew
mdio            L32   2     2.5    LVCMOS25  inout                none                     fast slew, pull-up
phy_reset_n     H31   2     2.5    LVCMOS25  out                  none                     fast slew
spi_sck         AM28  4     1.8    LVCMOS18  in                   none                     default
spi_cs_n        AM29  4     1.8    LVCMOS18  in                   none                     pull-up
spi_mosi        AL28  4     1.8    LVCMOS18  in                   none                     default
spi_miso        AK28  4     1.8    LVCMOS18  out                  none                     fast slew
irq_n           AK32  4     1.8    LVCMOS18  out                  none                     fast slew
==============  ====  ====  =====  ========  =====  ============  =======================  ==================  =============

.. End of generated pin table.
