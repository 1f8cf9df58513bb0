.. ============================================================================
.. r07_signoff_pass.rst  Sign-off of the final layout
.. ============================================================================

r07 Sign-off of the final layout
================================

``make finish`` rebuilt the layout of commit df42df4 (SRAM clocks tapped from
the balanced tree within the fanout limit) in 2 minutes 41 seconds, and the
whole sign-off ran with ``--record`` in 19 minutes 31 seconds::

    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 1161 s
    SIGNOFF PASS pollack_cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts ran on the same routed netlist::

    SCAN SHIFT PASS: 8 chains of 720, 720, 720, 720, 720, 720, 719, 91 flops shift bit for bit (6 s)
    FOUR STATE PASS: sym_frame, iq_valid, iq_data, reg_ack, bist_done and bist_fail known after reset, reg_rdata known while reg_ack is high (3 s)
    POWER RATIOS PASS: idle 13.29%, two_gmsk 47.83% of full load (644 s)
    CLOCK REPORT PASS  95.3% of flops gated

The routed netlist was also proved equal to the RTL (``make equivalence-routed``,
12 minutes, scan enable held low)::

    equivalent (exit 0), scan_en held at 0, the 8 SRAMs compared at their pins

=========================== ============ ============
Figure                      r04          r07
=========================== ============ ============
setup slack (slow, func)    +0.428 ns    +0.453 ns
setup slack (slow, shift)   +5.483 ns    +5.532 ns
hold slack (fast)           +0.079 ns    +0.085 ns
clock skew, port skew       0.101, 0.041 0.188, 0.078 ns
IR drop at the feed points  0.075%       0.117%
power, workload (typical)   27.46 mW     26.97 mW
idle / two-GMSK power       15.07/48.75% 13.29/47.83%
worst hold into an SRAM pin +0.373 slow  +0.381 slow, +0.135 fast
=========================== ============ ============

The clock skew at the port registers rose because the tree is no longer
padded for the SRAM lead; it stays within the sign-off's bound. The SRAM
power in the power ratios is an estimate from the macros' Liberty views and is
left out of the ratios. ``runs/signoff.csv`` now holds this run's figures.

The same result came from a clean checkout of commit d0b6f43 with
``make signoff`` (eight threads, 35 minutes 25 seconds, exit 0): layout to GDS,
views, the whole sign-off, which now also compared its figures with
``runs/signoff.csv``, then the gate-level scripts::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pollack_cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN SHIFT PASS: 8 chains of 720, 720, 720, 720, 720, 720, 719, 91 flops shift bit for bit (5 s)
    FOUR STATE PASS: sym_frame, iq_valid, iq_data, reg_ack, bist_done and bist_fail known after reset, reg_rdata known while reg_ack is high (2 s)
    POWER RATIOS PASS: idle 13.29%, two_gmsk 47.83% of full load (653 s)
