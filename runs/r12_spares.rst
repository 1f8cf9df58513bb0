.. ============================================================================
.. r12_spares.rst  Release 1.2, spare cells and revision straps by ECO
.. ============================================================================

r12 Release 1.2
===============

Release 1.2 adds spare cells and metal-configurable revision straps to the
routed release 1.1, so that the next fix can be a change of metal alone, and
judges power and IR drop at full load. The RTL change is
``eco/rtl_1v2.patch`` on the RTL of release 1.1, and the layout change is
``eco/changes_1v2.eco``, applied by ``make eco2-layout`` to the rebuilt release
1.1 (specification Section 12, ``eco/README.rst``).

Release 1.1 rebuilt
-------------------

``make eco2-start`` builds release 1.0 from the frozen RTL and scripts, checks
it against its released DEF, applies the ECO of release 1.1 and checks the
routed DEF against the digest of the release 1.1 run (e0c7db9c)::

    release 1.0 rebuilt: inputs and routed DEF equal the release
    release 1.1 rebuilt: routed DEF equals the release

The whole rebuild took 2 minutes on eight threads, so every r11 figure of the
layout holds for the start database.

The ECO in short
----------------

============================ ======================================== =======
Part                         Change                                   Cells
============================ ======================================== =======
Revision straps              a tie-high and a tie-low cell for each   16
                             of ``ID`` bits 15:8, 8 with an open
                             output
Revision multiplexers        bit N of the read data takes the strap   9
                             when a read of ``ID`` completes, the
                             read condition of release 1.1 through a
                             buffer
Spare clusters               60 clusters of 16 spares and 4 tie-low   1,200
                             cells
============================ ======================================== =======

No release 1.1 cell moved, and no register was clocked or stitched anew. The
changed cones met setup by 1.509 ns and hold by 0.332 ns at their worst
corner. The stage takes about 35 s to the GDS, the spare inventory included.

The spare count by type, from ``scripts/spare_inventory.py`` on the routed
DEF, is given below.

================== ====== ================== ======
Type               Cells  Type               Cells
================== ====== ================== ======
``sg13g2_inv_2``   120    ``sg13g2_mux2_1``  60
``sg13g2_nand2_1`` 120    ``sg13g2_a21oi_1`` 60
``sg13g2_nor2_1``  120    ``sg13g2_o21ai_1`` 60
``sg13g2_and2_1``  60     ``sg13g2_buf_8``   60
``sg13g2_or2_1``   60     ``sg13g2_dfrbp_1`` 120
``sg13g2_xor2_1``  60     ``sg13g2_tiehi``   60
================== ====== ================== ======

These are 960 spares, 2.01% of the 47,667 logic cells of the routed layout,
and 240 tie-low cells. Every cluster holds the plan. The worst reach is
145.9 um (from ``rebuffer4536`` to cluster ``c20``) against the limit of
150 um, the largest cluster radius 54.7 um and the largest distance of a spare
from its site 75.1 um (a flop). The nearest clock leaf with room for a spare
flop lies at most 208.5 um from a cluster's centre.

.. image:: pollack_cfr_spares.png
   :width: 100%

*Spare clusters (red) on the routed layout, with the cell outlines, Metal5 and
TopMetal1.*

Finding the lattice
-------------------

The plan of Section 12 took four ECO runs, each judged at the placement of the
clusters (the ECO takes 30 s):

1. Sites on the edges of the band between the macro rows fell on the macros'
   edges and were left out (46 clusters), and sites in the keep-outs in front
   of the macros' pins lay up to 45 um from their cells: 271 spares beyond a
   spread of 25 um.
2. With the band taken between the keep-outs, the south-east site of the row
   below the band lay beside the apply-window macro, where no row remains, and
   its cells landed up to 161 um away. Sites within 5 um of a macro's side are
   now left out.
