Top closure: clock gates, slew, routing over the partitions and IR
==================================================================

top-final-5 (on lane-final-7 and coarse-final-4) passed setup, hold, port register skew
and the levels check, and failed the clock-pin slew at five registers and 43 data pins
over the slew limit. Its static IR stood open as a fault of the check. The runs below
were built with ``make final-kalausi_rhc`` in build folders of their own, on lane-final-7's
and coarse-final-4's views, and judged by ``signoff run`` on every check but lock, bench,
coverage, mutants, rtl, frozen, antenna, drc, rebuilt, goals, faults and record, in a copy
of the project outside the checkout with links to the build folders.

Clock-pin slew
--------------

The five pins were read data registers of ``u_registers`` behind one clock gate. The
placer had spread the 32 registers over three groups up to 230 um apart (x from 54 to
290 um), and it did so in every earlier top as well (top-final-3 and top-final-4 had the
same spread). What changed in top-final-5 was only the tree: the builder put registers
of the west and east groups under one cluster, and its long-wire repair drove both from
the north of the centre column::

    clkbuf_2_2_0_u_registers.read_clk  (204.4, 203.0)
      max_length2955  BUFx12f  (205.1, 203.3)
        wire2954      BUFx12f  (113.0, 119.9)   -> registers at (146, 120) and (80, 119)
        u_registers.cross_rdata[2]/CLK  (160.9, 190.3)   138.4 ps at TT

These buffers first appear in the clock tree stage, from the builder's own repair of
long clock nets, not from placement repair. The fix is in the netlist's structure: after global placement, the
registers of every clock gate are grouped by place (within 40 um of a group's first
register), and each group away from the gate gets a clone of the gate at its centre
(``flow/kalausi_rhc/detail_place.tcl``, 25 clones). The builder then balances each
clone's short tree from the root. The clones share the gate's enable and test enable,
so the equivalence check sees no change, and it passed.

Data slew
---------

The 43 pins of top-final-5 fell into four kinds: the register port's scan flops driving
long nets (``u_reg_port.reg_rdata[12]`` QN, 602.6 ps), which the top's dont-use list kept
from being sized, the edge pipelines and the reset synchronizer behind nets of 130 to
177 um whose drivers four sizing rounds took only from BUFx2 to BUFx6f, the enables of the
spread clock gates, and the test and scan enables. Three changes followed:

- The layout stages of the top may size the scan flops (``TOP_LAYOUT_DONT_USE`` in
  ``mk/top.mk``), as the partitions already did.
- The ECO's sizing works to 288 ps (10% under the library's limit) at SS and FF, for up to
  twelve rounds, which reach the strongest buffer from the weakest.
- Placement repair estimates wires at 1.5 times the platform's figures. After routing,
  the top's long nets carried 1.4 to 1.8 times the estimate for their bounding box (rst_n
  to the PHY reset synchronizer, 8.3 kOhm and 43.5 fF over 177 um, 478.6 ps at SS in
  top-final-6).

top-final-6 had the clones, the scan flops and eight sizing rounds. Its clock pins passed,
and 18 data pins remained at SS. Its scan chain for ``phy_clk`` ended on
``u_framer.u_req_sync.stage1`` ahead of a lockup latch, which the crossings check
failed. The stitch now keeps every run of one domain, not only the chain's end, off a
synchronizer's first stage (``flow/kalausi_rhc/scan_stitch.tcl``). top-final-7 had all of
the above and left one pin::

    slew/func/SS: 1 pins over; worst place1511/A 0.3869 ns (at most 0.32)
    setup/func/SS: -0.002558 ns, dose_valid to u_dose.u_step_gate.u_icg/ENA

Routing over the partitions
---------------------------

The last pin sat on a net from the framer, south of ``u_coarse``, to the lock-lost
synchronizer north of it, driven by a BUFx24. It was routed 230 um round the block
through the channel west of it on M2 and M3 (8.0 kOhm, 38.7 fF). No top net used M7
over any partition: the global router's guides had no M7 segment over a partition at all,
and the top's M7 carried 3.4% of its capacity. The same net routed alone still went round
the block, also with the power grid, the block's obstructions or its supply pins taken
away in turn, and it went straight over it only once the instance itself was removed.
OpenROAD's CUGR router, asked for the same net, took it straight over ``u_coarse`` on
M7.

