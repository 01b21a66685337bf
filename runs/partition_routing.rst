Partition routing and first sign-off
====================================

Both partitions were taken from their placed databases through the clock tree, global
and detailed routing, fill and GDS with the stages in ``flow/common``. The clock tree
of both is described in ``lane_clock_tree.rst``. Global routing on M2 to M6 had no
overflow in either partition, and the detailed router ended with no markers.

Setup figures are at SS with 5% derates and 28 ps uncertainty, hold at FF with 8 ps.
The tree and global-route figures are the flow's own (placement or global-route
parasitics, both corners loaded). The final figures are from one extraction read into
each corner.

.. list-table:: rhc_lane
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement (ideal clocks)
     - -0.6
     - -1.2
     - -
     -
   * - tree, after repair
     - -8.3
     - -35
     - +14.6
     - 2,055 hold buffers
   * - global route, before repair
     - -52.3
     - -3,451
     - -1.1
     - overflow 0, 29.4% of M2 to M6 used
   * - global route, after repair
     - -51.9
     - -594
     - +12.9
     - 439 hold buffers
   * - final, extracted
     - -53.5
     - -519
     - +9.8
     - 57,157 cells, 7,663 um2, 65.2% utilization

.. list-table:: rhc_coarse
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement (ideal clocks)
     - +3.8
     - 0
     - -
     -
   * - tree, after repair
     - +0.5
     - 0
     - +15.0
     - 3,187 hold buffers
   * - global route, after repair
     - +8.3
     - 0
     - +15.0
     - overflow 0, 25.5% of M2 to M6 used
   * - final, extracted
     - +16.3
     - 0
     - +6.1
     - 28,125 cells, 4,532 um2, 60.7% utilization
   * - global route with long wires buffered, after repair
     - +9.2
     - 0
     - +15.0
     - 1,198 buffers on 989 nets
   * - final, extracted (kept)
     - +12.4
     - 0
     - +8.3
     - 29,386 cells, 4,710 um2, 62.2% utilization

Lane input ports
----------------

In the lane the setup pass at global route reached -15.7 ps, and the hold pass that
followed took it back to -51.9 ps. The worst paths are now the input ports into their
registers::

    Startpoint: cfg_wdata[6] (input port clocked by clk)
    Endpoint: cfg_wdata_q[6]$_DFF_P_
     366.3 ^ u_config.g_kernel[48].weight[10]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
     659.0 1025.3 v input external delay
     40.7 1072.4 v hold18945/Y (BUFx2_ASAP7_75t_R)
     ... five more hold buffers
     343.5 ^ cfg_wdata_q[6]$_DFF_P_/CLK
                            -51.9   slack (VIOLATED)

The port budget counts from ``weight[10]``, the register nearest the mean arrival. The
port registers hang on a subtree of their own (``clk_regs``) that the builder delayed
by six buffers and loaded with 15 leaf buffers, so at FF they clock 48 ps after the
reference. With the input's minimum delay of 0, the 8 ps uncertainty and the 15 ps
hold margin, hold needs about 75 ps of input delay at FF. Each BUFx2 gives 15 ps there
and costs 40 ps at SS, so the hold buffers eat the 254 ps that the lane keeps of each
input path. The same path has 50 ps of hold slack at FF after global route, so two of
its seven buffers are not needed.

The fix is in the tree, not in repair: the port registers need to clock within a few
ps of the reference at every corner (for example by giving them the same depth as the
gated registers, without the delay chain). That was not done in this run.

Coarse slew
-----------

The first sign-off of ``rhc_coarse`` failed ``electrical`` on three pins::

    fail slew/func/SS: 3 pins over; worst _28915_/D 0.3293 ns (at most 0.32), _28914_/Y 0.3256 ns (at most 0.32)

``_28914_`` is an OAI22x1 at x = 114.9 um driving an OR4x1 at x = 50.4 um. The net
looked clean on its global route, so a 10% slew margin alone repaired nothing. The
global-route stage now also buffers every wire over 40 um, which inserted 1,198
buffers on 989 nets (+2.4% area) and left setup at +9.2 ps after repair. The second
sign-off passed ``electrical`` with 13 of 13 items.

The lane was routed before this change, and its sign-off failed ``electrical`` on 67
pins at SS (worst ``_59440_/A1``, 363 ps). A global route of the same tree database
with the new setting buffered 1,271 long wires (1,972 buffers) and ended at -54.6 ps
(TNS -671 ps), so it mends the slew but not the input ports above. The lane was not
routed again.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns, SS)
     - Hold (ns, FF)
     - Failed checks
   * - rhc_lane
     - -0.0747 (135 endpoints, -2.051 in all)
     - +0.0098
     - slack (setup and output setup at SS), electrical (slew), structure, record
   * - rhc_coarse, first route
     - +0.0163
     - +0.0061
     - electrical (slew), structure, mutants, record
   * - rhc_coarse, long wires buffered
     - +0.0124
     - +0.0083
     - record only, since ``runs/signoff.csv`` had no row. A run with ``--record``
       wrote the row and gave SIGNOFF PASS.

Sign-off's clock figures for the kept databases:

.. list-table::
   :header-rows: 1

   * - Level
     - Mean latency (ns, SS)
     - Skew (ns)
     - Port skew (ns)
     - Clock slew (ps, TT)
     - IR drop
   * - rhc_lane
     - 0.347
     - 0.059
     - 0.016
     - 40.9
     - 0.83%
   * - rhc_coarse
     - 0.301
     - 0.037
     - 0.010
     - 42.1
     - 0.37%

Paths that touch the banks rest on their typical-only views, so those figures are
estimates.
