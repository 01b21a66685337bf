Port skew bound and partition edges
===================================

This round took both partitions through the tree, routing and views again (lane-final-5,
coarse-final-4) and rebuilt the top on them (top-final-3). It had four causes to work
on: the port register skew that the previous tree change broke in both partitions, the
lane's routed ECO that stopped in the router, the top's LVS shorts and DRC markers at the
partition edges, and the top's IR drop at the PHY.

Port register skew
------------------

Sign-off holds every register on a port path within 47.1 ps (5% of the period) of the
mean clock arrival at each corner. The previous tree stage took three delay buffers off
the root of the ungated subtree to clock the port registers earlier, which broke that
limit (89.5 ps in lane-final-4, 56.2 ps in coarse-final-3). ``flow/common/cts.tcl`` now
predicts, before it removes a buffer, where every port register would sit at both corners
once the ungated sinks move by that buffer's delay, and keeps the buffer when one would
be more than 44 ps from the mean::

    cts: 403 ungated sinks at -2.3 ps from the mean at FF, port registers within 18.3 ps
    cts: delaybuf_48_clk removed, ungated sinks at -17.2 ps, port registers within 43.5 ps
    cts: delaybuf_47_clk kept, its removal would put a port register 69.5 ps from the mean

The estimate is made on placement parasitics. On lane-final-4 it read 98.8 ps where
sign-off read 89.5 ps, so the bound leaves about 3 ps plus that difference. The coarse
partition kept two of its three buffers (24.2 ps predicted, 45.4 ps for the next one).

We also tried a 20 ps minimum input delay on the partitions' functional inputs, since
every one is driven at the top by a flop. The coarse sign-off rejected it: the locked port
limits allow a minimum of at most 0, and the shift-mode hold at its inputs, which counts
from that 0, failed by 10.0 ps at FF. Both SDCs went back to 0 before the runs below.

Global route and ECO
--------------------

Taking the input ports' hold buffers off after the first global route, as before, left
``heat_value[4]`` of the coarse partition and ``cfg_wdata[5]`` of the lane in disconnected
pieces (GRT-0267), inside an incremental route and before a second full one alike. The
buffers now come off before the first global route, and hold is repaired on the global
routes as before.

The lane's setup ECO on the routed database ran for the first time to the end. Its
``repair_timing`` now skips buffer removal, which needs global routes that a routed
database lacks (RSZ-0074). ``flow/common/eco.sh`` runs the stage again with the pins that
DRT-1231 names, whose nets then lose their wires too. The lane's route did not stop this
time::

    eco: 0 cells added, 47 changed, 116 nets to route again
    eco: 0 markers in the router's report

A retry of ``detailed_route`` inside the session that had stopped was tried first, on
lane-final-4. It got past the pin but began again from 16,144 violations, so it was
stopped in favour of a fresh session.

Partition edges at the top
--------------------------

Every DRC marker of top-final-2 (M4, M5 and M6 spacing and bends) lay in the 1.08 um
band between a partition's core and its die edge, and the LVS shorts joined port nets of
one lane. The partitions' LEF obstructions had been cut back to the core, so the top's
router used the band where the partition's own wires run to its pins.

Two other forms were tried on top_test, a top built on the lane-final-4 and coarse-final-3
views. Obstructing the die except a narrow strip at the pins cost the top's router every
access point at the partition pins (DRT-0073). Obstructing the whole die, pins included,
routed the pins, but the top's channels then lacked the band, and global routing ended
congested (GRT-0116) with a -654 ps path into the register file's write gate.
``flow/common/views.tcl`` now writes the abstract with exact shapes, merges those inside
the core into one rectangle a layer, and keeps each shape that leaves the core as an
obstruction of its own (804 rectangles on lane-final-4, 494 on coarse-final-3).

Top grid and repair
-------------------

The PHY's 80 mA enter the top's grid through its M8 bars, and sign-off feeds each rail
from its M9 straps. In top-final-2 the VSS drop at the PHY was 2.40%, where the nearest
VSS strap stood 4.5 um from the point at which sign-off draws the PHY's current (the
centre of its VSS pins), against 0.73% on VDD, whose strap was next to it.
``flow/kalausi_rhc/pdn.tcl`` now places M9 at half the M8 pitch (10.8 um), by query, so
that a VDD and a VSS strap flank the PHY's centre line.

The top's ``repair_design`` at global route and in the ECO buffered nets along the die's
north margin above lane 0, where its own legalization found no row (DPL-0036). With the
buffers legalized further out, the incremental route ended congested. Slew and
capacitance are therefore repaired at placement only, with ``test_mode`` free and a 20%
margin, since its net to the clock gates' test enables read 435 ps on global routes with
10%.

The lanes' tied ``gray_addr[6]`` (low) and ``gray_addr[14]`` (high) have no arc in the
lane's timing view, which left four reorder-bank address registers unclocked in shift
mode. The top SDCs now state the two constants where the lanes are hardened blocks.

