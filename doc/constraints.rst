Constraints and sign-off notes
==============================

Kalausi-RHC is constrained at three levels, ``kalausi_rhc``, ``rhc_lane`` and
``rhc_coarse``, each in two modes. Every level has one SDC file per mode in
``constraints/``, written in ps and fF for ASAP7. The sign-off configurations in
``signoff/`` read them, and the flow reads the functional file of its level. This note
derives the port budgets, explains each timing exception, and describes the views that
we wrote for the transmit PHY.

Clocks and modes
----------------

In ``func`` the core, PHY and register domains run from their own sources, which are
asynchronous to each other. In ``shift`` the test clock muxes (``rhc_clock_mux``, built
from an ``INVx1`` and an ``AO22x1`` kit cell) clock the PHY and register domains from
the ``clk`` port, so one clock reaches every flop.

========  ========  ==========================  ==========  ==================================
mode      clock     source                      period      case analysis
========  ========  ==========================  ==========  ==================================
func      clk       port ``clk``                941 ps      ``test_mode`` = 0, ``scan_en`` = 0
func      phy_clk   pin ``u_phy/word_clk_out``  941 ps
func      reg_clk   port ``reg_clk``            10 ns
shift     clk       port ``clk``                10 ns       ``test_mode`` = 1, ``scan_en`` = 1
========  ========  ==========================  ==========  ==================================

The partitions have only ``clk`` (941 ps in ``func``, 10 ns in ``shift``).

With ``test_mode`` at 0 the timer removes the ``B1`` to ``Y`` arc of each mux's
``AO22x1``, so ``clk`` never reaches the PHY or register domain in ``func``. We checked
this on a small netlist of the same cells. No clock groups are needed for the muxes.

Margins that apply to every clock and every level:

- setup uncertainty 28 ps, hold uncertainty 8 ps
- 5% early and late derates on cell and net delays
- every digital input driven by ``BUFx4_ASAP7_75t_R``, every digital output loaded with
  10 fF

We set no ``set_max_transition`` or ``set_max_capacitance`` of our own. The Liberty
limits of the kit apply, 320 ps of slew at every kit cell's input.

Partition input limits
----------------------

The timing model written for a partition gives its input pins no ``max_transition``, and
its library no default. At the top a partition pin would then carry no limit, and
neither the top's repairs nor sign-off's electrical check would read the slew there.
Each view therefore gives every input pin that loads the partition its own limit: the
kit's 320 ps, less the rise of slew along the partition's wire from the pin to its first
cells at that corner, less 5 ps, rounded down to 5 ps. A pin within its limit keeps the
first cells behind it inside the kit's tables, which end at 320 ps. A pin that the
partition leaves unconnected loads no cell and gets no limit.

The rise is read in each view's own session, with 320 ps set on every input and the
partition's extraction loaded. On whole-21's routed partitions it was the same at every
input slew from 200 to 320 ps, so one reading serves (run ``limits-1``).

================  ======  ===================  ========  ====================  =========
level             pins    rise, data pins      limit     rise, ``clk``         limit
================  ======  ===================  ========  ====================  =========
``rhc_lane``      223     2.4 ps at most       310 ps    43.0 ps SS, 44.2 FF   270 ps
``rhc_coarse``    131     0.3 ps at most       310 ps    7.0 ps SS, 7.4 FF     305 ps
================  ======  ===================  ========  ====================  =========

