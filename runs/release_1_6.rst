Release 1.6: whole run whole-18
===============================

whole-18 is the build of release 1.6. Commit 1f28cef was cloned into an empty folder
with an empty build folder (a link to a folder under ``/var/cache``), and with an empty
``HOME`` ``make views-rhc_lane views-rhc_coarse PARTITION_CORES=4`` built both
partitions there while the top's trials ran. The clone was then fast-forwarded to
55f7b32, which changes only the top's flow, scripts and notes, and one call of ``make
signoff SIGNOFF_PARALLEL=4`` found every partition stage up to date (``7_views_fast: up to
date``), since the content of their inputs had not changed, and built the top and ran
every sign-off step. The same build then ran ``make handoff`` and ``signoff run
--release`` on each configuration, each with an ``--out`` of its own.

Release 1.6 changes the top's tree stage and ECO alone (``runs/top_clock_reference.rst``):

- The tree is balanced at FF, each partition's clock chain is padded until the
  partition's registers come 30 ps after the top's at FF by the stage's estimate, and
  the test clock chains are set at FF.
- The stage ``5_3_reference`` measures flat timing's reference register on the routed
  top and the final partitions. The ECO counts each port budget from whichever
  reference makes it the harder to meet, and its fixed -5 ps and -25 ps offsets are gone.
- Two hold passes end the ECO, ``shift`` first, and each ECO report gives the port
  inputs' hold from both references.
- ``make scan-hold`` estimates clock wires on M5, as the tree stages do.

Databases
---------

The partitions rebuilt exactly as in whole-17, and the top equals top-tree-6's from its
tree stage on. Checksums are the first 16 hex digits of SHA-256.

=================================  ================  ==============================
file                               SHA-256           equal to
=================================  ================  ==============================
``rhc_lane/3_place.odb``           b8ac0f7659ef57d8  whole-17, whole-15, whole-14
``rhc_lane/6_final.odb``           d68c4099a073a5a8  whole-17, whole-15
``rhc_lane/6_final.v``             9eb6a56084074ebe  whole-17, whole-15
``rhc_coarse/6_final.odb``         aaa9a3bacfb2cdf3  whole-17, whole-15
``rhc_coarse/6_final.v``           3502eb161357f578  whole-17, whole-15
``kalausi_rhc/1_synth.odb``        a3f81982b055058f  whole-17
``kalausi_rhc/3_place.odb``        cec32c35354da54a  whole-17
``kalausi_rhc/4_cts.odb``          863ad19a235d7264  top-tree-6
``kalausi_rhc/5_route.odb``        8c8b3d0b3a898169  top-tree-6
``kalausi_rhc/5_3_eco.odb``        20be6c38510ea475  top-tree-6
``kalausi_rhc/6_final.odb``        0cf3d38a1dfdd293  top-tree-6
``kalausi_rhc/6_final.v``          718578e445a653d8  top-tree-6
=================================  ================  ==============================

Verdicts
--------

The sign-off runs of ``make signoff`` ended::

    SIGNOFF PASS rhc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rhc_coarse: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN kalausi_rhc (not signed off): 27 passed; open: parasitics; not applicable: lock, frozen, antenna, rebuilt, faults, record
    1 of 20 steps failed

The failed step is the top's sign-off run, which counts as failed on SIGNOFF OPEN. Flat
timing passes in both modes at both corners. The release runs ended::

    SIGNOFF PASS rhc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rhc_coarse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL kalausi_rhc (not signed off): 28 passed; failed: parasitics; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run failed on the serial nets' parasitics alone, and its record check
passed (16 of 16 items).

The top passes its static IR and all three goals::

    pass  ir/drop/VDD: 1.1714 % (at most 2), 8.2 mV at g_reorder[0].u_bank.u_bank.u_mem (184.702, 75.024)
    pass  ir/drop/VSS: 1.1054 % (at most 2), 7.74 mV at g_reorder[3].u_bank.u_bank.u_mem (269.826, 74.64)
    pass  goals/power_mw: 398.04 (at most 445)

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
``kalausi_rhc``        GDS, SIGNOFF OPEN     +54.0     0         +8.6       0         0    1,417 um2 own cells
=====================  ====================  ========  ========  =========  ========  ===  =====================

Setup is at SS and hold at FF, from each configuration's sign-off run.

Own checks
----------

=======================  ==================================================================
own check                whole-18
=======================  ==================================================================
flat timing              PASS in both modes and corners: func SS +11.5 / +20.4 ps, FF
                         +230.0 / +7.7 ps, shift SS +680.4 / +20.4 ps, FF +764.5 / +7.7 ps
                         (setup / hold)
PHY interface            SS +625.8 / +107.2 ps, FF +736.6 / +43.3 ps
PHY supply-pin IR        VDD 0.74%, VSS 0.86%
top IR (spread loads)    VDD 1.30%, VSS 1.42%, both worst at top cells
scan flush               every chain of the three levels, the routed levels in the tree
                         stage's order
reset X check            pass
latency                  PASS, 13 cycles in ``workload`` and in ``stalls``, source gaps
                         left out
SLVT share               lane 10.8%, coarse 8.3%, top 2.5%
utilization              lane 64.4%, coarse 60.8% (56% at the floorplan)
serial ports             8 of 8 on their PHY pins
clock skew               reported for every level, mode and corner
bad cases                every own check failed on its bad input
=======================  ==================================================================

The top's figures against whole-17 stand in ``runs/top_clock_reference.rst``, with the
path of every sign-off slack that fell by more than 2 ps.

Hand-off
--------

``make handoff``, run after ``make signoff`` as an invocation of its own, found every
stage and view up to date and wrote the hand-off set::

    handoff: 75 files in build/handoff, made from 55f7b32

The sign-off runs' ``--record`` updated every level's rows of ``runs/signoff.csv``.
``runs/reports/whole-18_signoff.txt`` keeps the step summary, the top's IR, goal and open
items and the verdicts.

Times
-----

``make views-rhc_lane views-rhc_coarse`` took 86 min. The call of ``make signoff`` then
took 1 h 20 min with four steps at a time: the top built in 1,886 s, the reference stage
in 185 s and the ECO in 544 s of that, and the sign-off runs took 1,631 s (lane), 1,125 s
(coarse) and 2,769 s (top). CI ran once at 65b46d1 beside the top's sign-off run.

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
- The port-input comparison between the ECO's report and flat timing comes from a query
  run by hand, not from a make target.
- The mutant at a lane bank write gate's test enable survives in the top's mutant set,
  which no allowed bench can see (verification notes).
