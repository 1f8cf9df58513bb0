.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

=============================
Pollack-CFR integration notes
=============================

1. Hand-off views
=================

``make views`` builds every view that chip integration takes into
``build/views/`` from the routed layout, and reads each one back before it
goes. The views of release 1.1 come from ``make eco-views`` in
``build/eco/views/`` (Section 1.4), and those of release 2.1, the release
that chip integration takes, from ``make r2-views`` in ``build/r2/views/``
(Section 1.7). Section 1.6 keeps the views of release 2.0. The views are
listed below.

=================================== =============================================
File                                Contents
=================================== =============================================
pollack_cfr.gds                     layout with the SRAM layouts merged
pollack_cfr.lef                     abstract: 156 signal pins on Metal2 and
                                    Metal3, VDD and VSS on TopMetal1,
                                    obstructions Metal1 to TopMetal1
pollack_cfr_slow_1p08V_125C.lib     timing model, slow corner
pollack_cfr_typ_1p20V_25C.lib       timing model, typical corner
pollack_cfr_fast_1p32V_m40C.lib     timing model, fast corner
pollack_cfr.v                       scan netlist of the routed block, with
                                    its antenna diodes and without fill cells
pollack_cfr.spef                    parasitics, nominal extraction
parasitics/CORNER.spef              parasitics of one corner
pollack_cfr_MODE_CORNER.sdc         constraints of one mode (``func`` or
                                    ``shift``) at one corner
=================================== =============================================

The netlist and the parasitics are written from the routed DEF, read with the
kit's LEFs, and the parasitics are extracted with the kit's rules and cut
resistances, as the sign-off extraction does. The corner files scale every
capacitance by 1.12 (slow), 1 (typical) or 0.88 (fast), the spread of the
kit's other rule sets, as sign-off does.

Each timing model was written in a session with its corner alone and from the
constraints without driving cells, so that the fast model keeps the fast
clock-to-output and the top does not count the driver twice. The models leave
out the 5% derate and the bounds on the clock crossings, which the top applies
itself.

The GDS holds no metal or active fill. Its rows are closed with the kit's
filler cells, without decap cells, and the block's empty areas and the macro
tops are left open, so that the chip's fill covers the whole die in one pass
and is judged across the block's edges. The kit's whole DRC deck, main and
extra rules, found no marker in the GDS of release 2.1 (862 rules, run r18),
as in those of releases 2.0 (run r17) and 1.2 (run r13), so no marker of a
kit cell or macro is left for chip integration. The SRAM macros are black
boxes to it. The deck leaves out the density rules. The kit's density deck
was run on the GDS of release 2.1 outside the sign-off (``run_drc.py
--density_only --mp=2 --density_thr=2``, 368 s), to give the figures that the
chip's fill must raise. That GDS equals the one of run r18 in every record
but the dates. It fails, as an unfilled layout must, on the minimum density of
Activ (31.72% against 35%), Metal1 to Metal5 (28.24%, 12.95%, 15.28%, 14.49%
and 10.01% against 35%), TopMetal1 (5.73% against 25%) and the empty
TopMetal2, and on the window density of Metal2 to Metal5 (eight markers each,
40 markers in all). GatPoly is at 18.07% against its minimum of 15%, and no
layer is above its maximum. The figures of release 2.0 (run r17) differ from
these by 0.21 points at most (Metal4, 14.70%).

1.1 Constraints
---------------

The SDC files restate the sign-off constraints, ``constraints/pollack_cfr.sdc``,
with every value resolved to a number, one file for each mode and corner.
``flow/views_sdc.tcl`` reads the sign-off constraints on the routed layout in a
session with one corner's libraries and parasitics, as the sign-off timing
does, and writes each constraint in the same order with its objects named.
Every file holds the following:

* clocks ``clk`` and ``reg_clk`` at 6.993 and 20 ns in ``func`` and at 40 ns in
  ``shift``, propagated, with 0.21 ns setup and 0.05 ns hold uncertainty,
* early and late derates of 5% on cell and net delays, with on-chip variation,
* ``scan_en`` held at 0 in ``func`` and at 1 in ``shift``,
* ``sg13g2_buf_4`` driving every input, 10 fF on every output and a fanout
  limit of 8,
* the input and output delay of every port against ``clk`` or ``reg_clk``,
* a 6.993 ns bound on the paths between the clocks in both directions, with
  their hold checks false.

Each exception and the case analysis carry the reason given in the sign-off
constraints as a comment.

The port budgets count from the mean clock arrival at the block's registers,
and the sign-off constraints take that arrival at the register nearest the
mean. The hand-off files count from the edge at the clock port instead, so
each port delay holds that register's clock arrival, the late one in a
``-max`` delay and the early one in a ``-min`` delay, which is how the timer
takes a reference register. The arrival depends on the corner, so the files
are written per corner as well as per mode. The arrivals of release 2.1,
from the hand-off SDC files of run r18, are given below. They are the same
in both modes.

======== ======= ============================================================= ======= =======
Corner   Clock   Reference register clock pin                                  Early   Late
                                                                               (ns)    (ns)
======== ======= ============================================================= ======= =======
slow     clk     ``u_mixer_a.u_multiplier_ic.partial_low[15]$_DFF_P_``         1.8514  2.0463
slow     reg_clk ``u_regport.u_front.reg_rdata_q[20]$_DFF_P_``                 0.6534  0.7222
typical  clk     ``u_mixer_a.u_multiplier_is.partial_high[3]$_DFF_P_``         1.1303  1.2493
typical  reg_clk ``u_regport.u_front.reg_rdata_q[20]$_DFF_P_``                 0.4062  0.4490
fast     clk     ``u_shaper.taps[46]$_DFF_P_``                                 0.7198  0.7955
fast     reg_clk ``u_regport.u_front.reg_rdata_q[12]$_DFF_P_``                 0.2685  0.2967
======== ======= ============================================================= ======= =======

Sign-off also times recovery, removal and clock-gating checks, which are
session settings and not part of an SDC. A timing session that reads these
files must enable them to see the same slack (in OpenSTA,
``sta_recovery_removal_checks_enabled`` and ``sta_gated_clock_checks_enabled``).

1.2 Read-back checks
--------------------

``make views`` reads every view back as listed below, and fails on any failed
item. Where the last column names a broken input from ``tests/cases/``, the
check also runs on it, and ``make views`` fails unless that run fails on
exactly the expected items.

============== ================== ============================================== ======================
View           Read back by       Checked                                        Broken input
============== ================== ============================================== ======================
GDS            KLayout            one top cell, size 1942.92 x 971.46 um from    views_gds_bad,
                                  the origin, every placed cell (88 in release   views_lef_bad
                                  2.1) with shapes
GDS            SDC check          the file that the sign-off run judged          none
LEF            openroad, against  size, 156 signal pins, VDD and VSS on          none
               the routed DEF     TopMetal1, obstructions Metal1 to TopMetal1
LEF            KLayout, against   name, layer, shapes and label place of every   views_lef_bad
               the GDS            pin (158 pins, 213 shapes), no other pin
                                  shape in the GDS
Liberty, each  openroad, one      ports equal to the LEF pins, arcs from         views_liberty_bad
corner         model a session    ``clk`` or ``reg_clk`` at 145 data ports,
                                  library name and nominal supply and
                                  temperature of its corner, clock-to-output
                                  below every slower corner's at all 77 outputs
Netlist        sta                read and linked with the kit's and SRAMs'      none
                                  Liberty of each corner, with no warning
SPEF, each     sta                read with the netlist with no warning, every   handoff_sdc_bad
corner                            driver that has a load annotated
SDC, each mode sta                read with no warning, ``check_setup`` clean,   handoff_sdc_bad
and corner                        no unconstrained endpoint, worst setup and
                                  hold and every endpoint slack within 10 ps
                                  of the sign-off run of the same layout
============== ================== ============================================== ======================

The ports without arcs are ``sym_data[15:7]``, which drive nothing because the
specification reserves them, and they are also the nine drivers without
parasitics. The latest clock-to-output of the models of release 2.1 is
3.644 ns slow, 2.191 ns typical and 1.370 ns fast (run r18), against 3.117,
1.912 and 1.235 ns in release 1.0.

The SDC check compares with the sign-off output in
``build/signoff/pollack_cfr``, and ``VIEWS_SIGNOFF`` names another. It fails
unless that run's report names the same routed DEF, GDS and sign-off
constraints, by their SHA-256. ``make signoff`` therefore builds the views after
the sign-off run.

The following are left unchecked. The nominal SPEF is read back only through
its typical copy, which is identical to it. No view is checked for DRC or LVS
here, but the sign-off run checked the same GDS. The antenna figures of the LEF
are not read back. The timing models are checked for their arcs and for the
order of clock-to-output across corners, not against the flat timing of the
block. Three checks have not been seen to fail: the abstract against the
routed DEF, the netlist's read-back (a warning there fails the same count that
fails on the broken SDC) and the match of the layout and GDS with the sign-off
report (the match of the constraints fails on the broken SDC).

1.3 Constraints against sign-off
--------------------------------

The hand-off SDC files of release 1.0 were compared with the release run r10
(SIGNOFF PASS), whose report names the same DEF, GDS and constraints. Each
session read one SDC with the netlist, one corner's parasitics and the kit's
and SRAMs' Liberty of that corner. The table gives the worst setup slack (setup,
recovery, gating and output checks) and worst hold slack (hold, removal and
output checks) in ns, and the largest difference over the 22,651 endpoint
slacks of the session.

===== ======== ======== ======== ====== ======== ======== ====== =========
Mode  Corner   Setup,   Setup,   Diff.  Hold,    Hold,    Diff.  Endpoints,
               sign-off hand-off (ps)   sign-off hand-off (ps)   largest
                                                                 diff. (ps)
