.. ============================================================================
.. r16_power_layout.rst  Power changes and first layout of release 2.0
.. ============================================================================

r16 Power changes and first layout of release 2.0
=================================================

Release 2.0 must draw at most 33.99 mW in its standard cells at full load,
a tenth less than release 1.2 (37.77 mW, run r14), with idle and two-GMSK
power no higher than release 1.2's and both ratios within their limits. Run
r14 found the clock pins of flops that take no new value, and a clock tree
whose trunk alone draws 2.10 mW at every load, to be the largest avoidable
parts. The RTL changes of specification Section 13 gate each register stage
only in its load cycle. This record gives the flow steps that were judged
before routing, the layout that was routed, and its power against r14.

Every power figure below is standard-cell power at the typical corner over
the bench's steady windows, from ``scripts/power_ratios.py`` on the stage's
netlist. Figures marked *estimate* use the wires of the placement
(``make r2-power-estimate``); the others use the routed parasitics.

Clock tree
----------

The tree of release 1.2 holds 1,079 buffers. The 113 in front of the clock
gates include twenty ``sg13g2_buf_16`` and forty-four ``sg13g2_buf_8`` (0.78
and 0.87 mW), because the builder picks its strongest cells for the long
trunk. Six buffer lists and a sink-cluster diameter were tried on the placed
release 1.0 (commit 93f2edb's flow, clock tree stage only, estimate), with
the clock-tree options passed to the flow's own stage:

============================== ========= ========= ====== ======== ===================== =======
Tree cells                     Clock mW  Full mW   Idle   Two GMSK Latency, skew (ps)    Buffers
============================== ========= ========= ====== ======== ===================== =======
as released (every buffer)     7.90      38.67     4.82   18.40    1,137 to 1,637, 500   1,079
x2, x4, x8                     7.50      38.25     4.47   18.01    1,157 to 1,645, 488   1,079
x2, x4, root x8                7.05      37.77     4.16   17.65    1,402 to 2,002, 601   1,317
x1, x2, x4, root x4            6.83      37.86     4.16   17.73    1,533 to 2,054, 521   1,218
x2, x4, root x4                7.01      37.84     4.33   17.78    1,745 to 2,245, 500   1,239
x2 alone, root x8              6.33      37.16     4.05   17.41    1,824 to 2,537, 713   1,286
as released, 60 um clusters    8.54      39.28     5.25   18.93    1,151 to 1,630, 480   1,579
============================== ========= ========= ====== ======== ===================== =======

Power recovery by sizing after the tree (``repair_timing`` with all spare
slack given to power, in a copy of the tree stage's hook) resized about
1,000 cells and gained 0.08 mW on the released tree and 0.04 mW on the x2
and x4 tree. It was not taken: the placed timing had already been met, and
the cells on the critical paths are those it may not shrink.

The same three trees were then built on the placed release 2.0 with the
power changes of the RTL (commit 9a41e31's RTL, estimate):

============================== ========= ========= ====== ======== =====================
Tree cells                     Clock mW  Full mW   Idle   Two GMSK Latency, skew (ps)
============================== ========= ========= ====== ======== =====================
as released                    6.88      34.47     4.67   16.49    1,107 to 1,610, 503
x2, x4, root x8                6.08      33.70     3.85   15.68    1,521 to 2,093, 572
x2 alone, root x8              5.39      33.09     3.70   15.38    1,774 to 2,400, 626
============================== ========= ========= ====== ======== =====================

The x2 and x4 tree with an x8 root was taken. It saves about 0.8 mW at every
load, which also lowers both ratios, for 0.4 ns more latency and 70 ps more
spread. The x2 tree saves 0.6 mW more, but its spread of 0.63 to 0.71 ns
would cost hold buffers and eat into the fast-corner hold slack, which was
+0.060 ns in release 1.2. The estimates are about 0.8 mW above the routed
figures, as the first rows against r14 show.

Routed layout
-------------

Commit 47038b9 builds release 2.0 from its RTL with the spares and straps of
specification Section 12 and the x2 and x4 tree (``make r2-finish``, about 2
minutes on 8 threads). The sign-off's timing checks alone on it (``signoff
run signoff/pollack_cfr.toml --only slack,electrical,clocks,sdc``) passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    figures: period_ns=6.993 setup_slack_ns=0.52947 hold_slack_ns=0.055687

The power ratios on the routed netlist (``make power-ratios`` with
``GATE_RESULTS`` on ``build/r2``)::

      run       window ns sequential combinational    clock  leakage std cells SRAMs (est.) annotated
      workload     236055     17.681         9.500    5.702    0.009    32.883       10.167     99.3%
      idle         236055      1.492         0.435    1.779    0.009     3.706        0.346     99.3%
      two_gmsk     236336      8.000         3.960    3.251    0.009    15.210        6.161     99.3%
    POWER RATIOS PASS: typ_1p20V_25C idle 11.27%, two_gmsk 46.26% of full load (339 s)

Against release 1.2
-------------------

The power breakdown of r14 was run on the routed release 2.0 (``make
power-breakdown``). The table below gives the units that the changes touch,
at full load, in mW. A unit's figure holds its flops and its share of the
logic; the clock tree is a unit of its own, so the gated tree that a change
stops shows in the last row, together with the new tree cells.

=========================================== ========= ======== ====== =============
Unit                                        r14 (1.2) 2.0      Saving Expected
=========================================== ========= ======== ====== =============
peak search, excess gain, sweep, slot table 3.250     1.828    1.42   2.09 (No. 1)
mixer lanes A and B                         10.811    9.888    0.92   1.63 (No. 2)
carrier gain                                1.045     0.983    0.06   0.11 (No. 6)
register port                               0.530     0.243    0.29   0.27 (No. 3)
carrier sum                                 0.707     0.633    0.07   0.15 (No. 4)
delay-line control                          0.551     0.473    0.08   0.19 (No. 5)
pulse shaper                                5.416     5.052    0.36   0.64 (No. 7)
clock tree (every buffer and gate)          7.505     5.702    1.80   0.8 (tree)
all standard cells                          37.774    32.883   4.89   5.9
=========================================== ========= ======== ====== =============

The expected figures of the RTL changes (specification Section 13.2) hold
both the flops' clock pins and their part of the gated tree, and the tree's
0.8 mW is the estimate above. Split that way, the changes saved their flops'
part as planned, and most of the rest lies in the clock tree row. By class,
the flops' clock pins fell from 11.77 to 8.64 mW, the buffers behind the
gates from 5.09 to 3.70 mW and those in front of them from 2.10 to 1.62 mW.
The clock tree now has 1,519 cells, 440 more than release 1.2.

=================== ========= ======== =========================
Figure              Release   Release  Target
                    1.2 (r14) 2.0
=================== ========= ======== =========================
Full load (mW)      37.77     32.88    at most 33.99
Idle (mW)           4.64      3.71     at most 4.64
Two GMSK (mW)       17.89     15.21    at most 17.89
Idle ratio          12.28%    11.27%   at most 15%
Two-GMSK ratio      47.37%    46.26%   at most 50%
SRAMs, est. (mW)    10.17     10.17    at most 10.17
=================== ========= ======== =========================

At the other corners (``make power-ratios`` with ``CORNER`` set to the slow
and fast corners, on the same layout)::

    POWER RATIOS PASS: slow_1p08V_125C idle 11.17%, two_gmsk 46.39%; fast_1p32V_m40C idle 11.18%, two_gmsk 46.20% of full load (482 s)

with full load 27.15 mW at the slow corner and 40.67 mW at the fast corner.

Over the gap-free parts of the windows (design review R40) release 2.0 draws
33.25 mW at full load and 15.25 mW with two GMSK carriers (45.87%).

Not run here
------------

The whole sign-off, the views and the metal-only trial of release 2.0 belong
to the release run. The estimates after the tree were taken at the typical
corner only.
