Scan chains in the order of the clock tree (scan-tree-1, whole-15)
==================================================================

About 35,000 of whole-14's 273,115 placed cells were hold buffers, more than the design
has flops at every level, and no function needs them. We counted them by what they
protect, found the cause in the order of the scan chains, and now let the tree stage walk
every chain again in the order of the tree that it has just built. The function, floor
plans, grids, constraints and the flow's 15 ps hold margin are unchanged. The top's
routed shift pass now gives paths between its own registers that same 15 ps.

Where the hold buffers were
---------------------------

``make scan-hold`` (``scripts/scan_hold.tcl``) classes every hold buffer of a final
database by the endpoints that it reaches past other buffers, and takes its stage from
the first stage database that holds its name. It then reads the scan links of the tree
stage's database at FF in ``shift``, with placement parasitics as that stage saw them,
once as built and once with the stage's hold buffers taken out. On whole-14's databases:

========================================  ===========  ===========  ===========
whole-14                                  rhc_lane     rhc_coarse   kalausi_rhc
========================================  ===========  ===========  ===========
hold buffers in the final database        7,209        3,168        3,441
scan inputs (tree, global route, ECO)     5,380, 266   2,432, 134   694, 40, 662
register inputs and clock gate enables    136          64           968
bank inputs                               15           0            2
ports                                     877          420          811
more than one class                       535          118          264
scan share                                78.3%        81.0%        40.6%
registers                                 6,966        5,743        1,792
========================================  ===========  ===========  ===========

The ECO column exists only at the top, whose routed ECO has a shift pass of its own. The
lane's routed ECO repairs setup and added no hold buffer.

Before the tree stage's repair the scan links read as follows (hold slack at ``SI``, FF,
``shift``):

=========================================  ===================  ===================  ===================
whole-14, links before repair              rhc_lane             rhc_coarse           kalausi_rhc
=========================================  ===================  ===================  ===================
within one leaf: links, mean, below 15 ps  1,486, 21.1, 96      2,330, 19.5, 15      653, 22.6, 2
across leaves of one clock gate            346, 16.5, 157       992, 14.1, 690       363, 21.0, 55
across clock gates                         4,896, 6.1, 4,329    2,287, 11.3, 1,493   720, 6.6, 490
below 0 ps                                 1,117                317                  210
capture clock later than launch            3,392, mean 4.2 ps   2,806, mean 2.4 ps   847, mean 5.8 ps
hold WNS, TNS, failing endpoints           -52.5, -20,267,      -33.4, -4,771, 441   -115.2, -31,125,
                                           1,429                                     899
=========================================  ===================  ===================  ===================

