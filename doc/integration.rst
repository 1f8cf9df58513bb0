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

The 128 VDD and 104 VSS crossings are listed in ``signoff/power_sources.toml``,
which ``scripts/power_sources.py`` writes from the routed DEF. Sign-off placed
ideal supplies at these points and held the static drop inside the block to
the 2% per rail of the specification. Run r08 (commit e3e07e6) measured 0.090%
at 26.75 mW, the typical-corner power averaged over the whole workload run.
Scaled to the 46.7 mW of its traffic window (Section 6), the drop is about
0.16%, an estimate that was not run. The chip's own drop up to the crossings
adds to the block's, so the chip must share its limit between the two levels.
If it keeps 2% per rail for the sum, its grid may drop about 1.84% at the
crossings under full load.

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

4. Start-up sequence
====================

The reset pipeline registers have no reset of their own, so both clocks must
run while the resets are low. The steps below bring the block from power-up
to its first symbol, with the registers, tables and guards of the interface
specification (Sections 5 and 6).

==== ================================================= ===============================================
Step Action                                            Condition
==== ================================================= ===============================================
1    ``rst_n`` and ``reg_rst_n`` low, both clocks      10 ``clk`` cycles or more, as in the
     running                                           testbench
2    release both resets, in either order              core out of reset 3 edges after ``rst_n`` is
                                                       sampled high (specification, Section 2.1)
3    ``CONTROL`` = 0, ``STATUS`` = 0x0F,               clipping off before any crest factor table
     ``UNCLIPPED_PEAKS`` = 0
4    pulse, phase-to-I/Q and NCO tables                no carrier keyed (``STATE[7:0]`` = 0)
5    excess-gain and window tables, ``WINDOW_LENGTH``, clipping off, no window in flight
     ``WINDOW_BASE``                                   (``STATE[8]`` = 0)
6    ``CARRIER_GAIN``, ``CARRIER_FREQ``,               none, but before the carrier's first symbol
     ``CFR_THRESHOLD``, ``CFR_SHIFT``
7    ``CONTROL`` = 1 if clipping is wanted             last write
8    read ``STATUS``                                   zero, else the refused access is repeated
9    first symbol on its slot (Section 5)              from the first ``sym_frame`` cycle on
==== ================================================= ===============================================

A request raised while the core is still in reset waits and completes after
it (interface specification, Section 9.1), so step 3 may follow step 2 at
once. A refused access is acknowledged like any other and shows only as
``ACCESS_REFUSED``, which is why step 8 is needed. The reference model writes
its test setups in this order.

After a core reset alone the tables are kept and the registers return to their
reset values, so steps 3 and 5 to 8 are repeated without the table writes.
The frame restarts with the core, so the formatter must realign on
``sym_frame`` before its next symbol. A register-port reset alone leaves the
core as it was, and nothing is reloaded.

5. Symbol timing and latency
============================

The burst formatter must place each symbol on its carrier's slot of the
16-cycle frame that ``sym_frame`` marks (interface specification, Section 2).
Carrier 0's slot is the cycle in which ``sym_frame`` is high, so the formatter
must run its own 16-cycle count locked to the strobe rather than respond to
it. The arrival cycles for the four carriers of this build are given below,
counted from a cycle in which ``sym_frame`` is high at the pin.

======= ============= ============================================
Carrier Arrival cycle Note
======= ============= ============================================
0       0             same cycle as ``sym_frame``
1       4
2       8
3       12
4 to 7  none          not present, dropped with ``SYMBOL_DROPPED``
======= ============= ============================================

Each later symbol of a burst must arrive exactly 528 cycles (33 frames) after
the previous accepted one. The outcome of a symbol off that timing follows the
specification (Section 3.2) and is summarized below.

========================================= =============== ================================================
Symbol                                    Status bit      Effect
========================================= =============== ================================================
off its slot cycle                        SYMBOL_DROPPED  dropped, the burst goes on if the due symbol
                                                          follows
on a slot cycle, early                    OVERRUN         dropped, the burst goes on if the due symbol
                                                          follows
late, due cycle missed                    OVERRUN         the burst ends, and symbols are dropped until
                                                          3,184 cycles after the last accepted one
during the memory test                    SYMBOL_DROPPED  dropped
========================================= =============== ================================================

