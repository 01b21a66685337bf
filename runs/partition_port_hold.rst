Partition port hold and clock gates
===================================

The first sign-off of ``rhc_lane`` (lane-final) failed setup at its input ports by up to
74.7 ps, on 135 endpoints::

    Startpoint: cfg_wdata[6] (input port clocked by clk)
    Endpoint: cfg_wdata_q[6]$_DFF_P_
      659.0 1030.5 v input external delay
       40.6 1077.7 v hold18945/Y (BUFx2_ASAP7_75t_R)
     ... five more hold buffers
                     -74.7   slack (VIOLATED)

The same path had 63.2 ps of hold slack at FF in that run, so at least three of its six
hold buffers were not needed. The port budget counts from the register nearest the mean
clock arrival, which is a gated register, while the port registers hang on the ungated
subtree. With 5% derates on two clock paths of 200 to 350 ps that share only the root,
the port register's hold at FF and its setup at SS each lose about 20 to 35 ps against
the reference, and the tree stage's hold repair, made on placement parasitics, added
about 30 ps more at FF than the global routes later showed.

Changes
-------

- ``flow/common/global_route.tcl`` takes every hold buffer between an input port and its
  register out after global routing, and hold is then repaired again on global-route
  parasitics with the same 15 ps margin at FF.
- ``flow/common/cts.tcl`` changes each clock gate from ``ICGx1_ASAP7_75t_R`` to
  ``ICGx3_ASAP7_75t_L`` ahead of the tree. The RVT gate's delay grows 2.7 times from FF to
  SS against 1.5 times for the LVT clock buffers, and its weak output slowed the first
  buffer of each gated subtree. With the LVT gate, the port register
  ``cfg_wdata_q[7]`` moved from 38 ps early at SS and 38 ps late at FF (lane-final) to 23
  ps early and 39 ps late (run A below), and the hold repair at the tree needed fewer
  buffers (hold TNS at FF before repair -11,475 ps against -13,332 ps).

Runs
----

Experiments from the same placed lane, to global routing with repair. A is the kept tree
(gate swap, hold repaired at the tree). B swaps the gates and repairs hold only at global
routing, and C keeps the RVT gates and repairs hold only at global routing. B and C
were stopped in their global-route hold repair after 30 minutes with about 5,000
endpoints to mend. Trim is A with the port hold buffers taken out and both repairs run
again, which is what the committed script does.

=====================================  =========  =========  =========  =========
global route, after repair             A          B          C          trim
=====================================  =========  =========  =========  =========
setup WNS at SS (ps)                   -43.6      stopped    stopped    -25.5
setup TNS at SS (ps)                   -264       stopped    stopped    -73
hold WNS at FF (ps)                    +13.7      stopped    stopped    +15.0
``cfg_wdata_q[7]`` setup at SS (ps)    -16.2      -          -          met
``cfg_wdata_q[7]`` hold at FF (ps)     +42.9      -          -          +24.9
=====================================  =========  =========  =========  =========

The figures are the flow's own (global-route parasitics, both corners loaded).

Result
------

Both partitions were taken from their placed databases through the changed tree and
global-route stages to GDS (lane-final-2, coarse-final-2). ``rhc_coarse`` gives SIGNOFF
PASS again. ``rhc_lane`` still fails, by half as much:

=====================================  ==============  ==============
``signoff run``, rhc_lane              lane-final      lane-final-2
=====================================  ==============  ==============
setup WNS at SS (ps)                   -74.7           -38.1
setup TNS at SS (ps)                   -2,051          -497
endpoints that miss setup              135             54
output setup WNS at SS (ps)            -4.7            -4.9
hold WNS at FF (ps)                    +9.8            +6.9
pins over the 320 ps slew limit (SS)   67              30
cells, utilization                     57,157, 65.2%   58,762, 66.8%
=====================================  ==============  ==============

The worst path is again an input port, ``base_value[4]``, with five hold buffers that the
global-route repair put back::

      0.6590    1.0203 ^ input external delay
      0.0411    1.0658 ^ hold21604/Y (BUFx2_ASAP7_75t_R)
     ... four more hold buffers and the input buffer
                        -0.0381   slack (VIOLATED)

So the spare hold of the tree stage was only part of the cause. At FF the port
registers clock up to 39 ps after the reference, and hold then needs about 90 ps of
path at FF, which is more than the SS budget leaves once the derates are taken. The
port registers must clock earlier than the reference, by shortening the delay chain that
the tree builder puts at the root of their subtree. That is the next change and was not
run in this session.

The slew misses are loads of one BUFx10 net of about 100 pins (``net10948``), which
global routing read under the 10% margin and detailed routing did not. The routing
record of this net and a larger slew margin at global route are also left for the next
run.

The flow's own figures for lane-final-2 after extraction are -26.5 ps setup and +6.9 ps
hold. ``signoff`` reads the port paths about 20 ps worse, because it picks its own
reference register for the port budgets.

Earlier port registers
----------------------

``flow/common/cts.tcl`` then took delay buffers off the root of the ungated subtree until
its registers clocked 30 ps ahead of the mean at FF. Three came off in the lane (to
-39.5 ps) and three in the coarse partition (to -31.3 ps)::

    cts: 403 ungated sinks at -2.3 ps from the mean at FF
    cts: delaybuf_48_clk removed, ungated sinks at -17.2 ps
    cts: delaybuf_47_clk removed, ungated sinks at -28.6 ps
    cts: delaybuf_46_clk removed, ungated sinks at -39.5 ps

Global route also buffered with a 20% slew margin. The input ports then met setup, and
the BUFx10 net's slew misses were gone, but both partitions failed ``signoff``'s skew
limit at the port registers (5% of the period, 47.1 ps), which we had not taken into
the target:

=====================================  ==============  ==============  ==============
``signoff run``                        lane-final-2    lane-final-4    coarse-final-3
=====================================  ==============  ==============  ==============
setup WNS at SS (ps)                   -38.1           -5.8            met
output setup WNS at SS (ps)            -4.9            -22.1           met
port register skew at SS (ps)          met             89.5            56.2
pins over the slew limit (SS)          30              0               0
verdict                                FAIL            FAIL            FAIL
=====================================  ==============  ==============  ==============

The next tree takes off fewer buffers, with the port skew at SS as its bound, and deals
with the output ports (``heat_value``) through their inverters.

Routed-database ECO
-------------------

``flow/common/eco.tcl`` extracts the routed lane, swaps cells of the same footprint to
mend setup and repairs hold, then routes the touched nets. On lane-final-3 it took setup
from -26.5 to -16.9 ps (flow's extraction). On lane-final-4 its detailed route stopped
with DRT-1231 at ``u_config.g_scale[52].factor[10]$_DFF_P_/SE``, a pin that the ECO had
not touched, and a detailed route of the unchanged database stops there too. The Tcl
error carries only the message code, so the script cannot name the net to clear. The
stage is kept in the flow and switched off for the lane until that is solved, and
lane-final-4 is finished from its routed database.
