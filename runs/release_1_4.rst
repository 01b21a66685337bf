Release 1.4: whole run whole-14
===============================

whole-14 is the build of release 1.4. Commit aa1834a was cloned into an empty folder
with an empty build folder (a link to a folder under ``/var/cache``), and with an empty
``HOME`` one call of ``make signoff SIGNOFF_PARALLEL=4`` built every level there, the
lane on 4 threads beside the coarse partition and the top on 8. The same build then ran
``make handoff`` and ``signoff run --release`` on each configuration, each with an
``--out`` of its own.

Release 1.4 changes the top's power grid alone against release 1.3
(``runs/top_grid.rst``):

- The grid stage lays a VSS strap on each partition's centre line with a VDD strap
  0.704 um to either side, and M8 bars at the partitions' 5.4 um pin-strap pitch. Every
  one of the 200 pin straps has a bar of its net within 0.823 um.
- The supply ECO of releases 1.1 to 1.3 (``eco/top_supply.tcl``, ``mk/eco.mk`` and the
  configuration ``kalausi_rhc-eco``) left the repository, and ``make handoff`` takes the
  top from its own folder. The ECO's tops were built from commits eeae5d8 (release 1.1),
  e4448b7 (release 1.2) and d6e7b04 (release 1.3).
- The top IR check's centres bad case also removes the west lanes' centre-line straps,
  since the new grid passes with the loads at the pin centres.

The RTL, the partitions' flows, the top's floorplan, pins, clock tree, constraints and
the locked limits are release 1.3's.

Databases
---------

The partitions rebuilt exactly, and the top's synthesis too. The top's databases from the
grid stage on are those of top-grid-2, which ran the same scripts on whole-13's
partitions in a scratch clone, so the figures of ``runs/top_grid.rst`` are this
release's. Checksums are the first 16 hex digits of SHA-256.

=================================  ================  ====================
file                               SHA-256           equal to
=================================  ================  ====================
``rhc_lane/3_place.odb``           b8ac0f7659ef57d8  whole-13, whole-12
``rhc_lane/6_final.odb``           b60b9baee5cff371  whole-13, whole-12
``rhc_lane/6_final.v``             5a9ab6967f7d55c4  whole-13, whole-12
``rhc_coarse/6_final.odb``         a7ece1ac3d5d7331  whole-13, whole-9
``rhc_coarse/6_final.v``           f0d43e7d14f8cf0a  whole-13, whole-9
``kalausi_rhc/1_synth.odb``        6cdaf4f1bd36125a  whole-13
``kalausi_rhc/2_3_pdn.odb``        6d3d787bd5ea57f8  top-grid-2
``kalausi_rhc/4_cts.odb``          ebce2c43711de7d3  top-grid-2
``kalausi_rhc/5_route.odb``        c976a9695e2879c7  top-grid-2
``kalausi_rhc/5_3_eco.odb``        8b84d93759c767c5  top-grid-2
``kalausi_rhc/6_final.odb``        21ccb540802b0bf2  top-grid-2
``kalausi_rhc/6_final.v``          c195fe72f8eb9585  top-grid-2
=================================  ================  ====================

Verdicts
--------

The sign-off runs of ``make signoff`` ended::

    SIGNOFF PASS rhc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rhc_coarse: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN kalausi_rhc (not signed off): 27 passed; open: parasitics; not applicable: lock, frozen, antenna, rebuilt, faults, record
    1 of 20 steps failed

The failed step is the top's sign-off run, which counts as failed on SIGNOFF OPEN. The
release runs ended::

    SIGNOFF PASS rhc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rhc_coarse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL kalausi_rhc (not signed off): 28 passed; failed: parasitics; not applicable: lock, frozen, antenna, rebuilt, faults

The top passes its static IR, the item that release 1.3's top missed without the ECO,
and all three goals::

    pass  ir/drop/VDD: 1.1717 % (at most 2), 8.2 mV at g_reorder[0].u_bank.u_bank.u_mem (184.702, 75.024)
    pass  ir/drop/VSS: 1.1056 % (at most 2), 7.74 mV at g_reorder[3].u_bank.u_bank.u_mem (269.826, 74.64)
    pass  goals/power_mw: 398.19 (at most 445)

