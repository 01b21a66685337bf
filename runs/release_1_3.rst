Release 1.3: whole run whole-13
===============================

whole-13 is the build of release 1.3. Commit 15d32bf was cloned into an empty folder with
an empty build folder (a link to a folder under ``/var/cache``), and with an empty
``HOME`` make built both partitions there, the lane on 4 threads beside the coarse
partition. The clone was then brought to the commits that fixed the top, whose changes
touch only ``flow/kalausi_rhc``, ``mk/signoff.mk`` and documents, and ``make signoff
SIGNOFF_PARALLEL=4`` ran in it three times, the top on 8 threads. Every partition stage
was up to date in each call. The third call, at d6e7b04, is the release's. The same
build then ran ``make handoff`` and ``signoff run --release`` on each configuration, each
with an ``--out`` of its own.

Release 1.3 changes two things against release 1.2:

- Each lane bank's write clock is gated by its write enable through the clock-gate
  wrapper (design review row 21). A lane draws 67.32 mW on the workload against
  84.98 mW, and the die 398.17 mW against 468.90 mW.
- The top's flow, so that the top closes on the new lanes. The tree stage drives tree
  sinks that lie across ``u_coarse`` through a channel, every clock gate stands at its
  group of registers, hold is repaired again at global route, and the routed ECO's shift
  pass repairs the register port's inputs 20 ps early. ``runs/power_recovery.rst`` gives
  the cause and the scratch runs top-tree-1 to top-tree-4.

The top's RTL, floorplan script, pins, power grid, supply ECO, constraints and locked
limits are release 1.2's. The die is 0.864 um narrower and 0.270 um lower, because the
floorplan is derived from the gated lane's abstract, which is smaller.

The calls of make signoff
-------------------------

The first call, at 5d393d5, failed its bad cases. They ran before the top's sign-off
run, took the top's power from release 1.2's row in ``runs/signoff.csv``, and the
spread-load IR case found its worst node in the top's own cells instead of at a lane::

    top ir: VDD 5.633% (39.4 mV) worst at (151.36, 148.23) near wire2482 (top cell) FAIL

``make signoff`` now runs the bad cases after the top's sign-off run (29f50fa), and the
call was stopped. The second call failed flat timing on both tops in shift mode at FF::

    flat shift fast setup worst    748.0 ps total        0.0 ps, hold worst     -6.4 ps total       -6.4 ps
    flat timing: FAIL in shift at the fast corner

The ECO's shift pass then took the register port's guard (d6e7b04), and the call was
stopped during its top sign-off runs. The third call rebuilt the top from its ECO on and
passed 25 of its 27 steps.

Databases
---------

The partitions rebuilt exactly. These files of whole-13 have whole-12's checksums
(first 16 hex digits of SHA-256). The top's routed, ECO and final databases have those of
top-tree-4, which ran the same scripts on whole-12's partitions in a scratch clone.

=================================  ================  =================
file                               SHA-256           equal to
=================================  ================  =================
``rhc_lane/3_place.odb``           b8ac0f7659ef57d8  whole-12
``rhc_lane/6_final.odb``           b60b9baee5cff371  whole-12
``rhc_lane/6_final.v``             5a9ab6967f7d55c4  whole-12
``rhc_coarse/6_final.odb``         a7ece1ac3d5d7331  whole-12, whole-9
``rhc_coarse/6_final.v``           f0d43e7d14f8cf0a  whole-12, whole-9
``kalausi_rhc/1_synth.odb``        6cdaf4f1bd36125a  whole-12
``kalausi_rhc/4_cts.odb``          2f567db4cff34940  top-tree-3
``kalausi_rhc/5_route.odb``        4f5ff15aa2713be8  top-tree-3
``kalausi_rhc/5_3_eco.odb``        2e24e3a6e861d7a8  top-tree-4
``kalausi_rhc/6_final.odb``        fdf64fddf3f4fff3  top-tree-4
``kalausi_rhc/6_final.v``          6ce1b992eb7406c9  -
``kalausi_rhc_eco/6_final.odb``    9f46440a640ca013  -
``kalausi_rhc_eco/6_final.def``    9b2e82190053176e  -
=================================  ================  =================

Verdicts
--------

The sign-off runs of ``make signoff`` ended::

    SIGNOFF PASS rhc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rhc_coarse: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN kalausi_rhc (not signed off): 26 passed; open: ir, parasitics; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN kalausi_rhc-eco (not signed off): 28 passed; open: parasitics; not applicable: lock, antenna, rebuilt, faults, record
    2 of 27 steps failed

The two failed steps are the two top sign-off runs, which count as failed on SIGNOFF
OPEN. The release runs ended::

    SIGNOFF PASS rhc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rhc_coarse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL kalausi_rhc (not signed off): 27 passed; failed: ir, parasitics; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL kalausi_rhc-eco (not signed off): 29 passed; failed: parasitics; not applicable: lock, antenna, rebuilt, faults

