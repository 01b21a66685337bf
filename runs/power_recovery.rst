Power recovery
==============

Breakdown of release 1.2
------------------------

Sign-off's power check reads 468.9 mW for the released top (``kalausi_rhc-eco``) on the
``workload`` run of whole-9, in the functional mode at TT. The tables below were made by
``scripts/power_breakdown.py`` from the sign-off runs of whole-9, that is from
``report.json`` and ``power/instances.tsv`` of each level, with the routed netlists of
the same build for connectivity::

    python3 scripts/power_breakdown.py <build folder of whole-9>

Every figure rests on the abstract SRAM views and on activity from a simulation without
cell delays, so the figures are estimates and leave glitch power out.

Sign-off adds two things to the sum of ``instances.tsv``. Each macro named in
``power.macro_mw`` of the locked limits draws that power on top of its Liberty power, and
at the top each partition counts with the total of its own run. The figures of whole-9
add up exactly:

- ``rhc_lane``: 84.98 mW = 60.98 mW in ``instances.tsv`` + 8 x 3 mW. The eight
  ``fakeregfile_128x64`` banks draw 46.80 mW of the 60.98 mW, which leaves 14.18 mW to
  the standard cells.
- ``rhc_coarse``: 33.74 mW = 17.74 mW + 4 x 4 mW, of which the four ``fakeram_256x64``
  banks draw 11.95 mW in ``instances.tsv``.
- ``kalausi_rhc``: 468.90 mW = 27.24 mW + 4 x 84.98 mW + 33.74 mW + 56 mW for the PHY +
  4 x 3 mW for the reorder banks. The four reorder banks draw 23.39 mW of the 27.24 mW.

Flow-inserted cells are told apart by the names that the flow gives them, which we
checked against the stage databases of ``rhc_lane`` and the top:

- Clock tree: ``clkbuf_*``, ``clkload*`` and ``delaybuf_*`` of the tree builder, the
  banks' ``*_clock_buffer`` drivers in the partitions, and the top's own ``clk_*``,
  ``phy_clk_*`` and ``reg_clk_*`` chains, pads, ``clk_balance_*`` delay buffers and
  ``clk_local_*`` leaves. Any buffer or inverter that drives clock pins through buffers
  alone counts too, which adds three ``wire*`` buffers of the top's tree net repair.
- Hold buffers: ``hold*``, from hold repair in the tree, global route and ECO stages.
- Port buffers: ``input*`` and ``output*``, from ``buffer_ports``.
- Other repair buffers: ``place*`` (kept by timing-driven global placement),
  ``wire*``, ``max_length*`` and ``load_slew*`` (``repair_design``), ``rebuffer*``,
  ``split*`` and ``clone*`` (setup repair), and the top's ``repeater_*``.
- Clock gates and muxes: the ICG cells, the top's ``*_group*`` copies among them, and the
  two test clock muxes. Flops include the top's four scan lockup latches.

With these classes, clock tree and gates sum to sign-off's clock figure and flops to its
sequential figure at every level.

.. table:: Sign-off power at TT on the workload run (mW)

   ======================  ========  ==========  ===============
   Figure                  rhc_lane  rhc_coarse  kalausi_rhc-eco
   ======================  ========  ==========  ===============
   Total                      84.98       33.74           468.90
   Internal                   54.74       15.63            25.07
   Switching                   5.08        1.53             1.64
   Leakage                     1.16        0.58             0.53
   Clock                       5.32        2.37             2.03
   Sequential                  4.42        2.86             0.82
   Combinational               4.44        0.56             1.00
   Macro                      70.80       27.95           465.06
   Sum of instances.tsv       60.98       17.74            27.24
   Partitions, own runs        0.00        0.00           373.66
   Configured macro power     24.00       16.00            68.00
   Placed cells              58,499      29,198           10,667
   ======================  ========  ==========  ===============

.. table:: Power by cell class, rhc_lane (mW)

   ================================  =======  =====  =====  ====  ====  ====
   Class                               Cells     mW      %   RVT   LVT  SLVT
   ================================  =======  =====  =====  ====  ====  ====
   SRAM macros, Liberty                    8  46.80   55.1     -     -     -
   SRAM macros, configured                 8  24.00   28.2     -     -     -
   Clock tree buffers and inverters    1,461   5.17    6.1  0.01  5.09  0.07
   Clock gates and muxes                 228   0.15    0.2  0.00  0.15  0.00
   Flops and latches                   6,730   4.42    5.2  0.02  3.82  0.59
   Hold buffers                        7,223   0.29    0.3  0.29  0.00  0.00
   Port buffers                          439   0.02    0.0  0.00  0.02  0.00
   Other repair buffers                6,222   1.47    1.7  0.20  1.12  0.14
   Arithmetic                          7,874   1.10    1.3  0.77  0.03  0.29
   Other logic                        28,322   1.56    1.8  1.31  0.04  0.20
   Fill and tap cells                146,637   0.00    0.0  0.00  0.00  0.00
   Total                                      84.98  100.0
   ================================  =======  =====  =====  ====  ====  ====

