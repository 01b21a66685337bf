Runs
====

One row per run that reached a stage worth keeping. Setup figures are at SS (0.63 V,
100 C) with 5% derates and 28 ps uncertainty, hold at FF. Clocks are ideal before the
clock tree. Figures that rest on the abstract SRAM views are estimates. A dash means
the stage did not measure it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GR overflow
     - DRC
     - Cell area (um2), utilization
     - Record
   * - lane-place-1
     - rhc_lane
     - placement
     - -89.6
     - -17,548
     - -
     - 45,609
     - -
     - 6,919, 60.4%
     - ``lane_placement.rst``
   * - lane-place-2
     - rhc_lane
     - placement
     - -0.6
     - -1.2
     - -
     - 0
     - -
     - 6,798, 59.6%
     - ``lane_placement.rst``
   * - coarse-place-1
     - rhc_coarse
     - placement
     - 0.0
     - 0
     - -
     - 17,411
     - -
     - 4,200, 58.5%
     - ``scan_stitch_overflow.rst``
   * - coarse-place-2
     - rhc_coarse
     - placement
     - +3.8
     - 0
     - -
     - 0
     - -
     - 4,125, 57.4%
     - ``scan_stitch_overflow.rst``
   * - top-place-1
     - kalausi_rhc
     - placement, stand-in partitions
     - +99.4
     - 0
     - -
     - -
     - -
     - 1,020, 7.9% of free area
     - ``top_placement.rst``
   * - top-place-2
     - kalausi_rhc
     - placement, early abstracts
     - +100.2
     - 0
     - -
     - 0
     - -
     - 1,026, 6.0% of free area
     - ``top_placement.rst``
   * - lane-final
     - rhc_lane
     - GDS, sign-off FAIL
     - -74.7
     - -2,051
     - +9.8
     - 0
     - 0
     - 7,663, 65.2%
     - ``partition_routing.rst``, ``lane_clock_tree.rst``
   * - coarse-final
     - rhc_coarse
     - GDS, SIGNOFF PASS
     - +12.4
     - 0
     - +8.3
     - 0
     - 0
     - 4,710, 62.2%
     - ``partition_routing.rst``
   * - top-cts
     - kalausi_rhc
     - clock tree
     - +25.0
     - 0
     - +15.0
     - -
     - -
     - -
     - ``top_clock_tree.rst``
   * - top-final
     - kalausi_rhc
     - assembled GDS, sign-off not run
     - +33.7
     - 0
     - -21.9
     - 0
     - 0
     - 8,711 cells
     - ``top_route.rst``
   * - lane-final-2
     - rhc_lane
     - GDS, sign-off FAIL
     - -38.1
     - -497
     - +6.9
     - 0
     - 0
     - 7,908, 66.8%
     - ``partition_port_hold.rst``
   * - coarse-final-2
     - rhc_coarse
     - GDS, SIGNOFF PASS
     - +19.1
     - 0
     - +3.7
     - 0
     - 0
     - 4,705
     - ``partition_port_hold.rst``
   * - lane-final-3
     - rhc_lane
     - GDS after the sizing ECO, flow's own extraction
     - -16.9
     - -39
     - +6.9
     - 0
     - 0
     - 7,908, 66.8%
     - ``partition_port_hold.rst``
   * - top-final-2
     - kalausi_rhc
     - assembled GDS, sign-off FAIL
     - +31.0
     - 0
     - -24.9 (shift)
     - 0
     - 185
     - 1,343 um2 own cells
     - ``top_signoff.rst``
   * - lane-final-4
     - rhc_lane
     - GDS, sign-off FAIL
     - -5.8
     - -
     - +1.9
     - 0
     - 0
     - 58,622 cells, 66.7%
     - ``partition_port_hold.rst``
   * - coarse-final-3
     - rhc_coarse
     - GDS, sign-off FAIL (port skew 56.2 ps)
     - met
     - 0
     - met
     - 0
     - 0
     - 29,164 cells, 62.1%
     - ``partition_port_hold.rst``
   * - lane-final-5
     - rhc_lane
     - GDS after the routed setup ECO, sign-off FAIL
     - -16.9
     - -142
     - +1.8
     - 0
     - 0
     - 7,901, 66.7%
     - ``port_skew_and_edges.rst``
   * - coarse-final-4
     - rhc_coarse
     - GDS, SIGNOFF PASS
     - +10.7
     - 0
     - +7.1
     - 0
     - 0
     - 29,198 cells, 62.1%
     - ``port_skew_and_edges.rst``
   * - top-final-3
     - kalausi_rhc
     - assembled GDS on lane-final-5 and coarse-final-4, sign-off FAIL
     - -15.4
     - -15
     - +9.0
     - 0
     - 0
     - 1,360 um2 own cells
     - ``port_skew_and_edges.rst``
   * - whole-1 (lane)
     - rhc_lane
     - ``make signoff`` at 9396533 from a clean clone, sign-off FAIL, equal to lane-final-5
     - -16.9
     - -142
     - +1.8
     - 0
     - 0
     - 7,901, 66.7%
     - ``port_registers_and_sizing.rst``
   * - whole-1 (coarse)
     - rhc_coarse
     - ``make signoff`` at 9396533, SIGNOFF PASS, equal to coarse-final-4
     - +10.7
     - 0
     - +7.1
     - 0
     - 0
     - 4,700 um2
     - ``port_registers_and_sizing.rst``
   * - whole-1 (top)
     - kalausi_rhc
     - ``make signoff`` at 9396533, sign-off FAIL, equal to top-final-3
     - -15.4
     - -15
     - +9.0
     - 0
     - 0
     - 1,359 um2 own cells
     - ``port_registers_and_sizing.rst``
   * - lane-final-6
     - rhc_lane
     - GDS with input port registers at their pins, sign-off FAIL (layout checks only)
     - -7.8
     - -36
     - +6.6
     - 0
     - 0
     - 7,880, 66.6%
     - ``port_registers_and_sizing.rst``
   * - lane-final-7
     - rhc_lane
     - GDS after the ECO with sizing and a 10 ps setup margin, SIGNOFF PASS
     - +1.1
     - 0
     - +5.5
     - 0
     - 0
     - 7,881, 66.6%
     - ``port_registers_and_sizing.rst``
   * - top-final-4
     - kalausi_rhc
     - assembled GDS on lane-final-6 with the sizing ECO, sign-off FAIL (no drc)
     - +20.3
     - 0
     - +4.2
     - 0
     - -
     - 1,432 um2 own cells
     - ``port_registers_and_sizing.rst``
   * - top-final-5
     - kalausi_rhc
     - assembled GDS on lane-final-7 and coarse-final-4, sign-off FAIL (no drc)
     - +21.7
     - 0
     - +6.6
     - 0
     - -
     - 1,440 um2 own cells
     - ``port_registers_and_sizing.rst``
   * - top-final-6
     - kalausi_rhc
     - assembled GDS with clock gate clones and scan flop sizing, sign-off FAIL (no drc)
     - +22.5
     - 0
     - +11.4
     - 0
     - 0
     - 1,412 um2 own cells
     - ``top_closure.rst``
   * - top-final-7
     - kalausi_rhc
     - assembled GDS with the heavier wire estimate at placement, sign-off FAIL (no drc)
     - -2.6
     - -2.6
     - +14.6
     - 0
     - 0
     - 1,567 um2 own cells
     - ``top_closure.rst``
   * - top-final-9
     - kalausi_rhc
     - detailed route with CUGR guides, stopped on 8 M6 shorts
     - +56.4
     - 0
     - -11.4
     - 13 (CUGR)
     - 8
     - -
     - ``top_closure.rst``
   * - top-final-11
     - kalausi_rhc
     - assembled GDS at commit aee523d's scripts, SIGNOFF PARTIAL (no drc)
     - +4.2
     - 0
     - +18.0
     - 0
     - 0
     - 1,566 um2 own cells
     - ``top_closure.rst``
   * - whole-2
     - all
     - ``make signoff`` at 51f777b from a clean clone, stopped after the partitions' builds
       and the coarse sign-off (SIGNOFF PASS); the lane's databases up to its ECO were equal
       byte for byte to lane-final-7's
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``top_closure.rst``
   * - whole-3 (lane)
     - rhc_lane
     - ``make signoff`` at aee523d from a clean clone, SIGNOFF PASS, equal to lane-final-7
     - +1.1
     - 0
     - +5.5
     - 0
     - 0
     - 7,881, 66.6%
     - ``top_closure.rst``
   * - whole-3 (coarse)
     - rhc_coarse
     - ``make signoff`` at aee523d, SIGNOFF PASS
     - +10.7
     - 0
     - +7.1
     - 0
     - 0
     - 4,700, 62.1%
     - ``top_closure.rst``
   * - whole-3 (top)
     - kalausi_rhc
     - ``make signoff`` at aee523d, SIGNOFF OPEN (ir and parasitics as faults of the check,
       one slew pin), equal to top-final-11
     - +4.2
     - 0
     - +18.0
     - 0
     - 0
     - 1,566 um2 own cells
     - ``top_closure.rst``
   * - top-final-13
     - kalausi_rhc
     - assembled GDS at commit bb58b35's scripts, SIGNOFF PARTIAL (ir and parasitics open as
       faults of the check, function group not run)
     - +0.5
     - 0
     - +17.4
     - 0
     - 0
     - 1,567 um2 own cells
     - ``top_closure.rst``
   * - whole-5 (lane)
     - rhc_lane
     - release 1.0: ``make signoff`` at bb58b35 from a clean clone, SIGNOFF PASS and
       release run PASS, equal to lane-final-7
     - +1.1
     - 0
     - +5.5
     - 0
     - 0
     - 7,881, 66.6%
     - ``release_1_0.rst``
   * - whole-5 (coarse)
     - rhc_coarse
     - release 1.0, SIGNOFF PASS and release run PASS
     - +10.7
     - 0
     - +7.1
     - 0
     - 0
     - 4,700, 62.1%
     - ``release_1_0.rst``
   * - whole-5 (top)
     - kalausi_rhc
     - release 1.0, SIGNOFF OPEN (ir and parasitics as faults of the check), equal to
       top-final-13
     - +0.5
     - 0
     - +17.4
     - 0
     - 0
     - 1,567 um2 own cells
     - ``release_1_0.rst``
   * - top-eco-1
     - kalausi_rhc
     - supply ECO on whole-5's top, 28 checks pass, sign-off IR VDD 1.54%, VSS 1.64%
       (was 4.67%, 5.06%), parasitics and record open
     - +0.5
     - 0
     - +17.4
     - 0
     - 0
     - 1,567 um2 own cells
     - ``top_supply_eco.rst``
   * - whole-6
     - all
     - make signoff at 58b8ca3: the top's build step failed at synthesis (ORFS job race),
       the ECO step rebuilt the top, the top's own checks that ran before it failed;
       databases equal to whole-5, the ECO's configuration SIGNOFF OPEN on parasitics
       alone
     - +0.5
     - 0
     - +17.4
     - 0
     - 0
     - as whole-5
     - ``release_1_1.rst``
   * - whole-7
     - all
     - make signoff at 58b8ca3 again: the same synthesis failure, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_1.rst``
   * - whole-8 (lane)
     - rhc_lane
     - release 1.1, SIGNOFF PASS, release PASS, equal to whole-5
     - +1.1
     - 0
     - +5.5
     - 0
     - 0
     - 7,881, 66.6%
     - ``release_1_1.rst``
   * - whole-8 (coarse)
     - rhc_coarse
     - release 1.1, SIGNOFF PASS, release PASS, equal to whole-5
     - +10.7
     - 0
     - +7.1
     - 0
     - 0
     - 4,700, 62.1%
     - ``release_1_1.rst``
   * - whole-8 (top)
     - kalausi_rhc
     - release 1.0's top as the ECO's start, SIGNOFF OPEN (ir and parasitics), equal to
       whole-5
     - +0.5
     - 0
     - +17.4
     - 0
     - 0
     - 1,567 um2 own cells
     - ``release_1_1.rst``
   * - whole-8 (ECO)
     - kalausi_rhc-eco
     - release 1.1's top, SIGNOFF OPEN (parasitics alone), IR VDD 1.54%, VSS 1.64%,
       equal to top-eco-1
     - +0.5
     - 0
     - +17.4
     - 0
     - 0
     - 1,567 um2 own cells
     - ``release_1_1.rst``
   * - top-synth-j8
     - kalausi_rhc
     - synthesis by hand with eight job slots: the one-call rule at 6bfae1f failed in 3 s
       (no canonical netlist), the two-call rule wrote a 1_synth.odb equal to whole-8's
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_2.rst``
   * - whole-9 (lane)
     - rhc_lane
     - release 1.2, SIGNOFF PASS, release PASS, equal to whole-8
     - +1.1
     - 0
     - +5.5
     - 0
     - 0
     - 7,881, 66.6%
     - ``release_1_2.rst``
   * - whole-9 (coarse)
     - rhc_coarse
     - release 1.2, SIGNOFF PASS, release PASS, equal to whole-8
     - +10.7
     - 0
     - +7.1
     - 0
     - 0
     - 4,700, 62.1%
     - ``release_1_2.rst``
   * - whole-9 (top)
     - kalausi_rhc
     - release 1.0's top as the ECO's start, SIGNOFF OPEN (ir and parasitics), equal to
       whole-8
     - +0.5
     - 0
     - +17.4
     - 0
     - 0
     - 1,567 um2 own cells
     - ``release_1_2.rst``
   * - whole-9 (ECO)
     - kalausi_rhc-eco
     - release 1.2's top, SIGNOFF OPEN (parasitics alone), IR VDD 1.54%, VSS 1.64%,
       equal to whole-8; latency check 13 cycles, source gaps left out
     - +0.5
     - 0
     - +17.4
     - 0
     - 0
     - 1,567 um2 own cells
     - ``release_1_2.rst``
   * - lane-gate-1
     - rhc_lane
     - bank write-clock gates inside the bank module; clock tree, stopped after the global
       route estimate (-70.8 ps before repair)
     - -48.4
     - -542
     - +11.4
     - -
     - -
     - 60.5% with taps and macros
     - ``power_recovery.rst``
   * - lane-gate-2
     - rhc_lane
     - bank write-clock gates in the lane's top module; clock tree
     - -1.6
     - -2.9
     - +14.6
     - -
     - -
     - 59.5% with taps and macros
     - ``power_recovery.rst``
   * - whole-10 (lane)
     - rhc_lane
     - lane-gate-2 from a clean clone at cd69cd6, GDS, SIGNOFF FAIL on setup alone
       (scan_in[0] to from_east_record_q[1]/SI), 67.3 mW; the top's synthesis stopped on
       STA-0171, so no top was built
     - -0.9
     - -1.2
     - +5.7
     - 0
     - 0
     - 7,855, 66.8%
     - ``power_recovery.rst``
   * - whole-12 (lane)
     - rhc_lane
     - the gated lane with the 15 ps ECO margin, clean clone at c45c8cb, SIGNOFF PASS,
       release PASS, 67.32 mW, IR 0.68%
     - +4.8
     - 0
     - +5.6
     - 0
     - 0
     - 7,855, 66.8%
     - ``power_recovery.rst``
   * - whole-12 (coarse)
     - rhc_coarse
     - SIGNOFF PASS, release PASS, checksum-equal to whole-9
     - +10.7
     - 0
     - +7.1
     - 0
     - 0
     - 4,700, 62.1%
     - ``power_recovery.rst``
   * - whole-12 (top)
     - kalausi_rhc
     - routed, then stopped in the routed ECO: shift hold -52.9 ps over 1,251 endpoints,
       -17.6 ps when hold repair reached its buffer limit (RSZ-0060); no sign-off run
     - +31.3
     - 0
     - -52.9
     - -
     - -
     - 8,575 cells before the ECO
     - ``power_recovery.rst``
   * - top-power-1
     - kalausi_rhc
     - sign-off's power check alone on whole-12's routed top before its ECO, 398.06 mW on
       the workload (goal at most 445 mW)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_recovery.rst``
   * - top-tree-1
     - kalausi_rhc
     - whole-12's partitions in a scratch clone at 15d32bf with every clock gate at its
       group of registers; global route, then stopped
     - +13.8
     - 0
     - -65.0
     - 0
     - -
     - 8,729 cells
     - ``power_recovery.rst``
   * - top-tree-2
     - kalausi_rhc
     - as top-tree-1, with hold repaired again at global route; routed and through the
       ECO (shift hold -10.9 ps at its start), flow figures after the ECO
     - +29.1
     - 0
     - +9.8
     - 0
     - 0
     - 11,686 cells
     - ``power_recovery.rst``
   * - top-tree-3
     - kalausi_rhc
     - as top-tree-2, with the tree sinks across ``u_coarse`` driven through a channel;
       through the ECO (shift hold -35.1 ps at its start, on register-port paths), flow
       figures after the ECO; the two top sign-off runs were stopped before they ended
     - +18.1
     - 0
     - +12.4
     - 0
     - 0
     - 10,525 cells
     - ``power_recovery.rst``
   * - top-tree-4
     - kalausi_rhc
     - top-tree-3's routed top in the same scratch clone, ECO again with the register port
       inputs repaired 20 ps early in the shift pass, then flat timing: PASS in both modes
       at both corners (shift FF hold +4.6 ps); flow figures after the ECO
     - +18.3
     - 0
     - +11.7
     - 0
     - 0
     - 10,613 cells
     - ``power_recovery.rst``
   * - whole-13 (lane)
     - rhc_lane
     - release 1.3, clean clone built at 15d32bf, checksum-equal to whole-12, SIGNOFF
       PASS, release PASS, 67.32 mW, IR 0.68%
     - +4.8
     - 0
     - +5.6
     - 0
     - 0
     - 7,855, 66.8%
     - ``release_1_3.rst``
   * - whole-13 (coarse)
     - rhc_coarse
     - SIGNOFF PASS, release PASS, checksum-equal to whole-9 and whole-12
     - +10.7
     - 0
     - +7.1
     - 0
     - 0
     - 4,700, 62.1%
     - ``release_1_3.rst``
   * - whole-13 (top)
     - kalausi_rhc
     - the top on the gated lanes at d6e7b04, SIGNOFF OPEN (ir and parasitics), flat
       timing clean in both modes at both corners
     - +22.2
     - 0
     - +11.7
     - 0
     - 0
     - 1,547 um2 own cells
     - ``release_1_3.rst``
   * - whole-13 (ECO)
     - kalausi_rhc-eco
     - the released top, SIGNOFF OPEN (parasitics), 398.17 mW against the goal of
       445 mW, IR 1.55% VDD, 1.61% VSS
     - +21.8
     - 0
     - +11.7
     - 0
     - 0
     - 1,547 um2 own cells
     - ``release_1_3.rst``
   * - top-grid-1
     - kalausi_rhc
     - whole-13's partitions in a scratch clone, a first version of the grid stage (VSS
       bars first, every bar inside the core); routed and through the ECO, then sign-off's
       ``ir`` item alone: VDD 1.17%, VSS 1.12%; flow figures after the ECO
     - +16.3
     - 0
     - +6.0
     - 0
     - 0
     - 10,798 cells
     - ``top_grid.rst``
   * - top-grid-2
     - kalausi_rhc
     - as top-grid-1 with the grid of aa1834a, whose bars reach every pin strap within
       0.823 um; top sign-off OPEN on the serial-net parasitics alone (27 passed), IR
       1.17% VDD, 1.11% VSS, flat timing clean in both modes at both corners
     - +11.4
     - 0
     - +4.6
     - 0
     - 0
     - 10,741 cells
     - ``top_grid.rst``
   * - whole-14 (lane)
     - rhc_lane
     - release 1.4, one call of ``make signoff`` in a clean clone at aa1834a,
       checksum-equal to whole-13, SIGNOFF PASS, release PASS, 67.32 mW, IR 0.68%
     - +4.8
     - 0
     - +5.6
     - 0
     - 0
     - 7,855, 66.8%
     - ``release_1_4.rst``
   * - whole-14 (coarse)
     - rhc_coarse
     - SIGNOFF PASS, release PASS, checksum-equal to whole-13
     - +10.7
     - 0
     - +7.1
     - 0
     - 0
     - 4,700, 62.1%
     - ``release_1_4.rst``
   * - whole-14 (top)
     - kalausi_rhc
     - the released top, with the partition straps in its own grid and no ECO; SIGNOFF
       OPEN (parasitics), IR 1.17% VDD, 1.11% VSS, 398.19 mW, flat timing clean in both
       modes at both corners; checksum-equal to top-grid-2
     - +11.4
     - 0
     - +4.6
     - 0
     - 0
     - 1,556 um2 own cells
     - ``release_1_4.rst``
   * - scan-tree-1 (lane)
     - rhc_lane
     - whole-14's placed lane with the tree stage of bf201ae (chains walked in tree
       order), routed, setup ECO and fill; flow's final report; 2,015 hold buffers
       after global route, 652 on scan links (whole-14 7,209 and 5,646)
     - +11.5
     - 0
     - +9.2
     - 0
     - 0
     - 7,482, 64.4%
     - ``scan_order.rst``
   * - scan-tree-1 (coarse)
     - rhc_coarse
     - as the lane, through global route; 759 hold buffers, 207 on scan links (whole-14
       3,168 and 2,566)
     - +3.1
     - 0
     - +14.9
     - 0
     - -
     - -
     - ``scan_order.rst``
   * - scan-tree-1 (top)
     - kalausi_rhc
     - whole-14's partition views, bf201ae's tree stage and ECO, through the final
       database and flat timing with whole-14's partitions (clean in both modes at both
       corners); 1,837 hold buffers, 75 on scan links (whole-14 3,441 and 1,396); a
       first ECO with 20 ps in its shift pass added 1,267 cells there, 528 with 15 ps
     - +26.2
     - 0
     - +13.0
     - 0
     - 0
     - 9,130 cells
     - ``scan_order.rst``
   * - whole-15 (lane)
     - rhc_lane
     - clean clone at bf201ae, one call of ``make signoff``; checksum-equal to
       scan-tree-1's lane; SIGNOFF PASS, release PASS, 67.23 mW; 2,015 hold buffers
     - +11.5
     - 0
     - +9.2
     - 0
     - 0
     - 7,482, 64.4%
     - ``scan_order.rst``
   * - whole-15 (coarse)
     - rhc_coarse
     - SIGNOFF PASS, release PASS; 759 hold buffers
     - +11.1
     - 0
     - +7.3
     - 0
     - 0
     - 4,536, 60.8%
     - ``scan_order.rst``
   * - whole-15 (top)
     - kalausi_rhc
     - SIGNOFF FAIL: slew at two scan inputs fed by long links (660 and 470 ps), and the
       serial nets' parasitics; flat timing clean; 2,817 hold buffers, 96 on scan links
     - +33.1
     - 0
     - +11.7
     - 0
     - 0
     - 1,519 um2 own cells
     - ``scan_order.rst``
   * - scan-tree-2
     - kalausi_rhc
     - 25fd597's top (scan links over 50 um buffered) on whole-15's partitions in a scratch
       folder; sign-off's electrical item passed, its slack item failed on one hold
       endpoint at -0.6 ps; after the new ECO hold pass (2 buffers) both passed
     - +35.6
     - 0
     - +7.3
     - 0
     - 0
     - 10,278 cells
     - ``scan_order.rst``
   * - whole-16
     - all
     - clean clone at 25fd597, stopped during the partition builds once scan-tree-2 showed
       the hold miss
     - -
     - -
     - -
     - -
     - -
     - -
     - ``scan_order.rst``
   * - whole-17 (lane)
     - rhc_lane
     - release 1.5, one call of ``make signoff`` in a clean clone at 2010801,
       checksum-equal to whole-15, SIGNOFF PASS, release PASS, 67.23 mW, IR 0.66%
     - +11.5
     - 0
     - +9.2
     - 0
     - 0
     - 7,482, 64.4%
     - ``release_1_5.rst``
   * - whole-17 (coarse)
     - rhc_coarse
     - SIGNOFF PASS, release PASS, checksum-equal to whole-15
     - +11.1
     - 0
     - +7.3
     - 0
     - 0
     - 4,536, 60.8%
     - ``release_1_5.rst``
   * - whole-17 (top)
     - kalausi_rhc
     - the released top; SIGNOFF OPEN (parasitics), release run 28 passed and failed on
       parasitics alone, IR 1.17%, 397.99 mW; flat timing misses hold at FF by 2.9 ps
       (func) and 3.1 ps (shift) on top input ports; 2,908 hold buffers, 91 on scan links
     - +35.6
     - 0
     - +7.3
     - 0
     - 0
     - 1,532 um2 own cells
     - ``release_1_5.rst``
   * - top-tree-5
     - kalausi_rhc
     - whole-17's placed top and partitions in a scratch folder; partitions' chains padded
       30 ps after the top's registers at FF, test clock chains set at FF, tree balanced
       at SS; routed
     - +39.0
     - 0
     - +9.4
     - 0
     - 0
     - 1,159 hold buffers after global route
     - ``top_clock_reference.rst``
   * - top-tree-6
     - kalausi_rhc
     - as top-tree-5 with the tree balanced at FF, taken to the ECO with the flat reference
       and to flat timing, which passed in both modes and corners once every port budget
       counted from the harder reference
     - +22.5
     - 0
     - +9.0
     - 0
     - 0
     - 8,683 cells, 1,291 hold buffers
     - ``top_clock_reference.rst``
   * - top-tree-7
     - kalausi_rhc
     - as top-tree-6 with a lag of 15 ps, stopped during detailed routing
     - +13.3
     - 0
     - +15.0
     - 0
     - -
     - 1,077 hold buffers after global route
     - ``top_clock_reference.rst``
   * - whole-18 (lane)
     - rhc_lane
     - release 1.6, clean clone, partitions built at 1f28cef by ``make views``, then one
       call of ``make signoff`` after a fast-forward to 55f7b32; checksum-equal to
       whole-17, SIGNOFF PASS, release PASS
     - +11.5
     - 0
     - +9.2
     - 0
     - 0
     - 7,482, 64.4%
     - ``release_1_6.rst``
   * - whole-18 (coarse)
     - rhc_coarse
     - SIGNOFF PASS, release PASS, checksum-equal to whole-17
     - +11.1
     - 0
     - +7.3
     - 0
     - 0
     - 4,536, 60.8%
     - ``release_1_6.rst``
   * - whole-18 (top)
     - kalausi_rhc
     - the released top, checksum-equal to top-tree-6; SIGNOFF OPEN (parasitics), release
       run 28 passed and failed on parasitics alone, flat timing clean in both modes and
       corners, IR 1.17%, 398.04 mW; 1,291 hold buffers, 393 on register and clock-gate
       inputs
     - +54.0
     - 0
     - +8.6
     - 0
     - 0
     - 1,417 um2 own cells
     - ``release_1_6.rst``
   * - spares-1 (lane)
     - rhc_lane
     - whole-18's scanned placement with the spares stage (31 clusters, 527 cells) in a
       scratch folder, to global route, then routed, ECO and signed off: SIGNOFF FAIL on
       clock pin slew at TT alone (66.5 ps on 12 pins)
     - -7.9 (GR)
     - -37.3 (GR)
     - +10.1 (GR)
     - 0
     - 0
     - 6,798 placed, 59.9%
     - ``spare_cells.rst``
   * - spares-1 (coarse)
     - rhc_coarse
     - as the lane (16 clusters, 272 cells), to global route, then to its views;
       checksum-equal to whole-19
     - +1.2 (GR)
     - 0
     - +15.0 (GR)
     - 0
     - 0
     - 4,157 placed, 57.7%
     - ``spare_cells.rst``
   * - spares-1 (top)
     - kalausi_rhc
     - whole-18's stitched top and partition views with the spares stage (10 clusters,
       170 cells), to global route
     - +33.1 (GR)
     - 0
     - +14.6 (GR)
     - 0
     - -
     - 714 hold buffers after global route
     - ``spare_cells.rst``
   * - spares-2
     - rhc_lane
     - spares-1's lane with the ECO routing every clock leaf over 57 ps at the corners'
       mean again: the same wire, 66.6 ps at TT
     - +14.4 (flow)
     - 0
     - +7.8 (flow)
     - 0
     - 0
     - 7,561, 64.9%
     - ``spare_cells.rst``
   * - spares-3
     - rhc_lane
     - spares-1's lane with the ECO splitting such a leaf (commit 715b75e): 47.8 ps at
       TT, SIGNOFF PASS
     - +4.0
     - 0
     - +7.9
     - 0
     - 0
     - 7,561, 64.9%
     - ``spare_cells.rst``
   * - spares-4
     - kalausi_rhc
     - the top built on spares-3's lane and spares-1's coarse partition in the scratch
       folder; every design check passed, ``levels`` passed on the lane; ``levels`` on
       the coarse partition and ``record`` failed on the scratch folder's copied report
       and old figures; no flat timing
     - +20.3
     - 0
     - +11.5
     - 0
     - 0
     - 1,471 um2 own cells
     - ``spare_cells.rst``
   * - whole-19 (lane)
     - rhc_lane
     - release 1.7, clean clone at f2f20bd, one call of ``make signoff``; spares 527;
       SIGNOFF FAIL on clock pin slew at TT alone (66.5 ps on 12 of 6,761 pins)
     - +10.5
     - 0
     - +7.8
     - 0
     - 0
     - 7,561, 64.9%
     - ``release_1_7.rst``
   * - whole-19 (coarse)
     - rhc_coarse
     - spares 272; SIGNOFF PASS, checksum-equal to spares-1
     - +18.5
     - 0
     - +8.2
     - 0
     - 0
     - 4,567, 61.0%
     - ``release_1_7.rst``
   * - whole-19 (top)
     - kalausi_rhc
     - spares 204; SIGNOFF FAIL on ``levels`` (the lane's verdict), parasitics open;
       flat timing clean in both modes and corners, IR 1.17%, 398.96 mW; 1,664 hold
       buffers
     - +43.1
     - 0
     - +14.1
     - 0
     - 0
     - 1,476 um2 own cells
     - ``release_1_7.rst``
   * - whole-20 (lane)
     - rhc_lane
     - release 1.8, clean clone at 95c231c, one call of ``make signoff``; the ECO split
       the leaf ``clknet_3_2_0_u_slot_b.u_window.g_row[0].carry_clk`` (9 of 17 sinks);
       SIGNOFF PASS, clock pins 47.8 ps at TT
     - +4.0
     - 0
     - +7.9
     - 0
     - 0
     - 7,561, 64.9%
     - ``release_1_8.rst``
   * - whole-20 (coarse)
     - rhc_coarse
     - spares 272; SIGNOFF PASS, figures equal to whole-19's
     - +18.5
     - 0
     - +8.2
     - 0
     - 0
     - 4,567, 61.0%
     - ``release_1_8.rst``
   * - whole-20 (top)
     - kalausi_rhc
     - release 1.8; top sign-off not ended when recorded: 22 of 24 ended checks pass,
       ``electrical`` fails on one pin's slew (334.5 ps at SS), parasitics open on nine
       abutted nets; flat timing clean in both modes and corners; serial ports 9 of 9
     - +4.0 (flat)
     - 0
     - +8.1 (flat)
     - 0
     - 0
     - 9,093 cells
     - ``release_1_8.rst``
   * - slew-1
     - kalausi_rhc
     - one top slew pass on whole-20's routed ECO: a ``BUFx12f`` on ``net2575``'s detour in
       the west channel; electrical report empty
     - -
     - -
     - -
     - -
     - 0
     - 9,094 cells
     - ``release_1_9.rst``
   * - slew-2
     - kalausi_rhc
     - the top's ECO stage again from whole-20's routed top, with the slew passes: one
       repeater, then a pass that changed nothing; electrical report empty
     - +45.0
     - 0
     - +14.1
     - -
     - 0
     - 9,094 cells
     - ``release_1_9.rst``
   * - slew-3
     - rhc_lane
     - the lane's slew stage on whole-20's routed ECO with a 246 ps trial limit: two drivers
       resized and routed, then a pass that changed nothing
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``release_1_9.rst``
   * - slew-4
     - rhc_lane
     - the lane's setup ECO as committed at b6fcf4c, then its slew stage: ``5_eco.odb``
       checksum-equal to whole-20's, no pin over the limit
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_9.rst``
   * - whole-21 (lane)
     - rhc_lane
     - release 1.9, clean clone at 3711872 brought to b6fcf4c during routing, one call of
       ``make signoff``; the slew stage found nothing; databases checksum-equal to whole-20's;
       SIGNOFF PASS, release run PASS
     - +4.0
     - 0
     - +7.9
     - 0
     - 0
     - 7,561, 64.9%
     - ``release_1_9.rst``
   * - whole-21 (coarse)
     - rhc_coarse
     - checksum-equal to whole-20's; SIGNOFF PASS, release run PASS
     - +18.5
     - 0
     - +8.2
     - 0
     - 0
     - 4,567, 61.0%
     - ``release_1_9.rst``
   * - whole-21 (top)
     - kalausi_rhc
     - release 1.9; the ECO's slew passes put one repeater on ``net2575``; SIGNOFF OPEN on
       the parasitics of nine abutted nets alone, electrical passes; flat timing clean in
       both modes and corners; pending-scope, top-ir and PHY supply IR pass; handoff made
     - +69.1 (+4.0 flat)
     - 0
     - +14.2 (+8.1 flat)
     - 0
     - 0
     - 9,094 cells
     - ``release_1_9.rst``
   * - limits-1
     - rhc_lane, rhc_coarse, kalausi_rhc
     - input slew limits written into views of whole-21's routed and placed partitions
       (lane 310 ps, ``clk`` 270 ps; coarse 310 ps, ``clk`` 305 ps); sign-off's electrical
       check of whole-21's top with them fails, 166 pins over at SS, worst 1.681 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_10.rst``
   * - limits-2
     - kalausi_rhc
     - the top alone from whole-21's partitions and the limited views: 112 partition tie
       cells; after routing no partition pin in the flow's electrical report; the ECO's
       slew pass found no pin over; not signed off
     - +38.2
     - 0
     - +13.7
     - -
     - -
     - -
     - ``release_1_10.rst``
   * - whole-22 (lane)
     - rhc_lane
     - release 1.10, clean clone at bca61b5, one call of ``make signoff`` from synthesis;
       databases checksum-equal to whole-21's; SIGNOFF PASS, release run PASS
     - +4.0
     - 0
     - +7.9
     - 0
     - 0
     - 7,561, 64.9%
     - ``release_1_10.rst``
   * - whole-22 (coarse)
     - rhc_coarse
     - checksum-equal to whole-21's; SIGNOFF PASS, release run PASS
     - +18.5
     - 0
     - +8.2
     - 0
     - 0
     - 4,567, 61.0%
     - ``release_1_10.rst``
   * - whole-22 (top)
     - kalausi_rhc
     - release 1.10; 112 partition tie cells; electrical passes with the views' input
       limits, first cells behind partition inputs at most 180.2 ps at SS; SIGNOFF OPEN on
       the parasitics of nine abutted nets alone; flat timing clean; handoff made
     - +64.3 (+4.0 flat)
     - 0
     - +6.2 (+6.2 flat)
     - 0
     - 0
     - 10,798 cells
     - ``release_1_10.rst``