===== ======== ======== ======== ====== ======== ======== ====== =========
func  slow     0.4511   0.4511   +0.00  0.2639   0.2638   -0.04  0.04
func  typical  2.2890   2.2890   -0.05  0.1319   0.1320   +0.04  0.05
func  fast     2.6614   2.6614   -0.01  0.0597   0.0597   -0.01  0.01
shift slow     5.5188   5.5188   +0.00  0.2639   0.2638   -0.04  0.04
shift typical  6.1209   6.1209   +0.00  0.1319   0.1320   +0.04  0.05
shift fast     6.4663   6.4663   +0.00  0.0597   0.0597   -0.01  0.01
===== ======== ======== ======== ====== ======== ======== ====== =========

The differences come from the four decimals to which the port delays are
written.

1.4 Views of release 1.1
------------------------

Release 1.1 is an ECO on the routed release 1.0 that adds 18 cells and moves
no cell, port or pin (run r11). ``make eco-views`` builds its views into
``build/eco/views/``, reads each back as above, and compares them with those
of release 1.0 (``scripts/views_compare.py``). What changed in each view is
listed below.

================ ===============================================================
View             Change from release 1.0
================ ===============================================================
LEF              none, the file is byte for byte that of release 1.0
GDS              18 cells in the core, 90 fillers replaced by 40 around them,
                 and the wires of 60 nets
Netlist, SPEF    the 18 cells, 34 nets with moved pins, 8 rerouted neighbours
Liberty          same 300 arcs and pins. Clock-to-output moved by 2.2 ps at
                 most. The largest change is 10.4 ps on the setup and hold
                 constraint of ``reg_wdata[22]`` at the slow corner, and
                 ``reg_rdata[29]`` gained 1.5 fF of pin capacitance. Both lie
                 beside nets that the ECO rerouted.
SDC              same commands. Port delays moved by 0.2 ps at most, because
                 the mean clock arrival moved by as much.
================ ===============================================================

The hand-off SDC files of release 1.1 were compared with the record run of
r11 (SIGNOFF PASS) in the same way as in Section 1.3. Setup and hold agree
within 0.04 ps at every mode and corner, and the largest difference over the
22,651 endpoint slacks is 0.05 ps.

1.5 Views of release 1.2
------------------------

Release 1.2 is an ECO on the routed release 1.1 that adds 1,225 cells (the
spare clusters, the revision straps and nine logic cells) and moves no cell,
port or pin (run r12). ``make eco2-views`` builds its views into
``build/eco2/views/``, reads each back as above, and compares them with those
of release 1.1. The two spare tables of Section 10.1 go with them. What
changed in each view is listed below.

================ ===============================================================
View             Change from release 1.1
================ ===============================================================
LEF              four antenna figures of two pins, whose wires the router
                 took round new cells: ``reg_addr[9]`` (Metal2 area 27.41 to
                 27.98 um2, side area 123.5 to 126.1 um2) and ``iq_data[17]``
                 (Metal3 area 3.99 to 4.24 um2, side area 18.1 to 19.4 um2).
                 Pin shapes, layers and every other line are those of release
                 1.1 (``scripts/lef_compare.py``)
GDS              1,225 cells in the core, fillers laid again around them, and
                 the wires of 423 nets
Netlist, SPEF    the new cells, 1,088 spare and strap outputs without a net,
                 and the rerouted nets
Liberty          same 300 arcs and pins. Clock-to-output moved by 4.3 ps at
                 most (``iq_data[17]``, slow). The largest change is 12.2 ps
                 on the setup and hold constraints of ``reg_wdata[25]`` and
                 ``reg_wdata[23]`` at the slow corner, and ``reg_addr[9]``
                 gained 1.2 fF of pin capacitance, all beside rerouted wires
SDC              same commands. Port delays moved by 0.8 ps at most, because
                 the mean clock arrival moved by as much
================ ===============================================================

The hand-off SDC files of release 1.2 were compared with the record run of
r12 (SIGNOFF PASS) as in Section 1.3. Setup and hold agree within 0.05 ps at
every mode and corner, and the largest difference over the 22,651 endpoint
slacks is 0.05 ps. The 120 spare flops are the only unclocked registers. The
check allows a register to be unclocked only where its clock pin is on a tie
cell's net, whatever its name.

1.6 Views of release 2.0
------------------------

Release 2.0 is a new base-layer release built by the flow from its RTL,
which ``releases/2v0/rtl/`` keeps, with the power changes of specification
Section 13, the spares and revision straps that the flow places
(specification Section 12), and a clock tree of x2 and x4 buffers under an x8
root. Its ``[frozen]`` table starts from the rebuilt release 1.2 and keeps
the ports, pins, pin order and outline, so the chip's floorplan and wiring to
the block stay as they are. ``make r2-views`` builds the views of the layout
in ``build/r2/`` into ``build/r2/views/``, reads each back as in Section 1.2,
holds the constraints to the sign-off run in ``R2_SIGNOFF`` (by default
``build/signoff/pollack_cfr``), puts the two spare tables of Section 10.1
beside them and compares the models and constraints with those of release
1.2. ``make r2-lef`` compares the abstract with that of the rebuilt release
1.2 (``scripts/lef_compare.py``).

The figures in this section come from ``make r2-lef``, ``make r2-views`` and
``make r2-gatelevel`` as of commit 0bd97c9, whose ``rtl/`` holds the RTL of
release 2.0, on a layout built from the RTL, constraints and flow settings of
commit 344aeea (unchanged since commit 47038b9). The sign-off run that the
constraints were held to was ``signoff run signoff/pollack_cfr.toml --only
slack,lvs`` on the same layout. The hand-off
SDC check reads the slack and endpoint tables of that run and the digests of
the DEF, GDS and constraints that it judged. Of the sign-off checks only
``drc`` and ``lvs`` read the GDS, so the run took ``lvs``, the shorter of the
two. Both checks passed (worst setup slack 0.529 ns, worst hold slack
0.056 ns).

The abstract comparison names each difference by its kind. It fails on a
difference in the outline or the pins, and on an obstruction over ground that
was free, because the chip's top level may have wires there. It lists antenna
figures and obstructions that give ground back, since they follow the wiring
inside the block. The kinds and what release 2.0 shows against release 1.2
are given below.

=========================== ============ ==================================================
Kind                        Rule         Release 2.0 against release 1.2
=========================== ============ ==================================================
header and outline          fails        none, 1942.92 x 971.46 um
pins and their order        fails        none, the same 158 pins in the same order
pin properties              fails        none
pin shapes                  fails        none, 213 shapes on Metal2, Metal3 and TopMetal1
obstructions                fails on new none, the whole die on Metal1 to TopMetal1
                            ground
antenna areas of wiring     listed       847 figures on 144 of the 156 signal pins
antenna ratios              listed       306 figures
antenna gate areas          listed       84 figures on 42 pins, each the same area
                                         under the layer that the pin's wiring now
                                         reaches, but for ``scan_in[3]`` (0.2132 um2
                                         on Metal2 to 0.1807 um2 on Metal3)
antenna diffusion areas     listed       93 figures on 48 pins, the same areas under
                                         the new layer, but for ``bist_start``,
                                         ``reg_wdata[5]`` and ``reg_wdata[7]``, which
                                         lose the 2.0154 um2 of the three antenna diodes
                                         of release 1.2, ``bist_done`` (0.7068 to
                                         0.7086 um2) and ``iq_valid`` (0.7086 to
                                         0.6324 um2)
=========================== ============ ==================================================

Every pin's wiring inside the block is new, so chip integration must run its
antenna check again with the new LEF. The largest partial metal area is now
83.1 um2 (``sym_frame`` on Metal5, against 174.4 um2 of ``bist_done`` in
release 1.2), and the largest cumulative area ratio is 197.9 (``reg_addr[9]``
on Metal4, against 729.4 of ``bist_start``).

The models keep the same 300 arcs and 156 pins, and every arc changed by more
than 1 ps. The clock reaches the block's registers later in release 2.0,
whose tree is built of smaller buffers to save power. The reference register of the hand-off constraints
(Section 1.1) is clocked 0.380 ns later at the slow corner, and the latest
clock-to-output at ``iq_data`` rises by about the same. The ``reg_rdata``
outputs, on the ``reg_clk`` tree, move by a median of 0.036 ns. The
clock arrivals and the latest clock-to-output of each corner are given below,
from the hand-off SDC files and the Liberty read-back (Section 1.2).

======== ============== ============== ============== ============== ============== ==============
Corner   ``clk`` late   ``clk`` late   ``reg_clk``    ``reg_clk``    Clock-to-      Clock-to-
         arrival, 1.2   arrival, 2.0   late arrival,  late arrival,  output,        output,
         (ns)           (ns)           1.2 (ns)       2.0 (ns)       1.2 (ns)       2.0 (ns)
======== ============== ============== ============== ============== ============== ==============
slow     1.6641         2.0438         0.7453         0.8820         3.117          3.892
typical  1.0418         1.2506         0.4642         0.5495         1.912          2.342
fast     0.6900         0.7964         0.3050         0.3611         1.235          1.465
======== ============== ============== ============== ============== ============== ==============

The latest output of release 2.0 is ``scan_out[4]``, whose clock-to-output
rose by 0.889 ns at the slow corner, and that of release 1.2 was
``bist_fail``. Among the functional outputs, the latest ``iq_data`` went from
2.111 to 2.456 ns at the slow corner (median change +0.387 ns), ``sym_frame``
from 2.352 to 2.530 ns and the later of ``bist_done`` and ``bist_fail`` from
3.117 to 3.352 ns. The latest ``reg_rdata`` went from 1.693 to 1.584 ns. At
the first point of each table, the setup constraints of the inputs fell by a
median 0.10 ns and their hold constraints rose by a median 0.11 ns at the slow
corner, the most on ``sym_data[2]`` (+0.35 ns hold).

