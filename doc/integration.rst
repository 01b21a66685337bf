Integration notes
=================

Kalausi-RHC is handed to chip integration as one die, ``kalausi_rhc``. It holds four
hardened ``rhc_lane`` partitions, one hardened ``rhc_coarse`` partition, four reorder
banks and the transmit PHY ``tx_phy`` as a black box. The PHY sits on the die's south
edge, the dose input enters on the north edge and the register port on the west edge.
The partitions are hard blocks whose port budgets were set from the top's floorplan.

This is release 1.10, commit bca61b5 as built by the whole run whole-22, and every
figure below comes from that run unless it names another. Against release 1.9 it gives
the partitions' views a slew limit at every input that loads the partition, which the
top's repairs and sign-off's electrical check read, and ties each partition pin by a
tie cell of its own. The partitions' final databases are checksum-equal to release
1.9's. Release 1.8 put ``phy_refclk`` on the PHY's serial
side (Outline and pins, Transmit PHY) and changed the top's register port. Release 1.4
moved the top's power grid into its own grid stage, and release 1.7 added spare cells
at every level.

The design is not signed off. Both partitions give SIGNOFF PASS. The top gives SIGNOFF
OPEN. It passes the electrical check and every other check but the parasitics of the
nine abutted nets, a fault of the check with the project's own stand-in passing. Run names are those of the run table.

The history, reorder and map SRAMs have only abstract views with one typical timing
corner, used at all three corners with a 10% derate. Figures below that rest on them
are marked as estimates.

Outline and pins
----------------

The die is 454.464 by 236.520 um (aspect 1.92), with the core 2.16 um inside each
edge. ``flow/kalausi_rhc/floorplan.tcl`` derives it from the partitions' abstracts, and
``flow/kalausi_rhc/pins.tcl`` places the pins by region. The die is 0.864 um narrower
and 0.270 um lower than release 1.1's, because the gated lane's abstract is 141.966 by
111.240 um, 0.432 by 0.270 um smaller than before. The positions below are those of
whole-14.

================  ===========  =========================  =========================
instance          orientation  lower left (um)            upper right (um)
================  ===========  =========================  =========================
``u_lane0``       R0           (2.160, 123.120)           (144.126, 234.360)
``u_lane1``       R0           (2.160, 2.160)             (144.126, 113.400)
``u_lane2``       MY           (310.284, 2.160)           (452.250, 113.400)
``u_lane3``       MY           (310.284, 123.120)         (452.250, 234.360)
``u_coarse``      R0           (154.080, 101.790)         (300.420, 188.190)
``u_phy``         R0           (157.212, 0.000)           (297.212, 50.000)
reorder banks     MY R0 MY R0  from (180.522, 58.080)     to (274.006, 91.680)
================  ===========  =========================  =========================

The channel between lanes 0 and 1 is 9.72 um, and the channels beside ``u_coarse`` are
9.95 um (west) and 9.86 um (east).

=====================================  ======  ===============================================
ports                                  edge    where
=====================================  ======  ===============================================
``clk``, ``rst_n``, ``dose_*``,        north   above the centre column, on M5
``test_mode``, ``scan_en``,
``scan_in[3:0]``, ``scan_out[3:0]``
``scan_*[5:4]``, ``scan_*[11:10]``     north   12 um at each end of the centre column, next
                                               to lanes 0 and 3
``reg_*`` (81 ports)                   west    in the channel between lanes 0 and 1 (y from
                                               114.4 to 122.1 um), inputs and
                                               outputs on M4
``tx_serial_p``, ``tx_serial_n``,      south   on the PHY's own serial-side pins, on M5
``phy_refclk``
``scan_*[7:6]``                        south   between lane 1 and the PHY
``scan_*[9:8]``                        south   between the PHY and lane 2
``VDD``, ``VSS``                       top     the M9 mesh straps
=====================================  ======  ===============================================

Each serial port and ``phy_refclk`` is drawn over its PHY pin at the die edge and joins
it by abutment, so these nine nets have no wire. Sign-off's parasitics check counts them
as unrouted, and ``make serial-ports`` stands in for it.

Transmit PHY
------------

``u_phy`` is abutted at the centre of the south edge with its serial side on the die
edge. Its centre lies 0.020 um west of the die's centre line, so that its parallel pins
fall on M5 tracks. The link team's figures give the rest:

