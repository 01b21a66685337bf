Top-level clock trees
=====================

The first tree runs of the top (top-cts-1 to top-cts-4) were made on the partitions'
placed abstracts, whose clock pins still carry the unbuffered clock net (836 ps of
insertion and 1.05 pF in the lane view). Their partition figures mean nothing, but
they set the structure of the trees and found three faults in the flow.

Structure
---------

The tree builder puts every macro clock pin on one macro tree. We take the bank, PHY
and partition clock pins off the trees before ``clock_tree_synthesis``, build the
register trees alone, and then drive each macro pin from a chain of its own:

- ``clk`` from the port to each partition, with the chain delayed until the pin is
  reached the partition view's insertion delay ahead of the top's registers. Where a
  chain cannot be that early, the top's register tree is delayed behind the port.
- ``clk`` from the port to each pair of reorder banks (write side), 150 ps ahead of the
  registers.
- ``phy_clk`` from the tree's root buffer behind the test clock mux to each bank pair
  (read side) and back to ``u_phy/word_clk``, 60 ps ahead of the registers.

A view whose insertion is over half the period is taken as unbuilt and its partition is
driven as early as the chain allows.

Scan input into another domain
------------------------------

top-cts-1 had its worst setup path at a scan input::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_reg_port.cross_wdata[12]$_DFF_P_ (clocked by reg_clk)
     470.0  910.6 v input external delay
                -271.3   slack (VIOLATED)

Chain 0 began in ``reg_clk``, so the path from ``scan_in[0]`` kept the 941 ps crossing
bound while its 470 ps input delay now counted from the ``clk`` registers' mean arrival
(440 ps). No repair can close that. The scan stitch now starts every chain on a ``clk``
flop and runs it backwards where the domain order would put another domain first.
Chain 0 now runs from ``u_reorder_control.dropped[4]`` to ``u_reg_port.cross_addr[2]``.

Hold repair after global routing
--------------------------------

With global route parasitics, ``repair_timing -hold`` legalizes and reroutes after
every pass. On top-cts-2 it had not finished 850 endpoints after 15 minutes, and again
after 10 minutes without the incremental router. Hold is now repaired once, after the
tree, with placement parasitics and a 15 ps margin, and global routing only repairs
setup.

Bank write clock after global routing
-------------------------------------

The write chains ran 250 um from the port across ``u_coarse``, where only M7 is free.
After global routing they came out 80 ps slower than placement had estimated, and the
lead of 60 ps was gone:

==============================  ==========================  ==========================
bank (FF hold, global route)    60 ps lead, across first    150 ps lead, down first
==============================  ==========================  ==========================
bank 0                          -17.4 ps                    +79.2 ps
bank 1                          -28.8 ps                    +66.8 ps
bank 2                          +5.9 ps                     +103.9 ps
bank 3                          +16.8 ps                    +116.1 ps
==============================  ==========================  ==========================

The chains now run down the east channel first and lead by 150 ps. Setup into the banks
is still +173 ps or more.

Not settled on these runs: hold at the partition pins, which needs the routed views,
and the ``clk`` skew among the top's own registers (99 ps at placement, 219 ps after
global routing, where two synchronizer first stages sit at the end of a long leaf wire).
