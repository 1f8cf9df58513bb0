.. ============================================================================
.. README.rst  Releases 1.1 and 1.2 as ECOs on routed databases
.. ============================================================================

==========================
Release ECOs
==========================

Release 1.1 corrects two faults of release 1.0 (design review R20 and R21) and
adds a revision field to the ID register. Chip integration holds the views of
release 1.0, so the change is made on the routed database of release 1.0 and
keeps its outline, ports, pins, placement and clock tree. The RTL and the
layout scripts of release 1.0 stay as they were released (commit 8ebe332).

1. Files
========

The files of the change are listed below.

=============================== ==============================================
File                            Content
=============================== ==============================================
``rtl_1v1.patch``               RTL change, applied by ``make eco-rtl`` to a
                                copy of ``releases/1v0/rtl/`` in ``build/eco/src/rtl``
``changes_1v1.eco``             logic change on the routed netlist, by register
                                names, with the reason of each part
``eco_resolve.py``              turns the ECO file into cell and pin edits of
                                the routed netlist of release 1.0
``eco_apply.tcl``               makes the edits with every release 1.0 cell
                                held, places and routes the change, checks the
                                timing of the changed cones and lays fillers
``release_1v0_inputs.sha256``   digests of the files that the layout of release
                                1.0 is built from, written by
                                ``release_digests.sh 8ebe332``
``release_1v0_layout.sha256``   digest of the released routed DEF, as the
                                release sign-off run recorded it
=============================== ==============================================

2. Stages
=========

The stages run in this order, each from ``make``.

================= =============================================================
Target            Work
================= =============================================================
``eco-start``     checks the inputs of release 1.0 against their digests,
                  builds its layout with the frozen flow and checks the routed
                  DEF against the released digest
``eco-synth``     synthesizes the RTL of release 1.1, the reference of the
                  sign-off's equivalence check
``eco-layout``    resolves and applies the ECO file, then runs the flow's final
                  report and GDS merge on ``build/eco``
``eco-views``     builds and reads back the hand-off views of release 1.1 and
                  requires a LEF equal to that of release 1.0
================= =============================================================

Each stage stops with a line that starts with ``ECO ERROR`` where it cannot go
on: an input or the rebuilt layout that differs from the release, a name in the
ECO file that the netlist lacks, a new cell that cannot be placed, a release 1.0
cell that moved, or a changed cone that misses timing after its repair.

3. ECO file
===========

``cell`` adds a cell whose inputs are register outputs, other new cells or the
old D input of a register (``d:``). ``connect`` moves a register input to a new
cell. ``substitute`` replaces a register output by a new signal for every
register input outside a module path. Gates of the routed netlist that feed
registers on both sides are copied, so that the module inside the path keeps
its old signal. This is how the window flag of R20 changes for the register
guards, ``STATE`` and the memory-test guard but not for the clock gates of the
crest factor reduction, with which synthesis shared four gates.

4. Release 1.2
==============

Release 1.2 adds spare cells and revision straps to the routed release 1.1, so
that the next fix can be made in metal alone (specification Section 12). The
ECO of release 1.1 and everything it rests on stay as they are, and release
1.2 is built under ``build/eco2`` in the same way.

=============================== ==============================================
File                            Content
=============================== ==============================================
``rtl_1v2.patch``               revision field from the tie-cell wrapper
                                ``revision_straps``, applied by ``make
                                eco2-rtl`` to a copy of the release 1.1 RTL in
                                ``build/eco2/src/rtl``
``changes_1v2.eco``             the straps and the eight multiplexers of the
                                revision field, and the spare plan: cells of a
                                cluster, tie cell, lattice, reach and spread
``eco2_apply.tcl``              places straps and clusters in free sites with
                                every release 1.1 cell held, routes the new
                                nets, checks the changed cones at both corners
                                and lays fillers
``release_1v1_layout.sha256``   digest of the released routed DEF of 1.1
``release_1v2_layout.sha256``   digest of the released routed DEF of 1.2
                                (commit fa73326, run r12), for the next change
=============================== ==============================================

The ECO file takes three more commands for this change. ``tie NAME TYPE`` adds
a tie cell under its netlist name, ``out:CELL`` names the output of a cell of
the start netlist as a source, and the ``spare`` lines give the plan, which the
resolver passes to the layout script.

===================== =========================================================
Target                Work
===================== =========================================================
``eco2-start``        builds release 1.0 and the ECO of release 1.1 and checks
                      the routed DEF of 1.1 against the released digest
``eco2-synth``        synthesizes the RTL of release 1.2
``eco2-layout``       resolves and applies ``changes_1v2.eco``, runs the flow's
                      final report and GDS merge on ``build/eco2``, and writes
                      the spare inventory (``scripts/spare_inventory.py``),
                      which fails where a logic cell lies beyond the reach of
                      every complete cluster, an unused spare is not tied in
                      its own cluster, a used one drives nothing or a strap
                      pair that is not recorded as apart stands farther apart
                      than 6.2 um. The frozen exception must then name exactly
                      the tied spare flops (``scripts/spare_frozen.py``)
``eco2-spare-list``   writes the tied spare flops of the inventory into
                      ``signoff/spare_flops_1v2.toml``, which the sign-off
                      configuration of 1.2 includes as the frozen exception
``eco2-views``        builds and reads back the hand-off views of release 1.2
                      with the two spare tables, and compares the LEF with that
                      of 1.1 (``scripts/lef_compare.py``)
===================== =========================================================

