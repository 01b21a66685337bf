Top tree and port reference (top-tree-5 to top-tree-7, whole-18)
================================================================

Release 1.5 missed flat timing's hold at FF by 2.9 ps (``func``) and 3.1 ps (``shift``)
on ten of the top's input ports, and its top needed 2,908 hold buffers for 10,278 cells,
1,698 of them on register and clock-gate inputs. Both come from where the top's tree
puts its registers against the partitions' registers, so both are fixed in the top's
tree and ECO stages. The RTL, partitions, floorplans, grids, constraints and limits are
release 1.5's.

Two references
--------------

The constraints count the port budgets from ``at_mean_arrival clk``, the register
nearest the mean clock arrival. At the top, where the partitions are blocks, the mean
is over the top's own 1,423 registers (1,750 in ``shift``). In flat timing it is over
all 34,000 registers of the die, and the partitions' 32,567 set it. The ECO repaired the
port inputs from the top's reference with fixed guesses for the difference (15 ps of
margin in ``func``, 20 ps through -5 ps of input delay in ``shift``, 25 ps more for the
register port). The new stage ``5_3_reference`` reads the routed top with both final
partitions in ``sta``, as flat timing does, and writes the flat reference register and
its arrival. On whole-17's routed top it read::

    reference func fast early 311.05 late 353.32 mean 332.19 top 1423 364.48 partitions 32567 330.77 pin u_lane1/u_issue.g_buffer[19].dose[5]$_DFF_P_/CLK
    reference func slow early 522.22 late 594.14 mean 558.18 top 1423 576.20 partitions 32567 557.39 pin u_lane3/u_collect.heat_block[2]$_DFF_P_/CLK

So whole-17's partitions were clocked 33.7 ps before the top's registers at FF and
18.8 ps before them at SS, and flat timing counted the inputs 20.3 ps earlier than the
top's ECO did (``eco shift: ... -20.3 ps`` on whole-17's database). The flat reference's
early arrival, 311.05 ps, is the 311.1 ps that whole-17's flat timing report shows for
its own reference register.

The tree stage had meant to clock the partitions with the top. It pads each partition's
chain at SS, and the chains' ``BUFx12`` stages speed up more from SS to FF than the
register tree does. Its estimate put the lanes about 8 ps early at FF, and routing added the
rest, since the top's tree came out 11 ps later than its placement estimate.

The hold buffers
----------------

``make scan-hold`` read the tree stage's hold at FF with the platform's clock wire
figure (51 ohm/um), while the tree stages estimate clock wires on M5. Its figures before
the tree's repair were 60 to 130 ps too pessimistic. With M5, as now in
``scripts/scan_hold.tcl``:

====================================  ===============  ===============
hold at FF before the tree's repair   func             shift
====================================  ===============  ===============
whole-14, platform figure             -                -115.2 ps
whole-14, M5                          -38.5 ps, 321    -37.5 ps, 353
whole-17, platform figure             -191.4 ps, 763   -191.4 ps, 771
whole-17, M5                          -58.1 ps, 350    -52.1 ps, 369
====================================  ===============  ===============

The second figure is the count of failing endpoints. The partitions of whole-17, read
again in whole-18's build with M5, give -32.6 ps (lane, 284 endpoints) and -13.8 ps
(coarse, 122) in both modes, and their hold buffer classes are unchanged. Grouped by start and end, whole-17's
474 endpoints with less than 15 ps of hold before the tree's repair in ``func`` were
mostly partition outputs into the top: 110 lane outputs into the edge pipes (worst
-27.7 ps) and 129 into the reorder banks' data registers (worst -31.9 ps). Next came 84
dose inputs into ``u_dose`` (-58.1 ps), 59 paths inside the edge pipes (-30.5 ps) and
45 register port inputs. Before that repair no top output into a partition had less than
54 ps of hold, and no lane output into the top less than 120 ps of setup at SS. At FF the top's clock
skew was 56.0 ps, because the tree was balanced at SS, where a branch of delay buffers
is slow against a branch behind long wires.

The fix
-------

- Each partition's chain is padded at FF until the partition's registers come 30 ps
  after the top's registers by the tree stage's estimate (``partition_lag``), from the
  views' insertion at FF.
- The balance pads read arrivals at FF, in steps of one ``BUFx4`` (about 15 ps there).
- The test clock chains are set at FF, where the registers behind the muxes had come
  14 to 16 ps before the core. Shift mode runs at 100 MHz and only its hold counts.
- The ECO counts each port budget from whichever reference makes it the harder to meet:
  hold of inputs from the earlier reference at FF, setup of inputs from the later one at
  SS, setup of outputs from the earlier one at SS, hold of outputs from the later one at
  FF. The offsets are measured by ``5_3_reference`` in the same run. The fixed -5 ps and
  -25 ps offsets are gone, and so is the register port's guard: its cause was this same
  reference difference, now measured.
- Two hold passes end the ECO, ``shift`` first, each on the extraction of the pass before,
  and a pass that adds nothing leaves the database as it is. Each ECO report states the
  port inputs' hold from both references.