This confirms the power record's finding that the links across clock gates take the
buffers, and corrects its cause. Where the capture clock is later than the launch, it is
later by 2 to 6 ps on average, while the mean hold of a link across gates is 10 to 16 ps
below that of a link within one leaf. What costs the slack is the 5% derate on the part
of the two clock paths that they do not share. A link within one leaf shares the whole
path down to the leaf buffer, and the timer gives its derate back as clock reconvergence
pessimism (24.1 ps on the coarse link from ``heat_value_q[27]`` to ``heat_value_q[22]``,
read with ``report_checks`` on the tree stage's database). A link across clock gates
shares only the path down to the branch above the two gates, so some 200 ps of each path
are derated against each other. The 15 ps margin then turns each such link into one or
more buffers. At the top the routed shift pass added 662 more, because it repaired every
path to 20 ps.

Stitch design
-------------

The chains are still stitched by location after global placement, so that placement,
the CI scan check and the early sign-off see the same chains as before. Once the tree is
built, and before hold repair, ``flow/common/scan_order.tcl`` walks each chain again:

- It follows each flop's clock pin up through the tree to the root, or to the test clock
  mux at the top, and walks that tree depth first, leaf by leaf and gate by gate. At each
  branch the nearest flop or subtree, by the centre of its flops, comes next, starting
  at the chain's first flop.
- A chain keeps its flops, its length, its ports and its ends. At the top each run of one
  domain between a port and a lockup latch is walked alone, and each latch moves to the
  last flop of its run and takes that flop's clock.
- A synchronizer's first stage keeps its second stage right behind it, and no run ends on
  a first stage.
- Only the ``SI`` links move. Buffers that fed only an old link are removed, and the new
  order goes to ``scan_chains_tree.txt``, which the scan flush of the routed level reads.

We chose the walk over an order by arrival, and over lockup latches, because the figures
above show that sharing the clock path decides the slack and skew matters little. A
latch would not help the links across gates, which are hold-limited by a few ps only and
number in the thousands.

The top's routed shift pass repaired every path to 20 ps, which was set for the port
inputs in top-final-3, before the register port had its own guard. It now repairs to
the flow's 15 ps, the inputs and outputs keep their 20 ps through 5 ps of input and
output delay, and the register port inputs keep their 20 ps guard on top of that. The
register domain's test clock chain was not measured again on global routes, so the guard
stays.

Judged on whole-14's databases (scan-tree-1)
--------------------------------------------

scan-tree-1 ran the new tree stage on whole-14's placed partitions (4 threads), their
global routes, and the lane through detailed routing and its ECO. The top was built at
8 threads on whole-14's partition views through its ECO, and ``make flat-timing`` then
read it with whole-14's routed partitions.

Figures are whole-14's first and scan-tree-1's second. Tree stage figures are the stage's
own lines (both corners, ``scan_en`` free), and the links and hold before repair come
from ``scripts/scan_hold.tcl`` on the tree stage's database.

=============================================  ======================  ======================
item                                           rhc_lane                rhc_coarse
=============================================  ======================  ======================
links across clock gates, across leaves        4,896, 5,242 /          2,287, 3,279 /
                                               255, 742                135, 466
link span between register origins (um)        11,245 / 25,075         8,167 / 21,691
hold before tree repair, FF ``shift``           -52.5, -20,267, 1,429   -33.4, -4,771, 441 /
(WNS, TNS, failing endpoints)                  / -53.0, -10,204, 308   -23.3, -1,799, 128
tree stage, setup WNS at SS before repair      -50.2 / -98.7           -9.4 / +8.0
hold buffers added in the tree stage           6,821 / 1,739           2,997 / 687
setup WNS at SS after the tree stage           -1.6 / -0.5             +18.9 / +8.0
global route overflow                          0 / 0                   0 / 0
global route wire length (um)                  392,076 / 396,505       242,592 / 253,028
hold buffers added at global route             1,187 / 1,075           576 / 478
setup WNS, TNS at SS after global route        -13.5, -49.1 /          +3.7, 0 / +3.1, 0
                                               -11.5, -45.6
hold buffers after global route, scan links    - / 2,015, 652          - / 759, 207
=============================================  ======================  ======================

The lane went on through detailed routing (0 markers), its setup ECO (0 markers) and
fill. The flow's final report then read setup +11.5 ps at SS and hold +9.2 ps at FF
(whole-14: -5.9 and +5.7 in the same report, +4.8 and +5.6 at sign-off), 53,136 cells
against 58,294, and 7,481.6 um2 of cell area against 7,855.4 um2 (utilization 64.4%
against 66.8%). Its setup before the tree's repair reads 48 ps worse, and the coarse
partition's at global route 0.6 ps short of whole-14's. Neither path was read. The
re-linked ``SI`` pins now hang farther along ``QN`` nets that also drive logic (14 mm more
of links in the lane), which is the likely cause, and the repairs won it back.

The top on whole-14's views:

=============================================  ======================
item                                           kalausi_rhc
=============================================  ======================
hold buffers added in the tree stage           1,507 / 856
setup, hold after global route (flow report)   +14.1, +15.0 /
                                               +18.4, +14.9
hold buffers added at global route             515 / 453
cells after global route, hold buffers         9,317, 2,022 /
                                               8,596, 1,309
shift pass of the ECO, cells added             1,419 / 1,267 with
                                               20 ps, 528 with 15 ps
hold buffers after the ECO, scan links         3,441, 1,396 / 1,837, 75
setup, hold after the ECO (flow report)        +15.9, +4.6 / +26.2, +13.0
top cells after the ECO                        10,741 / 9,130
flat ``func`` SS, setup and hold               +5.7, +26.7 / +11.8, +27.6
flat ``func`` FF                               +206.7, +4.6 / +216.6, +5.7
flat ``shift`` SS                              +663.5, +26.7 / +703.7, +27.6
flat ``shift`` FF                              +750.4, +4.6 / +777.4, +5.7
=============================================  ======================

The first top of scan-tree-1 kept the shift pass at 20 ps, and that pass still put 597
buffers on scan links. A query of its routed database in ``shift`` at FF, run by hand and
not kept, read the 1,513 links within one leaf at 23.0 ps of hold on average, 547 of them
below 20 ps. With 15 ps for register paths it added 13. Flat timing, read with
whole-14's routed partitions, was clean in both modes at both corners. Its worst hold
path at FF runs from lane 0's gray half word into a reorder bank's write data register
(``u_lane0/u_collect.g_gray[0].half_word[20]`` to ``g_reorder[0].u_bank.write_data[20]``),
not through a scan link.
Every level met the target at global route, so we started whole-15.

whole-15: the first release build
---------------------------------

whole-15 was a clean clone at bf201ae, built by one call of ``make signoff
SIGNOFF_PARALLEL=4``. Its partitions are checksum-equal to scan-tree-1's
(``rhc_lane/5_eco.odb``, ``6_final.odb``, ``rhc_coarse/5_1_grt.odb``), and both gave SIGNOFF
PASS and passed their release runs. Its top, built on the new partition views, failed
sign-off on one item besides the serial nets' parasitics::

    FAIL  electrical   7 of 13 items passed, 186 s
            fail slew/func/SS: 2 pins over; worst g_edge[1].u_eastward.out_record[2]$_DFF_P_/SI 0.66 ns (at most 0.32), g_reorder[2].u_bank.write_enable$_SDFF_PN0_/SI 0.4702 ns (at most 0.32)

The walk had linked ``u_dose.in_data[8]`` to ``g_edge[1].u_eastward.out_record[2]``, 165 um
apart, and ``u_reorder_control.reorder_req`` to ``g_reorder[2].u_bank.write_enable``,
141 um apart, each from an ``SDFHx4`` whose functional net then carried the long wire.
The top repairs slew at placement, before the walk, and the ECO's repeaters take only
nets of two pins, which these are not. At the top a link longer than 50 um now gets a
``BUFx12f`` at its launching register (15 links on whole-15's top), and the ECO can size
and repeat that two-pin net like any other. The partitions had no such failure, so their
flow is unchanged. Every other figure of whole-15's top held: setup +33.1 ps, hold
+11.7 ps, IR 1.17%, 397.99 mW, flat timing clean.

scan-tree-2: long links and the ECO's hold pass
-----------------------------------------------

scan-tree-2 built the top at 25fd597 on whole-15's partition views in a scratch folder.
The partitions rebuild exactly, so this is the top that a clean run at that commit makes.
The tree stage buffered 15 links longer than 50 um, the ECO's repeaters took the 165 um
link like any other two-pin net, and sign-off's electrical item passed 13 of 13
(``signoff run --only electrical,slack``). Its slack item failed on one endpoint::

    fail hold/func/FF: -0.000622 ns (at least 0), u_lane0/edge_to_east_record[34] to g_edge[0].u_eastward.middle_record[34]$_DFF_P_/D; 1 of 4952 endpoints miss, by 0.000622 ns in all

The ECO stage's own report read the same -0.6 ps. Its functional pass repairs against
the routing stage's parasitics and is extracted only after its own routing, so nothing
looked at the result. The ECO stage now ends with a hold pass that reads that extraction,
repairs hold to 5 ps, routes and reports again. On scan-tree-2 it found the one endpoint,
added 2 buffers and left no markers, and sign-off's electrical and slack items then
passed (setup +35.6 ps, hold +7.3 ps). whole-16, a clean run at 25fd597 started before
this result, was stopped during the partition builds, and whole-17 was started at
2010801.

whole-17: release 1.5
---------------------

whole-17 is the build of release 1.5 (``runs/release_1_5.rst``). Its partitions are
checksum-equal to whole-15's. The table compares it with whole-14. Hold buffers and links
come from ``make scan-hold`` on each build, and the rest from each level's sign-off run
(setup at SS, hold at FF, wire length and markers as sign-off counts them).

==================================  ============  ============  ============  ============  ============  ============
figure                              lane 14       lane 17       coarse 14     coarse 17     top 14        top 17
==================================  ============  ============  ============  ============  ============  ============
hold buffers                        7,209         2,015         3,168         759           3,441         2,908
on scan links                       5,646         652           2,566         207           1,396         91
on register and clock gate inputs   136           354           64            64            968           1,698
on bank inputs                      15            30            0             0             2             0
on ports                            877           904           420           416           811           857
on more than one class              535           75            118           72            264           262
from the tree stage                 6,022         940           2,592         281           1,507         1,361
from global route                   1,187         1,075         576           478           515           690
from the ECO                        0             0             -             -             1,419         857
links across gates, leaves          4,896, 5,242  255, 742      2,287, 3,279  135, 466      720, 1,083    66, 224
link span (um)                      11,245        25,075        8,167         21,691        6,098         7,563
hold before tree repair, ``shift``  -52.5,        -53.0,        -33.4,        -23.3,        -115.2,       -191.4, -56,864, 771
(WNS, TNS ps, failing endpoints)    -20,267,      -10,204,      -4,771, 441   -1,799, 128   -31,125, 899
                                    1,429         308
same in ``func``                    as ``shift``  as ``shift``  as ``shift``  as ``shift``  -115.2,       -191.4, -57,926, 763
                                                                                            -30,225, 867
placed cells                        58,294        53,136        29,198        26,870        10,741        10,278
cell area (um2)                     7,855.4       7,481.6       4,699.6       4,535.8       1,555.6       1,532.4
utilization                         66.8%         64.4%         62.1%         60.8%         -             -
setup, ``func`` / ``shift`` (ps)    +4.8 /        +11.5 /       +10.7 /       +11.1 /       +11.4 /       +35.6 / +691.1
                                    +4,722.8      +4,733.4      +4,762.6      +4,744.9      +663.5
hold, both modes (ps)               +5.6          +9.2          +7.1          +7.3          +4.6          +7.3
port skew (ps)                      22.3          16.8          19.5          20.1          30.0          27.2
clock pin slew at TT (ps)           54.8          46.1          46.8          44.0          41.4          41.3
static IR                           0.68%         0.66%         0.37%         0.37%         1.17%         1.17%
power (mW)                          67.32         67.23         33.74         33.74         398.19        397.99
SLVT share                          9.7%          10.8%         7.6%          8.3%          2.1%          2.1%
chain lengths                       3,365, 3,365  3,365, 3,365  2,805, 2,806  2,805, 2,806  871, 871      871, 871
wire length (mm)                    311.4         318.0         196.9         208.5         261.5         272.3
stock-rule markers                  11,891        11,763        15,946        16,613        103,586       102,889
==================================  ============  ============  ============  ============  ============  ============

The hold buffer targets are met at every level. Hold buffers on scan links fell by 88.5% in the lane,
91.9% in the coarse partition and 93.5% at the top, and hold buffers in all by 72.0%
in the lane and 76.0% in the coarse partition, the two levels where scan links held more
than 60% of them. At the top, where scan links held 40.6% of them, only the first target applies.

Flat timing across both levels, setup and hold (ps):

=============  =================  =================
mode, corner   whole-14           whole-17
=============  =================  =================
func SS        +5.7, +26.7        +11.5 / +26.6
func FF        +206.7, +4.6       +218.6 / -2.9
shift SS       +663.5, +26.7      +691.1 / +26.4
shift FF       +750.4, +4.6       +774.9 / -3.1
=============  =================  =================

Flat timing is the one figure that did not hold. Hold at FF misses by 2.9 ps in ``func``
and 3.1 ps in ``shift``, on ten of the top's input ports into their registers and on
``scan_in[1]``, the worst ``dose_step[15]`` to ``u_dose.in_row_advance``. Flat timing
counts the inputs from a lane register near the mean arrival of all registers (311 ps on
that path), earlier than the top's own registers, from which the top's ECO counted them
when it repaired them to 15 ps (20 ps in ``shift``). whole-15 read +2.9 ps on the same
kind of path (``dose_step[7]`` to ``u_dose.in_advance[7]``) and whole-14 +4.6 ps on a scan
link, so these ports sat within a few ps of zero before, and the top's new tree and the
links' buffers moved them across it. No run tried to win it back. The miss stands in
``signoff/pending``. Every failing path starts at a port, ``scan_in[1]`` into the first
flop of its chain among them, and no link between registers fails.

The lane's and coarse partition's power by cell class, printed by ``python3
scripts/power_breakdown.py --before <whole-14> --after <whole-17> --levels
rhc_lane,rhc_coarse``:

=================================  ===========  ===========  ===========  ===========
class                              lane 14      lane 17      coarse 14    coarse 17
=================================  ===========  ===========  ===========  ===========
hold buffers (cells, mW)           7,209, 0.30  2,015, 0.13  3,168, 0.03  759, 0.01
port and other repair buffers      6,886, 1.61  6,922, 1.61  2,364, 0.16  2,445, 0.16
clock tree (cells, mW)             1,450, 5.04  1,450, 5.06  788, 2.31    788, 2.32
flops and latches (cells, mW)      6,730, 4.44  6,730, 4.48  5,611, 2.86  5,611, 2.86
level total (mW)                   67.32        67.23        33.74        33.74
=================================  ===========  ===========  ===========  ===========

The links are now more than twice as long (the span between register origins rose
from 11.2 to 25.1 mm in the lane and from 8.2 to 21.7 mm in the coarse partition), and
the sign-off wire length rose by 2.1% and 5.9%, since a depth-first walk jumps between
branches that lie apart. Routing stayed clean, and each lane's power fell by 0.09 mW.
The SLVT share rose by about a point at both partitions, well under 28%.

Not done, and left open:

- The top's hold buffers on register inputs rose from 968 to 1,698, and its hold before
  the tree's repair reads worse (-191.4 ps against -115.2 ps in ``shift``). The top's
  placement and tree follow the new partition views, and its tree now balances with 93
  delay buffers where whole-14's took 57. In whole-15's tree stage the worst such path
  runs from lane 2's ``edge_to_west_record[17]`` into ``g_edge[1].u_westward``, whose
  gate the tree reaches through two long-wire buffers (``wire3113``, ``wire3114``, 210 ps
  together on placement parasitics), where whole-14's worst was lane 3 into a reorder
  bank's ``hold_data``. No run looked further.
- The lane's hold at SS reads +28.8 ps against +32.2 ps. Hold is judged at FF.
- No lockup latch or order by arrival was tried, and no stitch stage runs on the placed
  database: the chains stay as stitched by location until the tree stage.
- The scan link span is taken between register origins, not from the routed wires.

