Release 1.7: whole run whole-19
===============================

whole-19 is the build of release 1.7. Commit f2f20bd was cloned into an empty folder
with an empty build folder (a link to a folder under ``/var/cache``), and with an empty
``HOME`` one call of ``make signoff SIGNOFF_PARALLEL=4`` built every level from synthesis
and ran every sign-off step. The same build then ran ``make handoff`` and ``signoff run
--release`` on each configuration, each with an ``--out`` of its own. The trials ran
beside it, so its times are longer than an idle machine's.

Release 1.7 adds spare cells at every level (``runs/spare_cells.rst``):

- The spares stage (``flow/common/spares.tcl``) runs after the scan stitch and puts
  clusters of 17 cells on a 30 um pitch, with more over the control logic, fixed and
  ``dont_touch``, inputs tied in the cluster and outputs open. The stages after it moved
  up by one number.
- The tree stages mark the spare flops ``dont_touch`` once the trees are built. The scan
  order's clean-up of buffers that drive nothing and the ECO's driver sizing leave
  ``dont_touch`` cells alone.
- ``make spares`` (``scripts/spares.tcl``) reports and checks the spares of each level on
  its final database and is a step of ``make signoff``. Its bad cases (a floating input
  and a driven net, and a lane without spares) are in ``bad-cases``. The CI floorplan
  check counts the fixed spares on the placed partitions.
- The placement, tree and final reports give the spares apart from the other cells.

Databases
---------

The partitions' databases equal the trial spares-1's, which ran the same stages from
whole-18's scanned placements. Checksums are the first 16 hex digits of SHA-256.

=================================  ================  ==============================
file                               SHA-256           equal to
=================================  ================  ==============================
``rhc_lane/3_2_scan.odb``          0564e5e7dab77de9  whole-18
``rhc_lane/3_3_spares.odb``        38023173b428eabd  spares-1
``rhc_lane/4_cts.odb``             2dbb121b2d919e23  spares-1
``rhc_lane/5_route.odb``           27c3af5fca0431b7  spares-1
``rhc_lane/6_final.odb``           7c3b7f06b491b0e9
``rhc_lane/6_final.v``             566dab07444f860d
``rhc_coarse/6_final.odb``         2c8280dd5a944e6b  spares-1
``rhc_coarse/6_final.v``           0de59a6d1fdb7e4e
``kalausi_rhc/6_final.odb``        8877ff9319a94cd0
``kalausi_rhc/6_final.v``          955c0d491c23fe32
=================================  ================  ==============================

Verdicts
--------

The steps of ``make signoff`` ended::

    FAIL  signoff-rhc_lane           1632 s  SIGNOFF FAIL rhc_lane (not signed off): 25 passed; failed: clocks
    PASS  signoff-rhc_coarse         1132 s  SIGNOFF PASS rhc_coarse: 26 passed
    FAIL  signoff-kalausi_rhc        2372 s  SIGNOFF FAIL kalausi_rhc (not signed off): 26 passed; failed: levels; open: parasitics
    PASS  spares                       83 s  PASS  kalausi_rhc: every spare placed, fixed and dont_touch, its inputs tied in its cluster, no output connected
    PASS  flat-timing                 668 s  flat timing: PASS in shift at the fast corner

    FAIL  bad-cases                   747 s  grep '^FAIL  spare_c00_nand2x1_1/A is floating' build/checks/bad/spares.log
    3 of 21 steps failed

Every other step passed (``runs/reports/whole-19_signoff.txt``). Two of the bad cases
failed on the spares. The SLVT check's damage swaps every second cell to SLVT and
stopped on a spare (``ODB-0368 Attempt to change master of dont_touch instance
spare_c00_tielo``). The spares query on its damaged lane, whose inverter output joins
its cluster's low tie net and so loops through its own input, never left the power
estimate and was stopped after 12 minutes of CPU, so its log held no FAIL line. On main,
commit 6562cf3 makes the damage skip ``dont_touch`` cells and the query report power only
once the spares pass, and both bad cases then fail as they must on whole-19's databases
in 16 s. The lane fails one item::

    fail slew/func/TT: 66.476 ps (at most 60), u_slot_b.u_window.g_row[0].older[16]$_SDFFE_PN0P_/CLK; 12 of 6761 pins over