Clock tree and clock gates together draw 5.32 mW, against the sign-off clock figure of
5.32 mW.

.. table:: Power by cell class, rhc_coarse (mW)

   ================================  =======  =====  =====  ====  ====  ====
   Class                               Cells     mW      %   RVT   LVT  SLVT
   ================================  =======  =====  =====  ====  ====  ====
   SRAM macros, Liberty                    4  11.95   35.4     -     -     -
   SRAM macros, configured                 4  16.00   47.4     -     -     -
   Clock tree buffers and inverters      788   2.31    6.8  0.00  2.29  0.01
   Clock gates and muxes                 132   0.06    0.2  0.00  0.06  0.00
   Flops and latches                   5,611   2.86    8.5  0.02  2.84  0.00
   Hold buffers                        3,168   0.03    0.1  0.03  0.00  0.00
   Port buffers                          157   0.00    0.0  0.00  0.00  0.00
   Other repair buffers                2,207   0.16    0.5  0.02  0.12  0.02
   Arithmetic                          5,828   0.20    0.6  0.15  0.01  0.04
   Other logic                        11,307   0.17    0.5  0.13  0.01  0.04
   Fill and tap cells                151,826   0.00    0.0  0.00  0.00  0.00
   Total                                      33.74  100.0
   ================================  =======  =====  =====  ====  ====  ====

Clock tree and clock gates together draw 2.37 mW, against the sign-off clock figure of
2.37 mW.

.. table:: Power by cell class, kalausi_rhc-eco (mW)

   ================================  =======  ======  =====  ====  ====  ====
   Class                               Cells      mW      %   RVT   LVT  SLVT
   ================================  =======  ======  =====  ====  ====  ====
   SRAM macros, Liberty                    4   23.39    5.0     -     -     -
   SRAM macros, configured                 4   12.00    2.6     -     -     -
   PHY, Liberty                            1    0.00    0.0     -     -     -
   PHY, configured                         1   56.00   11.9     -     -     -
   Partitions, own runs                    5  373.66   79.7     -     -     -
   Clock tree buffers and inverters      472    1.99    0.4  0.00  1.92  0.07
   Clock gates and muxes                  62    0.04    0.0  0.04  0.00  0.00
   Flops and latches                   1,746    0.82    0.2  0.01  0.80  0.00
   Hold buffers                        3,260    0.26    0.1  0.26  0.00  0.00
   Port buffers                          189    0.05    0.0  0.00  0.05  0.00
   Other repair buffers                1,582    0.26    0.1  0.03  0.22  0.00
   Arithmetic                             74    0.00    0.0  0.00  0.00  0.00
   Other logic                         3,282    0.44    0.1  0.41  0.00  0.02
   Fill and tap cells                452,305    0.00    0.0  0.00  0.00  0.00
   Total                                      468.90  100.0
   ================================  =======  ======  =====  ====  ====  ====

Clock tree and clock gates together draw 2.03 mW, against the sign-off clock figure of
2.03 mW.

Counted as clock tree because they drive clock pins, though named as repair buffers:
wire3245, wire3246, wire3247.

Arithmetic is told by cell family (XOR, XNOR, MAJ, FA, HA), so comparators and parity
built from those cells count there too. Hold buffers on scan links are not told apart from
those on functional paths.

.. table:: Instance power by unit, rhc_lane (mW)

   =============  ======  =====  =================
   Unit            Cells     mW  Synthesized logic
   =============  ======  =====  =================
   u_banks           619  46.84               0.03
   flow-inserted  15,345   6.95               0.00
   u_slot_a       17,777   2.98               1.16
   u_slot_b       18,079   2.98               1.19
   u_issue         1,559   0.46               0.14
   u_collect       1,949   0.36               0.09
   (top module)      648   0.34               0.04
   u_config        1,920   0.05               0.00
   u_base            611   0.02               0.00
   Total          58,507  60.98               2.66
   =============  ======  =====  =================

.. table:: Instance power by unit, rhc_coarse (mW)

   =============  ======  =====  =================
   Unit            Cells     mW  Synthesized logic
   =============  ======  =====  =================
   u_map           1,007  12.14               0.03
   flow-inserted   6,320   2.50               0.00
   u_stream        4,320   1.55               0.03
   u_kernel       10,540   0.73               0.27
   u_accumulator   4,758   0.51               0.03
   (top module)    1,990   0.22               0.02
   u_sequencer       211   0.10               0.00
   u_stream_gate       1   0.00               0.00
   u_weights          55   0.00               0.00
   Total          29,202  17.74               0.38
   =============  ======  =====  =================

.. table:: Instance power by unit, kalausi_rhc-eco (mW)

   =================  ======  =====  =================
   Unit                Cells     mW  Synthesized logic
   =================  ======  =====  =================
   g_reorder[0]          221   5.91               0.02
   g_reorder[3]          214   5.91               0.02
   g_reorder[2]          211   5.90               0.01
   g_reorder[1]          211   5.90               0.01
   flow-inserted       5,507   2.56               0.00
   u_framer            1,372   0.49               0.19
   u_dose                626   0.32               0.02
   (top module)          651   0.16               0.16
   u_reorder_control     168   0.03               0.00
   g_edge[0]             349   0.01               0.00
   g_edge[2]             349   0.01               0.00
   g_edge[1]             348   0.01               0.00
   9 other units         450   0.03               0.00
   Total              10,677  27.24               0.44
   =================  ======  =====  =================

