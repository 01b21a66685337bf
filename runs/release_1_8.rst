Release 1.8: whole run whole-20
===============================

whole-20 is the build of release 1.8. Commit 95c231c was cloned into an empty folder
with an empty build folder (a link to a folder under ``/var/cache``), and with an empty
``HOME`` one call of ``make signoff SIGNOFF_PARALLEL=4`` built every level from synthesis
and ran every sign-off step. The same build ran ``signoff run --release`` on the two partitions'
configurations, each with an ``--out`` of its own. CI ran beside it for
its first 35 minutes.

Release 1.8 mends two faults of the register port, one of the reference clock's route,
and holds the pending list to what its rows name. The partitions' RTL, constraints and
flow are those of release 1.7 with the lane ECO's leaf split (commit 715b75e).

Register port
-------------

A request that the host dropped after the port had taken it still executed, and its
acknowledge came back some cycles later. ``reg_ack`` was set at every finish and fell only
while ``reg_req`` was low, so a next request raised in time with the host rule took that
acknowledge as its own, with the dropped request's read data, and was itself never taken.
The port now records whether the request in flight was high at every edge since it was
taken, and a finish raises ``reg_ack`` only then. The next request waits for the ``clk``
side's acknowledge to fall and gets exactly one ``reg_ack``.

The bench's ``reg_drop`` run sweeps drops after 1 to 3 edges and next requests 1 to 6
edges after the drop, for a write after a write, a read after a write and a read after a
read. On the release 1.7 RTL and on ``tests/cases/reg_drop/ack_to_next.patch`` it fails in
its first case::

    BENCH FAIL next write returned 00000100, the word of the dropped request, expected COARSE_KERN 00081c40 (test reg_drop, write from reg_clk edge 1 dropped at edge 2, next write raised for edge 3, cycle 416)

and on the present RTL it prints::

    reg_drop: dropped write, next write: 18 cases, one reg_ack each, at reg_clk edge 4 to 8 of the next request, LEVEL_ENERGY written, COARSE_KERN written

Held crossing data
------------------

Three registers without a reset that the other clock reads as held data had clock gates
opened by the reset (``execute | ~rst_n`` and the like): the ``clk`` side's read data
``cross_rdata``, the port's request fields and the reorder halves' step numbers. A reset
reloaded them in every cycle while the other clock could be taking them. The gates now
open on the load alone.

The checker of ``make crossing-hold`` (``tb/rhc_reg_crossing_check.sv``, bound into the
RTL) found one more way for ``cross_rdata`` to move. A read executed just before a short
core reset had its acknowledge cleared by the reset and executed again after it, 0.7 ns
before the ``reg_clk`` edge that took the first word (``the port took 00000100 at finish,
but its acknowledge crossed with 0000a1be``). The request synchronizer and ``cross_ack``
now have no core reset, and ``execute`` needs ``rst_n``, so an executed request keeps its
acknowledge until the port drops it. In ``read_core_reset`` 21 of the 24 core resets over
a read now return the value before the reset and 3 the reset value (14 and 10 with the
acknowledge cleared by the reset).

Reference clock
---------------

The PHY's LEF had ``phy_refclk`` on its north, core-side edge, and the top placed the port
on the south die edge west of the PHY, so the net climbed the PHY's west side and ran along
its north edge, about 90 um of unchecked wire on M1 to M7. The LEF now has the pin on the
serial side at x = 76.8 um, and the top places the port over it (x = 234.0 um on the die's
south edge), as for the serial ports. The net has no wire. ``make serial-ports`` checks
nine ports, and CI runs it on the top's pin placement.

Pending rows
------------

``make pending-scope`` (``scripts/pending_scope.py``) reads each level's ``report.json``
and fails when a failing item under a pending row lists a net or pin that the row's reason
does not name. The parasitics row now names its nine nets.

Databases
---------

The partitions' inputs are release 1.7's but for the lane ECO, and they rebuilt exactly.
Checksums are the first 16 hex digits of SHA-256.

=================================  ================  ==============================
file                               SHA-256           equal to
=================================  ================  ==============================
``rhc_lane/3_2_scan.odb``          0564e5e7dab77de9  whole-19
``rhc_lane/3_3_spares.odb``        38023173b428eabd  whole-19
``rhc_lane/4_cts.odb``             2dbb121b2d919e23  whole-19
``rhc_lane/5_route.odb``           27c3af5fca0431b7  whole-19
``rhc_lane/6_final.odb``           4bc9e04a76822ec9
``rhc_lane/6_final.v``             2fe6d5656604e5a2
``rhc_coarse/6_final.odb``         2c8280dd5a944e6b  whole-19
``rhc_coarse/6_final.v``           0de59a6d1fdb7e4e  whole-19
=================================  ================  ==============================

The lane's ECO split the leaf that set the slew in release 1.7::

    eco: clknet_3_2_0_u_slot_b.u_window.g_row\[0\].carry_clk split, 9 of 17 sinks to clkbuf_3_2_0_u_slot_b.u_window.g_row\[0\].carry_clk_split

==========================  ==================  ==================
lane figure                 whole-19            whole-20
==========================  ==================  ==================
verdict                     FAIL (clocks)       PASS
clock pins at TT            66.5 ps (12 over)   47.8 ps
setup at SS                 +10.5 ps            +4.0 ps
hold at FF                  +7.8 ps             +7.9 ps
port skew                   35.9 ps             35.9 ps
IR                          0.64%               0.64%
placed cells                53,820              53,823
power                       67.4 mW             67.4 mW
==========================  ==================  ==================

