Port registers, top slew and the first whole sign-off run
=========================================================

This round ran ``make signoff`` whole for the first time, from a clean clone, and worked
on three misses of the previous round: the lane's setup at its input ports, the lane's
slew after the routed ECO, and the top's slew. The lane was rebuilt from global placement
with the new placement step (lane-final-6). The top's changes were tried on top-final-3's
databases only.

Whole sign-off run
------------------

``make signoff`` ran at commit 9396533 in a fresh clone with an empty build folder. It
took 2 h 28 min (8,887 s): the two partitions built side by side in 73 and 37 minutes,
the top in 36 minutes, and the three sign-off runs in 33, 22 and 40 minutes. Each level
came out exactly as its earlier run (lane-final-5, coarse-final-4, top-final-3), figure
for figure, since the lane and the top were built at the thread counts of those runs::

    FAIL  signoff-rhc_lane           1974 s  SIGNOFF FAIL rhc_lane (not signed off): 24 passed; failed: record; open: slack, electrical
    FAIL  signoff-rhc_coarse         1306 s  SIGNOFF PASS rhc_coarse: 26 passed; ...
    FAIL  signoff-kalausi_rhc        2382 s  SIGNOFF FAIL kalausi_rhc (not signed off): 22 passed; failed: record; open: ir, parasitics, slack, c...
    FAIL  flat-timing                 681 s  flat timing: PASS in shift at the fast corner
    4 of 18 steps failed

The coarse step is listed as failed although its run gave SIGNOFF PASS: the step compared
the whole last line with ``SIGNOFF PASS``, and the verdict line goes on after it. The
comparison now takes the line's start. With ``--record`` each run wrote its figures to
``runs/signoff.csv``, which is committed from this run, so the pending rows that stood
for the missing lane and top records failed as empty and are removed. The top's
crossings check passed with the ``gray_addr`` entry gone, the first run to check that.
Every own check passed except flat timing, which reads func SS setup -12.9 ps inside
every lane (the lane's own T5 path), as on top-final-3.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS
     - Hold, worst
     - Port skew
     - IR
   * - rhc_lane
     - FAIL (slack, electrical open)
     - -16.9 ps
     - +1.8 ps
     - 46.9 ps
     - 0.94%
   * - rhc_coarse
     - PASS
     - +10.7 ps
     - +7.1 ps
     - 19.5 ps
     - 0.37%
   * - kalausi_rhc
     - FAIL (ir, parasitics, slack, clocks, electrical, levels open)
     - -15.4 ps
     - +9.0 ps
     - 75.6 ps
     - 4.67% VDD, 5.07% VSS

Lane input ports
----------------

In lane-final-5 every failing setup path at SS started at an input port. The port
budget leaves about 150 ps inside the partition, and the placer had pulled each port
register towards its loads, so ``dose_drain_q`` sat at x = 49 um against its pin on the
east edge at x = 142.3 um, behind three wire buffers::

    0.6590    1.0251 ^ input external delay
    0.0051    1.0302 ^ dose_drain (in)
    0.0280    1.0582 ^ input11103/Y (BUFx2_ASAP7_75t_SL)
    0.0330    1.0911 ^ wire20333/Y (BUFx4f_ASAP7_75t_L)
    0.0331    1.1243 ^ wire20332/Y (BUFx2_ASAP7_75t_SL)
    0.0367    1.1610 ^ _79561_/Y (AND2x2_ASAP7_75t_SL)
    0.0319    1.1929 ^ wire18970/Y (BUFx3_ASAP7_75t_SL)
   -0.0169   slack (VIOLATED)

``flow/common/port_registers.tcl`` now runs in the lane's global placement stage. After
the first placement it moves every register that an input port drives beside its pin
(217 registers), legalizes, holds them and places the rest of the design again around
them. Two shorter forms failed. An incremental placement does nothing once every cell is
placed (GPL-0156), and holding the moved registers before legalization left them stacked
on each other, so the placer's overflow stayed above 0.5.

The lane's placement repair also takes a slew margin of 15% now. After lane-final-5's
routed ECO a net of 108 loads (``net10948``, driven by a BUFx10) came out at 334.5 ps
against the limit of 320 ps, because the ECO had routed it again.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports)
     - lane-final-5
     - lane-final-6
   * - port registers from the mean, tree stage estimate
     - 43.5 ps
     - 34.3 ps
   * - setup at SS after the tree, before repair
     - -58.5 ps
     - -42.4 ps
   * - setup at SS after global-route repair
     - -33.6 ps
     - -4.7 ps
   * - hold at FF after global-route repair
     - +14.3 ps
     - +11.5 ps
   * - cells changed by the routed ECO
     - 47
     - 0
   * - final setup SS, hold FF
     - -12.9 ps, +1.8 ps
     - +0.6 ps, +6.5 ps
   * - cells, utilization
     - 58,628, 66.7%
     - 58,498, 66.6%

