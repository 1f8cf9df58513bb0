.. ============================================================================
.. r15_metal_trial.rst  Metal-only procedure tried on release copies
.. ============================================================================

r15 Metal-only trial
====================

The metal-only procedure of integration notes Section 10 was tried on copies
of the routed release 1.2, as design review R39 asks, and then on copies of
release 2.0 as built. One copy sets the next revision by the revision straps
alone, and the other puts one spare flop on a ``clk`` leaf. No release was
made. The run on release 1.2 started from the release 1.2
rebuilt on the main checkout at commit 93f2edb (routed DEF c38f5292, equal to
``eco/release_1v2_layout.sha256``) and copied into the build folder of the
trial. The copies and their sign-off runs were made by ``make trial-copies``
and ``make build/trial/verdicts.txt``, the two parts of ``make trial``, with
``TRIAL_START_RESULTS=build/start_1v2 TRIAL_START_LAYOUT=build/start_1v2`` on
four threads. They took about 1 minute for both copies and their GDS, and
the sign-off runs took the time that each verdict below gives. The verdicts were::

    PASS  build/trial/so_revision_frozen: frozen PASS, 11 of 11 items passed (...), as expected
    PASS  build/trial/so_revision_bench: gatesim PASS, 22 of 22 items passed, as expected
    PASS  build/trial/so_revision_decks: drc PASS, 3 of 3 items passed, as expected
    PASS  build/trial/so_revision_decks: lvs PASS, 12 of 12 items passed, as expected
    PASS  build/trial/so_clock_frozen: frozen FAIL, 10 of 11 items passed (...), as expected
    PASS  build/trial/so_clock_excepted: frozen PASS, 12 of 12 items passed (...), as expected
    TRIAL PASS: all 6 verdicts as expected

Cause
-----

Integration notes 10.5 let a change that clocks a spare flop rewrite
``signoff/spare_flops.toml``, the exception file that the configuration of
release 1.2 includes, and ``scripts/spare_frozen.py`` refuses a name that is
not tied. Such a change could not pass, and it would have broken the
sign-off of release 1.2 itself (R39). The revision wires of integration notes
10.4 had been worked out from the DEF but never routed.

Fix
---

``eco/metal_trial.tcl`` makes the change on a copy of the routed database and
routes only the nets whose pins change. ``eco/trial_config.py`` writes each
copy's own configuration from the release's, with the routed DEF of the
rebuilt release as frozen start, ``base_layers`` kept, and an exception taken
from the inventory of the changed layout: every spare flop listed as used with
a net on its clock input. The configurations of releases 1.1 and 1.2 are only
read. The spare inventory now reads the strap in use from the routed wiring,
since it took it from the ECO file and failed on the moved bit (``FAIL ID bit
8: u_regport.u_control.u_revision.u_low_0 does not drive eco_revision_0/A1``
on the first copy).

Changes
-------

The revision copy moved ``ID`` bit 8 from ``u_low_0`` to ``u_high_0``, which
abut in one row. The spare copy took cluster ``c25``, whose nearest ``clk``
leaf has the closest sink in the cluster table (4.6 um), and wired
``spare_c25_dfrbp_1_a`` to it. The script printed::

    start revision: 2, target revision: 3
    ID bit 8: u_regport.u_control.u_revision.u_low_0_net moved from u_low_0 to u_high_0
    routed revision: 3
    cells added, moved or removed: 0

    cluster spare_c25: leaf clknet_leaf_0__00261_, driver sg13g2_buf_8, gate u_carrier[2].u_channel.u_cg_nco.u_cell, 7 loads, nearest sink 4.6 um
    spare flop spare_c25_dfrbp_1_a: CLK on clknet_leaf_0__00261_, D on its own Q (spare_c25_dfrbp_1_a_q), RESET_B on spare_c25_tiehi_a_net
    cells added, moved or removed: 0

The routed wire of each net whose pins changed is given below. It was counted
by the script of commit cabdf06, run again on the same start, which wrote the
same DEFs as the judged copies.

=============================================== =========== ==========
Net                                             Before (um) After (um)
=============================================== =========== ==========
``u_regport.u_control.u_revision.u_low_0_net``  80.88       77.28
``clknet_leaf_0__00261_``                       84.22       102.77
``spare_c25_dfrbp_1_a_q``                       none        13.70
``spare_c25_tiehi_a_net``                       none        7.20
``spare_c25_tie_a_net``                         70.78       63.81
``spare_c25_tie_c_net``                         46.30       45.97
``spare_c25_tie_d_net``                         78.24       77.82
=============================================== =========== ==========