The lane's worst setup slack fell from +10.5 to +4.0 ps with the split, as in the trial
spares-3 on the same routed lane. The path was not traced in this run.

Verdicts
--------

The top's sign-off run was still running when this record was written, 57 minutes after it
started, so the steps after it had not run. The steps that had ended::

    PASS  reset-xcheck                 27 s  RESET XCHECK PASS
    PASS  crossing-hold               186 s  reg_reset_window: crossing hold: 144 read words, 176 requests, 0 step numbers held, 0 changes
    PASS  latency                     218 s  stalls: BENCH PASS
    PASS  build-rhc_coarse           4036 s  7_views_fast: done in 53 s
    PASS  scan-flush-rhc_coarse       163 s  scan flush: simulated in 134 s
    PASS  signoff-rhc_coarse         1741 s  SIGNOFF PASS rhc_coarse: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, f
    PASS  build-rhc_lane             9882 s  7_views_fast: done in 72 s
    PASS  scan-flush-rhc_lane         257 s  scan flush: simulated in 228 s
    PASS  signoff-rhc_lane           2277 s  SIGNOFF PASS rhc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, fau
    PASS  build-kalausi_rhc          3254 s  7_extract_coarse: up to date
    PASS  scan-flush-kalausi_rhc       23 s  scan flush: simulated in 8 s
    PASS  utilization                   6 s  utilization: rhc_coarse 61.0% final against 56.0% at the floorplan (+5.0 points)
    PASS  slvt-share                   13 s  slvt share: kalausi_rhc 2.6% (235 SLVT, 5696 RVT, 3162 LVT of 9093 cells), at most 28%, PASS
    PASS  phy-interface                45 s  phy interface: fast hold  worst    42.5 ps over 40 pins
    PASS  spares                      120 s  PASS  kalausi_rhc: every spare placed, fixed and dont_touch, its inputs tied in its cluster, no outp
    PASS  serial-ports                  3 s  serial ports: 9 of 9 ports on their PHY pins PASS
    PASS  clock-skew                  345 s  clock skew: kalausi_rhc shift fast clk      1767 sinks, insertion delay  190.4 min  390.7 mean  458.
    PASS  flat-timing                1130 s  flat timing: PASS in shift at the fast corner

The top's sign-off report gives two misses::

    FAIL  electrical   7 of 13 items passed, 450 s
            fail slew/func/SS: 1 pins over; worst wire2576/A 0.3345 ns (at most 0.32)
    OPEN  parasitics   0 of 3 items passed, 445 s
            fail SS: 9 of 10143 loaded nets have no or partial parasitics (unrouted or open?): phy_refclk, tx_serial_n[0], tx_serial_n[1], tx_serial_n[2], tx_serial_n[3] and 4 more

``wire2576`` is a BUFx24 that the top's repair put in the centre column at y = 99 um. Its
input net (``net2575``) has one driver, the repair buffer ``wire2577`` near the north
edge at y = 214 um, so about 114 um of wire sets the slew at every corner (329 ps at FF).
Release 1.7's top had no such pin. The net was not traced to its source, and no ECO ran
on it in this session. It stands in ``signoff/pending`` with its figures.

The parasitics item now lists nine nets, ``phy_refclk`` among them, as the reference clock
joins the PHY by abutment like the serial ports. The check prints the first five names and
a count. ``scripts/pending_scope.py`` as committed at 95c231c reads a shortened list as
one it cannot judge, so its step would fail on this item. The script now judges such an
item by the names it gives and by its count, which the row must state ("9 nets"), and
reads the electrical item's form (a count and the worst pin). It was run only on items
typed from the run's log, where it passes on ``signoff/pending`` and fails on
``tests/cases/pending_scope_bad/pending``. It has not run on whole-20's report, which was
not written when this record was made.

Top figures
-----------

Figures from the steps that had ended (own checks on the top's final database):

====================================  ==================  ==================
figure                                whole-19            whole-20
====================================  ==================  ==================
flat func SS setup / hold             +14.5 / +22.5 ps    +4.0 / +26.6 ps
flat func FF setup / hold             +211.7 / +5.9 ps    +230.4 / +8.1 ps
flat shift SS setup / hold            +683.4 / +22.5 ps   +707.8 / +26.6 ps
flat shift FF setup / hold            +770.8 / +5.9 ps    +778.8 / +8.1 ps
PHY SS setup / hold                   +637.6 / +99.7 ps   +625.4 / +107.3 ps
PHY FF setup / hold                   +742.0 / +38.4 ps   +735.3 / +42.5 ps
top SLVT share                        2.2%                2.6%
top cells                             9,355               9,093
top spares                            204 in 12 clusters  170 in 10 clusters
serial-side ports on their PHY pins   8 of 8              9 of 9
====================================  ==================  ==================

The flat SS setup figure is the lane's own path (+4.0 ps). The top's spares are fewer
because its control logic, over which the denser tiles go, moved with the new RTL.

Not run or not checked
----------------------

- The top's sign-off run had not ended, so its verdict, its IR and power figures, and the
  steps after it (``pending-scope``, ``phy-supply-ir``, ``top-ir``, ``bad-cases``) are not
  in this record. ``make handoff`` had not run. The top's release run was not run. The partitions'
  release runs ran ``SIGNOFF PASS rhc_lane: 27 passed`` and ``SIGNOFF PASS rhc_coarse: 27 passed``.
- The top's slew miss was not traced past the two repair buffers.
- The hold-buffer classes of whole-18's record were not rerun.
- Mutant survivors are as in release 1.7.
