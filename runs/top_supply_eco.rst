Supply ECO over the partitions (top-eco-1)
==========================================

Release 1.0 left the top's sign-off IR check at VDD 4.67% and VSS 5.06% against the
top's 2% share (whole-5). The check puts each partition's current at the centre of each
of its M6 pin straps, so every lane draws its 121 mA through 21 nodes on its vertical
centre line. The top's M7 straps run at a 10.8 um pitch per net, and on lanes 0 and 1 the
nearest ones lie 3.3 um (VDD) and 4.4 um (VSS) from that line. We kept the check's model
as it is and changed the grid where it loads the partitions.

Diagnosis
---------

The check's own current and voltage files from whole-5's top run give the path from the
worst node to the nearest M9 strap. Each wire's drop below is its current times the
check's sheet resistance times length over width (0.288 um M6 pin straps, 0.544 um M7
straps, 1.6 um M8 bars), and a V6 array is 28 cuts. The rest of the total lies in the V7
and V8 arrays and in the spread across the M8 bar.

::

    VDD.current.csv
    M6,70.0480,179.0970,M6,73.3590,179.0970,3.705e-03
    M6,73.3590,179.0970,M6,80.8480,179.0970,2.252e-03
    M6,70.0480,179.0970,M7,70.0480,179.0970,2.854e-03
    M7,70.0480,179.0970,M7,70.0480,182.3800,4.105e-03
    M8,70.2820,183.6280,M8,77.3030,183.7870,2.571e-03
    VDD.voltage.csv
    u_lane0,VDD,M1,73.3590,179.0970,0.667316
    VSS.voltage.csv
    u_lane1,VSS,M1,73.3590,57.7530,0.035423

=====================================  ===================  ===================
segment                                VDD, ``u_lane0``     VSS, ``u_lane1``
                                       (73.36, 179.10)      (73.36, 57.75)
=====================================  ===================  ===================
M6 pin strap, centre to nearest M7     16.2 mV (3.3 um)     15.5 mV (4.4 um)
V6                                     0.8 mV               0.5 mV
M7 strap to the M8 bar                 9.9 mV (3.3 um)      13.1 mV (7.0 um)
M8 bar to the M9 strap                 5.1 mV (7.0 um)      5.7 mV (4.1 um)
V7, V8 and the rest                    0.7 mV               0.6 mV
total                                  32.7 mV (4.67%)      35.4 mV (5.06%)
=====================================  ===================  ===================

Half of each drop is the M6 leg from the load point to the nearest M7 strap, and most of
the rest is M7, whose M8 bars lie up to 10.8 um apart per net. M8 and the vias carry
little, and M9 is the source.

Fix
---

``eco/top_supply.tcl`` adds supply metal to the released top's final database and
nothing else:

- On M7, for each partition, a strap of every net whose release straps miss the centre
  line. The net whose nearest M9 strap lies farther from the line gets the strap right on
  it, and the other net gets one on each side at 0.64 um. Over lanes 2 and 3 a release VSS
  strap already lies on the line, so only VDD gets a strap there. Each new strap meets
  every pin strap of its net through the release's own V6 array.
- On M8, bars of 1.6 um beside every pin strap pair, so that each load point has a bar of
  its net within 0.6 um where the release's bars leave room. The wide-metal rule of M8
  asks for 1.0 um between 1.6 um bars over a long run, so the bars of a partition are
  chosen together, on a 0.04 um grid, for the least sum of squared distances. Each bar
  spans the partition and meets every M7 and M9 strap of its net that it crosses.
- Signal or clock wires on M7 within 0.15 um of a new strap lose their wires and are
  routed again. No net runs there, so no net was rerouted.

The picture shows the top's M7 (red) and M8 (purple) supply metal after the ECO, from
whole-8 (``make eco-pictures``). The new M7 straps stand on the partitions' centre lines,
and the new bars fill M8 over the partitions, where the release had one bar pair every
21.6 um as it still has in the channels.

.. image:: ../doc/images/kalausi_rhc_eco_supply.png
   :width: 600

Every strap and bar uses the widths of the release, so the V6, V7 and V8 arrays are the
release's own. The ECO added 11 M7 straps, 146 M8 bars, 216 V6, 2,136 V7 and 1,898 V8
arrays. Of the 200 pin straps, 20 have no bar of their net within 0.6 um and no room for
one (at the core edges, and where a release bar of the other net lies over the pair), and
draw from the nearest release bars of their net.

Result
------

The ECO ran on whole-5's top database (the release's, checksum for checksum) through
``make eco-extract``, and the ECO's sign-off configuration (``signoff/kalausi_rhc-eco.toml``)
was run first with ``--only ir`` and then whole. The whole run ended::

    SIGNOFF FAIL kalausi_rhc-eco (not signed off): 28 passed; failed: parasitics, record; not applicable: lock, antenna, rebuilt, faults

Parasitics failed on the eight abutted ``tx_serial`` nets, as for the top, and the record
check because a hand run writes no row in ``runs/signoff.csv``. The pending row of the top
is keyed by its configuration's file, so the ECO's configuration got a tool row of its
own after this run. Frozen passed on all nine items (ports, netlist, logic, clock tree,
placement, base layers, pins, pin order, outline), and the goals read no cell added,
removed, resized or moved. Sign-off's ``nets_rerouted`` reads 2, which are VDD and VSS,
whose special wiring the ECO extends.


==============================  ===============  ===============
figure                          release 1.0      top-eco-1
==============================  ===============  ===============
IR, VDD                         4.67%            1.54%
IR, VSS                         5.06%            1.64%
worst VDD node                  ``u_lane0``      reorder bank 3
worst VSS node                  ``u_lane1``      reorder bank 1
worst partition node, VDD       32.7 mV          6.5 mV
worst partition node, VSS       35.4 mV          7.8 mV
nets rerouted                   none             0
==============================  ===============  ===============

Timing moved by the coupling of the new metal alone, since no signal wire changed:

==================================  ===============  ===============
figure (sign-off, ps)               release 1.0      top-eco-1
==================================  ===============  ===============
setup, func SS                      +0.485           +0.463
hold, func SS                       +32.7            +32.8
setup, shift SS                     +733.4           +732.6
hold, shift FF                      +17.4            +17.4
port skew                           26.0             26.1
wire capacitance                    44.385 pF        44.398 pF
power                               468.9 mW         468.9 mW
==================================  ===============  ===============

The worst setup path is still ``dose_valid`` to ``u_dose.u_step_gate``, which runs above
the coarse partition's north edge, away from the new bars. Flat timing across both
levels (``make eco-flat-timing``) reads func SS +8.4 / +29.3 ps as in release 1.0, and
shift SS +732.6 / +25.3 ps. The PHY interface, the serial ports and the scan flush read
as in release 1.0.

The drc check judged no marker. Its count of markers in the rules that stock blocks
break too, which it does not judge, rose from 105,286 to 145,306, nearly all in
V7.M8.AUX.2 (28,011 to 67,268) on the new V7 arrays, which are the release's own arrays
placed again.

The worst nodes are now the reorder banks (10.7 mV VDD at bank 3, 11.5 mV VSS at bank 1),
which the ECO does not touch. They read 10.8 and 11.6 mV in release 1.0. On the worst
lane node the V6, M7 and M8 parts now read about 1.2, 2.7 and 2.3 mV.