The lane's clock pin reaches its root buffer over a long wire, hence its larger rise.
whole-22's routed views carry the same limits at every corner. The placed views that CI
reads get limits in the same way, from placement estimates (310 ps, and 315 ps at each
partition's ``clk``).

Top-level port budgets
----------------------

The chip's port budgets come from the specification's targets. They count from the mean
clock arrival at the registers, through the ``at_mean_arrival`` procedure of the sign-off
installation.

=====================================  =========  ==========  ===========
ports                                  clock      input max   output max
=====================================  =========  ==========  ===========
``dose_valid``, ``dose_data``,         clk        470 ps      470 ps
``dose_step``, ``dose_ready``
``reg_req``, ``reg_write``,            reg_clk    4 ns        4 ns
``reg_addr``, ``reg_wdata``,
``reg_ack``, ``reg_rdata``
``scan_in``, ``scan_out`` (func)       clk        470 ps      470 ps
every digital port (shift)             clk        5 ns        5 ns
=====================================  =========  ==========  ===========

Every minimum delay is 0. The scan ports are also timed in ``func`` because the kit's
scan flops keep an unconditional setup check on ``SI`` whatever ``SE`` holds. In
``shift`` every port gets half the 10 ns period on the outside.

The mean depends on which registers the timer sees. In the top's own analyses the
partitions are blocks, so the mean is that of the top's 1,423 registers on ``clk``. In
flat timing it is that of every register of the die, which the partitions' 32,567 set.
The two references lay 14 to 72 ps apart in top-tree-6, depending on the mode and corner.
The constraints keep the one budget, and the top's ECO repairs each port path from
whichever reference makes the budget the harder to meet, as measured on the routed top
(``5_3_reference`` in the build notes).

``phy_refclk``, ``tx_serial_p`` and ``tx_serial_n`` join the PHY's own pins at the die
edge and have no on-die wire, so they get no driver, load or delay and are listed as
analog ports.

Partition port budgets
----------------------

Every partition port is registered inside the partition, and the top either registers
the signal again or wires it straight to another partition's port register. A port path
is therefore a register-to-register path in ``clk`` that crosses one level boundary. We
split the 941 ps period as follows:

- 28 ps (3%) for the setup uncertainty, held at the capturing register
- 254 ps (27%) inside the partition, for the clock-to-output and buffering of an output
  register or the buffering and setup of an input register
- 659 ps (70%) outside, for the top's wire and, where there is one, the top's register

The partition SDCs therefore set 659 ps of input and output delay against the mean
clock arrival, with a minimum of 0. In ``shift`` they set 5 ns, as the top does.

==================================  =========  ==========  ===========
ports                               mode       input max   output max
==================================  =========  ==========  ===========
every port of ``rhc_lane``          func       659 ps      659 ps
every port of ``rhc_coarse``        func       659 ps      659 ps
every port of both                  shift      5 ns        5 ns
==================================  =========  ==========  ===========

The 27% inside share was sized from the kit at the slow corner. A scan flop's
clock-to-output is about 90 ps, its setup about 35 ps, and a ``BUFx4`` takes about 40 ps
with its own wire. A port register that stays within about 100 um of its pin leaves
more than 100 ps of this share unused.

The 659 ps outside share was sized from the floorplan in the specification (Floorplan
and sizes). A ``BUFx4`` repeater every 100 to 150 um of M5, with the platform's wire RC
(19 ohm and 0.17 fF per um), costs about 0.8 ps per um at the slow corner with the 5%
derate. This is a hand estimate from the Liberty tables.

- Partition to partition with no top register (``heat_`` and ``base_`` between the
  lanes and the coarse partition): the wire gets 659 - 254 = 405 ps, about 500 um.
  The longest such net, from the coarse partition in the centre to the far port edge
  of lane 1 or lane 2, is under 250 um.
- Top register to partition (``dose_``, ``cfg_``, ``rst_n``, the ``edge_`` pipes): the
  wire gets 659 ps less about 90 ps of clock-to-output, about 700 um.
- Partition to top register (``gray_``, ``cfg_ready``, ``edge_``): the wire gets
  913 - 254 - 35 = 624 ps, about 780 um. The longest, from lane 0 or lane 3 to the
  reorder banks above the PHY, is under 200 um.

The top's share also holds the skew between the top's clock tree and the partitions'
trees. Sign-off holds every register on a port path within 47.1 ps (5% of the period) of
the mean clock arrival at each corner. The zero minimum delays make each partition meet
hold at its ports on its own, so the top needs no hold margin from the partitions beyond
its own clock-to-output and wire.

Timing exceptions
-----------------

The partitions have no exception beyond the case analysis of their mode. At the top,
both SDCs hold exceptions, each with its reason in a comment above it.

- ``phy_clk`` is created on ``u_phy/word_clk_out``. The lane PLL lies inside the black
  box, so the clock starts at the PHY's output pin and is propagated through the test
  clock mux and the top's tree. The tree returns it to ``u_phy/word_clk``, where the
  PHY's Liberty checks ``tx_data`` (55 ps setup, 25 ps hold), so the PHY interface
  needs no constraint of its own.
- Case analysis sets the mode (see Clocks and modes). Where the lanes are hardened
  blocks, it also states the constant ``gray_addr[6]`` (0) and ``gray_addr[14]`` (1) of
  every lane, which the lane's timing view has no arc for. The lane's sign-off lists
  both as constant outputs.
- Clock crossings. ``clk``, ``phy_clk`` and ``reg_clk`` are asynchronous. Each
  direction that has paths (``clk`` and ``phy_clk`` both ways, ``clk`` and ``reg_clk``
  both ways) gets ``set_max_delay -ignore_clock_latency 941`` and
  ``set_false_path -hold``. Every such path ends at a two-stage synchronizer, or is
  held data read after a synchronizer has passed its qualifier: the register request
  fields, the read data, and the step numbers that go with the reorder hand-over
  toggle. Both synchronizer stages take at least one period of the capturing clock, so
  one core period bounds the skew of held data against its qualifier. No crossing uses
  clock groups, so none is left unbounded. Sign-off's crossings check holds each
  crossing to the scheme listed for it in the top's sign-off configuration.
- ``rst_n`` and ``reg_rst_n`` reach only reset synchronizers, in ``clk`` and
  ``phy_clk`` for ``rst_n`` and in the register domain for ``reg_rst_n``. They get a
  zero input delay on their own clock, which keeps the first synchronizer stages
  constrained, then the same 941 ps bound with no hold check. The path from ``rst_n``
  to the ``phy_clk`` synchronizer is a crossing. The others stay inside one clock and
  are listed below.
- ``u_phy/pll_lock`` has no timing arc in the PHY's Liberty, so its paths start
  unclocked and are not timed. A bound on them would match no path. Its two-stage
  synchronizers in ``clk`` and ``phy_clk`` are judged as crossings.

The 941 ps bound is also the longest ``set_max_delay`` that the locked limits allow.
There is no multicycle path.

Exceptions inside one clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The only exceptions whose paths start and end in one clock are those on the raw resets.
Each covers the path from a reset port to the first stage of a reset synchronizer
(``u_clocking.u_core_reset_sync``, ``u_phy_reset_sync`` and ``u_reg_reset_sync``). No
formal proof of any of them exists in the project. The table gives what does check them,
and what does not.

.. list-table::
   :header-rows: 1
   :widths: 20 8 22 25 25

   * - exception
     - mode
     - paths
     - why it holds
     - proof or assertion
   * - ``set_max_delay -ignore_clock_latency 941`` and ``set_false_path -hold`` from
       ``rst_n``
     - func
     - ``rst_n`` to the first stage of the core reset synchronizer, ``clk`` to ``clk``
     - ``rst_n`` changes at any time. A setup or hold miss at the first stage only makes
       it metastable, which the second stage absorbs, and moves the core reset by one
       cycle, which the 16-cycle minimum covers.
     - No proof. Sign-off's crossings check holds the netlist to the reset scheme listed
       for ``rst_n``. The testbench asserts that ``dose_ready`` is low once ``rst_n`` has
       been low for more than five cycles ("dose_ready is not low during rst_n"), two
       more than the RTL takes. Its resets change on the falling edge of ``clk``, so no
       run applies ``rst_n`` near a rising edge.
   * - ``set_max_delay -ignore_clock_latency 941`` and ``set_false_path -hold`` from
       ``reg_rst_n``
     - func
     - ``reg_rst_n`` to the first stage of the register reset synchronizer, ``reg_clk``
       to ``reg_clk``
     - As for ``rst_n``, with a 4-cycle minimum. The bound is tighter than the 10 ns
       period.
     - No proof. The crossings check holds the reset scheme listed for ``reg_rst_n``.
       The testbench asserts that ``reg_ack`` is low once ``reg_rst_n`` has been low for
       more than three ``reg_clk`` cycles ("reg_ack is not low during reg_rst_n"), and
       the ``gaps`` run resets the port in each cycle of a read and a write. Its resets
       also change on the falling edge.
   * - ``set_max_delay -ignore_clock_latency 941`` and ``set_false_path -hold`` from
       ``rst_n`` and ``reg_rst_n``
     - shift
     - both resets to the first stages of all three reset synchronizers, which the test
       clock muxes put on ``clk``
     - Every flop takes its scan input while ``scan_en`` is 1, so no first stage
       captures a reset in this mode. The bound is tighter than the 10 ns period.
     - No proof or assertion. ``make scan-flush-kalausi_rhc`` shifts every top chain with
       both resets left open, and every chain passed in whole-8, so no
       reset value reached a chain. The crossings check lists the resets in ``func``
       only.

Transmit PHY views
------------------

``views/tx_phy.lef`` and ``views/tx_phy_ss.lib``, ``_tt.lib`` and ``_ff.lib`` model the
PHY from the link team's figures (specification, Top level).

- The abstract is a ``CLASS BLOCK`` of 140 x 50 um with its core-side pins on M5 along
  the north edge: ``pll_lock``, ``tx_data[19:0]``, ``word_clk_out``, ``word_clk`` and
  ``tx_data[39:20]``, on 0.96 um centres around the middle of the edge. The serial pins
  ``tx_serial_p[3:0]`` and ``tx_serial_n[3:0]`` and the reference clock ``phy_refclk``
  (at x = 76.8 um, between lanes 1 and 2) are on M5 along the south edge, which abuts
  the die edge. Pins lie on M5 tracks when the origin is on a multiple of 0.048 um.
- M1 to M7 are obstructed over the whole body, so no signal crosses it.
- ``VDD`` and ``VSS`` are four horizontal M8 straps each, 1.6 um wide on a 12 um pitch,
  for the top's M9 straps to land on.

The Liberty files use the kit's units (ps, fF) and its corner conditions, so sign-off
pairs them with the kit's SS, TT and FF libraries by role.

==========  ==============  ================  ======================================
corner      library         conditions        ``phy_refclk`` to ``word_clk_out``
==========  ==============  ================  ======================================
slow        ``tx_phy_SS``   0.63 V, 100 C     45 ps + 0.90 ps/fF
typical     ``tx_phy_TT``   0.70 V, 25 C      32 ps + 0.62 ps/fF
fast        ``tx_phy_FF``   0.77 V, 0 C       25 ps + 0.47 ps/fF
==========  ==============  ================  ======================================

``word_clk_out`` has a combinational arc from ``phy_refclk``. It carries no timing,
because ``phy_refclk`` has no clock, but it gives the clock root a drive strength, so
the first net of the ``phy_clk`` tree sees a real slew. ``tx_data`` has 55 ps setup and
25 ps hold to the rising ``word_clk`` at every corner, as the link team states them.
``pll_lock`` and the serial pins have no arcs. Input capacitances are 0.9 fF for
``tx_data``, 2.4 fF for ``word_clk`` and 1.8 fF for ``phy_refclk``, in the range of
the kit's larger buffers.

The views carry no power. The PHY's 56 mW is added by the locked limits at sign-off.

Power recovery
--------------

The flow calls no power recovery. OpenROAD's recovery downsizes cells and moves them to
higher threshold flavours on paths with slack, and a step that calls it must leave every
path with at least this guard on placement parasitics:

- 45 ps for the estimate. In whole-9's lane the worst setup slack went from -0.1 ps after
  the tree stage to -44.9 ps on global-route parasitics before repair.
- 10 ps for the routed ECO, which repairs setup to a 10 ps margin by sizing alone.

The guard is therefore 55 ps, and the port paths are left out whatever their slack,
because sign-off counts their budgets from the mean clock arrival and they carry the
lane's worst setup (+1.1 ps in whole-9). Measured on whole-9's lane, recovery with a
50 ps guard saved 0.18 mW of 13.8 mW of standard cells (the power recovery record), too
little for the rebuild that it needs.

Power and IR at the top
-----------------------

For IR at the top, each macro instance carries its own power:

- each ``fakeregfile_128x64`` 3 mW and the PHY 56 mW, from the locked limits
- each copy of ``rhc_lane`` and ``rhc_coarse`` the total power of its own level's
  sign-off run, which sign-off takes when neither ``power.macro_mw`` nor the block's
  Liberty gives a figure

We keep the partitions out of ``power.macro_mw`` and write their abstracts without
power tables. The top's ``levels`` check also needs a passing run of each partition on
the same GDS. A partition without a run is caught there, so no copy is left without a
load. The four lane copies each take the power of ``u_lane0``, which the lane's run
measures on the top bench's workload.
