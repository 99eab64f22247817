Floorplan
=========

The floorplan gives every unit of the bridge a rectangle of the device,
listed in ``flow/floorplan.tsv``. The LPF fixes the pins, and with them the
edge-clock cells and dividers of each camera. The rectangles say where each
unit's logic and block RAM belong. ``flow/floorplan_place.py`` can hand them
to nextpnr before placement (``--pre-place``), and ``flow/floorplan_report.py``
checks the table before placement and every routed seed against it.

With this nextpnr, holding the units to their rectangles made timing worse
than leaving the placer free (Holding the regions, below). The release is
therefore placed without regions, and the report measures how far the
placement departs from the floorplan. ``make pnr PLACEMENT_REGIONS=blockram``
holds each unit's block RAMs to its region, and ``PLACEMENT_REGIONS=all``
holds every logic cell as well.

Device grid
-----------

nextpnr addresses the LFE5U-85F as a grid of 127 columns (X 0 to 126) and 96
rows (Y 0 to 95), the same grid that its BEL names (``X12/Y34/SLICEA``) and
the placement picture use. Row 0 is the top edge. The I/O tiles form the
border, and the logic tiles fill columns 2 to 124 and rows 2 to 93, apart
from the block RAM rows (22, 46, 70 and 82) and the multiplier rows (10, 34
and 58). That leaves 10,455 logic tiles of eight LUT4 and eight flip-flops
each. Every block RAM row holds 52 DP16KD, two or three columns apart, with a
gap at the centre column. We read these sites from the Trellis tile grid
(``PLC2`` tiles for logic, the ``MIB_EBR0``, ``MIB_EBR2``, ``MIB_EBR4`` and
``MIB_EBR6`` tiles and the two centre multiplexer tiles for block RAM), and
the floorplan check fails if it does not find 10,455 and 208 of them.

The pins that matter for placement are at these tiles:

.. list-table::
   :header-rows: 1

   * - Pins
     - Bank
     - Tiles
   * - Cameras 0 and 1 (clock, data and return pairs)
     - 6, left
     - Column 0, rows 47 to 71
   * - Cameras 2 and 3
     - 3, right
     - Column 126, rows 47 to 71
   * - RGMII, MDC, MDIO and PHY reset
     - 2, right
     - Column 126, rows 26 to 44
   * - Video ports 0 and 1, 25 MHz reference
     - 0, top
     - Row 0, columns 4 to 49
   * - Video ports 2 and 3
     - 1, top
     - Row 0, columns 76 to 119
   * - SPI, IRQ_N and RESET_N
     - 4, bottom
     - Row 95, columns 96 to 101

Regions
-------

The device is cut into three bands. The top band (rows 2 to 33, with block
RAM row 22) holds each camera's video port and demultiplexer under its own
video pins, one quarter of the width each. Below it, rows 23 to 47 hold the
register block in the centre and rows 23 to 50 the Ethernet merge, MAC and
address table beside the RGMII pins. The lower half (rows 47 to 93, block
RAM rows 70 and 82) holds the camera links, with the right side's upper
regions starting at row 51 under the Ethernet region. Each lane capture lies against its bank, and the
camera's deinterleaver and decoder lie between it and the centre column, one
camera above the other on each side. The return framers share a rectangle
beside their return pairs on each side.

