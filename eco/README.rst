.. ============================================================================
.. README.rst  Release 1.1 as an ECO on the routed release 1.0
.. ============================================================================

==========================
Release 1.1 ECO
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
                                copy of ``rtl/`` in ``build/eco/src/rtl``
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
