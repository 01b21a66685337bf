Top-level placement
===================

The top was first placed with stand-in partitions of the planned sizes, then with the
partitions' early abstracts (written before their clock trees).

The first abstracts loaded ``scan_en`` with 8.1 pF (lane) and 6.7 pF (coarse), which
gave 7.7 ns slews at the top. The partitions' repair stage now buffers the test inputs
(see the scan stitching record), and the abstracts written after it are clean.

The worst path of top-place-2 is the register read crossing::

    u_reg_port.cross_addr[5]$_DFF_P_/QN to u_registers.cross_rdata[6]$_SDFF_PN0_/D
    +100.2 ps

Half of its delay is wire, because the read mux gathers ``STEPS`` and ``STAMP`` from the
dose logic under the north edge. Its slack moved between +21 and +129 ps across
placements of the same netlist, so repair now aims at a 50 ps margin.

The abstracts carry a pre-tree clock path (836 ps in the lane, 8,393 ps in the coarse
partition) that the timer subtracts from every output arc, so paths out of the
partitions read optimistic in this run. We checked them with that arc removed from
scratch copies of the Liberty: the worst, ``u_coarse/base_column[5]`` to
``u_lane1/base_valid``, had +259.9 ps. Hold, clock trees and IR were not run.
