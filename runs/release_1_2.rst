Release 1.2: whole run whole-9
==============================

whole-9 is the build of release 1.2. Commit e4448b7 was cloned into an empty folder with
an empty build folder (a link to a folder under ``/var/cache``), and ``make signoff
SIGNOFF_PARALLEL=4`` ran in it with an empty ``HOME``, the partitions on 4 threads and the
top on 8. The same build then ran ``make handoff`` and ``signoff run --release`` on each
configuration, each with an ``--out`` of its own.

Release 1.2 keeps release 1.1's RTL, flow scripts, ECO script and locked limits. It
changes four things around them:

- The loop latency is counted for the design. The checker leaves out the cycles between
  a producer's and its consumer's issue in which the source offered no word, and still
  prints the distance with every cycle counted.
- The specification's lane pipeline follows the RTL: the record is registered at T9
  and the SRAM write edge is T10, and the forwarding window and the edge exchange margins
  derived from them are restated.
- The top's synthesis calls ORFS twice, so that ``do-yosys`` never starts before
  ``do-yosys-canonicalize`` has written its netlist, and the one-job workaround of release
  1.1 is gone.
- Release 1.0's IR row in ``signoff/pending`` is a miss of that database, which the
  supply ECO mends, rather than a fault of the check.

Databases
---------

The databases rebuild exactly. These files of whole-9 have whole-8's checksums (first 16
hex digits of SHA-256), and so whole-5's where release 1.1's record lists them.

=================================  ================
file                               SHA-256
=================================  ================
``rhc_lane/3_place.odb``           4e75fab5afe434bd
``rhc_lane/5_eco.odb``             17e2a6f85ec89b6b
``rhc_lane/6_final.odb``           f0bd09d9be55db14
``rhc_lane/6_final.v``             5616622238f0abf0
``rhc_coarse/6_final.odb``         a7ece1ac3d5d7331
``rhc_coarse/6_final.v``           f0d43e7d14f8cf0a
``kalausi_rhc/1_synth.odb``        ffdaccdd28da23ad
``kalausi_rhc/5_route.odb``        c34a2c2c2425868f
``kalausi_rhc/5_3_eco.odb``        d61053b46fa62b47
``kalausi_rhc/6_final.odb``        0b06b87d75cb7b36
``kalausi_rhc/6_final.v``          326bc79596918b36
``kalausi_rhc_eco/6_final.odb``    a693ec3fc641af7b
``kalausi_rhc_eco/6_final.def``    5bff395939d3cbaa
=================================  ================

Loop latency
------------

Release 1.1 counted every clock cycle from a producer's history read to its consumer's
five-term sum. In the ``stalls`` run a gap of up to 4 cycles in which the source offered
no word could fall between the two issues, and the check read 17 cycles and stood as a
listed miss. The consumer cannot be summed before its dose arrives, and the pipeline
never stops, so those cycles measure the source. The specification now leaves them out
(``dose_valid`` low while ``dose_ready`` is high) and counts every other cycle, the
drain and any cycle in which the design holds ``dose_ready`` low among them.

A recorder bound to the dose port marks each cycle that the source left empty, and the
checker matches the lane's cycles to the port's by the fixed distance from a transfer to
slot A's history read, which it checks in every cycle. Figures of ``make latency``::

    workload: latency: worst 13 cycles over 960512 deposits, source gaps left out; 0 had a source gap between the two issues
    workload: latency: every cycle counted, worst 13 cycles, no limit; source gaps up to 0 cycles
    stalls: latency: worst 13 cycles over 79856 deposits, source gaps left out; 48972 had a source gap between the two issues
    stalls: latency: every cycle counted, worst 17 cycles, no limit; source gaps up to 4 cycles

The 48,972 uses with a source gap are exactly those that release 1.1's checker counted
as waiting for input, so every idle cycle of the ``stalls`` run is the source's. The
``latency`` row left ``signoff/pending``, and ``make latency-listed`` went with it.

The bad cases, run by ``make bad-cases`` in whole-9 and by CI:

==================  =========================================================  =====================
case                damage                                                     result
==================  =========================================================  =====================
``latency-bad``     one more register before the requantizer                   deposit missed the sum
``latency-held``    ``dose_ready`` held low two cycles after step 2's last     15 cycles in 32
                    word with step 3's first word offered, no drain            deposits, FAIL
``latency-late``    one lane, a source gap of 1 or 2 cycles before row 1       13 cycles (14 and 15
                                                                               every cycle)
==================  =========================================================  =====================

``latency-held`` is the design's own hold, so its two cycles count. The bench fails any
low ``dose_ready`` inside a step at once, before a sum could show the latency, so the
held cycles sit at the step boundary, where slot B is still issuing its last block of
step 2 and the eight deposits of slot A's row 3 in that block reach row 4's sums two
cycles late in each lane. A bench copy whose recorder counted the lane's drain cycles as
transfers failed the checker's cycle matching, in a run by hand::

    BENCH FAIL latency: slot A did not issue, but the source transferred a word 3 cycles before (test gap2, cycle 676)

Lane pipeline in the specification
----------------------------------