Synthesized cells (such as ``_4093_``) keep no hierarchy in their names. Each is counted
with the unit of the first named wire or RTL cell downstream of it in the routed netlist.
Fill and tap cells are left out, and configured macro power is not in these tables.

.. table:: The top figure by source (mW)

   =============================  ============  ==============  ===============  ==========  =====
   Source                         4 x rhc_lane  1 x rhc_coarse  kalausi_rhc own  Top figure      %
   =============================  ============  ==============  ===============  ==========  =====
   Configured macro power                96.00           16.00            68.00      180.00   38.4
   SRAM macros, Liberty                 187.20           11.95            23.39      222.54   47.5
   PHY, Liberty                           0.00            0.00             0.00        0.00    0.0
   Clock tree and clock gates            21.29            2.37             2.03       25.68    5.5
   Flops and latches                     17.69            2.86             0.82       21.36    4.6
   Hold, port and repair buffers          7.12            0.19             0.57        7.88    1.7
   Logic                                 10.63            0.38             0.44       11.44    2.4
   Total                                339.92           33.74            95.24      468.90  100.0
   =============================  ============  ==============  ===============  ==========  =====

Standard cells draw 66.36 mW of the top figure (14.2%).

The partitions carry 373.66 mW of the 468.90 mW, and the four lanes alone 339.92 mW. By
source the top figure falls in three parts.

- 180.00 mW (38.4%) is fixed by the macro figures for IR analysis in the Kalausi-RHC
  specification (Floorplan and sizes): 36 banks of 128x64 at 3 mW, four of 256x64 at
  4 mW and the PHY at 56 mW. Sign-off adds them as configured power, so they move only
  with the number of macros.
- 222.54 mW (47.5%) is the Liberty power of the SRAM macros, 210.59 mW in the 36
  ``fakeregfile_128x64`` banks and 11.95 mW in the four ``fakeram_256x64`` banks.
- 66.36 mW (14.2%) is standard cells. The clock tree and gates draw 25.68 mW of it, ahead
  of the flops at 21.36 mW, the logic at 11.44 mW and the hold, port and repair buffers
  at 7.88 mW.

The kit's SRAM views put all dynamic energy on input pin edges. Each clock pin (``rclk``
and ``wclk`` of the register file, ``clk`` of the 256x64 RAM) draws 1.345 on every rise
and every fall, each address, data and enable pin 0.013, and the cell leaks 128.9 uW. The
energy unit follows the capacitance unit (1 pF) and the voltage unit (1 V), so a clock
edge costs 1.345 pJ. A clock pin that toggles every cycle at 1.0625 GHz makes
2.125 x 10^9 edges a second and draws 2.858 mW. A 128x64 bank has two clock pins on
``clk``, so it draws 5.716 mW plus 0.129 mW of leakage, 5.845 mW against the 5.846 to
5.851 mW in ``instances.tsv``. The 256x64 bank has one, 2.987 mW against 2.988 mW. The
remainder of a few microwatts is the signal pins and the output nets. None of this energy
depends on ``ren_in``, ``wen_in`` or ``ce_in``. In the activity that sign-off annotated,
every bank clock pin toggles in every cycle while the enables are high in 11% to 68% of
cycles, so the Liberty share follows the clock edges at the macro pins and not the
accesses. A 128x64 bank therefore counts
8.85 mW at sign-off, of which 3 mW is the configured figure.

In the standard cells the flow's own cells weigh as much as the RTL's. In ``rhc_lane``
the flow-inserted cells draw 6.95 mW of the 14.18 mW, and the clock tree alone (5.17 mW
in 1,461 buffers and inverters) draws nearly twice all synthesized logic (2.66 mW). Most
clock tree and flop power is in LVT cells, since the trees are built from LVT buffers
and most flops are LVT.

These figures come from the reports of whole-9 alone. No sign-off or power run was made
for this breakdown.

Cause and fix
-------------

The breakdown names one cause that outweighs every flow lever: the banks' clock pins
toggle in every cycle while the banks are accessed in a fraction of them. The lanes hold
32 of the 40 banks. In the ``workload`` run a history bank writes in 22.7% of cycles
(``wen_in``) and reads in 45% to 68% (``ren_in``). Gating each lane bank's write clock by
its write enable should save 8 x 2.858 mW x (1 - 0.227) = 17.7 mW a lane, 70.7 mW on the
die.

We gate the write clocks only. The lane's clock tree script hangs the banks' read clocks
ahead of the registers on purpose, because the bank read paths into the window terms are
the lane's critical internal paths (term bins at T2 read straight from ``rdata_out``). A
gate on the read clock would put its launch behind a gate of the register tree. The
coarse partition's four RAMs (9.2 mW to gain) and the top's reorder banks (19.0 mW, the
read side on ``phy_clk``) are left as they are, so that the coarse partition and the
top keep their synthesized netlists and their hand-built clock drivers. The bank module
hands its write enables to the lane's top module, which gates ``clk`` for each bank through
the clock-gate wrapper with its test enable on ``test_mode``. No port changes, so no
budget moves. The one-lane bench passed (512 cycles a flash step) before any layout.