The largest change in any table is +1.789 ns, on the arc from ``clk`` to
``bist_done`` at the slow corner, at the table's slowest clock edge (2.47 ns)
and largest load (0.3 pF). The output buffer of ``bist_done`` is now
``sg13g2_buf_1`` in place of ``sg13g2_buf_2``, and its ``max_capacitance``
fell by 0.3 pF, so a top that loads it heavily sees the change. The pin
capacitance of ``bist_done`` and ``bist_start`` fell by 198 fF and 88 fF,
because their wires inside the block are much shorter (the Metal5 antenna
area of ``bist_start`` fell from 129.8 to 34.6 um2). Release 1.2 marked
``scan_out[7]`` as the same signal as ``reg_rdata[31]``, and release 2.0 does
not, because chain 7 now ends at ``u_regport.u_front.hold_wdata_q[7]``
instead of the ``reg_rdata[31]`` register.

The sign-off timing holds the port budgets of the specification from the mean
clock arrival, so the block meets them at every corner. The arrival itself
moved, and Section 3 gives that of release 2.1 beside those of releases 2.0
and 1.0. The clock report of release 2.0 (``make r2-gatelevel``) gives the
``clk`` port registers 1.746 to 2.029 ns (mean 1.923 ns) at the slow corner
and 0.729 to 0.840 ns (mean 0.804 ns) at the fast one, and the ``reg_clk``
port registers a mean of 0.857 and 0.364 ns. A chip top that places its
registers against the arrival of an earlier release must take the new one
from these models.

The SDC files keep the same commands. Only the port delays that carry the
reference register's arrival changed, by at most 0.380 ns (slow), 0.209 ns
(typical) and 0.106 ns (fast), and their comments name other reference
registers. The hand-off SDC files were compared with the sign-off run as in
Section 1.3. Setup and hold agree within 0.05 ps at every mode and corner, and
the largest difference over the 22,701 endpoint slacks is 0.05 ps. The 128
spare flops are the only unclocked registers, each with its clock pin on a
tie cell's net.

1.7 Views of release 2.1
------------------------

Release 2.1 is release 2.0 with two faults of its RTL mended (specification
Section 11). Its layout is new in every base layer, built by the flow of
release 2.0 from the RTL in ``rtl/``, with the outline, ports, pins and pin
order of releases 2.0 and 1.2, and ``ID`` reads 0x50430404 (revision 4).
``make r2-views`` and ``make r2-lef`` build and check its views as Section 1.6
describes, and compare them with those of the rebuilt release 1.2, the
abstract in
``build/r2/views/lef_compare_1v2.txt`` and the models and constraints in
``build/r2/views/compare_1v2.txt``. The figures of this section come from the
release run r18 (``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean
checkout of commit eb8db6f), whose views were held to the sign-off of the
same run (SIGNOFF PASS, 31 checks). That sign-off gave a worst setup slack of
0.255 ns and a worst hold slack of 0.078 ns, against 0.529 and 0.056 ns in
release 2.0.

The abstract keeps the outline, the 156 signal pins, their order and their
shapes, and no obstruction covers ground that was free. Only antenna figures
differ from release 1.2, 1,267 of them (102 diffusion areas, 75 gate areas,
285 ratios and 805 wiring areas), against 1,330 in release 2.0. The wiring
inside the block is new again, so chip integration must run its antenna check
again with the abstract of release 2.1. The changes that matter most are
listed below.

========================= =========================== ===========================
Figure                    Release 2.1                 Release 2.0
========================= =========================== ===========================
largest partial metal     90.6 um2, ``scan_in[6]`` on 83.1 um2, ``sym_frame`` on
area                      Metal4                      Metal5
largest cumulative area   430.8, ``sym_valid`` on     197.9, ``reg_addr[9]`` on
ratio                     Metal5                      Metal4
antenna diodes at pins    ``sym_valid``, 2.0154 um2   none
                          of diffusion on Metal5
gate areas that differ    ``scan_in[3]``,             ``scan_in[3]``, 0.2132 to
from release 1.2, beyond  ``scan_in[4]``, 0.2132 to   0.1807 um2
a change of layer         0.1807 um2, and
                          ``scan_en``, 1.4508 to
                          1.9344 um2
========================= =========================== ===========================

The inputs ``bist_start``, ``reg_wdata[5]`` and ``reg_wdata[7]`` lack the
antenna diodes of release 1.2 in both releases. The routed netlist of release
2.1 holds two antenna diodes, one on ``sym_valid`` and one on a net inside the
block.

The models keep the 300 arcs and 156 pins of release 1.2, and every arc
differs from release 1.2 by more than 1 ps, as in release 2.0. The largest
change is +1.846 ns on the arc from ``clk`` to ``bist_done`` at the slow
corner, at the table's slowest clock edge (2.49 ns) and largest load
(0.3 pF). As in release 2.0 (+1.789 ns there), ``bist_done`` is driven by
``sg13g2_buf_1`` and its ``max_capacitance`` is 0.3 pF lower than in release
1.2, so a top that loads it heavily sees the change. Against release 1.2 the
models mark ``scan_out[6]`` as the same signal as ``iq_data[8]`` and
``scan_out[7]`` as that of ``reg_rdata[27]`` in place of ``reg_rdata[31]``.
The clock arrivals of the hand-off constraints (Section 1.1) and the latest
clock-to-output of the read-back (Section 1.2) are given below for each corner
beside those of release 2.0.

======== ============== ============== ============== ============== ============== ==============
Corner   ``clk`` late   ``clk`` late   ``reg_clk``    ``reg_clk``    Clock-to-      Clock-to-
         arrival, 2.0   arrival, 2.1   late arrival,  late arrival,  output,        output,
         (ns)           (ns)           2.0 (ns)       2.1 (ns)       2.0 (ns)       2.1 (ns)
======== ============== ============== ============== ============== ============== ==============
slow     2.0438         2.0463         0.8820         0.7222         3.892          3.644
typical  1.2506         1.2493         0.5495         0.4490         2.342          2.191
fast     0.7964         0.7955         0.3611         0.2967         1.465          1.370
======== ============== ============== ============== ============== ============== ==============

The ``clk`` arrival stays within 3 ps of that of release 2.0, and ``reg_clk``
arrives up to 0.160 ns earlier. The latest output is ``scan_out[4]`` at every
corner, as in release 2.0. Among the functional outputs at the slow corner,
the latest ``iq_data`` is ``iq_data[8]`` at 2.889 ns (2.456 ns in release
2.0), ``sym_frame`` is at 2.730 ns (2.530 ns), the later of ``bist_done`` and
``bist_fail`` is ``bist_fail`` at 3.604 ns (3.352 ns) and the latest
``reg_rdata`` is at 1.599 ns (1.584 ns). The clock report (``make
r2-gatelevel``) gives the ``clk`` port registers 1.837 to 2.033 ns (mean
1.920 ns) at the slow corner and 0.760 to 0.846 ns (mean 0.797 ns) at the
fast one, and the ``reg_clk`` port registers a mean of 0.707 and 0.299 ns.
A top built on the views of release 2.0 must take these figures from the
models of release 2.1.

The SDC files keep the commands of release 1.2. Against it, the port delays
that carry the reference register's arrival differ by at most 0.382 ns
(slow), 0.208 ns (typical) and 0.106 ns (fast), and their comments name the
reference registers of Section 1.1. The hand-off SDC files were compared with
the sign-off of run r18 as in Section 1.3. Setup and hold agree within
0.03 ps at every mode and corner, and the largest difference over the 22,701
endpoint slacks is 0.05 ps. The 128 spare flops are the only unclocked
registers, each with its clock pin on a tie cell's net.

2. Supplies
===========

The block has one supply pair, VDD and VSS at 1.2 V nominal. Its pins are the
TopMetal1 straps of the grid: 2.2 um wide at a pitch of 75.6 um, VSS from
x = 25.12 um and VDD from x = 62.92 um, running the full height of the core.
TopMetal1 is obstructed over the whole block apart from the pins, and TopMetal2
is free.

The chip feeds the block from TopMetal2 straps that run west to east across
it, VDD at y = 100, 300, 500, 700 and 900 um and VSS at y = 200, 400, 600 and
800 um, with vias at every crossing with a strap of the same net. The static
IR drop of the block is judged at exactly these crossings.

The 128 VDD and 104 VSS crossings are listed in ``signoff/power_sources.toml``,
which ``scripts/power_sources.py`` writes from the routed DEF. Sign-off places
ideal supplies at these points and holds the static drop inside the block to
the 2% per rail of the specification. At full load release 2.1 drops at most
0.067% of its supply, on VSS at the slow corner (Section 6.2, run r18), where
release 2.0 dropped 0.078% on VDD (run r17). The chip's own drop up to the
crossings adds to the block's, so the chip must share its limit between the
two levels. If it keeps 2% per rail for the sum, its grid may drop about 1.9%
at the crossings under full load.

3. Clocks and resets
====================

``clk`` enters on the south edge between the two NCO macros and ``reg_clk`` in
the south-edge pin gap. Both are asynchronous to each other. The mean
insertion delays to the port registers of release 2.1, from its clock report
(``make r2-gatelevel``, run r18), are given below beside those of release 2.0
(run r17) and the mean insertion delays to all registers of release 1.0
(sign-off run r10), which releases 1.1 and 1.2 kept. The trees of releases
2.0 and 2.1 are built of smaller buffers to save power (specification Section
13.10), and their ``clk`` arrives about 0.3 ns later at the slow corner than
that of release 1.0. The ``reg_clk`` of release 2.1 arrives 0.150 ns earlier
than that of release 2.0 at the slow corner, as early as that of release 1.0.

========== ============ ============ ============ ============ ============ ============
Clock      Release 2.1, Release 2.1, Release 2.0, Release 2.0, Release 1.0, Release 1.0,
           slow (ns)    fast (ns)    slow (ns)    fast (ns)    slow (ns)    fast (ns)
