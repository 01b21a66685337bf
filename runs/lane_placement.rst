Lane placement timing
=====================

The first placement of ``rhc_lane`` missed the clock by 90 ps. The report of that run
gave::

    Startpoint: u_slot_b.g_descriptor[1].g_step.step[0]$_DFF_P_
    Endpoint: u_slot_b.weight[41]$_DFF_P_
                                 -87.0   slack (VIOLATED)
    Startpoint: u_slot_b.weight[20]$_DFF_P_
    Endpoint: u_slot_b.g_product[1].u_multiplier.high_part[24]$_DFF_P_
                                 -89.6   slack (VIOLATED)

The first path ran through about 30 cells in T2: the select of the step's stamp, the
14-bit stamp difference, the bit-length encoder and the 16-way kernel select. The
second was a ripple carry inside the first multiplier stage. ABC had been given the
full 941 ps, while clock-to-output, setup, uncertainty and derate take about 150 ps of
it, so it left ripple carries wherever they fitted its target.

Fixes, both in the next run:

- RTL. Each term's elapsed-time bin is now formed as its record enters the T1 register,
  with the consuming beamlet's stamp registered a cycle earlier. T2 keeps only the
  north forwarding mux and the weight select. The loop length is unchanged (north
  deposit at the producer's T13), and all eight bench runs passed before and after.
- Synthesis. ABC aims at 750 ps (``ABC_CLOCK_PERIOD_IN_PS``).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - lane-place-1
     - -89.6
     - -17,548
     - multiplier stage 1; T2 weight select at -87.0
   * - lane-place-2
     - -0.6
     - -1.2
     - bank 1 read data to ``u_slot_a.u_window.term_bin[15]`` (22 cells)

The remaining worst path starts at the bank's read data, whose 218 ps comes from the
typical-only SRAM view, so the figure is an estimate. The shift mode and the fast
corner were not timed at placement.