The lane is closed to about 1 ps, and its arithmetic moves with any change of the
netlist. Synthesis runs of the lane (90 to 110 s each at 2 threads) show it:

=====================================================  ===========  ==========================
RTL                                                    cells        result
=====================================================  ===========  ==========================
release 1.2                                            46,380       whole-9
release 1.2 and a ``test_mode`` port on the banks      46,380       same netlist
gates inside the bank module, enable tied high         45,923       same as lane-gate-1
gates inside the bank module (lane-gate-1)             45,923       placement -44.0 ps
gates in the lane's top module (lane-gate-2)           45,976       placement -22.9 ps
=====================================================  ===========  ==========================

A port alone leaves the netlist as it was. The gate cells themselves, wherever they sit,
give ABC another mapping of the whole lane. In lane-gate-1 the mapping was slower
everywhere. Placement's setup repair stopped at -44.0 ps with 22 endpoints failing (the
T4 to T5 sum, the multipliers, ``deposit_t10``, ``heat_value``), against -0.2 ps with 2
in whole-9, and the tree stage ended at -48.4 ps (TNS -542 ps)::

    lane-gate-1  3_3_repair  final | ... |  -44.036 | ... |  22 | u_slot_a.temperature_t5[15]
    lane-gate-1  4_cts       repair slow: setup WNS -48.4 TNS -542.0, hold WNS 31.7 TNS 0.0 ps

The T4 to T5 path from ``base_t4`` ran 940 ps of data through a ripple of nine MAJ
cells, all SLVT already, so no sizing could recover it. We stopped that run after the
global route estimate (-70.8 ps before repair). In lane-gate-2 only four term-bin
endpoints failed at placement, all of them bank read paths, which the tree's early bank
clock serves. The tree stage ended at -1.6 ps (TNS -2.9 ps), where whole-9 ended at
-0.1 ps::

    lane-gate-2  3_4_report  worst setup slack -22.9 ps, total negative slack -38.8 ps
    lane-gate-2  4_cts       repair slow: setup WNS -1.6 TNS -2.9, hold WNS 32.5 TNS 0.0 ps

lane-gate-2 is the committed RTL, and whole-10 built it from a clean clone.

Flow levers
-----------

The flow levers were measured on whole-9's lane databases before the RTL change, with
sign-off's workload activity read into OpenROAD. Cell swaps were made in memory on the
routed database with its extracted parasitics, hold repair was run again on a copy of
the tree stage's database just before its hold repair, and recovery on a copy of
``4_cts.odb`` with placement parasitics. None was placed or routed again.

- Clock tree (5.32 mW). Every leaf is a ``BUFx12`` LVT (696 of 705), 9.6 sinks to a
  leaf on average. The leaves are that large because the worst register clock pin slew
  at TT is 59.1 ps against sign-off's 60 ps. Moving each leaf to ``BUFx6f`` where the
  slew stays under 57 ps at TT and 72 ps at SS saves 0.80 mW and costs 1.5 ps of FF
  hold. All leaves at ``BUFx6f`` save 0.58 mW but put the slew at 68.7 ps. The 48 delay
  buffers that balance the gated branches draw 0.44 mW and the 379 dummy loads 0.23 mW.
  The slot stage-gate subtrees draw 2.94 mW because those gates are enabled most of the
  time.
- Hold buffers (7,223 cells, 0.29 mW). 85% drive scan inputs only. In every violation
  before repair the capture clock is later than the launch, by 12.4 ps on average on the
  scan hops, and 4,186 of 4,664 scan hops cross between clock gates. The 15 ps margin
  turns that skew into a buffer: at 8 ps hold repair inserts 3,609 buffers instead of
  6,882 (2.5% of cell area), which saves about 0.14 mW, but the partition loses 4 to 6 ps
  of hold in flat timing and 8 ps would leave 2 to 4 ps.
- Upsized cells. 2,096 cells above x2 sit on paths with more than 100 ps of setup slack
  at SS and draw 0.79 mW, all of them electrical repair buffers and 22 flops. No logic
  gate is above x2.
- Threshold flavour. 5,839 LVT flops with more than 100 ps of slack draw 3.27 mW. As RVT
  they would save 0.16 mW and lose 5 ps of setup at SS. LVT and SLVT logic and buffers
  with slack save 0.05 mW as RVT and lose 53 ps.

Together the levers are worth 1.3 to 1.6 mW a lane, about 6 mW on the die, and each
rebuilds a lane that closes within about 1 ps. The bank write clocks save ten times as
much, so we took only that.

Power recovery
--------------