Trials
------

The trials ran the new tree stage on whole-17's placed top (checksum-equal to its
``3_place.odb``) with whole-17's partitions, in scratch folders at 3 or 4 threads.
top-tree-5 balanced at SS with a lag of 30 ps, top-tree-6 at FF with 30 ps, and
top-tree-7 at FF with 15 ps.

=================================  ============  ============  ============  ============
                                   whole-17      top-tree-5    top-tree-6    top-tree-7
=================================  ============  ============  ============  ============
tree stage hold buffers            1,361         781           619           661
hold buffers after global route    2,051         1,159         784           1,077
clk skew at FF / SS, tree stage    56.0 / 57.6   56.0 / 57.6   27.8 / 113.8  -
setup at SS, tree stage            +24.6         +24.6         +0.3          +0.3
setup at SS, global route          +12.0         +12.4         +13.2         +13.3
setup at SS / hold at FF, routed   +45.6 / -7.9  +39.0 / +9.4  +47.6 / -7.0  -
=================================  ============  ============  ============  ============

top-tree-7 was stopped during detailed routing once top-tree-6 had passed flat timing.
The worst setup path of the tree stage in top-tree-6 and top-tree-7 is ``dose_valid``
into ``u_dose.u_step_gate``'s enable, behind the hold buffers that the dose inputs need.

top-tree-6 was taken on to the ECO, final and flat timing. Its routed top measured the
partitions 5.5 ps after the top's registers at FF and 48.2 ps after them at SS::

    reference func fast early 362.46 late 410.58 mean 386.52 top 1423 381.27 partitions 32567 386.75 pin u_lane1/u_config.g_kernel[38].weight[6]$_DFF_P_/CLK
    reference func slow early 609.66 late 696.60 mean 653.13 top 1423 606.92 partitions 32567 655.15 pin u_coarse/u_stream.u_middle.words[0][150]$_DFF_P_/CLK

With the input hold alone counted from the earlier reference, flat timing passed hold
everywhere but missed setup at SS by 45.9 ps on ``dose_valid`` into
``u_dose.u_step_gate``, which the top's own report read at +26.9 ps: flat timing launched
the input 72 ps later, from a partition register. With every budget counted from the
harder reference the ECO's functional pass found that path at -24.3 ps and repaired it
to +22.9 ps, and flat timing passed::

    flat func  fast setup worst    230.0 ps total        0.0 ps, hold worst      7.7 ps total        0.0 ps
    flat func  slow setup worst     11.5 ps total        0.0 ps, hold worst     20.4 ps total        0.0 ps
    flat shift fast setup worst    764.5 ps total        0.0 ps, hold worst      7.7 ps total        0.0 ps
    flat shift slow setup worst    680.4 ps total        0.0 ps, hold worst     20.4 ps total        0.0 ps

top-tree-6 ended with 1,291 hold buffers. Its first ECO (inputs' hold alone from the
flat reference) classed them as 393 on register and clock-gate inputs, 784 on ports and
77 on scan links.

whole-18
--------

whole-18 (``runs/release_1_6.rst``) built the top at 55f7b32 with the new tree stage and
ECO, on partitions checksum-equal to whole-17's. Its top is checksum-equal to
top-tree-6's from the tree stage to ``6_final.odb``, so the trial's figures above are
whole-18's. The ECO log reads::

    eco func: flat reference from the top's, early FF +17.1 ps, late SS +71.9 ps, early SS +62.1 ps, late FF +19.0 ps
    eco func: before, slow max worst -24.3 ps
    ports fast hold worst      9.0 ps at u_dose.dose_ready$_SDFF_PN0_/D, from the top reference (+0.0 ps)
    ports fast hold worst     26.4 ps at u_dose.dose_ready$_SDFF_PN0_/D, from the flat reference (+17.3 ps)

The flat reference now lies after the top's own at both corners, so the port inputs'
hold counts from the top's reference and their setup from the flat one. The fixed
offsets are replaced by these measured figures, and the register port's guard is no
longer needed: reg_clk's reference is the same at both levels, and in ``shift`` the
register port inputs count from the measured core reference like every other input.

===================================  ==========  ============  ===========
top                                  whole-14    whole-17      whole-18
===================================  ==========  ============  ===========
hold buffers                         3,441       2,908         1,291
on register and clock-gate inputs    968         1,698         393
on ports                             811         857           784
on scan links                        1,396       91            77
tree stage hold buffers              1,507       1,361         619
cells (no taps or fill)              10,741      10,278        8,683
flat hold at FF, func / shift (ps)   +4.6        -2.9 / -3.1   +7.7 / +7.7
===================================  ==========  ============  ===========

