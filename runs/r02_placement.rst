.. ============================================================================
.. r02_placement.rst  First placement on the designed floorplan
.. ============================================================================

r02 First placement on the designed floorplan
=============================================

The flow ran from a clean checkout of commit f037e48 (``make place``, four
threads): synthesis with four carriers, floorplan, scan flop swap, grid,
global placement, chain stitching and detailed placement. The floorplan check
passed every item.

============================ ========================================
Figure                       Value
============================ ========================================
die                          1,942.92 x 971.46 um (2:1)
utilization at the floorplan 53.15%
instances after placement    45,670
scan chains                  7 x 720 or 719 flops on clk, 91 on reg_clk
setup slack, slow corner     +0.18 ns global, +0.26 ns detailed placement
============================ ========================================

The timing at placement is read with scan flops, clock gates, 5% derates and
the 210 ps uncertainty, with ideal clocks. The worst endpoints are the first
stage of a mixer-lane multiplier (``u_mixer_b.u_multiplier_qs.partial_low``,
+0.26 ns) and the scan-enable pins of the shaper's product registers
(+0.38 ns)::

    u_mixer_b.u_multiplier_qs.partial_low[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.42    6.16    0.26 (MET)
    u_shaper.edge_product[4].u_multiplier.product[26]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)    6.39    6.00    0.38 (MET)

The synthesis report of r01 had shown -1.1 ns on the NCO accumulator and the
CIC combs; after repair at placement these paths are no longer among the
worst, so no RTL change was needed to come within 5% of the period.
Equivalence of the placed netlist with the RTL was proved in the same run, and
the early sign-off of the placed layout passed its sdc, constrained and
exceptions checks once the scan data ports had a functional-mode budget.