========== ============ ============ ============ ============ ============ ============
clk        1.920        0.797        1.923        0.804        1.58         0.66
reg_clk    0.707        0.299        0.857        0.364        0.71         0.29
========== ============ ============ ============ ============ ============ ============

Port budgets count from the mean clock arrival at the registers, so the top
must place its launching and capturing registers against that arrival. Both
resets are synchronous to their clocks and must be driven from registers on
those clocks with the stated input delays.

4. Start-up sequence
====================

The reset pipeline registers have no reset of their own, so both clocks must
run while the resets are low. The steps below bring the block from power-up
to its first symbol, with the registers, tables and guards of the interface
specification (Sections 5 and 6).

==== ================================================= ===============================================
Step Action                                            Condition
==== ================================================= ===============================================
1    ``rst_n`` and ``reg_rst_n`` low, both clocks      10 ``clk`` cycles or more, as in the
     running                                           testbench
2    release both resets, in either order              core out of reset 3 edges after ``rst_n`` is
                                                       sampled high (specification, Section 2.1)
3    ``CONTROL`` = 0, ``STATUS`` = 0x0F,               clipping off before any crest factor table
     ``UNCLIPPED_PEAKS`` = 0
4    pulse, phase-to-I/Q and NCO tables                no carrier keyed (``STATE[7:0]`` = 0)
5    excess-gain and window tables, ``WINDOW_LENGTH``, clipping off, no window in flight
     ``WINDOW_BASE``                                   (``STATE[8]`` = 0)
6    ``CARRIER_GAIN``, ``CARRIER_FREQ``,               none, but before the carrier's first symbol
     ``CFR_THRESHOLD``, ``CFR_SHIFT``
7    ``CONTROL`` = 1 if clipping is wanted             last write
8    read ``STATUS``                                   zero, else the refused access is repeated
9    first symbol on its slot (Section 5)              from the first ``sym_frame`` cycle on
==== ================================================= ===============================================

A request raised while the core is still in reset waits and completes after
it (interface specification, Section 9.1), so step 3 may follow step 2 at
once. A refused access is acknowledged like any other and shows only as
``ACCESS_REFUSED``, which is why step 8 is needed. The reference model writes
its test setups in this order.

After a core reset alone the tables are kept and the registers return to their
reset values, so steps 3 and 5 to 8 are repeated without the table writes.
The frame restarts with the core, so the formatter must realign on
``sym_frame`` before its next symbol. A register-port reset alone leaves the
core as it was, and nothing is reloaded.

5. Symbol timing and latency
============================

The burst formatter must place each symbol on its carrier's slot of the
16-cycle frame that ``sym_frame`` marks (interface specification, Section 2).
Carrier 0's slot is the cycle in which ``sym_frame`` is high, so the formatter
must run its own 16-cycle count locked to the strobe rather than respond to
it. The arrival cycles for the four carriers of this build are given below,
counted from a cycle in which ``sym_frame`` is high at the pin.

======= ============= ============================================
Carrier Arrival cycle Note
======= ============= ============================================
0       0             same cycle as ``sym_frame``
1       4
2       8
3       12
4 to 7  none          not present, dropped with ``SYMBOL_DROPPED``
======= ============= ============================================

Each later symbol of a burst must arrive exactly 528 cycles (33 frames) after
the previous accepted one. The outcome of a symbol off that timing follows the
specification (Section 3.2) and is summarized below.

========================================= =============== ================================================
Symbol                                    Status bit      Effect
========================================= =============== ================================================
off its slot cycle                        SYMBOL_DROPPED  dropped, the burst goes on if the due symbol
                                                          follows
on a slot cycle, early                    OVERRUN         dropped, the burst goes on if the due symbol
                                                          follows
late, due cycle missed                    OVERRUN         the burst ends, and symbols are dropped until
                                                          3,184 cycles after the last accepted one
during the memory test                    SYMBOL_DROPPED  dropped
========================================= =============== ================================================

A late symbol thus silences its carrier for 3,184 cycles (22.3 us) from the
last accepted symbol, after which a symbol starts a new burst at its own phase.

The pulse centre of every symbol leaves on ``iq_data`` 1,527 cycles
(10.68 us) after the symbol's arrival, for every carrier, modulation and
window length. The testbench measured 1,527 cycles with a spread of 0 in the
sign-off of release 2.1 (run r18), as in that of release 1.0 (run r10). The
output timing after a reset or a memory test is given in the interface
specification (Section 3).

6. Power
========

Full load is the steady state of the ``workload`` testbench run, with four
carriers keyed, three of them EDGE, and clipping active. It runs from the
output cycle of the first sample of the carrier that starts last to that of
the last sample of the carrier that stops first. Every keyed carrier has then
started its first burst and not yet ended its last, but a carrier whose burst
restarts inside the window is silent between its bursts, and that gap counts
as full load. The testbench derives both ends from its own symbol schedule by
the burst rules and the latency of the specification (Sections 3.2, 4.2, 4.4
and 5), and prints their times as ``steady_start_ns`` and ``steady_end_ns``.
The setup writes before the window and the fill and drain of the pipeline draw
less and are left out, and both sign-off and the power ratios take full load
over this window.

The window of each run and its gap are given below, in output samples. In
each run one carrier restarts its burst, as the test case defines, and is
absent from the output for 130 samples.

========= ============= ==================== ============================ ======= ==============
Run       Window        Window (ns)          Gap                          Share   Gap-free part
========= ============= ==================== ============================ ======= ==============
workload  19 to 8,457   229,147 to 465,202   carrier 3, 5,437 to 5,566    1.5%    19 to 5,436
two_gmsk  9 to 8,457    174,601 to 410,937   carrier 1, 4,503 to 4,632    1.5%    9 to 4,502
========= ============= ==================== ============================ ======= ==============

The windows are 8,439 and 8,449 samples long (33,756 and 33,796 cycles), and
releases 2.0 and 2.1 have the same windows as release 1.2 (runs r17 and r18).
The testbench's window is kept, so that figures before and after a change
compare on the same span, and every other figure of this section includes the
gap. Over the gap-free parts
at the typical corner (run r14, 229,147 to 380,699 ns and 174,601 to
300,307 ns), full load of release 1.2 is 38.14 mW of standard cells against
37.77 mW over the window. Idle is 12.16% of it against 12.28%, and the two-GMSK
run draws 17.94 mW, 47.03% against 47.37%. Over the same parts release 2.0
draws 33.25 mW at full load and 15.25 mW with two GMSK carriers, 45.87%
(run r16).

The figures that chip integration uses are those of release 2.1, from the
routed layout of its release run r18 (Section 1.7). The figures of release
2.0 (run r17) are given beside them for comparison. At full load the standard
cells of release 2.1 draw within 0.2% of those of release 2.0 at every
corner, and 12.9% less than those of release 1.2 at the typical corner
(37.77 mW, run r13). The corners are those of the kit, slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The SRAM power rests on the
macros' Liberty views alone, so it is an estimate at every corner and is
given apart. It is the same in both releases to within 0.01 mW. Supply
currents are the power divided by the supply voltage of the corner.

6.1 Power ratios
----------------

Power is given for three testbench runs of the routed netlist: ``workload``,
``idle`` (tables loaded, clipping enabled, no symbols) and ``two_gmsk``
(carriers 0 and 1 GMSK, clipping disabled). ``make power-ratios`` takes each at
the three corners, with the nominal routed parasitics, the 6.993 ns clock and
the activity of a two-state run from a random start (seed 1). ``make
r2-gatelevel`` runs it on the routed netlist of release 2.1. The workload and
``two_gmsk`` are judged over their windows of Section 6, gaps included, and the
idle window is as long as the workload's. Each ratio is standard-cell power
against full load at the same corner. The results of release 2.1 (run r18)
are given below, with the standard-cell power and ratio of release 2.0 (run
r17) beside them.

======= ========= ========== ======== ======== ========== ========= ========== ========
Corner  Run       Std cells  Current  Ratio    SRAMs,     SRAMs,    2.0, std   2.0,
                  (mW)       (mA)              est. (mW)  est. (mA) cells (mW) ratio
======= ========= ========== ======== ======== ========== ========= ========== ========
slow    workload  27.17      25.16    100%     8.60       7.97      27.15      100%
slow    idle      2.97       2.75     10.95%   0.37       0.34      3.03       11.17%
slow    two_gmsk  12.60      11.67    46.39%   5.23       4.85      12.60      46.39%
typical workload  32.92      27.43    100%     10.17      8.47      32.88      100%
typical idle      3.63       3.03     11.03%   0.35       0.29      3.71       11.27%
typical two_gmsk  15.23      12.69    46.26%   6.16       5.13      15.21      46.26%
fast    workload  40.72      30.85    100%     13.34      10.10     40.67      100%
fast    idle      4.46       3.38     10.95%   0.47       0.35      4.55       11.18%
fast    two_gmsk  18.81      14.25    46.21%   8.10       6.14      18.79      46.20%
======= ========= ========== ======== ======== ========== ========= ========== ========

The ratios are signed off at the typical corner, the sign-off's power corner,
against the specification's 15% at idle and 50% with two GMSK carriers. Both
are met at every corner in both releases, and they differ by less than 0.2
points between corners, because dynamic power dominates at each and scales
alike in all three runs. Leakage of the standard cells is 0.042 mW at the slow
corner and at most 0.021 mW at the others. The parasitics are the nominal
extraction at every corner, so the corner figures differ from sign-off's
(Section 6.2), which extracts each corner itself.

6.2 Full-load power and IR drop
-------------------------------

