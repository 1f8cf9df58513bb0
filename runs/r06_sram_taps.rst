.. ============================================================================
.. r06_sram_taps.rst  Sign-off of the tapped SRAM clocks
.. ============================================================================

r06 Sign-off of the tapped SRAM clocks
======================================

The whole sign-off ran with ``--record`` on the layout of commit 8c43c7d, the
first with the SRAM clock pins moved up the balanced tree (r05), in 19 minutes
35 seconds. Every check passed but one::

    FAIL  electrical   13 of 19 items passed, 201 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_6_clk/X 10 (at most 8), clkbuf_leaf_5_clk/X 9 (at most 8)
    SIGNOFF FAIL pollack_cfr (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The tap script had put the two clock pins of a macro on leaf nets of the tree
that already drove eight pins. It now skips a tap whose fanout would pass the
library's limit of 8 (commit df42df4); the NCO A and phase macros move to other
nets and lead the registers by 0.81 and 0.52 ns. The power ratios of r05 were
measured on this layout.
