Release 1.9: whole run whole-21
===============================

whole-21 is the build of release 1.9, commit b6fcf4c. Its RTL, constraints and tests are
release 1.8's, and it changes the routed ECOs alone. A clean clone of commit 3711872,
with an empty build folder (a link to a folder under ``/var/cache``) and an empty
``HOME``, started ``make views-rhc_lane`` and ``make views-rhc_coarse`` at 01:57. The
clone was brought to b6fcf4c at 03:44, while the lane was in detailed routing and the
coarse partition had finished, so that every stage from the lane's ECO on ran the
release's scripts. No stage built before that reads a file that b6fcf4c changed. At 05:16
one call of ``make signoff SIGNOFF_PARALLEL=4`` found those stages and the lane's ECO up to
date, built the rest and ran every step to its end. The lane's finishing stages, which the
first make had run by the earlier commit's rules, were built again from the new slew
stage. ``signoff run --release`` ran on each level with an
``--out`` of its own, the partitions' after their sign-off steps and the top's beside its
sign-off step, and ``make handoff`` ran after ``make signoff``.

The slew miss at the top
------------------------

whole-20's top failed the electrical check at one pin, in both modes and at every corner::

    FAIL  electrical   7 of 13 items passed, 450 s
            fail slew/func/SS: 1 pins over; worst wire2576/A 0.3345 ns (at most 0.32)

The net is bit 26 of the flash-step time stamp. Its driver, the inverter ``_4351_`` in
``u_dose`` under the north edge, feeds lane 0's ``dose_stamp[26]`` through ``place1866``
and lanes 1, 2 and 3 through two repair buffers in the centre column: ``wire2577`` at
y = 213.8 um, north of ``u_coarse``, drives ``net2575`` to ``wire2576`` at y = 99.4 um,
south of it, which drives the three lane pins. Placement's repair split the net there
because no row lies over ``u_coarse`` (y = 101.8 to 188.2 um), so the nearest legal
places for the two buffers are on either side of the block, 114 um apart.

The route was not the cause. At detailed routing ``net2575`` crossed the block straight
on M7, and met the limit. The functional pass of the top's ECO then sized ``wire2576`` up
from BUFx16f to BUFx24, because its output net reached lane pins over the 288 ps that the
pass works to. A resized cell's nets all lose their wires, so ``net2575`` was routed
again, and the incremental route took it round the block through the west channel on M3
and M2. Nothing after that route read the slew.

=====================  ======================  ======================
``net2575``            after detailed routing  after the ECO
=====================  ======================  ======================
wire on M7             113.6 um                none
wire on M2 to M6       78.4 um                 190.3 um (M3 114.6 um, M2 75.1 um)
resistance             2.95 kOhm               6.53 kOhm
capacitance            39.8 fF                 35.9 fF
``wire2576/A`` at SS   under 320 ps            334.5 ps
=====================  ======================  ======================

Wire lengths are read from the routed databases, resistance and capacitance from the
flow's extraction of each (the routing stage's and the ECO's own SPEF). The ECO's
extraction read 334.48 ps at ``wire2576/A``, as sign-off did.

The mend
--------

Every routed ECO that resizes a driver can do this again, at the top and in the lane.

- The top's ECO stage ends with slew passes (``ECO_MODE=slew`` in
  ``flow/kalausi_rhc/eco.tcl``). Each reads the extraction of the pass before. A pin over
  the library's limit at either corner gets a ``BUFx12f`` repeater at the point of its
  routed wire farthest from both ends where its net has two pins, or else a stronger
  driver, and the changed nets are routed and extracted again. The stage runs up to
  three passes and stops at the first that changes nothing.
- The lane's setup ECO is followed by a stage of its own, ``5_5_slew``
  (``flow/common/eco_slew.tcl``), which does the same on the lane's routed ECO. Its
  first session only extracts, since extraction drops the router's patches from the
  database in memory. The finish stage reads its database.
- The shared part is ``mend_slew`` in ``flow/common/repeaters.tcl``.

Trials on whole-20's databases
------------------------------

Four trials ran the new passes on copies of whole-20's build before whole-21, with the
same thread counts as the build.

