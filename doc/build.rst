Build notes
===========

Kalausi-RHC is built by make from its own checkout and the installed tools. The two
partitions, ``rhc_lane`` and ``rhc_coarse``, run OpenROAD-flow-scripts through synthesis
and then our own OpenROAD stages to GDS and their routed views. The top, ``kalausi_rhc``,
reads those views, runs its own stages to GDS and streams the partitions' layouts into
its own. The installed ``signoff`` command is the sign-off of every level, and a set of
short scripts of our own covers the targets that it does not measure.

Stages
------

Each stage of the flow is a make target for its level (for example ``make
final-rhc_lane``). A target runs the stages before it, and every stage runs through
``flow/common/stage.sh``. That script hashes the content of the stage's inputs, the
stamps of the stages before it and its command line, and reruns the stage only when the
hash has changed or an output is missing. The file dates play no part. Each stage writes
its log to ``logs/<stage>.log`` in its level's build folder.

===================  ==========================================  ==========================================
target               partitions                                  top
===================  ==========================================  ==========================================
``synth-``           ORFS synthesis with the project's           Yosys through ORFS, then the block views
                     don't-use list                              read into a database
``floorplan-``       core, scan swap, macros, pins, power grid   die from the partitions' abstracts, pins,
                                                                 power grid, scan swap
``place-``           global placement, scan stitch, spare        global placement, scan stitch, spare
                     cells, repair, report                       cells, detailed placement
``abstract-``        placed views in ``placed/``, with input     none
                     slew limits
``cts-``             clock tree, scan chains in tree order       clock tree, scan chains in tree order
``route-``           global and detailed routing, and for the    global and detailed routing
                     lane an extraction, a setup ECO and up to
                     three slew passes on its extraction
``reference-``       none                                        flat timing's port reference, measured on
                                                                 the routed top and the final partitions
``eco-``             none                                        hold ECO in ``shift``, then ``func`` with
                                                                 driver sizing and repeaters for slew,
                                                                 then hold in ``shift`` and in ``func``,
                                                                 then up to three slew passes until one
                                                                 finds no pin over the limit, each on the
                                                                 extraction before it
``final-``           fill, GDS, final report                     finish, netlist and the GDS with both
                                                                 partitions' layouts
``views-``           routed views in ``abstract/``, one          none
                     session for each corner, with input slew
                     limits
``flat-extract``     none                                        extraction of all three final databases
===================  ==========================================  ==========================================

The top's synthesis reads the partitions' routed views, so they must exist before the
top is built past synthesis. CI builds the partitions to placement only, and its top
synthesis reads the placed views instead (``TOP_LANE_LEF`` and the other ``TOP_`` view
variables). A level's build folder is set by ``rhc_lane_DIR``, ``rhc_coarse_DIR`` and
``TOP_DIR``.

Build folders
-------------

``build/`` may be a link to a cache folder. ``make clean`` empties it.

===============================  ============================================================
folder                           content
===============================  ============================================================
``build/<level>``                each stage's database and stamp, the final ``6_final.odb``,
                                 ``.def``, ``.v`` and ``.gds``, ``scan_chains.txt`` and
                                 ``scan_chains_tree.txt``, and the layout pictures
``build/<level>/logs``           one log for each stage
``build/<level>/reports``        the flow's own reports
``build/<level>/orfs``           ORFS's work folder for synthesis
``build/<partition>/placed``     LEF and Liberty (slow, typical, fast) of the placed database,
                                 read only by CI's top synthesis
``build/<partition>/abstract``   LEF, Liberty and SPEF (slow, typical, fast) of the routed
                                 database, and the SDC copy that wrote them
``build/kalausi_rhc/flat``       the three levels' extractions, and the flat timing and PHY
                                 interface reports
``build/checks``                 reports and logs of our own checks, with the bad cases in
                                 ``bad/``
``build/dft``                    scan flush and reset check runs
``build/signoff``                each level's sign-off output and the step logs of
                                 ``make signoff`` in ``steps/``
``build/handoff``                the hand-off set
===============================  ============================================================

Continuous integration
----------------------

``make ci`` is the test command, and CI runs it from a clean clone in 12 to 17 minutes.
It runs three jobs side by side:

- the bench, coverage and mutants through ``signoff run --only
  lock,design,bench,coverage,mutants``,
- the four-state reset check, the loop latency check and the crossing hold check, each also on
  damaged inputs
  where it must fail,
