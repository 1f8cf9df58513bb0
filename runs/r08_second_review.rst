.. ============================================================================
.. r08_second_review.rst  RTL change for the second review, signed off again
.. ============================================================================

r08 RTL change for the second review, signed off again
======================================================

A second reading of the plan gave five cases (R12 to R16 of the design
review). The specification and the model were settled first (ae00e2a) and the
vectors regenerated. On the RTL of the freeze the bench then failed on the new
vectors, as the cases predicted::

    workload         FAIL  ERROR cycle 52320: workload sample 4907 ... iq_data (8298, -505), expected (8983, -1029)
    two_gmsk         FAIL  ERROR cycle 40824: two_gmsk sample 3973 ... iq_data (-5518, -4146), expected (-5891, -4343)
    peaks            FAIL  ERROR cycle 18520: peaks sample 93 ... iq_data (364, -390), expected (359, -385)

The first two hold a burst restart one frame after a missed due cycle (R16) and
the third a peak at n(j) + W with three overlapping windows (R15). Commit
f42ee8d added the fifth window slot and the restart rule, and the bench passed
bit for bit. The new bench tests of R12 and R13 passed on the design as it
stood. R14 was first met by refusing window-length writes in traffic, but the
new test showed the output bit-exact with the length written three times in
traffic on the frozen RTL, because every sample stays in one word of the delay
line. That guard was withdrawn before it landed, and the design was left as it
was.

Three faults came up in the layout and its checks:

* The clock-tree builder rooted the new tree in an inverter, and the SRAM tap
  search, which walked buffers alone, found no tap and stopped the flow
  (``sram_tap: 0 buffers of the ungated tree``). It now walks buffers and
  inverters and takes only nets behind an even number of inverters (f312145).
* With that tree the taps chosen by arrival and distance left the macros 0.33
  to 0.72 ns ahead of the registers, because a long wire from the tap adds up
  to 0.4 ns. Each macro now tries its six best-ranked taps and keeps the one
  whose timed lead is nearest 0.7 ns (0f99e44). Setup went from +0.329 to
  +0.493 ns and the clock skew from 0.505 to 0.145 ns on that layout.
* The equivalence check of the placed and the routed netlist ended with no
  answer (exit 2): the checker found no relation between the registers of
  the two netlists. The differing points were ``u_cfr.u_slots.next_slot_q``
  in the unused codes 5 to 7, where the RTL indexed past the slot vectors and
  synthesis chose freely. Padding the vectors (889f1da) made the check pass
  again, in 17 s in continuous integration.

The layout of commit e3e07e6 was then rebuilt from a clean checkout and the
whole sign-off ran with ``--record`` (eight threads, 21 minutes 32 seconds)::

    PASS  drc          3 of 3 items passed, 1284 s
    SIGNOFF PASS pollack_cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts ran on the same routed netlist::

    equivalence: equivalent (exit 0), scan_en held at 0, the 8 SRAMs compared at their pins (1,059 s)
    SCAN SHIFT PASS: 8 chains of 728, 728, 727, 728, 727, 728, 727, 91 flops shift bit for bit (4 s)
    FOUR STATE PASS: sym_frame, iq_valid, iq_data, reg_ack, bist_done and bist_fail known after reset, reg_rdata known while reg_ack is high (2 s)
    POWER RATIOS PASS: idle 12.90%, two_gmsk 47.79% of full load (503 s)
    CLOCK REPORT PASS  95.4% of flops gated

=========================== ============== ==============
Figure                      r07 (df42df4)  r08 (e3e07e6)
=========================== ============== ==============
synthesized cells           41,740         42,508
registers                   5,130          5,184
utilization at floorplan    53.15%         53.55%
setup slack (slow, func)    +0.453 ns      +0.388 ns
setup slack (slow, shift)   +5.532 ns      +5.550 ns
hold slack (fast)           +0.085 ns      +0.065 ns
clock skew, port skew       0.188, 0.078   0.250, 0.074 ns
SRAM clock lead             0.6 to 0.8 ns  0.55 to 0.76 ns
IR drop at the feed points  0.117%         0.090%
power, workload (typical)   26.97 mW       26.75 mW
idle / two-GMSK power       13.29/47.83%   12.90/47.79%
flops behind clock gates    95.3%          95.4%
worst hold into an SRAM pin +0.381 slow,   +0.317 slow,
                            +0.135 fast    +0.108 fast
mutants caught              90%, 90%       90%, 85%
=========================== ============== ==============

The utilization at the floorplan comes from the floorplan check of the
continuous-integration run of the same commit. The worst SRAM input hold is at
the delay line at both corners, and the pulse table follows it (+0.353 ns
slow, +0.131 ns fast).

The mutant check kept the five earlier survivors and found one more, the reset
value of the apply sweep's slot counter, which no port can show (reasons in
the verification document). The signoff ``rtl`` check proves the routed
netlist against the RTL except for 897 of 16,789 compare points in the CIC
integrators, which it covers with 20,000 random cycles. The SRAM power in the
power ratios is an estimate from the macros' Liberty views and is left out of
the ratios. ``runs/signoff.csv`` now holds this run's figures.

The same result came from a clean checkout of commit 495f2cd, which adds these
figures to ``runs/signoff.csv``, with ``make signoff`` (eight threads,
88 minutes 21 seconds, exit 0). The layout and the netlists were identical to
those of the recording run, and the sign-off now compared its figures with the
recorded ones::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pollack_cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN SHIFT PASS: 8 chains of 728, 728, 727, 728, 727, 728, 727, 91 flops shift bit for bit (4 s)
    FOUR STATE PASS: sym_frame, iq_valid, iq_data, reg_ack, bist_done and bist_fail known after reset, reg_rdata known while reg_ack is high (3 s)
    POWER RATIOS PASS: idle 12.90%, two_gmsk 47.79% of full load (524 s)
    CLOCK REPORT PASS  95.4% of flops gated

The equivalence of the routed netlist passed again but took 3,283 s of its
3,600 s budget, against 1,057 s for the same inputs in the recording run, so
the budget is now two hours.