The serial ports join the PHY's pins by abutment. ``place_pin`` takes a pin's centre, so
in top-final-2 each port reached 0.24 um below the die and covered half of its PHY pin.
The ports now take the PHY pin's shape exactly. The nets still carry no wire, so
sign-off's parasitics check counts them as unrouted, and ``make serial-ports`` stands in
for it.

Partition results
-----------------

``signoff run`` of each partition (``build/signoff/rhc_lane``, ``build/signoff/rhc_coarse``):

=====================================  ==============  ==============  ==============  ==============
``signoff run``                        lane-final-4    lane-final-5    coarse-final-3  coarse-final-4
=====================================  ==============  ==============  ==============  ==============
delay buffers off the ungated root     3               1               3               1
port register skew at SS (ps)          89.5            46.9            56.2            19.5
setup WNS at SS (ps)                   -5.8            -16.9           met             +10.7
output setup WNS at SS (ps)            -22.1           met             met             met
hold WNS at FF (ps)                    +1.9            +1.8            met             +7.1
pins over the slew limit (SS)          0               22              0               0
static IR, worst rail                  0.89%           0.94%           -               0.37%
verdict                                FAIL            FAIL            FAIL            PASS
=====================================  ==============  ==============  ==============  ==============

coarse-final-4 gives SIGNOFF PASS and is recorded in ``runs/signoff.csv``. The lane's
port registers keep to the limit by 0.1 ps (``u_banks.cfg_ready`` at 295.6 ps against a
mean of 342.6 ps at SS). Its worst setup path is now an input port again::

    Startpoint: dose_drain (input port clocked by clk)
    Endpoint: dose_drain_q$_SDFF_PN0_
      0.6590    1.0251 ^ input external delay
      0.0280    1.0582 ^ input11103/Y (BUFx2_ASAP7_75t_SL)
     ... three wire buffers
                1.1946   data arrival time
                -0.0169  slack (VIOLATED)

The port register is clocked about 45 ps before the reference register at SS, and it
lies far enough from its pin that the net needs three wire buffers. 18 endpoints miss, by
142.4 ps in all. The flow's own extraction read -12.9 ps after the ECO, on the internal
path ``u_slot_b.base_t4`` to ``temperature_t5``, whose launching register sits under a
clock gate whose subtree is one buffer level deeper than the capturing one's. The 22
slew pins are new in lane-final-5. The ECO (47 cells resized) ran after the last slew
repair, and no slew repair follows it.

Not done in this round: a placement that keeps the input port registers beside their
pins, balancing the gated subtrees of the T4 and T5 stages against each other, and a
slew repair in the ECO stage.

Top result
----------

top-final-3 is the top rebuilt from its floorplan on the lane-final-5 and coarse-final-4
views, with the top's scripts of this round. ``signoff run`` (``build/signoff/kalausi_rhc``)
gives SIGNOFF FAIL, with 19 checks passed:

=====================================  ==============  ==============
``signoff run``, kalausi_rhc           top-final-2     top-final-3
=====================================  ==============  ==============
DRC markers                            185             0
LVS shorts                             11              0
hold, shift mode, SS (ps)              -24.9           met
setup WNS at SS (ps)                   +31.0           -15.4
pins over the slew limit (SS)          76              95
port register skew at SS (ps)          met             75.6
static IR, worst rail                  2.40% (PHY)     5.07% (lane 1)
PHY supply pins (VDD, VSS)             0.73%, 2.40%    0.74%, 0.86%
=====================================  ==============  ==============

The band obstructions removed every DRC marker and LVS short, and the M9 straps beside
the PHY's centre brought its VSS pins from 2.40% to 0.86%. The shift-mode hold pass with a
20 ps margin met hold in both modes.

What fails now, by cause:

- Slew (95 pins, worst 811.7 ps at the register file's read gate enable) and one
  capacitance pin: with ``repair_design`` gone from global route and the ECO, nothing
  repairs the nets after placement. The worst pins are in the register port's logic and
  the PHY reset synchronizer.
- Setup -15.4 ps from ``scan_in[0]`` to ``u_reorder_control.dropped[6]/SI`` in func, a
  port budget path.
- Port register skew 75.6 ps at ``u_registers.level_energy[6]`` (1 of 93).
- Static IR: each lane is loaded with its own run's 85.1 mW at one point of the top's
  grid, which reads 4.67% on VDD at lane 0 and 5.07% on VSS at lane 1. The top's grid
  over the lanes is unchanged from top-final-2, where the lanes drew their first-pass
  power.
- The ``gray_addr`` crossing entry matched nothing once the SDC stated the constants. It
  was removed from ``signoff/kalausi_rhc.toml`` after this run, and no run has checked
  that since.

The project's own checks on top-final-3: flat timing func SS setup -12.9 ps inside each
lane (the lane's own T5 path), hold met in both modes (+2.4 ps at FF), shift clean; PHY
interface SS +612.4 / +109.4 ps and FF +725.1 / +44.9 ps (setup / hold); PHY supply pins
0.74% and 0.86%; scan flush of all chains passes, chain 0 included; serial ports 8 of 8;
SLVT 2.2%.
