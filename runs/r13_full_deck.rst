.. ============================================================================
.. r13_full_deck.rst  Full DRC deck, corners and spare checks of release 1.2
.. ============================================================================

r13 Full DRC deck, every corner and the spare checks
=====================================================

Release 1.2 had passed only the kit's main DRC rules, and its power, IR drop
and current density had been judged at the typical corner alone. The reading
of release 1.2 also found five serious faults in how the spares are checked
and in the metal-only procedures of the integration notes (design review R29
to R33) and five minor points (R34 to R38). This run takes the kit's whole DRC
deck and every corner on the routed release 1.2, and makes the spare checks
sound. Nothing in them called for a change of the layout, so the layout stays
release 1.2 (commit fa73326, routed DEF c38f5292), rebuilt from the scripts of
releases 1.0 to 1.2 and checked against each released DEF, and no release 1.3
was made. The release run on a clean checkout of commit d68b53a judged it
with the scripts of this round.

Full DRC deck
-------------

The sign-off configuration no longer turns off the kit's extra rules, so every
sign-off run that is not a release runs the main and the extra rules. A
release run of over 10,000 cells still leaves the extra rules out, and the
sign-off prints that. The drc check alone ran on the routed release 1.2 in a
folder of its own (``signoff run signoff/pollack_cfr.toml --only drc -j 8
--out so_drc12``, main checkout at commit 821bfc1 with the extra rules turned
on, 66 minutes)::

    PASS  drc          3 of 3 items passed, 3952 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../so_drc12/drc
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran in the parts below. No part left a marker, so no rule had a
cause to trace, no marker of the block's own needed a fix, and no marker of a
kit cell or macro went on the pending list. The SRAM macros are black boxes to
the deck, so nothing inside them was checked.

=============================================== ====== ======= ========
Part                                            Rules  Markers Time (s)
=============================================== ====== ======= ========
main rules, back end (metals, vias, pads)       540    0       292
main rules, front end (Activ, poly, contacts,   41     0       346
implants, latch-up, thick oxide)
main rules, wells (NWell, buried layer)         9      0       281
extra rules, front end and wells (NW, PWB,      179    0       3,524
NBL, Act, AFil, TGO, Gat and others)
extra rules, latch-up LU.a                      1      0       589
extra rules, latch-up LU.d                      1      0       700
extra rules, latch-up LU.d1                     1      0       734
extra rules, latch-up LU.c and LU.c1            2      0       3,716
extra rules, back end                           88     0       361
total                                           862    0
=============================================== ====== ======= ========

The two parts of about an hour each run on one core. ``make signoff`` now runs
the full deck after the release run in ``build/signoff/full_deck``, beside the
project's own scripts, and waits for its verdict at the end.

Fill and density
----------------

The GDS holds no metal or active fill: the rows are closed with the kit's
filler cells and the rest is left to the chip's fill, which covers the die in
one pass and is judged across the block's edges. The sign-off's DRC runs no
density rule. The kit's density deck was run once on the release 1.2 GDS
outside the sign-off (``run_drc.py --density_only``, 477 s) to give the
figures that the chip's fill must raise. That run's log is no longer at hand,
and its excerpt here showed five layers, not the Metal3 and Metal4 figures
that the integration notes give. The deck was therefore run again on
2026-12-21, on the present build machine, on the GDS of the rebuilt release 1.2 (main
checkout at 93f2edb, routed DEF equal to the released digest), copied into a
build folder of its own::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=pollack_cfr_1v2.gds --topcell=pollack_cfr --density_only \
        --mp=4 --density_thr=4 --run_dir=run

It took 406 s and failed on the same 12 rules, as an unfilled layout must. Its
lines for every layer were::

    Activ      Density % = 31.77%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 18.07%  [Min = 15.00%]
    Metal1     Density % = 28.30%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 12.96%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 15.36%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 14.57%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % =  9.96%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  5.73%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    LBE        Density % =  0.00%  [Max = 20.00%]
    Violated rules are : {'M3Fil.h', 'TM1.c', 'M5Fil.h', 'M4Fil.h', 'M4.j', 'AFil.g', 'M5.j', 'TM2.c', 'M1.j', 'M2.j', 'M2Fil.h', 'M3.j'}

