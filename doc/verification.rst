.. ============================================================================
.. verification.rst  Testbench runs, coverage and mutants
.. ============================================================================

==========================
Pollack-CFR verification
==========================

1. Testbench
============

The self-checking testbench ``tb/pollack_cfr_tb.sv`` was written from the
specification and the interface document, not from the RTL. It plays the test
cases that the reference model writes into ``tests/cases/`` and compares every
output sample bit for bit. Every run has a watchdog, checks that ``iq_valid`` is
high exactly one cycle in four, and ends with ``BENCH PASS`` only if every check
passed. The runs are listed below.

============== ============================================================ ==========
Run            Checks                                                       Review
============== ============================================================ ==========
workload       four carriers keyed, three EDGE, clipping active, bit-exact, power, R16
               a burst restart after its late symbols are dropped
idle           tables loaded, nothing keyed, 10,000 zero samples            power
two_gmsk       two GMSK carriers, no clipping, dropped symbols in STATUS,   power, R16
               a burst restart after its late symbols are dropped
latency        24 lone symbols, every carrier and modulation, W = 2 and 64  R10
peaks          slot patterns, peaks two apart, overflow, the fifth slot,    R1, R15,
               UNCLIPPED_PEAKS, and W = 20 with the oldest window in the    R18
               feedback of a peak that finds four windows held, the
               counter also read in traffic between two patterns
clip_off       clipping disabled, composite values a scale below 1 changes  R6
tables         reset values, read-back, every refused table access, a       R5, R7, R14
               window-length write in traffic with the output bit-exact
bist           refused and accepted memory tests, reload, a second test,    R5, R8, R13
               ``iq_data`` zero while a test runs and until traffic resumes,
               table words on both sides of the written boundary after a
               core reset 638 and 2,306 cycles into a test
reset_core     core reset in traffic, reads against it at every offset      R2, R3, R13
reset_regport  ``reg_rst_n`` into writes, read in the first cycle after it, R4, R12
               one-edge ``reg_rst_n`` into reads at every offset followed
               at once by a read or a write with its own data
symbols        slot, overrun and burst rules, keyed timing, frame strobe,   R2, R16
               late symbols of a new burst dropped until the key drops
============== ============================================================ ==========

Every run also checks that ``iq_data`` is zero from the first ``iq_valid`` after
reset to the first sample that it compares (R13). The sign-off's gate-level
runs repeat the bench from memories and registers filled at random and with
ones, so there this check covers power-up contents of the delay line.

R8 is also an assertion in every SRAM wrapper that fails any run in which a
memory enable is high next to a change of the BIST enable. R9 is covered by the
scan shift simulation of the routed netlist and R11 by routed timing with the
hold into every SRAM pin reported in the run records.

2. Gate-level scripts
=====================

Three scripts of the project run on the routed netlist (``make scan-sim``,
``make four-state``, ``make power-ratios``), and two reports read the routed
database (``make clock-report``, ``make sram-hold``). Each check prints a PASS
or FAIL line, fails on a missing file or tool, and has a broken input of its
own on which it is seen to fail.

============== ==============================================================
Script         What it checks
============== ==============================================================
scan-sim       a pseudo-random pattern shifted through all eight chains with
               ``scan_en`` high appears bit for bit at every ``scan_out`` after
               exactly the chain's length; fails on a chain length off by one
               and on a netlist with two scan inputs swapped
four-state     from an all-X start, after both resets, ``sym_frame``,
               ``iq_valid``, ``iq_data`` (zero), ``reg_ack``, ``bist_done`` and
               ``bist_fail`` are known for 600 cycles, and ``reg_rdata`` while
               ``reg_ack`` is high; fails when checked from time zero and on a
               netlist whose reset stage has an unknown input
power-ratios   standard-cell power of the idle and two-GMSK runs against the
               workload, on the routed netlist with its parasitics at the
               typical corner; SRAM power is an estimate from the macros'
               Liberty views and stays out of the ratios
clock-report   share of flops behind clock gates (at least 90%) and insertion
               delay and skew at the port registers at both corners; fails
               when 100% is asked for