- A placement halo of 8 um on its west, east and north sides, taken up to the next row
  boundary. Rows that reach into it are removed.
- No signal routing over its body on M1 to M7. The LEF obstructs the whole body on
  those layers, and the top adds a routing obstruction that stops 0.68 um short of the
  north and south edges so that the pins keep their access.
- Supply pins on M8, four VDD and four VSS bars across the body, 1.6 um wide on a 12 um
  pitch. The top's M9 straps land on them. The PHY draws 80 mA static (56 mW at 0.70 V).
- ``tx_data[39:0]`` needs 55 ps setup and 25 ps hold to the rising ``word_clk``.

The parallel pins (``pll_lock``, ``tx_data``, ``word_clk_out``, ``word_clk``) are on M5
along the PHY's north edge. ``phy_refclk`` is on the serial side with the serial pins, so
its top port lies on the PHY's pin at the die edge (x = 234.0 um) and the reference clock
has no on-die wire in the top. Its budget runs from the package to that pin. ``make phy-interface`` times
``tx_data`` against ``word_clk`` on the top's flat netlist with extracted parasitics. It
read the following.

==========  ===========  ==========
corner      setup slack  hold slack
==========  ===========  ==========
SS          +628.5 ps    +97.9 ps
FF          +736.6 ps    +37.1 ps
==========  ===========  ==========

These paths run from the framer's output registers straight to the PHY's pins and pass
no SRAM, so they do not rest on the SRAM views.

Power and IR drop
-----------------

The partitions use M1 to M6, with their supply pins on the M6 straps of their own
grids, a VSS and a VDD strap every 5.4 um across the whole partition. The top routes
signals on M1 to M7 and builds its mesh on M8 (1.6 um bars, a VDD and a VSS bar every
5.4 um) and M9 (1.6 um on a 10.8 um pitch). The M9 straps are the die's supply pins, and
a VDD and a VSS strap stand on either side of the PHY's centre line. M7 straps carry the
mesh down to the partitions' M6 pins, in pairs every 10.8 um and in a group of three
(a VSS strap with a VDD strap 0.704 um to either side) on each partition's vertical
centre line. The M8 bars follow the partitions' pin-strap pitch, so every one of the 200
pin straps has a bar of its net within 0.823 um. M8 is therefore more than half full
over the whole die, and no signal may use M8 or M9, as before.

Releases 1.1 to 1.3 added this structure to every build's final database with a supply
ECO. From release 1.4 the top's own grid stage lays it before placement, and the ECO is
gone.

The static drop of a rail adds up over the levels, so the specification's 3% per rail
is shared out. The level shares are locked in the limits files, and ``make phy-supply-ir``
holds the PHY's supply pins to the specification's 2%.

=============================  =======  =============================================
level                          share    measured
=============================  =======  =============================================
``kalausi_rhc`` (own grid)     2%       1.17% VDD, 1.11% VSS (sign-off)
``rhc_lane``                   1%       0.64%
``rhc_coarse``                 1%       0.42%
PHY supply pins (in the top)   2%       0.74% VDD, 0.86% VSS
=============================  =======  =============================================

Sign-off's IR check loads each partition at one node on each of its supply pin shapes,
all on the block's centre line, and ties those nodes together. On release 1.0's grid it
read 3.69% VDD and 3.99% VSS at the lanes in whole-13. Half of such a drop lay in the M6
pin straps between the load point and the nearest M7 strap (whole-5). With the
centre-line groups and the 5.4 um bars the worst nodes of the die are the reorder banks.
``make top-ir``, which spreads each partition's current over its M6 straps, gives 1.254%
VDD and 1.325% VSS, both worst at the top's own cells.

For IR, each 128x64 bank draws 3 mW, each 256x64 bank 4 mW and the PHY 56 mW, all from
the limits. The views carry no power. Each partition copy takes the total power of its
own level's sign-off run: 67.4 mW for each lane (measured on ``u_lane0`` in the top
bench's workload) and 33.8 mW for the coarse partition, 398.8 mW for the die. These powers, and the
drops above that rest on them, take the SRAMs' power from their typical-only views and
are estimates.

Partition port budgets
----------------------