- the layout work. Both partitions are built to placement with their placed views, and
  their logs must hold no flow error (an ``[ERROR`` line, an unmatched object, an
  unconstrained endpoint, an unconnected pin or a power grid connectivity fault). Then the top is
  synthesized, ``signoff run --early`` runs on every level (the top's with
  ``-D views=placed``, so that it reads the partitions' placed Liberty), the top is taken on
  to its pins, where ``make serial-ports`` must find the serial ports and ``phy_refclk`` on
  the PHY's own pins, ``scripts/check_floorplan.tcl``
  holds the placed partitions to the floorplan and scan targets, and counts their fixed
  spare cells against one for every hundred cells of logic (and must fail once on a
  damaged lane), and the partitions' scan chains are flushed.

Sign-off run
------------

``make signoff`` rebuilds every level to GDS, runs ``signoff run`` on each with
``--record`` and then runs our own checks. ``runs/signoff.csv`` then holds each level's
figures from that run, passed or not. Stages whose inputs have not changed are not
redone, so a clean rebuild is ``make clean`` followed by ``make signoff``. It takes hours
and runs outside CI.

The run is a list of steps. The two partitions build side by side, the top follows,
and each check waits only for the builds that it reads. Every step runs even when an
earlier one failed. Its output goes to ``build/signoff/steps/<step>.log`` and its result
line to ``<step>.status``. The run ends with one line for each step and fails unless every
step passed. A sign-off step counts as passed only on SIGNOFF PASS, because SIGNOFF OPEN
also exits with 0. The top's synthesis calls ORFS twice, first for
``do-yosys-canonicalize`` and then for ``do-yosys``. Asked for both in one call, ORFS
starts ``do-yosys`` before the canonical netlist exists whenever a job slot is free, which
failed the top's build step of whole-6 and whole-7. The elaborator also writes a
partition's module-level generate variable onto its black-box instances as a parameter
override, which OpenROAD's Verilog reader rejects (STA-0171), so the rule drops every
override on ``rhc_lane`` and ``rhc_coarse`` as it copies the netlist. The lane's
write-clock gates brought the first such variable.

=============================  =========================================================
step                           what it runs
=============================  =========================================================
``build-<level>``              the partitions' ``views-`` targets and the top's
                               ``flat-extract``
``signoff-<level>``            ``signoff run`` on the level's configuration
``scan-flush-<level>``         a shift simulation through every scan chain of the level
``reset-xcheck``               the four-state reset simulation
``crossing-hold``              the bench with a checker that held crossing data stays
                               still while the other clock takes it
``flat-timing``                timing across both levels, in both modes at SS and FF
``phy-interface``              setup and hold at the PHY's ``tx_data`` pins at SS and FF
``utilization``                each partition's final utilization against its floorplan
                               figure, failing only where the database gives no figure
``slvt-share``                 SLVT cells over all standard cells at each level
``clock-skew``                 skew and insertion delay of each clock at each level, in
                               both modes at SS and FF, with the extracted parasitics
``phy-supply-ir``              the static drop at the PHY's M8 supply pins, read from the
                               top's sign-off IR output
``spares``                     each level's spare cells: masters, clusters, distance to
                               the farthest cell, ties, fixed status and power
``serial-ports``               each ``tx_serial`` port's and ``phy_refclk``'s shape on its
                               PHY pin
``pending-scope``              every net or pin that a failing item lists under a pending
                               row is named in the row's reason
``top-ir``                     the top's static IR with spread partition loads
``bad-cases``                  our checks on damaged inputs from ``tests/cases``
=============================  =========================================================

Each step is also a make target of its own. ``utilization``, ``slvt-share``,
``clock-skew`` and ``spares`` have a target for each level as well (for example ``make
clock-skew-rhc_lane``), and their reports go to ``build/checks``.

``make partition-pin-slews`` is a query outside the run and outside CI, with no verdict
and no bad case. It reads the three final netlists with flat timing's extractions and
reports, at SS and FF, the slew at the first kit cells behind every partition input, in
``build/kalausi_rhc/flat/pin_slews_<corner>.txt``. Sign-off's electrical check judges the
partition pins against the views' own limits; the query shows the cells behind them.

Own checks
----------

Each of our checks fails when it cannot run, and each has a damaged input in
``tests/cases`` on which it must fail.

=====================  ====================================================  ==========================
check                  damaged input                                         bad-case target
=====================  ====================================================  ==========================
``check-floorplan``    a turned bank, a cell against it, a port off the      inside the target
                       die edge
``scan-flush-LEVEL``   the top with one chain link bypassed and two          ``scan-flush-bad``
                       partitions' scan outputs swapped
``reset-xcheck``       the lane's ``cfg_ready`` left out of its reset        ``reset-xcheck-bad``
``flat-timing``        a shorter core period                                 inside the target
``phy-interface``      a 900 ps hold margin on the word clock                inside the target
``utilization``        a lane database without a core                        ``utilization-bad``
``slvt-share``         every second coarse cell on SLVT                      ``slvt-share-bad``
``clock-skew``         the coarse clock port cut from its tree               ``clock-skew-bad``
``spares``             a lane spare input left floating and a spare output   ``spares-bad``
                       on a net, and a lane without spares
``phy-supply-ir``      2.65% drop at the PHY's VDD pin, and no IR output     ``phy-supply-ir-bad``
``serial-ports``       one serial port and the reference clock moved off     ``serial-ports-bad``
                       their PHY pins
``pending-scope``      a parasitics row without ``phy_refclk``, and a row    ``pending-scope-bad``
                       under which nothing fails
``top-ir``             the M8 to M9 vias over ``u_lane0`` removed, and the   ``top-ir-bad``
                       M7 straps on the west lanes' centre line removed
                       with the partitions loaded at their pin centres
``latency``            one more register before the requantizer              ``latency-bad``
``latency``            ``dose_ready`` held low two cycles with a word        ``latency-held``
                       waiting, without a drain
``latency``            drain cycles recorded as transfers                    ``latency-unmatched``
``crossing-hold``      the read-data gate opened by the core reset           ``crossing-hold-bad``
``handoff-files``      the lane taken from a folder without a build, and a   ``handoff-bad``
                       lane SDC without output delays
=====================  ====================================================  ==========================

``bad-cases`` runs every bad-case target but ``scan-flush-bad`` and ``reset-xcheck-bad``,
which CI runs.

Top IR
~~~~~~

``make top-ir`` solves the top's static drop on each rail. It reads the top's own special
wires, the partitions' M6 supply straps from their routed abstracts and the blocks' pins,
with ideal sources on the top's M9 pin shapes. Each partition's current enters its M6
straps where the top's M7 straps cross them, where sign-off's IR check puts it at the
centre of each of its pin shapes and ties those points together. The limit is the top's
2% share of the typical supply (0.70 V). The two figures bound the partitions' real
spread, so the top is held to both.

The partitions and the top's total take the power recorded by their last sign-off run in
``runs/signoff.csv``. Each 128x64 bank draws 3 mW and the PHY 56 mW, and the top's own
cells draw the total less the blocks. In ``make signoff`` the step and the bad cases wait
for the top's sign-off run, which updates that file, since with an earlier build's total
the top's own cells can draw several times their power in the check's model. The report
goes to ``build/checks/top_ir.txt``.

Loop latency
~~~~~~~~~~~~

``make latency`` runs the bench's ``workload`` and ``stalls`` tests with a checker bound
into every lane slot and a recorder bound to the dose port. The checker confirms that
each north term holds the producer's registered deposit, and counts the cycles from the
producer's history read to the consumer's five-term sum as the specification counts them
(Loop latency under input stalls). Cycles in which neither slot issued because the source
offered no word are left out, and every other cycle counts. Both runs must pass with a
worst count of at most 14 cycles. The distance with every cycle counted is printed on a
second line with no limit. The sign-off bench may not reach inside the design, so this
target builds its own copy of the bench with Verilator in ``build/latency``. It is defined
in ``mk/latency.mk``.

The checker matches each cycle of a lane to the port cycle that fed it. Slot A issues one
position for each word that the port transfers, a fixed number of cycles later, and the
checker takes that distance at the first issue and holds it every cycle. A bubble of the
design's own behind the port, a word taken but issued late, would break that distance, so
the check fails on it rather than leaving any cycle out. ``latency-unmatched`` is the
one-lane bench with a recorder that takes the lane's drain cycles for transfers, and the
matching must fail on it.

The check fails on two bad cases. ``latency-bad`` is a lane with one more register before
the requantizer, where a deposit misses the sum. ``latency-held`` is a top
(``tests/cases/latency_held``) that holds ``dose_ready`` low for two cycles after the last
word of step 2 while the source offers the next word, without a drain. Slot B's last block
then issues two cycles late, and the check must fail at 15 cycles. A low ``dose_ready``
inside a step stops the bench before any sum, so the held cycles sit at the step boundary,
where slot B is still inside its last block. ``latency-late`` is one lane alone
(``tests/cases/latency_late``) fed a step with a source gap of one or two cycles between
rows 0 and 1 of the first block. Both runs must read 13 cycles, and 14 and 15 with every
cycle counted.

Scan link hold
~~~~~~~~~~~~~~

``make scan-hold`` counts each level's hold buffers in its final database by what they
protect (a scan input, a register's data or clock gate input, a bank input, a port, or
a mix) and by the stage that first holds them, and reads the scan links of the tree
stage's database at FF in ``shift``: how many cross between clock gates or leaf
buffers, their clock skew, their hold slack and span, before and after that stage's
hold repair. Hold WNS, TNS and failing endpoints at FF come from the same database in
both modes. Clock wires are estimated on M5, as the tree stages estimate them. Before
release 1.6 the query took the platform's clock wire figure, and the top's hold before
the tree's repair in the records of releases 1.5 and earlier reads 78 to 133 ps worse
than the tree stage saw (``runs/top_clock_reference.rst`` restates whole-14's and
whole-17's, and the partitions' of whole-18, which equal whole-17's). ``SCAN_HOLD_DIR`` points it at another build folder, and the reports go to
``scan_hold/`` there. It is a record of the build, not a check, and is not part of
``make signoff``.

Port reference
~~~~~~~~~~~~~~

The constraints count the port budgets from the register nearest the mean clock
arrival. At the top, where the partitions are blocks, that mean is over the top's own
registers, and in flat timing it is over every register of the die. The stage
``5_3_reference`` (``make reference-kalausi_rhc``) writes the routed top's netlist and
reads it with both partitions' final netlists and extractions in ``sta``, once for
each mode and corner, as flat timing does. It writes the flat reference register and
its early and late arrival, and the mean arrival of the top's and the partitions'
registers, to ``reports/flat_reference.txt``. The ECO repairs the port inputs from
whichever reference comes earlier at FF, and reports their hold from both.

Hand-off set
------------

``make handoff`` builds the routed views of both partitions and the top's flat
extraction, then runs ``make handoff-files``, which copies the set into ``build/handoff``. The
set's own ``README.rst`` is written from ``mk/handoff_readme.rst``. It names the commit,
the build folders and every file, and it marks the figures that rest on the SRAM views
as estimates.

==================  ======================================================================
folder              files
==================  ======================================================================
``kalausi_rhc``     assembled GDS with both partitions, final netlist, SPEF for each
                    corner, SDC for each mode
``rhc_lane``        GDS, abstract LEF, Liberty (slow, typical, fast), final netlist, SPEF
                    for each corner, SDC for each mode, port budgets
``rhc_coarse``      as ``rhc_lane``
``tx_phy``          LEF, Liberty (ss, tt, ff) and the simulation model from ``tb/``
``rtl``             all of ``rtl/``
``models``          the two SRAM simulation models that the testbench uses
==================  ======================================================================

- ASAP7 has one set of extraction rules, so the top's one flat extraction is handed off
  under each corner's name.
- The partitions' views come from ``abstract/``. The placed views in ``placed/`` are never
  handed off.
- A view older than its level's final database was written by an earlier run and fails
  the target, as does any missing file. Each is named.
- ``scripts/port_budgets.tcl`` writes each partition's port budgets from its two SDCs and
  the pins of its LEF. It lists each port group's delays in both modes and fails on a
  signal port without a delay or on an SDC command that it does not read.

``HANDOFF_TOP_DIR``, ``HANDOFF_LANE_DIR`` and ``HANDOFF_COARSE_DIR`` take the set from
other build folders, and ``HANDOFF_DIR`` puts it elsewhere. For example::

    make handoff-files HANDOFF_TOP_DIR=build/top5 HANDOFF_LANE_DIR=build/lane_exp5 \
      HANDOFF_COARSE_DIR=build/rhc_coarse

Threads
-------

A run repeats exactly only at a fixed thread count, so the counts are those of the
recorded runs.

======================  =======  ===================================================
variable                default  sets
======================  =======  ===================================================
``PARTITION_CORES``     4        the threads of each partition's stages
``TOP_THREADS``         8        the threads of the top's stages and flat timing
``SIGNOFF_JOBS``        4        the cores of each ``signoff run``
``SIGNOFF_PARALLEL``    2        the steps of ``make signoff`` that run at once
``CHECK_THREADS``       2        the threads of each of our OpenROAD checks
======================  =======  ===================================================

``top-ir`` runs on one thread and ``latency`` compiles on four.