Hold buffers are counted by ``make scan-hold`` (whole-18's top: 28 at the tree stage,
102 at global route and 263 in the ECO's shift pass on register and clock-gate inputs).
The tree stage count is the stage report's count of hold buffers. In top-tree-6, top-tree-7
and whole-18 it is larger than the repair's own log line (455 and 497 inserted), which was
not traced further.

Port inputs at FF, the ECO's report against flat timing on the same database (flat
figures from a ``find_timing_paths -from`` query run by hand on top-tree-6's final
database with both partitions, which is whole-18's):

======  ============================  ===========  =========================
mode    ECO report, flat reference    flat timing  endpoint
======  ============================  ===========  =========================
func    +26.4 ps                      +26.6 ps     ``u_dose.dose_ready``
shift   +26.6 ps                      +26.8 ps     ``u_dose.dose_ready``
======  ============================  ===========  =========================

The top's own sign-off reads the same endpoint at +9.0 ps in ``func``, from its own
reference.

Against the issue's targets:

- Flat timing is clean in both modes at both corners. The worst hold at FF is +7.7 ps
  inside the lanes, the worst setup at SS +11.5 ps inside the lanes, as in whole-17.
- The hold buffers on register and clock-gate inputs are 393, under 850.
- Hold before the tree's repair is **not** back to whole-14's. With the flow's clock
  wires it reads -52.8 ps in ``func`` and -50.2 ps in ``shift`` (128 and 162 failing
  endpoints, TNS -4.4 and -5.5 ns) against whole-14's -38.5 and -37.5 ps (321 and 353,
  -4.6 and -5.4 ns). With the platform's clock wire figure, as the issue measured, it
  reads -137.0 ps in both modes (589 and 621 endpoints) against whole-14's -115.2 ps. The
  worst endpoints are dose inputs into ``u_dose``. An input's hold counts from the
  reference register's early clock arrival with no common clock path credit, so the 5%
  derates of both clock paths count in full, and they grow with the tree's insertion
  delay (371 ps at FF against whole-14's 360 ps). Those endpoints are repaired as port
  paths. No run tried to win this figure back.

Sign-off slacks that fell by more than 2 ps against whole-17 (ps):

=======================  =========  =========  ====================================================
item                     whole-17   whole-18   path and cause
=======================  =========  =========  ====================================================
output setup, func SS    +169.8     +117.7     ``u_lane3/scan_out[0]`` to ``scan_out[10]``: the
                                               partitions are now clocked 48 ps after the top's
                                               registers at SS, and the output counts from the
                                               top's reference
hold, func and shift SS  +36.2      +20.4      ``g_edge[1].u_westward.out_record[9]`` to
                                               ``g_reorder[1].u_bank.write_data[19]``: the tree is
                                               balanced at FF, and its skew at SS rose from 57.6
                                               to 113.8 ps at the tree stage
pulse width, func SS     +342.8     +334.2     ``u_reorder_control.reorder_wait`` clock pin, deeper
                                               tree at SS
output setup, func TT    +229.9     +223.8     ``u_lane2/scan_out[0]`` to ``scan_out[8]``, as above
hold, func and shift TT  +21.7      +18.6      ``u_dose.in_data[14]`` to ``u_dose.in_advance[5]``
                                               (``SI``), skew at TT
setup, shift SS          +691.1     +680.4     ``rst_n`` to ``u_clocking.u_phy_reset_sync.stage1``,
                                               bounded to 941 ps: the ECO's repeater on the reset's
                                               detour is 12 ps slower (``repeater_54409``, 86.9 ps)
output setup, shift SS   +4,700.7   +4,654.6   ``u_lane3/scan_out[0]`` to ``scan_out[10]``, as above
pulse width, shift SS    +4,872.3   +4,863.7   as in func
PHY interface setup SS   +632.0     +625.8     ``u_framer.tx_data[39]`` to ``u_phy/tx_data[39]``
                                               (``make phy-interface``): clock 0.9 ps later,
                                               clock-to-output 3.2 ps and wire 2.4 ps slower
                                               after the ECO's routing
=======================  =========  =========  ====================================================

Setup at SS rose from +35.6 to +54.0 ps and hold at FF from +7.3 to +8.6 ps. The port
skew at the top's port registers rose from 27.2 to 37.5 ps at SS (limit 47.05 ps), at
``u_reorder_control.half_step1[14]``, for the same reason as the SS hold. The top IR
with spread partition loads rose from 1.241% / 1.348% to 1.302% / 1.420% at the same
point, which was not traced further. The top's SLVT share rose from 2.1% to 2.5%
(217 of 8,683 cells against 214 of 10,278), since the cells that went were RVT hold
buffers (RVT cells 6,889 to 5,269). Sign-off's own IR, the PHY supply-pin IR, the PHY hold, power, clock slew and DRC
and LVS held.

Left open
---------

- Hold before the tree's repair, above.
- The partition lag is set from the views' insertion estimate at the tree stage, and
  routing moved the partitions about 25 ps earlier against the top than the stage estimated
  (30 ps meant, 5.5 ps measured). The reference stage measures the result, but the
  tree stage does not read it back.
- The flat reference query repeats the netlist and parasitics reading of flat timing's
  script, which stays as it is.
- The SS skew of the top's tree doubled. Its setup slack rose, but the port skew margin
  at SS fell from 19.9 to 9.5 ps.