and the top's ``levels`` check reads the lane's FAIL. The cause, two attempts and the
fix that main now carries (commit 715b75e, lane SIGNOFF PASS in spares-3 on this build's
own routed lane) are in ``runs/spare_cells.rst``. No whole build has run the fix, so the
release keeps the miss, with a row in ``signoff/pending`` for the lane's slew and one for
the top's ``levels`` item. Equivalence, the RTL match, structure, crossings, the clocks'
tree and port skew items, the constraints and every scan flush pass at every level with
the spares in the final netlists.

Spares
------

``make spares`` on the final databases:

===========  ========  ======  ====================  ==================  ===================
level        clusters  spares  farthest cell (99%)   leakage at TT       flop clock pins
===========  ========  ======  ====================  ==================  ===================
rhc_lane     31        527     29.3 um (24.7 um)     0.06 uW             69.3 uW
rhc_coarse   16        272     35.1 um (25.4 um)     0.03 uW             35.8 uW
kalausi_rhc  12        204     206.7 um (203.0 um)   0.02 uW             27.0 uW
===========  ========  ======  ====================  ==================  ===================

With four lanes the die holds 2,584 spares, which leak 0.29 uW and draw 0.34 mW at their
flops' clock pins, both inside the sign-off power of each level. The top's farthest
cells are the register port's registers in the channel between lanes 0 and 1, where no
cluster may go. The top holds two more clusters than in spares-1, since its placement
read whole-19's partition views rather than whole-18's.

Before and after
----------------

Setup at SS, hold at FF, both in ``func``, from the sign-off runs unless named.

=====================================  ==================  ==================  ==================
figure                                 whole-18            spares-1 (trials)   whole-19
=====================================  ==================  ==================  ==================
spares (lane, coarse, top)             none                527, 272, 170       527, 272, 204
farthest cell (lane, coarse, top)      -                   28.7, 31.2, 205.2   29.3, 35.1, 206.7
placed cells with spares, lane         47,570              48,097              48,097
utilization at placement, lane         59.5%               59.9%               59.9%
cells after routing, lane              53,136              53,820              53,820
cells after routing, coarse            26,870              27,131              27,131
cells after routing, top               8,683               -                   9,355
utilization, lane / coarse (final)     64.4% / 60.8%       64.9% / 61.0%       64.9% / 61.0%
GR overflow, every level               0                   0                   0
lane setup / hold                      +11.5 / +9.2 ps     +10.5 / +7.8 ps     +10.5 / +7.8 ps
lane clock pins at TT                  46.1 ps             66.5 ps             66.5 ps (fail)
lane port skew at SS                   16.8 ps             35.9 ps             35.9 ps
coarse setup / hold                    +11.1 / +7.3 ps     -                   +18.5 / +8.2 ps
coarse port skew, clock pins           20.1, 44.0 ps       -                   29.8, 47.8 ps
top setup / hold                       +54.0 / +8.6 ps     -                   +43.1 / +14.1 ps
top port skew, clock pins              37.5, 40.8 ps       -                   35.3, 48.8 ps
top hold before tree repair (func)     -52.8 ps            -                   -48.3 ps
top hold buffers                       1,291               -                   1,664
flat func SS setup / hold              +11.5 / +20.4 ps    -                   +14.5 / +22.5 ps
flat func FF setup / hold              +230.0 / +7.7 ps    -                   +211.7 / +5.9 ps
flat shift SS / FF (setup / hold)      +680.4 / +20.4,     -                   +683.4 / +22.5,
                                       +764.5 / +7.7 ps                        +770.8 / +5.9 ps