The stage stops with a line that starts with ``ECO ERROR`` where release 1.1
is not rebuilt as released, a name is missing, a spare lands farther from its
site than the plan's spread, a release 1.1 cell moved, the changed cones miss
timing, the reach is not met or the LEF differs beyond the antenna areas of
rerouted wires. ``make eco2-bad-cases`` sees it stop on a spread of 1 um, the
inventory fail on a spare flop clocked by a ``clk`` leaf and on a strap moved
from its pair, the exception check fail on a spare flop that the inventory no
longer finds tied, the clock report count the clocked spare flop as a design
flop, and the LEF comparison fail on a moved pin shape. ``make
eco2-handoff-bad`` sees the hand-off SDC check fail on a spare flop whose clock
pin is on a net that is neither a clock nor a tie.

5. Edit after release
=====================

The ECO scripts of both releases were changed once after release, by commit
160fbd2 (design review R38). Release 1.1 was released at commit e222185 and
release 1.2 at commit fa73326. Before the edit, ``eco_apply.tcl`` and
``eco2_apply.tcl`` extracted the parasitics for the cone check with an option
of the router's own, in files outside ``tools/``. Both now call the procedure
``eco_extract`` of ``tools/eco_route.tcl``, which runs the same extraction
with the same rules file. Three lines changed, two in ``eco_apply.tcl`` (the
check and its repeat after a repair) and one in ``eco2_apply.tcl``, and no
other line of the released scripts.

The extraction feeds only the timing check of the changed cones. The edits,
the placement and the routing come before it, and the repair after it runs
only when a cone misses its margin, which neither release did. The routed
DEF could therefore change only if the extraction had changed the cone slack
enough to start a repair. The rebuilds made with the edited scripts are
listed below.

=========================== ================================================= =============================
Rebuild                     Result                                            Source
=========================== ================================================= =============================
Release run on a clean      releases 1.0, 1.1 and 1.2 rebuilt, each equal to  run record r13
checkout of d68b53a         its released DEF
Continuous integration on   24 of 24 checks passed, among them the rebuilt    run record r13
d68b53a                     1.0 and 1.1 held to their released digests
Main checkout at 93f2edb,   every digest of 1.0, 1.1 and 1.2 matched          ``sha256sum -c`` below
2026-12-21
=========================== ================================================= =============================

On the rebuild of 2026-12-21 the cone checks printed setup 1.570 ns and hold
0.297 ns for release 1.1 and setup 1.509 ns and hold 0.332 ns for release 1.2,
the figures of run records r11 and r12, so no repair ran. The digests were
then checked from the main checkout::

    $ sha256sum -c eco/release_1v2_layout.sha256
    build/eco2/layout/6_final.def: OK
    $ sha256sum -c eco/release_1v1_layout.sha256
    build/eco/layout/6_final.def: OK
    $ sha256sum -c eco/release_1v0_layout.sha256
    build/layout/6_final.def: OK

Note that ``make`` holds the rebuilt 1.0 and 1.1 to their digests in
``eco-start`` and ``eco2-start``, but no stage checks the routed DEF of 1.2
against ``release_1v2_layout.sha256``. Continuous integration therefore
shows the edit of ``eco_apply.tcl`` harmless, and the edit of
``eco2_apply.tcl`` rests on the release run of r13 and on the check above.

6. Metal-only trial
===================

The metal-only procedure of integration notes Section 10 is tried on copies of
the routed last release, and no release is made from them. ``make trial``
starts from the rebuilt release, whose routed DEF must equal its released
digest, and makes two copies under ``build/trial``. The files are listed
below.

======================= ======================================================
File                    Content
======================= ======================================================
``metal_trial.tcl``     the change on a copy of the routed database: mode
                        ``revision`` moves the straps of every ``ID`` bit
                        that differs from ``TRIAL_REVISION``, mode
                        ``spare_clock`` puts one spare flop on the ``clk``
                        leaf that the cluster table names; only the nets
                        whose pins change are routed again, and DEF, GDS and
                        netlist are written
``trial_config.py``     the sign-off configurations of each copy, written from
                        the release's with the rebuilt release as frozen
                        start, and the design description of the revision
                        copy with ``+revision=N`` on every bench run
``trial_verdicts.py``   the verdicts of the sign-off runs against the expected
                        ones
======================= ======================================================

The copies and their checks are given below. Every sign-off run has an output
folder of its own, ``build/trial/so_NAME``.

============================== ================================================
Copy and configuration         Check and expected verdict
============================== ================================================
``revision``                   frozen, the bench on the synthesized and routed
                               netlists (gatesim), DRC and LVS, all pass
``spare_clock``, no exception  frozen fails on ``clock_tree`` alone, naming the
                               clocked flop
``spare_clock_except``         frozen passes with exactly the spare flops that
                               the inventory lists as used and clocked
============================== ================================================

The target passes only when every verdict is as expected, and ``make
trial-bad`` then sees the script stop on a revision that the start already
holds and the verdicts fail against wrong expectations. The RTL of the
revision copy is the release RTL with the ``REVISION`` parameter of
``revision_straps`` set anew, synthesized into ``build/trial/synth``. The
frozen checks of the released configurations run as well and must pass.

``TRIAL_FROM=1v2`` (the default) starts from release 1.2 and sets revision 3,
``TRIAL_FROM=2v0`` starts from the rebuilt release 2.0 under ``build/r20/r2``
and sets revision 4, and ``TRIAL_FROM=2v1`` starts from release 2.1 under
``build/r2`` and sets revision 5. ``make signoff`` runs the last. The ``TRIAL_START_`` variables of ``mk/trial.mk`` point the trial
at another copy of a release.
