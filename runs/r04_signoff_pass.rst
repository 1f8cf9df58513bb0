.. ============================================================================
.. r04_signoff_pass.rst  Frozen outline, chip feed points, sign-off passed
.. ============================================================================

r04 Frozen outline, chip feed points, sign-off passed
=====================================================

The outline was fixed in the flow settings at the figures that the area-based
sizing had given, and ``make finish`` rebuilt the layout from synthesis in
2 minutes 41 seconds. The routed DEF was byte-identical to that of r03. The
IR drop was now fed only at the 128 VDD and 104 VSS crossings of the chip's
TopMetal2 straps with the block's TopMetal1 straps (integration notes,
Section 2), listed by ``scripts/power_sources.py``.

The whole sign-off ran with ``--record`` on commit 8948dd8 in 19 minutes
42 seconds and wrote ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 751 s
            note: static, with ideal supplies: VDD at the 128 points of power.sources; VSS at the 104 points of power.sources
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pollack_cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================== ============ ============
Figure                      r03          r04
=========================== ============ ============
setup slack (slow, func)    +0.428 ns    +0.428 ns
setup slack (slow, shift)   +5.483 ns    +5.483 ns
hold slack (fast)           +0.079 ns    +0.079 ns
IR drop                     0.058%       0.075%
power, workload (typical)   27.46 mW     27.46 mW
DRC, router violations      0, 0         0, 0
=========================== ============ ============

The own gate-level scripts (scan shift, four-state after reset, power ratios)
are recorded separately (r05). ``record`` will compare later runs with the
figures of this one.