PHY SS setup / hold                    +625.8 / +107.2 ps  -                   +637.6 / +99.7 ps
PHY FF setup / hold                    +736.6 / +43.3 ps   -                   +742.0 / +38.4 ps
PHY supply pins VDD / VSS              0.736 / 0.857%      -                   0.736 / 0.857%
IR top / lane / coarse                 1.17, 0.66, 0.37%   -                   1.17, 0.64, 0.42%
top IR, spread loads (VDD / VSS)       1.302 / 1.420%      -                   1.244 / 1.262%
power (die, TT, workload)              398.04 mW           -                   398.96 mW
SLVT lane / coarse / top               10.8 / 8.3 / 2.5%   -                   10.6 / 8.1 / 2.2%
=====================================  ==================  ==================  ==================

Slacks and margins that fell
----------------------------

Every level's placement and tree changed: the spares stage legalizes the whole design
before repair, and the spare flops join each level's ungated ``clk`` tree.

- Lane port skew at SS, 16.8 to 35.9 ps (limit 47.05). The lane's 31 spare flops hang on
  the ungated ``clk_regs`` subtree with the port registers, so the tree stage balanced
  433 ungated sinks instead of 400, and its port registers came out within 36.5 ps of
  the mean at FF where whole-18's were within 21.5 ps. The worst is
  ``u_banks.cfg_ready``, 35.9 ps before the mean. The coarse partition's rose from 20.1
  to 29.8 ps for the same reason (``heat_value_q[51]``).
- Clock pin slew at TT: the lane's leaf above (46.1 to 66.5 ps), the coarse partition's
  ``u_accumulator.pick[13]`` (44.0 to 47.8 ps) and the top's
  ``u_reorder_control.release_seen`` (40.8 to 48.8 ps). The top's spare flops lengthened
  its ungated tree's longest net from 157.6 to 223.1 um (``clknet_1_0_0_clk``).
- Top setup at SS, +54.0 to +43.1 ps, on ``u_clocking.u_core_reset_sync.rst_n`` to
  ``u_registers.u_write_gate.u_icg_group2/ENA``, the enable of a clock gate clone that
  the placement stage makes for each group of the gate's registers. The path was not
  traced further.
- Top output setup at SS, +117.7 to +97.8 ps, ``u_coarse/scan_out[0]`` to ``scan_out[2]``.
- Flat func FF setup, +230.0 to +211.7 ps, now ``scan_in[0]`` to
  ``u_reorder_control.u_release_sync.stage1``.
- PHY hold, SS +107.2 to +99.7 ps and FF +43.3 to +38.4 ps, now from
  ``u_framer.tx_data[34]`` (whole-18: ``tx_data[11]``), against 25 ps of hold at the pins.
- Lane setup and hold fell by 1.0 and 1.4 ps, and flat FF hold by 1.8 ps, on
  ``u_lane0/u_collect.g_gray[1].half_addr[4]`` to ``g_reorder[0].u_bank.hold_addr[4]``.

The top's hold buffers rose from 1,291 to 1,664, and its hold before the tree's repair
improved from -52.8 to -48.3 ps (154 endpoints, ``make scan-hold-kalausi_rhc``).

Release runs
------------

``signoff run --release`` on each configuration, after ``make handoff`` (75 files,
``handoff: 75 files in build/handoff, made from f2f20bd``), ended::

    SIGNOFF FAIL rhc_lane (not signed off): 26 passed; failed: clocks
    SIGNOFF PASS rhc_coarse: 27 passed
    SIGNOFF FAIL kalausi_rhc (not signed off): 27 passed; failed: parasitics, levels

The top's record check passed 16 of 16 items. The hand-off netlists carry every spare:
``rhc_lane.v`` 527 instances and 62 tie nets named ``spare_*``, ``rhc_coarse.v`` 272 and
32, ``kalausi_rhc.v`` 204 and 24, and the GDS of each level passes LVS against its netlist
with them. The partitions' LEF pins are checksum-equal to whole-18's (the obstruction
shapes differ with the routing), and their Liberty pins are the same with capacitances
within 1.7 fF of whole-18's.

Not run or not checked
----------------------

- The lane ECO's leaf split (commit 715b75e) ran on spares-1's lane alone, which equals
  whole-19's through the detailed route. No whole build has run it, and the top was not
  rebuilt on that lane.
- The hold-buffer classes of whole-18's record were not rerun for the partitions.
