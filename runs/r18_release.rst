.. ============================================================================
.. r18_release.rst  Release 2.1 run
.. ============================================================================

r18 Release 2.1
===============

Release 2.1 is release 2.0 with two faults of its RTL mended. It is a new
base-layer layout, built by the flow of release 2.0 from the RTL in ``rtl/``,
with the outline, ports, pins and pin order of releases 2.0 and 1.2, and
``ID`` revision 4 (0x50430404). The RTL of release 2.0 stays in
``releases/2v0/rtl/``, and ``make r20-layout`` rebuilds its released DEF from
it. This run records the figures of release 2.1 and signs it off with the
release bars from a clean checkout.

Clip weight without its held windows
------------------------------------

A ``CONTROL`` = 1 write that took effect inside the feedback-window reads of a
peak, with slots still held from before the last ``CONTROL`` = 0, gave that
peak a weight without the windows whose reads were skipped. In release 2.0
``window_sweep`` enabled the feedback reads only while ``CLIP_ENABLE`` was
high, and ``peak_search`` read ``CLIP_ENABLE`` in the candidate test (cycle
4n + 43) and again in the peak decision (4n + 47), so one peak saw it in three
places. The reads now follow the held slots alone, the candidate test and the
excess-gain read run whenever the search clock runs, and only the peak
decision reads ``CLIP_ENABLE``. A sample ``n`` is judged with the value of
cycle 4n + 47 (interface specification, Section 7).

The new case ``clip_resume`` of the bench run ``races`` switches clipping off
and on twice with windows held, each switch-on taking effect in cycle 4n + 41
of a peak covered by held windows (peak 713 under the windows of 683 and 689,
peak 1856 under three). Its result before and after the mend::

    release 2.0: CASE clip_resume FAIL, 128 errors, the first: cycle 44212: clip_resume sample 684 in cycle T0+2933: iq_valid 1, iq_data (-4035, 1071), expected (-4036, 1072), composite (-4783, 1270)
    release 2.1: clip_resume: 6165 samples compared, 0 mismatches
                 CASE clip_resume PASS

On release 2.0 the weights of peaks 713 and 1856 were 5,651 and 1,881, the
bare excess gain, where the model gives 5,379 and 1,398 with the held windows
subtracted (S = 272 and 483). Samples 684 to 775 and 1829 to 1884 differ, by
up to 114 LSB.

Symbol lost to a refused memory-test start
------------------------------------------

The memory test took its start in cycle a_b + 2 and judged the keyed carriers,
``CLIP_ENABLE`` and the window flag again in a_b + 3 and a_b + 4, with its busy
flag already high. A start refused there had dropped a symbol in its slot,
could refuse a table access and showed in ``STATE`` bit 9. The start is now
judged in a_b + 2 alone. It counts the symbols accepted in that cycle and the
one before, which the keyed flags show only later, and a peak decided in the
cycle before, whose slot the window flag shows only later. The two cycles
before the BIST enable rises are plain hold states, and the busy flag rises
only for an accepted start.

The new case ``bist_race`` of the same run makes six trials. In three, a
start is refused by a symbol at a_b or a_b + 1, with a table write, a table
read or a ``STATE`` read in a_b + 3 or a_b + 4. In two, a ``CONTROL`` = 1 write
takes effect in a_b + 3 or a_b + 4 with a symbol at a_b + 2. Its result::

    release 2.0: CASE bist_race FAIL, 14 errors, the first: ... symbol at b + 1, table write meeting b + 3: STATUS 0000000c, BIST_REFUSED alone expected
    release 2.1: CASE bist_race PASS

On release 2.0 the refused starts set ``ACCESS_REFUSED`` as well (STATUS 0xC)
and refused the write or read, ``STATE`` read 0x202, and the ``CONTROL`` trials
gave STATUS 0x9 with no test run. On release 2.1 the refused starts give
STATUS 0x8 with the access performed and the next symbol accepted, and the
``CONTROL`` trials STATUS 0x1 with ``bist_done`` 2,568 cycles after the start.