OpenROAD's ``repair_timing -recover_power 100`` on a copy of whole-9's ``4_cts.odb``
resized 8,578 cells, nearly all of them 6,101 ``SDFHx1`` flops moved from LVT to RVT,
and saved 0.18 mW of the lane's 13.8 mW of standard cells on the workload's activity.
Setup at SS went from -0.3 to -0.4 ps on placement parasitics. This version of the tool
ignores ``-setup_margin`` during recovery, so the guard was set by raising the setup
uncertainty by 50 ps for the recovery alone. With it recovery resized 8,038 cells and
saved the same 0.18 mW, because nearly every cell it touches has far more slack than the
guard. At 0.18 mW a lane against a 24 mW goal, and a run of 25 minutes at 2 threads, the
flow does not call recovery. The guard that a recovery step would need is derived in the
constraints notes (Power recovery).

Closing the gated lane
----------------------

whole-10 built lane-gate-2 from a clean clone at cd69cd6. Placement and the tree stage
repeated lane-gate-2 exactly. After routing the flow read -21.1 ps at SS, and the routed
ECO swapped 62 cells to reach +10.1 ps on its own extraction, +5.6 ps once rerouted.
Sign-off then read::

    fail setup/func/SS: -0.000894 ns (at least 0), scan_in[0] to from_east_record_q[1]$_DFF_P_/SI; 2 of 14240 endpoints miss, by 0.001159 ns in all
    SIGNOFF FAIL rhc_lane (not signed off): 25 passed; failed: slack

The ECO's 10 ps margin was set when the flow's extraction read 8 ps better than
sign-off. The reroute after the swaps took another 4.5 ps here, so the margin went to
15 ps. In whole-12 (c45c8cb) the ECO swapped 154 cells to reach +12.1 ps, the reroute left
the flow reading -5.9 ps on input port paths, and sign-off read::

    SIGNOFF PASS rhc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

with setup +4.8 ps at SS and hold +5.6 ps at FF, and 67.32 mW on the workload against
84.98 mW in whole-9. The flow's own final report read -5.9 ps on input port paths
where sign-off's worst endpoint read +4.8 ps, so at this margin the flow's report and
sign-off disagree in both directions (whole-10 read 6.5 ps worse at sign-off). The
lane's release run in the same build passed::

    SIGNOFF PASS rhc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The top's synthesis stopped in whole-10 and in CI on the lanes' black boxes, which the
elaborator wrote with the gates' generate variable as a parameter (STA-0171 in OpenROAD's
Verilog reader). The top rule now drops every parameter override on the partitions.

The top on the gated lanes
--------------------------

whole-12 rebuilt the top with release 1.2's RTL and scripts on the new lane views. The
top's tree stage targets each partition's clock pin from the mean insertion delay in its
timing view, and those targets rose::

    whole-9   clock: clk_u_lane0   3 delay buffers, u_lane0/clk at 292.1 ps, target 281.5 ps
    whole-12  clock: clk_u_lane0   3 delay buffers, u_lane0/clk at 287.5 ps, target 290.1 ps

After routing the top held 1,302 hold buffers from its tree stage, against 2,053 in
whole-9, and read hold at FF of -52.9 ps (TNS -9,310 ps) against -13.1 ps (TNS -36.3 ps);
setup at SS was +31.3 ps against +41.2 ps. The routed ECO's shift pass then found many
more hold misses than before, and hold repair stopped at its buffer limit::

    whole-9   eco shift: before, fast min worst -8.4 ps      957 endpoints, 1117 hold buffers
    whole-12  eco shift: before, fast min worst -52.9 ps    1251 endpoints
              final |  0 | 2491 | 0 | +0.2% | -17.629 | -463.133 | g_reorder[3].u_bank.hold_data[28]$_DFF_P_/D
              [ERROR RSZ-0060] Max buffer count reached.

Every later step that reads the top's database failed with it (flat timing, the PHY
interface, SLVT share and clock skew, which read all levels, serial ports, the ECO's
build and checks, and the bad cases ``serial-ports-bad`` and ``top-ir-bad``), and the two
top sign-off runs were stopped. ``runs/reports/whole-12_signoff.txt`` keeps the step
summary.

The worst endpoints are data registers of the reorder banks. One path, read on the
routed database of whole-12 in shift mode at FF with the routing stage's SPEF, shows the
pattern: lane 3's clock pin at 146.2 ps, its fast view's clock-to-output on
``gray_data[13]`` 231.6 ps, and the capturing register of ``g_reorder[3].u_bank`` clocked
at 437.7 ps, behind a BUFx16f that the tree builder's clock-net repair added (``wire3073``,
95.6 ps)::

    231.6  377.9 v u_lane3/gray_data[13] (rhc_lane)
     95.6  309.9 ^ wire3073/Y (BUFx16f_ASAP7_75t_SL)
      5.9  437.7 ^ g_reorder[3].u_bank.write_data[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           -52.9   slack (VIOLATED)

On whole-9's routed database the same path met hold by 15.7 ps. Its register was
clocked at 385.7 ps through the builder's two repair buffers on that branch (29.3 and
47.7 ps) and one of the clock gate's placed copies (``u_icg_group1``), and the tree stage
had put three hold buffers on its data path. In whole-12 the branch has one repair buffer
of 95.6 ps, the register hangs on the original gate, and the tree stage, which repairs
hold on placement parasitics, added no buffer there. The capture clock is 52 ps later
and the lane's output 23 ps later. Closing it needs the top's tree stage to bound the
repair buffers on the register branches, or its hold repair to see routed clock wires,
rather than more hold buffers in the ECO.