slew-1 ran one top slew pass alone on whole-20's routed ECO (``5_3_eco.odb`` and its
SPEF)::

    slew: wire2576/A at 334.48 ps
    repeaters: net2575 to wire2576/A, buffer at (154.88, 157.38)
    slew: 1 pins over, 1 cells added or resized

The repeater sits on the detour in the west channel. After its route, ``wire2576/A`` and
the repeater's input read under 150 ps at SS, and the stage's electrical report listed no
pin.

slew-2 ran the top's whole ECO stage again from whole-20's routed database. The shift,
functional and hold passes came out as in whole-20, with ``wire2576/A`` again at 334.48
ps, and the slew passes then ran::

    eco slew: 1 cells added, 0 changed, 2 nets to route again
    eco slew: 0 cells added, 0 changed, 0 nets to route again
    5_3_eco: done in 3137 s

===============================  ==============  ==============
top, end of the ECO stage        whole-20        slew-2
===============================  ==============  ==============
setup at SS                      +45.0 ps        +45.0 ps
hold at FF                       +14.1 ps        +14.1 ps
pins over the slew limit         1               0
router markers                   0               0
cells (no taps or fill)          9,093           9,094
===============================  ==============  ==============

slew-3 ran the lane's slew stage on whole-20's routed lane with the limit lowered to 246
ps for the trial alone, so that the mending path ran. The first pass found 615 pins over,
resized two drivers, routed their nets with no marker left, and the second pass changed
nothing. The trial's limit was set on the whole design, so it also reached the SRAM pins,
which the committed pass does not limit. Of the 597 pins left over, 596 are SRAM pins on
nets that the lane holds constant and one is the output port ``gray_addr[14]``, and
sign-off's electrical check passes the lane on all of them. slew-4 ran the lane's setup
ECO as committed, with its procedures moved to ``size_drivers.tcl``, and then the slew
stage. Its ``5_eco.odb`` was checksum-equal to whole-20's, and the slew stage found no pin
over the limit::

    slew: 0 pins over, 0 cells added or resized

Databases
---------

Checksums are the first 16 hex digits of SHA-256. The partitions rebuilt exactly, and
the lane's slew stage copied its ECO's database unchanged. The top's routed database
equals whole-20's, and its ECO database equals slew-2's.

=================================  ================  ==============================
file                               SHA-256           equal to
=================================  ================  ==============================
``rhc_lane/5_route.odb``           27c3af5fca0431b7  whole-20
``rhc_lane/5_eco.odb``             2bb770e1a03e3b66  whole-20, slew-4
``rhc_lane/5_slew.odb``            2bb770e1a03e3b66  ``rhc_lane/5_eco.odb``
``rhc_lane/6_final.odb``           4bc9e04a76822ec9  whole-20
``rhc_lane/6_final.v``             2fe6d5656604e5a2  whole-20
``rhc_coarse/6_final.odb``         2c8280dd5a944e6b  whole-20
``rhc_coarse/6_final.v``           0de59a6d1fdb7e4e  whole-20
``kalausi_rhc/5_route.odb``        c2e247638eb5c9c4  whole-20
``kalausi_rhc/5_3_eco.odb``        e82c39f00af43a8b  slew-2
``kalausi_rhc/6_final.odb``        5839d830b6a44eec
=================================  ================  ==============================

The top's ECO stage ran as in slew-2::

    slew: wire2576/A at 334.48 ps
    repeaters: net2575 to wire2576/A, buffer at (154.88, 157.38)
    eco slew: 1 cells added, 0 changed, 2 nets to route again
    slew: 0 pins over, 0 cells added or resized
    eco slew: 0 cells added, 0 changed, 0 nets to route again

Slews at partition pins
-----------------------