The eleven runs of release 2.0 pass unchanged on the new RTL, and ``races``
fails on releases 1.0 to 1.2 as well, which share both faults, so the benches
of those releases leave it out. The activity monitor now holds the reads and
the busy flag to the rules of release 2.1. It passes all twelve runs there,
fails ``clip_off``, ``tables``, ``races`` and ``bist`` on the RTL of release
2.0, and still fails all nine patched copies of ``make activity-mutants``.

Layout
------

Release 2.1 is built by the rules of release 2.0 (``make r2-finish``, settings
``flow/config_2v0.mk``) from the new RTL, and release 2.0 by the same rules
from ``releases/2v0/rtl/`` under ``build/r20/`` (``make r20-layout``). The
rebuilt 2.0 gave its released DEF (038aef8d), so the frozen copy of its RTL
serves. Synthesis of release 2.1 gave 41,934 cells, 35 more than release 2.0,
and the flow placed, routed and repaired it without a change of setting. Two
builds in different checkouts gave the same routed DEF (bcc8a0a2), which
``eco/release_2v1_layout.sha256`` holds.

The worst setup path at the slow corner moved to the first stage of the
search's squarer (``u_cfr.u_search.operand_q[11]`` to
``u_square_q.partial_high[21]``, +0.255 ns), the first cycle of a two-cycle
multiply whose logic the mends leave as it was, and that of release 2.0 had
+0.529 ns. The flow's report after routing gave +0.27 ns for the same path.
The other figures moved by less than 2%, the ``reg_clk`` arrival aside (0.687
against 0.839 ns at the slow corner, a tree of its own built anew).

Recorded figures
----------------

The figures that the release bars compare were recorded first, on a clean
checkout of 36bd2fd with both layouts built, by every check but the DRC deck,
whose figures the record holds none of (``signoff run
signoff/pollack_cfr.toml --record --only ...``, 29 checks passed, about 8 min).
A rehearsal on the main checkout had failed only the record check, on the
moved setup slack::

    FAIL  record       22 of 23 items passed, 0 s
            fail setup_slack_ns: 0.25511, recorded as 0.52947 (within 0.14)

The record run renewed six of the 22 rows of ``pollack_cfr`` in
``runs/signoff.csv``. They were committed with the digest of the routed DEF
as commit c190635, and are listed below.

=============== ============ ============ ===================
Figure          Release 2.0  Release 2.1  Change
=============== ============ ============ ===================
setup_slack_ns  0.529471     0.255106     -0.274 ns (-51.8%)
hold_slack_ns   0.055687     0.078244     +0.023 ns (+40.5%)
power_mw        42.2045      42.2496      +0.045 mW (+0.11%)
synth_cells     41,899       41,934       +35 (+0.08%)
cell_area_um2   746,729      746,038      -691 (-0.09%)
wire_length_um  2,039,190    2,005,310    -33,880 (-1.66%)
=============== ============ ============ ===================

Release run
-----------

A clean checkout of c190635 ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` first (62 min). Its sign-off passed with the release
bars, as did the rebuilds, the whole DRC deck, power, IR drop and current
density at every corner, the views and most own scripts, but ``make
r2-gatelevel`` stopped on one broken input::

    FAIL  scan_enable_bad                    3 s  exit 1 without the expected 'SCAN SHIFT FAIL: chains \[1\] differ from the table', see .../bad_cases/scan_enable_bad/run.log

The case ties the scan enable of the frame strobe flop low. The scan shift
check failed on it as it must, but in chain 2, where the layout of release
2.1 stitches that flop, and the expected message named chain 1, that of the
earlier layouts::

      2    729    729        1011     None  fail
    SCAN SHIFT FAIL: chains [2] differ from the table (1 s)

The trial of the same build was stopped while the DRC of its revision copy
ran, by a stop meant for a trial in another checkout, so its verdicts were
never judged. Commit eb8db6f lets the
expected message name any chain, and ``make r2-gatelevel`` then passed on the
same layout with every broken input failing as expected. A clean checkout of
eb8db6f then ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` again,
the release run of this record.