Closing the top
---------------

We first checked the clock gates. On whole-12's placed top four gates stood 80 to 177 um
from their only or nearest group of registers, the hold gates of ``g_reorder[0]`` and
``g_reorder[3]`` among them (137 um), because the clone step left the original gate where
placement had put it. That was not the cause of the worst path. The tree builder itself
moves a gate next to its registers, so that on the tree stage's database no register lay
more than 38.3 um from its gate, and ``g_reorder[3]``'s write gate, which clocks the worst
endpoint, had one group and stood at its centre. The detail placement stage now places
every gate at its group anyway, the original as well as its copies (top-tree-1). Global
route then read hold at FF of -65.0 ps, as before.

The cause is the tree's upper net above that gate. The tree stage's own report gives the
stage from ``clkbuf_1_1_0_clk``, north of ``u_coarse``, to the repair buffer south of it
as 39.7 ps at FF, and the routed database as 95.5 ps, with 222.7 ps of slew::

    tree stage   39.7  254.6 ^ wire3073/Y (BUFx16f_ASAP7_75t_SL)
    routed       74.0  288.4 ^ wire3073/A (BUFx16f_ASAP7_75t_SL)   slew 222.7
                 21.5  309.9 ^ wire3073/Y (BUFx16f_ASAP7_75t_SL)
    [INFO GRT-0240] Net clknet_1_1_0_clk detailed route wire length: 276.68um
            Layer M4   : 151.28um
            Layer M5   : 125.14um

The net's box is 25 by 125 um. Its straight path crosses ``u_coarse``, which is closed
to the top's clocks below M7, and the wire lengths fit a detour east on M4 to the channel
between ``u_coarse`` and the east lanes, down that channel on M5 and back west. The tree stage
estimates wires from placement, so it balanced the tree and repaired hold for a branch
that came out 55 ps later. Over the die the registers' latest clock at FF moved from
378.7 ps at the tree stage to 432.0 ps after routing, and the skew from 52.7 to 111.6 ps
(whole-12). In whole-9 the latest register came out earlier after routing than the tree
stage had estimated (398.4 ps against 418.0 ps).

Two changes followed, each run on whole-12's partitions in a scratch clone:

- Hold is repaired again at global route, on global-route parasitics, with the tree
  stage's margin of 15 ps (top-tree-2). Alone, it took hold at global route from -65.0
  to -25.8 ps and stopped there (RSZ-0064), with 4,397 hold buffers after the ECO.
- The tree stage drives any tree sink that lies across ``u_coarse`` from its driver,
  with both inside the partition's width, through the nearer channel by a chain of its
  own, so that the estimate follows the router's path (top-tree-3). One sink qualified,
  the repair buffer above the reorder banks.

Both are in the flow. In top-tree-3 the reorder banks' data registers came out 17 ps
later on global routes than at the tree stage (76 ps in top-tree-1), and hold at global
route before its repair read -6.5 ps::

    top-tree-1  [INFO RSZ-0046] Found 554 endpoints with hold violations.
                0 | 0 | 0 | 0 | +0.0% | -65.007 | -14606.869 | g_reorder[3].u_bank.write_data[9]$_DFF_P_/D
    top-tree-3  [INFO RSZ-0046] Found 407 endpoints with hold violations.
                0 | 0 | 0 | 0 | +0.0% |  -6.462 |    -38.910 | g_reorder[2].u_bank.hold_data[15]$_DFF_P_/D
                final | 0 | 492 | 0 | +0.0% | 15.017 | 0.000 | g_edge[1].u_westward.middle_record[30]$_DFF_P_/D

The routed ECO's shift pass then started from -35.1 ps. Its misses were register-port
inputs and paths between the core and the domains behind the test clock muxes, which
the register domain's test chain reached 17 ps after the core at FF; no path from a
partition was among them. It added 1,224 hold
buffers and reached its 20 ps margin.

The judging figures, from the stage reports (hold at FF and setup at SS in the
functional mode, placement parasitics after the tree, global-route parasitics before the
new hold repair, the routing stage's SPEF after routing, and the ECO's own figures last):

.. list-table::
   :header-rows: 1

   * - Figure
     - whole-9
     - whole-12
     - top-tree-1
     - top-tree-2
     - top-tree-3
   * - Setup after the tree (ps)
     - +32.4
     - +30.9
     - +22.8
     - +22.8
     - +24.7
   * - Setup at global route (ps)
     - +12.9
     - +36.5
     - +13.8
     - +13.8
     - +13.3
   * - Hold at global route, before its repair (ps)
     - -6.0
     - -62.5
     - -65.0
     - -65.0
     - -6.5
   * - Reorder data registers' clock at FF, tree stage, mean and latest (ps)
     - 348.4, 371.8
     - 348.7, 357.1
     - 344.6, 355.7
     - 344.6, 355.7
     - 362.4, 376.1
   * - The same after routing (ps)
     - 339.2, 362.8
     - 376.6, 412.4
     - -
     - 364.6, 405.5
     - 361.1, 376.8
   * - Register clock skew at FF after routing (ps)
     - 90.7
     - 111.6
     - -
     - 101.1
     - 57.6
   * - Hold after routing (ps)
     - -13.1
     - -52.9
     - -
     - +2.2
     - -0.5
   * - Shift hold at the ECO's start (ps)
     - -8.4
     - -52.9
     - -
     - -10.9
     - -35.1
   * - ECO result, setup and hold (ps)
     - +19.6, +14.2
     - stopped
     - -
     - +29.1, +9.8
     - +18.1, +12.4
   * - Hold buffers after the ECO
     - 3,260
     - -
     - -
     - 4,397
     - 3,223

