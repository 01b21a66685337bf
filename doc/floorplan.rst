Floorplan
=========

Top level
---------

The top level places four lanes, the coarse partition, the transmit PHY and the four
reorder banks, and puts its own cells into the centre column and the channels between
them. The floorplan script reads every block size from the database and derives all
positions from it, so the outline follows the partitions' abstracts when they change.
Blocks are found by master and instance name (``u_lane0`` to ``u_lane3``, ``u_coarse``,
``u_phy``, and the ``fakeregfile_128x64`` banks ordered by their index).

.. code-block:: text

      north: dose input, clk, rst_n, test controls
   +----------+------------------------+----------+
   |  u_lane0 |   dose input logic     |  u_lane3 |
   |    R0    | +--------------------+ |    MY    |
   |          | |     u_coarse       | |          |
   +----------+ |                    | +----------+
   reg port ->  +--------------------+   channel
   +----------+  bank0 bank1 bank2 bank3 +----------+
   |  u_lane1 |  framer and reorder    |  u_lane2 |
   |    R0    |  +-----------------+   |    MY    |
   |          |  |      u_phy      |   |          |
   +----------+--+-----------------+---+----------+
      south: serial lanes, scan ports of lanes 1 and 2

Outline
~~~~~~~

The lanes fill a west and an east column, two lanes high with one channel between them.
The centre column must hold the coarse partition with a channel on each side, and the
PHY with its 8 um halo on each side:

.. code-block:: text

   centre width = max(coarse width + 2 x 10, 140 + 2 x 8)
   core width   = 2 x lane width + centre width
   core height  = 2 x lane height + lane channel
   die          = core + 2.16 um on every side

The margin of 2.16 um is a common multiple of the row height (0.27 um), the site width
(0.054 um) and the M4 track pitch (0.048 um). Block origins then sit on rows and on the
tracks of their M4 pins. The lane pitch is rounded down to the same step, so the
channel between lanes 0 and 1 stays under 10 um.

For the die to be twice as wide as tall, ``2 x lane width + centre width`` must be about
``4 x lane height``. The partitions' areas come from 56% utilization:

==========  ===========================================  ==========  ==================
block       contents                                     area        size (w x h)
==========  ===========================================  ==========  ==================
rhc_lane    25,000 cells at 0.2 um2, 8 banks of 281 um2  12,941 um2  129.6 x 99.9 um
rhc_coarse  18,000 cells at 0.2 um2, 4 banks of 702 um2  11,445 um2  140.4 x 81.5 um
tx_phy      black box                                    7,000 um2   140 x 50 um
==========  ===========================================  ==========  ==================

At 0.13 um2 a cell the lane would be 9,816 um2. We took the upper figure so that the
die does not shrink under the top's own cells later. The lane's aspect (width over
height) must then be about 1.3. The partitions' first abstracts came out at 142.398 x
111.510 um (lane) and 146.340 x 86.400 um (coarse), which gives a die aspect of 1.92.
The floorplan script stops if the aspect leaves 1.75 to 2.25, and prints the lane
height that would restore it.

Partitions, PHY and banks
~~~~~~~~~~~~~~~~~~~~~~~~~

- Lanes 0 (north) and 1 (south) stand on the west side, lanes 2 (south) and 3 (north)
  on the east, so that lanes with adjacent columns touch. The lanes have their ports on
  their east edge, and the east lanes are mirrored (``MY``) to turn them to the centre.
  Every lane is placed with ``place_macro``, which keeps mirrored copies on track.
- ``u_coarse`` is centred between the west and east lanes, under 10 um from each, and
  as low as the reorder band below it allows. The PHY (50 um), its halo (8 um), the
  banks (33.6 um) and a 10 um channel take 101.6 um from the south edge, so the coarse
  partition sits about 27 um above the die's mid-line. Its west and east edges still
  face all four lanes across the channel (it overlaps the rows of lanes 1 and 2 by
  12 um), but the base bus to lanes 1 and 2 runs further than to lanes 0 and 3. Both
  ends of that bus are registered inside the partitions, so the difference is only
  wire delay inside one cycle.