It took 56 min. The rebuilds gave::

    release 1.0 rebuilt: inputs and routed DEF equal the release
    release 1.1 rebuilt: routed DEF equals the release
    release 1.2 rebuilt: routed DEF equals the release
    release 2.0 rebuilt: routed DEF equals the release
    release 2.1 rebuilt: routed DEF equals the release

and the sign-off with the release bars::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 33 s
    PASS  slack        30 of 30 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  frozen       4 of 4 items passed, 152 s
    PASS  gatesim      24 of 24 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 216 s
    PASS  power        4 of 4 items passed, 251 s
    PASS  rtl          7 of 7 items passed, 346 s
            note: not a full proof: 909 of 16807 compare points rest on 20000 random cycles (u_carrier[0].u_channel.comb2_back[11], ...)
    PASS  ir           2 of 2 items passed, 380 s
    PASS  lvs          12 of 12 items passed, 474 s
    PASS  drc          3 of 3 items passed, 476 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pollack_cfr: 31 passed; not applicable: rebuilt, levels, faults

The lines of the other checks (design, size, structure, placement, antenna,
grid, crossings, parasitics, electrical, corners, constrained, clocks,
exceptions, sdc, macros, routing, goals) are PASS as well and are left out
here. The bench's sixteen items hold the twelve runs with ``+revision=4``, and
gatesim's 24 the twelve runs on the synthesized and the routed netlist. The
frozen table holds the outline, ports, pins and pin order of the rebuilt
release 2.0. Coverage gave 100% of lines and 99.07% of branches, the memory
test's abort branch being gone. The mutant check caught 28 of 30 and 17 of 20
in control logic, and the five survivors are those of releases 1.2 and 2.0,
at lines 161 of ``window_products.v``, 175 of ``delay_line_control.v``, 35 of
``sram_256x32.v``, 57 of ``window_sweep.v`` and 137 of ``peak_search.v``.
Every figure of the sign-off equals that of the first attempt but the
simulation time, and every figure is set beside that of run r17 in
``runs/r18_figures.rst``.

The kit's whole DRC deck ran after it on the same GDS (``signoff run --only
drc``, ``build/signoff/full_deck``, 2,324 s) and found no marker in 862 rules.
The power and IR checks at the three corners and their current density, the
hand-off views and their read-back, the abstract comparison, the routed
equivalence run, the gate-level scripts, the activity monitor and its patched
copies, the benches and errata runs of the earlier releases and every own
check on its broken inputs passed, and ``make signoff`` ended with exit 0.

Figures against release 2.0
---------------------------

The main changes against the release run r17 of release 2.0 are given below.

============================== ============ ============ ==============================
Figure                         r17 (2.0)    r18 (2.1)    Change
============================== ============ ============ ==============================
setup slack, slow (ns)         +0.529       +0.255       -0.274, squarer's first stage
hold slack, fast (ns)          +0.056       +0.078       +0.023
shift setup slack, slow (ns)   +5.557       +5.581       +0.024
synthesized cells              41,899       41,934       +35
cell area (um2)                746,729      746,038      -691 (-0.09%)
wire length (um)               2,039,194    2,005,312    -33,882 (-1.66%)
power, sign-off (mW)           42.20        42.25        +0.05 (+0.11%)
IR drop, typical               0.074%       0.0655%      -0.0085 points
clock latency, slow (ns)       1.947        1.949        +0.002
clock skew (ns)                0.368        0.364        -0.004
port skew, ``clk`` (ns)        0.172        0.114        -0.057
``reg_clk`` arrival, slow (ns) 0.839        0.687        -0.152
coverage, lines and branches   99.79, 98.85 100, 99.07   abort branch gone
mutants caught                 93.3, 85%    93.3, 85%    same five survivors
latency, cycles                1,527        1,527        =
============================== ============ ============ ==============================

Power at every corner
---------------------

Standard-cell power from the power ratios on the routed netlist (``make
r2-gatelevel``), and the sign-off's power and drop at each corner
(``signoff run --only power,ir -D power_corner=CORNER``), are given below.