Each tree kept three long-wire repair buffers on ``clk`` and none on the other clocks.
top-tree-1 was stopped after global route. Its figures at the tree stage equal
top-tree-2's, which differs only from global route on.

The clean build with both changes (whole-13, below) reproduced top-tree-3 figure for
figure. Its first two calls of ``make signoff`` were stopped before their top sign-off
runs ended, after two failures. Flat timing failed on both tops in shift mode at FF on
one register-port input::

    flat shift fast setup worst    748.0 ps total        0.0 ps, hold worst     -6.4 ps total       -6.4 ps
    Startpoint: reg_addr[10] (input port clocked by clk)
    Endpoint: u_reg_port.cross_addr[10]$_DFF_P_

In shift mode that flop is clocked through the register domain's test chain, which read
11 ps ahead of the core at FF on global routes and 17 ps behind it once routed. Flat timing takes the port inputs from the register nearest the mean arrival of
every register on ``clk``, the partitions' included, and that reference fell 12.1 ps
before the top's own (327.2 against 339.3 ps), so the path that met hold by 5.7 ps in the
ECO missed by 6.4 ps there. The ECO's shift pass now repairs the register port's inputs as
if they came 20 ps early. On top-tree-3's routed top (top-tree-4) it added 88 hold
buffers, and flat timing passed in both modes at both corners, shift at FF by 4.6 ps.

The other failed step, the bad cases, had run before the top's sign-off run, and its
spread-load IR case took the top's power from release 1.2's row in ``runs/signoff.csv``
(468.9 mW) beside the gated lanes' 67.3 mW. The top's own cells then drew 98 mW in the
check's model, and its worst node lay among them rather than at a lane (5.63% at a top
cell, where the case expects a lane). Given 398.06 mW, the same case read 3.85% at
``u_lane0``, as intended. ``make signoff`` now runs the bad cases after the top's sign-off
run.

Before and after
----------------

The lane's table was printed by ``python3 scripts/power_breakdown.py --before <whole-9>
--after <whole-12> --levels rhc_lane``. The coarse partition is checksum-equal between
the two builds and every figure is unchanged, and whole-13's partitions are
checksum-equal to whole-12's.

.. table:: rhc_lane, whole-9 before and whole-12 after

   ========================================  ======  ======  ======
   Figure                                    before   after  change
   ========================================  ======  ======  ======
   Total power (mW)                           84.98   67.32  -17.66
   Clock power (mW)                            5.32    5.22   -0.10
   Sequential power (mW)                       4.42    4.44   +0.02
   Combinational power (mW)                    4.44    4.54   +0.10
   Macro power (mW)                           70.80   53.12  -17.68
   SRAM macros, Liberty (mW)                  46.80   29.12  -17.68
   SRAM macros, configured (mW)               24.00   24.00    0.00
   Clock tree buffers and inverters (mW)       5.17    5.04   -0.13
   Clock gates and muxes (mW)                  0.15    0.18   +0.03
   Flops and latches (mW)                      4.42    4.44   +0.02
   Hold buffers (mW)                           0.29    0.30   +0.01
   Port buffers (mW)                           0.02    0.02    0.00
   Other repair buffers (mW)                   1.47    1.59   +0.12
   Arithmetic (mW)                             1.10    1.11   +0.01
   Other logic (mW)                            1.56    1.52   -0.04
   Fill and tap cells (mW)                     0.00    0.00    0.00
   Placed cells                              58,499  58,294    -205
   Clock tree buffers and inverters (cells)   1,461   1,450     -11
   Clock gates and muxes (cells)                228     236      +8
   Hold buffers (cells)                       7,223   7,209     -14
   Port and other repair buffers (cells)      6,661   6,886    +225
   Clock latency (ps)                         316.5   324.1    +7.6
   Clock skew (ps)                            105.8    45.9   -59.9
   Worst setup slack (ps)                       1.1     4.8    +3.7
   Worst hold slack (ps)                        5.5     5.6    +0.1
   Utilization (%)                            66.62   66.82   +0.20
   SLVT share (%)                             10.09    9.69   -0.40
   ========================================  ======  ======  ======

The SLVT share counts cells as the slvt-share check of make signoff does: every standard
cell except fill, decap and tap cells, with macros and partitions left out.