Sign-off takes its power and static IR drop over the steady state of the
``workload`` run, which the ``[power]`` table of the sign-off configuration
names by the two figures that the run prints. Its corner is the variable
``power_corner``, typical by default. Runs r18 and r17 ran the power and IR
checks at each corner of the kit (``signoff run --only power,ir -D
power_corner=CORNER`` with output in ``build/so_power_CORNER``), each with the
corner's Liberty and parasitics. The results of release 2.1 are given below,
with those of release 2.0 beside them.

============================== ======== ======== ======== ======== ======== ========
Figure                         2.1,     2.1,     2.1,     2.0,     2.0,     2.0,
                               slow     typical  fast     slow     typical  fast
============================== ======== ======== ======== ======== ======== ========
Power, SRAMs included (mW)     35.47    42.25    52.52    35.45    42.20    52.45
Internal (mW)                  27.12    32.12    40.32    27.02    31.99    40.16
Switching (mW)                 8.30     10.12    12.17    8.38     10.20    12.26
Leakage (mW)                   0.047    0.010    0.023    0.047    0.010    0.023
Clock (mW)                     4.43     5.50     6.74     4.40     5.45     6.66
SRAMs, est. (mW)               8.64     10.21    13.39    8.64     10.21    13.38
Standard cells (mW)            26.82    32.04    39.13    26.81    32.00    39.06
Supply current (mA)            32.84    35.21    39.78    32.82    35.17    39.73
Standard cells (mA)            24.84    26.70    29.64    24.82    26.66    29.59
SRAMs, est. (mA)               8.00     8.51     10.14    8.00     8.51     10.14
Worst drop on VDD              0.055%   0.054%   0.054%   0.078%   0.074%   0.073%
Worst drop on VSS              0.067%   0.066%   0.067%   0.064%   0.061%   0.059%
Worst drop (mV)                0.72     0.79     0.88     0.84     0.89     0.96
============================== ======== ======== ======== ======== ======== ========

The internal, switching and leakage parts include the SRAMs. In release 2.1
the worst VSS drop lies near (1,278, 525 um), at a register of mixer lane A at
the slow and fast corners and at a leaf clock buffer 7 um from it at the
typical corner, and the worst VDD drop at a buffer and an inverter near (884,
454 um). The worst drop of the block is therefore on VSS. In release 2.0 the
worst VDD drop lay at every corner at a leaf clock buffer near (1,097,
226 um), and the worst VSS drop at a logic cell near (1,022, 540 um). The drop
in millivolts is largest at the fast corner, where the current is, and as a
share of the supply largest at the slow corner. Every drop of release 2.1 is
within 2% of the supply by a factor of 29 or more.

6.3 Current density in the grid
-------------------------------

The kit's technology LEF gives an average DC current density limit for every
metal layer (mA per um of width) and every via layer (mA per cut).
``make current-density`` compares every segment and via of a sign-off IR
analysis with the limit of its layer and fails on any excess. Wire widths and
cut counts are taken from the special nets of the DEF that sign-off judged.
The check also fails on a current file without data rows, on a layer on which
the DEF has supply wires but the current file no segment, and on a supply via
of the DEF that the current file never names. Segments on the cells' and
macros' own pins have no shape in the DEF and are judged at the layer's
minimum width, which overstates their density. The SRAM supply pins, for
example, are 2.81 um wide on Metal4 and are judged at 0.2 um. Metal2 and
Metal3 carry only the pads of the stacked vias from the Metal1 rails to
Metal5, so they have no segment of their own, and the current of those stacks
is judged on each of Via1 to Via4.

The worst figure of each layer at full load, from the runs of Section 6.2, is
given below as a share of the layer's limit, for release 2.1 and beside it
for release 2.0. Items counts the segments or vias of release 2.1 that were
judged, which are the same at every corner. Release 2.0 had 401,397 segments
on the Metal1 grid and 56,992 on Metal1 pins, and the same counts as release
2.1 on the other layers.

========= ====== ======= ======== ======== ======== ======== ======== ======== ===== ======
Layer     Shapes Items   2.1,     2.1,     2.1,     2.0,     2.0,     2.0,     Limit Unit
                         slow     typical  fast     slow     typical  fast
========= ====== ======= ======== ======== ======== ======== ======== ======== ===== ======
Metal1    grid   401,776 9.43%    10.07%   10.94%   7.61%    8.30%    9.23%    1     mA/um
Metal1    pins   57,484  18.08%   18.97%   20.70%   19.38%   20.23%   20.78%   1     mA/um
Via1      grid   5,113   1.52%    1.60%    1.73%    1.57%    1.66%    1.77%    0.4   mA/cut
Via2      grid   5,113   1.52%    1.60%    1.73%    1.57%    1.66%    1.77%    0.4   mA/cut
Via3      grid   5,113   1.52%    1.60%    1.73%    1.57%    1.66%    1.77%    0.4   mA/cut
Metal4    pins   4,112   13.59%   14.44%   17.21%   13.58%   14.44%   17.21%   2     mA/um
Via4      grid   9,337   1.52%    1.60%    1.73%    1.57%    1.66%    1.77%    0.4   mA/cut
Metal5    grid   4,669   1.06%    1.15%    1.35%    1.06%    1.15%    1.35%    2     mA/um
TopVia1   grid   5,777   2.54%    2.76%    3.24%    2.54%    2.76%    3.24%    1.4   mA/cut
TopMetal1 grid   6,079   1.36%    1.47%    1.71%    1.36%    1.47%    1.70%    15    mA/um
========= ====== ======= ======== ======== ======== ======== ======== ======== ===== ======

The worst of each corner lies on Metal1 pins in both releases. The worst of
all in release 2.1, 20.70% of the limit at the fast corner, lies on the
Metal1 VSS pin of an x4 buffer at (1598.50, 691.59 um). In release 2.0 it was
20.78%, on a Metal1 VDD pin at (1024.59, 544.58 um). The LEF gives one limit a
layer, which is applied at every corner without a temperature derating.

7. Memory test
==============

The memory test runs in functional mode through the macros' BIST ports, under
the conditions and with the cycle timing of the interface specification
(Section 8). Software runs it in the order below.

==== ================================================= ===============================================
Step Action                                            Condition
==== ================================================= ===============================================
1    stop the symbols, ``CONTROL`` = 0                 no symbol until step 7 is done
2    read ``STATE``                                    until bits 8:0 are zero, at most 3,170 cycles
                                                       after the last symbol
3    ``STATUS`` = 0x0F                                 clears the sticky bits
4    raise ``bist_start`` (the testbench holds it for  a rising edge starts the test
     3 cycles)
5    wait for ``bist_done``, 2,568 cycles (17.96 us)   ``BIST_REFUSED`` set instead means a condition
     after ``bist_start`` rose                         of step 2 failed
6    read ``STATUS``                                   ``BIST_FAIL`` and ``BIST_FAIL_RAM`` give the
                                                       result per macro
7    reload all five tables, then ``CONTROL``          registers keep their values, tables read zero
==== ================================================= ===============================================

Note that a refused start leaves ``bist_done`` and ``bist_fail`` as the last
accepted test left them, so ``bist_done`` is high after a refusal that follows
a completed test. Software therefore checks ``BIST_REFUSED`` in step 5 before
it trusts ``bist_done``.

8. Scan test
============

``scan_en`` high selects scan shift on every flop and opens every clock gate.
The chains run from ``scan_in[i]`` to ``scan_out[i]`` without inversion. Their
lengths, as the scan shift simulation measured them on the routed layout, are
given in the specification (Section 10).

Shift runs at 25 MHz on both clocks, with the 18 ns port budgets of the shift
mode, so a chain loads in as many 40 ns cycles as it holds flops. The scan
shift simulation drives both clocks with common edges and holds ``rst_n`` and
``reg_rst_n`` high. Only the shift is simulated. No capture pattern and no
fault coverage have been produced.

9. Errata of releases 1.0 and 2.0
=================================

Software tells a block's release by ``ID`` bits 15:8 (interface
specification, Section 5). Four faults of release 1.0 are known. Two of them
are corrected in the RTL of release 1.1, which the later releases keep, and
the other two are left as they are and stated in the specifications. They are
listed below.

==== ================================================ ============== ===============================
ID   Fault                                            1.1 and later  Workaround on release 1.0
==== ================================================ ============== ===============================
R20  window length written just after the last        corrected      disable clipping as for R21,
     window moves the last write-backs                               read ``STATE`` bit 8 as 0
                                                                     before the write
R21  false peak when the search clock restarts        corrected      set the threshold to its
                                                                     maximum before clipping is
                                                                     disabled
R22  NCO table access meets the mixer's last read     same, stated   none needed
     at the last key drop                             as exception
R23  outputs follow the reset pipeline, not the       same, cycles   ignore outputs and symbols
     reset pin                                        stated         for four cycles
==== ================================================ ============== ===============================

The workarounds of release 1.0 were derived from its RTL and schedule. Those
of R20 and R21 were then played on the RTL of releases 1.0 and 1.1 (``make
bench-errata``, verification notes Section 1.2). On release 1.0 the output
stayed bit-exact with them and went wrong without them. They hold on release
1.1 too, so software may keep them. The R20 runs showed that reading
``STATE`` alone protects the length write but can leave a false peak for the
next ``CONTROL`` = 1, so the R20 workaround takes the first steps of the R21
workaround as well. The workarounds of R22 and R23 were not simulated.

Two faults of release 2.0, which releases 1.0 to 1.2 share, are corrected in
the RTL of release 2.1. They are listed below. Their workarounds were derived
from the RTL of release 2.0, serve on releases 1.0 to 1.2 as well, and were
not simulated.

================================================ ============== ===============================
Fault                                            2.1            Workaround on release 2.0
================================================ ============== ===============================
a weight is formed without the windows held for  corrected      after ``CONTROL`` = 0, read
it when ``CLIP_ENABLE`` rises inside the                        ``STATE`` until bit 8 reads 0
feedback reads of its peak (Section 9.5)                        before ``CONTROL`` = 1
a memory-test start refused after it was taken   corrected      write ``CONTROL`` only before
drops symbols and refuses table accesses                        ``bist_start`` rises, with its
(Section 9.6)                                                   ``reg_ack`` seen, or after step
                                                                5 of Section 7
