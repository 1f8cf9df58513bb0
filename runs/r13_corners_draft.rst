.. ============================================================================
.. r13_corners_draft.rst  Power, IR drop and current density at every corner
.. ============================================================================

r13 Power at every corner (draft)
=================================

Release 1.2 was judged for power and static IR drop at the typical corner
alone, over a traffic window that held the fill and drain of the pipeline.
This run takes full load over the steady state of the workload (design review
R35), judges power, IR drop, grid current density and the power ratios at the
slow, typical and fast corners, and makes the current density check fail on
inputs that it used to pass (R32). The layout is release 1.2 unchanged,
rebuilt in a clean build folder by ``make eco-start eco-layout eco2-start
eco2-layout`` on four threads in 3 minutes, with the routed DEF equal to the
release (digest c38f5292)::

    release 1.0 rebuilt: inputs and routed DEF equal the release
    release 1.1 rebuilt: routed DEF equals the release
    build/eco2/layout/6_final.def: OK

Steady state of the workload
----------------------------

The traffic window ran from the first ``sym_frame`` after setup to the end of
the output check, which includes 256 zero samples after the last expected
one. The testbench now finds each carrier's accepted symbols by the burst
rules of the specification and prints the output cycles of the first sample
of the carrier that starts last and of the last sample of the carrier that
stops first. A burst's signal starts at the composite index of its first
symbol and ends 665 samples after its last (164 pulse samples of four and the
nine later CIC taps), which the latency run confirms for a lone GMSK symbol
(first and last non-zero output 197 and 2,857 cycles after its arrival)::

    latency W=2 carrier 0 GMSK: 1527 cycles (output T0+213 to T0+2873, arrival T0+16)
    workload: every keyed carrier at the output from sample 19 to 8457
    FIGURE steady_start_ns 229147
    FIGURE steady_end_ns 465202

The window is given below, in ns, with its length in cycles.

========= ===================== ======== ===============================
Run       Window (ns)           Cycles   Note
========= ===================== ======== ===============================
workload  227,238 to 473,986    35,285   traffic window, r12
workload  229,147 to 465,202    33,756   steady state, 4.3% shorter
two_gmsk  174,601 to 410,937    33,796   steady state, for the ratios
========= ===================== ======== ===============================

The 4.3% left out are 273 cycles of fill and 1,256 of drain, most of it the
zero tail of the output check. Carrier 3 restarts its burst inside the window,
as the case defines, and is absent from the output for 130 samples. The
sign-off's bench group passed on the changed bench
(``build/so_bench``, 15 of 15 items, 25 s).

Power and IR drop at each corner
--------------------------------

The corner of the sign-off's power and IR checks is now the variable
``power_corner`` of the configuration, typical by default. Each corner ran in
a folder of its own, ``signoff run signoff/pollack_cfr.toml --only power,ir
-j 4 -D power_corner=CORNER --out build/so_power_CORNER``, about 7 minutes
each. The power item names the corner that was applied::

    total  46.98 mW on the run test=workload, mode func, corner typ_1p20V_25C
    total  39.17 mW on the run test=workload, mode func, corner slow_1p08V_125C
    total  58.33 mW on the run test=workload, mode func, corner fast_1p32V_m40C
    note: activity is counted from 229147 to 465202 ns of the run's 474507
    drop/VSS  0.10074 % (at most 2), 1.09 mV at clkbuf_0_clk (826.517, 56.397)

The figures of the three runs are given below.

============================== ========== ========== ==========
Figure                         Slow       Typical    Fast
============================== ========== ========== ==========
Power, SRAMs included (mW)     39.17      46.98      58.33
Internal (mW)                  30.16      36.01      45.09
Switching (mW)                 8.97       10.96      13.22
Leakage (mW)                   0.047      0.010      0.023
SRAMs, est. (mW)               8.64       10.21      13.39
Supply current (mA)            36.27      39.15      44.19
Worst drop on VDD              0.082%     0.080%     0.080%
Worst drop on VSS              0.101%     0.097%     0.095%
============================== ========== ========== ==========

Every check passed (power 4 of 4, ir 2 of 2 at each corner). The worst drop is
0.101% on VSS at the slow corner, at the clock root buffer as in r12, and the
largest current is 44.19 mA at the fast corner.

The effect of the window alone is shown at the typical corner below.

=============================== ============== ==============
Figure                          r12 (traffic)  r13 (steady)
=============================== ============== ==============
Power, sign-off (mW)            45.70          46.98
Worst drop                      0.096%         0.097%
Standard cells, ratio run (mW)  36.71          37.77
Idle ratio                      12.63%         12.28%
Two-GMSK ratio                  47.63%         47.37%
Worst current density           21.84%         21.97%
=============================== ============== ==============

