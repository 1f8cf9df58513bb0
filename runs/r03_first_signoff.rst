.. ============================================================================
.. r03_first_signoff.rst  First routed layout and first full sign-off run
.. ============================================================================

r03 First routed layout and first full sign-off run
===================================================

``make finish`` (eight threads) took the design of commit affe530 from synthesis
to the merged GDS in 3 minutes 8 seconds: clock trees with the SRAM clocks
0.7 ns early, global and detailed routing, fill and GDS. The whole sign-off ran
on a copy of those results in 19 minutes 25 seconds, both modes, three
corners.

The verdict was ``SIGNOFF FAIL`` with 29 checks passed and one failed::

    PASS  slack        30 of 30 items passed, 175 s
    PASS  drc          3 of 3 items passed, 1038 s
    PASS  lvs          12 of 12 items passed, 978 s
    SIGNOFF FAIL pollack_cfr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` did not exist yet; it is made by
a run with ``--record`` (r04). An earlier attempt at the same run had failed
``structure`` on the nine reserved bits of ``sym_data``, which the RTL does not
read by specification; they are now allowed with that reason.

=========================== ==============================================
Figure                      Value
=========================== ==============================================
setup slack, worst          +0.428 ns (func, slow corner)
hold slack, worst           +0.079 ns (fast corner)
clock skew at port flops    0.101 ns, port skew 0.041 ns
clock slew                  53 ps
routed wire length          2.00 m, 342,262 vias, 0 router violations
DRC and LVS                 0 violations, every pin on its net
power (workload, typical)   27.46 mW, of it 5.44 mW in the macros
IR drop                     0.06% (fed over every TopMetal1 pin shape)
coverage                    99.8% of lines, 98.8% of branches
mutants                     90% over all, 90% in control logic
=========================== ==============================================

The IR drop of this run was fed over every pin shape of the grid, which shows
little. The next run feeds it only at the chip's TopMetal2 strap crossings
(integration notes, Section 2).

Hold into the SRAM inputs (design review R11) was read with
``scripts/sram_hold.tcl`` on the same database, nominal parasitics. With the
macro clocks 0.7 ns early, every input pin of every macro has positive hold
slack at both corners; the worst per macro is listed below.

=================== ============ ============
Macro               Slow (ns)    Fast (ns)
=================== ============ ============
u_pulse_ram         0.383        0.152
u_phase_ram         0.396        0.155
u_nco_ram_a         0.522        0.214
u_nco_ram_b         0.661        0.271
u_delay_ram         0.373        0.140
u_excess_ram        0.633        0.249
u_window_fb_ram     0.647        0.262
u_window_apply_ram  1.127        0.436
=================== ============ ============
