Release 1.10: whole run whole-22
================================

whole-22 is the build of release 1.10, commit bca61b5. Its RTL, constraints and tests are
release 1.9's. It gives the partitions' views a slew limit at their inputs and mends the
top's slew at the partition pins. A clean clone of bca61b5, with an empty build folder (a
link to a folder under ``/var/cache``) and an empty ``HOME``, ran one call of ``make
signoff SIGNOFF_PARALLEL=4`` from 22:24, which built every level from synthesis. ``signoff
run --release`` ran on each level with an ``--out`` of its own, and ``make handoff`` ran
after ``make signoff``.

The slew miss at the partition pins
-----------------------------------

The partitions' Liberty views were written by ``write_timing_model`` alone, which gives
input pins no ``max_transition``, and the library has no default. At the top a partition
pin therefore carried no limit. Sign-off's electrical check passed whole-21's top with no
pin over, while a query of its final top with sign-off's SS extraction and 320 ps set on
every pin found 49 loaded partition inputs over 320 ps, worst ``u_lane1/dose_stamp[17]``
at 581.5 ps (release 1.9's record, "Slews at partition pins"). The first kit cells behind
those pins ran outside the kit's tables, which end at 320 ps.

The top's repairs had a second gap. ``add_repeaters`` skipped nets whose sink is a block
pin, and the slew passes resized drivers only, so a shared ``base_``, ``heat_`` or
``dose_`` net at the strongest driver was mended by nothing.

Input limits in the views
-------------------------

``flow/common/input_limits.tcl`` runs in each view's own session, right after
``write_timing_model``, in both the placed views (``abstract.tcl``) and the routed ones
(``views.tcl``). It sets 320 ps on every input, reads the worst slew at the loads of each
input pin, and writes ``max_transition`` into the pin's Liberty entry: 320 ps less the
rise along the partition's wire, less 5 ps, rounded down to 5 ps. A pin that loads no
cell gets no limit, and a loaded pin whose loads report no slew stops the stage.

limits-1 measured the rise on whole-21's routed partitions. It was additive and the same
for input slews from 200 to 320 ps at every corner:

================  ======  ===================  ========  ====================  =========
level             pins    rise, data pins      limit     rise, ``clk``         limit
================  ======  ===================  ========  ====================  =========
``rhc_lane``      223     2.4 ps at most       310 ps    43.0 ps SS, 43.5 TT,  270 ps
                                                         44.2 FF
``rhc_coarse``    131     0.3 ps at most       310 ps    7.0 ps SS, 7.4 FF     305 ps
================  ======  ===================  ========  ====================  =========

The placed lane view gets 310 ps on 222 pins and 315 ps on ``clk``, from placement
estimates. The regenerated Liberty files differ from whole-21's only by the added lines,
and the LEF is unchanged.

The test before the mend
------------------------

In limits-1, sign-off's electrical check ran alone on whole-21's final top database with
these views (``signoff run --only electrical -D views=limited``, with the limited views
under a view set of that name in the build). It failed 7 of 13 items: 166 pins over at SS
in ``func``, worst ``u_lane0/edge_from_west_record[0]`` at 1.681 ns against 0.31 ns; 146
at TT and 144 at FF (worst 1.739 ns); ``shift`` the same. At SS, 53 are
``u_lane0/edge_from_west_record`` and 52 ``u_lane3/edge_from_east_record`` pins, which
with the edge row and valid pins make 112 partition pins on one ``TIELOx1`` net spread
across the die: the lanes at the die's west and east edges have no neighbour, and their
edge inputs are tied low. The rest are ``heat_value`` pins of ``u_coarse`` (12), the
``dose_stamp``, ``dose_value`` and ``base_value`` pins of the lanes.

The mend
--------

- Placement (``flow/kalausi_rhc/detail_place.tcl``, "Tie cells at partition pins"): each
  partition pin on a tie net gets a tie cell of its own, put down at the pin and legalized
  with the rest. A tie cell left with no load is removed.
- Placement's repair and the ECO read the views' limits at the partition pins, since
  they come with the Liberty.
- ``add_repeaters`` (``flow/common/repeaters.tcl``) no longer skips a net whose sink is a
  block pin.
- ``mend_slew``, the slew passes of the top's ECO and of the lane's slew stage: a net of
  several pins whose driver is a partition's output, is held ``dont_touch`` or is already
  the strongest cell goes to ``repair_design`` with a 20% slew margin, on placement
  estimates, with every other net held for the call. The top's slew passes estimate at
  1.5 times the platform's wire RC, as its placement does. The changed nets are routed and
  extracted again as before.

limits-2 ran the top alone from whole-21's routed partitions and the limited views, with
the mend's scripts as committed at bca61b5, less the views' stop on a loaded pin with no
slew, and ``TOP_THREADS=8``. Placement gave 112 partition tie
cells and 1,125 and 488 repair buffers, and its electrical report was empty. After
routing the flow's electrical report listed 10 kit pins and no partition pin, setup
+39.2 ps and hold +9.4 ps; the ECO's first slew pass found no pin over the limit and
changed nothing. Sign-off did not run on limits-2.

whole-22
--------

The partitions built exactly as in whole-21: every database and netlist below is
checksum-equal to whole-21's, and the lane's slew stage found no pin over
(``slew: 0 pins over, 0 cells added or resized``). Their routed views were written with
the same limits as in limits-1::

    rhc_lane    input limits: 223 pins, 270 1 310 222 (ps, pins)
    rhc_coarse  input limits: 131 pins, 305 1 310 130 (ps, pins)

The top's stages logged::

    tie cells: 112 partition pins tied by a cell of their own
    [INFO RSZ-0038] Inserted 1125 buffers in 597 nets.
    [INFO RSZ-0038] Inserted 488 buffers in 276 nets.
    eco func: 3 repeaters
    slew: 0 pins over, 0 cells added or resized
    eco slew: 0 cells added, 0 changed, 0 nets to route again

Its placement, clock tree, global and detailed routing came out as in limits-2. After
detailed routing the flow's electrical report listed ten kit pins over 320 ps at SS
(three scan inputs, worst 583.2 ps, a lockup latch output at 553.5 ps, five gate outputs
and one repeater input) and no partition pin. After the ECO, whose functional pass added
three repeaters and resized 21 cells, the electrical report is empty. Global routing had no
overflow (12.79% of M2 to M7 used) and the router's reports no marker.

=================================  ================  ==============================
file                               SHA-256           equal to
=================================  ================  ==============================
``rhc_lane/5_route.odb``           27c3af5fca0431b7  whole-21
``rhc_lane/5_eco.odb``             2bb770e1a03e3b66  whole-21
``rhc_lane/5_slew.odb``            2bb770e1a03e3b66  ``rhc_lane/5_eco.odb``
``rhc_lane/6_final.odb``           4bc9e04a76822ec9  whole-21
``rhc_lane/6_final.v``             2fe6d5656604e5a2  whole-21
``rhc_coarse/6_final.odb``         2c8280dd5a944e6b  whole-21
``rhc_coarse/6_final.v``           0de59a6d1fdb7e4e  whole-21
``kalausi_rhc/5_route.odb``        82bf500ecd4d9651
``kalausi_rhc/5_3_eco.odb``        47adc92dbe88304b
``kalausi_rhc/6_final.odb``        23f9a0647dcd8c03
=================================  ================  ==============================

Checksums are the first 16 hex digits of SHA-256.

Verdicts
--------

``make signoff`` ran from 22:24 to 00:53 (2 h 29 min, every level from synthesis) and
ended with these steps::

    PASS  build-rhc_lane             5003 s  7_views_fast: done in 44 s
    PASS  build-rhc_coarse           1983 s  7_views_fast: done in 32 s
    PASS  build-kalausi_rhc          1491 s  7_extract_coarse: up to date
    PASS  signoff-rhc_lane           1266 s  SIGNOFF PASS rhc_lane: 26 passed
    PASS  signoff-rhc_coarse         1076 s  SIGNOFF PASS rhc_coarse: 26 passed
    FAIL  signoff-kalausi_rhc        2300 s  SIGNOFF OPEN kalausi_rhc (not signed off): 27 passed; open: parasitics
    PASS  flat-timing                 515 s  flat timing: PASS in shift at the fast corner
    PASS  phy-supply-ir                 4 s  phy supply ir: u_phy/VSS (M8, net VSS) 0.857% (6.00 mV of 0.70 V), at most 2%, PASS
    PASS  pending-scope                 1 s  pending scope: 1 rows of sign-off items, 0 problems PASS
    PASS  top-ir                       17 s  top ir: VSS 1.325% (9.3 mV) worst at (151.36, 140.94) near wire3126 (top cell) PASS
    1 of 23 steps failed

The other 13 steps pass, each line in ``runs/reports/whole-22_signoff.txt``. The top's
electrical check, with the views' input limits at every loaded partition pin::

    PASS  electrical   13 of 13 items passed, 281 s
            slew/func/SS: 0 pins over; worst wire3993/A 0.2844 ns (at most 0.32)

The parasitics of the nine abutted serial-side nets stay open under their pending row,
with signoff 1.6d, and ``make serial-ports`` finds all nine on their PHY pins.

The release runs gave ``SIGNOFF PASS rhc_lane: 27 passed``, ``SIGNOFF PASS rhc_coarse: 27
passed`` and ``SIGNOFF FAIL kalausi_rhc (not signed off): 28 passed; failed:
parasitics``, since a release run allows no open item. ``make handoff`` wrote 75 files
from bca61b5.

Slews at the partition pins
---------------------------

``make partition-pin-slews``, a query of our own with no verdict outside ``make signoff``
and CI, reads the three final netlists as one hierarchy with flat timing's extractions and
reports the slew at the first kit cells behind each partition input. On whole-22 (run from
the release commit's script on whole-22's build)::

    partition pin slews SS: 1023 loaded inputs, 0 over 320 ps, worst 180.2 ps at u_lane1/hold24307/A behind u_lane1/edge_from_west_record[29]; 76 inputs load nothing
    partition pin slews FF: 1023 loaded inputs, 0 over 320 ps, worst 151.2 ps at u_coarse/input2025/A behind u_coarse/scan_en; 76 inputs load nothing

A query run by hand on sign-off's own SS and FF databases and extractions read the slew at
the partition pins from the top's side. The 1,023 loaded pins are at most 180.0 ps at SS
(``u_lane1/edge_from_west_record[29]``) and 151.0 ps at FF (``u_coarse/scan_en``),
against 581.5 ps in whole-21. The pins that the partitions leave unconnected carry no
limit, and 40 of them are over 320 ps at SS, up to 916.0 ps at ``u_lane3/cfg_wdata[26]``
(whole-21: 39, up to 1,193.5 ps). They load nothing inside the partition.

Top figures
-----------

====================================  ====================  ====================
figure                                whole-21              whole-22
====================================  ====================  ====================
verdict                               OPEN (parasitics)     OPEN (parasitics)
loaded partition pins over 320 ps     49 (581.5 ps at SS)   0 (180.0 ps at SS)
pins over the limit, sign-off         0 (no limit read at   0
                                      partition pins)
setup / hold (sign-off)               +69.1 / +14.2 ps      +64.3 / +6.2 ps
port skew                             22.1 ps               29.2 ps
clock pins at TT                      38.1 ps               44.8 ps
static IR VDD / VSS                   1.17% / 1.11%         1.17% / 1.11%
``make top-ir`` VDD / VSS             1.427% / 1.507%       1.254% / 1.325%
PHY supply pins VDD / VSS             0.736% / 0.857%       0.736% / 0.857%
power at TT                           398.8 mW              398.8 mW
flat func SS setup / hold             +4.0 / +26.6 ps       +4.0 / +24.9 ps
flat func FF setup / hold             +230.4 / +8.1 ps      +235.4 / +6.2 ps
flat shift SS / FF setup              +707.8 / +778.8 ps    +713.6 / +782.8 ps
PHY SS setup / hold                   +625.4 / +107.3 ps    +628.5 / +97.9 ps
PHY FF setup / hold                   +735.3 / +42.5 ps     +736.6 / +37.1 ps
top cells                             9,094                 10,798
top hold buffers                      1,526                 1,969
top cell area (sign-off)              1,444.2 um2           1,693.8 um2
top wire length (sign-off)            263,336 um            280,656 um
====================================  ====================  ====================

After placement the top had 8,322 cells against whole-21's 7,021: the 112 tie cells, and
the repair buffering the shared ``base_``, ``heat_`` and ``dose_`` nets to the views'
limits. The hold passes then added 1,969 hold buffers against 1,526, and the worst hold at
FF fell from +14.2 to +6.2 ps, on ``u_reg_port.cross_wdata[30]`` to
``u_registers.cfg_wdata[30]`` in ``shift``. Why the hold buffers grew was not traced.

Not run or not checked
----------------------

- The test before the mend ran in limits-1 on whole-21's databases, before this build,
  and was not repeated on whole-22.
- Sign-off did not run on limits-2.
- The partition pins that the partitions leave unconnected carry no limit, and 40 of
  them read over 320 ps at SS at the top (up to 916.0 ps). They load no cell.
- The rise behind each pin is read at 320 ps at the pin alone; limits-1 found it the
  same from 200 to 320 ps on whole-21's partitions, and no other build was measured so.
- The parasitics of the nine abutted nets stay open, a fault of the check, with ``make
  serial-ports`` (9 of 9) standing in.
- The growth of the top's hold buffers (1,526 to 1,969) and the fall of its worst hold to
  +6.2 ps were not traced.
- The lane's worst setup slack, +4.0 ps, was not traced.
- Mutant survivors are as in release 1.7.