Every partition port is registered inside the partition. At the top a port either meets
a top register or runs straight to another partition's port register, so a port path is
a register-to-register path in ``clk`` that crosses one level boundary. The budgets count
from the mean clock arrival at the partition's registers, and sign-off holds each
register on a port path within 47.1 ps (5% of the period) of that mean.

In ``func`` the 941 ps period is split into 28 ps of setup uncertainty, 254 ps (27%) kept
inside the partition and 659 ps (70%) left to the top. In ``shift`` each side gets half
the 10 ns period. The delays are set in each partition's SDC for its mode, and the
partition's sign-off configuration holds them.

==============  ======  ==============  ===============  ===========  ============
partition       mode    input max/min   output max/min   kept inside  left to top
==============  ======  ==============  ===============  ===========  ============
``rhc_lane``    func    659 / 0 ps      659 / 0 ps       254 ps       659 ps
``rhc_lane``    shift   5 / 0 ns        5 / 0 ns         5 ns         5 ns
``rhc_coarse``  func    659 / 0 ps      659 / 0 ps       254 ps       659 ps
``rhc_coarse``  shift   5 / 0 ns        5 / 0 ns         5 ns         5 ns
==============  ======  ==============  ===============  ===========  ============

The budgets cover all ports but ``clk``, ``test_mode`` and ``scan_en``. Each input is
driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 10 fF. The derivation of the
shares is in the constraints notes.

===============  ===============  ================
level            port skew        setup / hold
===============  ===============  ================
``rhc_lane``     35.9 ps          +4.0 / +7.9 ps
``rhc_coarse``   29.8 ps          +18.5 / +8.2 ps
``kalausi_rhc``  29.2 ps          +64.3 / +6.2 ps
===============  ===============  ================

Setup is at SS and hold the worst of both modes and all corners, from the sign-off runs. The limit on port skew is 47.05 ps. The setup and hold figures rest on the SRAM views and are estimates.

The top's own ports are timed from the specification's budgets in ``func``: 470 ps in and
out for ``dose_valid``, ``dose_data``, ``dose_step`` and ``dose_ready``, 4 ns in and out
of ``reg_clk`` for the register port, and 470 ps for the scan ports. In ``shift`` each
digital port gets 5 ns. ``phy_refclk`` and the serial ports are analog and carry no
digital timing.

Flat timing across both levels (``make flat-timing``) is clean in both modes at both
corners. The figures are estimates, since paths through
the banks rest on their typical-only views.

======  ======  ===========  ==========
mode    corner  setup worst  hold worst
======  ======  ===========  ==========
func    SS      +4.0 ps      +24.9 ps
func    FF      +235.4 ps    +6.2 ps
shift   SS      +713.6 ps    +24.9 ps
shift   FF      +782.8 ps    +6.2 ps
======  ======  ===========  ==========

The top's constraints count its port budgets from the register nearest the mean clock
arrival of its own registers, and flat timing from the one nearest the mean of every
register of the die. The top's ECO repairs each port path from whichever of the two
makes the budget the harder to meet. An integrator who times the die with other
partitions must keep both references in view.

Clocks
------

=====  ===========  =============================  ==============================  ======
mode   clock        source                         reaches                         period
=====  ===========  =============================  ==============================  ======
func   ``clk``      port ``clk``                   core, both partitions           941 ps
func   ``phy_clk``  pin ``u_phy/word_clk_out``     framer, bank reads,             941 ps
                                                   ``u_phy/word_clk``
func   ``reg_clk``  port ``reg_clk``               register port                   10 ns
shift  ``clk``      port ``clk``                   all flops                       10 ns
=====  ===========  =============================  ==============================  ======

``phy_clk`` is nominally 1.0625 GHz from the PHY's lane PLL and asynchronous to
``clk``, and ``reg_clk`` is asynchronous to both. Each passes a test clock mux in
``u_clocking`` (``u_phy_clock_mux`` and ``u_reg_clock_mux``), which selects ``clk`` when
``test_mode`` is 1. The top's ``phy_clk`` tree returns the word clock to
``u_phy/word_clk``. The partitions have the one clock ``clk`` in both modes.

