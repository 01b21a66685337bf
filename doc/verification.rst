Kalausi-RHC verification
========================

The chip is tested at the top level by one self-checking testbench, ``kalausi_rhc_tb``,
against expected frames that a reference model computes from the specification. The model
and the testbench were written from the specification and the interface note, not from the
RTL.

Reference model
---------------

``model/rhc_model.py`` (Python 3, standard library only) computes the Function section of the
specification step by step, with no notion of cycles. Its state is the history (one
``{stamp, energy}`` record per beamlet), the stamp, the coarse map with ``cur``, the group
accumulator and the broadcast base sets. For each flash step it takes the 512 input words and
``dose_step`` and returns the 4,096 gray levels in blanking-plate order. It covers:

- the five terms with their classes and existence rules, the elapsed-time bin, the kernel,
  ``sum5``, the temperature with the base set ``(n >> 2) - 2``, the scale lookup with its clamp,
  requantization with its clamp and the deposit energy,
- heat per block, the accumulator, merge, row advance with clear, the in-place pass in age order
  with zero beyond the seam and the broadcast,
- the frame: header, 410 payload words of the 64-bit plate-order stream, and the register reset
  values and fields.

Because the specification makes results independent of stalls, one expected frame per step
serves every run of a scenario. The model also counts how often each clamp, bin and the ring
wrap occur, and it can inject named faults (a lost north term, a missing clamp, a seam that
wraps, a wrong base set, a north product one off, a lost heat bit, a lost kernel bit, a lost
partial product of the coarse centre weight and others) to show that the cases are sensitive to
each part.

``model/test_rhc_model.py`` holds unit checks against hand-worked values: bin boundaries and
stamp wrap, the position-to-beamlet mapping, two steps of beamlets worked by hand (north and
west terms, scale lookup, gray clamp), the step sideband fields with an advance of 16,384, frame packing, a lane boundary and the chip edge, the
base set of a step, merge and seam, pass clamp and map edges, and the ring wrap.

Test cases
----------

``model/make_cases.py`` writes the ``$readmemh`` files in ``tests/cases/``. Each file starts
with a comment line that names the command, and its first word is its entry count.

=====================  =========================================================================
file                   content
=====================  =========================================================================
dose_patterns.hex      10 dose patterns of 512 input words (zero, uniform, all 255, block
                       contrast, low, high, stripes, sparse, and the two crafted steps of
                       ``directed``)
NAME/config.hex        register writes ``{step[15:0], addr[15:0], data[31:0]}``, applied before
                       the step
NAME/steps.hex         per step ``{crc[31:0], stamp[31:0], payload[15:0], pattern[15:0],
                       dose_step[15:0]}``
NAME/payloads.hex      the distinct expected payloads, 410 words each
=====================  =========================================================================

Payloads are stored for the first steps of each scenario, and shared between steps with equal
frames. Later steps carry only a CRC-32 (reflected polynomial 0xEDB88320, each word's 40 bits
from bit 0) of their 410 payload words, to keep the files small. The header word is formed by
the testbench from the step number.

Three scenarios are used:

- ``main`` (268 steps) exercises the arithmetic. Advances hit every bin from 0 to 15 (the last
  from 16,384 up to 32,767), every reachable kernel entry is written, and the scale table is
  jagged. The kernel written before step 16 has the low eight bits of each entry inverted against
  the one of step 0, so each of those bits is used both set and clear in every bin. Steps 12 to 15
  saturate the accumulator, the merge, the pass, the scale index and the gray level. A fast decay
  from step 16 brings the base back into the table's range, and a kernel of total weight 256 from
  step 32 keeps heat in the map until its rows reach the seam. Every group but group 1 advances
  the map, so the ring wraps after group 64, and step 264 uses the first base set of the wrapped
  ring. Payload words are kept for steps 0 to 15.
- ``plain`` (160 steps) keeps the reset values of all tables, so a step's frame depends on its dose
  pattern only. No payload word is zero, so a frame cut by a reorder reset is always seen.
