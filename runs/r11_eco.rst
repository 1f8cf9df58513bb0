.. ============================================================================
.. r11_eco.rst  Release 1.1, a logic ECO on the routed release 1.0
.. ============================================================================

r11 Release 1.1
===============

Release 1.1 corrects two faults of release 1.0 that the review of the released
design found (R20, the window length written between the last slot's release
and its write-back, and R21, a peak judged from the state frozen when the
search clock stopped) and adds a revision field to ``ID``. Chip integration
holds the views of release 1.0, so the change was made as an ECO on its routed
database. The RTL change is ``eco/rtl.patch`` on the frozen RTL, and the
layout change is ``eco/changes_1v1.eco``, applied by ``make eco-layout``.

Release 1.0 rebuilt
-------------------

``make eco-start`` checks the 61 files that the layout of release 1.0 is built
from against their digests at commit 8ebe332, builds the layout with the
frozen flow, and checks the routed DEF against the digest that the release
sign-off run recorded. The rebuilt DEF was equal to the released one on the
main checkout (eight threads) and in a clean clone on four threads (1 min
44 s), so every r10 figure of the layout still holds for the start database.

The ECO file
------------

A first attempt compared the synthesized netlists of the two releases cone by
cone. Synthesis maps the whole design anew, and 3,965 register inputs had a
new structure although only a few of them have a new function, so that
approach was dropped. The ECO file gives the change by register names
instead, derived from the RTL difference, and the sign-off's equivalence check
and a full equivalence proof hold it to the RTL. It has three parts:

========= ============================================================= ======= ==========
Part      Change                                                        New     Inputs
                                                                        cells   moved
========= ============================================================= ======= ==========
R20       window flag of the guards, ``STATE`` and the memory-test      5       4
          guard: OR of the held-slot flag, apply pending and write-back
          pending, for every register input outside the crest factor
          reduction. Four gates that synthesis shared with the crest
          factor reduction's clock enables are copied.
R21       restart of the search clock (``search_enable`` and not        5       3
          ``search_was_on``) clears ``candidate`` in frame phase 0 and
          masks ``peak_q`` and ``excess_en_q``
ID        a completed, unrefused read of address 0 sets read data bit   8       1
          8 (revision 1 in bits 15:8)
========= ============================================================= ======= ==========

``eco_resolve.py`` turns the file into 91 cell and pin edits of the routed
netlist. For R20 it walks the 618 gates that the held-slot flag reaches and
finds that only four of them feed register inputs on both sides. The ECO
adds no register, so no scan chain or clock-tree sink changes.

The stage
---------

``eco/eco_apply.tcl`` holds all 47,632 start cells fixed, makes the edits,
and lets the router's incremental session place the 18 new cells beside their
loads and route the changed nets to the end (overflow 0, no violation). The
changed cones then meet setup by 1.570 ns and hold by 0.297 ns at their worst
corner, so the repair step had nothing to do. Fillers are laid again (90 of
release 1.0 gave way to the new cells, 40 fill the gaps beside them), and the
flow's final report and GDS merge run on ``build/eco``. The stage takes about
30 s to the routed database and 2 minutes with the GDS.
``make eco-bad-cases`` sees it stop on an ECO file that names a missing
register and on a setup margin of 3 ns that the changed cones cannot reach,
where the repair of the new cells runs and fails as it should.

The sign-off's ``frozen`` check compared the result with the rebuilt DEF of
release 1.0::

    PASS  frozen       6 of 6 items passed
    cells_added 18, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 60

Ports, pins, pin order, outline, placement and clock tree are kept. The 60
rerouted nets are the 18 new nets, 34 nets whose pins changed, and 8
neighbours that the router moved to make room, among them one clock leaf net
(``clknet_leaf_59_clk``).

Sign-off
--------

The record run on the main checkout (run ``so_r11rec``, eight threads, 13
minutes) gave the following::

    PASS  frozen       6 of 6 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  rtl          7 of 7 items passed, 551 s
    PASS  drc          3 of 3 items passed, 784 s
    PASS  lvs          12 of 12 items passed, 793 s
    SIGNOFF PASS pollack_cfr: 30 passed; not applicable: rebuilt, levels, faults, record

