.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

=============================
Pollack-CFR integration notes
=============================

1. Hand-off views
=================

``make views`` builds every view that chip integration takes, into
``build/views/``, from the routed database. The views are listed below.

================================ ============================================
File                             Contents
================================ ============================================
pollack_cfr.gds                  layout with the SRAM layouts merged
pollack_cfr.lef                  abstract: 156 signal pins, VDD and VSS on
                                 TopMetal1, obstructions Metal1 to TopMetal1
pollack_cfr_slow_1p08V_125C.lib  timing model, slow corner
pollack_cfr_typ_1p20V_25C.lib    timing model, typical corner
pollack_cfr_fast_1p32V_m40C.lib  timing model, fast corner
pollack_cfr.v                    scan netlist of the routed block
pollack_cfr.spef                 parasitics, nominal extraction
parasitics/CORNER.spef           parasitics scaled as for sign-off
pollack_cfr.sdc                  the constraints the block was signed off with
================================ ============================================

Each timing model was written in a session with its corner alone and from the
constraints without driving cells, so that the fast model keeps the fast
clock-to-output and the top does not count the driver twice. The models leave
out the 5% derate and the bounds on the clock crossings, which the top applies
itself. The SDC sources the sign-off command's procedures for port budgets
against the mean clock arrival, so a top that reads it needs those procedures
or port delays of its own.

2. Supplies
===========

The block has one supply pair, VDD and VSS at 1.2 V nominal. Its pins are the
TopMetal1 straps of the grid: 2.2 um wide at a pitch of 75.6 um, VSS from
x = 25.12 um and VDD from x = 62.92 um, running the full height of the core.
TopMetal1 is obstructed over the whole block apart from the pins, and TopMetal2
is free.

The chip feeds the block from TopMetal2 straps that run west to east across
it, VDD at y = 100, 300, 500, 700 and 900 um and VSS at y = 200, 400, 600 and
800 um, with vias at every crossing with a strap of the same net. The static
IR drop of the block is judged at exactly these crossings.

3. Clocks and resets
====================

``clk`` enters on the south edge between the two NCO macros and ``reg_clk`` in
the south-edge pin gap. Both are asynchronous to each other. Their insertion
delays to the registers at the ports, from the sign-off run r08, are given below.

========== =========== =========== ===========
Clock      Slow (ns)   Typical     Fast
========== =========== =========== ===========
clk        1.59        1.00        0.66
reg_clk    0.71        0.44        0.29
========== =========== =========== ===========

Port budgets count from the mean clock arrival at the registers, so the top
must place its launching and capturing registers against that arrival. Both
resets are synchronous to their clocks and must be driven from registers on
those clocks with the stated input delays.

4. Test
=======

``scan_en`` high selects scan shift on every flop and opens every clock gate.
The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are
on ``clk`` and chain 7 on ``reg_clk``, so a tester pulses both clocks. The chain
lengths are 728 flops for chains 0, 1, 3 and 5, 727 for chains 2, 4 and 6 and
91 for chain 7, and shift runs at 25 MHz with 18 ns port budgets. The memory test runs from
``bist_start`` in functional mode.
