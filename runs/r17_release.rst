.. ============================================================================
.. r17_release.rst  Release 2.0 run
.. ============================================================================

r17 Release 2.0
===============

Release 2.0 is a base-layer release of the block, built by the flow from the
RTL in ``rtl/`` with the power changes of specification Section 13, the
spares and revision straps placed by the flow, and the outline, ports, pins
and pin order of release 1.2. Its first routed layout is that of run r16.
This run makes it a release: the figures that the release bars compare were
recorded by a sign-off run of their own, and a clean checkout of the commit
that holds them was then built and signed off with the release bars.

Recorded figures
----------------

The sign-off refuses to record figures in a release run, so the first attempt
(``make signoff THREADS=8 SIGNOFF_ARGS="--release --record"`` on a clean
checkout of 4c9e10e) stopped at the sign-off::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The rest of that build ran on and served as a rehearsal of the release run.
The whole sign-off then ran on the same build with ``--record``
(``signoff run signoff/pollack_cfr.toml --record -j 6``, 2 h 9 min, most of it
the kit's extra DRC rules on one core each, beside the rehearsal's own
decks)::

    PASS  drc          3 of 3 items passed, 6402 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pollack_cfr: 30 passed; not applicable: rebuilt, levels, faults, record

Its 22 rows, named ``pollack_cfr``, were committed in ``runs/signoff.csv``
as commit e000d9f, the release commit.

Release run
-----------

