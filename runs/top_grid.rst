Partition supply straps in the top's grid (top-grid-1, top-grid-2, whole-14)
============================================================================

Release 1.0's top grid met the partitions' M6 pin straps only with its M7 pairs at a
10.8 um pitch and its M8 bars at 21.6 um. Sign-off's IR check draws each partition's
current at the centre of every pin strap, so a load point reached M7 over up to 5 um of a
0.288 um strap and then M8 over up to 10 um of M7. The top that make built read 3.69%
(VDD) and 3.99% (VSS) against the top's 2% share in whole-13. Releases 1.1 to 1.3 mended
it with a supply ECO that added M7 straps and M8 bars to every build's final database
(``top_supply_eco.rst``). In whole-13 that left 24 of the 200 pin straps more than 1 um
from a bar of their net, because the release's own bars stood in the way, and raised the
stock-rule markers of V7.M8.AUX.2 from 28,299 to 70,783, because every new crossing got
a full V7 array. We moved the structure into the grid stage, before placement, and
removed the ECO.

Grid
----

``flow/kalausi_rhc/pdn.tcl`` now reads the partitions' pin straps from the database and
lays three things with pdngen's own commands:

- On each of the three centre lines (the west lanes, the east lanes and the coarse
  partition), a VSS strap on the line and a VDD strap 0.704 um to either side, over the
  whole core height. A load point then reaches M7 over at most 0.44 um of its pin strap.
- The regular M7 pairs keep their 10.8 um pitch at the offset on the M7 track pitch that
  leaves them farthest from those groups (3.072 um from the core edge, 0.717 um clear).
- M8 bars of 1.6 um at the pin straps' own 5.4 um pitch, a VDD bar and a VSS bar 1.0 um
  apart. Lanes and the coarse partition put their pin pairs at different heights, so the
  stage tries both nets first and every offset, and takes the one whose farthest pin
  strap lies nearest a bar of its net: a VDD bar at 0.36 um from the core edge, farthest
  strap 0.823 um (a lane's VDD strap). The first and last VDD bars reach into the margin
  between core and die, where the lanes' outermost pin straps have their nearest bar.

V7 arrays keep 4 of their 21 rows (``-max_rows 4``), so the grid holds 105,540 V7 cuts
with four times the crossings, against 127,547 in release 1.0's grid (whole-13's top).

Three first tries did not stand. A macro grid for each pair of lanes with its own M7 and
M8 stripes cut the core's M7 and M8 over the lanes, and pdngen could not repair the
channel between lanes 2 and 3 that it left unfed::

    [WARNING PDN-0178] Remaining channel (442.8130, 118.2040) - (452.3040, 129.3880) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

With a halo over the channels it left the channel rows' M1 rails unconnected
(PSM-0038). VDD straps 0.64 um from the VSS strap, 0.096 um apart, were dropped by
pdngen without a message, which left the VDD load points on their M6 straps (VDD 2.51%
in make top-ir's centres model on whole-13's routed top with the new grid). The first
built grid, top-grid-1, started its pattern with the VSS bar at 4.52 um and kept every bar
inside the core, which left the first and last VDD pin straps of every lane 2.98 um from a
bar. The stage now searches both starting nets and lets the bars reach the die margin
(``-allow_out_of_core``).

Judged at global route
----------------------

Both grids were built on whole-13's partitions in a scratch clone, from the top's
synthesis with ``TOP_THREADS=8``. The new metal takes 1.3% of the M7 routing resource
over the die, and the lane-to-reorder and broadcast routes moved little.

=================================  ===============  ===============  ===============
global route                       whole-13         top-grid-1       top-grid-2
=================================  ===============  ===============  ===============
overflow                           0                0                0
M7 resource, demand                438,865, 9,980   435,176, 10,478  433,334, 10,477
setup at SS                        +13.3 ps         +14.1 ps         +14.1 ps
hold at FF before repair           -6.5 ps          -7.0 ps          -7.0 ps
hold at FF after repair            +14.9 ps         +15.0 ps         +15.0 ps
reorder data registers at FF       379.7 / 394.8    380.0 / 395.6    380.0 / 395.6
(mean / latest clock)
hold buffers                       1,999            2,082            2,022
=================================  ===============  ===============  ===============