- ``directed`` (16 steps, every payload word kept) aims at single bits that random traffic leaves
  unseen. Steps 0 to 3 run with ``LEVEL_ENERGY`` 6,000, so block heat lies between 1,000 and
  5,000 and its upper bits reach the base of steps 8 to 11 without any clamp. The centre weight
  of the coarse kernel is 42, the only unsaturated pass weight with bit 1 set, so merged cells of
  4,000 and more put their bit 11 through that partial product into the same base. Step 4 deposits
  nothing, step 5 sets chosen gray levels, and step 6 (advance 4,096) puts 512 beamlets, spread
  over every lane, slot and row pair, exactly at ``sum5`` = 2^18 - 1 with ``LEVEL_ENERGY`` 3 and odd
  kernel weights. A product one too high then moves the scale index from 0 to 1, which changes the
  gray level from 15 to 10. Each of the five terms has an even gray level (and so an even low
  partial product) in at least seven beamlets of every lane and slot. The generator checks every
  crafted sum against the model.

Every model fault is caught by at least one scenario, which ``--check`` verifies. To regenerate
the cases and rerun that check (about four minutes)::

    python3 model/test_rhc_model.py
    python3 model/make_cases.py --check

The cases are not sensitive to stalls, so any change of the scheduling rules leaves them valid.

Testbench
---------

``tb/kalausi_rhc_tb.sv`` drives ``clk`` from the ``+period_ns`` plusarg, ``reg_clk`` at 10 ns,
both resets, the register port (four-phase), the dose port, ``test_mode`` = 0 and ``scan_en`` =
0. Inputs change on the falling edge of their clock. The PHY model ``tb/tx_phy_model.sv`` (module
``tx_phy``) makes ``word_clk_out`` from a period, a start offset and a run flag in package
``rhc_phy_link_pkg``. The period is 943 ps unless a run sets another. That is 0.2% slower than
``clk``, so the phase between the two clocks drifts through every value. The period is read once
per word clock, so a change of rate takes effect at the next rising edge. The model drives
``pll_lock`` from the same package and appends every ``tx_data`` word sampled on ``word_clk`` to a
queue there, with its time.

The frame checker compares every word with the expected payload or its CRC. Between frames only
idle words are allowed. Frames must come in step order, and a header may appear only after the
step's last input word. A step may be missing only while a reorder reset was possible, meaning
from a loss of lock until the dose port is back at least 60 cycles after the lock returned, or
across a core reset. A frame may be cut only then, and the skipped and cut steps must add up to
``DROPPED``. The checker starts a new epoch when ``dose_ready`` first rises after a core reset.
Words sampled before that belong to the old one.

The testbench also checks these rules in every run:

- ``dose_ready`` is low from the fifth ``clk`` edge of ``rst_n`` low, and rises no earlier than
  256 cycles after ``rst_n`` rises,
- ``reg_ack`` rises only with ``reg_req`` high, falls only after ``reg_req`` falls, keeps
  ``reg_rdata`` stable while high, and is low from the third ``reg_clk`` edge of ``reg_rst_n``
  low,
- no control output is unknown after reset, and no output is judged before reset has acted,
- outside resets and lock losses, ``dose_ready`` is never low inside a step. Before the first word
  of step s it may stay low for 40 cycles after the last word of step s-1 (the 32-cycle drain) and
  until 16 cycles after the last payload word of step s-2 was sampled, because the half of step s-2
  must be free again. The PHY model samples that word after the framer has read it, so the margin
  covers only the release toggle,
- a watchdog ends a run after 4 ms, or after 60,000 cycles with no dose word and no frame.

At the end of a run it reads ``ID``, ``STATUS`` (3), ``DROPPED``, ``STEPS``, ``STAMP``,
``LEVEL_ENERGY`` and ``COARSE_KERN``. The last line is ``BENCH PASS`` or ``BENCH FAIL`` with the
step, word, expected and received value. ``+trace`` prints every header and lock event.