A late symbol thus silences its carrier for 3,184 cycles (22.3 us) from the
last accepted symbol, after which a symbol starts a new burst at its own phase.

The pulse centre of every symbol leaves on ``iq_data`` 1,527 cycles
(10.68 us) after the symbol's arrival, for every carrier, modulation and
window length. Run r08 measured 1,527 cycles with a spread of 0 in the
testbench (``runs/signoff.csv``). The output timing after a reset or a memory
test is given in the interface specification (Section 3).

6. Power
========

Power is given for three testbench runs of the routed netlist: ``workload``
(full load, four carriers keyed, three of them EDGE, clipping active),
``idle`` (tables loaded, clipping enabled, no symbols) and ``two_gmsk``
(carriers 0 and 1 GMSK, clipping disabled). Each figure rests on the typical
corner (1.20 V, 25 C), the nominal routed parasitics, the 6.993 ns clock and
the activity of a two-state run from a random start (seed 1). The window runs
from the first ``sym_frame`` after setup to the end of the traffic, as the
run prints it, and the idle window is as long as the workload's. The results
are given below.

========= ===================== ========== ======== ======== ==============
Run       Window (ns)           Std cells  Ratio    Limit    SRAMs, est.
                                (mW)                         (mW)
========= ===================== ========== ======== ======== ==============
workload  227,238 to 473,986    36.84      100%     -        9.90
idle      106,398 to 353,146    4.75       12.90%   15%      0.35
two_gmsk  172,972 to 419,440    17.61      47.79%   50%      6.02
========= ===================== ========== ======== ======== ==============

The ratios are those of run r08 (``make power-ratios`` on the layout of commit
e3e07e6). The r08 record keeps no milliwatt figures, so these come from the
same script run again on the routed netlist rebuilt at commit 48292c5, which
has the same RTL, constraints and layout scripts and gave the same two ratios.
The SRAM figures rest on the macros' Liberty views alone, so they are
estimates and are kept out of the ratios. No power was computed at the slow
or fast corner.

The sign-off power check gave 26.75 mW for the whole block in run r08, SRAM
estimate included. It averages the whole workload run, of whose 67,855 cycles
only 35,285 fall in the traffic window, so it lies well below the window's
46.7 mW.

7. Memory test
==============

The memory test runs in functional mode through the macros' BIST ports, under
the conditions and with the cycle timing of the interface specification
(Section 8). Software runs it in the order below.

==== ================================================= ===============================================
Step Action                                            Condition
==== ================================================= ===============================================
1    stop the symbols, ``CONTROL`` = 0                 no symbol until step 7 is done
2    read ``STATE``                                    until bits 8:0 are zero, at most 3,170 cycles
                                                       after the last symbol
3    ``STATUS`` = 0x0F                                 clears the sticky bits
4    raise ``bist_start`` (the testbench holds it for  a rising edge starts the test
     3 cycles)
5    wait for ``bist_done``, 2,568 cycles (17.96 us)   ``BIST_REFUSED`` set instead means a condition
     after ``bist_start`` rose                         of step 2 failed
6    read ``STATUS``                                   ``BIST_FAIL`` and ``BIST_FAIL_RAM`` give the
                                                       result per macro
7    reload all five tables, then ``CONTROL``          registers keep their values, tables read zero
==== ================================================= ===============================================

Note that a refused start leaves ``bist_done`` and ``bist_fail`` as the last
accepted test left them, so ``bist_done`` is high after a refusal that follows
a completed test. Software therefore checks ``BIST_REFUSED`` in step 5 before
it trusts ``bist_done``.

8. Scan test
============

``scan_en`` high selects scan shift on every flop and opens every clock gate.
The chains run from ``scan_in[i]`` to ``scan_out[i]`` without inversion. The
chains of the routed netlist are given below, as the scan shift simulation of
run r08 found them.

=========== ========= ===============
Chains      Clock     Flops per chain
=========== ========= ===============
0, 1, 3, 5  clk       728
2, 4, 6     clk       727
7           reg_clk   91
=========== ========= ===============

Shift runs at 25 MHz on both clocks, with the 18 ns port budgets of the shift
mode, so the longest chain loads in 728 cycles (29.1 us). The simulation
drove both clocks with common edges and held ``rst_n`` and ``reg_rst_n`` high.
Only the shift was simulated. No capture pattern and no fault coverage have
been produced.
