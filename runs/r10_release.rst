.. ============================================================================
.. r10_release.rst  Release 1.0, signed off inside the frozen outline
.. ============================================================================

r10 Release 1.0
===============

Release 1.0 of Pollack-CFR is commit 8ebe332. It was built from a clean
checkout with ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, which rebuilt
the layout to GDS, ran the whole sign-off with the release bars, built and read
back the hand-off views, and ran the project's own scripts. Continuous
integration (``.ci/run``, another clean clone, empty ``HOME``) passed on the
same commit.

What changed since r09
----------------------

One change reached the layout. Moving the SRAM clock pins up the tree (r06
record) had left 9 leaf buffers with no load and 9 buffers above them with
nothing else to drive, all switching every cycle. The tap script now removes
them (ad27c17), 18 cells in all. The layout was rebuilt and signed off with
``--record`` on the main checkout (run ``so_r10rec``, eight threads, 14
minutes), and the new figures went into ``runs/signoff.csv`` (8ebe332).

The rest changed tests, documents and views, and left the synthesized netlist
byte for byte as it was:

* the SRAM wrappers' memory-enable assertion holds from the first core reset
  (60d349a), with every bench run played from three random starts;
* case ``peaks_w20`` (design review R18), table reads after a memory test
  stopped by a core reset, which the interface now defines (59a9a97,
  d7f21a1);
* the activity monitor, which holds every memory enable, every clock gate and
  the delay-line accesses to the specification's tables;
* broken inputs for the constraint, supply, scan-shift, four-state and
  power-ratio checks;
* a hand-off SDC for each mode and corner with every value resolved, and a
  read-back of every view.

The release run
---------------

The release run, from a clean checkout of 8ebe332 on eight threads::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 329 s
    PASS  drc          3 of 3 items passed, 710 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pollack_cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release (``"release": true``) with nothing left
out. The project's own scripts on the same build gave the following::

    equivalence: equivalent (exit 0), scan_en held at 0 (703 s)
    SCAN SHIFT PASS: 8 chains of 728, 728, 727, 728, 727, 728, 727, 91 flops shift bit for bit (2 s)
    FOUR STATE PASS: sym_frame, iq_valid, iq_data, reg_ack, bist_done and bist_fail known after reset, reg_rdata known while reg_ack is high (0 s)
    POWER RATIOS PASS: idle 12.62%, two_gmsk 47.63% of full load (382 s)
    CLOCK REPORT PASS  95.4% of flops gated
    total             10.20 s, 0 failed
    PASS  window_tail_bit3         monitor fails in bist clip_off idle latency peaks ... (bench passes 11 of 11 runs), 40 s
    PASS  power_ratios_bad                   1 s  fails as expected (exit 1): POWER RATIOS FAIL: the report has no total power of two_gmsk, ...

The ``total`` line is the summary of ``make activity``, in which every run
printed ``ACTIVITY PASS``, and the last two lines are one of each of
``make activity-mutants`` and ``make bad-cases``, every line of which passed.
Every view was read back (``make views``): the hand-off SDC of each mode and
corner read with no warning, with no unconstrained endpoint, and matched the
release run's worst setup and hold and all 22,651 endpoint slacks within
0.05 ps. The whole of ``make signoff`` took 44 minutes 32 seconds and exited
with 0. The sign-off run itself took about 12 minutes of it, the equivalence
of the routed netlist 703 s and the power ratios 382 s. The same layout had
been signed off with ``--record`` before, and its figures were equal to these.
Continuous integration on 8ebe332 passed 12 checks in 8 minutes 36 seconds.

Figures before and after
------------------------

The table compares the last layout before this work (r08, commit e3e07e6,
which r09 rebuilt and signed off again with the outline goals) with the
release.