Runs
----

===================  =========  ====================================================================  =======
run                  scenario   drives and checks                                                     finding
===================  =========  ====================================================================  =======
workload             main       All 268 steps back to back at nominal PHY rate (943 ps). Measures      2, 3, 5
                                cycles per step between the first words of steps 2 and 11 and
                                prints ``FIGURE flash_cycles``. Covers the saturations, the ring
                                wrap, heat arriving during every pass, and the power activity.
stalls               main       Steps 0 to 9 with input gaps of 1 to 4 cycles, each length at each    1, 2, 6
                                of the 32 phases of a block (the run fails if one is missing). Then
                                steps 10 to 12 and ``rst_n`` for 16 cycles 200 cycles into step 12,
                                inside the coarse pass of group 2 while heat of group 3 arrives.
                                Then steps 0 to 9 again with the tables written anew, so history,
                                map and base sets must start from zero although they held heat.
gaps                 main       Steps 0 to 9,  stopping after each step's last word for 0 to 6,000    4
                                cycles (so slot B drains alone), long gaps inside steps, and a
                                register reset in each ``reg_clk`` cycle of a read and of a write,
                                each followed by a read in the first cycle after it.
registers            directed   All 16 steps with reads of every register during traffic (``STEPS``
                                and ``STAMP`` within the values of the access), writes to read-only,
                                unused and aliasing addresses (0x140, 0x240), and same-value table
                                writes.
phy_rates            main       Steps 0 to 9 with the word clock at 1,600 ps, so steps 2 and 3 wait
                                for the half of the step two before, then 700 ps, stopped for 1,500
                                cycles, then 1,013 ps. No step may be dropped.
lock_loss            plain      ``pll_lock`` dips in each of 10 cycles of a hand-over and 6 of a       7
                                release, then a long loss with the word clock stopped, during which
                                ``STATUS`` shows lock low and reorder reset active.
core_reset           plain      ``rst_n`` at its minimum of 16 cycles in the same hand-over and        6
                                release cycles. A read issued during the reset must return the reset
                                ``LEVEL_ENERGY``, and step 0 is offered in the first cycle after it.
all_resets           plain      Random table writes and random input with register reads, then all    6
                                three resets together at their minimum lengths, twice. The next
                                four steps must match the reset tables.
stopped_word_clock   plain      Core reset of 16 cycles while the word clock is stopped, three        14
                                times in mid-traffic. The clock stops in a hand-over and restarts
                                600 cycles after the reset, stops in a frame for 8,000 cycles
                                (about 16 flash steps) with the reset 2,000 cycles in, and stops at
                                a release and restarts inside the reset. Steps 0 to 7 are checked
                                after every restart.
reg_reset_window     plain      ``reg_rst_n`` for 4 ``reg_clk`` cycles and ``rst_n`` for 16 cycles,   6
                                the end of ``rst_n`` stepped in half cycles from 3 cycles before to
                                3 after that of ``reg_rst_n``, then 21, 19 and 17 cycles before it.
                                A ``LEVEL_ENERGY`` write is raised as ``reg_rst_n`` falls or in its
                                last cycle and held, or dropped once the host sees the reset. A held
                                write gets one ``reg_ack`` 7 to 10 edges after the resets and reads
                                back. A dropped one gets none and leaves the reset value, unless
                                ``rst_n`` ended before ``reg_rst_n`` reached the port.
reg_drop             plain      A ``LEVEL_ENERGY`` request, taken at its first ``reg_clk`` edge, is
                                dropped after 1 to 3 edges, and a ``COARSE_KERN`` request is raised
                                1 to 6 edges after the drop (write then write, write then read and
                                read then read, 18 cases each). The next request must get exactly
                                one ``reg_ack`` with its own ``reg_rdata``, and both writes must
                                read back.