For bit 8 the inventory of the copy gives Metal2 22.7 um, Metal3 13.4 um and
Metal4 41.2 um, against 24.4, 15.3 and 41.2 um in the release. The router
removed the Via1 on ``u_low_0``, the 4.62 um of Metal2 below it and its Via2,
added a Via1 on ``u_high_0`` at (675.36, 636.30), 2.94 um of Metal2 and a
Via2, and shortened the Metal3 by 1.92 um, so the change left no open end.
Global routing reported no overflow and the router no violation on either
copy.

The timing of the leaf, from the same run after the router's extraction at
both corners and without the sign-off's derate, is given below.

======================================== ========== ========== ==========
Paths                                    Before     After      Change
======================================== ========== ========== ==========
hold into the leaf's seven registers     0.173 ns   0.171 ns   -2 ps
setup from the leaf's seven registers    4.318 ns   4.317 ns   -1 ps
hold of the new flop's own path          none       0.089 ns
======================================== ========== ========== ==========

Integration notes 10.6 estimate 1.3 ps for a x8 driver and 18.55 um of new
wire.

Sign-off verdicts
-----------------

Each run had an output folder of its own. The frozen check of the revision
copy::

    PASS  frozen       11 of 11 items passed, 88 s

Its figures were cells_added 1, cells_removed 1, cells_moved 0 and
nets_rerouted 1. The check counts only cells with a signal connection, so
the tie-high cell that now drives the bit counts as added and the tie-low
cell that no longer does as removed. Both stand where they stood.

The bench on the synthesized netlist of the revision 3 RTL and on the routed
netlist of the copy, with ``+revision=3`` on every run::

    PASS  gatesim      22 of 22 items passed, 148 s

The compiled bench of the routed netlist was then run once by hand with
``+test=tables +revision=2``, and failed on the ``ID`` read, so the check does
see the revision::

    ERROR cycle 58: tables, registers after reset: ID reads 50430304, revision 2 expected
    BENCH FAIL

DRC, with the kit's main and extra rules, and LVS of the revision copy::

    PASS  lvs          12 of 12 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 3775 s
            pass deck: ran 862 KLayout rules; markers in .../trial/so_revision_decks/drc
            note: density was not checked

LVS compared 231,980 instances, 49,305 nets and 158 ports. The SRAM macros
are black boxes to both checks.

The spare copy without an exception, and with the exception that the
inventory gave::

    FAIL  frozen       10 of 11 items passed, 87 s
            fail clock_tree: 1 changes: spare_c25_dfrbp_1_a (was on spare_c25_tie_a.L_LO, is on clkbuf_leaf_0__00261_.X)

    PASS  frozen       12 of 12 items passed, 77 s
            note: clock_tree: frozen.except allows 1 changes

The excepting configuration holds ``except = ["spare_c25_dfrbp_1_a"]`` and a
reason that names the flop and its leaf. The frozen figures of the spare copy
were cells_added 1, cells_moved 0 and nets_rerouted 6, the six nets of the
table above. The inventory of that copy passed with two used spares, the flop
and the tie-high cell, and 119 tied spare flops.

The trial only reads the configurations of releases 1.1 and 1.2. Their
frozen checks, run afterwards on the same build with the rebuilt releases
copied from the main checkout (each DEF equal to its released digest), still
passed::

    PASS  frozen       13 of 13 items passed, 77 s        (signoff/pollack_cfr_1v2.toml, release 1.2)
    PASS  frozen       6 of 6 items passed, 82 s          (signoff/pollack_cfr_1v1.toml, release 1.1)

The configuration of release 1.2 was renamed from ``pollack_cfr.toml`` to
``pollack_cfr_1v2.toml`` while the run was open, and passed under both names.
``make trial-bad`` then saw the script stop on the start revision and the
verdicts fail against wrong expectations::

    TRIAL ERROR: the start layout already holds revision 2
    TRIAL FAIL: 3 of 3 verdicts not as expected
    PASS  the trial script and its verdicts stop on their broken inputs

The same script also set revision 6 on another copy of release 1.2, by hand
and with no sign-off run, to see a pair that is not side by side. It moved
bit 10 from ``u_low_2`` to ``u_high_2``, 11.4 um apart. The router moved the
Metal2 riser of the net to the new strap (22.26 um instead of 20.37 um) and
shortened its Metal3 from 15.84 to 6.24 um, so the bit's wire went from 37.47
to 29.76 um.

The judged copies were made with the script of commit bab8529. The script of
commit 263ab09, which also handles the dont_touch straps and the load-free
strap nets of release 2.0, writes byte-identical DEFs and netlists for both
copies of release 1.2.

Release 2.0 as built
--------------------