- ``u_phy`` is abutted at the centre of the south edge, serial side outward. The script
  takes ``MX`` if the LEF has the serial pins at the top, and shifts the PHY by less
  than one track so that its parallel pins lie on the M5 tracks. ``place_macro`` keeps
  to the core, so the PHY is placed directly in the database.
- The four reorder banks stand unrotated just above the PHY's halo, as two mirrored
  pairs whose pins face a 20 um logic gap (banks 0 and 1 west of the centre, 2 and 3
  east). The framer and the bank registers fill the gaps and the space around them.

Keep-outs
~~~~~~~~~

- Rows are cut 2 um around every partition and bank.
- The PHY's halo is a placement blockage 8 um wide on its west, east and north sides,
  taken up to the next row boundary, and every row that reaches into it is removed. It
  is not an instance halo, because pdngen would then also cut the straps over it and
  leave the first rows above it unfed (PDN-0179).
- A routing obstruction on M1 to M7 covers the PHY's body, stopping 0.68 um short of
  its north and south edges so that the pins keep their access.
- Taps stand at most 25 um apart (``TAPCELL_ASAP7_75t_L``).

Pins
~~~~

==================================  ======  ============================================
ports                               edge    where
==================================  ======  ============================================
``dose_*``, ``clk``, ``rst_n``,     north   above the centre column
``test_mode``, ``scan_en``,
``scan_*[3:0]`` (top and coarse)
``scan_*[5:4]``, ``scan_*[11:10]``  north   12 um at each end of the centre column, next
                                            to lanes 0 and 3
``reg_*``                           west    in the channel between lanes 0 and 1, inputs
                                            on M4 and outputs on M6 so that all 81 fit
``tx_serial_p``, ``tx_serial_n``,   south   exactly over the PHY's own pins, on M5
``phy_refclk``
``scan_*[7:6]``                     south   between lane 1 and the PHY
``scan_*[9:8]``                     south   between the PHY and lane 2
==================================  ======  ============================================

The pin placer chooses the slots inside each region, on M4 and M6 for the west edge and
M5 for the north and south edges.

Power grid
~~~~~~~~~~

======  ==========  ===========  ======================================================
layer   width (um)  pitch (um)   role
======  ==========  ===========  ======================================================
M1, M2  0.018       0.54         rails of the top's own rows
M5      0.12        5.4          straps over the top's own rows (2.7 over the banks)
M6      0.288       5.4          straps over the top's own rows
M7      0.544       10.8         carries the mesh down to the partitions' M6 pins, with
                                 a strap group on each partition's centre line
M8      1.6         5.4          mesh, one VSS and one VDD bar at the partitions'
                                 pin-strap pitch
M9      1.6         10.8         mesh, and the chip's supply pins
======  ==========  ===========  ======================================================

- The partitions' supply pins are the M6 straps of their own grids, a VSS and a VDD strap
  every 5.4 um across the whole partition, met by the M7 straps above them (V6 arrays at a
  cut pitch of 0.078 um, which the default arrays break).
- Sign-off's IR check draws a partition's current at the centre of each pin strap, and
  the straps of one partition share that centre line. Each of the three centre lines (the
  west lanes, the east lanes and the coarse partition) gets a VSS strap on it and a VDD
  strap 0.704 um to either side, so that no load point reaches M7 over more than 0.44 um
  of its pin strap. Closer VDD straps (0.096 um apart) are dropped by pdngen. The regular
  pairs take the offset on the M7 track pitch that keeps them farthest from these groups
  (0.72 um clear).
- The M8 bars follow the pin straps' own 5.4 um pitch, so that the M7 strap over a load
  point reaches a bar of its net within about a micron, instead of up to 10.8 um with
  bars every 21.6 um. The lanes and the coarse partition put their pin pairs at different
  heights, so the grid takes the starting net and offset whose farthest pin strap lies
  nearest a bar of its net: 0.82 um, at a lane. The first and last VDD bars reach into the margin between
  core and die.