The release run, from a clean checkout of e222185 with ``make signoff
THREADS=8 SIGNOFF_ARGS=--release``, rebuilt release 1.0 and found its inputs
and routed DEF equal to the release, applied the ECO (the same DEF digest as
on the main checkout and in the CI clones on four threads), and gave::

    release 1.0 rebuilt: inputs and routed DEF equal the release
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pollack_cfr: 31 passed; not applicable: rebuilt, levels, faults
    LEF of release 1.1 equals that of release 1.0

The report marks the run as a release with nothing left out. The whole make
took 52 minutes and ended with exit 0, and the project's own
scripts on the same build gave the following::

    VIEWS CHECK PASS
    equivalence: equivalent (exit 0), scan_en held at 0 (about 11 minutes)
    SCAN SHIFT PASS: 8 chains of 728, 728, 727, 728, 727, 728, 727, 91 flops shift bit for bit (2 s)
    FOUR STATE PASS: sym_frame, iq_valid, iq_data, reg_ack, bist_done and bist_fail known after reset, reg_rdata known while reg_ack is high (0 s)
    POWER RATIOS PASS: idle 12.62%, two_gmsk 47.63% of full load (366 s)
    CLOCK REPORT PASS  95.4% of flops gated
    PASS  the ECO stage stops on both broken inputs
    BENCH FROZEN PASS: on release 1.0 exactly R20:tables R21:clip_off fail (33 s)
    BENCH ERRATA PASS: every workaround passes on releases 1.0 and 1.1, and without it fails on 1.0 (52 s)

The activity monitor passed every run, and failed as it should on each of the
six patched copies, and every broken input of the own checks failed with its
expected message. Continuous integration (``.ci/run`` in another clean clone,
empty ``HOME``, four threads) passed on the same commit: 20 checks in 15
minutes. A first release run on 55a476c, before the workaround runs and the
interface's edge table were added, had passed in the same way (44 minutes,
CI 19 checks in 12 minutes).

On the main checkout, with other runs beside it, the equivalence proof of the
routed netlist against the RTL of release 1.1 (``make eco-equivalence``) took
21 minutes::

    equivalent (exit 0), scan_en held at 0

The worst setup path is the same CIC third-integrator path as in r10 and lost
2.3 ps. Its data cells are unchanged. The launch clock arrives 2.1 ps later
because the load of ``clkbuf_leaf_14_clk`` rose by 1.9 fF beside the new
wires. The next three paths are those of r10, within 1.4 ps. The worst fast
hold path (``scan_in[0]``) gained 0.1 ps.

Views
-----

The LEF of release 1.1 is byte for byte that of release 1.0 (``make
eco-views``). The Liberty models and hand-off SDC were rebuilt and read back
as in r10, and ``scripts/views_compare.py`` compared them with those of
release 1.0. No arc or pin was added or removed. Clock-to-output arcs moved
by at most 2.2 ps. The largest change is 10.4 ps on the setup and hold
constraint of ``reg_wdata[22]`` at the slow corner, and the output pin
capacitance of ``reg_rdata[29]`` rose by 1.5 fF. Both lie beside nets that the
ECO rerouted in the register port; the cause was not traced further. The SDC
numbers moved by at most 0.2 ps.

Figures of r10 and r11
----------------------

The table below was made by ``scripts/figures_table.py`` from the release
runs of r10 and r11. The bench figures changed because the runs
now hold the new cases.

.. include:: r11_figures.rst

Failed on the way
-----------------

* The first ECO gave each new cell and its output net the same name, which the
  sign-off's netlist reader refused. Nets now end in ``_net``.
* Continuous integration failed twice on a clean clone: the sign-off's
  function checks ran before the RTL copy of release 1.1 existed, and its
  equivalence check before release 1.1 was synthesized. CI now makes both
  first.
* The hand-off SDC check refused views whose GDS the named sign-off run had
  not judged: the layout had been rebuilt after that run. The check was right,
  and the views were made again against the record run.
