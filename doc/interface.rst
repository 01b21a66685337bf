Kalausi-RHC interface
=====================

This note gives every port and register of the chip and of its partitions, with the
outcome wherever two requests meet on one address or resource. Times are from the
specification's targets. All handshakes are sampled on the rising edge.

Top-level ports
---------------

=====================  ====  =====  =========  ===============================================
port                   dir   width  clock      function
=====================  ====  =====  =========  ===============================================
``clk``                in    1                 core clock, 941 ps
``rst_n``              in    1      clk        core reset, active low, at least 16 cycles
``dose_valid``         in    1      clk        a dose word is offered
``dose_ready``         out   1      clk        the word is accepted when both are high
``dose_data``          in    64     clk        eight doses of one issue position
``dose_step``          in    16     clk        step sideband, read on a step's first word
``reg_clk``            in    1                 register clock, 10 ns
``reg_rst_n``          in    1      reg_clk    register port reset, active low, at least 4 cycles
``reg_req``            in    1      reg_clk    four-phase request
``reg_write``          in    1      reg_clk    1 for a write, held with ``reg_req``
``reg_addr``           in    12     reg_clk    word address, held with ``reg_req``
``reg_wdata``          in    32     reg_clk    write data, held with ``reg_req``
``reg_ack``            out   1      reg_clk    four-phase acknowledge
``reg_rdata``          out   32     reg_clk    read data, valid while ``reg_ack`` is high
``test_mode``          in    1      static     1 in scan modes
``scan_en``            in    1      clk        shift enable
``scan_in``            in    12     clk        chain inputs (see scan chains)
``scan_out``           out   12     clk        chain outputs
``phy_refclk``         in    1                 PHY reference clock, to ``u_phy`` only
``tx_serial_p``        out   4                 PHY serial lanes, from ``u_phy`` only
``tx_serial_n``        out   4                 PHY serial lanes, from ``u_phy`` only
=====================  ====  =====  =========  ===============================================

Dose input
~~~~~~~~~~

A word moves when ``dose_valid`` and ``dose_ready`` are both high at a rising edge of
``clk``. ``dose_valid`` may rise or fall at any time, and data need only be valid with it.
``dose_ready`` is low during a core reset, until the SRAM clear sweeps have ended, during a
reorder reset, while slot B drains a block, and while the reorder half of the next step
is not free. The 512 words of a step are counted from reset. ``dose_data[16l+7:16l]`` is
the slot A dose of lane l and ``dose_data[16l+15:16l+8]`` its slot B dose; the
specification maps positions to beamlets. ``dose_step`` on the first word of a step gives
``advance`` (bits 14:0) and ``row_advance`` (bit 15).

Register port
~~~~~~~~~~~~~

The host drives ``reg_req`` high with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
waits for ``reg_ack`` high, reads ``reg_rdata`` for a read, drops ``reg_req``, and waits for
``reg_ack`` low before the next request. A request is ignored while ``reg_rst_n`` is low,
and it waits without an acknowledge while the core is in reset. Reads of write-only or
unused addresses return 0, and writes to read-only or unused addresses are ignored.

Registers
---------

=============  ============ ====  ==============  ============================================
address        name         type  reset           content
=============  ============ ====  ==============  ============================================
0x000          ID           RO    0x52484301      identification
0x002          LEVEL_ENERGY RW    0x00000100      [15:0] deposit energy of one gray level
0x003          COARSE_KERN  RW    0x00081C40      [7:0] WC, [15:8] WE, [23:16] WK
0x004          STATUS       RO                    [0] sweeps done, [1] ``pll_lock`` (synchronized),
                                                  [2] reorder reset active
0x005          DROPPED      RO    0               [15:0] steps dropped since core reset, wraps
0x006          STEPS        RO    0               [31:0] steps whose first word was accepted
0x007          STAMP        RO    0               [31:0] stamp of the current step
0x100-0x13F    KERNEL       WO    0               [11:0] K[class][bin], address 0x100 + 16 class + bin
                                                  (the north class uses bin 0 only, so
                                                  0x131-0x13F have no effect)
0x200-0x23F    TEMP_SCALE   WO    0x8000          [15:0] T[index], address 0x200 + index
=============  ============ ====  ==============  ============================================

Requests that meet
~~~~~~~~~~~~~~~~~~

- A table or weight write during traffic reaches every lane in the same cycle. Beamlets
  already in a lane pipeline, and a coarse pass in progress, may use the old or the new
  value, so the order is free. For repeatable results, write tables while no step is in
  flight.
- A read of ``DROPPED``, ``STEPS`` or ``STAMP`` in the cycle in which it changes returns the
  value before the change.
- A request during a core reset is answered after the reset, with the reset values in
  place before it acts.
- A ``reg_rst_n`` during a request: a write already seen by ``clk`` completes, otherwise it
  is lost. Either way the port stays silent until the ``clk`` side is idle again.
- The reorder halves at a loss of lock: both halves are freed, every step not yet framed
  whole is dropped and counted, and the input stalls until the handshake ends.
- A step's first word and a ``row_advance`` in a group that is being merged: the flag
  belongs to its own step's group, which is merged later.

Scan chains
~~~~~~~~~~~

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
``scan_out[1:0]`` on both kinds.

rhc_lane
~~~~~~~~

==============================  ====  =====  ==================================================
port                            dir   width  function
==============================  ====  =====  ==================================================
``dose_valid``                  in    1      slot A issues a position (slot B with it, if it has one)
``dose_drain``                  in    1      slot B alone issues its next buffered position
``dose_first``                  in    1      with ``dose_valid``: position 0 of a step
``dose_value``                  in    16     [7:0] slot A dose, [15:8] slot B dose
``dose_stamp``                  in    32     stamp of the step, with ``dose_valid``
``dose_step``                   in    3      step number mod 8, with ``dose_valid``
``dose_advance``                in    1      ``row_advance`` of the step, with ``dose_valid``
``gray_valid``                  out   2      [0] slot A, [1] slot B: a half word is complete
``gray_addr``                   out   16     per slot 8 bits: [7] step mod 2, [6:4] row, [3:1] word, [0] upper half
``gray_data``                   out   64     per slot 32 bits: 8 gray levels, lowest column in bits 3:0
``heat_valid``                  out   1      a block's heat is complete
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
``cfg_valid``                   in    1      register write broadcast
``cfg_addr``                    in    12
``cfg_wdata``                   in    32
``cfg_ready``                   out   1      the bank clear sweep after reset has ended
==============================  ====  =====  ==================================================

The top routes base values for chip columns 16l to 16l+15 to lane l as blocks 0 to 15.
Lane 0's ``edge_from_west`` and lane 3's ``edge_from_east`` inputs are tied low.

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
``cfg_wdata``                   in    32
``cfg_ready``                   out   1      the map clear sweep after reset has ended
==============================  ====  =====  ==================================================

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