- A V7 array holds at most four of the 21 rows of cuts that fit a 1.6 um bar. ASAP7's deck
  flags every V7 cut inside a bar wider than the cut (V7.M8.AUX.2, a rule that stock
  blocks break too), and with four times the crossings full arrays would have raised
  those markers fourfold.
- The PHY's supply pins are M8 bars across its body. The core's M8 bars stop at the
  PHY, and the M9 straps over it land on the pins (V8 arrays at a cut pitch of
  0.114 um).
- The bank supply pins are M4 bars, met by the finer M5 straps of the bank grid.
- M8 and M9 get a resistance (8.4 and 8.9 mOhm a square) in every timing session,
  because the platform gives them none.

Static IR drop is not analysed at this stage. The top's share of the drop is 2%.

Scan
~~~~

Synthesis maps flops to ``DFFHQNx*`` (``DFFHQx4`` is excluded, since it has no scan
twin), and each is rebuilt as the ``SDFHx*`` of the same drive after the power grid,
with ``SE`` on ``scan_en``. After global placement the top's flops are stitched into two
chains on ``scan_in[1:0]`` and ``scan_out[1:0]``:

- Flops are grouped by functional clock (``reg_clk``, ``clk``, ``phy_clk``) and walked in
  bands of 10 um, west to east and back. Each domain starts at the end nearer the last
  flop of the domain before it.
- A negative-level latch (``DLLx1``), clocked by the launching flop's clock, stands
  where a chain changes domain, because in ``shift`` each domain is clocked through its
  own mux.
- No chain ends on the first stage of a synchronizer.
- ``build/kalausi_rhc/scan_chains.txt`` lists every chain in order.

The tree stage walks each run of a chain again once the trees are built, as in the
partitions (below). A run is the stretch of one domain between a port and a lockup
latch, so the latches, the domains and the chain ends stay where the stitch put them.
Each latch follows the last flop of its run and takes that flop's clock. A link longer than
50 um gets a ``BUFx12f`` at its launching flop, because the top repairs slew at
placement, before the walk, and its ECO adds repeaters only on nets of two pins.

Placement
~~~~~~~~~

The top's cells are placed timing-driven at a target density of 0.6, which keeps each
group next to the pins and blocks that it serves. Ports get buffers, except the PHY's
serial and reference clock nets. Each partition pin on a tie net gets a tie cell of its
own at the pin, since synthesis ties all constant inputs with one cell, and the edge
inputs of ``u_lane0`` and ``u_lane3`` lie at the die's west and east edges. Nets are
repaired for slew, capacitance and fanout, at the partition pins to the views' own input
limits (constraints notes, "Partition input limits"), and setup is repaired with ideal
clocks. The flow reads the functional SDC but releases
``test_mode`` and ``scan_en`` while it buffers their nets, because repair skips constant
nets. Timing is reported in the functional mode.

Results
~~~~~~~

The partitions' abstracts were written from their placed databases, before their
clock trees, and the banks have only abstract timing models, so every figure below is
an estimate. Those abstracts carry the unbuffered clock net as a clock tree path
(835 ps in the lane, 8.4 ns in the coarse partition), which the timer takes off every
output arc. Paths out of the partitions were therefore also read with that arc
removed, and the worst of them is given separately.

==========================================  ============================================
item                                        result
==========================================  ============================================
die                                         455.328 x 236.790 um (aspect 1.92)
core                                        451.008 x 232.470 um
channel between lanes 0 and 1               9.45 um
channel between lanes and ``u_coarse``      9.95 um (west), 9.86 um (east)
top cells after synthesis                   5,445 (1,741 flops), 794 um2
top cells after placement (no taps)         6,161, 1,026 um2
taps and endcaps                            3,866
free area (core less blocks and PHY halo)   18,844 um2
utilization of the free area                6.0%
LVT / RVT / SLVT                            43.5% / 50.4% / 6.2%
scan chains                                 871 and 870 flops, 2 lockup latches
worst setup slack, slow corner, ``func``    +100.2 ps, ``u_reg_port.cross_addr`` to
                                            ``u_registers.cross_rdata`` (10 levels)
