.. ============================================================================
.. runs.rst  Table of layout and synthesis runs
.. ============================================================================

Runs
====

Each row is one run that decided something, and its record is the file named
in the first column. Slack is setup at the slow corner and hold at the fast
corner. Area is standard-cell area without the macros. A dash marks a figure
that the run did not reach.

=================== ======= ========== ========= ======== ======== ======== ===== ==========
Run                 Commit  Stage      WNS (ns)  TNS (ns) Hold     Overflow DRC   Area (um2)
=================== ======= ========== ========= ======== ======== ======== ===== ==========
r01_first_synthesis 90ca581 synthesis  -1.12 est -161     -        -        -     602,297
r02_placement       f037e48 placement  +0.26     0        -        -        -     697,118
r03_first_signoff   affe530 sign-off   +0.428    0        +0.079   0        0     722,429
r04_signoff_pass    8948dd8 sign-off   +0.428    0        +0.079   0        0     722,429
r05_idle_power      8948dd8 power      -         -        -        -        -     -
r06_sram_taps       8c43c7d sign-off   +0.387    0        +0.085   0        0     724,336
r07_signoff_pass    df42df4 sign-off   +0.453    0        +0.085   0        0     722,594
r08_second_review   e3e07e6 sign-off   +0.388    0        +0.065   0        0     731,296
r09_closure         48292c5 sign-off   +0.388    0        +0.065   0        0     731,296
r10_release         8ebe332 release    +0.451    0        +0.060   0        0     731,533
r11_eco             e222185 release    +0.449    0        +0.060   0        0     731,708
r12_spares          fa73326 release    +0.449    0        +0.060   0        0     748,634
r13_full_deck       d68b53a release    +0.449    0        +0.060   0        0     748,634
r14_power           fa73326 power      -         -        -        -        -     -
r15_metal_trial     bab8529 trial      -         -        -        0        0     748,634
r16_power_layout    47038b9 routed     +0.529    0        +0.056   -        -     -
r17_release         e000d9f release    +0.529    0        +0.056   0        0     746,729
r18_release         c190635 release    +0.255    0        +0.078   0        0     746,038
=================== ======= ========== ========= ======== ======== ======== ===== ==========

The r01 figures are those of four carriers, from the synthesis report with
ideal clocks and fan-out wires. From r03 on, slack and area come from the
sign-off command on the routed layout, where global routing reported no
overflow and the router no violation. r05 compares power of the r04 layout with
two trial layouts and chose the clock-tree change that r06 and r07 sign off.
r08 is the layout after the RTL change for the second design review, built
from a clean checkout. r09 signs the same layout off again with the frozen
outline among the limits, and reads its worst paths and clock skew. r10 is
release 1.0, with the unloaded clock buffers removed, signed off from a clean
checkout with the release bars. r11 is release 1.1, a logic ECO of 18 cells on
the routed r10 layout, rebuilt from the frozen RTL and scripts and checked
against the released DEF, signed off from a clean checkout with the release
bars and a frozen table. r12 is release 1.2, 960 spare cells and the revision
straps added by ECO to the routed r11 layout, rebuilt from the scripts of
releases 1.0 and 1.1 and checked against both released DEFs, signed off from a
clean checkout with the release bars and a frozen table; its area includes the
spares.

r13 judged the layout of release 1.2, unchanged, with the scripts of d68b53a:
the release run from a clean checkout, the kit's whole DRC deck (862 rules, no
marker) and power, IR drop and current density at the slow, typical and fast
corners. Its DRC column counts both the main rules of the release run and the
whole deck.

r14 breaks the power of release 1.2 down by unit, class of cell and clock
gate at the typical corner, ranks the clock pulses that load no new value,
and gives the power ratios over the gap-free part of the steady window. The
layout is not changed.

r15 tried the metal-only procedure on two copies of the rebuilt release 1.2
and made no release: revision 3 set by the straps alone, and one spare flop
put on a ``clk`` leaf, each judged by sign-off configurations of its own. Its
DRC column is that of the revision copy, and its area is that of release 1.2,
since no cell was added, moved or removed. The same was then tried on
release 2.0 as built, without DRC and LVS. No timing sign-off ran on the
copies.

r16 is the first routed layout of release 2.0, with the power changes of the
RTL and a clock tree of x2 and x4 buffers chosen from estimates after the
tree. Its slack comes from the sign-off's timing checks alone, and its power
from the power ratios and breakdown at the typical corner.

r17 is release 2.0, built from its RTL to GDS on a clean checkout with the
spares and straps placed by the flow, with the slack and power of r16, and
signed off with the release bars and a frozen table on the rebuilt
release 1.2. Its DRC column counts both the main rules of the release run and
the kit's whole deck. Its area includes the spares.

r18 is release 2.1, release 2.0 with two faults of its RTL mended, built
anew from its RTL to GDS on a clean checkout by the flow of release 2.0, and
signed off with the release bars and a frozen table on the rebuilt release
2.0. Its slack comes from the sign-off, its DRC column counts both the main
rules of the release run and the kit's whole deck, and its area includes the
spares.