With each lane at its own run's figure, the composition that the top's check uses gives
398.3 mW for the die, taking the top's own cells at whole-9's 27.24 mW. To measure it, we
ran ``signoff run --only power,goals`` on whole-12's routed top before its ECO
(``5_route.odb``), through a copy of the top's configuration that points at that database
and was not kept (top-power-1)::

    note: each rhc_lane counts with the 67.32 mW of its own run
    note: each rhc_coarse counts with the 33.74 mW of its own run
    figures: power_mw=398.06

The goal's item on ``power_mw`` passed in that run (at most 445 mW). Its other two goals
had no figure, since only the power check ran. The figure lacks the routed ECO's hold
buffers and is not a sign-off of the die.

The top
~~~~~~~

whole-13 closed the top on the gated lanes. The released top's own sign-off run
(``kalausi_rhc-eco``, with the ECO's hold buffers) reads 398.17 mW, and its goal item on
``power_mw`` passes, as it does in its release run::

    figures: ... power_mw=398.17 period_ns=0.941 setup_slack_ns=0.02179 hold_slack_ns=0.011695 ...
    PASS  goals        7 of 7 items passed

The power and cell rows of whole-9 and whole-13 come from ``python3
scripts/power_breakdown.py --before <whole-9> --after <whole-13> --levels
kalausi_rhc-eco``. whole-12's top had no ECO and no sign-off run, so its column gives the
routed database before the ECO, its power from top-power-1 alone. The cell and clock rows
come from each build's stage summary (``5_3_eco_summary.txt``, whole-12's
``5_route_summary.txt``), at FF unless marked.

========================================================  =========  =========  =========
figure                                                    whole-9    whole-12   whole-13
========================================================  =========  =========  =========
die power (mW)                                            468.90     398.06     398.17
partitions, own runs (mW)                                 373.66     303.03     303.03
reorder banks, Liberty and configured (mW)                35.39      -          35.39
PHY, configured (mW)                                      56.00      56.00      56.00
top clock tree and clock gates (mW)                       2.03       -          2.00
top flops (mW)                                            0.82       -          0.81
top hold, port and repair buffers (mW)                    0.57       -          0.54
top other logic (mW)                                      0.44       -          0.41
top cells, no taps or fill                                10,667     8,575      10,613
hold buffers                                              3,260      1,302      3,311
clock tree buffers                                        463        465        470
``clk`` registers, mean, earliest and latest (ps)         332.9,     362.4,     357.1,
                                                          305.9,     320.4,     328.2,
                                                          397.6      432.0      391.1
``clk`` registers, spread (ps, SS in brackets)            91.8       111.6      62.9
                                                          (100.8)    (142.5)    (86.8)
``phy_clk`` registers, spread (ps)                        14.9       16.7       17.3
reorder banks' write clocks, earliest to latest (ps)      243.0 to   240.4 to   258.1 to
                                                          245.7      268.5      279.4
lane clock pins, earliest to latest (ps)                  138.4 to   144.7 to   159.5 to
                                                          150.1      175.3      182.4
``u_coarse/clk`` (ps)                                     157.6      173.2      187.3
``u_phy/word_clk`` (ps)                                   91.6       92.2       90.1
worst setup at SS, sign-off (ps)                          +0.5       -          +21.8
worst hold at FF, sign-off (ps)                           +17.4      -          +11.7
========================================================  =========  =========  =========

The top's tree is later as a whole in whole-13 (registers 24 ps later at FF than in
whole-9), because the chain round ``u_coarse`` lengthens the south-east branch and the
tree stage pads the rest towards it. The partitions' clock pins and the banks' write
clocks follow the registers, as the tree stage targets them. The registers' spread fell
from 91.8 to 62.9 ps. Sign-off's own skew figure, over every sink, rose from 100.9 to
120.3 ps. The top's setup slack at sign-off rose from +0.5 to +21.8 ps.

Not done and unchecked
----------------------

- The tree stage pads the register domain's test clock chain on placement parasitics, and
  the routed chain came out 28 ps later at FF than its global-route estimate in whole-13.
  The ECO's guard on the register port's inputs covers it, but the chain itself was not
  changed.
- top-tree-1 to top-tree-4 ran on whole-12's partitions in a scratch clone whose partition
  folders were links to whole-12's build, and their own sign-off runs were stopped before
  they ended. Only whole-13 is a clean build.
- The flow levers above and OpenROAD's recovery were measured on copies of whole-9's
  databases, none placed or routed again.
- The coarse partition's four RAMs (about 9.2 mW) and the top's reorder banks (about
  19.0 mW) could gate their clocks the same way. Both were left, so that their netlists and
  closure stayed as released.
- The read clocks of the lane banks (about 8 mW a lane at the workload's read share) stay
  ungated, for the reason given above.
- ABC's delay target (``ABC_CLOCK_PERIOD_IN_PS`` at 700 and 650 ps) left lane-gate-1's
  netlist unchanged, since ORFS's speed script sets no delay target. The comment in
  ``flow/common/synth.mk`` that credits the value with the faster carries was left as it
  is.
- The mutant at the write gate's test enable survives (verification notes, Mutants and
  coverage), since the locked bench cannot see a clock that runs when it need not.