=============================== ===================== =====================
Figure                          r08/r09 (e3e07e6)     r10 (8ebe332)
=============================== ===================== =====================
setup slack, slow, ``func``     +0.388 ns             +0.451 ns
setup slack, slow, ``shift``    +5.550 ns             +5.519 ns
hold slack, fast                +0.065 ns             +0.060 ns
clock skew (sign-off)           0.250 ns              0.267 ns
port skew, ``clk``              0.074 ns              0.059 ns
IR drop, worst rail             0.090%                0.091%
power, workload, typical        26.75 mW              26.63 mW
cell area                       731,296 um2           731,533 um2
wire length                     1,998,350 um          1,997,229 um
synthesized cells               42,508                42,508
die                             1,942.92 x 971.46 um  1,942.92 x 971.46 um
coverage, lines and branches    99.8%, 98.8%          99.8%, 98.8%
mutants caught                  27 of 30, 17 of 20    28 of 30, 17 of 20
latency, spread                 1,527, 0 cycles       1,527, 0 cycles
idle / two-GMSK power           12.90% / 47.79%       12.62% / 47.63%
flops behind clock gates        95.4%                 95.4%
scan chains                     728 x4, 727 x3, 91    728 x4, 727 x3, 91
routed netlist equivalence      proved, 1,059 s       proved, 703 s    
worst hold into an SRAM pin     +0.317 slow,          +0.302 slow,
                                +0.108 fast           +0.104 fast
=============================== ===================== =====================

The SRAM input hold comes from ``make sram-hold`` on the same layout in the
main checkout, after the release run; at both corners the worst pin is again
on the delay line. The slack moved with the tree and the timing repair that follows it, which
both start from a different set of buffers; the paths that lead are of the
same kinds as before (below). The NCO address mutant is
now caught by the bench's ``bist`` run, which is why the mutant count rose.

Worst paths of the release layout
---------------------------------

The r09 record reads the worst paths of the r08 layout in full. On the release
layout the same kinds of path lead. From the release run's ``setup.rpt``
(``func``, slow corner, group ``clk``), with launch and capture clock
arrivals and the slack that the skew costs after pessimism removal:

====== =================================== ====== ======= ===== ====== =========
Slack  Path                                Launch Capture Cells Data   Skew cost
====== =================================== ====== ======= ===== ====== =========
0.4511 CIC third integrator, carrier 0     1.714  1.515   42    5.833  0.162
0.4596 mixer B operand into multiplier     1.696  1.485   31    5.853  0.139
0.4686 mixer A operand into multiplier     1.788  1.508   29    5.756  0.225
0.4691 CIC third integrator, carrier 3     1.614  1.505   38    5.921  0.036
0.4798 squared envelope, I operand         1.671  1.468   32    5.852  0.096
====== =================================== ====== ======= ===== ====== =========

Both crossing bounds now appear in the report: reg_clk to clk at +5.519 ns
(``u_regport.u_front.hold_addr_q[2]`` to ``u_regport.u_access.addr_q[2]``)
and clk to reg_clk at +5.574 ns (the acknowledge level into its
synchronizer). The worst hold at the fast corner is again the scan input of
chain 0 (+0.060 ns), the worst ``reg_clk`` path the output ``reg_rdata[31]``
(+9.639 ns), and the worst ``shift`` path in the ``clk`` group the output
``bist_fail`` (+20.135 ns). Each is limited as r09 describes. In an own
session on the release layout, the clock arrival still spreads from the window
products' feedback sums (1.339 ns) to the mixer A operand registers
(1.593 ns), 0.254 ns, so the mixer A branch would still be the first thing to
shorten for a faster clock.

Not run, and open
-----------------

* The kit's extra DRC rules were not run (``decks.extra_rules`` is false over
  10,000 cells) and density was not checked.
* The sign-off's ``rtl`` check rests 896 of 16,789 compare points in the CIC
  integrators on 20,000 random cycles; the equivalence of the routed netlist
  by the project's own script is a full proof.
* The sign-off still counts four mutants as survivors that only the activity
  monitor or the wrapper assertion catches, and the reset value of the apply
  sweep slot stays a survivor that changes no output port in any run.
* Power is measured at the typical corner only, and SRAM power is an estimate
  from the macros' Liberty views.
* The cell count stays 33% above the planned 32,000.
