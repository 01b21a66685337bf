Scan and reset checks
---------------------

Every flop is an ``SDFH`` scan flop, stitched by location into two chains at each level
after global placement. ``SDFH`` has only ``QN``, so every flop inverts the bit it
shifts, and a chain of n flops inverts n times. The lockup latches where a top chain
changes clock domain are transparent while the clock is low, so they add no cycle.
Sign-off does not trace the chains and has no four-state reset check, so two short
simulations of our own cover them:

- ``make scan-flush-rhc_lane``, ``scan-flush-rhc_coarse`` and ``scan-flush-kalausi_rhc``
  shift a pattern through every chain of a level's netlist,
- ``make reset-xcheck`` resets the top-level RTL from an unknown state and checks that
  no control output is unknown afterwards.

``make dft-checks`` runs all four. Scratch files go to ``build/dft/``.

Scan flush
~~~~~~~~~~

The netlist is written by OpenROAD from the level's routed database, or from the placed
one until the level is routed (``SCAN_DATABASE`` names another). Cells without signal
pins are left out. Cell functions come from the kit's Liberty for all three threshold
flavours, through Yosys, because the kit's own Verilog covers RVT only. Liberty gives the clock gate no function, so ``ICGx1_ASAP7_75t_R`` has a
model of its own. The SRAMs use the project's models.

The simulation runs in Icarus in shift mode (``test_mode`` = 1, ``scan_en`` = 1) with a
100 MHz clock on ``clk``. Every other input is left open, so an unknown value there
must never reach a chain. Each ``scan_in`` gets its own pseudo-random pattern, whose level
changes with a probability of 1/16 at each bit. The shift lasts twice the longest chain
plus 100 cycles, so every chain delivers at least 100 more bits than the longest chain
holds. Inputs change at the falling edge. A chain passes when every bit read at ``scan_out`` after its length
in edges equals the bit shifted in, inverted once for each flop, and none is unknown.
The length and inversion count are taken from the scan flow's chain report. The runs
keep the toggle rate low, which cut the coarse partition's simulation to a third, and a
fault of length, order or inversion still shows at every run boundary.

When a chain fails, the testbench matches its output against every input, delay and
polarity, first exactly and then on its known bits only, and names the best match
(for example ``chain 6 carries scan_in[8] after 4 edges``).

At the top the partitions are hardened, and their chains are flushed at their own
level. Each partition is replaced by a stub that shifts its ``scan_in`` bits through a
number of flops on its ``clk`` pin while its ``test_mode`` and ``scan_en`` are 1. Each
partition gets a different depth, so a chain that reaches the wrong partition, or the
wrong top port, shows the wrong length.

============  ==========  =====
top bits      partition   depth
============  ==========  =====
3:2           u_coarse    1
5:4           u_lane0     2
7:6           u_lane1     3
9:8           u_lane2     4
11:10         u_lane3     5
============  ==========  =====

Results on the placed databases of the current build:

============  ======  ============  ===========  ==============  ========  ======
level         chain   length        inverting    bits compared   run       result
============  ======  ============  ===========  ==============  ========  ======
rhc_lane      0, 1    3365, 3365    yes, yes     3465, 3465      125 s     pass
rhc_coarse    0, 1    2805, 2806    yes, no      2907, 2906      78 s      pass
kalausi_rhc   0       873           yes          973             24 s      fail
kalausi_rhc   1       873           yes          973                       pass
kalausi_rhc   2-11    1 to 5        no           1841 to 1845              pass
============  ======  ============  ===========  ==============  ========  ======

The top's chain 0 fails because the written netlist drives ``scan_out[0]`` from both the
chain and a tie cell::

    chain 0 FAIL: length 873, inverting 1, 0 of 973 bits wrong, 531 unknown
    chain 0 carries scan_in[0] after 873 edges, inverting 1, where known