.. list-table::
   :header-rows: 1

   * - Region
     - Corners (x0, y0, x1, y1)
     - Units
     - Logic tiles
     - LUT4 sites used
     - Fill
     - Block RAMs used / sites
   * - ``top0`` to ``top3``
     - (2, 2, 32, 33), (33, 2, 63, 33), (64, 2, 94, 33), (95, 2, 124, 33)
     - Video port and demultiplexer of camera k, with its upstream
       Ethernet and control FIFOs
     - 930 (900 for ``top3``)
     - 5,695 to 5,709
     - 76.5 to 79.3 %
     - 9 / 12 to 14
   * - ``registers``
     - (30, 23, 84, 47)
     - Register block, SPI slave, mailboxes, MDIO, time counter
     - 1,265
     - 4,768
     - 47.1 %
     - 1 / 24
   * - ``ethernet``
     - (85, 23, 124, 50)
     - Merge, MAC, address table, receive and downstream copies
     - 1,040
     - 3,409
     - 41.0 %
     - 13 / 16
   * - ``lane0`` to ``lane3``
     - (2, 47, 19, 70), (2, 71, 19, 93), (105, 51, 124, 70),
       (107, 71, 124, 93)
     - Lane capture of camera k, with its lane FIFO
     - 396 (360 for ``lane2``)
     - 2,125 or 2,126
     - 67.1 % (73.8 % for ``lane2``)
     - 1 / 7 or 8
   * - ``decode0`` to ``decode3``
     - (20, 48, 62, 70), (20, 71, 62, 93), (64, 51, 107, 70),
       (64, 71, 107, 93)
     - Deinterleaver and RS decoder of camera k
     - 792 to 968
     - 4,399 or 4,400
     - 56.8 to 69.4 %
     - 18 / 19
   * - ``return01``, ``return23``
     - (2, 59, 35, 81), (91, 59, 124, 81)
     - Return framers of cameras 0 and 1, and of 2 and 3
     - 748
     - 1,347 or 1,348
     - 22.5 %
     - 2 / 14 or 15

The sizes come from the units' LUT4 sites in the synthesis statistics
(``make synth`` of release 1.1, with the timestamp and VLAN logic) and the
Trellis sites. The later release grew the video ports, the register block
and the merge, so the register and Ethernet regions reach two and four rows
further down than in 1.0, and the upper right lane and decode regions start
lower, with ``lane2`` two columns wider. A region is sized for a fill
of about 55 to 70 % by its own units, so that the placer has room to pack
carry chains and the flip-flops of each slice, and so that the cells that no
region holds can sit among them. The block RAM rows set the shapes. A
deinterleaver and its decoder need 18 DP16KD, and a block RAM row gives 19
sites over the 43 or 44 columns between a lane capture and the centre, so
each decode region spans one block RAM row with one site to spare. With
exactly 18 sites, as decode regions 2 and 3 first had, the legaliser put one
block RAM a column outside its region (``runs/floorplan_trials.md``, trial 8). Each lane region spans one
block RAM row as well, for its lane FIFO.

Regions overlap where a small unit shares tiles with a larger one (the
return framers with the lane and decode regions, the register block and the
Ethernet region with the lower rows of the top band). The floorplan check
therefore also adds up each group of overlapping regions over the union of
their tiles:

.. list-table::
   :header-rows: 1

   * - Overlapping regions
     - Logic tiles
     - LUT4 sites used
     - Fill
   * - ``top0`` to ``top3``, ``registers``, ``ethernet``
     - 4,950
     - 30,999
     - 78.3 %
   * - ``lane0``, ``lane1``, ``decode0``, ``decode1``, ``return01``
     - 2,641
     - 14,397
     - 68.1 %
   * - ``lane2``, ``lane3``, ``decode2``, ``decode3``, ``return23``
     - 2,440
     - 14,398
     - 73.8 %

The check fails above 80 % for a region or a group. Across the whole device
the design fills 73 % of the LUT4 sites, so no floorplan can leave much more
room than this.

Cells that stay free
--------------------

Three kinds of cell are left to the placer. The I/O cells, IOLOGIC, PLLs,
edge clocks and global buffers are fixed by the LPF or by nextpnr's own clock
placement. Each camera's per-camera glue at the top level (clock monitor,
lane reset sequencer, status pushes and their synchronizers, about 250 LUT4
and 1,140 flip-flops per camera) joins domains that lie in different
regions, and we let it settle between them. Cells that yosys named after a
net of the top level could belong to either unit the net joins, so they stay
free as well.

A cell takes its unit and camera from the instance path at the front of its
name, by the rows of ``flow/units.tsv``, the same rule as the utilization
report and the placement picture. nextpnr places some cells together as one
cluster (a carry chain with the cells it makes for the chain's ends, a
distributed RAM with its LUTs, a LUT with the flip-flop it feeds on DI), and
a cluster whose cells were held to two regions can never be legalised. The
script therefore joins the cells of a cluster through those nets and puts
the whole cluster in the region of most of its named cells. The region goes
into each cell's ``FLOORPLAN_REGION`` attribute, which the routed netlist
keeps, and the report checks every cell against it. ``runs/floorplan_trials.md``
records the placements that failed before this rule, and why the heap placer
is not used.