sram-hold      worst hold slack into the inputs of every macro at both
               corners (a report, no limit of its own)
============== ==============================================================

The activity for power comes from a two-state run from a random start, as
silicon powers up, because in four states the registers and SRAM words that
no reset or write reaches stay unknown and show no toggles.

3. Mutants
==========

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. At commit ea9da0c the bench caught 27 of 30 and 18 of 20. On the RTL of
commit 889f1da (run r08) it catches 27 of 30 and 17 of 20. The survivors of the
earlier draw were each applied by hand to a copy of the RTL, and every port of
every run was logged and compared with the unchanged RTL, from a zero start and
from a random start. No port differed. The NCO address and apply sweep slot
survivors were compared again with ``scripts/compare_ports.sh`` and the patches
in ``tests/cases/mutants/``, from a zero start and random starts with seeds 1
to 3, which is 44 runs and 2,934,556 ``clk`` cycles for each patch. The script
fails on a patch that swaps only the mixer's reads of ``u_nco_ram_a`` (36 of 44
runs differ). The sign-off (version 1.6d) sets neither mutant aside. Its proof
with the macros cut out finds the NCO mutant different at the macro pins in the
first cycle, and its bounded proof of the sweep mutant ends undecided after
eight cycles.

==================================== ==================================================
Mutant                               Why no specified output shows it
==================================== ==================================================
window_products.v, tail bit 3        lengthens the run-on of the product clock after
inverted                             the last window by a cycle, when the sums are zero
delay_line_control.v, tail - 1 bit 4 halves the delay line's run-on after traffic, when
stuck at 0                           all its words already hold zero
u_nco_ram_a address bit 0 inverted   register-port writes and reads and the mixer's
                                     reads all pass the one inverted multiplexer, so
                                     each word moves to its partner address. The memory
                                     test drives ``A_BIST_ADDR``, which the mutant does
                                     not touch, and leaves every word zero. The port
                                     comparison with ``nco_a_address_bit0`` finds no
                                     difference. A read of a word that the interface
                                     leaves undefined (before its first write, or after
                                     a memory test stopped by a core reset) would show
                                     the swap on ``reg_rdata``, which no bench test can
                                     check while those contents are undefined. The
                                     simulator's random start fills every word of a
                                     macro with one value, so it cannot show the swap.
u_phase_ram memory enable stuck at 1 extra reads of the address that the shaper holds
excess-gain read enable stuck at 1   an extra read in reset that no later step uses
in reset
window_sweep.v, reset value of the   the register is reloaded in phase 2 of every frame,
apply sweep slot bit 0 inverted      and no slot is held before the first reload after a
                                     reset, so no read is enabled. The port comparison
                                     with ``apply_sweep_slot_reset`` finds no
                                     difference.
==================================== ==================================================

The ``u_phase_ram`` and excess-gain mutants would also drive a memory enable
next to a change of the BIST enable, which the wrapper assertion reports in the
bist run. The mutant check reads the RTL without assertions, so it cannot see
that.

The R12 test was run once on a copy of the RTL whose front end takes a request
without waiting for the synchronized acknowledge, and failed (a read in the
first cycle after a one-edge reset returned zero). A copy that waits one cycle
instead of four passed it at every offset and at eight clock phases. The
withdrawn request reaches the core through the reset stage and the request
register, and the core drops a late acknowledge of the old request within a
cycle, so one cycle of waiting is already enough with this core. The four
cycles are margin.

4. Known limits of the bench
============================

The SRAM wrappers' memory-enable assertion (R8) holds from time zero. A
simulation that starts the RTL with random register values can fire it before
reset has acted. The sign-off's RTL runs start from zero, and its gate-level
runs have no assertions, so neither is affected.

With four carriers the composite reaches a value that an inexact scale of 1.0
would change only at -16384, through mixer saturation. The clip_off case is
built to reach it in 4,209 components. The keyed interval is checked through
the register port, so its end is located only to within one access of about
30 cycles.