read_core_reset      plain      ``reg_rst_n`` at its minimum over a ``LEVEL_ENERGY`` write, falling
                                from 20 ns before to 40 ns after the request in 1.7 ns steps, then
                                ``rst_n`` at its minimum over a read, from 0 to 40 ns. The read gets
                                one ``reg_ack`` with the value before the reset or 0x00000100. A
                                write reads back if acknowledged, and otherwise as either value,
                                and the next request returns ``ID``. Then step 0 is framed.
===================  =========  ====================================================================  =======

The ``reg_reset_window`` run targets a register write that could land twice, or without an
acknowledge, when the two resets end close together. Every outcome is one that the
interface notes allow (Requests that meet). Two damaged copies of the RTL were run by hand
against it, each failing: ``tests/cases/reg_reset_window/request_kept.patch`` keeps the
request through the register reset (``reg_ack for the pending write at reg_clk edge 3 after
the resets``), and ``write_repeated.patch`` executes the write in every cycle that the
request shows (``pending write returned 00005aa5, expected the reset value 00000100``). No
make target runs them.

The ``reg_drop`` run targets a request raised as soon as the host sees ``reg_ack`` low after
dropping the one before, while the ``clk`` side still completes the dropped one. A damaged copy
of the RTL was run by hand against it and fails in the first case:
``tests/cases/reg_drop/ack_to_next.patch`` sets ``reg_ack`` at every finish again, and the run
prints ``next write returned 00000100, the word of the dropped request, expected COARSE_KERN
00081c40``.

Held crossing data cannot be judged at the ports of a zero-delay simulation, because a word
that changes as the other clock takes it arrives whole. ``make crossing-hold`` therefore builds
the bench with ``tb/rhc_reg_crossing_check.sv`` bound into the top, as the loop latency check
does. The checker fails a run when

- ``cross_rdata`` changes other than at an execute, or the port takes at finish a word other
  than the one in place at the first synchronizer edge of its acknowledge,
- the port's request fields change other than at a start,
- a reorder half's step number changes other than at a step start of that half.

It runs ``read_core_reset``, ``core_reset`` and ``reg_reset_window``, and each must print
``BENCH PASS`` and a count with no change (``crossing hold: 55 read words, 55 requests, 38 step
numbers held, 0 changes`` for ``core_reset``). ``make crossing-hold-bad`` runs ``read_core_reset`` on a
copy with ``tests/cases/crossing_hold_bad/read_gate_reset.patch``, which opens the read-data gate
during the core reset, and must fail with ``cross_rdata changed from 00000b28 to 0000cd76
without an execute``.

All three runs pass on the present RTL. ``read_core_reset`` prints ``crossing hold: 166 read
words, 187 requests, 1 step numbers held, 0 changes``. Its core resets at 13.6 and 15.3 ns
after the read was raised fall after the read has executed and while its acknowledge is on
its way to ``reg_clk``, so they are the cases in which a ``clk`` side that forgot the
acknowledge in reset would execute the read again and reload ``cross_rdata`` as the port
takes it.

The ``stopped_word_clock`` run stands for a PHY whose PLL stops. ``pll_lock`` falls as the
word clock stops, or one or four word clocks before it, and rises four word clocks after the
restart (two when the clock restarts inside the reset). The PHY model restarts the clock with a
rising edge as soon as its run flag is set, and the run sets the flag at a random point of the
``clk`` period. Words are offered in every cycle from the start of the reset. Besides the rules
of every run, it checks that

- ``dose_ready`` stays low after ``rst_n`` rises until the word clock has made at least two
  edges since the restart, because the PHY side must answer both levels of the handshake,
- a register read issued during the reset gets no ``reg_ack`` while ``rst_n`` is low and returns
  the reset ``LEVEL_ENERGY``,
- with the clock still stopped after the clear sweeps, ``STATUS`` reads 5 (sweeps done, lock low,
  reorder reset active) and ``DROPPED``, ``STEPS`` and ``STAMP`` read 0,
- word 0 of step 0 is taken on the first edge with ``dose_ready`` high, and the frames that follow
  start at step number 0 with nothing counted in ``DROPPED``.