worst path out of a partition               +104.0 ps, ``u_lane2/scan_out[0]`` to
                                            ``scan_out[8]``
worst functional path into a partition      +203.5 ps, ``u_dose.stamp`` to
                                            ``u_lane3/dose_stamp`` (5 levels)
slew, capacitance and fanout violations     none
global route overflow (M2 to M7)            0
==========================================  ============================================

============  ===========  =======================  ======================
instance      orientation  lower left (um)          upper right (um)
============  ===========  =======================  ======================
u_lane0       R0           (2.160, 123.120)         (144.558, 234.630)
u_lane1       R0           (2.160, 2.160)           (144.558, 113.670)
u_lane2       MY           (310.716, 2.160)         (453.114, 113.670)
u_lane3       MY           (310.716, 123.120)       (453.114, 234.630)
u_coarse      R0           (154.512, 101.790)       (300.852, 188.190)
u_phy         R0           (157.644, 0.000)         (297.644, 50.000)
bank 0 to 3   MY R0 MY R0  from (180.954, 58.080)   to (274.438, 91.680)
============  ===========  =======================  ======================

The worst path is the register read crossing: the held ``cross_addr`` of the register
port is decoded and muxed in ``clk`` against the 941 ps bound on the crossing, and about
half of its delay is wire, because the read mux gathers ``STEPS`` and ``STAMP`` from the
dose logic at the north edge. It moved by 100 ps between placements of the same
netlist, which is why setup is repaired to a 50 ps margin.

Hold, the clock trees and static IR drop are not analysed at this stage.

Partitions
----------

Both partitions are sized from their first synthesis of the full RTL, placed by the
project's own OpenROAD scripts in ``flow/common``, and handed to the top as an abstract
LEF and a Liberty model for each corner. The scripts in ``flow/rhc_lane`` and
``flow/rhc_coarse`` place the banks and the pins of their level, and
``mk/partitions.mk`` holds the sizes and margins below.

Core size
~~~~~~~~~

The floorplan removes the synthesis buffers and rebuilds every flop as a scan flop
before it sizes the core, so the core is sized for the netlist that placement starts
from. Its cells and banks fill 56% of the core, before taps:

.. code-block:: text

   core area = (scanned cell area + bank area) / 0.56
   die       = core + 1.08 um on every side (4 rows, 20 sites)

==========  ==================  ============  =========  =================  =================
level       cells (synthesis)   scanned area  banks      core (um)          die (um)
==========  ==================  ============  =========  =================  =================
rhc_lane    46,380, 6,093 um2   6,343 um2     2,247 um2  140.24 x 109.35    142.40 x 111.51
rhc_coarse  24,109, 3,617 um2   3,993 um2     2,809 um2  144.18 x 84.24     146.34 x 86.40
==========  ==================  ============  =========  =================  =================

The synthesis counts include the banks and the ABC buffers (3,218 in the lane, 1,226 in
the coarse partition), which the floorplan removes. Both levels are well over the
plan's estimates of 25,000 and 18,000 cells. In the lane the ten multipliers take
about 14,000 cells, the two record windows 10,500 and the table copies 3,900, with
2,100 flops.

Lane
~~~~

The lane's shape follows from the outline. With a lane core of ``w`` by ``h``, two
lanes on each side of a centre column at least as wide as the PHY and its halo
(156 um), and 10 um channels, a die twice as wide as tall needs
``2w + 156 + 20 = 2 (2h + 10)``, so ``w = 2h - 78``. With ``w h = 15,335 um2`` this
gives ``h = 109.3 um`` and ``w = 140.3 um``, so the floorplan uses a height to width
ratio of 0.78. The top is then about 460 by 233 um.

.. code-block:: text

                              north edge
   +--------------------------------------------------------------+
   | [0] gap [1]             54.8 um              [2] gap [3]      |
   |  MY  20  R0                                   MY  20  R0      |
   |                                                     port      |
   |                  middle band, 42.1 um               column  <- ports
   |                                                     12 um     |  (M4)
   | [7] gap [6]                                  [5] gap [4]      |
   |  MY  20  R0                                   MY  20  R0      |
   +--------------------------------------------------------------+
                              south edge