The specification's table put the registered record at T10 and the SRAM write at T11,
and the RTL has them at T9 and T10, with the same 13-cycle loop. A trace of one beamlet
and its south neighbour through two lanes joined by the top's edge pipes, built from the
frozen RTL with Verilator and not kept, gave each row (producer read at cycle 679, record
at 688, bank write edge at 689, consumer's sum at 692). The derived numbers were checked
in the same trace with input gaps of 0 to 4 cycles:

- The slot keeps each record in its T9, T10 and T11 registers, which serve consumers 8 to
  10 cycles behind, whose T2 falls at the producer's T10 to T12. The consumer 10 cycles
  behind reads on the write edge, where the bank returns the old record (the SRAM model
  in Icarus returned the old word on one edge and the new one on the next), and one 11
  cycles behind reads the new record from the bank.
- The north deposit enters its consumer's sum at the producer's T13, as before.
- Eastward edge records wait at least 12 cycles in the receiving lane's west carry, and a
  westward record is replaced 13 cycles after its last use, in all eight rows.
- A configuration write meets the north weight at T3, one cycle after the other kernel
  weights, which the interface notes now say.

Top synthesis
-------------

The rule in ``mk/top.mk`` asked ORFS for ``do-yosys-canonicalize`` and ``do-yosys`` in
one call, which failed whole-6 and whole-7. With eight job slots, by hand at 6bfae1f::

    ERROR: File `.../results/asap7/kalausi_rhc/base/1_1_yosys_canonicalize.rtlil' not found or is a directory
    make[1]: *** [Makefile:268: do-yosys] Error 1

The rule now makes two calls, and ``make -j8 synth-kalausi_rhc`` wrote a netlist equal to
whole-8's apart from its source paths, and a ``1_synth.odb`` with whole-8's checksum
(ffdaccdd28da23ad) when given whole-8's partition abstracts. whole-9 then built the top
inside ``make signoff`` at four job slots with no one-job setting, and every database
above matched.

Verdicts
--------

The sign-off runs of ``make signoff`` ended::

    SIGNOFF PASS rhc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rhc_coarse: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN kalausi_rhc (not signed off): 26 passed; open: ir, parasitics; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN kalausi_rhc-eco (not signed off): 28 passed; open: parasitics; not applicable: lock, antenna, rebuilt, faults, record
    2 of 27 steps failed

The two failed steps are the two top sign-off runs, which count as failed on SIGNOFF
OPEN. The latency step, which failed in whole-8 on its listed miss, passes.

The release runs ended::

    SIGNOFF PASS rhc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rhc_coarse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL kalausi_rhc (not signed off): 27 passed; failed: ir, parasitics; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL kalausi_rhc-eco (not signed off): 29 passed; failed: parasitics; not applicable: lock, antenna, rebuilt, faults

Every figure and item text of the four sign-off runs equals whole-8's but for the build
folder's path. The ECO's configuration passes its static IR (VDD 1.54%, VSS 1.64%),
frozen and goals. Release 1.0's top reads 4.67% VDD and 5.06% VSS, the miss of that
database that its pending row now states, and both tops keep the eight ``tx_serial``
nets open in parasitics, a fault of the check.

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

Setup is at SS and hold at FF, from each configuration's sign-off run.

Own checks
----------

=======================  ==================================================================
own check                whole-9
=======================  ==================================================================
flat timing, ECO's top   PASS, func SS +8.4 / +29.3 ps, FF +231.4 / +6.0 ps, shift SS
                         +732.6 / +25.3 ps, FF +795.5 / +6.0 ps (setup / hold)
flat timing, 1.0's top   PASS, as in whole-8
PHY interface            SS +598.8 / +104.4 ps, FF +717.9 / +41.9 ps on both tops
PHY supply-pin IR        VDD 0.736%, VSS 0.857% on both tops
top IR (spread loads)    VDD 1.456%, VSS 1.718% on release 1.0's top, for its pending row
scan flush               every chain of the three levels, and of the ECO's top
reset X check            pass
latency                  PASS, 13 cycles in ``workload`` (960,512 north terms) and in
                         ``stalls`` (79,856), source gaps left out; 13 and 17 with every
                         cycle counted
SLVT share               lane 10.1%, coarse 7.6%, top 2.4%
utilization              lane 66.6%, coarse 62.1% (56% at the floorplan)
serial ports             8 of 8 on their PHY pins, on both tops
clock skew               reported for every level, mode and corner
bad cases                every own check failed on its bad input, ``latency-held`` at 15
                         cycles in 32 deposits among them
=======================  ==================================================================

Hand-off
--------

``make handoff``, run after ``make signoff`` as an invocation of its own, found every
stage and view up to date and wrote the hand-off set, with the ECO's top::

    handoff: 75 files in build/handoff, made from e4448b7

The sign-off runs' ``--record`` wrote ``runs/signoff.csv`` with the same content as
whole-8's, so the committed file stands unchanged. ``runs/reports/whole-9_signoff.txt``
keeps the step summary, the IR and open items of both top configurations and the
verdicts.

Times
-----

``make signoff`` took 2 h 8 min, its first 12 minutes beside a CI run of the same
commit. The lane built in 4,263 s and the coarse partition in 1,567 s, side by side. The
top built in 1,040 s once the lane was done, and the ECO with its GDS and extraction in
59 s. The sign-off runs took 1,228 s (lane), 836 s (coarse), 2,039 s (release 1.0's top)
and 2,075 s (the ECO's), the two tops side by side. The latency step took 97 s and the
bad cases 233 s.

Left unchecked
--------------

- The parasitics of the eight abutted serial nets, a fault of the check, on both top
  configurations, tried again with signoff 1.6d in this run. ``make serial-ports`` and
  ``make eco-serial-ports`` stand in.
- Timing, power and IR rest on the SRAMs' abstract, typical-only views, and are
  estimates.
- The drc check samples the top's windows and leaves the rest unchecked, and does not
  judge the markers of the rules that stock blocks break too.
- The lock check is not applicable in the clone, because no locked limits lie beside it.
  It passes in the project's own checkout.
- The latency checker's cycle matching was seen failing on a bad input in a run by hand
  only. After the release, ``make latency-unmatched`` runs that case in CI and in
  ``make bad-cases``. The edge exchange margins were traced on two lanes, not on the
  full top.