top-final-9 was top-final-7 with the ECO setup margin below and CUGR for the top's global
route. At global route it gave setup +33.2 ps (from +20.4), hold -1.7 ps (from -8.4) and
6 slew pins in the stage's own report (from 18). The detailed router then ran all 64
iterations and left 8 shorts on M6 at the partitions' edges, where the new guides ran
along the blocks' pin bands::

    violation type: Short
        srcs: inst:u_coarse net:net2845
        bbox = (299.5090, 150.3360) - (299.7720, 150.3680) on Layer M6
    violation type: Short
        srcs: net:_0556_ net:VDD
        bbox = (311.7960, 152.0640) - (311.9150, 152.0960) on Layer M6

The routing stage fails on any marker. top-final-12 repeated the two routing stages on
top-final-11's tree with a macro extension of one global routing cell, to keep the guides
off the pin bands, and left 8 markers of the same kind (7 shorts and a spacing fault on
M6 at ``u_coarse``, ``u_lane0`` and ``u_lane3``). CUGR was therefore withdrawn and the top
keeps the default router.

Repeater on the detour
----------------------

The detour stays, so the net is split on it. The ECO's functional pass now gives every
routed two-pin net that sizing leaves over 288 ps at SS, with a cell as its load, one
BUFx12f at the point of its wire farthest from both pins (``flow/common/repeaters.tcl``).
On a detour that point is the middle of the channel. top-final-13 is top-final-11 with
this change, built by ``make final-kalausi_rhc`` from synthesis. Its databases up to
``5_route.odb`` had top-final-11's checksums. The ECO placed four repeaters, all in the
west channel of ``u_coarse``, and routed with no marker::

    repeaters: net2500 to wire2501/A, buffer at (147.00, 143.98)
    repeaters: net2502 to place1511/A, buffer at (154.52, 145.81)
    repeaters: net2839 to wire2840/A, buffer at (144.69, 148.06)
    repeaters: net3137 to wire3138/A, buffer at (154.81, 145.56)

Sign-off then found no slew pin over the limit, and the electrical check failed only
because the pending row for slew had nothing left to cover, so the row was removed.
Setup came out 3.7 ps closer to the limit than in top-final-11, on the same clock-gate
enable::

    setup/func/SS  0.000485 ns (at least 0), dose_valid to u_dose.u_step_gate.u_icg/ENA

Its sign-off run, on every check but lock and the function group (with drc), ended::

    SIGNOFF PARTIAL kalausi_rhc (not signed off): 20 passed; open: ir, parasitics; not applicable: antenna; not run: lock, bench, coverage, mutants, gatesim, rtl, frozen, rebuilt, goals, faults, record

The setup miss of top-final-7 was a clock gate's enable driven from ``dose_valid`` through
three hold buffers of the shift pass. The ECO's stage report had the design's worst at
+14.6 ps, so sign-off read that path at least 17 ps worse. The ECO's setup repair and the
setup margin of its hold repair are now 25 ps.

Static IR under spread loads
----------------------------

``make top-ir`` solves the top's grid on each rail with each partition's signed-off
current entering its M6 straps at every crossing with a top M7 strap, the banks and the
PHY at their pins, and the top's own cells by area. It stands in for sign-off's IR check,
which loads each partition at the centres of its pin shapes (4.66% VDD and 5.06% VSS, a
fault of the check). On top-final-5 it read 1.58% VDD and 1.76% VSS. On top-final-7 it read
1.80% VDD and 2.03% VSS, worst at the input buffers along the north edge::

    top ir: VDD 1.801% (12.6 mV) worst at (227.31, 234.09) near input2186 (top cell) PASS
    top ir: VSS 2.025% (14.2 mV) worst at (227.31, 234.36) near input2175 (top cell) FAIL

The core grid's M6 pairs began 0.5 um above the core's south edge, so the last pair lay
4.5 um below its north edge, and the rows there drew their current through M5 alone. The
pairs now leave 2.5 um at both edges (``flow/kalausi_rhc/pdn.tcl``). On top-final-11::

    top ir: VDD 1.452% (10.2 mV) worst at (227.31, 234.09) near input2186 (top cell) PASS
    top ir: VSS 1.737% (12.2 mV) worst at (225.91, 234.36) near input2237 (top cell) PASS

Flat timing on the final partitions
-----------------------------------

``make flat-timing`` on top-final-5, lane-final-7 and coarse-final-4 passed in both modes
at both corners. The lane's T5 path, which failed flat in whole-1 (-12.9 ps on
lane-final-5), no longer limits func at SS.

======  ======  ==============  ============
mode    corner  setup worst     hold worst
======  ======  ==============  ============
func    SS      +8.7 ps         +20.8 ps
func    FF      +219.6 ps       +5.9 ps
shift   SS      +648.6 ps       +20.8 ps
shift   FF      +700.2 ps       +5.9 ps
======  ======  ==============  ============