=============================== ============ ============ ============
Figure                          Slow         Typical      Fast
=============================== ============ ============ ============
std cells, full load (mW)       27.17        32.92        40.72
std cells, full load, 2.0 (mW)  27.15        32.88        40.67
idle ratio                      10.95%       11.03%       10.95%
two-GMSK ratio                  46.39%       46.26%       46.21%
sign-off power (mW)             35.47        42.25        52.52
worst drop                      0.067% VSS   0.0655% VSS  0.067% VSS
current density, worst          18.08%       18.97%       20.70%
=============================== ============ ============ ============

The power ratios read::

    POWER RATIOS PASS: slow_1p08V_125C idle 10.95%, two_gmsk 46.39%; typ_1p20V_25C idle 11.03%, two_gmsk 46.26%; fast_1p32V_m40C idle 10.95%, two_gmsk 46.21% of full load (244 s)

At the typical corner the standard cells draw 32.92 mW at full load (target
at most 33.99 mW), 3.63 mW at idle and 15.23 mW with two GMSK carriers
(targets at most 4.64 and 17.89 mW), and the SRAM estimate stays at 10.17 mW.
The clock report gave 96.2% of the 5,190 design flops behind clock gates, and
93.9% of all flops with the 128 tied spare flops counted as ungated. The scan
shift simulation shifted the eight chains of 729, 728, 729, 728, 729, 728, 728
and 91 flops bit for bit, and the four-state run read ``ID`` 0x50430404.

The kit's density deck was run on the GDS of a build of the same layout,
outside the sign-off (``run_drc.py --density_only --mp=2``, 368 s). It failed
on the same 12 density rules as release 2.0, as an unfilled layout must, with
40 markers: Activ 31.72%, Metal1 28.24%, Metal2 12.95%, Metal3 15.28%, Metal4
14.49%, Metal5 10.01%, TopMetal1 5.73%.

Abstract, views and trial
-------------------------

``make r2-lef`` compared the abstract of release 2.1 with that of the rebuilt
release 1.2::

    PASS  outline, pins, pin order and pin shapes equal; 1267 differences listed (102 antenna diffusion, 75 antenna gate, 285 antenna ratio, 805 antenna wiring)

The views were rebuilt and read back (``VIEWS CHECK PASS``), with the hand-off
SDC files within 0.05 ps of the sign-off on 22,701 endpoints. The latest
clock-to-output is 3.644 ns at the slow corner (``scan_out[4]``), against
3.892 ns in release 2.0. Integration notes Section 1.7 give the differences.

``make trial TRIAL_FROM=2v1`` ran beside the sign-off, its start held to the
new digest. Revision 5 moved ``ID`` bit 8 alone in metal (its wire 5.07 to
5.30 um, 0 cells added or moved), and ``spare_c11_dfrbp_1_a`` was put on the
``clk`` leaf ``clknet_leaf_5__00243_``::

    TRIAL PASS: all 10 verdicts as expected

The revision copy passed its frozen check, the bench on its netlists (24 of
24), DRC with the extra rules (862 rules, no marker) and LVS (12 of 12). The
spare-flop copy failed its frozen check on ``clock_tree`` alone and passed it
with that flop excepted, and the frozen checks of the configurations of
releases 2.1, 2.0, 1.2 and 1.1 passed.

Continuous integration
----------------------

``.ci/run`` in a clean clone with an empty ``HOME`` and four threads passed its
15 checks on c190635 in 12 min 21 s and on eb8db6f in 11 min, each beside a
release run.

Not checked
-----------

The workarounds for blocks of release 2.0 in integration notes Section 9 were
derived from its RTL and not simulated. The reference model judges the first
peak after a switch-on that restarts a stopped search two samples earlier
than the RTL; no case depends on it (verification notes Section 4). The
activity monitor's new rules were seen to fail on the RTL of release 2.0, and
no patched copy of release 2.1 holds them among the broken inputs. The
trial's copies had no timing, antenna, power or equivalence sign-off, and the
spare-flop copy no DRC or LVS run.
