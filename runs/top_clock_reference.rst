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

The second figure is the count of failing endpoints. Grouped by start and end, whole-17's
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
tree stage hold buffers            1,361         781           455           497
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