Holding the regions
-------------------

We placed the synthesis of the release RTL of 6d644e6 with the regions on
four seeds in eight ways (``runs/floorplan_trials.md``). The heap placer
never finished its refinement with any cell held. The static placer,
once each nextpnr cluster was held to one region, placed and legalised with
every logic cell held, but its estimate of sys_clk after placement fell to
82 to 89 MHz from 97 to 114 MHz without regions, and the router stayed
congested. With only the block RAMs held the static placer routed every
seed, and sys_clk reached 124.2, 134.3, 141.5 and 119.3 MHz against 130.2,
124.6, 146.5 and 144.0 MHz without regions. The worst path of seed 1 then ran
inside a return framer's control queue, between its block RAM held beside the
return pairs and its free-word counter, which the register block pulled
toward the centre.

The rectangles follow the architecture's floorplan, and they cut the paths
between units that run at sys_clk (the register block, the video ports, the
merge and the framers talk to each other and to all four cameras) across
regions. A floorplan that holds logic needs those units in one shared
region near the centre, which is the next thing to try.

Rules
-----

``flow/floorplan_report.py`` checks the region table before placement (``make
floorplan``, part of CI) and each routed seed after it (``make pnr``). On a
routed seed, the rules on the pins, the table and the cells that the
pre-place script held always count. The rules on the centroids of the units'
logic count only when the logic is held (``PLACEMENT_REGIONS=all``).
Otherwise the report lists each centroid rule that fails as a departure from
the floorplan and passes.

On the table alone:

.. list-table::
   :header-rows: 1

   * - Rule
     - Holds when
   * - Region LUT fill
     - A region's own units take at most 80 % of its LUT4 sites
   * - Region block RAMs
     - A region has at least as many DP16KD sites as its units use
   * - Overlapping regions LUT fill
     - Each group of overlapping regions takes at most 80 % of the LUT4 sites
       of their union
   * - Lane region against its bank
     - The lane capture's region touches its camera's edge column and the
       camera pin rows 47 to 71
   * - Deinterleaver or decoder region between lane and centre
     - The region's centre is on its camera's side, and nearer the centre
       column than the lane region's
   * - Video region along the top
     - The region starts at row 2, ends above the centre row and is on its
       port's side
   * - Return framer region beside its pair
     - The region touches its camera's edge column and the return pair rows
       68 to 71
   * - Ethernet region beside the RGMII bank
     - The region touches the right edge and the RGMII rows 26 to 44
   * - Register region in the upper centre
     - The region spans the centre column and ends above the centre row

On a routed seed, the rules on the table again, and these:

.. list-table::
   :header-rows: 1

   * - Rule
     - Holds when
   * - Every held cell in its region
     - No cell that the pre-place script held (its ``FLOORPLAN_REGION``
       attribute) lies outside its region, and with regions applied at
       least one cell is held
   * - Camera clock pin on its edge
     - ``camN_clk_p`` is in column 0 for cameras 0 and 1 and in column 126
       for cameras 2 and 3
   * - Video pins on the top edge, own side
     - ``vidN_clk`` is in row 0, left of column 63 for ports 0 and 1 and
       right of it for ports 2 and 3
   * - SPI pins on the bottom edge
     - ``spi_sck`` is in row 95, right of column 63
   * - Lane capture on its camera's side, and at its edge
     - The lane capture's centroid is on its camera's side of column 63, less
       than 31.5 columns (a quarter of the width) from its edge
   * - Deinterleaver or decoder on its camera's side, and in the middle
     - The centroid is on its camera's side and nearer column 63 than the
       same camera's lane capture
   * - Video port along the top
     - The port's centroid is above row 47.5 and on its pins' side
   * - Register block in the upper centre
     - The centroid of the shared register block is above row 47.5 and less
       than 31.5 columns from column 63
   * - Merge and MAC beside the RGMII bank
     - The centroid of the Ethernet units is above row 47.5 and less than 31.5
       columns from the right edge
   * - Return framer beside its pair
     - The framer's centroid is below row 47.5 and less than 31.5 columns from
       its camera's edge

The report also fails when a cell has no placement, lies outside the grid or
has no unit, when a cell of a per-camera unit has no camera, and when the
netlist, the statistics, the unit table, the region table or the Trellis tile
grid cannot be read.