The worst hold endpoint is the same in all three (``g_reorder[2].u_bank.hold_data[15]``).
Detailed routing ended with no violation in both, and the flow's ECO stage then read setup
+16.3 and +15.9 ps and hold +6.0 and +4.6 ps (whole-13: +18.3 and +11.7 ps).

Sign-off's ``ir`` item alone on top-grid-1's routed top (``signoff run --only ir``) read
VDD 1.17% and VSS 1.12%, both worst at reorder banks, and failed only on the pending
row that no longer had a miss under it. That row went with the commit that holds the
grid (aa1834a), and whole-14 was started from it.

Before and after
----------------

whole-13's figures are from its two top sign-off runs, the new top's from whole-14's,
whose top databases have top-grid-2's checksums. The supply metal, cut counts and bar
distances were read from each final database by a query that is not part of the
repository. A bar counts for a pin strap where a bar of its net spans the strap's centre
line within the stated distance. whole-13 ran ``make top-ir`` on the top before the ECO
only, and the ECO top's figure comes from the same script on that database. The deck
counts markers in the 221 of the die's 1,104 windows that each sign-off run draws.

=====================================  ==================  ==================  ==================
figure                                 whole-13, top       whole-13, ECO top   whole-14, top
=====================================  ==================  ==================  ==================
IR by sign-off's check, VDD / VSS      3.69% / 3.99%       1.55% / 1.61%       1.17% / 1.11%
worst node, VDD                        ``u_lane0``         ``g_reorder[3]``    ``g_reorder[0]``
worst node, VSS                        ``u_lane1``         ``g_reorder[1]``    ``g_reorder[3]``
IR by ``make top-ir``, VDD / VSS       1.57% / 1.78%       1.56% / 1.77%       1.36% / 1.33%
PHY supply pins, VDD / VSS             0.74% / 0.86%       0.74% / 0.86%       0.74% / 0.86%
M7 supply metal                        9,778 um2           10,515 um2          10,941 um2
M8 supply metal                        14,673 um2          48,004 um2          57,483 um2
pin straps with a bar within 1 um      38 of 200           176 of 200          200 of 200
farthest pin strap from its bar        9.18 um             5.94 um             0.82 um
V7 cuts                                127,547             447,566             105,540
V7.M8.AUX.2 markers                    28,299              70,783              22,676
V6.M7.AUX.2 markers                    19,764              20,742              22,328
all stock-rule markers                 106,722             150,184             103,586
M7 signal wire                         5,065 um            5,065 um            5,327 um
setup at SS (``func``)                 +22.2 ps            +21.8 ps            +11.4 ps
hold at FF (both modes)                +11.7 ps            +11.7 ps            +4.6 ps
hold buffers                           3,311               3,311               3,441
power on the workload                  398.17 mW           398.17 mW           398.19 mW
top cells                              10,613              10,613              10,741
=====================================  ==================  ==================  ==================

The grid closes the IR item with 0.8% to spare on each rail, and the top's own cells,
not the partitions, are now the worst nodes of ``make top-ir``. The M8 bars are four
times as dense, yet the V7 cuts, the V7.M8.AUX.2 markers and all stock-rule markers fell
below both whole-13 tops. V6.M7.AUX.2 rose by 2,564 markers, from the V6 arrays of the
centre-line straps over the top's own M6 straps.

Timing did not stay at release 1.3's margins, although it is met. Setup at SS fell from
+22.2 to +11.4 ps on the same path as before, ``dose_valid`` to the enable of
``u_dose.u_step_gate``, where hold repair put a third buffer (31.7 ps) on the input. Hold
at FF fell from +11.7 to +4.6 ps on a scan link in ``func``, from
``u_registers.cross_rdata[12]`` to the scan input of ``u_dose.steps[16]``. Flat timing in
``func`` at SS fell from +11.8 to +5.7 ps. The clock arrivals at global route are within
1 ps of whole-13's, so we read both as a different outcome of hold repair on a routing
that changed. That reading was not tested, and no run tried to win the margins back.

What was not done
-----------------

- No PHY or bank grid was changed. The top's worst node is now a top cell in both IR
  models, on the reorder side of the framer and in the channel west of ``u_coarse``.
- The three centre-line groups run the full core height, over the channels and the top's
  own rows too, where they serve only the top cells.