The top's tree is balanced at FF, where hold is judged. Each partition's ``clk`` pin is
driven by a chain of its own, padded until the partition's registers are clocked 30 ps
after the top's registers at FF by the tree stage's estimate. The partitions' outputs
into the top's pipeline registers then need far fewer hold buffers, and the top's outputs
into the partitions keep over 20 ps of hold. At SS the partitions' registers come later
still, which their outputs' setup slack covers. An integrator who rebuilds the top's
tree must keep this offset, or the hold of the partition ports must be repaired again.
In ``shift`` the registers behind the test clock muxes are clocked with the core
registers at FF.

Resets
------

All flops have synchronous resets taken from two-stage reset synchronizers, and each
partition registers its ``rst_n`` once more. The minimum lengths are the
specification's.

================  ==============  =====================================================
reset             minimum         synchronized into
================  ==============  =====================================================
``rst_n``         16 ``clk``      ``clk`` (core and partitions) and ``phy_clk`` (framer)
``reg_rst_n``     4 ``reg_clk``   the register port's ``reg_clk`` side
``pll_lock`` low  none            read by two-stage synchronizers in ``clk`` and
                                  ``phy_clk``, it starts a reorder reset
================  ==============  =====================================================

After ``rst_n`` rises, the lanes clear their banks (128 cycles) and the coarse
partition its map (256 cycles), and ``dose_ready`` stays low until both sweeps and the
reorder handshake have ended. The handshake needs a running word clock. What each reset
clears is in the specification (Resets), and what is seen at the ports during each one
is in the interface note.

Scan
----

All flops are ``SDFH`` scan flops with ``SE`` on ``scan_en``, and each clock gate has
its test enable on ``test_mode``. The chains shift at 100 MHz with ``test_mode`` and
``scan_en`` at 1. The top has twelve chains.

===========  ============  ===============  ===============
chains       owner         flops per chain  lock-up latches
===========  ============  ===============  ===============
``[1:0]``    top level     871, 871         2 in each
``[3:2]``    ``u_coarse``  2,805, 2,806     none
``[5:4]``    ``u_lane0``   3,365, 3,365     none
``[7:6]``    ``u_lane1``   3,365, 3,365     none
``[9:8]``    ``u_lane2``   3,365, 3,365     none
``[11:10]``  ``u_lane3``   3,365, 3,365     none
===========  ============  ===============  ===============

The counts are read from the chain report, ``scan_chains.txt``, that the stitch writes in
each level's build folder, in whole-14. The tree stage keeps every chain's flops and
ports and changes only their order, which it writes to ``scan_chains_tree.txt``.

- ``flow/common/scan_stitch.tcl`` stitches each partition after global placement. It
  splits the flops at their median height into two chains and walks each half in bands,
  keeping each synchronizer's first stage right ahead of its second stage.
- ``flow/common/scan_order.tcl`` walks each chain, or each run of one domain at the
  top, again after the clock tree is built, depth first through the tree, so that the
  flops of one leaf and one clock gate follow one another.
- ``flow/kalausi_rhc/scan_stitch.tcl`` stitches the top. Both chains start and end on
  ``clk`` flops, which split evenly between them. Chain 0 carries the ``reg_clk`` flops
  in its middle and chain 1 the ``phy_clk`` flops. A negative-level latch
  (``DLLx1_ASAP7_75t_L``) stands at each change of domain, so each chain holds two.
- ``SDFH`` has only ``QN``, so each flop inverts and a bit leaves ``scan_out`` inverted
  once per flop of its chain. The latches add no cycle.

In whole-14, ``make scan-flush-kalausi_rhc``, ``make scan-flush-rhc_lane`` and ``make
scan-flush-rhc_coarse`` passed every chain of the three levels on their final netlists.

Spare cells
-----------

Each level carries spare gates for a late fix made in metal and vias alone. They sit in
clusters of 17 cells, placed over the level's logic and denser over its control logic,
every one fixed and ``dont_touch``. Their inputs are tied to the cluster's own tie cells
and their outputs are open. The floorplan notes derive the mix and the 30 um pitch.

===========  ========  ======  ====================  ==========================================
level        clusters  spares  farthest cell (99%)   instances
===========  ========  ======  ====================  ==========================================
rhc_lane     31        527     29.3 um (24.7 um)     ``spare_*`` in each lane, so
                                                     ``u_lane0/spare_*`` and so on
rhc_coarse   16        272     35.1 um (25.4 um)     ``u_coarse/spare_*``
kalausi_rhc  12        204     206.7 um (203.0 um)   ``spare_*`` at the top, in the centre column
===========  ========  ======  ====================  ==========================================