The partitions' views give their input pins no slew limit, so neither the flow's slew
passes nor sign-off's electrical check read them. A query of whole-21's final top, with
sign-off's SS extraction and 320 ps set on every pin, found 88 partition input pins over
it and no cell pin. 49 of them load the partition (worst ``u_lane1/dose_stamp[17]`` at
581.5 ps, the rest on ``dose_``, ``base_`` and ``heat_`` ports), and 39 are pins that the
partition leaves unconnected, with no capacitance in its view (worst
``u_lane3/cfg_wdata[29]`` at 1,193.5 ps). The ECO's driver sizing works to 288 ps at these
pins, but its repeaters serve only nets of two pins, and these nets fan out to several
partitions. Flat timing, which times these paths through the partitions' own input cells,
is clean, but the slews at those cells were not read. This is not mended in this release.

Verdicts
--------

``make signoff`` ran from 05:16 to 08:06 and ended with these steps::

    PASS  build-rhc_lane              605 s  7_views_fast: done in 71 s
    PASS  build-kalausi_rhc          4722 s  7_extract_coarse: up to date
    PASS  signoff-rhc_lane           2687 s  SIGNOFF PASS rhc_lane: 26 passed
    PASS  signoff-rhc_coarse         1741 s  SIGNOFF PASS rhc_coarse: 26 passed
    FAIL  signoff-kalausi_rhc        4688 s  SIGNOFF OPEN kalausi_rhc (not signed off): 27 passed; open: parasitics
    PASS  flat-timing                1166 s  flat timing: PASS in shift at the fast corner
    PASS  phy-supply-ir                 5 s  phy supply ir: u_phy/VSS (M8, net VSS) 0.857% (6.00 mV of 0.70 V), at most 2%, PASS
    PASS  pending-scope                 0 s  pending scope: 1 rows of sign-off items, 0 problems PASS
    PASS  top-ir                       25 s  top ir: VSS 1.507% (10.5 mV) worst at (151.36, 152.28) near wire2983 (top cell) PASS
    PASS  bad-cases                   220 s  BENCH FAIL crossing hold: cross_rdata changed from 00000b28 to 0000cd76 without an execute (test rea
    1 of 23 steps failed

The other 13 steps pass as in whole-20. The bad-cases step passes when each damaged
input fails its check, and its last line is the last of those failures. The top's
electrical check::

    PASS  electrical   13 of 13 items passed, 794 s

``make pending-scope`` read the run's own ``report.json`` for the first time::

    pending scope: kalausi_rhc:parasitics:* covers 3 failing items, each within what its reason names

The release runs gave ``SIGNOFF PASS rhc_lane: 27 passed``, ``SIGNOFF PASS rhc_coarse: 27
passed`` and ``SIGNOFF FAIL kalausi_rhc (not signed off): 28 passed; failed:
parasitics``, since a release run allows no open item. ``make handoff`` wrote 75 files
from b6fcf4c.

Top figures
-----------

====================================  ====================  ====================
figure                                whole-20              whole-21
====================================  ====================  ====================
verdict                               none when recorded    OPEN (parasitics)
pins over the slew limit              1 (334.5 ps at SS)    0
setup / hold (sign-off)               not recorded          +69.1 / +14.2 ps
port skew                             not recorded          22.1 ps
clock pins at TT                      not recorded          38.1 ps
static IR VDD / VSS                   not recorded          1.17% / 1.11%
``make top-ir`` VDD / VSS             not run               1.427% / 1.507%
PHY supply pins VDD / VSS             not run               0.736% / 0.857%
power at TT                           not recorded          398.8 mW
flat func SS setup / hold             +4.0 / +26.6 ps       +4.0 / +26.6 ps
flat func FF setup / hold             +230.4 / +8.1 ps      +230.4 / +8.1 ps
PHY SS setup / hold                   +625.4 / +107.3 ps    +625.4 / +107.3 ps
PHY FF setup / hold                   +735.3 / +42.5 ps     +735.3 / +42.5 ps
top cells                             9,093                 9,094
top hold buffers                      1,526                 1,526
====================================  ====================  ====================

Not run or not checked
----------------------

- The partitions' input pin slews above are not limited by any check.
- The parasitics of the nine abutted nets stay open, a fault of the check, with ``make
  serial-ports`` (9 of 9) standing in.
- The lane's worst setup slack, +4.0 ps since the leaf split of release 1.8, was not
  traced.
- Mutant survivors are as in release 1.7.
