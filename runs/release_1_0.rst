Release 1.0: whole run whole-5
==============================

whole-5 is the build of release 1.0. Commit bb58b35 was cloned into an empty folder with
an empty build folder (a link to a folder under ``/var/cache``), and ``make signoff
SIGNOFF_PARALLEL=3`` ran in it with an empty ``HOME``, the partitions on 4 threads and the
top on 8. The same build then ran ``make handoff`` and ``signoff run --release`` on each
level's configuration, each with an ``--out`` of its own. The coarse release run started
once the coarse sign-off had passed, while the lane was still building, and the lane's
once its sign-off had passed.

It differs from whole-3 only in the top's ECO, which now puts a repeater on a routed
two-pin net that driver sizing leaves over 288 ps (``top_closure.rst``). The lane's
databases from ``3_place.odb`` to ``5_eco.odb`` have lane-final-7's checksums, and the
top's ``5_route.odb``, ``5_3_eco.odb``, ``6_final.odb`` and ``6_final.v`` have
top-final-13's, so the hand-built figures are reproduced exactly.

Verdicts
--------

The sign-off runs of ``make signoff`` ended::

    SIGNOFF PASS rhc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rhc_coarse: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN kalausi_rhc (not signed off): 26 passed; open: ir, parasitics; not applicable: lock, frozen, antenna, rebuilt, faults, record
    1 of 20 steps failed

The release runs ended::

    SIGNOFF PASS rhc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rhc_coarse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL kalausi_rhc (not signed off): 27 passed; failed: ir, parasitics; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run fails only on the two items that stand in ``signoff/pending``, both
faults of the check::

    fail drop/VDD: 4.6691 % (at most 2), 32.7 mV at u_lane0 (73.359, 179.097)
    fail drop/VSS: 5.0604 % (at most 2), 35.4 mV at u_lane1 (73.359, 57.753)
    fail SS: 8 of 11867 loaded nets have no or partial parasitics (unrouted or open?): tx_serial_n[0], tx_serial_n[1], tx_serial_n[2], tx_serial_n[3], tx_serial_p[0] and 3 more

``runs/reports/whole-5_signoff.txt`` keeps the step summary, the failing items and the
verdicts. The lock check is not applicable in the clone, because no locked limits lie beside it.
The drc check ran its deck on 221 of the top's 1,104 windows, as it samples them, and
does not judge the 105,286 markers in the 17 rules that stock blocks break too.

Levels
------

================  ====================  ========  ========  =========  ========  ===  =====================
level             stage reached         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  cell area, use
================  ====================  ========  ========  =========  ========  ===  =====================
``rhc_lane``      GDS, SIGNOFF PASS     +1.1      0         +5.5       0         0    7,881 um2, 66.6%
``rhc_coarse``    GDS, SIGNOFF PASS     +10.7     0         +7.1       0         0    4,700 um2, 62.1%
``kalausi_rhc``   GDS, SIGNOFF OPEN     +0.5      0         +17.4      0         0    1,567 um2 own cells
================  ====================  ========  ========  =========  ========  ===  =====================

Setup is at SS and hold at FF, from each level's sign-off run. Overflow is that of the
global route, and DRC counts the router's markers and sign-off's judged markers. The
top's area is that of its own cells, with the partitions, banks and PHY as macros.

Own checks
----------

=======================  ==================================================================
own check                whole-5
=======================  ==================================================================
flat timing              PASS, func SS +8.4 / +29.3 ps, FF +231.2 / +6.0 ps, shift SS
                         +733.4 / +22.8 ps, FF +796.2 / +5.9 ps (setup / hold)
PHY interface            SS +598.8 / +104.4 ps, FF +717.9 / +41.9 ps
PHY supply-pin IR        VDD 0.736%, VSS 0.857%
top IR (spread loads)    VDD 1.456%, VSS 1.718%
scan flush               every chain of the three levels
reset X check            pass
latency                  worst 13 cycles over 960,512 north terms
SLVT share               lane 10.1%, coarse 7.6%, top 2.4%
utilization              lane 66.6%, coarse 62.1% (56% at the floorplan)
serial ports             8 of 8 on their PHY pins
clock skew               reported for every level, mode and corner
bad cases                every own check failed on its bad input
=======================  ==================================================================

Hand-off
--------

``make handoff``, run after ``make signoff`` as an invocation of its own, found every
stage and view up to date and wrote the hand-off set in 3 s::

    handoff: 75 files in build/handoff, made from bb58b35

``runs/signoff.csv`` is the file that ``--record`` wrote in this run, and the pictures
in ``doc/images`` are reduced copies of its final layouts (``make pictures
PICTURE_STAGE=6_final``).

Times
-----

``make signoff`` took 2 h 48 min. The lane built in 5,634 s and the coarse partition in
2,115 s, side by side. The top
built in 1,450 s once the lane was done, 463 s of it in the ECO. The sign-off runs took
1,624 s (lane), 1,073 s (coarse) and 2,628 s (top).

Left unchecked
--------------

- The top's static IR as the check computes it and the serial nets' parasitics, both
  faults of the check, stand in for by ``make top-ir`` and ``make serial-ports``.
- Timing, power and IR rest on the SRAMs' abstract, typical-only views, and are
  estimates.
- The drc check samples the top's windows and leaves the rest unchecked.
