Design review
=============

The plan was reviewed twice before design work, each time by readers who had only the
requirements and the plan. They worked concrete cases through it and reported the
faults they could show. The table keeps each finding, the fix now in the
specification, and the test or run that covers it. Bench runs are named as in the
verification notes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A one-cycle gap in ``dose_valid`` moves a beamlet nine positions after its north
       neighbour. Its north read returns last step's record and no forward matches.
     - high
     - Each slot keeps its records in its T9 to T11 registers, tagged by row and column,
       until the SRAM can return them, and T2 selects by address.
     - bench run ``test=stalls`` (gaps of 1 to 4 cycles at every phase of a block),
       checked against the model, and ``make latency``, which times every north term
       of the ``workload`` and ``stalls`` runs from the producer's history read to the
       consumer's sum (row 20)
   * - 2
     - A slot leaves a row after 8 columns, so self and west records of columns 8j-1 and
       8j are lost, and column 0 is never read. Edge columns dropped their neighbours in
       the next lane.
     - high
     - Per-row carry of the last two east records, one read of column 0 per bank per
       step, ``edge_`` ports between adjacent lanes.
     - model cases with different history at columns 8j-1 and 8j and across every lane
       boundary, in every bench run
   * - 3
     - Slots A and B finish a reorder half word in the same cycle and collide on bank
       ``l``'s single write port.
     - medium
     - Slot B's half word is held one cycle.
     - ``test=workload`` checks every gray level of every step in blanking-plate order
   * - 4
     - Slot B's last block needs the next step's input, so a step followed by a long
       gap is never finished, and with input it takes the next step's stamp and base.
     - high
     - One step per input word, a one-block slot B buffer, a drain of slot B alone, and
       stamp, base set and step carried with each beamlet.
     - ``test=gaps`` stops input after a step's last word for a long gap and checks
       the frame and the stamps seen by the next step
   * - 5
     - The coarse pass keeps all four single-port banks busy and overwrites rows still
       needed, and heat has no SRAM cycle.
     - high
     - Line buffers for rows r-1 and r, in-place write of row r, and heat held in
       per-group accumulators.
     - ``test=workload`` runs heat through several passes against the model's map and
       base temperatures
   * - 6
     - SRAMs and gated registers hold random state after reset, so step 0 reads random
       records.
     - high
     - Clear history and map after every core reset with ``dose_ready`` low, and the
       reset in every clock-gate enable.
     - ``test=all_resets`` from random contents with a dose in the first allowed cycle,
       and the four-state reset simulation
   * - 7
     - A PHY-domain reset alone leaves the core's hand-over toggle set, so a half is
       framed while written, and the dose port keeps accepting.
     - high
     - One reset request in ``clk`` resets both sides through a four-phase handshake,
       ``dose_ready`` low meanwhile, dropped steps counted.
     - ``test=lock_loss`` pulses ``pll_lock`` across the cycles of a hand-over and a
       release
   * - 8
     - A ``fakeregfile_128x64`` has all pins on its 33.6 um edge, so a row of four banks
       does not fit the outline.
     - medium
     - Unrotated banks mirrored in pairs around a shared gap, two pairs on the north
       and two on the south edge of each lane, and the die derived from the synthesized
       area.
     - the placed lane at 56% and the floorplan check in CI
   * - 9
     - The cell ceilings are twice the estimates, so a lane of 60,000 cells passes.
     - medium
     - None. Synthesis settings alone move ASAP7 counts by about half, so the ceiling
       only guards against a runaway netlist. Sizes are held by the reported counts
       and the 56% utilization.
     - cell counts in the run table
   * - 10
     - With ``LANE_BEAMLETS`` = 1 a step takes 1,024 cycles against the goal of 512.
     - medium
     - None while the value stays 2. A change to 1 would restate the goal first.
     - ``FIGURE flash_cycles`` of ``test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The new base set was taken at the next step boundary after the broadcast, so a
       700-cycle stall moved it by a step, and a boundary inside the broadcast gave
       lanes sets from different passes.
     - high
     - Step n uses the set of group ``(n >> 2) - 2`` in every lane, chosen by the step
       number carried with the beamlet. The set is ready at least 700 cycles early.
     - ``test=stalls`` and ``test=gaps`` against a model that has no notion of cycles
   * - 12
     - Nothing said when the coarse row advances or how row 0 is reused, and
       ``dose_step`` read either as an absolute count or as an increment.
     - high
     - ``dose_step`` carries ``advance`` (stamp increment) and ``row_advance``. The map
       is a ring: a reused row is cleared, the pass runs from the oldest row, and rows
       beyond the seam read zero.
     - ``test=workload`` runs more than 64 row advances and wraps the stamp
   * - 13
     - Heat added to a map word during a pass was overwritten by the pass's write from
       its line buffer.
     - high
     - Heat is merged only at a group end, before the pass, from the group's own
       accumulator, and the row changes only there.
     - ``test=workload`` with heat arriving during every pass
   * - 14
     - A short ``pll_lock`` dip could reset the PHY side alone, and an ``rst_n`` pulse
       while ``word_clk_out`` stopped could reset the core side alone.
     - high
     - The PHY side holds a sticky lock-lost flag, and both sides reset only from the one
       request in ``clk``, held until ``phy_clk`` answers both levels of the handshake.
     - ``test=lock_loss`` with dips in each cycle of a hand-over and a release and a
       long loss with the word clock stopped, and ``test=stopped_word_clock`` with a
       core reset while the word clock is stopped, in three variants
   * - 15
     - The top's IR analysis loaded only the reorder banks and the PHY, not the five
       hardened partitions fed through the mesh.
     - medium
     - Each partition's M6 pins carry that partition's own signed-off power in the top's
       run, which is the default for a hardened block, and a partition without a run
       leaves the top open.
     - the top's sign-off IR run, which loads each partition at the centres of its pin
       shapes. On release 1.0 it reads VDD 4.67% and VSS 5.06% (whole-5), and ``make
       top-ir`` gives a second figure with each partition's load spread over its M6
       straps. Releases 1.1 to 1.3 mended it with a supply ECO. From release 1.4 the
       top's grid lays M7 straps on each partition's centre line and M8 bars at the
       pin-strap pitch, and the run reads VDD 1.17% and VSS 1.11% (whole-14)