Current density
---------------

The r12 record quoted the script's lines for Metal1, Via1, Metal4, Metal5,
TopVia1 and TopMetal1 only. The script's log of that run also printed Via2,
Via3 and Via4 (5,113, 5,113 and 9,337 vias, 2.32% each), so they were judged
and the excerpt left them out. Via1 to Via3 show the same worst current
because the grid joins the Metal1 rails to the Metal5 stripes by stacked vias,
whose cuts carry one current. Metal2 and Metal3 hold only the pads of these
stacks and have no segment in the current files, which the script now lists
as such.

The script now also fails on a current file without data rows, on a layer on
which the DEF has supply wires but the current file no segment, and on a
supply via of the DEF that the current file never names. On the three runs
every via of the DEF was named once, and the worst figures were 19.94%,
21.97% and 24.23% of the limit (slow, typical, fast), each on a Metal1 pin
of a leaf clock buffer::

    Metal1     pins    58580 VDD   0.039 mA   0.16 um   0.2423      1 mA/um    24.23%  (1141.73, 665.62)
    Metal4     pins     4112 VSS   0.069 mA   0.20 um   0.3430      2 mA/um    17.15%  (412.08, 73.53)
    TopMetal1  grid     6079 VSS   0.592 mA   2.20 um   0.2692     15 mA/um     1.79%  (1461.52, 196.39)
    CURRENT DENSITY PASS: worst 24.23% of the limit, on Metal1 pins

The broken inputs failed as expected::

    PASS  current_density_bad: fails on each broken input
    PASS  current_density_empty: fails on each broken input
    CURRENT DENSITY FAIL: tests/cases/current_density_empty/ir/VSS.current.csv: no data rows

The script of r12 passed the header-only case with ``CURRENT DENSITY PASS:
worst 27.27% of the limit, on Metal1 grid``, and on ``current_density_bad``
it printed four of the six failures.

Power ratios at each corner
---------------------------

``make power-ratios`` takes the activity once and runs one power analysis for
each corner in ``CORNER`` (all three by default), with the nominal routed
parasitics, and judges each corner against full load at the same corner::

    POWER RATIOS PASS: slow_1p08V_125C idle 12.20%, two_gmsk 47.51%; typ_1p20V_25C idle 12.28%,
    two_gmsk 47.37%; fast_1p32V_m40C idle 12.24%, two_gmsk 47.33% of full load (439 s)

No corner exceeds a limit. The ratios move by less than 0.2 points between
corners, so the typical corner stays the one at which they are signed off.
A copy of the slow report with idle raised to 5.5 mW fails with ``over the
limit: idle 16.55% of full load at slow_1p08V_125C``, and the two-GMSK case
of r12 fails as before.

Flow changes
------------

``make signoff`` now runs the three corner runs after the release run, each in
``build/so_power_CORNER``, and ``make current-density
DENSITY_SIGNOFF=build/so_power_CORNER`` on each, with a log named after the
folder. Its gate-level step takes the power ratios at all three corners. CI
runs the broken current density inputs as before, the new case included, and
nothing else was added to it.

The new window moves the recorded power by 2.8%, beyond the record check's
2%, so ``runs/signoff.csv`` was recorded again by the sign-off
(``--only bench,power,ir,record --record``, output ``build/so_record``, and
``--only bench,record --record`` with the release 1.1 configuration). It now
holds 46.9809 mW in place of 45.6962 mW and the two new bench figures of both
configurations.

Other checks of the changed bench
---------------------------------

``make eco2-gatelevel`` on the rebuilt layout passed every script and broken
input in 10 minutes 35 s, the ratios at all three corners included::

    SCAN SHIFT PASS: 8 chains of 728, 728, 727, 728, 727, 728, 727, 91 flops shift bit for bit (2 s)
    FOUR STATE PASS: sym_frame, iq_valid, iq_data, reg_ack, bist_done and bist_fail known after reset, ...
    CLOCK REPORT PASS  95.4% of design flops and 93.2% of all flops gated
    PASS  power_ratios_corner_bad            0 s  fails as expected (exit 1): POWER RATIOS FAIL: over the limit: ...

``make bench-frozen`` (exactly R20:tables and R21:clip_off fail on release
1.0), ``make bench-1v1``, ``make activity``, ``make bench-errata`` and ``make
bench-random`` passed on the changed bench.

Not run
-------

``make signoff`` and CI were not run as a whole on these commits. The corner
runs, current density, power ratios and broken inputs were run one by one as
above. The hand-off views, the equivalence check and the release 1.1
configuration were not run or touched, since the layout did not change. The
power ratios use the nominal parasitics at every corner, and the current
density limits of the LEF have no temperature derating.