The design review's findings map to the runs as follows:

- Finding 1 is a late north neighbour after a short stall, so the ``stalls`` run puts a gap at
  every phase of a block.
- Finding 2 is the loss of self and west records at row segments and lane edges. The random
  patterns give different history at columns 8j-1 and 8j and across every lane boundary in all
  runs of ``main``, and the model faults that drop these terms are caught.
- Finding 3 is the reorder write collision. ``workload`` checks every gray level of every step.
- Finding 4 is slot B's last block. ``gaps`` stops after steps and checks the frame, and the next
  step shows the stamps written back through the bin of every term.
- Finding 5 is heat during a pass. Input never stops in ``workload``, so the heat of a group
  always arrives during the previous group's pass, and the base sets are checked through the
  gray levels.
- Finding 6 is random state after reset. ``core_reset`` and ``all_resets`` reset in mid-traffic
  and offer a dose in the first cycle after the reset. Their scenario keeps flat tables, so
  ``stalls`` also resets in mid-traffic on ``main``, where stale history or map words would change
  the gray levels.
- Finding 7 is a PHY-domain reset alone. ``lock_loss`` sweeps the loss of lock over a hand-over
  and a release.
- Finding 14 is a reset of one side of the hand-over alone, from a short lock dip or from a core
  reset while the word clock is stopped. ``lock_loss`` covers the dips and ``stopped_word_clock``
  the core reset.

Mutants and coverage
--------------------

Sign-off counts a mutant as caught when any run fails or hangs. These mutants survived the
runs before the ``directed`` scenario and the readiness rule were added, and are now caught:

=========================================================  ==========  =========================
mutant                                                     run         first failure
=========================================================  ==========  =========================
lane 3 kernel entry class 1, bin 12, bit 7 stuck at 0      workload    step 17 payload CRC
lane 0 slot A north product, low partial bit 0 inverted    registers   step 6 payload word 51
lane 2 heat bit 11 stuck at 0                              registers   step 8 payload word 25
``half_free`` indexed by half 0 for every step             stalls      ``dose_ready`` at step 1
coarse kernel slot 2, centre product bit 12 stuck at 0     registers   step 8 payload word 1
=========================================================  ==========  =========================

The last one never loses data. It only holds every odd step until the step before it is framed,
which the readiness rule sees.

Three mutants of the top's set cannot change any output, and we know of no run of the bench
that shows them:

- The reset term in the clock enable of a reorder bank's slot B hold register. The hold register
  has no reset. Its valid flag has one, and the register is loaded in every cycle that sets the
  flag, so without the term only the bank's write address and data change, while its write enable
  is low during a core reset.
- Lane 3's ``base_valid`` input register stuck at 1. Between broadcasts the coarse partition holds
  its base outputs, so the lane rewrites the value it already has. During a broadcast the lane
  copies the other lanes' values into its own blocks of the set being written, but the columns
  come in order and its own 16 come last, so every block holds its own value again before any
  step reads that set.
- The test enable of a lane bank's write-clock gate stuck at 1. The gate then passes every edge
  of ``clk``, and the bank still writes only where its write enable is high, so only the power
  figure shows it. No port of the design carries the gated clock or anything that it changes,
  and sign-off's bench rules let no bench, the extra benches included, look inside the design
  under test, so no test that those rules allow can catch it. It stays a survivor. A test of
  it would need the bench to count the bank's write-clock edges against its write enable.

The coarse partition's own sign-off draws its mutants in ``rtl/coarse`` only and catches 26 of 30,
and 17 of 20 in control logic. Its seven survivors cannot change any output either. Most of them
rest on one timing fact. A group ends with the last heat of its fourth step, so two group ends are
at least 2,016 cycles apart, while a pass and its broadcast take 1,115 cycles. The sequencer is
therefore always idle when a group ends, and it stays idle for at least 900 cycles before every
pass, the first one after a reset included.

