Release 1.1: whole run whole-8
==============================

whole-8 is the build of release 1.1. Commit eeae5d8 was cloned into an empty folder with
an empty build folder (a link to a folder under ``/var/cache``), and ``make signoff
SIGNOFF_PARALLEL=4`` ran in it with an empty ``HOME``, the partitions on 4 threads and the
top on 8. The same build then ran ``make handoff`` and ``signoff run --release`` on each
configuration, the ECO's included, each with an ``--out`` of its own.

Release 1.1 adds the supply ECO of ``top_supply_eco.rst`` to release 1.0. The RTL and the
flow scripts of release 1.0 are unchanged, and the databases rebuild exactly: these
files of whole-8 have whole-5's checksums (first 16 hex digits of SHA-256).

=============================  ================
file                           SHA-256
=============================  ================
``rhc_lane/3_place.odb``       4e75fab5afe434bd
``rhc_lane/5_eco.odb``         17e2a6f85ec89b6b
``rhc_lane/6_final.odb``       f0bd09d9be55db14
``rhc_lane/6_final.v``         5616622238f0abf0
``rhc_coarse/6_final.odb``     a7ece1ac3d5d7331
``rhc_coarse/6_final.v``       f0d43e7d14f8cf0a
``kalausi_rhc/5_route.odb``    c34a2c2c2425868f
``kalausi_rhc/5_3_eco.odb``    d61053b46fa62b47
``kalausi_rhc/6_final.odb``    0b06b87d75cb7b36
``kalausi_rhc/6_final.v``      326bc79596918b36
=============================  ================

Two runs at commit 58b8ca3 came first. In whole-6 the top's build step failed at
synthesis after 4 s, and the steps that read the top's database ran before any existed
and failed with it. The ECO's build step then built the top from the same checkout and
ran the ECO, so both top configurations were still signed off on databases equal to
whole-5's. whole-7 failed in the same step and was stopped. Run by hand with four job
slots, the step's ORFS call failed the same way::

    ERROR: File `.../results/asap7/kalausi_rhc/base/1_1_yosys_canonicalize.rtlil' not found or is a directory
    make: *** [Makefile:268: do-yosys] Error 1

The top's synthesis asks ORFS for ``do-yosys-canonicalize`` and ``do-yosys`` in one
call, and ORFS's ``do-yosys`` does not wait for the first target's netlist. Under
``make signoff`` with four steps at once, a free job slot let the two run side by side.
whole-5, with three steps at once, passed that step. Commit eeae5d8 runs the top's build steps, and CI's
top synthesis, on one make job, and changes no flow script. whole-8 is its run.

Verdicts
--------

The sign-off runs of ``make signoff`` ended::

    SIGNOFF PASS rhc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rhc_coarse: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN kalausi_rhc (not signed off): 26 passed; open: ir, parasitics; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN kalausi_rhc-eco (not signed off): 28 passed; open: parasitics; not applicable: lock, antenna, rebuilt, faults, record
    3 of 27 steps failed

The three failed steps are the two top sign-off runs, which count as failed on SIGNOFF
OPEN, and the latency check on its listed miss.

The release runs ended::

    SIGNOFF PASS rhc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rhc_coarse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL kalausi_rhc (not signed off): 27 passed; failed: ir, parasitics; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL kalausi_rhc-eco (not signed off): 29 passed; failed: parasitics; not applicable: lock, antenna, rebuilt, faults

The ECO's configuration adds frozen and goals to the top's checks, both passing, and its
static IR passes::

    pass drop/VDD: 1.5354 % (at most 2), 10.7 mV at g_reorder[3].u_bank.u_bank.u_mem (270.258, 75.024)
    pass drop/VSS: 1.6443 % (at most 2), 11.5 mV at g_reorder[1].u_bank.u_bank.u_mem (213.538, 74.64)

Release 1.0's top, built again as the ECO's start, reads the same as in whole-5 (4.67%
VDD and 5.06% VSS at the lanes). The parasitics of the eight abutted ``tx_serial`` nets
stay open in both top configurations, a fault of the check, and ``make serial-ports``
and ``make eco-serial-ports`` find every port on its PHY pin.

Levels
------

=====================  ====================  ========  ========  =========  ========  ===  =====================
configuration          stage reached         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  cell area, use
=====================  ====================  ========  ========  =========  ========  ===  =====================
``rhc_lane``           GDS, SIGNOFF PASS     +1.1      0         +5.5       0         0    7,881 um2, 66.6%
``rhc_coarse``         GDS, SIGNOFF PASS     +10.7     0         +7.1       0         0    4,700 um2, 62.1%
``kalausi_rhc``        GDS, SIGNOFF OPEN     +0.5      0         +17.4      0         0    1,567 um2 own cells
``kalausi_rhc-eco``    ECO, SIGNOFF OPEN     +0.5      0         +17.4      0         0    1,567 um2 own cells
=====================  ====================  ========  ========  =========  ========  ===  =====================

Setup is at SS and hold at FF, from each configuration's sign-off run. Overflow is that of
the global route, and DRC counts the router's markers and sign-off's judged markers. The
top's area is that of its own cells, with the partitions, banks and PHY as macros. The
ECO's setup at SS reads +0.463 ps against +0.485 ps before it, from the coupling of the
new metal.

Own checks
----------

=======================  ==================================================================
own check                whole-8
=======================  ==================================================================
flat timing, ECO's top   PASS, func SS +8.4 / +29.3 ps, FF +231.4 / +6.0 ps, shift SS
                         +732.6 / +25.3 ps, FF +795.5 / +6.0 ps (setup / hold)
flat timing, 1.0's top   PASS, as in whole-5
PHY interface            SS +598.8 / +104.4 ps, FF +717.9 / +41.9 ps on both tops
PHY supply-pin IR        VDD 0.736%, VSS 0.857% on both tops
top IR (spread loads)    VDD 1.456%, VSS 1.718% on release 1.0's top, for its pending row
scan flush               every chain of the three levels, and of the ECO's top
reset X check            pass
latency                  FAIL, the listed miss: workload 13 cycles over 960,512 north
                         terms, stalls 17 cycles (36,760 of 79,856 over 14)
SLVT share               lane 10.1%, coarse 7.6%, top 2.4%
utilization              lane 66.6%, coarse 62.1% (56% at the floorplan)
serial ports             8 of 8 on their PHY pins, on both tops
clock skew               reported for every level, mode and corner
bad cases                every own check failed on its bad input, ``latency-late`` at 15
                         cycles among them
=======================  ==================================================================

Hand-off
--------

``make handoff``, run after ``make signoff`` as an invocation of its own, found every
stage and view up to date and wrote the hand-off set in 3 s, with the ECO's top::

    handoff: 75 files in build/handoff, made from eeae5d8

``runs/signoff.csv`` is the file that ``--record`` wrote in this run, with its new rows for
``kalausi_rhc-eco``. ``doc/images/kalausi_rhc_eco_final.png`` and
``kalausi_rhc_eco_supply.png`` are reduced copies of the ECO's pictures (``make
eco-pictures``), beside release 1.0's ``kalausi_rhc_6_final.png``.
``runs/reports/whole-8_signoff.txt`` keeps the step summary, the IR and open items of both
top configurations and the verdicts.

Times
-----

``make signoff`` took 2 h 2 min. The lane built in 3,995 s and the coarse partition in
1,459 s, side by side. The top built in 1,009 s once the lane was done, and the ECO with
its GDS and extraction in 63 s. The sign-off runs took 1,181 s (lane), 821 s (coarse),
2,031 s (release 1.0's top) and 2,059 s (the ECO's), the two tops side by side.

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
