Top-level tree and routing on the routed partition views
========================================================

These runs read the partitions' views written from their routed databases (clock
insertion 336.5 ps in the lane and 309.1 ps in the coarse partition at the slow
corner, clock pins of 7 fF or so). The partition chains then reach their targets, and
the ``clk`` register tree is delayed by seven or eight buffers behind the port, so that
the partitions' registers and the top's are clocked within about 10 ps of each other at
the slow corner.

phy_clk after global routing
----------------------------

The first run (top-final-1) met timing after the tree and lost it at global routing::

    2   48.0  769.1  314.4  314.4 ^ u_clocking.u_phy_clock_mux.u_mux/Y (AO22x1_ASAP7_75t_R)
    1    1.4   47.0  222.2  536.6 ^ clkbuf_regs_2_clk/Y (BUFx12_ASAP7_75t_L)

The tree builder had placed the root buffer of the ``phy_clk`` register tree at the
centre of its sinks, which lay on ``u_coarse``, and legalization moved it 90 um north of
the partition. The root net from the mux ran 278 um over the partition and back. The
tree's non-default rule was not the cause: without it (top-final-2) the tree read only
14 ps earlier. Every buffer that a test clock mux drives is now put at the mux before
legalization (top-final-3).

=========================================  ============  ============  ============
global route, slow setup and fast hold     top-final-1   top-final-2   top-final-3
=========================================  ============  ============  ============
setup WNS (ps)                             -8.4          +4.4          -27.2
setup TNS (ps)                             -14.4         0             -54.6
hold WNS (ps)                              -350.4        -263.2        -53.7
hold TNS (ps)                              -39,349       -31,664       -1,904
phy_clk mean latency, slow (ps)            643.1         629.4         228.2
phy_clk skew, slow (ps)                    402.9         318.5         166.8
clk mean latency, slow (ps)                659.2         653.4         633.1
overflow                                   0             0             0
=========================================  ============  ============  ============

After the tree, top-final-3 had +25.0 ps of setup and +15.0 ps of hold (placement
parasitics). The remaining hold misses after global routing are scan links and the
first stages of synchronizers, where the ``clk`` skew among the top's registers grew from
201 ps (tree) to 214 ps (global route). We routed top-final-3 in detail with these
misses, since they are small against the period and a hold fix on the routed database
touches only those nets.
