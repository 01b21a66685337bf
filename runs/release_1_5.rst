Release 1.5: whole run whole-17
===============================

whole-17 is the build of release 1.5. Commit 2010801 was cloned into an empty folder
with an empty build folder (a link to a folder under ``/var/cache``), and with an empty
``HOME`` one call of ``make signoff SIGNOFF_PARALLEL=4`` built every level there, the
lane on 4 threads beside the coarse partition and the top on 8. The same build then ran
``make handoff`` and ``signoff run --release`` on each configuration, each with an
``--out`` of its own.

Release 1.5 changes hold repair's inputs alone against release 1.4
(``runs/scan_order.rst``):

- The tree stage walks every scan chain again once the clock tree is built, depth first
  through the tree, so that the flops of one leaf and one clock gate follow one another.
  Chains keep their flops, lengths, ports, ends and lockup latches. The order goes to
  ``scan_chains_tree.txt``, which the scan flush of a routed level reads.
- At the top a scan link longer than 50 um gets a ``BUFx12f`` at its launching register.
- The top's ECO ends with a hold pass on the functional pass's own extraction, which
  repairs hold to 5 ps.
- The top's routed shift pass repairs paths between its own registers to the flow's
  15 ps instead of 20 ps. Its ports keep 20 ps, and the register port its guard of 20 ps
  more.
- ``make scan-hold`` counts hold buffers by class and stage and reads the scan links.

The RTL, floorplans, grids, constraints and the locked limits are release 1.4's.

whole-15, a clean run at bf201ae before the long-link buffers and the hold pass, built
the same partitions, and its top failed sign-off's slew item on two long scan links.
whole-16, at 25fd597, was stopped once its top was seen to miss hold by 0.6 ps in a
scratch build. Both are recorded in ``runs/scan_order.rst``.

Databases
---------

The partitions rebuilt exactly as in whole-15, which the flow's thread counts make
repeatable, and the top equals scan-tree-2's after its hold pass. Checksums are the first 16 hex digits of SHA-256.

=================================  ================  ====================
file                               SHA-256           equal to
=================================  ================  ====================
``rhc_lane/3_place.odb``           b8ac0f7659ef57d8  whole-15, whole-14
``rhc_lane/6_final.odb``           d68c4099a073a5a8  whole-15, scan-tree-1
``rhc_lane/6_final.v``             9eb6a56084074ebe  whole-15
``rhc_coarse/6_final.odb``         aaa9a3bacfb2cdf3  whole-15
``rhc_coarse/6_final.v``           3502eb161357f578  whole-15
``kalausi_rhc/1_synth.odb``        a3f81982b055058f  whole-15
``kalausi_rhc/4_cts.odb``          3645da68d8b1edf6  scan-tree-2
``kalausi_rhc/5_route.odb``        a0d2616f7e2d8346  scan-tree-2
``kalausi_rhc/5_3_eco.odb``        901641e29c0534c9  scan-tree-2, after its hold pass
``kalausi_rhc/6_final.odb``        357932ef4a381570  scan-tree-2
``kalausi_rhc/6_final.v``          8e68e3b6282ae27f  scan-tree-2
=================================  ================  ====================

Verdicts
--------

The sign-off runs of ``make signoff`` ended::

    SIGNOFF PASS rhc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rhc_coarse: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN kalausi_rhc (not signed off): 27 passed; open: parasitics; not applicable: lock, frozen, antenna, rebuilt, faults, record
    2 of 20 steps failed

The failed steps are the top's sign-off run, which counts as failed on SIGNOFF OPEN, and
flat timing, which misses hold at FF by 2.9 ps in ``func`` and 3.1 ps in ``shift`` on
the top's input ports (``runs/scan_order.rst``). The release runs ended::

    SIGNOFF PASS rhc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rhc_coarse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL kalausi_rhc (not signed off): 28 passed; failed: parasitics; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run failed on the serial nets' parasitics alone, and its record check
passed (16 of 16 items).

The top passes its static IR and all three goals::

    pass  ir/drop/VDD: 1.1714 % (at most 2), 8.2 mV at g_reorder[0].u_bank.u_bank.u_mem (184.702, 75.024)
    pass  ir/drop/VSS: 1.1054 % (at most 2), 7.74 mV at g_reorder[3].u_bank.u_bank.u_mem (269.826, 74.64)
    pass  goals/power_mw: 397.99 (at most 445)

Its one open item is the parasitics of the eight ``tx_serial`` nets, a fault of the
check, tried again in this run with the same eight nets. The release runs were started
after ``make signoff`` had recorded each level's figures.

Levels
------

=====================  ====================  ========  ========  =========  ========  ===  =====================
configuration          stage reached         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  cell area, use
=====================  ====================  ========  ========  =========  ========  ===  =====================
``rhc_lane``           GDS, SIGNOFF PASS     +11.5     0         +9.2       0         0    7,482 um2, 64.4%
``rhc_coarse``         GDS, SIGNOFF PASS     +11.1     0         +7.3       0         0    4,536 um2, 60.8%
``kalausi_rhc``        GDS, SIGNOFF OPEN     +35.6     0         +7.3       0         0    1,532 um2 own cells
=====================  ====================  ========  ========  =========  ========  ===  =====================

Setup is at SS and hold at FF, from each configuration's sign-off run. The figures of
whole-14 and this build stand side by side in ``runs/scan_order.rst``.

Own checks
----------

=======================  ==================================================================
own check                whole-17
=======================  ==================================================================
flat timing              FAIL, hold at FF -2.9 ps (func) and -3.1 ps (shift) on top input
                         ports; func SS +11.5 / +26.6 ps, FF +218.6 / -2.9 ps, shift SS
                         +691.1 / +26.4 ps, FF +774.9 / -3.1 ps (setup / hold)
PHY interface            SS +632.0 / +105.6 ps, FF +739.2 / +42.7 ps
PHY supply-pin IR        VDD 0.74%, VSS 0.86%
top IR (spread loads)    VDD 1.24%, VSS 1.35%, both worst at top cells
scan flush               every chain of the three levels, the routed levels in the tree
                         stage's order
reset X check            pass
latency                  PASS, 13 cycles in ``workload`` and in ``stalls``, source gaps
                         left out
SLVT share               lane 10.8%, coarse 8.3%, top 2.1%
utilization              lane 64.4%, coarse 60.8% (56% at the floorplan)
serial ports             8 of 8 on their PHY pins
clock skew               reported for every level, mode and corner
bad cases                every own check failed on its bad input
=======================  ==================================================================

Hand-off
--------

``make handoff``, run after ``make signoff`` as an invocation of its own, found every
stage and view up to date and wrote the hand-off set::

    handoff: 75 files in build/handoff, made from 2010801

The sign-off runs' ``--record`` updated every level's rows of ``runs/signoff.csv``.
``runs/reports/whole-17_signoff.txt`` keeps the step summary, the top's IR, goal and open
items and the verdicts.

Times
-----

The call of ``make signoff`` took 2 h 29 min, with four steps at a time. The lane built
in 4,121 s and the coarse partition in 1,574 s side by side, and the top in 2,031 s with
its new hold pass, beside the partitions' release runs. The sign-off runs took 1,401 s
(lane), 884 s (coarse) and 2,576 s (top). CI ran once at 2010801 beside the lane build.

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
- The scan link span in ``runs/scan_order.rst`` is taken between register origins, not
  from the routed wires.
- The mutant at a lane bank write gate's test enable survives in the top's mutant set,
  which no allowed bench can see (verification notes).