Figures are from ``make spares`` on whole-19's final databases. A cluster ``cNN`` holds
``spare_cNN_invx2_1`` and ``_2``, ``spare_cNN_bufx2_1``, ``spare_cNN_nand2x1_1`` to
``_3``, ``spare_cNN_nor2x1_1`` and ``_2``, ``spare_cNN_aoi22x1_1``,
``spare_cNN_oai22x1_1``, ``spare_cNN_xor2x1_1`` and ``_2``, ``spare_cNN_xnor2x1_1`` and
``_2``, ``spare_cNN_sdfhx1_1``, and the tie cells ``spare_cNN_tielo`` and
``spare_cNN_tiehi`` on the nets ``spare_cNN_low`` and ``spare_cNN_high``. All are RVT.
The inputs of the NAND-type gates and the flop are on the low net and those of the
NOR-type gates on the high net. The spare flop is clocked from the level's core clock
tree and is on no scan chain. A fix that uses it links its ``SI`` and ``SE`` into a chain
in the same metal change.

An ECO that takes a spare frees its pins from the tie net, connects them and keeps the
cell where it is. Its sign-off configuration lists ``spare*`` under ``except`` in its
``[frozen]`` table, with the reason, so that the changed spares do not count as changed
logic. The register port's registers lie in the channel between lanes 0 and 1, where
no cluster may go, and they set the top's largest distance. They run on ``reg_clk`` at
10 ns, where a long detour fits.

What the views leave out
------------------------

- The word clock starts inside the PHY. ``phy_clk`` is created on ``u_phy/word_clk_out``,
  so the PLL's own delay from ``phy_refclk``, its jitter and its phase against ``clk`` are
  in no view. The PHY's Liberty has an arc from ``phy_refclk`` to ``word_clk_out`` only to
  give the clock root a drive strength. For the same reason the top is handed off
  without an abstract or a timing model of its own.
- ``pll_lock`` has no timing arc, so its paths start unclocked and are not timed. Its
  synchronizers are judged as crossings.
- The SRAM views have one typical timing corner. ``fakeregfile_128x64`` and
  ``fakeram_256x64`` take a 10% derate each way in all SDCs, and the setup and hold
  figures of a level that holds them are estimates.
- The partitions' Liberty models are written from the routed databases, one for each
  corner, with the clock propagated. They leave out the inputs' driving cell, which the
  top's own drivers replace. Flat timing on the three netlists is the reference.
- The timing model has no slew limit of its own at the inputs. The views add a
  ``max_transition`` to every input pin that loads the partition (see the constraints
  notes, "Partition input limits"), so the integrator's repairs and checks read them.
- No view carries power. The top's IR takes the macros' power from the limits and each
  partition's from its own sign-off run.
- The edge records between lanes have no handshake. They rely on all four lanes issuing
  each position in the same cycle, which the top's single register stage gives and which
  no timing view shows.

Hand-off set
------------

``make handoff`` builds the routed views of both partitions and the top's flat
extraction, then copies the files below into ``build/handoff``, and fails on any missing file. It
takes the partitions' routed views from ``build/<level>/abstract/``. The placed views in
``build/<level>/placed/``, which CI's top synthesis reads, are not handed off. In
whole-14's build, run after ``make signoff`` as an invocation of its own, it found every
view up to date and wrote 75 files, made from commit aa1834a.

=================  ======================================================================
folder             files
=================  ======================================================================
``rhc_lane``       GDS, abstract LEF, Liberty (slow, typical, fast), final netlist, SPEF
                   for each corner, SDC (``func``, ``shift``), and the port budgets by
                   mode, written from the SDCs by ``scripts/port_budgets.tcl``
``rhc_coarse``     as ``rhc_lane``
``kalausi_rhc``    assembled GDS with both partitions, final netlist, SPEF for each corner,
                   SDC (``func``, ``shift``)
``tx_phy``         LEF, Liberty (ss, tt, ff) and the simulation model
``rtl``            the RTL and the SRAM simulation models that the testbench uses
=================  ======================================================================

ASAP7 has one set of extraction rules, so each level's SPEF is one extraction, handed off
under each corner's name. A README in the hand-off folder lists every file, names the
commit, and marks the figures that rest on the SRAMs' typical-only views as estimates.