Sign-off's layout checks on lane-final-6 (the RTL checks were left out, since the RTL is
unchanged) moved the lane's misses rather than clearing them. The input paths now
carry the hold buffers of the shift-mode repair instead of wire, and miss by less::

    fail setup/func/SS: -0.00784 ns (at least 0), cfg_addr[1] to cfg_addr_q[1]$_DFF_P_/D; 12 of 14232 endpoints miss
    fail slew/func/FF: 5 pins over; worst _82992_/A1 0.321 ns (at most 0.32)
    fail slew/func/TT: 62.887 ps (at most 60), u_issue.read_enable[7]$_SDFF_PN0_/CLK; 1 of 6730 pins over

The flow's own extraction read setup at +0.6 ps and those five pins just under 320 ps,
and no SDC states the 60 ps clock-pin limit at the typical corner, so the routed ECO saw
none of the three. ``flow/common/eco.tcl`` now works to margins on the routed database
(lane-final-7):

- Clock buffers whose sinks exceed 72 ps at SS are sized up. The one failing pin hangs on
  a trunk net and read 83.7 ps at SS against 62.9 ps at TT, so 72 ps at SS stands for
  about 57 ps at TT. Nine buffers were sized.
- Drivers over 304 ps at either corner, 5% under the library's limit, are sized up by
  ``flow/common/size_drivers.tcl``, the same script as the top's ECO. One was sized, and
  two had no stronger cell.
- Setup is repaired to a 10 ps margin, by cell swaps of the same footprint as before.
  One cell was added by the hold repair and 35 changed.

The swaps outside the resizer left its parasitics inconsistent (EST-0104) in the first
attempt, so the ECO sets them up again before its own repair. Sign-off's layout checks
then passed on every item of lane-final-7:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - lane-final-5
     - lane-final-6
     - lane-final-7
   * - setup SS
     - -16.9 ps
     - -7.8 ps
     - +1.1 ps
   * - hold FF
     - +1.8 ps
     - +6.6 ps
     - +5.5 ps
   * - port register skew (limit 47.1 ps)
     - 46.9 ps
     - 34.7 ps
     - 33.7 ps
   * - data slew misses
     - 22 pins at SS
     - 5 pins at FF
     - none
   * - clock pin slew at TT (limit 60 ps)
     - passed
     - 62.9 ps
     - 59.1 ps
   * - IR drop
     - 0.94%
     - 0.76%
     - 0.83%

The whole sign-off run of lane-final-7, with ``--record``, then gave::

    SIGNOFF PASS rhc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

It ran in a copy of the project outside the checkout, where the lock check has no
locked files to compare and is not applicable. Its figures replace the lane's rows of
``runs/signoff.csv``. The clock pins pass by 0.9 ps and the setup by 1.1 ps.

lane-final-6 and lane-final-7 were built by running the committed stage scripts by hand
on 4 threads from lane-final-5's floorplan (lane-final-7 from lane-final-6's extracted
route, with the new ECO), so ``mk/partitions.mk`` now builds the lane on 4 threads. The
next ``make signoff`` is the run that shows whether make rebuilds them exactly.

Top slew
--------

In top-final-3 the top's slew misses were already there at placement (17 pins, up to
632 ps) and grew at global route (85 pins). Most sit on nets that cross a partition: the
register port's flops were spread from the west channel to the north of the centre
column, and the edge pipelines of the west and east lane pairs over both sides of
``u_coarse``. Over a partition the top has only M7, and no row for a repair buffer.

Three changes were tried on top-final-3's floorplan and withdrawn:

.. list-table::
   :header-rows: 1

   * - Change
     - Placement slew
     - Tree slew
     - Global route
   * - top-final-3 as it stands
     - 17 pins
     - 27 pins
     - 85 pins, setup +11.8 ps, hold -54.7 ps
   * - edge pipelines held in the strips beside ``u_coarse``, register port in the west
       channel
     - 2 pins
     - 8 pins
     - 88 pins, setup -258.7 ps, hold -388.3 ps, global route 4.6 minutes instead of 0.7
   * - register port only
     - 0 pins
     - 8 pins
     - 105 pins, setup -65.8 ps, hold -118.7 ps
   * - register port, and ``repair_design`` after the tree
     - 0 pins
     - 0 pins
     - stopped in the incremental route of the setup repair (GRT-0229)