The routed release 2.0 appeared in the main checkout's build (``build/r2``)
while this run was open, first without spare cells and with its strap pairs
521 to 914 um apart (routed DEF 924fdedc), then with its 64 spare clusters and
every strap pair side by side (routed DEF 038aef8d), after the spare and strap
hooks reached main (merge 9a41e31). No digest of a released 2.0 exists, so the start was taken as
built.

On the first layout the revision copy alone was tried, by hand with
``TRIAL_REVISION=4``. It set revision 4 and passed its frozen check (11 of 11
items) and the bench on both netlists with ``+revision=4`` (22 of 22 items,
455 s on one core), but the nets of bits 8, 9 and 10 grew from about 2 um to
521, 625 and 910 um, which is no metal-only change that chip integration
could take. The script needed two corrections there, both committed: the
straps of 2.0 are held with dont_touch, and the unused strap of a pair sits on
a net with no load.

On the second layout the targets of ``make trial TRIAL_FROM=2v0`` but DRC and
LVS made both copies and their runs (see below)::

    trial start: build/start_2v0b/6_final.def taken as built, with no released digest (038aef8d)
    start revision: 3, target revision: 4
    ID bit 8: _01358_ moved from u_high_0 to u_low_0
    ID bit 9: _01378_ moved from u_high_1 to u_low_1
    ID bit 10: _01463_ moved from u_low_2 to u_high_2
    routed revision: 4
    cells added, moved or removed: 0

    cluster spare_c58: leaf clknet_leaf_26__00311_, driver sg13g2_buf_2, gate u_cfr.u_scaler.u_cg_scale.u_cell, 4 loads, nearest sink 7.0 um
    cells added, moved or removed: 0

The revision change on release 2.0 is given below, per bit, from the script
and from the spare inventory of the start and of the copy.

====== ========= ============= ============= ==============================
ID bit Pair (um) Wire before   Wire after    By layer, after (before)
                 (um)          (um)
====== ========= ============= ============= ==============================
8      3.5       6.50          3.33          Metal2 1.3 (0.7), Metal3 1.9
                                             (5.8)
9      3.5       3.36          6.96          Metal2 7.0 (3.4)
10     3.7       14.00         10.08         Metal2 7.2 (8.4), Metal3 2.9
                                             (5.3)
====== ========= ============= ============= ==============================

The spare copy put ``spare_c58_dfrbp_1_a`` on a leaf with a x2 driver. The
leaf grew from 49.44 to 65.00 um, hold into its four registers went from 0.190
to 0.182 ns and setup from them from 2.207 to 2.184 ns, and the flop's own
path had a hold slack of 0.094 ns. Integration notes 10.6 estimate 0.9 x (0.145
x 15.56 + 3.0) = 4.7 ps for this leaf, against 8 ps of hold and 23 ps of
setup slack lost. The
inventory of each copy passed, with 127 tied spare flops on the spare copy.
The verdicts were::

    PASS  frozen       11 of 11 items passed, 78 s        (revision 4)
    FAIL  frozen       10 of 11 items passed, 75 s        (spare flop, no exception)
            fail clock_tree: 1 changes: spare_c58_dfrbp_1_a (was on spare_c58_tie_a.L_LO, is on clkbuf_leaf_26__00311_.X)
    PASS  frozen       12 of 12 items passed, 84 s        (spare flop, except = ["spare_c58_dfrbp_1_a"])
    PASS  gatesim      22 of 22 items passed, 184 s       (revision 4, +revision=4)
    TRIAL PASS: all 4 verdicts as expected                (eco/trial_verdicts.py on these four)

The frozen figures were cells_moved 0 on both copies, with nets_rerouted 4
on the revision copy and 7 on the spare copy, one neighbour more than the
changed nets in each.

Release 2.0 in its release run
------------------------------

``make signoff`` now runs ``make trial TRIAL_FROM=2v0`` to its end beside the
sign-off. In the release run r17 the start was held to the digest of release
2.0, and the copies and their figures equalled those above. The revision copy
passed DRC with the kit's main and extra rules (862 rules, no marker,
6,534 s) and LVS (12 of 12 items, 232,460 instances, 49,412 nets and 158
ports), and all nine verdicts were as expected, those of the released
configurations of 2.0, 1.2 and 1.1 among them (``TRIAL PASS``). Run record
r17 gives the lines.

Not run
-------

No sign-off timing, antenna, power or equivalence run was made on any copy,
and no LEF was rebuilt. The spare copies had no DRC or LVS run, and their
flops have no logic behind them. On release 1.2 only bit 8 was moved, since
its pairs of bits 9 to 15 are apart.