A clean checkout of e000d9f ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` (2 h 24 min, the kit's extra DRC rules of the full deck and of the trial
running beside the rest on one core each). It rebuilt releases 1.0, 1.1 and 1.2
from their frozen inputs, each equal to its released DEF, and built release
2.0 from its RTL to GDS, its routed DEF equal to the digest of the release
(``eco/release_2v0_layout.sha256``, 038aef8d)::

    release 1.0 rebuilt: inputs and routed DEF equal the release
    release 1.1 rebuilt: routed DEF equals the release
    release 1.2 rebuilt: routed DEF equals the release
    release 2.0 rebuilt: routed DEF equals the release

The sign-off with the release bars gave::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 61 s
    PASS  slack        30 of 30 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 311 s
    PASS  clocks       16 of 16 items passed, 353 s
    PASS  gatesim      22 of 22 items passed, 372 s
    PASS  frozen       4 of 4 items passed, 393 s
    PASS  power        4 of 4 items passed, 568 s
    PASS  rtl          7 of 7 items passed, 785 s
            note: not a full proof: 909 of 16807 compare points rest on 20000 random cycles (u_carrier[0].u_channel.integral2_back[10], ...)
    PASS  ir           2 of 2 items passed, 820 s
    PASS  lvs          12 of 12 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 1199 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pollack_cfr: 31 passed; not applicable: rebuilt, levels, faults

The lines of the other checks (design, size, structure, placement, antenna,
crossings, grid, parasitics, electrical, corners, macros, exceptions,
constrained, sdc, routing, goals) are PASS as well and are left out here. The
record check compared the figures of this run with the 22 recorded rows, and
every figure of ``runs/r17_figures.rst`` but the simulation time equals that
of the record run. The five mutant survivors are those of release 1.2 at the
lines of the 2.0 RTL (verification notes Section 3).

The kit's whole DRC deck ran after it on the same GDS in a folder of its own
(``signoff run --only drc``, ``build/signoff/full_deck``)::

    PASS  drc          3 of 3 items passed, 6517 s
            pass deck: ran 862 KLayout rules; markers in .../signoff/full_deck/drc
            note: density was not checked

No rule left a marker. The power and IR checks at the slow, typical and fast
corners, the current density of each corner, the hand-off views and their
read-back, the gate-level scripts, the activity monitor, the benches of the
earlier releases and every own check on its broken inputs passed on the same
build, and ``make signoff`` ended without a failure. The routed equivalence
run (``make r2-equivalence-routed``) proved the routed netlist equal to the
RTL with ``scan_en`` held low.

Figures against release 1.2
---------------------------

Every figure of the release run is set beside that of run r13 in
``runs/r17_figures.rst`` (``scripts/figures_table.py``, which reads the r13
column back from ``runs/r13_figures.rst``). The main changes are given below.

============================== ============ ============ ===========================
Figure                         r13 (1.2)    r17 (2.0)    Cause
============================== ============ ============ ===========================
setup slack, slow (ns)         +0.449       +0.529       new placement and tree
hold slack, fast (ns)          +0.060       +0.056       new tree
clock latency, slow (ns)       1.585        1.947        x2 and x4 tree buffers
clock skew (ns)                0.268        0.368        x2 and x4 tree buffers
port skew, ``clk`` (ns)        0.059        0.172        x2 and x4 tree buffers
synthesized cells              42,330       41,899       power gates, no 1.1 ECO
registers                      5,184        5,190        enable registers
cell area (um2)                748,634      746,729      resynthesized
wire length (um)               2,017,460    2,039,194    new placement
power, sign-off (mW)           46.98        42.20        Section 13 changes
clock power (mW)               7.21         5.45         gates and tree
IR drop, typical               0.097%       0.074%       lower current
coverage, lines and branches   99.78, 98.84 99.79, 98.85 new enable logic
mutants caught                 93.3, 85%    93.3, 85%    same five survivors
============================== ============ ============ ===========================

The frozen table keeps only the ports, pins, pin order and outline of the
rebuilt release 1.2, so its change counts (42,754 cells moved, 52,322 nets
rerouted) describe a new layout and are not judged.

Power at every corner
---------------------

Standard-cell power from the power ratios on the routed netlist (``make
r2-gatelevel``), and sign-off's power and drop at each corner (``signoff run
--only power,ir -D power_corner=CORNER``), are given below with release 1.2
beside them. Integration notes Section 6 give the whole tables and the current
density of every grid layer.

=============================== ============ ============ ============
Figure                          Slow         Typical      Fast
=============================== ============ ============ ============
std cells, full load, 2.0 (mW)  27.15        32.88        40.67
std cells, full load, 1.2 (mW)  31.01        37.77        46.63
idle ratio, 2.0                 11.17%       11.27%       11.18%
two-GMSK ratio, 2.0             46.39%       46.26%       46.20%
sign-off power, 2.0 (mW)        35.45        42.20        52.45
worst drop, 2.0                 0.078% VDD   0.074% VDD   0.073% VDD
current density, worst, 2.0     19.38%       20.23%       20.78%
=============================== ============ ============ ============

The power ratios of this run read::

    POWER RATIOS PASS: slow_1p08V_125C idle 11.17%, two_gmsk 46.39%; typ_1p20V_25C idle 11.27%, two_gmsk 46.26%; fast_1p32V_m40C idle 11.18%, two_gmsk 46.20% of full load (598 s)

and equal those of run r16 to the last digit. At the typical corner the
standard cells draw 32.88 mW at full load (target at most 33.99 mW), 3.71 mW
at idle and 15.21 mW with two GMSK carriers (targets at most 4.64 and
17.89 mW), and the SRAM estimate stays at 10.17 mW. The clock report gave
96.2% of the 5,190 design flops behind clock gates, and 93.9% of all flops
with the 128 tied spare flops counted as ungated.

The kit's density deck was run by hand on the GDS of this run, outside the
sign-off, in a folder of its own (``run_drc.py --density_only --mp=2``,
700 s). It failed on the same 12 minimum and window density rules as on
release 1.2, as an unfilled layout must, with 40 markers::

    Activ      Density % = 31.73%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 28.25%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 12.98%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 15.37%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 14.70%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 10.04%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  5.73%  [Min = 25.00%,  Max = 70.00%]

Abstract against release 1.2
----------------------------

``make r2-lef`` wrote the abstract of release 2.0 and compared it with that
of the rebuilt release 1.2 (``scripts/lef_compare.py``)::

    differences  antenna diffusion     93  listed
    differences  antenna gate          84  listed
    differences  antenna ratio        306  listed
    differences  antenna wiring       847  listed
    PASS  outline, pins, pin order and pin shapes equal; 1330 differences listed (93 antenna diffusion, 84 antenna gate, 306 antenna ratio, 847 antenna wiring)

The outline, the 156 pins, their order and their shapes equal those of
release 1.2, and no obstruction covers ground that was free. Every antenna
figure that changed with the new routing is listed, the largest cumulative
ratio falling from 729.4 (``bist_start``) to 197.9 (``reg_addr[9]``). The
inputs ``bist_start``, ``reg_wdata[5]`` and ``reg_wdata[7]`` lose the
2.0154 um2 of diffusion of the antenna diodes that release 1.2 had beside
them. Integration notes Section 1.6 give the differences and the Liberty
models of 2.0 against those of 1.2, and the hand-off views were rebuilt and
read back in this run (``make r2-views``).

Metal-only trial
----------------

``make signoff`` runs ``make trial TRIAL_FROM=2v0`` beside the sign-off. Its
start was now held to the digest of release 2.0 (``trial start: ... equals
the release``), and the copies equal those of run r15: revision 4 by ``ID``
bits 8, 9 and 10 moved in metal, and ``spare_c58_dfrbp_1_a`` put on the
``clk`` leaf ``clknet_leaf_26__00311_``. The verdicts were::

    PASS  build/trial/so_revision_frozen: frozen PASS, 11 of 11 items passed (cells_added 0, cells_moved 0, cells_removed 3, nets_rerouted 4), as expected
    PASS  build/trial/so_revision_bench: gatesim PASS, 22 of 22 items passed, as expected
    PASS  build/trial/so_revision_decks: drc PASS, 3 of 3 items passed, as expected
    PASS  build/trial/so_revision_decks: lvs PASS, 12 of 12 items passed, as expected
    PASS  build/trial/so_clock_frozen: frozen FAIL, 10 of 11 items passed (cells_added 1, cells_moved 0, cells_removed 0, nets_rerouted 7), as expected
            fail  clock_tree: 1 changes: spare_c58_dfrbp_1_a (was on spare_c58_tie_a.L_LO, is on clkbuf_leaf_26__00311_.X)
    PASS  build/trial/so_clock_excepted: frozen PASS, 12 of 12 items passed (cells_added 1, cells_moved 0, cells_removed 0, nets_rerouted 7), as expected
    PASS  build/trial/so_release_pollack_cfr: frozen PASS, 4 of 4 items passed (...), as expected
    PASS  build/trial/so_release_pollack_cfr_1v2: frozen PASS, 13 of 13 items passed (...), as expected
    PASS  build/trial/so_release_pollack_cfr_1v1: frozen PASS, 6 of 6 items passed (...), as expected
    TRIAL PASS: all 9 verdicts as expected

The DRC of the revision copy ran the kit's main and extra rules (862 rules,
no marker, 6,534 s), and LVS compared 232,460 instances, 49,412 nets and 158
ports. The three cells that the frozen check counts as removed are the strap
tie cells whose outputs drive nothing after the change. They stay in the
layout, as LVS shows, and the check counts no cell without a signal
connection. The released configurations of 2.0, 1.2 and 1.1 still pass their
frozen checks on the same build, so the trial changed none of them.

The layout picture of the README (``runs/pollack_cfr_routed.png``) and the
spare picture (``runs/pollack_cfr_spares.png``) were written by ``make
r2-picture`` in this run.

Not run or open
---------------

- The sign-off's comparison of the routed netlist with the RTL (``rtl``)
  rests 909 of 16,807 compare points, bits of the CIC integrators, on random
  cycles. The project's own equivalence run of the routed netlist
  (``make r2-equivalence-routed``, in this run) proved the whole netlist
  equal to the RTL with ``scan_en`` held low.
- The clock arrives 0.36 ns later at the slow corner than in release 1.2, and
  the latest clock-to-output of the views grew from 3.117 to 3.892 ns
  (integration notes Sections 1.6 and 3). Every port budget is met, but a top
  built on the views of release 1.2 must take those of 2.0.
- The same five mutants survive as in release 1.2. Four are caught by the
  activity monitor or the wrapper assertion, which the sign-off does not run.
- SRAM power is an estimate from the macros' Liberty views. The power ratios
  use the nominal parasitics at every corner, and the estimates that chose
  the clock tree (run r16) were taken at the typical corner only.
- The trial copies had no timing, antenna, power or equivalence sign-off, and
  the copy with a clocked spare flop had no DRC or LVS run.
- The rehearsal build's own full deck was stopped by hand after 18 minutes,
  because the record run ran the same deck on the same layout.
- Continuous integration passed on e000d9f in a clean checkout with an empty
  HOME (15 checks, none failed) in 23 minutes beside this run, over the 20
  minutes aimed at; on 4c9e10e, beside the rehearsal, it took 17, and on
  49bcb47, with the records of this run and the machine otherwise idle, 22
  (``THREADS=8``). The RTL-patch checks (9.4 minutes) and the bench
  (2.8 minutes) take most of it.