- The eight ``fakeregfile_128x64`` banks are found by master and ordered by the bank
  index in their instance names. They stay unrotated, so that their M4 pins keep a
  vertical edge, and each pair is mirrored so that both pin edges face one 20 um logic
  gap.
- Banks 0 to 3 run west to east along the north edge and 4 to 7 east to west along the
  south edge. Bank 4 therefore sits under bank 3, and slots A and B both use banks 3
  and 4.
- The west pairs are flush with the west core edge, and every pair is flush with the
  north or the south core edge. The east pairs leave a 12 um column at the east edge
  for the port registers, so that no port path has to cross a bank.
- Bank origins sit on a multiple of the M4 pitch (0.048 um), which puts the bank pins
  on M4 tracks.

All ports are on the east edge, which faces the chip centre for lanes 0 and 1. The top
mirrors lanes 2 and 3, which keeps the order from north to south in every lane:

=============================================  ========================================
ports, north to south                          neighbour on that side of the top
=============================================  ========================================
``dose_*``                                     dose logic under the north edge
``cfg_*``                                      configuration bus
``clk``, ``rst_n``, ``test_mode``, scan ports
``base_*``, ``heat_*``                         coarse partition in the middle
``edge_to_east_*``, ``edge_from_east_*``       edge registers between lanes
``edge_from_west_*``, ``edge_to_west_*``       edge registers between lanes
``gray_*``                                     reorder banks above the PHY
=============================================  ========================================

The pins are on M4, 0.192 um long, spread evenly with one empty slot between groups,
and centred on the edge 2 um clear of its ends. A port that matches no group stops
the flow.

Coarse partition
~~~~~~~~~~~~~~~~

The four ``fakeram_256x64`` banks stand two high on each side: banks 0 and 1 on the
west edge, mirrored so that their pins face east, and banks 2 and 3 on the east edge
facing west. Two banks are 84 um high, so the core is 84.24 um high (312 rows), and its
width of 144.18 um follows from the area. The partition is wider than tall, as the
centre column needs, and fits the 156 um of the PHY's slot.

The ports are on the north edge, on M5, between the two bank columns. Heat from lanes 0
and 1 enters at the west end and heat from lanes 2 and 3 at the east end, with the
configuration bus, clock, reset, test ports and the base broadcast between them. The
banks cover the west and east edges, so ports there would have to cross a bank.

Keep-outs and taps
~~~~~~~~~~~~~~~~~~

Rows are cut 2 um around every bank, which is also the banks' keep-out.
``TAPCELL_ASAP7_75t_L`` stands at both ends of every row and at most 25 um apart
within it, so the short rows in the lane's pair gaps and beside the coarse banks also
have taps.

Power grid
~~~~~~~~~~

======  ==========  ==========  ========================================================
layer   width (um)  pitch (um)  role
======  ==========  ==========  ========================================================
M1, M2  0.018       0.54        rails
M5      0.12        5.4         straps, VDD and VSS 0.072 um apart
M5      0.12        2.7         straps over every bank, which land on its M4 supply bars
M6      0.288       5.4         straps, which are also the partition's supply pins
======  ==========  ==========  ========================================================

The top joins the M6 pins from M7. The partitions have no vias above V5, so none of
their via arrays needs its own cut pitch. ``check_power_grid`` finds every shape of
VDD and VSS connected in both partitions. Static IR drop is not analysed yet.

Scan
~~~~

Synthesis maps the flops to ``DFFHQNx1`` to ``x3``, since ``DFFHQx4`` has no scan
equivalent and is excluded. The floorplan stage rebuilds each one as the ``SDFHx*`` of
the same drive, on the same nets and under the same name, with ``SE`` on ``scan_en``.
After global placement the flops are stitched into two chains on ``scan_in[1:0]`` and
``scan_out[1:0]``:

- The flops are split at their median height, and the chain whose ``scan_in`` pin is
  lower takes the southern half.
- Each half is walked in bands about 2 um wide, parallel to the edge with the scan
  pins, in alternate directions from the band and the end nearest ``scan_in``.
- The first stage of a synchronizer is kept right ahead of its second stage, so that
  no chain ends on it and it feeds only that stage in both modes.
- ``SDFHx*`` has only ``QN``, so every link inverts, and a bit leaves ``scan_out``
  inverted once for each flop of its chain.
- The tie cell that held ``scan_out`` low in the RTL is removed.
- ``build/<level>/scan_chains.txt`` lists each chain in order.

The order by location joins flops whose clock paths part near the root, and with the 5%
derates the unshared part of the two paths takes most of the link's hold slack. In
whole-14 the lane's links within one leaf had 21.1 ps of hold slack at FF before
repair, and its links across clock gates 6.1 ps, so the 15 ps repair margin put a
buffer on 4,329 of those 4,896 links. The tree stage (``flow/common/scan_order.tcl``)
therefore walks each chain again after the tree is built and before hold repair:

- The flops of a chain are taken depth first through the tree, gate by gate and leaf
  by leaf, and at each branch the nearest subtree (by the centre of its flops) or flop
  comes next.
- Each chain keeps its flops, its length and its ports. Only the ``SI`` links move,
  and buffers that fed only an old link are removed.
- A synchronizer's first stage stays right ahead of its second stage.
- ``build/<level>/scan_chains_tree.txt`` lists each chain in its new order, and the
  scan flush of the routed database reads it.

Placement
~~~~~~~~~

Placement is timing-driven and routability-driven. The target density is 0.65 in the
lane, whose cells need 0.59 of the free area, and 0.55 in the coarse partition, which
needs 0.46 and at 0.65 packed its cells under the pins. Ports are buffered, nets are
repaired for slew and capacitance, and setup is repaired with ideal clocks. The flow
reads the functional SDC of the level but releases ``test_mode`` and ``scan_en`` while
their nets are repaired, because repair skips nets held constant. Timing is reported
at the slow corner (SS, 0.63 V, 100 C) with the SDC's 5% derates and 28 ps of setup
uncertainty.

==========================================  ===================  ===================
item                                        rhc_lane             rhc_coarse
==========================================  ===================  ===================
cells after placement (no taps)             48,112               24,025
scan flops                                  6,730                5,611
taps and endcaps                            3,017                1,252
utilization (cells and banks, no taps)      59.0%                57.1%
LVT / RVT / SLVT                            25.0 / 65.6 / 9.4%   28.7 / 63.8 / 7.5%
scan chains                                 3,365 and 3,365      2,805 and 2,806
worst setup slack, slow corner              -0.6 ps              +3.8 ps
global route overflow (M2 to M6)            0                    0
==========================================  ===================  ===================

The lane's worst path starts at the read data of bank 1 (240 ps after the clock, from
the bank's typical-only view) and runs through 22 cells of the stamp difference and
time bin to ``u_slot_a.u_window.term_bin[15]``. These figures rest on the abstract SRAM
models and are estimates.

Spare cells
-----------

Every level carries spare gates for a fix made in metal alone once the masks exist.
The spares stage (``flow/common/spares.tcl``) runs after global placement and the scan
stitch at each level. It places clusters of spares by query, legalizes them with the
rest of the design, and fixes them. Each spare is ``dont_touch`` (the flops from the
clock tree stage on, since the tree builder must move their clock pins), so repair,
resizing and hold repair leave it alone. The fill goes round them like any placed cell.
Every input is tied to a tie cell of the spare's own cluster and no output is
connected. Instances are named ``spare_<cluster>_<cell>_<n>``, so ``spare_*`` finds every
spare of a level and its tie cells, and the tie nets are ``spare_<cluster>_low`` and
``spare_<cluster>_high``.

Mix
~~~

A cluster holds the gates of one whole fix of the kinds that this design's control
logic would need:

==========================================  ==============================================
fix                                         spares
==========================================  ==============================================
inverted decode term                        one inverter
added decode term or gated enable           NAND2 or NOR2 with an inverter, or one
                                            AOI22 or OAI22 for a term into an AND-OR
changed constant or reset value             a pin moved to the other tie net, or an
                                            inverter ahead of the flop
compare of four bits (address, state)       four XOR or XNOR, two NAND2 and one NOR2
new state bit (a flag, a held enable)       one scan flop
long detour after the fix                   one buffer
==========================================  ==============================================

So each cluster is two ``INVx2``, one ``BUFx2``, three ``NAND2x1``, two ``NOR2x1``, one
``AOI22x1``, one ``OAI22x1``, two ``XOR2x1``, two ``XNOR2x1``, one ``SDFHx1``, and one
``TIEHIx1`` and one ``TIELOx1``: 17 cells. All are RVT, the threshold of about two
thirds of every level's cells, and none is SLVT. The inputs of the NAND-type gates and
of the flop go to the low tie net and those of the NOR-type gates to the high one, so
both nets carry loads and a constant of either value is at hand.

The spare flop is a scan flop with its clock on the level's core clock tree, its data,
scan input and scan enable tied low, and its output open. It is on no chain, so a fix
that uses it also links it into a chain in metal (its ``SI`` and ``SE`` pins are there
for that). A flop that is clocked and tied is timed as a constant endpoint, so the
constraints stay complete, and the scan flush and the other checks see no change.

Pitch
~~~~~

A fix reconnects a net through a spare, so it adds up to twice the distance from the
cell to the nearest cluster in wire, plus one gate. With the platform's wire estimate
(0.032 kOhm and 0.173 fF per um) and a ``NAND2x1`` at the slow corner (6.4 ps per fF), a
60 um detour adds 10.4 fF, about 67 ps of gate delay and 10 ps in the wire, and about
97 ps with the gate's own delay. That is a tenth of the 941 ps period, which the
control paths that such fixes touch can give up. So no cell should be more than
about 30 um from a cluster along the wires' axes, and the clusters go on a 30 um pitch.

Each level is cut into 30 um tiles from the core's corner. A tile holding enough cells
(300 in the partitions, 60 in the sparse top) gets a cluster at the centroid of its
cells, or at the nearest of its cells outside the keep-outs. Tiles that banks mostly
cover hold fewer cells and are served by their neighbours. The control logic then gets
more clusters on a 15 um pitch wherever enough of its cells fall in one tile and no
cluster lies within 7.5 um:

===========  ==============================================================  ==========
level        control logic (instance patterns)                               cells/tile
===========  ==============================================================  ==========
rhc_lane     issue and write control (``u_issue``, ``u_banks``), forwarding  90
             (``u_slot_?.u_window``, ``*match*``, ``stage_valid``,
             ``north_row``, ``record_*``)
rhc_coarse   sweep control (``u_sequencer``, ``u_map``)                      20
kalausi_rhc  register port (``u_reg_port``, ``u_registers``), reorder        20
             control (``u_reorder_control``), framer (``u_framer``)
===========  ==============================================================  ==========

No cluster centre lies within 4 um of a bank (its 2 um halo and 2 um more), and at
the top none lies within 12 um of a partition or the PHY, which keeps the clusters out
of the channels (at most 10 um wide) and the PHY's 8 um halo. Legalization keeps them
off the tap columns. The register port's registers sit in the channel between lanes 0
and 1, near their pins, so at the top the largest distance is set by them. They run
on ``reg_clk`` at 10 ns with 4 ns budgets, where a detour of a few hundred um fits.

In whole-19 the lane holds 31 clusters (527 spares), the coarse partition 16 (272) and
the top 12 (204). Every cell of the lane lies within 29.3 um of a cluster and of the
coarse partition within 35.1 um, 99% of both within 25.4 um. At the top 99% lie within
203 um, because the register port's cells in the west channel are about 200 um from the
centre column. The spares add 64.2 um2 to each lane and 33.1 um2 to the coarse
partition, 0.4 and 0.3 points of utilization.