Changes after the reviews
-------------------------

Two changes to the plan were reviewed in the same way, by a reader who had only the
requirements and the specification: the time bins moved from T2 into T1 to meet the
clock, and ``dose_step`` widened ``advance`` to 15 bits so that bins 11 to 15 can be
reached (mutant runs showed them dead with a 10-bit field).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The specification did not say when a column-0 record is binned. Banks 0 and 1
       read column 0 at positions 496 and 504 of step n-1, before step n's stamp is
       known, so binning on entry would give bin 0 instead of bin 10 for an advance of
       1,000.
     - medium
     - Records keep their full stamp until they enter the consumer's T1 register, and
       the bin is formed there. The RTL already does so.
     - ``test=workload``, whose advances reach every bin
   * - 17
     - "A term's elapsed time is the step's advance" is false for the north term.
     - low
     - Worded as every term but north.
     - text only
   * - 18
     - The T1 row named a registered stamp difference that nothing uses, and kernel
       entries 0x131 to 0x13F are never read.
     - low
     - The table names only the bins, and the interface says those writes have no
       effect. Synthesis keeps no flop without a load.
     - cell counts in the run table
   * - 19
     - Edge-exchange margins were stated from issue to issue, and forwarding retention
       as "until readable", which fails for a consumer 10 cycles behind.
     - low
     - Margins restated in cycles from register to use (12 eastward, 13 westward), and
       retention in the T9 to T11 registers, up to the consumer's T2 at the producer's
       T12.
     - ``test=stalls`` (gaps of 1 to 4 cycles)

The reviewer also noted that, since every non-north elapsed time equals the step's
``advance``, one bin per step computed at the top would replace the lane's eight stamp
subtractors. We keep the per-record bins for now. The saving is listed as open work.

Before release 1.2
------------------

Release 1.1 was read against the specification before hand-off. One finding changed how
a requirement is counted.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The loop latency check counted every clock cycle from the producer's history read
       to the consumer's sum. In the ``stalls`` run it charged up to 4 cycles in which
       the source offered no word, before the consumer's dose had arrived, to the loop
       and read 17 cycles. No design can sum a beamlet before its dose arrives, so that
       count measured the source.
     - medium
     - The specification counts the design's cycles. Cycles between the two issues in
       which the source offered no word (``dose_valid`` low while ``dose_ready`` is
       high) are left out, and every other cycle counts. The every-cycle distance is
       reported beside it with no limit.
     - ``make latency`` on ``workload`` and ``stalls`` (13 cycles each, 17 in
       ``stalls`` with every cycle counted), ``latency-held``, a top that holds
       ``dose_ready`` low for two cycles with a word waiting and must fail at 15, and
       ``latency-late``, whose one- and two-cycle source gaps read 13

Before release 1.3
------------------

Release 1.2's power on the workload was broken down by level and cell class before any
power work. One finding changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A lane's eight history banks drew 46.8 mW of Liberty power in whole-9, against
       14.2 mW for all of the lane's standard cells. Nearly all of it is on the banks'
       clock pins, which draw 1.345 pJ on every edge whether or not the port is
       enabled, while a bank writes in 23% of the workload's cycles. The die's power
       was 468.9 mW against a goal of 445 mW.
     - medium
     - Each bank's write clock is gated by its write enable through the clock-gate
       wrapper, with its test enable on ``test_mode``. The read clocks stay ungated,
       since the bank read paths are the lane's critical internal paths. No port
       changes, so no budget moves.
     - Sign-off's power check on the lane's ``workload`` run (67.32 mW against
       84.98 mW, whole-12 and whole-13), with the bench, mutants and equivalence in the
       same run, and the power goal of both top configurations (398.17 mW, at most
       445 mW, whole-13)
