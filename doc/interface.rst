Kalausi-RHC interface
=====================

Kalausi-RHC takes dose words on a valid/ready port at the north edge, is configured
through a four-phase register port on its own clock at the west edge, and sends frames
through the transmit PHY at the south edge. Times are from the specification's targets,
and each handshake is sampled on the rising edge of its clock. A "cycle" is a ``clk``
cycle unless another clock is named.

Top-level ports
---------------

=====================  ====  =====  =========  ===============================================
port                   dir   width  clock      function
=====================  ====  =====  =========  ===============================================
``clk``                in    1                 core clock, 941 ps
``rst_n``              in    1      async      core reset, active low, at least 16 cycles
``dose_valid``         in    1      clk        a dose word is offered
``dose_ready``         out   1      clk        the word is taken when both are high
``dose_data``          in    64     clk        eight doses of one issue position
``dose_step``          in    16     clk        step sideband, read on a step's first word
``reg_clk``            in    1                 register clock, 10 ns
``reg_rst_n``          in    1      async      register port reset, active low, at least
                                               4 ``reg_clk`` cycles
``reg_req``            in    1      reg_clk    four-phase request
``reg_write``          in    1      reg_clk    1 for a write, held with ``reg_req``
``reg_addr``           in    12     reg_clk    word address, held with ``reg_req``
``reg_wdata``          in    32     reg_clk    write data, held with ``reg_req``
``reg_ack``            out   1      reg_clk    four-phase acknowledge
``reg_rdata``          out   32     reg_clk    read data, valid while ``reg_ack`` is high
``test_mode``          in    1      static     0 in ``func``, 1 in ``shift``
``scan_en``            in    1      clk        shift enable, 0 in ``func``
``scan_in``            in    12     clk        chain inputs (see scan chains)
``scan_out``           out   12     clk        chain outputs
``phy_refclk``         in    1                 PHY reference clock, to ``u_phy`` only
``tx_serial_p``        out   4                 PHY serial lanes, from ``u_phy`` only
``tx_serial_n``        out   4                 PHY serial lanes, from ``u_phy`` only
=====================  ====  =====  =========  ===============================================

Dose input
~~~~~~~~~~

A word moves when ``dose_valid`` and ``dose_ready`` are both high at a rising edge of
``clk``. ``dose_valid`` may rise or fall at any time, and ``dose_data`` and ``dose_step``
need only be valid with it. Words are counted from the end of a core reset, so word 512n
is the first word of step n. ``dose_data[16l+7:16l]`` is the slot A dose of lane l and
``dose_data[16l+15:16l+8]`` its slot B dose, and the specification (Lane schedule) maps
positions to beamlets. ``dose_step`` on the first word of a step gives ``advance`` (bits
14:0) and ``row_advance`` (bit 15), and is ignored on the other 511 words.

``dose_ready`` is a register output. It is low in these cases, and high otherwise:

- from the third ``clk`` edge at which ``rst_n`` is low, until both clear sweeps and the
  reorder handshake after the reset have ended, which is 262 cycles after ``rst_n`` rises
  (a cycle more or less with the synchronizer's phase) while the word clock runs with the
  lock held,
- while a reorder reset is active. After a loss of lock it falls within about three word
  clocks and three cycles of ``pll_lock`` falling, inside a step as well,
- during slot B's drain. The cycle after a step's last word has ``dose_ready`` high when
  the next step's half is free. If no word is taken in that cycle, ``dose_ready`` is low
  for the next 32 cycles,
- before the first word of step n, while the reorder half ``n mod 2`` still holds step
  n-2.

Register port
~~~~~~~~~~~~~

The host drives ``reg_req`` high with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, holds all four until ``reg_ack`` is high, reads ``reg_rdata`` for a read, drops
``reg_req`` and waits for ``reg_ack`` low before the next request.

- The port takes a request at the first ``reg_clk`` edge at which ``reg_req`` is high and
  the ``clk`` side has dropped its last acknowledge, and captures the fields at that edge.
  At the rated clocks the ``clk`` side has dropped its acknowledge by the edge at which
  ``reg_ack`` falls.
- With ``clk`` running and out of reset, ``reg_ack`` rises at the third or fourth
  ``reg_clk`` edge after the request was taken. It falls at the first edge at which
  ``reg_req`` is low.
- ``reg_rdata`` is loaded as the transfer completes, which is as ``reg_ack`` rises unless
  the request was dropped. It holds until the next transfer completes, and a register
  reset leaves it undefined until then. For a write it carries what a read of that
  address would have returned just before the write.
- When ``reg_ack`` rises for a write, the top's register and every partition's copy
  already hold the new value.
- A request that is dropped before ``reg_ack`` executes if the port had already taken
  it, and gets no ``reg_ack``. The next request may follow as soon as ``reg_ack`` is low.
  The port takes it once the ``clk`` side has dropped the acknowledge of the dropped
  request, and it gets exactly one ``reg_ack``, its own.
- Reads of write-only or unused addresses return 0, and writes to read-only or unused
  addresses change nothing.

Registers
---------

=============  ============ ====  ==============  ============================================
address        name         type  reset           content
=============  ============ ====  ==============  ============================================
0x000          ID           RO    0x52484301      identification
0x002          LEVEL_ENERGY RW    0x00000100      [15:0] deposit energy of one gray level
0x003          COARSE_KERN  RW    0x00081C40      [7:0] WC, [15:8] WE, [23:16] WK
0x004          STATUS       RO    0x00000004      [0] clear sweeps done, [1] ``pll_lock``
                                                  (synchronized), [2] reorder reset active
0x005          DROPPED      RO    0               [15:0] steps dropped since core reset, wraps
0x006          STEPS        RO    0               [31:0] steps whose first word was taken
0x007          STAMP        RO    0               [31:0] stamp ``now(n)`` of the latest step
                                                  whose first word was taken
0x100-0x13F    KERNEL       WO    0               [11:0] K[class][bin], address 0x100 + 16 class + bin
                                                  (the north class uses bin 0 only, so
                                                  0x131-0x13F have no effect)
0x200-0x23F    TEMP_SCALE   WO    0x8000          [15:0] T[index], address 0x200 + index
=============  ============ ====  ==============  ============================================

Bits not listed read 0, and other addresses are unused. The address is compared on
all 12 bits, so no address aliases a register. ``STEPS`` and ``STAMP`` change two cycles
after a step's first word is taken, and ``DROPPED`` when a reorder handshake ends. After a
core reset, once the sweeps and the handshake are done with the lock held, ``STATUS``
reads 3.

Resets at the ports
-------------------

What each reset clears is in the specification (Resets). At the ports:

=============  ===================================  =======================================
reset          while it is low                      after it ends
=============  ===================================  =======================================
``rst_n``      ``dose_ready`` low from the third    ``dose_ready`` rises after the sweeps
               ``clk`` edge. Words taken before     and the reorder handshake. The first
               are lost. Register requests wait.    word taken is word 0 of step 0, and the
               The framer sends idle words from     first frame carries step number 0.
               the third word clock.                ``STEPS``, ``STAMP`` and ``DROPPED``
                                                    read 0.
``reg_rst_n``  ``reg_ack`` low from the third       A request is taken about five
               ``reg_clk`` edge, requests ignored.  ``reg_clk`` edges after the reset ends,
                                                    once the ``clk`` side is idle.
``pll_lock``   The framer sends idle words and      ``dose_ready`` returns when the lock is
low            ``dose_ready`` falls. ``STATUS``     back and the handshake has ended. Steps
               shows bit 1 low and bit 2 high.      not framed whole are dropped and
                                                    counted.
=============  ===================================  =======================================

A loss of lock is seen only on word-clock edges. While the word clock is stopped the
input goes on until both reorder halves wait to be framed, and then stalls.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - A register read and a write in one cycle, or to one address
     - They never meet, because the port carries one transfer at a time. A read taken
       after a write's ``reg_ack`` returns the written value.
   * - A read of ``STATUS``, ``DROPPED``, ``STEPS`` or ``STAMP`` in the cycle in which it
       changes
     - The read returns the value before the change.
   * - A configuration write while the lanes run
     - Every lane and the coarse partition take the new value at the same ``clk`` edge.
       A beamlet reads the kernel at T2 (the north weight at T3), the scale table at T6
       and ``LEVEL_ENERGY`` at T9, and a pass reads the weights cell by cell, so a
       beamlet or a pass in flight may use the old value for some reads and the new one
       for others. The order is free, and heat, history and base temperatures carry the
       result on. A write gives the specification's results when no beamlet is in a lane
       and no pass or broadcast runs. The testbench waits 1,500 idle cycles before each
       write.
   * - A configuration write during a partition's reset or clear sweep
     - No write executes while the top is in reset, and the partitions leave reset one
       cycle after the top, before the earliest write reaches them. A write during the
       sweeps takes effect, because the sweeps clear only the SRAMs.
   * - A register request during a core reset
     - It waits without an acknowledge and is served after the reset, with the reset
       values in place before it acts.
   * - A core reset during a register transfer
     - The host gets one ``reg_ack``. A request that ``clk`` has not executed is served
       after the reset. A request that ``clk`` executed before the reset keeps its
       acknowledge through the reset until the port drops the request, and is not
       executed again. A write may therefore be cleared by the reset or be in place
       after it, and a read may return the value before or after the reset, whole.
       Which one happens is free.
   * - A register reset during a register transfer
     - A write that ``clk`` has executed stays done, and one not yet executed is lost.
       A read's data is not delivered. No request is taken until the ``clk`` side has
       dropped its acknowledge.
   * - A core reset and a register reset that overlap during a register write
     - Each reset acts from its third edge (``clk`` for ``rst_n``, ``reg_clk`` for
       ``reg_rst_n``). A write that the port took before ``reg_rst_n`` acted executes if the
       core reset has ended by then, and stays done without a ``reg_ack``, also when the host
       has dropped ``reg_req``. Otherwise it is lost, or cleared by the core reset. A write
       still held when both resets have ended is taken anew and acknowledged once. Its
       ``reg_rdata`` is the reset value, or the written value when the earlier execution
       stayed done. A host that abandons a write in a register reset reads the register back
       to learn whether the write took effect.
   * - A core reset during a dose transfer
     - Words taken at the first three ``clk`` edges of the reset, the one at which
       ``dose_ready`` falls included, are lost. The step being
       input and every step not yet framed whole are lost without a count, and a frame
       being sent stops with idle words.
   * - A dose word in the first cycle after ``rst_n`` ends
     - It is not taken. ``dose_ready`` rises only after the sweeps and the reorder
       handshake.
   * - A dose word during a reorder hand-over or release
     - It is taken. The hand-over and the release concern the half of an earlier step,
       and the step being input writes the other half. Only a step's first word waits,
       while its own half is held.
   * - A loss of lock during a frame, a hand-over or a release
     - The framer stops and sends idle words, a hand-over toggle in flight starts no
       frame, and ``dose_ready`` falls. When the lock is back and the handshake has
       ended, both halves are free and every step that held a half, the step being input
       included, is dropped and counted. Input then goes on where it stopped. History and
       heat are written for dropped steps, and the next frame carries the next step
       number. A release that arrives during the handshake still frees its half, so a
       frame sent whole is not counted.
   * - A core reset and a loss of lock together
     - The handshake waits for the lock, so ``dose_ready`` stays low until it is back.
       ``DROPPED`` stays 0, because the core reset frees both halves first.
   * - A core reset while the word clock is stopped
     - ``dose_ready`` stays low after the reset until the word clock has run long enough
       for the PHY side to answer both levels of the handshake.
   * - A ``row_advance`` in a group that is being merged
     - The flag belongs to its own step's group, which is merged later.
   * - Heat of group g+1 during the pass of group g
     - It waits in the accumulator of its own parity and is merged after that pass.
   * - A base broadcast and a step's use of base temperatures
     - They never meet. The broadcast of set g writes set ``g mod 2``, while the steps in
       flight read set ``(g-1) mod 2``, and a set is complete before its first use
       (specification, Base temperature).
   * - Both slots' half words for one reorder bank in one cycle
     - Slot A's half word is written first and slot B's one cycle later.
   * - A reorder bank written on ``clk`` and read on ``phy_clk`` at one address
     - They never meet. A half is written from its step's first word to its last half
       word and read between its hand-over and its release, and step n+2 is not taken
       until half ``n mod 2`` is released.
   * - A history bank read and write of one word on one edge
     - The read returns the old record. Only a north read 10 cycles behind its producer
       meets the write, and the lane's forwarding supplies the new record to that
       consumer at its T2, the producer's T12.

Scan chains
-----------

=============  ==============================
top bits       chains
=============  ==============================
1:0            top level
3:2            ``u_coarse``
5:4            ``u_lane0``
7:6            ``u_lane1``
9:8            ``u_lane2``
11:10          ``u_lane3``
=============  ==============================

Partition ports
---------------

Every partition input and output is registered inside the partition. Reset, test and
scan ports are ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[1:0]`` and
``scan_out[1:0]`` on both kinds. Each partition registers ``rst_n`` once more, so it
leaves reset one cycle after the top, and a configuration write that arrives while it is
in reset is ignored.

rhc_lane
~~~~~~~~

==============================  ====  =====  ==================================================
port                            dir   width  function
==============================  ====  =====  ==================================================
``dose_valid``                  in    1      slot A issues a position (slot B with it, if it has one)
``dose_drain``                  in    1      slot B alone issues its next buffered position
``dose_first``                  in    1      with ``dose_valid``: position 0 of a step
``dose_value``                  in    16     [7:0] slot A dose, [15:8] slot B dose
``dose_stamp``                  in    32     stamp of the step, read with ``dose_first``
``dose_step``                   in    3      step number mod 8, with every ``dose_valid``
``dose_advance``                in    1      ``row_advance`` of the step, read with ``dose_first``
``gray_valid``                  out   2      [0] slot A, [1] slot B: a half word is complete, for one cycle
``gray_addr``                   out   16     per slot 8 bits: [7] step mod 2, [6:4] row, [3:1] word, [0] upper half
``gray_data``                   out   64     per slot 32 bits: 8 gray levels, lowest column in bits 3:0
``heat_valid``                  out   1      a block's heat is complete, once per block and step, blocks 0 to 15 in order
``heat_block``                  out   4      block j within the lane
``heat_value``                  out   16     heat of the block
``heat_advance``                out   1      ``row_advance`` of the heat's step
``base_valid``                  in    1      a base value for this lane
``base_block``                  in    4      block j within the lane
``base_value``                  in    16     base temperature
``base_set``                    in    1      set written, group mod 2
``edge_to_east_valid``          out   1      a column-127 record of this step
``edge_to_east_row``            out   3
``edge_to_east_record``         out   52     ``{stamp, energy[19:0]}``
``edge_to_west_valid``          out   1      a column-0 record of the previous step
``edge_to_west_row``            out   3
``edge_to_west_record``         out   52
``edge_from_west_valid``        in    1      from lane l-1's ``edge_to_east``
``edge_from_west_row``          in    3
``edge_from_west_record``       in    52
``edge_from_east_valid``        in    1      from lane l+1's ``edge_to_west``
``edge_from_east_row``          in    3
``edge_from_east_record``       in    52
``cfg_valid``                   in    1      register write broadcast, in any cycle
``cfg_addr``                    in    12
``cfg_wdata``                   in    32     bits 15:0 are read
``cfg_ready``                   out   1      the bank clear sweep after reset has ended
==============================  ====  =====  ==================================================

The top drives all four lanes from one register stage, so all four lanes issue each
position in the same cycle, and it does not raise ``dose_valid`` and ``dose_drain``
together. The edge records have no handshake and rely on that lockstep. The top routes
base values for chip columns 16l to 16l+15 to lane l as blocks 0 to 15. Lane 0's
``edge_from_west`` and lane 3's ``edge_from_east`` inputs are tied low. ``gray_addr[6]``
is always 0 and ``gray_addr[14]`` always 1, because slot A serves rows 0 to 3 and slot B
rows 4 to 7. ``cfg_ready`` rises 129 cycles after the lane's ``rst_n`` input rises.

T0 is two cycles after the edge that samples ``dose_valid`` or ``dose_drain``, so
``gray_valid``, ``heat_valid`` and ``edge_to_east_valid`` follow it by 12 cycles and
``edge_to_west_valid`` by 3. A lane takes set g from the cycle after its last
``heat_valid`` of step 4g+3 until 4 cycles before the first ``dose_valid`` of step 4g+8.

rhc_coarse
~~~~~~~~~~

==============================  ====  =====  ==================================================
port                            dir   width  function
==============================  ====  =====  ==================================================
``heat_valid``                  in    4      one bit per lane
``heat_block``                  in    16     4 bits per lane
``heat_value``                  in    64     16 bits per lane
``heat_advance``                in    4      per lane, ``row_advance`` of the heat's step
``base_valid``                  out   1      one base value
``base_column``                 out   6      chip block 16l + j
``base_value``                  out   16
``base_set``                    out   1      group mod 2
``cfg_valid``                   in    1      register write broadcast
``cfg_addr``                    in    12
``cfg_wdata``                   in    32     bits 23:0 are read
``cfg_ready``                   out   1      the map clear sweep after reset has ended
==============================  ====  =====  ==================================================

A broadcast sends one value a cycle for 64 cycles, columns 0 to 63 in order, after each
pass. The base outputs hold their last value between broadcasts. ``cfg_ready`` rises
258 cycles after the partition's ``rst_n`` input rises.

tx_phy
~~~~~~

==================  =====  =====  ================================================
pin                 dir    width  function
==================  =====  =====  ================================================
``phy_refclk``      in     1      reference clock
``pll_lock``        out    1      lane PLL locked, asynchronous
``word_clk_out``    out    1      word clock, root of ``phy_clk``
``word_clk``        in     1      word clock returned by the top's tree
``tx_data``         in     40     one word a ``word_clk``, 55 ps setup, 25 ps hold
``tx_serial_p``     out    4      serial lanes
``tx_serial_n``     out    4      serial lanes
``VDD``, ``VSS``    inout         supply pins on M8
==================  =====  =====  ================================================
