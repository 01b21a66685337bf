Scan stitching and routing overflow
===================================

The first placed partitions showed global-route overflow of 45,609 (lane) and 17,411
(coarse). The congestion map had no hot spot at the banks. The scan chain report gave a
median link of 33 um and a total chain length of 266 mm in the lane, so the chains
crossed the block back and forth. The stitching script ordered flops by a key that
mixed the two coordinates. It now walks the rows in a serpentine order, which gave a
median link of 1.1 um and 10.4 mm per lane chain.

The same runs showed a 45 ns slew on ``scan_en``. The functional SDC holds it
constant, so repair skipped the net, which drives 6,730 scan-enable pins. The repair
stage now releases ``test_mode`` and ``scan_en`` while it buffers them, then reads the
SDC again.

.. list-table::
   :header-rows: 1

   * - Run
     - GR overflow
     - Lane chain length
     - ``scan_en`` slew
   * - lane-place-1
     - 45,609
     - 266 mm
     - 45 ns
   * - lane-place-2
     - 0
     - 10.4 mm
     - within limits

The coarse partition's density target also moved from 0.65 to 0.55, since cells crowded
under its north-edge pins.