The RTL ties ``scan_out[1:0]`` low. Before the stitch, that tie and the tie of lane 0's
``edge_from_west`` inputs are one net, named ``scan_out[0]`` after the port. The top's scan
stitch moves the port to the last flop but keeps the tie net, which still feeds the
lane, under its old name. ``write_verilog`` then writes that net as bit 0 of the port
bus, so the bit has two drivers and reads X wherever the chain shifts a 1. The database
itself is connected correctly, and with the tie net renamed before the netlist is
written all twelve chains pass. The fix belongs in the top's scan stitch (rename the tie net),
because a hand-off netlist written the same way would carry the same short.

Reset check
~~~~~~~~~~~

Icarus does not accept the RTL's selects on packed arrays or its ``automatic``
declarations, so yosys-slang elaborates the RTL flat first, with processes kept, and
Icarus simulates that Verilog. ``if`` and ``case`` keep their four-state meaning. The
SRAM models, plain models of ``ICGx1``, ``INVx1`` and ``AO22x1`` and a PHY stand-in (a
locked PLL and a free-running 941 ps word clock) are simulated from their own sources.

Every register and SRAM word starts unknown. ``rst_n`` is held low for its minimum of
16 ``clk`` cycles and ``reg_rst_n`` for its minimum of 4 ``reg_clk`` cycles, both from the
start, with ``clk`` at 941 ps and ``reg_clk`` at 10 ns. ``dose_valid`` and ``reg_req`` are
low, ``test_mode`` and ``scan_en`` are 0, and the data inputs stay unknown, as the
interface allows while their valid or request is low. The run then idles for 600 ``clk``
cycles after ``rst_n`` rises, which covers both SRAM clear sweeps.

Each control output must be 0 or 1 at every falling edge of its clock from the edge on
which its reset rises until the end of the run:

===================================================  ===========  =============================
control output                                       clock        known from
===================================================  ===========  =============================
``dose_ready``                                       ``clk``      3rd edge of ``rst_n`` low
``scan_out[11:0]``                                   ``clk``      1st edge of ``rst_n`` low
``reg_ack``                                          ``reg_clk``  1st edge of ``reg_rst_n`` low
``cfg_ready`` of each partition, ``base_valid``      ``clk``      4th edge of ``rst_n`` low
``gray_valid``, ``heat_valid``, ``edge_to_*_valid``  ``clk``      4th edge of ``rst_n`` low
===================================================  ===========  =============================

All 25 outputs pass, and the run ends with ``dose_ready`` and every ``cfg_ready`` at 1.
It takes about 10 s. ``tx_data`` is data and is not judged.

Checks of the checks
~~~~~~~~~~~~~~~~~~~~

Each check has a target that passes only when the check fails on a damaged input kept
in ``tests/cases/``:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - target
     - damage
     - failure seen
   * - ``scan-flush-bad``
     - At the top, the 100th flop of chain 1 is bypassed, and the ``scan_out[0]`` pins of
       ``u_lane1`` and ``u_lane2`` trade nets (``scan_bad/damage.tcl``, run on the database
       before the netlist is written).
     - ``chain 1 carries scan_in[1] after 872 edges, inverting 0``,
       ``chain 6 carries scan_in[8] after 4 edges, inverting 0``,
       ``chain 8 carries scan_in[6] after 3 edges, inverting 0``
   * - ``reset-xcheck-bad``
     - The lane's ``cfg_ready`` is left out of its reset (``reset_bad/lane_cfg_ready.patch``,
       applied to a copy of the RTL).
     - ``FAIL  u_lane0.cfg_ready  unknown in 131 samples, last at edge 130 after reset``,
       and the same for lanes 1 to 3

Limits
~~~~~~

- Only shift is simulated. Capture, and the paths from functional logic into the scan
  flops, are left to sign-off's timing in the shift mode.
- The partitions' chains are flushed on their own netlists, not inside the top.
- RTL simulation is optimistic where an ``if`` or ``case`` selects on an unknown value
  (it takes the ``else`` branch), so a control that is known here could still be unknown
  in a gate-level simulation. The reset check covers resets from the start only, and
  the bench covers resets in mid-traffic.
- No routed database exists yet, so the flush has run only on placed netlists without
  the clock tree.
