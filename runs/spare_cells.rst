Spare cells: spares-1
=====================

Release 1.7 adds spare cells at every level, so that a late fix can be made in metal
alone. The mix, count and pitch are derived in the floorplan notes (Spare cells). This
record covers the trials that decided the stage, before the release build whole-19
(``runs/release_1_7.rst``).

Stage
-----

The spares stage (``flow/common/spares.tcl``) runs after the scan stitch. It cuts the
core into 30 um tiles, puts a cluster of 17 cells at the centroid of every tile with
enough cells, adds clusters on a 15 um pitch over the control logic, keeps every
centre out of the macro halos (and at the top out of the channels and the PHY's halo),
ties every input to the cluster's own tie cells, legalizes with ``detailed_placement``
and fixes the spares. The stage numbers after it moved up by one (``3_4_repair`` and
``3_5_report`` in the partitions, ``3_4_detail_place`` at the top).

Trials
------

spares-1 ran the new stage and the rest of the flow on whole-18's own databases after
the scan stitch (``rhc_lane/3_2_scan.odb``, ``rhc_coarse/3_2_scan.odb`` and
``kalausi_rhc/3_2_scan_stitch.odb``, the top with whole-18's partition views), in a
scratch build folder, the partitions at 4 threads each and the top at 4. The partitions'
synthesis reran there, because the stage stamp holds the build folder's path, and gave
the same netlists, so their floorplan and placement stages stayed up to date.

The first tree stage failed at all three levels::

    [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance spare_c15_sdfhx1_1
    Error: cts.tcl, 51 ODB-0370

The tree builder moves every clock pin onto its leaves, and the spares stage had marked
the spare flops ``dont_touch`` already. The stage now fixes the flops but marks them
only at the end of each tree stage, before its timing repair. The top's stage also
moves clock pins after the builder (``cts.tcl``, 133), so the mark goes after all of
that work.

=========================================  ===============  ===============  ==============
figure                                     rhc_lane         rhc_coarse       kalausi_rhc
=========================================  ===============  ===============  ==============
clusters (on the pitch + control)          31 (20 + 11)     16 (13 + 3)      10 (9 + 1)
spare cells                                527              272              170
legalized within (um of their sites)       1.45             1.17             0.51
farthest cell at placement (um)            28.7             31.2             205.2
utilization at placement, whole-18         59.9%, 59.5%     57.7%, 57.4%     7.1%, 7.0%
setup at placement, whole-18 (ps)          -23.0, -22.9     +4.0, +3.8       +50.8, -1.9
GR overflow                                0                0                0
setup at GR before repair, whole-18 (ps)   -98.5, -95.7     +13.6, -17.4     -
setup at GR after repair, whole-18 (ps)    -7.9, -11.5      +1.2, +3.1       +33.1, +13.2
hold at FF at GR, whole-18 (ps)            +10.1, +14.3     +15.0, +14.9     +14.6, +15.1
hold buffers added at GR, whole-18         1,018, 1,075     456, 478         714, 784 (all)
=========================================  ===============  ===============  ==============

The top's figure of 205 um is the register port's registers in the channel between
lanes 0 and 1, which no cluster may enter. At the top, the spare flops join the
ungated ``clk`` tree across the centre column. The tree came out 21 ps earlier at FF
(register mean 349.5 ps against 370.8 ps), and its longest net grew from 157.6 um to
197.0 um (``clknet_3_4_0_clk_regs``), with skew at FF of 30.3 ps against 27.8 ps after
the tree and 53.8 ps against 44.6 ps at global route. The partitions' clock pins moved
earlier by about as much, so the partitions' lag behind the top's registers stayed
within a few ps. The global-route figures met the release's conditions at every level,
so the release build started from them.

Logic checks
------------

Before the release, the spares were put into copies of whole-18's final partitions
(fill taken out, the spares stage run on the routed database) and the sign-off
command's logic checks run on them:

- ``rhc_coarse``: equiv, rtl, structure and crossings passed (SIGNOFF PARTIAL, 4 passed).
- ``rhc_lane``: equiv, structure and crossings passed (3 passed).

So a spare gate with tied inputs and an open output, and a spare flop on the clock,
counts as neither unread logic, a constant output nor a crossing. ``signoff run
--early`` on the coarse trial's placed database passed constrained, sdc, exceptions and
the tap rule, so the clocked spare flops leave no unclocked register or unconstrained
endpoint. The clocks check and the scan flush need the whole build and were run there.

Lane port paths in the flow and at sign-off
-------------------------------------------

Release 1.6 left open whether the lane's flow and sign-off, which had differed by 6 to
11 ps on port paths, differ for the same reason as the top's. This was answered from
whole-18's reports and scripts, with no lane build. The answer is partly. Both sides
read the same SDC, derates, port driver and load, count from ``at_mean_arrival clk``
over the same 6,730 registers, give port paths no common-path credit, and in the final
report read the same extracted SPEF. Internal paths agree to 0.05 ps. The difference
is the register that ``at_mean_arrival`` picks:

- The flow sources the SDC before any parasitics are read and with two (ECO) or three
  (final report) corners loaded, so it picks the register nearest a wire-free mean over
  all corners, ``u_slot_a.correction_t8[3]``.
- Sign-off reads the SPEF first and runs one corner per session, and picks
  ``u_base.g_set[0].g_block[8].temperature[12]``, on the extracted SS mean of 321.3 ps.
- On sign-off's arrivals the flow's register lies 4.46 ps after the mean at SS, 3.51 ps at
  TT and 2.79 ps at FF.

======================================  ===========  ===========  ===================================
path (whole-18, ``func``)                flow (ps)    sign-off     flow's figure from
======================================  ===========  ===========  ===================================
``dose_stamp[10]``, setup at SS         +13.5        +18.1        final report
``edge_from_east_record[14]``, at SS    +15.0        +19.7        ECO's last report
worst setup at TT                       +92.2        +95.4        final report
worst setup at FF                       +133.0       +135.6       final report
======================================  ===========  ===========  ===================================

The gaps (4.6, 3.2 and 2.6 ps at SS, TT and FF) follow the reference's offsets, so the
cause is the same kind as the top's, a different reference register, but not the same
mechanism: the top's flow and flat timing counted from different register sets, while
the lane's count from the same set with and without wires. The flow is pessimistic on
input setup and, by the same offset, optimistic on output setup and input hold. The 6
to 11 ps came from lane-final-6, whole-10 and whole-12, which compared worst slacks
rather than one path, and whose databases are gone. The ECO's pair also differs in its
parasitics, since the ECO times changed nets on placement estimates. Not settled from
reading: the flow's wire-free arrivals are in no report, so its choice is inferred from
the order of its commands, and the ECO does not print its reference register.

Clock slew on a lane leaf: spares-2 and spares-3
------------------------------------------------

The lane of spares-1 was routed, taken through its ECO and signed off by the command
while whole-19 ran. It failed one item, and whole-19's lane, checksum-equal to it from
the tree stage through the detailed route, failed the same::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 66.476 ps (at most 60), u_slot_b.u_window.g_row[0].older[16]$_SDFFE_PN0P_/CLK; 12 of 6761 pins over

All 12 pins hang on one gated leaf, ``clknet_3_2_0_u_slot_b.u_window.g_row[0].carry_clk``
(a ``BUFx12`` and 17 sinks). Its driver and sinks stand where they stood in whole-18,
where the same leaf read 35.3 ps at TT. Its routed wire came out with 2.90 kOhm and
11.9 fF against 2.30 kOhm and 9.7 fF, and spare cluster ``c13`` sits among its sinks
(centre 82.6, 24.0 um). The slew is set by the wire, so it hardly changes with the corner:
54.4 ps at FF and 70.4 ps at SS after routing. The ECO sizes up a clock driver whose sinks
exceed 72 ps at SS, a stand-in for 60 ps at TT that came from a leaf set by its driver
(83.7 ps at SS, 62.9 ps at TT in lane-final-6), and it logged ``0 clock drivers over 72
ps``.

- spares-2 gave every clock net whose sinks read over 57 ps at the mean of FF and SS to
  the router again in the ECO. The ECO found this one net alone, and the new route read
  66.6 ps at TT, the same wire.
- spares-3 splits such a leaf in the ECO instead. The sinks farther from the driver than
  the median (9 of 17) move to a copy of the driver at their centre, fed from the
  driver's input. The lane's worst clock pin then read 47.8 ps at TT, and the lane's
  sign-off run gave SIGNOFF PASS (27 passed). Setup at SS fell from +10.5 ps (whole-19)
  to +4.0 ps at sign-off, on ``u_slot_b.g_descriptor[0].row[0]`` to
  ``u_slot_b.u_window.term_bin[3]``, whose wires the ECO's route changed. Hold at FF read
  +7.9 ps and the port skew 35.9 ps, as in whole-19. The flat timing setup at SS, which
  runs inside the lanes, would fall by as much.

Both ran on spares-1's lane, whose database is whole-19's up to the detailed route.
spares-3's change is commit 715b75e, after release 1.7. No whole build has run it, so
the release keeps the miss, listed in ``signoff/pending``.

spares-4 built the top in the same scratch folder on spares-3's lane and spares-1's
coarse partition (``make flat-extract`` at 8 threads) and ran the top's sign-off there.
Every check of the design passed (setup +20.3 ps on the same reset-synchronizer path as
whole-19's +43.1 ps, hold +11.5 ps, clock pins 56.2 ps at TT), and ``levels`` passed on
the lane. It failed ``levels`` on the coarse partition, whose sign-off report was copied
in from whole-19 and names whole-19's GDS, and ``record``, which compared its figures with
whole-18's rows in the scratch folder's ``runs/signoff.csv``. Both are artefacts of the
scratch folder, and flat timing was not run there, so spares-4 shows only that the top
builds and signs off on the split lane.
