.. ============================================================================
.. runs.rst  Table of layout and synthesis runs
.. ============================================================================

Runs
====

Each row is one run that decided something, and its record is the file named
in the first column. Slack is setup at the slow corner. Area is standard-cell
area without the macros. A dash marks a figure that the run did not reach.

=================== ======= ========== ========= ======== ====== ======== ===== ==========
Run                 Commit  Stage      WNS (ns)  TNS (ns) Hold   Overflow DRC   Area (um2)
=================== ======= ========== ========= ======== ====== ======== ===== ==========
r01_first_synthesis 90ca581 synthesis  -1.12 est -161     -      -        -     602,297
r02_placement       f037e48 placement  +0.26     0        -      -        -     697,118
=================== ======= ========== ========= ======== ====== ======== ===== ==========

The r01 figures are those of four carriers, from the synthesis report with
ideal clocks and fan-out wires. The r02 area is the placed standard-cell area
with scan flops and repair buffers (59% of the core with the macros).
