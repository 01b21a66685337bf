First synthesis and the lane size
=================================

The first ORFS synthesis of every level ran on the full RTL with ``LANE_BEAMLETS`` = 2
(SS libraries, LVT, RVT and SLVT, stock adder map off, ABC for delay).

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - After synthesis
     - After placement (no taps)
     - Ceiling
   * - rhc_lane
     - 25,000
     - 46,380
     - 48,112
     - 50,000
   * - rhc_coarse
     - 18,000
     - 24,109
     - 24,025
     - 36,000
   * - kalausi_rhc (own cells)
     - 11,000
     - 5,445
     - 6,161
     - 22,000

A hierarchical trial synthesis of the lane puts about 14,300 cells in the ten
multipliers, 10,500 in the two record windows with their carries and forwarding
buffers, and 3,900 in the lane's copy of the kernel and temperature tables. The coarse
partition's 4,096 accumulator and line-buffer flops are set by the architecture.

We keep ``LANE_BEAMLETS`` at 2. With 1, a lane would hold five multipliers and one
window and come near 25,000 cells, but a flash step would take 1,024 cycles against the
specification's goal of 512, and the schedule, the input mapping and the reorder
staging would all change. At 2 the lane stays inside its ceiling. Booth recoding of the
multipliers is the main saving still open, and it changes no function.

Not checked: how the count moves after the clock tree and hold repair.
