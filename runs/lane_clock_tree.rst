Lane clock tree and bank clocks
===============================

The tree builder puts the SRAM clock pins on a macro tree of their own, so
``flow/common/cts.tcl`` takes the bank clock pins off ``clk`` before the tree and hangs
them on the register tree afterwards. The first three ways of hanging them missed setup
in ``rhc_lane`` by 50 to 100 ps. The fourth met it within 9 ps at the tree stage, with
a quarter of the hold buffers.

Almost every lane register sits behind one of the 228 clock gates. The builder balances
the few ungated registers against the gated trees with delay buffers, so the gate
clock pins arrive anywhere from about 170 to 300 ps at SS, and the registers from 335
to 406 ps.

First run. Each bank copied the clock path of its nearest register, stage for stage,
from the last ungated net. For an ungated register that net was the port net itself,
and four banks hung on it added a long wire there::

    130.4  130.4 ^ clk (in)
     63.2  193.6 ^ u_banks.g_bank[7].u_history.u_mem_clock_stage0/Y (BUFx12_ASAP7_75t_L)
    ...
      7.7  441.2 ^ u_banks.g_bank[7].u_history.u_mem/rclk (fakeregfile_128x64)
    239.8  681.0 v u_banks.g_bank[7].u_history.u_mem/rdata_out[32] (fakeregfile_128x64)
    ...
                -49.7   slack (VIOLATED)

The port's own delay rose from 92 to 130 ps, and ``u_mem_clock_stage0/A`` reached
319 ps of slew against the 320 ps limit.

Second and third runs. Copying only the stages below the gate, and then one buffer on
the nearest gate's clock net, kept the port clean but still clocked the banks late
(332 to 423 ps). The nearest gate often sat on a branch behind four delay buffers
(301 ps), and a BUFx4 at the end of its long wire took 99 ps.

Fourth run (kept). Each bank is fed through a BUFx6f from the gate clock net that
scores best on arrival plus 1 ps per um of distance. The banks now clock at 271 to
296 ps, which is ahead of the registers. We keep that skew on purpose. The critical
paths are the bank reads into ``u_window.term_bin`` (the bank's 240 ps access and 22
cells), while the bank inputs had 230 to 320 ps of setup slack before the change. An
early bank clock also eases the banks' 50 ps hold, which is where most of the hold
buffers had gone.

.. list-table::
   :header-rows: 1

   * - Run
     - Bank clock (ps, SS)
     - Setup WNS after repair (ps, SS)
     - Setup TNS (ps)
     - Hold buffers
     - Hold WNS (ps, FF)
   * - cts-1, path copied from the root
     - 441
     - -49.7
     - -688
     - 7,637
     - +12.6
   * - cts-2, stages below the gate
     - 332 to 423
     - -103.2
     - -1,786
     - 7,433
     - +13.0
   * - cts-3, nearest gate, BUFx4
     - 353 to 411
     - -88.2
     - -1,161
     - 7,356
     - +12.2
   * - cts-4, best gate, BUFx6f
     - 271 to 296
     - -8.3
     - -35
     - 2,055
     - +14.6

The slack figures are from placement parasitics with the clock wires at the M5
resistance, after ``repair_timing`` at both corners with a 15 ps hold margin at FF. The
remaining misses in cts-4 are the output ports ``scan_out[0]`` and ``heat_value[13:9]``
(up to -23.5 ps against the 659 ps output budget). Global route then exposed the input
ports, which ``partition_routing.rst`` describes.
The bank access time comes from the typical-only SRAM view, so every figure here is an
estimate.

``rhc_coarse`` uses the same script. Its four banks all hang on ``u_stream_gate``'s
clock net, and it needed 3,187 hold buffers at the tree against 3,373 in its first run.