The ECO's configuration passes its static IR (VDD 1.55%, VSS 1.61%), frozen (no change
of ports, netlist, logic, clock tree, placement, base layers, pins or outline) and all
seven goals, the power goal among them::

    pass  goals/power_mw: 398.17 (at most 445)
    pass  goals/die_area_um2: 1.0749e+05 (at most 1.0782e+05)
    pass  goals/bench_flash_cycles: 512 (at most 512)

The top before the ECO reads 3.69% VDD at ``u_lane0`` and 3.99% VSS at ``u_lane1``, the
miss of that database that its pending row states, and both tops keep the eight
``tx_serial`` nets open in parasitics, a fault of the check, tried again in this run.

The release run of the top before the ECO is the second one. The first started while
``make signoff``'s own run of that configuration had not yet recorded its figures, and
its record check compared them with release 1.2's row::

    fail power_mw: 398.17, recorded as 468.9 (within 9.38)
    SIGNOFF FAIL kalausi_rhc (not signed off): 26 passed; failed: ir, parasitics, record; ...

The second, run after the record was written, passed that check (16 of 16 items).

Levels
------

=====================  ====================  ========  ========  =========  ========  ===  =====================
configuration          stage reached         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  cell area, use
=====================  ====================  ========  ========  =========  ========  ===  =====================
``rhc_lane``           GDS, SIGNOFF PASS     +4.8      0         +5.6       0         0    7,855 um2, 66.8%
``rhc_coarse``         GDS, SIGNOFF PASS     +10.7     0         +7.1       0         0    4,700 um2, 62.1%
``kalausi_rhc``        GDS, SIGNOFF OPEN     +22.2     0         +11.7      0         0    1,547 um2 own cells
``kalausi_rhc-eco``    ECO, SIGNOFF OPEN     +21.8     0         +11.7      0         0    1,547 um2 own cells
=====================  ====================  ========  ========  =========  ========  ===  =====================

Setup is at SS and hold at FF, from each configuration's sign-off run.

Own checks
----------

=======================  ==================================================================
own check                whole-13
=======================  ==================================================================
flat timing, ECO's top   PASS, func SS +11.8 / +27.0 ps, FF +217.8 / +4.6 ps, shift SS
                         +660.3 / +27.0 ps, FF +747.6 / +4.6 ps (setup / hold)
flat timing, first top   PASS, in both modes at both corners
PHY interface            SS +610.9 / +96.4 ps, FF +726.0 / +38.4 ps on both tops
PHY supply-pin IR        VDD 0.74%, VSS 0.86% on both tops
top IR (spread loads)    VDD 1.57%, VSS 1.78% on the top before the ECO, for its pending row
scan flush               every chain of the three levels, and of the ECO's top
reset X check            pass
latency                  PASS, 13 cycles in ``workload`` (960,512 north terms) and in
                         ``stalls`` (79,856), source gaps left out; 13 and 17 with every
                         cycle counted
SLVT share               lane 9.7%, coarse 7.6%, top 2.1%
utilization              lane 66.8%, coarse 62.1% (56% at the floorplan)
serial ports             8 of 8 on their PHY pins, on both tops
clock skew               reported for every level, mode and corner
bad cases                every own check failed on its bad input, the spread-load IR case
                         at a lane again
=======================  ==================================================================

Hand-off
--------

``make handoff``, run after ``make signoff`` as an invocation of its own, found every
stage and view up to date and wrote the hand-off set, with the ECO's top::

    handoff: 75 files in build/handoff, made from d6e7b04

The sign-off runs' ``--record`` updated the top's two rows of ``runs/signoff.csv`` and
left the partitions' rows as whole-12 wrote them. ``runs/reports/whole-13_signoff.txt``
keeps the step summary, the IR, frozen, goal and open items of both top configurations
and the verdicts.

Times
-----

The lane built in 5,499 s and the coarse partition in 1,723 s, side by side, in the
first make. The third call of ``make signoff`` took 1 h 12 min. In it the top rebuilt
from its ECO in 564 s and the ECO's configuration in 74 s, and the sign-off runs took
1,580 s (lane), 1,200 s (coarse), 2,562 s (the top before the ECO) and 2,550 s (the
ECO's), the two tops side by side and beside two release runs. A clean ``make signoff``
in one call was not timed in this release. whole-9 took 2 h 8 min.

Left unchecked
--------------

- The parasitics of the eight abutted serial nets, a fault of the check, on both top
  configurations. ``make serial-ports`` and ``make eco-serial-ports`` stand in.
- Timing, power and IR rest on the SRAMs' abstract, typical-only views, and are
  estimates.
- The drc check samples the top's windows and leaves the rest unchecked, and does not
  judge the markers of the rules that stock blocks break too.
- The lock check is not applicable in the clone, because no locked limits lie beside it.
  It passes in the project's own checkout.
- The release was not built in one call of ``make signoff`` from one commit. The
  partitions were built at 15d32bf and their stages were up to date at d6e7b04, since no
  input of theirs changed in between.
- The mutant at a lane bank write gate's test enable survives in the top's mutant set,
  which no allowed bench can see (verification notes).