Lane rebuild by make
--------------------

lane-final-7 was built by hand. whole-2, a ``make signoff`` at commit 51f777b from a clean
clone, rebuilt the lane on 4 threads in 6,009 s, and its placed, clock tree, global route,
routed and ECO databases (``3_place.odb`` to ``5_eco.odb``) had the same checksums as
lane-final-7's. The routed SPEF differed only in its date line. The same run gave
``SIGNOFF PASS rhc_coarse`` and was then stopped, since the top's scripts had moved on;
its build folder was not kept.

Whole run whole-3
-----------------

whole-3 is ``make signoff`` at commit aee523d from a clean clone with an empty build folder,
partitions on 4 threads and the top on 8. Its first invocation built both partitions and
passed the coarse sign-off. Its lane sign-off step then stopped at once::

    SIGNOFF ERROR: .../signoff/rhc_lane holds files that signoff did not write; give another --out

A sign-off process of the stopped whole-2 had outlived it and written its report into the
new build folder, which has the same path. That folder was removed, and ``make signoff
SIGNOFF_PARALLEL=3`` was run again in the same clone and build folder. The partitions'
stages were up to date by their content stamps, the top's build went on from its clock
tree stage, and every sign-off step and own check ran in this second invocation
(1 h 15 min)::

    SIGNOFF PASS rhc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rhc_coarse: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN kalausi_rhc (not signed off): 25 passed; open: ir, parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    1 of 20 steps failed

The lock check is not applicable there, because the clone has no locked limits beside it.
The lane's databases from ``3_place.odb`` to ``5_eco.odb`` had the same checksums as
lane-final-7's, and the top's ``5_route.odb`` and ``5_3_eco.odb`` the same as
top-final-11's, so the hand-built figures are reproduced exactly. The top's drc and
mutants passed (drc on 221 of the die's 1,104 windows, as the check samples them).
``runs/signoff.csv`` held whole-3's figures until release 1.0 (``release_1_0.rst``).

=======================  ==================================================================
own check                whole-3
=======================  ==================================================================
flat timing              PASS, func SS +8.2 / +28.6 ps, FF +231.5 / +6.0 ps, shift SS
                         +733.2 / +24.1 ps, FF +796.1 / +6.0 ps (setup / hold)
PHY interface            SS +598.8 / +104.4 ps, FF +717.9 / +41.9 ps
PHY supply-pin IR        VDD 0.736%, VSS 0.857%
top IR (spread loads)    VDD 1.437%, VSS 1.719%
scan flush               every chain of the three levels
latency                  worst 13 cycles over 960,512 north terms
SLVT share               lane 10.1%, coarse 7.6%, top 2.4%
=======================  ==================================================================

``signoff run --release`` then ran on both partitions' configurations in the same build
(``--out`` of their own). Both gave SIGNOFF PASS with 27 checks passed. The top's release
run was not made, since its three open items fail the release bars by definition.
``make handoff-files`` in the same build wrote the hand-off set, 75 files made from
aee523d. ``runs/reports/whole-3_signoff.txt`` keeps the step summary and the verdicts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock-pin slew (TT)
     - Data slew pins (SS, TT, FF)
     - Setup SS
     - Hold
   * - top-final-5
     - as before
     - 138.4 ps, 5 pins
     - 43, 29, 23
     - +21.7 ps
     - +6.6 ps
   * - top-final-6
     - gate clones, scan flops sized, 8 rounds at 288 ps
     - pass
     - 18, 22, 28
     - pass
     - pass
   * - top-final-7
     - wire estimate 1.5 times, 12 rounds, stitch fix
     - pass
     - 1, 1, 1
     - -2.6 ps
     - +14.6 ps

   * - top-final-11
     - ECO setup margin 25 ps, M6 pairs 2.5 um from the core edges
     - pass
     - 1, 1, 1
     - +4.2 ps
     - +18.0 ps
   * - top-final-13
     - repeaters on nets over 288 ps after sizing
     - pass
     - 0, 0, 0
     - +0.5 ps
     - +17.4 ps

top-final-11 is top-final-7 with the two changes named, which is what commit aee523d
builds. Its sign-off run ended ``SIGNOFF PARTIAL kalausi_rhc (not signed off): 19 passed;
open: ir, parasitics, electrical``. The open items are the two faults of the check, each
with its stand-in passing, and the one slew pin::

    slew/func/SS: 1 pins over; worst place1511/A 0.3429 ns (at most 0.32)

None of these runs ran drc or the RTL checks, whose inputs did not change. Their sign-off
runs read the partitions' power from lane-final-7's and coarse-final-4's own runs.