================================================ ============== ===============================

9.1 Window length after the last window (R20)
---------------------------------------------

The window-in-flight flag of release 1.0 (``STATE`` bit 8 and the guards of
``WINDOW_LENGTH``, ``WINDOW_BASE`` and the crest factor tables) falls in cycle
``F``, the first cycle in which no window slot is held. The last sample ``m``
that a window touches is still written back to the delay line in cycle
``F + 7``, and the sample before it in ``F + 3``. Each write-back computes its
word from ``WINDOW_LENGTH`` in the cycle before it (interface specification,
Section 6).

The fault needs clipping to be disabled while windows are in flight, and a
``WINDOW_LENGTH`` write whose cycle ``a + 1`` falls in ``F`` to ``F + 4``. The
write is allowed, and the new length takes effect in cycle ``a + 3``. Software
hits this window only when it writes without having read ``STATE`` bit 8 as 0
first, for example after a fixed wait or by repeating a refused write until
``ACCESS_REFUSED`` stays clear.

The last write-back, and with ``a + 1 = F`` the one before it, then goes to the
word of another sample, ``(W_old - W_new)/2`` samples away. The samples that
were due to be written back leave unscaled, and the samples whose words
received the write-backs leave as the scaled copies. With ``W`` changed from 16
to 64 and ``a + 1 = F``, samples ``m - 25`` and ``m - 24`` leave as ``y(m - 1)``
and ``y(m)``, and samples ``m - 1`` and ``m`` leave as ``x(m - 1)`` and
``x(m)``. With ``W`` changed from 16 to 2, samples ``m + 6`` and ``m + 7`` are
overwritten with ``y(m - 1)`` and ``y(m)``. ``WINDOW_BASE`` and the table
contents do no harm in these cycles, because the apply side's last window
read comes in cycle ``F - 2``.

The workaround is to disable clipping by steps 1 to 3 of Section 9.2
(``CFR_THRESHOLD`` = 0xFFFFFFFF with clipping enabled, then ``CONTROL`` = 0,
then read ``STATE`` until bit 8 reads 0), and only then write
``WINDOW_LENGTH``, ``WINDOW_BASE`` or a crest factor table. Clipping is enabled
again by steps 5 and 6. The write is safe from ``a + 1 = F + 5`` on. A read that returns
0 sampled the flag in its cycle ``a + 4``, which is ``F`` or later, and the
next access starts at least 20 cycles after that (interface specification,
Section 4), so its cycle ``a + 1`` is ``F + 21`` or later. A refused write is
therefore repeated only after such a read. Step 1 is needed as well, because
with a window in flight the search clock stops only when the last slot is
released. With ``W`` = 16 it then held the state of ``x(n + 19)`` for the last
peak ``n`` in every simulated case, and where ``P`` was above ``T`` and rising
there, the next ``CONTROL`` = 1 judged a false peak (Section 9.2). Other window
lengths were not simulated.

9.2 Peak at a search restart (R21)
----------------------------------

The peak search runs on a gated clock that stops when clipping is disabled
and no slot is held, and at idle. In release 1.0 the cycle in which the clock
restarts, ``4k + 39`` for the first sample ``x(k)`` that it squares, uses the
state frozen when it stopped: the candidate, ``P``, the previous ``P``,
``P - T`` and the count that masks the first comparisons. A candidate left
from before the stop is decided as a peak in that cycle, and a new candidate
is formed from the frozen ``P`` and ``P - T``, which is decided as a peak in
cycle ``4k + 43`` when ``P(k)`` lies below the frozen ``P``. The first peak
takes the last word read from the excess-gain table as its excess gain,
normally that of the frozen candidate, and the second reads the table at the
frozen index. Each places a window around a sample whose own ``P`` may lie far
below ``T``.

The fault needs ``CONTROL`` = 0 during traffic while ``P`` was above ``T``
(frozen candidate), or above ``T`` and rising (new candidate), when the clock
stopped, and a later ``CONTROL`` = 1 with carriers keyed. This is the normal
way to reload the excess-gain table in traffic. With no window in flight the
clock stops within a sample of the ``CONTROL`` write. With a window in flight
it stops only when the last slot is released, at a sample that software cannot
observe, so step 1 below is needed whenever clipping is disabled in traffic. The state frozen during a
burst is also kept to the start of the next burst, where the clock restarts
too. The effect is one or two clipped windows of ``W`` samples each, scaled by
``b < 1``, or a count in ``UNCLIPPED_PEAKS`` if no slot is free. A search that
stopped at idle, after the 64-frame run-on with clipping enabled, froze on
samples of zero and does no harm.

Raising ``CFR_THRESHOLD`` before ``CONTROL`` = 1 does not help. The candidate
and ``P - T`` are registers that are refreshed only while the search clock
runs, so a threshold written while it is stopped reaches them only after the
two decisions of the restart. The workaround instead makes the frozen state
harmless before the clock stops, in the order below.

==== ================================================ ===============================================
Step Action                                           Condition and reason
==== ================================================ ===============================================
1    ``CFR_THRESHOLD`` = 0xFFFFFFFF, clipping still   no ``P`` exceeds it (``P`` is at most 2^31), so
     enabled                                          within two samples the search holds no
                                                      candidate and a negative ``P - T``
2    ``CONTROL`` = 0                                  takes effect at least 20 cycles after step 1,
                                                      when the search has taken up the threshold
3    read ``STATE`` until bit 8 reads 0               the search clock has then stopped, with the
                                                      harmless state of step 1
4    reload tables, ``WINDOW_LENGTH``,                as in Section 4
     ``WINDOW_BASE``
5    ``CFR_THRESHOLD`` = T                            only after step 3, or the running search takes
                                                      up the real threshold again
6    ``CONTROL`` = 1                                  the restart finds no candidate, and the first
                                                      sample judged is ``k + 1``, as in release 1.1
==== ================================================ ===============================================

Peaks decided before step 1 takes effect finish normally. Where ``CONTROL`` was
cleared without step 1 and the frozen state is not known, software first
writes every word of the excess-gain table as zero and reads one word back,
so that the table's read register holds zero as well. It then writes
``CFR_THRESHOLD`` = 0xFFFFFFFF and ``CONTROL`` = 1 with carriers keyed, and
goes on with step 2. The restart still judges a peak from the held state,
but it finds an excess gain of zero, and a weight of zero takes no slot. A core reset also clears the
state, but restarts the frame.

9.3 NCO table access at the last key drop (R22)
-----------------------------------------------

The NCO table guard looks at the keyed carriers alone. When carrier 0 or 1 is
the last keyed carrier, an NCO table access whose cycle ``a + 1`` is the first
cycle with no carrier keyed reaches both NCO macros in the same cycle as the
mixer's last NCO read of that carrier, and the table port wins. Both releases
behave so, and the specification states it as the one exception to its rule
that a table access meets no functional access (specification, Section 6.1),
with the reason that the output is unchanged. The table access itself is
performed correctly.
A check of the macro pins that expects one source per access will see the
meeting. To avoid it, read ``STATE`` until bits 7:0 read 0 before an NCO table
access, because the next access then starts at least 20 cycles after the key
drop.

9.4 Outputs during a reset (R23)
--------------------------------

The interface specification of release 1.0 gave ``sym_frame``, ``iq_valid``,
``bist_done``, ``bist_fail`` and ``reg_ack`` as low while ``rst_n`` or
``reg_rst_n`` is low. In both releases they follow the reset pipeline instead,
and the interface specification of release 1.1 gives the cycles (Section 9).
The core outputs keep their normal behaviour for 3 cycles (``sym_frame``) or
4 cycles (``iq_valid``, ``iq_data``, ``bist_done``, ``bist_fail``) from the
first cycle in which ``rst_n`` is low, and ``reg_ack`` for 3 ``reg_clk``
cycles from the first cycle in which ``reg_rst_n`` is low. A symbol presented
in its slot in the first two cycles of a core reset is accepted and then
cleared. Logic at the top that watches these outputs ignores them for those
cycles after it asserts a reset, and the formatter counts every symbol from
the first reset cycle on as lost and realigns on ``sym_frame`` (Section 4).

9.5 Weight without its held windows (release 2.0)
-------------------------------------------------

In release 2.0 the feedback-window reads of sample ``n``, in cycles ``4n + 39``
to ``4n + 42`` (specification, Section 4.8), are made only while
``CLIP_ENABLE`` is high, and the candidate test in cycle ``4n + 43`` and the
peak decision in cycle ``4n + 47`` each read ``CLIP_ENABLE`` again. When a
``CONTROL`` = 1 write takes effect inside the reads of a peak while slots are
still held from before ``CONTROL`` = 0, the reads skipped before it are missing
from ``S(n)``. The weight is then too large, every sample of its window is
scaled by it, and later weights and refusals follow from it.

The fault needs a slot held when ``CLIP_ENABLE`` rises. While clipping is
disabled no slot is taken, so once ``STATE`` bit 8 reads 0 after ``CONTROL`` = 0
no slot is held until the next ``CONTROL`` = 1. The read starts at least 20
cycles after the cycle ``a + 4`` of the ``CONTROL`` write (interface
specification, Section 4), so it also sees the slot of a peak decided just
before the write took effect. Steps 2, 3 and 6 of Section 9.2 do this.

9.6 Memory-test start refused after it was taken (release 2.0)
--------------------------------------------------------------