Placement regions could not hold the groups: the placer diverged with one defined
(GPL-0304), and the legalizer kept every other cell out of it (DPL-0034 on 619 cells).
The groups were therefore moved and held by hand before a second placement. The strips
also carry every lane port net of their column, and the global router needed 4.6 minutes
and left nets with up to 1.46 ns of slew there.

What was kept is a sizing pass in the top's functional ECO (``flow/kalausi_rhc/eco.tcl``).
A net over the slew or capacitance limit at SS gets a stronger driver of the same function
and threshold voltage, one drive step a round, for up to four rounds, before the hold and
setup repairs. No cell is added, so nothing lands over a partition. Run by hand on
top-final-3's routed database::

    eco func: sizing round 1, 77 drivers over a limit, 71 resized
    eco func: sizing round 2, 43 drivers over a limit, 33 resized
    eco func: sizing round 3, 38 drivers over a limit, 26 resized
    eco func: sizing round 4, 33 drivers over a limit, 21 resized
    eco: 0 markers

The ECO stage's own report then lists 63 electrical misses instead of 107, with hold at
FF unchanged at +15.2 ps. Flops are not sized, since the top's list of cells not to use
holds every scan flop, so the register port's ``reg_rdata`` and ``cross_wdata`` outputs
(up to 578 ps) stay.

top-final-4 is the top rebuilt with this ECO on lane-final-6's views, and judged by
sign-off without drc and the RTL checks. It and top-final-5 were built by ``make
final-kalausi_rhc`` in build folders of their own, with the lane's views and GDS named on
make's command line. Its setup, hold, capacitance and port register
skew now pass, and the slew misses fell from 95 to 42 pins at SS:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - top-final-3
     - top-final-4
   * - setup SS
     - -15.4 ps (``scan_in[0]``)
     - +20.3 ps
   * - hold, worst of every mode and corner
     - +9.0 ps
     - +4.2 ps (shift SS), +12.3 ps at FF
   * - port register skew (limit 47.1 ps)
     - 75.6 ps
     - 46.1 ps
   * - slew misses at SS, TT, FF
     - 95, 50, 48 pins, worst 811.7 ps
     - 42, 30, 31 pins, worst 686.9 ps
   * - capacitance misses
     - 1 pin
     - none
   * - IR drop VDD, VSS
     - 4.67%, 5.07%
     - 4.66%, 5.06%

The worst slew is now the PHY reset synchronizer's input (``rst_n`` from the north edge
to the synchronizer beside the PHY clock mux, straight over ``u_coarse``), then the west
edge pipeline's records. The top's tree also changed with the lane's views, so the port
skew and ``scan_in`` setup results are not the ECO's alone. The port skew passes by
0.9 ps.

top-final-5 is the top rebuilt on lane-final-7's views and GDS, judged the same way,
with lane-final-7's whole sign-off run and coarse-final-4's beside it. The levels check
passes now that both partitions are signed off, and so do setup (+21.7 ps), hold and
port register skew (37.8 ps). It fails one new item and keeps the open ones::

    fail slew/func/TT: 138.38 ps (at most 60), u_registers.cross_rdata[2]$_SDFF_PN0_/CLK; 5 of 1746 pins over
    fail slew/func/SS: 43 pins over; worst _5658_/A 0.7117 ns (at most 0.32)
    SIGNOFF FAIL kalausi_rhc (not signed off): 18 passed; failed: clocks; open: ir, parasitics, electrical

The clock miss is the gated clock of the register file's read data, which runs 140 um
from the north of the centre column to the west channel through two buffers that the
placement stage's repair put on it (``max_length2955``, ``wire2954``). Sizing cannot
mend a net of that length, so it stays open for the next top run. top-final-3 and
top-final-4 had no such miss, since the placement differs with each lane view.

IR at the lanes
---------------

The top's sign-off IR reads 4.67% (VDD) and 5.07% (VSS) at the lanes. Its current file
shows where the lane's current enters: 121.6 mA of lane 0's VDD current flows into 21
nodes, one on each of the lane's M6 supply pin shapes, all at x = 73.359 um, the centre
line of the block. The lane's own cells draw that current over the whole block, and its
own sign-off reads 0.94% with it spread so. The top's drop under a load spread over the
block has not been computed, so the item stays open as a fault of the check's load
model, with no own figure in its place yet.

Checks not run
--------------

- top-final-4, top-final-5 and lane-final-6 were judged without drc, and without the RTL
  checks (bench, coverage, mutants, rtl), whose inputs are unchanged since the whole run.
- Flat timing, the scan flush and the other own checks were not run on lane-final-6,
  lane-final-7, top-final-4 or top-final-5.
- The parasitics item on the eight abutted serial nets was run again with signoff 1.6d on
  top-final-3 and still fails the same way.