The five layers of the first excerpt read the same to the last digit, and
Metal3 and Metal4 give the 15.4% and 14.6% of the integration notes. The
global minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 gave one
marker each, and the window density of Metal2 to Metal5 eight each (40
markers). No layer exceeds a maximum, and GatPoly meets its minimum.
Integration notes Section 1 give the figures.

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
as the case defines, and is absent from the output for 130 samples (5,437 to
5,566, 1.5% of the window). Carrier 1 of ``two_gmsk`` is absent in the same
way from sample 4,503 to 4,632. Both gaps lie inside the windows over which
the figures below were taken. The sign-off's bench group passed on the changed
bench (``build/so_bench``, 15 of 15 items, 25 s).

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

Spare checks
------------

Release 1.2 recognised a spare flop by its name. The frozen table excepted
``spare_c*_dfrbp_1_*`` from the clock-tree comparison, the hand-off SDC check
allowed those names to be unclocked, and the clock report counted every
``spare_*`` flop as an unused spare, so a spare flop on a clock leaf passed
all three unseen (design review R29). The inventory now finds each spare's
state from the DEF's nets. A spare is unused while every input is on a tie net
of its own cluster (a flop's reset may take the tie-high cell) and every
output is open. Any other spare is used, is listed with its connections and
must drive a net, and a used spare flop must be clocked and out of reset. The
frozen exception is now the list of the 120 tied spare flops, which
``scripts/spare_frozen.py`` writes from the inventory into
``signoff/spare_flops.toml``. The configuration includes that file, and
``make eco2-spares`` fails when the list differs from the inventory's tied
flops. The clock report and the hand-off SDC check classify a flop by the net
on its clock pin: a tie cell's net marks an unused spare, and every other flop
is a design flop, whatever its name.

The cluster table gave the nearest net of any clock with fewer than eight
loads, measured to its driver (R31). It now traces each clock from its port
and gives, for every cluster, the nearest leaf with room of ``clk``, the
nearest free-running leaf of ``clk`` and the nearest leaf of ``reg_clk``,
each with its driver and clock gate, measured to the leaf's nearest sink.
Integration notes 10.6 state the re-check that a new clock load needs and the
longest wire for it, reasoned from wire delay.

Nothing measured the revision straps (R33). The inventory now gives each
pair's separation, each strap's distance to its multiplexer input and the
route of each bit's net, against a side-by-side limit of 6.2 um derived in
specification Section 12.3. Integration notes 10.5 said that the LEF stays as
it is after a metal-only change (R30). They now list the LEF rebuilt, compared
with the last release and reissued on any change.

Spare inventory
---------------

On the routed release 1.2 the inventory gave the following (``make
eco2-spares``)::

    clock leaves of clk with room, nearest: 444, farthest nearest sink from a cluster centre: 233.5 um
    clock leaves of clk with room, free-running: 9, farthest nearest sink from a cluster centre: 967.8 um
    clock leaves of reg_clk with room, nearest: 5, farthest nearest sink from a cluster centre: 2054.2 um
    ID bit   pair um  high um   low um  in use  change um  routed um
    8            3.7     76.9     80.6     low        3.7  Metal2 24.4, Metal3 15.3, Metal4 41.2
    9            7.3     60.0     56.0    high        7.3  Metal2 6.3, Metal3 19.2, Metal4 34.9
    ID bit 9: the pair is not side by side (7.3 um), as recorded
    ...
    13          17.1     35.6     49.4     low       17.1  Metal2 4.8, Metal3 17.7, Metal4 26.9
    ID bit 13: the pair is not side by side (17.1 um), as recorded
    ...
    spare cells: 960 (2.01% of 47667 logic cells), unused: 960, used: 0, tie cells: 240
    tied spare flops: 120
    largest cluster radius: 54.7 um
    worst reach: 145.9 um, from rebuffer4536 to cluster c20 (limit 150 um)
    PASS  every unused spare tied in its own cluster, every used one driving a net, every logic cell within 150 um of a complete cluster
    PASS  the frozen exception of signoff/pollack_cfr.toml is exactly the 120 tied spare flops

Every one of the 960 spares is tied in its own cluster, and every spare flop
has clock and data on tie-low nets and its reset on a tie-low net. Only the
strap pair of ``ID`` bit 8 stands side by side. The legalizer spread the
sixteen straps, which the ECO had set on one point, so the pairs of bits 9 to
15 stand 7.3 to 17.1 um apart and every strap stands 21 to 81 um from its
multiplexer input. The pairs of bits 9 to 15 are recorded as apart in
``mk/eco2.mk`` and in specification Section 12.3, to be placed side by side by
the next release that may change base layers.

The clock leaves of the cluster table are summarized below (figures of
``spare_clusters.tsv``).

=================== ====== ======= ======= ======== ================== ===================
Leaf kind           Leaves Nearest Median  Farthest Drivers of the     Nearest leaf behind
                    with   (um)    (um)    (um)     nearest leaves     a clock gate
                    room
=================== ====== ======= ======= ======== ================== ===================
``clk``, nearest    444    4.6     28.4    233.5    x1 4, x2 16, x4    54 of 60
                                                    25, x8 8, x16 6,
                                                    gate 1
``clk``, free       9      8.8     197.2   967.8    x1 5, x4 19, x8    none
                                                    17, x16 19
``reg_clk``         5      15.8    826.2   2,054.2  x8 58, x16 2       48 of 60
=================== ====== ======= ======= ======== ================== ===================

The 208.5 um of run r12 was the distance to the driver of a net of either
clock. With the drive resistance of each leaf's driver at the fast corner, the
nearest ``clk`` leaf of every cluster but ``c04`` takes a spare flop within
the 30 ps rule of integration notes 10.6 (``c04``: 233.5 um on a x2 buffer,
about 33 ps).

Clock report, hand-off check and frozen table
---------------------------------------------

The clock report on the routed release 1.2 is unchanged in its figures at
both corners (``make clock-report`` on the 1.2 results, slow corner shown),
and still fails when 100% is asked for::

    clock gating: 4945 of 5184 design flops behind a clock gate (95.4%), 0 behind other logic
    clock gating: 4945 of 5304 flops with 120 tied flops counted as ungated (93.2%)
    spare flops clocked, counted as design flops: 0
    CLOCK REPORT PASS  95.4% of design flops and 93.2% of all flops gated

The hand-off SDC session of the functional mode at the slow corner on the
views of release 1.2 gave::

    PASS check_setup: clean, 120 flops unclocked with their clock pin tied
    SLACK setup 0.448579 hold 0.264218

``signoff run signoff/pollack_cfr.toml --only frozen`` with the list included
from ``signoff/spare_flops.toml`` (``signoff validate`` read the configuration
first) gave::

    PASS  frozen       7 of 7 items passed, 95 s
            note: clock_tree: frozen.except allows 120 changes

The table below compares how release 1.2 was judged in r12 and now.

============================== ================================ ================================
Item                           r12                              r13
============================== ================================ ================================
Spare recognised by            name ``spare_cNN_TYPE_L``        connections of its pins
Used spares                    not seen                         listed, must drive a net
Frozen exception               ``spare_c*_dfrbp_1_*``           120 names, held to the inventory
Unclocked flop allowed         by name                          clock pin on a tie net
Clock report, unused flop      any ``spare_*`` flop             clock pin on a tie net
Nearest clock leaf             208.5 um, either clock, to the   ``clk`` 233.5 um, free-running
                               driver                           ``clk`` 967.8 um, ``reg_clk``
                                                                2,054.2 um, to the nearest sink
Strap pairs side by side       stated for every pair            measured: bit 8 only (3.7 um)
============================== ================================ ================================

Broken inputs
-------------

Each new check was seen to fail once on a copy of a real input (``make
eco2-bad-cases``, which CI runs, and ``make eco2-handoff-bad``)::

    PASS  spare_clocked_bad                 15 s  fails as expected (exit 1): FAIL  used spare spare_c01_dfrbp_1_a drives nothing: CLK=clknet_leaf_13__00293_
    PASS  strap_apart_bad                    7 s  fails as expected (exit 1): FAIL  ID bit 8: the pair is 22.9 um apart, side by side is at most 6.2 um
    PASS  spare_list_bad                     0 s  fails as expected (exit 1): FAIL  the frozen exception of signoff/pollack_cfr.toml differs from the inventory's 119 tied spare flops (1 not tied, 0 not excepted)
    spare flops clocked, counted as design flops: 1: spare_c01_dfrbp_1_a (clknet_leaf_13__00293_, gated)
    PASS  spare_clocked_bad: the clock report counts the clocked spare flop as a design flop
    FAIL check_setup: unclocked, not tied: spare_c01_dfrbp_1_a/CLK, 119 flops unclocked with their clock pin tied
    PASS  handoff_unclocked_bad: the hand-off SDC check fails on an unclocked flop whose clock pin is not tied

In ``spare_clocked_bad`` the clock pin of ``spare_c01_dfrbp_1_a`` moves from
its tie-low net to ``clknet_leaf_13__00293_``, the ``clk`` leaf nearest its
cluster. The inventory also printed ``used spare flop spare_c01_dfrbp_1_a is
held in reset by the tie-low net`` and counted 119 tied spare flops, and the
clock report counted 5,185 design flops (4,946 gated) and 119 tied flops. The
old exception was also seen to fail the new list check: on the configuration
of r12, ``scripts/spare_frozen.py`` reported the wildcard as not a tied spare
flop and all 120 flops as not excepted. The clock report's earlier broken
input (400 tied flops planted) now fails with ``86.7% of all flops gated with
520 tied flops`` on the routed release 1.2. The earlier cases of the
inventory (``tests/cases/spares_bad``) gained the tie nets that the state
check needs and fail as before.

Revision 3
----------

Revision 3 (``ID`` 0x50430304) changes ``ID`` bit 8 alone, from ``u_low_0``
to ``u_high_0``. Bit 9 stays on ``u_high_1``. The two cells of bit 8 abut in
one row. From the routed DEF the bit's net reaches ``u_low_0`` through Metal3
and a Metal2 drop, and Metal3 passes over the output pin of ``u_high_0``. The
change cuts the Via1 on ``u_low_0`` and adds a Via1 on ``u_high_0``, 2.9 um
of Metal2 on a free track and a Via2 onto the net's Metal3. Integration notes
10.4 promised a wire of a few microns in Metal1 and Metal2 for every bit and
pairs side by side. That is wrong in two ways: seven of the eight pairs are
not side by side, and even for bit 8 the change touches Via1, Metal2 and
Via2, not Metal1. 10.4 now says so, gives the wires of revision 3, and names
what follows the change (the net keeps its name, the RTL parameter, the bench
and four-state revision). The wires were worked out from the DEF and were not
routed or checked by the router or the DRC deck.

Minor findings
--------------

The frozen table now keeps ``layers`` for the layers that release 1.2 left
alone (R36). A trial frozen run with every layer kept found changes on Metal1
to Metal4 and Via1 to Via3 only (271 on Metal1, 422 on Metal2, 353 on Metal3
and 80 on Metal4), so Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2
are kept. The check therefore holds only the part of the grid on those layers
to the release: the Metal5 stripes, the TopVia1 cuts and the TopMetal1 straps,
and the Via4 cuts from Metal4 to Metal5. The grid's Metal1 rails and its Via1
to Via3 stacks lie on layers that the change rerouted and are not held by it.

The OR gate that release 1.1 added for ``ID`` bit 8 (``eco_id_revision``,
``sg13g2_or2_1`` at 345.12, 277.83 um) now drives only ``eco_revision_0/A0``,
and its second input is the read condition that selects the strap on
``A1``, so its output is never read (R37). It stays in release 1.2, and the
next release that may change base layers removes it, with the faults of its
cone that scan cannot test.

The extraction of both ECO stages is now a procedure of the tools' ECO
session, and the run records paraphrase the equivalence checker's verdicts
(R38). ``mk/flow.mk``, one of the frozen layout inputs of release 1.0, still
searches the synthesis log for one of the synthesis program's message codes,
and stays as released, since a change would break the digest check of the
rebuilt release 1.0.

Release run
-----------

A clean checkout of d68b53a ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in 72 minutes 36 seconds, exit 0. It rebuilt
releases 1.0, 1.1 and 1.2, each equal to its released DEF, and gave::

    PASS  frozen       13 of 13 items passed, 260 s
            note: clock_tree: frozen.except allows 120 changes
    PASS  drc          3 of 3 items passed, 686 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pollack_cfr: 31 passed; not applicable: rebuilt, levels, faults

The full deck, the three corner runs and the project's own scripts followed
on the same build::

    PASS  drc          3 of 3 items passed, 3248 s        (build/signoff/full_deck, 862 rules)
    CURRENT DENSITY PASS: worst 21.97% of the limit, on Metal1 pins     (release run)
    CURRENT DENSITY PASS: worst 19.94% of the limit, on Metal1 pins     (slow)
    CURRENT DENSITY PASS: worst 21.97% of the limit, on Metal1 pins     (typical)
    CURRENT DENSITY PASS: worst 24.23% of the limit, on Metal1 pins     (fast)
    PASS  abstracts equal but for 4 antenna areas of wiring inside the block
    equivalence: equivalent (exit 0), scan_en held at 0 (about 11 minutes)
    SCAN SHIFT PASS: 8 chains of 728, 728, 727, 728, 727, 728, 727, 91 flops shift bit for bit (2 s)
    FOUR STATE PASS: ... ID revision 2 (0 s)
    POWER RATIOS PASS: slow_1p08V_125C idle 12.20%, two_gmsk 47.51%; typ_1p20V_25C idle 12.28%,
        two_gmsk 47.37%; fast_1p32V_m40C idle 12.24%, two_gmsk 47.33% of full load (355 s)
    CLOCK REPORT PASS  95.4% of design flops and 93.2% of all flops gated
    BENCH FROZEN PASS: on release 1.0 exactly R20:tables R21:clip_off fail (34 s)
    BENCH ERRATA PASS: every workaround passes on releases 1.0, 1.1 and 1.2, and without it fails on 1.0 (92 s)

The power and IR runs at the three corners gave the figures of the table in
the section on corners to the last digit. Every broken input failed as
expected, the new ones of this round among them. Continuous integration
(``.ci/run`` in a clean clone with an empty ``HOME``, four threads) passed on
the same commit: 24 passed, 0 failed, 17 minutes 36 seconds.

Figures of r12 and r13
----------------------

The table below was made by ``scripts/figures_table.py`` from the release
runs of r12 and r13. Only the power figures moved, because the window is now
the steady state of the workload, and the RTL simulation time.

.. include:: r13_figures.rst

Failed on the way and not checked
---------------------------------

* A first limit of 5.7 um (one cell width and one row height) was too tight
  for two tie cells stacked in rows of opposite orientation, whose pins can be
  4.16 um apart across the rows. The limit is now 6.2 um. The figures and the
  pairs recorded as apart did not change.
* The longest wire for a new clock load (integration notes 10.6) rests on the
  kit's clock wire figures and the delay tables' slopes. No spare flop was
  connected and timed.
* A change of revision was not routed, and no release 1.3 was built.
* The power ratios use the nominal parasitics at every corner, and the
  current density limits of the LEF have no temperature derating.
* The density deck was run twice on release 1.2, the second time on the
  rebuild of 2026-12-21, both outside the sign-off and ``make signoff``.