In release 2.0 the memory test takes its start in cycle ``a_b + 2``, with
``a_b`` the first cycle of ``bist_start`` high at the pin, and judges the
keyed carriers, ``CLIP_ENABLE`` and the window flag again in ``a_b + 3`` and
``a_b + 4`` with its busy flag already high. A start refused there sets
``BIST_REFUSED`` as it should, but its busy flag drops a symbol at the pins in
``a_b + 2`` or ``a_b + 3``, refuses a table access whose cycle ``a + 2`` falls
in ``a_b + 3`` or ``a_b + 4`` and shows as ``STATE`` bit 9 in those cycles. A
dropped symbol is lost, and its burst never starts.

The late refusal needs a ``CONTROL`` write whose cycle ``a + 3`` falls in
``a_b + 2`` to ``a_b + 4``, or a symbol accepted from the pins in ``a_b`` or
``a_b + 1``. The order of Section 7 presents no symbol and writes ``CONTROL``
= 0 before the test. Software that keeps every other ``CONTROL`` write before
the rise of ``bist_start``, with its ``reg_ack`` seen, or after step 5, and
makes no table access in between, avoids the fault.

10. Metal-only changes
======================

Release 2.1 holds spare cells and revision straps, as releases 1.2 and 2.0
do, so that a fault found after the base layers are committed can be mended
in metal. Section 12 of the specification gives the mix and the placement
rule.

10.1 Where the spares are
-------------------------

Two tables go with the hand-off views, both written from the routed DEF by
``scripts/spare_inventory.py``. ``pollack_cfr_spares.tsv`` lists every spare
and tie cell with its type, centre, cluster and state. A spare is ``tied``
while every input is on its own cluster's tie nets and every output is open,
and ``used`` otherwise, with the nets of its connections. Specification
Section 12 gives the rule. The 64 clusters of release 2.1 stand on a lattice
about 128 um by 114 um over the band between the macro rows, with two in the
south-west pin gap, one at the mouth of each of the five channels between
neighbouring macros and one in the north gap between the phase-to-I/Q and
excess-gain tables (``make r2-picture`` marks them in
``runs/pollack_cfr_spares.png``). Every logic cell lies within 150 um of a
cluster that holds every spare type, the farthest 141.8 um away (run r18).

``pollack_cfr_spare_clusters.tsv`` gives each cluster's centre and radius and
three leaves of the clock tree with room for one more load (fewer than eight):
the nearest leaf of ``clk``, the nearest free-running leaf of ``clk``, which no
clock gate drives, and the nearest leaf of ``reg_clk``. Each row names the
leaf's driver, its clock gate (``none`` for a free-running leaf) and its
loads, and the distance from the cluster's centre to the leaf's nearest sink.
The tree is traced from the clock ports, so a leaf is never taken for the
wrong clock. The figures of release 2.1 (run r18) are given below.

============================ ====== ============ ============ ===================
Leaf                         Leaves Nearest,     Nearest,     Clusters whose
                             with   median (um)  farthest     nearest leaf is
                             room                (um)         gated
============================ ====== ============ ============ ===================
``clk``, any                 782    19.8         222.4        61 of 64
``clk``, free-running        57     122.0        526.3        none
``reg_clk``                  20     846.5        1,924.5      62 of 64
============================ ====== ============ ============ ===================

A flop for the core clock therefore finds a leaf within a few tens of microns
at most clusters, mostly behind a clock gate. A free-running leaf of the core
clock lies within about 120 um of half the clusters, and a flop on
``reg_clk`` is only cheap near the register port's front end, where the
``reg_clk`` leaves with room lie 22.3 um from the nearest cluster.

10.2 Connecting a spare gate
----------------------------

A spare's inputs are tied low through the cluster's tie cells
(``spare_cNN_tie_L``) and its output is open. A change cuts the spare's input
wires from the tie net, wires the inputs and the output to the nets of the
fix, and leaves the tie cell with its other loads. The new wires use Metal2 to
Metal5. A spare's output that drives a net across more than a cluster's reach
goes through the cluster's ``sg13g2_buf_8``.

An input that the fix holds at a constant stays on its own cluster's tie-low
net for 0, or moves to the net of the cluster's tie-high cell
(``spare_cNN_tiehi_a``) for 1, as B of a NAND2 used as an inverter does. These
are the only tie nets that a used spare may reach. The inventory fails a used
spare with an input open or on another cluster's tie net, and an unused spare
with any input but a flop's reset on the tie-high net (specification
Section 12).

10.3 Connecting a spare flop
----------------------------

A spare flop (``sg13g2_dfrbp_1``) has its clock, data and reset inputs tied
low and is in no scan chain. A change that uses one takes these steps:

1. The clock input is cut from the tie net and wired to a leaf net of the
   clock tree that drives fewer than eight registers. The flop takes a leaf of
   the same clock, and of the same clock gate as the registers it joins, so
   that it is gated with them. A leaf of ``reg_clk`` never clocks a core
   register, and the reverse, because that makes an unsynchronized crossing.
   The cluster table gives the nearest leaf with room of each clock, and the
   distance to it, for every cluster (Section 10.1). The timing that a new
   load on a leaf changes is judged again as Section 10.6 describes.
2. The reset input is moved from the tie-low net to the cluster's tie-high
   cell (``spare_cNN_tiehi_a``), as every core flop holds its reset pin high
   and takes its reset in the data path. The output of that cell is open in
   the release, so the change gives it a net of its own, and the inventory
   then lists the tie-high cell as used together with the flop. A reset of
   the new register is made from the cluster's gates on its data input, with
   the core reset ``u_reset.core_rst_q`` or the register-port reset of its
   domain.
3. The data input and the output are wired to the nets of the fix. The output
   must drive a net, as every used spare must (specification Section 12).
4. The flop stays out of the scan chains, and the scan coverage of the new
   register is lost. A chain could take it only by a change of its shift path,
   which the chain tables and the scan shift run must then follow.

Run r15 tried these steps on a copy of the routed release 1.2, and runs r17
and r18 on copies of releases 2.0 and 2.1 (Section 10.5), each with
``eco/metal_trial.tcl`` in its mode ``spare_clock``. It takes the cluster
whose nearest ``clk`` leaf lies closest in the cluster table, and the first
spare flop of that cluster whose clock input is still tied. No logic was built
behind the flop, so its data input was held on its own output. The flop then
drives a net as the inventory requires, keeps its power-up value, and toggles
nothing but its clock pin. The connections of run r15 are given in the
following table.

============ ================================ ======================================
Pin          Net                              Driver
============ ================================ ======================================
``CLK``      ``clknet_leaf_0__00261_``        ``sg13g2_buf_8`` behind the NCO clock
                                              gate of carrier 2, seven registers
                                              before the change
``D``, ``Q`` ``spare_c25_dfrbp_1_a_q``, new   ``spare_c25_dfrbp_1_a`` itself
``RESET_B``  ``spare_c25_tiehi_a_net``, new   ``spare_c25_tiehi_a``
============ ================================ ======================================

The leaf's nearest sink lies 4.6 um from the centre of cluster ``c25``. The
router routed only the six nets whose pins changed. The leaf grew from 84.22
to 102.77 um, the data net took 13.70 um and the reset net 7.20 um, and the
three tie-low nets that lost a load were shortened by 0.33 to 6.97 um. No cell was
added, moved or removed, and the spare inventory of the copy passed with the
flop and the tie-high cell listed as used and 119 spare flops tied.

10.4 Setting the revision
-------------------------

In release 2.1, as in release 2.0, ``ID`` bit 8 + N is a net that runs from
``u_regport.u_control.u_revision.u_high_N`` or ``u_low_N`` straight into the
read logic of ``ID`` (specification Section 12.3). The cell that the bit does
not use drives a net with no load. A new revision moves the driving end of
each bit that changes to the other cell of its pair. The RTL takes the same
value in the ``REVISION`` parameter of the wrapper ``revision_straps``, and the
bench, the four-state run and the interface document expect it. Going from
revision 4 (``ID`` 0x50430404) to revision 5 (0x50430504) moves bit 8 alone
from the tie-low to the tie-high cell. Going from revision 3 (0x50430304) to
revision 4 moves bits 8 and 9 from the tie-high to the tie-low cell and bit 10
from the tie-low to the tie-high cell.

In release 1.2 the bit's net is the multiplexer input ``eco_revision_N/A1``,
and the cell that the bit does not use has its output open, with no net. A
change there leaves the first cell's output open, and the net keeps its name
(``u_regport.u_control.u_revision.u_low_N_net`` or ``u_high_N_net``, after the
cell that drove it in release 1.2).

The change is short only where the pair stands side by side (specification
Section 12.3). In release 1.2 that holds for bit 8 alone, whose cells abut in
one row (3.7 um between the outputs). The pairs of bits 9 to 15 stand 7.3 to
17.1 um apart, and a change of one of them needs a wire of that length or a
new route to the multiplexer input, 21 to 81 um away. The straps stand 21 to
81 um from their multiplexers, and the nets of bits 8, 9, 12 and 13 run on
Metal4 as well. The net of bit 8 reaches its pair from Metal3, so even there
the change touches Via1, Metal2, Via2 and Metal3, not Metal1 and Metal2 alone.

``eco/metal_trial.tcl`` makes the change in its mode ``revision`` on a copy of
the routed database. It reads the revision from the straps, moves the driving
end of every bit that differs from the wanted one, lets the router route
only those nets again, and reads the revision back from the routed straps.
On a copy of release 1.2 (run r15) it set revision 3, which changes bit 8
alone, from ``u_low_0`` (672.00, 635.04 um, FS) to ``u_high_0``, which abuts
it on the east. Before the change the net
``u_regport.u_control.u_revision.u_low_0_net`` left ``u_low_0`` through a Via1
at (673.44, 637.98), ran down Metal2 to (673.44, 633.36) and through a Via2
east along Metal3 to (685.92, 633.36), then on Metal4 and Metal2 to
``eco_revision_0/A1`` at (688.80, 572.46). The router kept that wire and
rewired only its end at the pair, as listed below.

