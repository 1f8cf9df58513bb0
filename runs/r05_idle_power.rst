.. ============================================================================
.. r05_idle_power.rst  Idle power and the SRAM clock lead
.. ============================================================================

r05 Idle power and the SRAM clock lead
======================================

The power-ratio script ran the workload, idle and two-GMSK bench runs on the
routed netlist of r04 (same as commit 8948dd8) with its parasitics, at the
typical corner, and missed the idle target::

    idle       15.07%   target at most 15%   missed
    two_gmsk   48.75%   target at most 50%   met

Per-instance power of the idle run showed 3.03 of the 5.66 mW of standard-cell
power in the 136 clock buffers between the ``clk`` port and the clock gates,
the free registers and the macros, of them 43 ``buf_16`` and 78 ``buf_8``.
These run whatever the gates do. The tree was 13 levels deep because the
macros' early clock had been made by the tree builder's latency-to-skew
option, which delays every register by that lead instead of clocking the
macros early.

Two layouts were tried from the same netlist, each judged by the same script
with the same seed. Limiting the tree to buffers of strength 8 or less left
the idle clock power as it was (3.24 mW). Building the tree balanced, without
any lead, cut it to 2.47 mW, so the delayed tree cost about 0.8 mW. The fix
keeps the SRAM clock lead that the plan asks for without delaying the tree: after a
balanced tree is built, ``flow/cts_sram_tap.tcl`` moves each macro's clock
pins to the ungated tree net whose arrival lies nearest 0.7 ns ahead of the
mean register arrival (commit 8c43c7d).

=============================== ========== ========== ========== ==========
Layout                          Idle clock Idle       Idle ratio Two GMSK
                                (mW)       (mW)                  ratio
=============================== ========== ========== ========== ==========
r04, tree delayed by 0.7 ns     3.22       5.66       15.07%     48.75%
buffers of strength 8 at most   3.24       5.69       14.92%     48.96%
balanced tree, no lead          2.47       4.91       13.24%     47.79%
balanced tree, macros tapped    2.49       4.93       13.29%     47.82%
=============================== ========== ========== ========== ==========

With the macros tapped, their clocks lead the mean register by 0.61 to
0.77 ns, and the worst hold slack into any SRAM input is +0.351 ns at the slow
corner and +0.130 ns at the fast one (``make sram-hold``). The SRAM power in
these runs is an estimate from the macros' Liberty views and is left out of
the ratios.
