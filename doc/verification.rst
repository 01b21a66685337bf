Kalausi-RHC verification
========================

The chip is verified at the top level by one self-checking testbench, ``kalausi_rhc_tb``,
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
wraps, a wrong base set and others) to show that the cases are sensitive to each part.

``model/test_rhc_model.py`` holds unit checks against hand-worked values: bin boundaries and
stamp wrap, the position-to-beamlet mapping, two steps of beamlets worked by hand (north and
west terms, scale lookup, gray clamp), frame packing, a lane boundary and the chip edge, the
base set of a step, merge and seam, pass clamp and map edges, and the ring wrap.

Test cases
----------

``model/make_cases.py`` writes the ``$readmemh`` files in ``tests/cases/``. Each file starts
with a comment line that names the command, and its first word is its entry count.

=====================  =========================================================================
file                   content
=====================  =========================================================================
dose_patterns.hex      8 dose patterns of 512 input words (zero, uniform, all 255, block
                       contrast, low, high, stripes, sparse)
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

Two scenarios are used:

- ``main`` (268 steps) exercises the arithmetic. Advances hit bins 0 to 10, kernel weights differ
  by class and bin, and the scale table is jagged. Steps 12 to 15 saturate the accumulator, the
  merge, the pass, the scale index and the gray level. A fast decay from step 16 brings the base
  back into the table's range, and a kernel of total weight 256 from step 32 keeps heat in the map
  until its rows reach the seam. Every group but group 1 advances the map, so the ring wraps after
  group 64, and step 264 uses the first base set of the wrapped ring. Payload words are kept for
  steps 0 to 15.
- ``plain`` (160 steps) keeps the reset values of all tables, so a step's frame depends on its dose
  pattern only. No payload word is zero, so a frame cut by a reorder reset is always seen.

Every model fault is caught by at least one scenario, which ``--check`` verifies. To regenerate
the cases and rerun that check (about five minutes)::

    python3 model/test_rhc_model.py
    python3 model/make_cases.py --check

The cases are not sensitive to stalls, so any change of the scheduling rules leaves them valid.

Testbench
---------

``tb/kalausi_rhc_tb.sv`` drives ``clk`` from the ``+period_ns`` plusarg, ``reg_clk`` at 10 ns,
both resets, the register port (four-phase), the dose port, ``test_mode`` = 0 and ``scan_en`` =
0. Inputs change on the falling edge of their clock. The PHY model ``tb/tx_phy_model.sv`` (module
``tx_phy``) makes ``word_clk_out`` from a period, a start offset and a run flag in package
``rhc_phy_link_pkg``, drives ``pll_lock`` from that package, and appends every ``tx_data`` word
sampled on ``word_clk`` to a queue there, with its time.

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
- a watchdog ends a run after 4 ms, or after 60,000 cycles with no dose word and no frame.

At the end of a run it reads ``ID``, ``STATUS`` (3), ``DROPPED``, ``STEPS``, ``STAMP``,
``LEVEL_ENERGY`` and ``COARSE_KERN``. The last line is ``BENCH PASS`` or ``BENCH FAIL`` with the
step, word, expected and received value. ``+trace`` prints every header and lock event.

Runs
----

=============  =========  ====================================================================  =======
run            scenario   drives and checks                                                     finding
=============  =========  ====================================================================  =======
workload       main       All 268 steps back to back at nominal PHY rate (943 ps). Measures      2, 3, 5
                          cycles per step between the first words of steps 2 and 11 and
                          prints ``FIGURE flash_cycles``. Covers the saturations, the ring wrap,
                          heat arriving during every pass, and the power activity.
stalls         main       Steps 0 to 9 with input gaps of 1 to 4 cycles, each length at each   1, 2
                          of the 32 phases of a block (the run fails if one is missing).
gaps           main       Steps 0 to 9,  stopping after each step's last word for 0 to 6,000    4
                          cycles (so slot B drains alone), long gaps inside steps, and a
                          register reset in each ``reg_clk`` cycle of a read and of a write,
                          each followed by a read in the first cycle after it.
registers      main       Steps 0 to 9 with reads of every register during traffic (``STEPS``
                          and ``STAMP`` within the values of the access), writes to read-only,
                          unused and aliasing addresses (0x140, 0x240), and same-value table
                          writes.
phy_rates      main       Steps 0 to 9 with the word clock at 1,300 ps, then 700 ps, stopped
                          for 1,500 cycles, then 1,013 ps. No step may be dropped.
lock_loss      plain      ``pll_lock`` dips in each of 10 cycles of a hand-over and 6 of a       7
                          release, then a long loss with the word clock stopped, during which
                          ``STATUS`` shows lock low and reorder reset active.
core_reset     plain      ``rst_n`` at its minimum of 16 cycles in the same hand-over and        6
                          release cycles. A read issued during the reset must return the reset
                          ``LEVEL_ENERGY``, and step 0 is offered in the first cycle after it.
all_resets     plain      Random table writes and random input with register reads, then all    6
                          three resets together at their minimum lengths, twice. The next
                          four steps must match the reset tables.
=============  =========  ====================================================================  =======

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
  and offer a dose in the first cycle after the reset.
- Finding 7 is a PHY-domain reset alone. ``lock_loss`` sweeps the loss of lock over a hand-over
  and a release.

Limits
------

Some parts of the specification cannot be reached from the ports, and the runs do not cover them:

- Every record is rewritten every step, so the elapsed time is always that step's ``advance``
  (at most 1,023). Bins 11 to 15 and a stamp wrap at 2^32 (about 4.2 million steps) are covered by
  the model's unit checks only.
- The heat clamp is never reached, because 64 deposits of at most 15 x 65,535 give at most
  61,439 after the shift.
- The ring wrap needs 64 groups of four steps, so the workload alone takes about half of the
  40-second budget of all runs.
- A write that meets a register reset may complete or be lost, so those runs use reads and
  same-value writes only.