- ``stream_enable`` without its sweep term, or with its reset and sweep terms inverted. Both clock
  the stream, the line buffers and the kernel while the sequencer is idle or broadcasting, and not
  during the clear sweep (the second not in reset either). Nothing is fetched or merged then, so
  zeros are shifted in, and the whole pipeline is zero before the next pass starts. In the design
  every pass ends with 20 zero words, which leave the middle line buffer zero, and every other
  stage is refilled before its result is written. The kernel reaches the map only through the
  pass's writes. The ``stalls`` run resets in mid-pass and both mutants pass it.
- ``advance_taken`` with the parity compare inverted. A group's advance flag is then cleared when
  the next group is accepted instead of its own. The next group of the same parity sends its first
  heat only after that, so the flag is always clear in time.
- ``group_accept`` also taken in the clear sweep. A group is ready only after 64 heat values from
  every lane, and ``dose_ready`` stays low until the sweep ends, so no group is ready during it.
- The reset of ``read_valid`` in lanes 1 and 2 of the accumulator left out. The heat input register
  is reset, so ``read_valid`` is zero from the second reset cycle, and ``write_valid`` keeps its own
  reset. Any reset of two cycles or more hides it, and ``rst_n`` lasts at least 16.
- ``current_row`` starting at 8. The sweep clears all 64 rows, and every read, write, merge, clear
  and broadcast address is formed from ``cur``, so the map is only rotated by eight rows (in the
  same banks) and every value read is unchanged.

With all eight runs, line and branch coverage of the RTL is 100% (796 lines, 288 branches), and
no exclusion is needed.

Limits
------

Some parts of the specification cannot be reached from the ports, and the runs do not cover them:

- Every record is rewritten every step, so the elapsed time is always that step's ``advance``
  (at most 32,767). A stamp wrap at 2^32 needs at least 131,077 steps and is covered by the model's
  unit checks only.
- The heat clamp is never reached, because 64 deposits of at most 15 x 65,535 give at most
  61,439 after the shift.
- The ring wrap needs 64 groups of four steps, so the workload alone took 18.6 of the 36.6
  seconds that all nine runs took together in the last bench run (the budget is 40 seconds).
- A write that meets a register reset may complete or be lost, so the ``registers`` run's
  reset sweep uses reads and same-value writes only, and ``read_core_reset`` accepts either
  value after a fresh write that meets one.

Scan and reset checks
---------------------

Every flop is an ``SDFH`` scan flop, stitched by location into two chains at each level
after global placement and put in the order of its clock tree once the tree is built. ``SDFH`` has only ``QN``, so every flop inverts the bit it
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

Results on the final netlists of whole-8 (``make scan-flush-LEVEL``). In whole-14 every
chain passed again, with the top's two chains at the same lengths:

============  ======  ============  ===========  ==============  ======
level         chain   length        inverting    bits compared   result
============  ======  ============  ===========  ==============  ======
kalausi_rhc   0, 1    871, 871      yes, yes     971, 971        pass
kalausi_rhc   2-11    1 to 5        no           1837 to 1841    pass
rhc_lane      0, 1    3365, 3365    yes, yes     3465, 3465      pass
rhc_coarse    0, 1    2805, 2806    yes, no      2907, 2906      pass
============  ======  ============  ===========  ==============  ======

CI also flushes the partitions' chains on the placed databases that it builds. An earlier top netlist failed chain 0, because the RTL's
tie of ``scan_out[1:0]`` shared one net, named after ``scan_out[0]``, with the tie of lane
0's ``edge_from_west`` inputs, and ``write_verilog`` wrote that net as bit 0 of the port
bus. The top's scan stitch now renames the tie net, or removes it with its tie cell, and
chain 0 passes on top-final-3.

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
- The flush has run on the final netlists of all three levels in whole-8, where every
  chain passes, and in CI on the placed partitions.

Sign-off
--------