Changes to the rules
~~~~~~~~~~~~~~~~~~~~

The architecture put the register block beside bank 4, the SPI bank at the
bottom. We place it in the upper centre instead, and the rule changed with it.
At sys_clk the register block talks to the four video ports and the
demultiplexers' control FIFOs above it and to the merge and MAC beside it,
and the mailbox's send check was the worst sys_clk path of the release run of
6d644e6 with 2.1 ns of routing from a spread-out block. The SPI pins reach it
only through two-flop synchronizers, with SCK at 10 MHz at most, so their
distance costs nothing that is timed. MISO leaves from a flip-flop of the
SPI slave, and the register map's SPI budget allows for the route to the pin
(register map, Timing at 10 MHz).

The merge and MAC rule is new. The architecture put the MAC beside bank 3,
and the RGMII pins have since moved to bank 2 (pin plan, Changes from the
architecture), so the rule follows the pins. The return framer rule is new as
well. The architecture gives the framers no place, and we put them beside
their return pairs because each sends one bit per sys_clk cycle to its pin.

As placed in the release run
----------------------------

The release run of 1.1 (commit c4dd4ae, ``make full``) placed every seed
without regions, met every clock on all four seeds and passed the report on
each, with 90, 91, 91 and 91 of 100 rules held. On seed 1
(``runs/placement_c4dd4ae_seed1.png``) the departures are of the same kinds
as in 1.0: camera 0's deinterleaver and decoder further from the centre than
its lane capture, camera 3's on the far side, the register block and the
merge away from their pins, and all four return framers 32 to 79 columns in.

The release run of 1.0 (commit f1630de, ``make full``) placed every seed
without regions. Every clock met its target on all four seeds, and the
report passed on each with these rules held and departures listed:

.. list-table::
   :header-rows: 1

   * - Seed
     - Rules that hold
     - Departures from the floorplan
   * - 1
     - 88 of 100
     - Lane capture of camera 0 34.3 columns in; deinterleavers and
       decoders of cameras 0 and 1 further from the centre than their lane
       captures; camera 2's decoder left of the centre; register block and
       merge below the centre row; all four return framers 36 to 67 columns
       in
   * - 2
     - 85 of 100
     - As seed 1, with the lane captures of cameras 0 and 1 47.1 and 31.6
       columns in, and camera 3's deinterleaver and decoder and camera 2's
       decoder on the far side
   * - 3
     - 89 of 100
     - As seed 1, with camera 1's lane capture 41.0 columns in
   * - 4
     - 85 of 100
     - As seed 1, with camera 0's lane capture 45.2 columns in, camera 2's
       deinterleaver and decoder and camera 3's decoder on the far side, and
       video port 0's centroid on the centre column

The pins, the table and the held cells (none) pass on every seed. The
picture of seed 1 (``runs/placement_f1630de_seed1.png``, one colour per unit,
the regions outlined in white) shows the pattern of every seed. The
demultiplexers and video ports fill the top band as planned. The decoders
and deinterleavers spread along block RAM rows 46 and 70 and below, across
the centre. The register block, the merge and the return framers sit
together in the lower centre, close to each other and to the four cameras'
per-camera glue, rather than beside the SPI, RGMII and return-pair pins.
That cluster is what the placer chose for the paths between those sys_clk
units, and it is where a floorplan that holds logic should put them.

.. image:: ../runs/placement_f1630de_seed1.png

Running the report
------------------

``make floorplan`` checks the table against the synthesis and keeps the result
in ``build/floorplan/regions.txt``. ``make pnr`` runs the report on every seed,
after the timing, crossing and pin checks, keeps it in
``build/pnr/seedN/floorplan.txt`` with its exit code in ``floorplan.status``,
and a seed passes only if the report passes. By hand::

    python3 flow/floorplan_report.py --netlist build/pnr/seed1/routed.json \
        --stat build/synth/stat.json --output build/pnr/seed1/floorplan.txt

The flow tests (``make flowtest``) see the report fail on a region that holds
the harness FIFO away from where it was placed, on an overfull region, on a
table without a lane region and on a malformed table. Planted bug M05 turns
the region of camera 1's lane capture half round the device, and ``make
floorplan`` must catch it.