3. With 58 clusters and a spread of 80 um (the flops need a gap of 29 sites,
   which dense regions lack), the inventory failed on one cell, the clock root
   buffer ``clkbuf_0_clk`` in the channel between the NCO macros, at
   158.3 um. Each channel between macros that holds logic now gets a site at
   its mouth (two channels, 4 and 3 cells).
4. 60 clusters, worst reach 145.9 um, no spare beyond 80 um.

A fifth run replaced one of three inverters of each cluster by a tie-high
cell, since every core flop holds its reset pin high and a spare flop must
take its reset pin from somewhere. The reach did not change.

Sign-off
--------

The first sign-off of the layout (groups logic, timing, layout, decks and
project) failed two checks::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst eco_id_read/X 9 (at most 8)
    FAIL  frozen       5 of 6 items passed
            fail clock_tree: 120 changes: spare_c00_dfrbp_1_a (added), ...

The read condition of release 1.1 drove its OR gate and the eight new
multiplexers; a buffer now drives the multiplexers. The clock-tree comparison
counts every added flop as a change of the tree, although the spare flops'
clock inputs are tied low and no tree cell or sink changed; the spare flops
are excepted by name in ``[frozen]``, with the reason. The record run on the
main checkout (run ``so_r12rec``, eight threads, about 16 minutes) then gave::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 120 changes
    PASS  electrical   19 of 19 items passed
    PASS  power        4 of 4 items passed
            note: activity is counted from 227238 to 473986 ns of the run's 474507
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS pollack_cfr: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` figures were cells_added 1,157, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 423. The ECO placed 1,225
cells; the 68 that the check does not count are the 60 tie-high spares and the
8 unused straps, the only new cells without a signal connection. Ports, pins,
pin order, outline, placement and the clock tree are kept.

The release run, from a clean checkout of fa73326 with ``make signoff
THREADS=8 SIGNOFF_ARGS=--release``, rebuilt releases 1.0 and 1.1 and found
both equal to their released DEFs, applied the ECO of release 1.2 (DEF digest
c38f5292, the same as on the main checkout and in the CI clone on four
threads), and gave::

    release 1.0 rebuilt: inputs and routed DEF equal the release
    release 1.1 rebuilt: routed DEF equals the release
    PASS  every logic cell within 150 um of a complete cluster
    PASS  frozen       7 of 7 items passed, 322 s
    PASS  drc          3 of 3 items passed, 864 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pollack_cfr: 31 passed; not applicable: rebuilt, levels, faults

The report marks the run as a release with nothing left out. The whole make
took 58 minutes 48 s and ended with exit 0, and the project's own scripts on
the same build gave the following::

    VIEWS CHECK PASS
    PASS  abstracts equal but for 4 antenna areas of wiring inside the block
    CURRENT DENSITY PASS: worst 21.84% of the limit, on Metal1 pins
    equivalence: equivalent (exit 0), scan_en held at 0 (11.5 minutes)
    SCAN SHIFT PASS: 8 chains of 728, 728, 727, 728, 727, 728, 727, 91 flops shift bit for bit (2 s)
    FOUR STATE PASS: sym_frame, iq_valid, iq_data, reg_ack, bist_done and bist_fail known after reset, reg_rdata known while reg_ack is high, ID revision 2 (0 s)
    POWER RATIOS PASS: idle 12.63%, two_gmsk 47.63% of full load (373 s)
    CLOCK REPORT PASS  95.4% of design flops and 93.2% of all flops gated
    PASS  the ECO stage, the inventory and the LEF comparison stop on their broken inputs
    PASS  the ECO stage stops on both broken inputs
    BENCH FROZEN PASS: on release 1.0 exactly R20:tables R21:clip_off fail (44 s)
    BENCH ERRATA PASS: every workaround passes on releases 1.0, 1.1 and 1.2, and without it fails on 1.0 (98 s)

The bench passed every run on the release 1.1 copy (``make bench-1v1``), the
activity monitor passed every run and failed as it should on each of the seven
patched copies, and every broken input of the own checks failed with its
expected message. Continuous integration (``.ci/run`` in another clean clone,
empty ``HOME``, four threads) passed on the same commit: 24 checks in 17
minutes 52 s.

A first release run, on commit 7f88537, had given the same SIGNOFF PASS, and
every own script passed but the comparison of the views with those of release
1.1, which stopped because a clean checkout had built only the LEF of release
1.1, not its models and constraints. ``make eco2-views`` now builds them first
(389aa51), which was seen to work in that clone before the second run.

The worst setup paths are the five of r11, the CIC third integrator and the
16 x 16 multipliers, within 0.4 ps, and the worst fast hold slack is
unchanged (+0.060 ns).

Full-load power, drop and current density
-----------------------------------------

Power and IR drop are now judged over the traffic window of the ``workload``
run (227,238 to 473,986 ns, design review R27):

=============================== ============ ============
Figure                          r11 (whole)  r12 (window)
=============================== ============ ============
Power, typical corner           26.63 mW     45.70 mW
Static IR drop, worst rail      0.091%       0.096%
=============================== ============ ============

The drop hardly rises because its worst point lies in the channel between the
NCO macros (VSS at 820.8, 56.7 um), beside the clock root buffer, which draws
the same current before and during the traffic. ``make current-density`` compared every grid segment and
via of that run with the kit's average DC limits (R28)::

    Metal1     grid   402860 VDD   0.049 mA   0.44 um   0.1124      1 mA/um    11.24%
    Metal1     pins    58580 VDD   0.035 mA   0.16 um   0.2184      1 mA/um    21.84%
    Via1       grid     5113 VDD   0.046 mA    5 cuts   0.0093    0.4 mA/cut    2.32%
    Metal4     pins     4112 VSS   0.056 mA   0.20 um   0.2799      2 mA/um    14.00%
    Metal5     grid     4669 VSS   0.045 mA   2.00 um   0.0226      2 mA/um     1.13%
    TopVia1    grid     5777 VSS   0.076 mA    2 cuts   0.0380    1.4 mA/cut    2.71%
    TopMetal1  grid     6079 VSS   0.500 mA   2.20 um   0.2270     15 mA/um     1.51%
    CURRENT DENSITY PASS: worst 21.84% of the limit, on Metal1 pins

Segments on cell and macro pins are judged at the layer's minimum width, so
their figures are upper bounds.

Equivalence
-----------

``make eco2-equivalence`` proved the routed netlist equal to the RTL of
release 1.2 (10.5 minutes on four threads, main checkout). The verdict lists
every input held at a constant (R25), which is ``scan_en`` alone; no reset or
register-port input was held. Its verdict, in paraphrase::

    The checker reported the two netlists equivalent (exit 0) and its proof
    certificate accepted. Registers were matched freely. The only input held
    at a constant was scan_en = 0, the reference could start in any state,
    glitches on clocks and resets were not looked for (two clocks), the 8
    SRAMs were compared at their pins, and 3 cells that only load a net were
    let off.

Figures of r11 and r12
----------------------

The table below was made by ``scripts/figures_table.py`` from the release
runs of r11 and r12. Power and drop moved because they are now taken over the
traffic window; ``bench_max_cycles`` and the RTL simulation time grew with the
drain trials of R24.

.. include:: r12_figures.rst

Failed on the way
-----------------

* The four lattice runs above, and the fanout and clock-tree failures of the
  first sign-off.
* The 1.1 results folder has no ``6_final.sdc``; the stage reads
  ``6_1_fill.sdc``, as the flow's final report does.
* The first picture script drew the GDS layers with an empty fill, which
  showed nothing but the markers.
* The hand-off SDC check looked up the open outputs of the spares as nets
  (2,176 warnings) and failed on the unclocked spare flops. It now counts
  open outputs apart and allows the spare flops alone, by name, to be
  unclocked.
* The flow's rule for the routed picture took the committed picture as newer
  than the 1.2 DEF; ``make eco2-picture`` draws it directly.
* The first release run stopped at the views comparison (above).