======= ===================================================================
Action  Wire
======= ===================================================================
removed the Via1 at (673.44, 637.98) on the output of ``u_low_0``, the
        Metal2 from there down to (673.44, 633.36), 4.62 um, and its Via2
added   a Via1 on the output of ``u_high_0`` at (675.36, 636.30)
added   Metal2 from (675.36, 636.30) down to (675.36, 633.36), 2.94 um
added   a Via2 at (675.36, 633.36) onto the net's Metal3, which now starts
        there, 1.92 um shorter
======= ===================================================================

No open end is left on the net, and no other net was routed again. The bit's
wire went from 80.88 to 77.28 um. By layer, Metal2 went from 24.4 to 22.7 um
and Metal3 from 15.3 to 13.4 um, and Metal4 stayed at 41.2 um (spare
inventory of the copy).

The routed release 2.0 places every pair side by side, 3.5 to 3.7 um apart.
On a copy of it as built on 2026-12-21 (run r15), revision 4 moved bits 8, 9
and 10. Their wires went from 6.50 to 3.33 um, from 3.36 to 6.96 um and from
14.00 to 10.08 um, on Metal2 and Metal3 alone. The straps of 2.0 are held with
dont_touch, and the unused cell of a pair sits on a net with no load, so the
script lifts the flag for the edit and removes that net. Release 2.1 also
places every pair side by side, 3.5 to 3.7 um apart (run r18). On a copy of
it in the same run, revision 5 moved bit 8 alone, whose wire went from 5.07 to
5.30 um on Metal2, and the router changed the pins of no other net.

10.5 What is run again
----------------------

A metal-only change starts from the rebuilt last release, which is release
2.1. ``make`` rebuilds its routed database from the released RTL and scripts
and holds the routed DEF to the released digest
(``eco/release_2v1_layout.sha256``, bcc8a0a2), and the change is made on a
copy of that database. The change adds no cell and moves none, but it
reroutes the nets it touches and sometimes some of their neighbours. Release 1.2 changed four antenna figures
of ``reg_addr[9]`` and ``iq_data[17]`` in that way (Section 1.5).

Each release and each change has its own sign-off configuration and its own
frozen exception. A change never rewrites the configuration or the exception
file of a release, which must still judge that release as it was built. The
configuration of release 1.2, for example, includes
``signoff/spare_flops_1v2.toml`` with the 120 spare flops that are tied in 1.2.
The ``[frozen]`` table of a change is set as follows.

========== =================================================================
Key        Value
========== =================================================================
``start``  the routed DEF of the rebuilt last release
``keep``   ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``,
           ``clock_tree`` and ``base_layers``, which holds the change to metal
``layers`` the layers that the change leaves alone, at least ``TopVia1``,
           ``TopMetal1``, ``TopVia2`` and ``TopMetal2``
``except`` exactly the spare flops that the inventory of the changed layout
           lists as used and clocked, with a reason that names each one and
           its leaf
========== =================================================================

A spare flop that is tied in the start is in the start's clock tree as it is
in the change's, so it needs no exception. A flop that the change clocks adds
a sink to a leaf, and the clock-tree comparison fails on it until it is
excepted. Any other clock-tree change still fails. ``make trial`` writes such
configurations for its copies from the release's configuration, under
``build/trial``, and judges them (``TRIAL_FROM=2v1`` for release 2.1). Run
r15 gave the verdicts below on copies of release 1.2, and the release run r17
the same verdicts on copies of release 2.0, with revision 4 set by bits 8, 9
and 10 and ``spare_c58_dfrbp_1_a`` clocked.

======================= ============================= ==========================================
Copy and configuration  Check                         Verdict
======================= ============================= ==========================================
revision 3              frozen                        PASS, 11 of 11 items, 0 cells moved,
                                                      1 net rerouted
revision 3              bench on the synthesized and  PASS, 22 of 22 items
                        routed netlists
                        (``+revision=3``)
revision 3              DRC, main and extra rules,    PASS, 862 rules with no marker, and
                        and LVS                       12 of 12 LVS items
spare flop, no          frozen                        FAIL on ``clock_tree`` alone:
exception                                             ``spare_c25_dfrbp_1_a`` moved from the
                                                      tie net to ``clkbuf_leaf_0__00261_``
spare flop, that flop   frozen                        PASS, 12 of 12 items
excepted
======================= ============================= ==========================================

The release run r18 judged copies of release 2.1 in the same way, with
revision 5 set by bit 8 alone and ``spare_c11_dfrbp_1_a`` put on the ``clk``
leaf ``clknet_leaf_5__00243_``, an x2 buffer behind the read gate of
``u_pulse_ram`` with four loads, whose nearest sink lies 5.5 um from the
cluster. The revision copy passed its frozen check (11 of 11 items, 0 cells
moved, 1 net rerouted), the bench on its netlists (24 of 24 items) and LVS
(12 of 12 items). The spare-flop copy failed its frozen check on
``clock_tree`` alone without the exception and passed it with the flop
excepted (12 of 12 items). The DRC of the revision copy, main and extra
rules, found no marker (862 rules), and the frozen checks of the released
configurations of releases 2.1, 2.0, 1.2 and 1.1 passed, so all ten verdicts
were as expected (``TRIAL PASS``).

A change is followed by the steps below.

* The ECO file and the RTL patch of the change, and its equivalence with the
  new RTL.
* The spare inventory on the routed DEF, which lists every spare that the
  change used and fails where an unused spare is not tied in its own cluster
  or a used one drives nothing. The strap table reads each bit's driver from
  the routed wiring, so it shows the new revision.
* Extraction and the sign-off at both corners in every mode, with the change's
  own configuration and its ``[frozen]`` table.
* The bench on the netlist with the new revision, the scan shift run, the
  four-state run and the clock report, which counts every flop whose clock pin
  is not on a tie net as a design flop, a clocked spare among them.
* DRC, LVS and antennas.
* The LEF, rebuilt from the routed database and compared with the LEF of the
  last release by ``scripts/lef_compare.py``. Any difference, an antenna
  figure included, is listed in the record of the change, and the LEF is then
  reissued to chip integration with the other views.
* The Liberty models and the hand-off constraints of every mode and corner.

10.6 Timing of a new clock load
-------------------------------

A spare flop on a leaf adds its clock pin (3.0 fF at the fast corner, 2.6 fF
at the slow one) and the new wire (about 0.145 fF/um and 2.5 Ohm/um, the
kit's clock wire figures) to the leaf. Every sink of the leaf then sees its
clock later by about the leaf driver's resistance times the added load, and
the new flop later still by the delay of its own wire. Both are re-checked
after extraction, setup at the slow corner and hold at the fast one, in both
modes, with the 5% derate of the sign-off:

* hold into every register of the leaf, which is now clocked later, and into
  the new flop from each register that launches its data
* setup from every register of the leaf and from the new flop, which launch
  later
* the skew of the leaf, and the slew at its sinks against the sign-off's
  limits

Release 2.1 has a worst hold slack of +0.078 ns at the fast corner (run r18),
so a shift of a leaf's clock below that cannot turn any existing hold path
negative, and a shift of 30 ps, less than half of it, leaves room for the new
flop's own path and for the estimate's error. The 30 ps are half the worst
hold slack of release 1.2, +0.060 ns (run r12). The drive resistance, the
slope of the kit's delay tables at the fast corner, is about 1.8 kOhm for a x1
buffer or a clock gate, 0.9 kOhm for a x2 buffer, 0.45 kOhm for x4 and
0.22 kOhm for x8.
The shift, in ps, is about R x (0.145 L + 3.0) with R in kOhm and L the new
wire in um, and the new wire adds about 2.5e-3 L (0.0725 L + 3.0) ps to the
new flop alone (8.7 ps at 200 um). Keeping the shift under 30 ps gives the
following longest wires, reasoned from the wire and cell figures.

======================= ================ ================
Leaf driver             Shift for 100 um Longest wire for
                        (fast, ps)       30 ps (um)
======================= ================ ================
x1 buffer or clock gate 31               95
x2 buffer               16               210
x4 buffer               8                440
x8 buffer               4                920
======================= ================ ================

At the slow corner the same load shifts the leaf about 2.4 times as much
(70 ps for 200 um on a x2 buffer). That comes off the setup slack of the paths
that the leaf's registers launch, against a worst setup slack of +0.255 ns in
release 2.1 (run r18). Every nearest ``clk`` leaf in the cluster table of
release 2.1 is within the rule. The farthest is that of cluster ``c04``
(222.4 um on an x4 buffer, about 16 ps). In release 1.2 only that of ``c04``
(233.5 um on an x2 buffer, about 33 ps) lies beyond it (run r13).

Two routed changes were measured. The trial of run r15 put a flop on a leaf with
a x8 driver and 18.55 um of new wire, for which the rule gives a shift of
0.22 x (0.145 x 18.55 + 3.0) = 1.3 ps. After the router's extraction at both
corners, without the sign-off's derate, the worst hold slack into the leaf's
seven registers went from 0.173 to 0.171 ns and the worst setup slack from them
from 4.318 to 4.317 ns. The new flop's own path, from its output back to its
data input, had a hold slack of 0.089 ns. The trial of run r18 on release 2.1
put a flop on a leaf with an x2 driver, whose wire grew by 7.98 um, for which
the rule gives 0.9 x (0.145 x 7.98 + 3.0) = 3.7 ps at the fast corner and
about 9 ps at the slow one. The worst hold slack into the leaf's four
registers went from 0.127 to 0.122 ns and the worst setup slack from them from
3.013 to 2.996 ns, and the new flop's own path had a hold slack of 0.094 ns.
The setup change, 17 ps, is larger than the rule's estimate for the slow
corner. These figures come from the trial script, with the router's
extraction at both corners and without the sign-off's derate, and no sign-off
timing run was made on either copy.