Its one open item is the parasitics of the eight ``tx_serial`` nets, a fault of the
check, tried again in this run with the same eight nets. The release runs were started
after ``make signoff`` had recorded its figures, and the top's record check passed
(16 of 16 items).

Levels
------

=====================  ====================  ========  ========  =========  ========  ===  =====================
configuration          stage reached         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  cell area, use
=====================  ====================  ========  ========  =========  ========  ===  =====================
``rhc_lane``           GDS, SIGNOFF PASS     +4.8      0         +5.6       0         0    7,855 um2, 66.8%
``rhc_coarse``         GDS, SIGNOFF PASS     +10.7     0         +7.1       0         0    4,700 um2, 62.1%
``kalausi_rhc``        GDS, SIGNOFF OPEN     +11.4     0         +4.6       0         0    1,556 um2 own cells
=====================  ====================  ========  ========  =========  ========  ===  =====================

Setup is at SS and hold at FF, from each configuration's sign-off run.

Own checks
----------

=======================  ==================================================================
own check                whole-14
=======================  ==================================================================
flat timing              PASS, func SS +5.7 / +26.7 ps, FF +206.7 / +4.6 ps, shift SS
                         +663.5 / +26.7 ps, FF +750.4 / +4.6 ps (setup / hold)
PHY interface            SS +605.1 / +96.7 ps, FF +723.3 / +38.7 ps
PHY supply-pin IR        VDD 0.74%, VSS 0.86%
top IR (spread loads)    VDD 1.36%, VSS 1.33%, both worst at top cells
scan flush               every chain of the three levels
reset X check            pass
latency                  PASS, 13 cycles in ``workload`` and in ``stalls``, source gaps
                         left out
SLVT share               lane 9.7%, coarse 7.6%, top 2.1%
utilization              lane 66.8%, coarse 62.1% (56% at the floorplan)
serial ports             8 of 8 on their PHY pins
clock skew               reported for every level, mode and corner
bad cases                every own check failed on its bad input, the top IR centres case
                         with the west lanes' centre-line straps removed
=======================  ==================================================================

Hand-off
--------

``make handoff``, run after ``make signoff`` as an invocation of its own, found every
stage and view up to date and wrote the hand-off set, with the top from its own folder::

    handoff: 75 files in build/handoff, made from aa1834a

The sign-off runs' ``--record`` updated the top's rows of ``runs/signoff.csv`` and left
the partitions' rows as before. ``runs/reports/whole-14_signoff.txt`` keeps the step
summary, the top's IR, goal and open items and the verdicts.

Times
-----

The call of ``make signoff`` took 2 h 30 min, with four steps at a time. The lane built
in 5,360 s and the coarse partition in 1,804 s side by side, and the top in 1,203 s. The
sign-off runs took 1,251 s (lane), 1,035 s (coarse) and 2,251 s (top). The top sign-off
run of top-grid-2 ran beside the lane build in a scratch clone, and CI ran once at
aa1834a beside both.

Left unchecked
--------------

- The parasitics of the eight abutted serial nets, a fault of the check. ``make
  serial-ports`` stands in.
- Timing, power and IR rest on the SRAMs' abstract, typical-only views, and are
  estimates.
- The drc check samples the top's windows and leaves the rest unchecked, and does not
  judge the markers of the rules that stock blocks break too.
- The lock check is not applicable in the clone, because no locked limits lie beside it.
  It passes in the project's own checkout.
- The top's setup, hold and flat setup margins are below release 1.3's (+11.4, +4.6 and
  +5.7 ps against +21.8, +11.7 and +11.8 ps), all met. No run tried to win them back.
- The mutant at a lane bank write gate's test enable survives in the top's mutant set,
  which no allowed bench can see (verification notes).