Each level is signed off by the ``signoff`` command with its configuration in ``signoff/``.
We keep no copy, wrapper or test of its checks. ``make signoff`` rebuilds every level to
GDS, runs the command on each level and then our own checks, which cover what the
command does not measure. A clean rebuild is ``make clean`` followed by ``make signoff``.
Every step runs even when an earlier one has failed, and a sign-off run counts as passed
only when it ends in SIGNOFF PASS, because SIGNOFF OPEN also exits with 0. The run ends
with one line per step and fails unless every step passed. ``make signoff`` has not yet
been run whole.

Own checks
~~~~~~~~~~

- ``make utilization`` (``scripts/utilization.tcl``) takes the standard cell and tap area
  plus the macro area over the core area of each partition's final database, and reports
  it beside the floorplan's 56%. The final figure grows with the clock tree, buffering
  and hold repair, so it has no limit. The check fails only where the database gives no
  core or no cells.
- ``make slvt-share`` (``scripts/slvt_share.tcl``) counts cells whose master ends in
  ``_ASAP7_75t_SL`` over all standard cells at each level, leaving out fill, decap, taps,
  macros and partitions. It fails above 28%, or on a cell of no known threshold flavour.
- ``make clock-skew`` (``scripts/clock_skew.tcl``) reads each level's final database with
  the SPEF that the flow extracted from it, one session for each mode and corner, and
  reports the insertion delay (minimum, mean and maximum) and the skew of each clock at
  its register, macro and partition clock pins. It has no limit, and fails when a clock
  reaches no sink or a sink has no arrival or no parasitics. The kit's clock gates put a
  condition on their CLK to GCLK fall arc, which makes OpenSTA drop the rise arc once
  ``test_mode`` holds SE high, so the script reads a run-time copy of the kit's
  sequential Liberty without that condition, as the sign-off command does.
- ``make spares`` (``scripts/spares.tcl``) reads each level's final database and lists
  its spare cells (``spare_*``) by master and threshold and by cluster, and the largest
  distance from any other standard cell to the nearest cluster centre. It fails on a
  level without spares, on a spare that is not fixed or not ``dont_touch``, on an SLVT
  spare, on a spare input that floats or is not on a tie net of its own cluster (a flop's
  clock pin must be on a clock net), on a spare output that drives a net, and on a tie
  cell that drives anything outside its cluster. Once they pass, it gives their leakage and
  the flops' clock pin power at TT from the kit's Liberty.
- ``make phy-supply-ir`` (``scripts/phy_supply_ir.py``) reads the voltages that the top's
  sign-off IR run solved at the VDD and VSS pins of ``u_phy`` and takes each drop as a
  share of 0.70 V, the supply of the corner at which that run works. It fails above 2%,
  on a pin with no voltage, or when the run wrote no IR output.
- ``make serial-ports`` (``scripts/serial_ports.tcl``) stands in for the command's
  parasitics check on the eight ``tx_serial`` nets and ``phy_refclk``. Each port lies on
  its PHY pin at the die edge and joins it by abutment, so the net has no wire, and the
  command counts it as unrouted. The script fails unless every such port's shape lies
  within its PHY pin on the same layer, on a net of those two pins alone. CI runs it on
  the top's pin placement as well.
- ``make pending-scope`` (``scripts/pending_scope.py``) holds each pending row of a
  sign-off item to the misses that its reason names. It reads every level's
  ``report.json`` and fails when a failing item under a row lists a net or pin that the
  reason does not name, when a count-only item's count or worst pin is not stated in the
  reason, when an item's text gives neither, when a ``levels`` item reads a level whose
  own verdict is FAIL, and when nothing fails under a row.

Each of them fails on a damaged input kept in ``tests/cases/`` (``make bad-cases``): an
empty core for the utilization, every second coarse cell swapped to SLVT (53.8%), the
coarse partition's clock port cut from its tree, solved voltages with 18.55 mV of drop
at the PHY's VDD pin, then an empty IR folder, ``tx_serial_p[2]`` and ``phy_refclk``
moved 2 um along the die edge, and a pending file whose parasitics row leaves out
``phy_refclk`` and whose second row covers nothing that fails.

