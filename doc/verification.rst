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
clip_off       clipping disabled, composite values a scale below 1 changes, R6, R21
               then clipping switched off and on twice in traffic
tables         reset values, read-back, every refused table access, a       R5, R7, R14,
               window-length write in traffic with the output bit-exact,    R20, R24
               and a window-length write as each of 24 windows of W = 16,
               12 of W = 64 and 4 of W = 2 drains
bist           refused and accepted memory tests, reload, a second test,    R5, R8, R13
               ``iq_data`` zero while a test runs and until traffic
               resumes, table words on both sides of the written boundary
               after a core reset 638 and 2,306 cycles into a test
reset_core     core reset in traffic, reads against it at every offset,     R2, R3, R13,
               symbols at the first cycles of a reset                       R23
reset_regport  ``reg_rst_n`` into writes, read in the first cycle after it, R4, R12
               one-edge ``reg_rst_n`` into reads at every offset followed
               by a read or a write with its own data, raised once
               ``reg_ack`` is seen low
symbols        slot, overrun and burst rules, keyed timing, frame strobe,   R2, R16,
               late symbols of a new burst dropped until the key drops,     R22
               NCO table accesses at the key drop
races          two cases, each ending with its own ``CASE`` verdict line.
               ``clip_resume``: clipping switched off and on twice with
               windows held, each switch-on in cycle 4n + 41 during the
               feedback reads of a peak at n, bit-exact, UNCLIPPED_PEAKS.
               ``bist_race``: ``bist_start`` first high in cycle b, a
               carrier 1 symbol at b, b + 1 or b + 2 and an access aimed
               at b + 3 or b + 4. The start is refused with the access
               performed and the next symbol accepted, or runs with the
               symbol dropped
============== ============================================================ ==========

The ``workload`` and ``two_gmsk`` runs also print the steady state of their
traffic as ``steady_start_ns`` and ``steady_end_ns``, the output cycles of the
first sample of the carrier that starts last and of the last sample of the
carrier that stops first. The bench finds the accepted symbols of each carrier
from its schedule by the burst rules, and places a burst's first sample at
the composite index of its first symbol and its last 665 samples after its
last symbol (164 pulse samples of four and the nine later CIC taps). The
latency run confirms both ends for a lone GMSK symbol, whose first and last
non-zero outputs leave 197 and 2,857 cycles after its arrival. Sign-off and
the power ratios take full load over the workload's steady state.

Note that the steady state is not free of gaps. One carrier of each run
restarts its burst inside it and is silent between its bursts, carrier 3 of
``workload`` and carrier 1 of ``two_gmsk``. The integration notes give the
samples of each gap, its share of the window and the gap-free parts
(Section 6).

Every run also checks that ``iq_data`` is zero from the first ``iq_valid`` after
reset to the first sample that it compares (R13). The sign-off's gate-level
runs repeat the bench from memories and registers filled at random and with
ones, so there this check covers power-up contents of the delay line.

Every run also checks the reset cycles of every output that the interface
states (R23). With ``r`` the first cycle of a core reset, ``sym_frame`` keeps
its schedule up to ``r + 2`` and is low from
``r + 3``, ``iq_valid`` keeps its four-cycle grid up to ``r + 3``, is low from
``r + 4`` and rises first in cycle 13 after the reset, and ``iq_data``,
``bist_done`` and ``bist_fail`` are cleared from ``r + 4``. ``reg_ack`` is low
from ``r + 3`` of a register-port reset to ``s + 6``. The run ``reset_core``
also presents a carrier 0 symbol in its slot at ``r``, ``r + 1``, ``r + 2`` and
``r + 3`` of a core reset and at ``s + 2``, and checks that none keys the
carrier, sets a status bit or reaches the output. A copy of the bench with the
frame strobe's reset cycle moved to ``r + 4``, or the first strobe after reset
to cycle 12, failed ``reset_core``.

1.1 Release 1.1 and 1.2 cases
-----------------------------

Release 1.1 changes the RTL for R20 and R21 and reads revision 1 in ``ID``
(0x50430104). Release 1.2 reads revision 2 (0x50430204) and is otherwise the
same. The bench expects revision 2, or the revision given with ``+revision``
(1 for release 1.1, 0 for release 1.0). Four checks cover the findings of the
review of release 1.0, and the R20 check also holds the drains of R24.
Several of them need a register access in an exact core cycle, so the bench
aims a request at its cycle ``a`` (interface, Section 4). It raises
``reg_req`` at a falling ``reg_clk`` edge such that the third rising edge after
it falls in the middle of cycle ``a - 3``, and stretches one high phase of
``reg_clk`` by up to 20 ns when no edge fits. The count of edges is the one
that the interface now states (Section 4, edge table). It was first taken from
the handshake, and it is checked in every run of ``symbols`` against a stated
boundary: an NCO table access whose guard cycle ``a + 1`` is the last
keyed cycle is refused, and one a cycle later is performed.

The CONTROL writes in traffic are aimed at cycle ``a = 4k + 42`` for a switch at
sample ``k``, so that the write takes effect in cycle ``4k + 45`` and the peak
decision of ``x(k)``, in cycle ``4k + 47``, is the first to see the new value.
The model takes the switches as a list of samples (``control.hex``) and judges
a peak only once the search has run for ``x(n - 1)`` and ``x(n)``. The generator
places every switch where moving it by two samples earlier or three later
gives the same output, which it checks by running the model with the switches
moved. The R21 switch-off therefore lies inside a rise above T that covers
those samples, and ``clip_resume`` keeps the search running through its
switches with held windows.

================ ==================================================================
Case             What it does
================ ==================================================================
window_drain     Four carriers as in workload, W = 16, the threshold at the top
(R20, in         2.5% of the samples. Clipping is switched on before each of 24
``tables``)      isolated peaks and off three samples after it, so the window
                 drains with clipping off. With ``F = 4m + 2W + 56`` for the last
                 sample ``m`` that the window touches, ``WINDOW_LENGTH`` is
                 written with its guard cycle at ``F + i mod 12`` in trial ``i``, 64
                 in trials 0 to 11 and 2 in trials 12 to 23. The bench expects
                 ``ACCESS_REFUSED`` up to ``F + 6`` and the length performed from
                 ``F + 7``, restores W = 16, and compares all 9,041 samples.
window_drain_w64 The same with W = 64, the threshold at the top 2% and 12
(R24, in         trials, the length written being 2 and 16 in turn. No
``tables``)      candidate lies between a peak and ``x(n + W + 3)``, where the
                 search of release 1.0 stops after the window, so a difference
                 on release 1.0 comes from the length write alone. All 11,153
                 samples are compared.
window_drain_w2  The same with W = 2 and 4 trials, the length written being 64
(R24, in         and 16 in turn. The last write-back comes 20 cycles after the
``tables``)      peak decision, before the port can complete a second access
                 after the switch-off, so the bench cannot aim the write at
                 ``F`` to ``F + 11``. It writes at once, expects the length
                 performed, and compares all 3,761 samples.
clip_restart     Carriers 0 and 1 EDGE at 1.0 and 1.2 MHz, so the envelope rises
(R21, in         over many samples, W = 16, the threshold at the top 10%.
``clip_off``)    Clipping is switched off at sample 830, inside a rise above T
                 (P = 30,618,185 against T = 28,666,618) with no window in
                 flight, and on at sample 910, where P is below 300,000. It is
                 switched off again at 1,890, three samples after a peak whose
                 window then finishes, and on at 1,970. All 4,543 samples are
                 compared.
================ ==================================================================

The R20 and R21 cases fail on the release 1.0 RTL, which ``make
bench-frozen`` shows. It builds the bench on ``releases/1v0/rtl/``, runs every run
but ``races`` with ``+revision=0``, and passes only when ``tables`` fails with errors of the R20
check alone, ``clip_off`` with errors of the R21 check alone, and every other
run passes. Within those runs, ``window_drain``, ``window_drain_w64`` and
``clip_restart`` must each differ from the model and ``window_drain_w2`` must
not. The bench counts each error under the check that was running (``CHECK R20
errors N``) and prints the first differing sample of each case. The target was
seen to fail on the release 1.1 copy, where both checks pass, and at commit
b2196ad on the release 1.2 copy, where ``window_drain``, ``window_drain_w64``
and ``clip_restart`` were bit-exact. With ``EQUAL=tables:window_drain`` it
failed on release 1.0, because that case differs there. At commit
8d79621 ``make bench`` passed all eleven runs on release 1.2 in 12.2 s, ``make
bench-1v1`` passed them on release 1.1 in 10.8 s (``tables`` 4.2 s and 3.7 s,
on a machine shared with other runs), and ``make bench-frozen`` passed in 38
s, with release 1.0 giving the following first differences.

* R20: ``window_drain`` sample 345 left as (8259, 4026), which is y(369), the
  scaled sample of the first trial's window, and sample 346 as y(370). Samples
  369 and 370 left unscaled. The length of 64 had been performed with its guard
  cycle at ``F`` and moved the two write-backs 24 samples back. Every write
  from ``F`` to ``F + 6`` was performed (65 samples differ, 79 errors).
* R24, from W = 64: ``window_drain_w64`` sample 530 left unscaled, as (5253,
  -355) instead of (5252, -355), and samples 561 and 562 left as y(530) and
  y(531). The length of 2 had been performed with its guard cycle at ``F`` of
  the first trial (peak 500) and moved the two write-backs 31 samples on.
  Every write from ``F`` to ``F + 6`` was performed. Those at ``F + 1`` to
  ``F + 4`` each left sample ``m + 24`` (length 16) or ``m + 31`` (length 2)
  as y(m), with ``m`` the last sample of the window. The last taps of the
  64-tap window are small, so the sample left unscaled differs only in the
  first trial. The writes at ``F + 5`` and ``F + 6`` changed no sample (7
  samples differ, 14 errors).
* R24, from W = 2: ``window_drain_w2`` was bit-exact on release 1.0 too. Each
  write was raised at ``F + 67``, the earliest after the switch-off, and
  performed.
* R21: ``clip_restart`` samples 904 to 919 left scaled by a window of a peak
  judged at sample 912, where P is 78,741, from the candidate stored at sample
  830. The first, sample 904, left as (1036, -151) instead of (1037, -151)
  (15 errors).

The NCO table exception (R22) is covered in ``symbols``: after a lone burst of
carrier 0 an NCO table read with its guard cycle at ``t1 + 3,170`` is refused,
and reads at ``t1 + 3,171`` and ``t1 + 3,172`` are performed and return the row.
After a lone burst of carrier 1 the same is done with a write of the row's own
value at ``t1 + 3,171``. The activity monitor allows a table access to meet a
functional access only at an NCO macro, only when its guard cycle is the first
with no carrier keyed and the functional read is the last of the carrier that
dropped, and counts such meetings (``nco_meetings``, two in ``symbols``, none
elsewhere).

R8 is also an assertion in every SRAM wrapper that fails any run in which a
memory enable is high next to a change of the BIST enable. It is checked from
the second cycle after the first core reset has reached every register, because
a simulation may start the registers at random and the rule has no meaning
before reset. The wrapper marks that point with a flag that only the assertion
reads. Synthesis removes the flag, and the netlist synthesized from commit
60d349a is byte for byte the one of the commit before it. ``make bench-random``
builds the bench in Verilator and plays every run from random register values
with seeds 1 to 3. At commit b3ef61a all 33 runs ended in ``BENCH PASS`` with
the assertion quiet, and so did they on the release 1.1 copy at commit 76114e6
and on the release 1.2 copy at commit 8d79621 (56 s). Run on the unqualified
assertion, the same target failed,
because the assertion fired before reset in all eleven runs of seed 2. It also
plays the bist run on a copy of ``sram_256x32.v`` whose functional port is
guarded by the test enable instead of the busy flag
(``tests/cases/sram_enable_bad``), and the assertion was seen to fire there at
``u_delay_ram``. CI runs the target.

R9 is covered by the scan shift simulation of the routed netlist and R11 by
routed timing with the hold into every SRAM pin reported in the run records.

The activity monitor (``tb/activity_monitor.sv``, bound into the block by
``tb/activity_bind.sv``) runs with the unchanged testbench and checks Sections
4.9 and 6.1 of the specification. In every cycle it compares each macro's
memory enable, write enable and address, and the enable of each of the 78
clock gates, with what those sections give for that cycle. It checks the write,
apply read, write-back and output read of every sample at the delay-line
macro's pins, with the written data and the word, so it also holds the R17
table. It takes the keyed states, the accepted symbols, the held slots, the
slots taken and the start of each register access from the design, after
checking them against the pins and the specification, and holds the window
flag of ``STATE`` and the guards to the held slots and the write-back of the
last touched sample, and derives the rest
itself: the frame count from ``rst_n``, the peaks from the composite and the
window reads, in the order of Section 4.8 (R18), from the slots. It fails a
restart of the search clock outside frame phase 0 and outside a core reset
(R26, specification Section 11) and counts the restarts of each kind
(``search_restarts``). After each core reset it holds ``power``,
``previous_power`` and ``excess_power`` of the search at zero until their first
load, and it fails an excess-gain read for a sample that the search has not
squared, together with the sample before it, since its clock last started or
since the reset (R47). The gates are compared in the reset cycles and in
cycles 0 to 12 after each core reset as in every other cycle, and each run
prints how many such cycles it checked (``reset_window_cycles``, R48). At commit 8d79621 ``make activity`` passed all eleven
runs, with 50 restarts in frame phase 0 (42 of them in ``tables``) and 50 in a
core reset (45 in ``reset_core``), 38 of those outside phase 0. Each run ends
with an ``ACTIVITY PASS`` or ``ACTIVITY FAIL`` line and its figures, and a run
without that line fails. The monitor runs on RTL only, because synthesis
flattens the wrappers and renames the gate enables that it reads by name. It is
wired for ``CARRIERS = 4`` and fails on another value. The two ``reg_clk``
gates are checked against the handshake pins, not cycle by cycle, and a wrong
weight or refused peak shows only in the bench's comparison of the output,
because the monitor takes the slots from the design. The targets are listed
below.

======================= ========================================================
Target                  What it runs
======================= ========================================================
make activity           every run above with the monitor, each passing only with
                        ``ACTIVITY PASS`` and ``BENCH PASS``
make activity-mutants   each patch of ``tests/cases/activity/`` on a copy of the
                        release RTL, passing only when the monitor fails at
                        least one run of every copy
======================= ========================================================

1.2 Release 1.0 workarounds
---------------------------

The integration notes (Section 9, errata of release 1.0) give software on release 1.0 a
register sequence against R20 and one against R21, derived from the RTL. Two
bench runs play them in traffic through the register port. Each sequence
starts with one write aimed at a sample, which places the situation that the
fault needs, and every later access follows the handshake and polls ``STATE``
as a driver would. With ``+workaround=0`` the same runs leave out the
workaround steps. Neither run is in the sign-off's list. The model takes the
``CONTROL`` and ``CFR_THRESHOLD`` values in traffic, and the generator
(``model/errata_cases.py``) checks that the output stays the same when the
accesses that the bench does not aim move within their spans, and when the
workaround steps are left out, so one ``expected.hex`` serves both forms. The
bench checks that step 2 was acknowledged within 30 samples of step 1 and
every ``CONTROL`` = 1 within the 48 samples after its sample, a span in which
P stays below T.

The sequences are listed below. The bench counts each error under the check
of the sequence that was running when the sample left.

================ ================================================================ ====================
Run and check    Sequence with the workaround                                     Without it
================ ================================================================ ====================
errata_drain     Traffic as in workload, W = 16, T at the top 2.5%. In 24         ``WINDOW_LENGTH``
``R20_POLL``,    trials ``CONTROL`` = 1 before an isolated peak and ``CONTROL``   written after a
``R20_RETRY``    = 0 three samples after it, with its window in flight. Even      fixed wait of
                 trials read ``STATE`` until bit 8 is 0 and then write            ``i mod 12``
                 ``WINDOW_LENGTH`` (64 in trials 0 to 11, 2 in 12 to 23). Odd     ``reg_clk`` cycles
                 trials write at once, read ``STATUS``, clear the refusal, read   (``R20_WAIT``)
                 ``STATE`` until bit 8 is 0 and write again. The length is read
                 back and W = 16 restored.
errata_drain     Two trials after those, in which P is above T and rising at      steps 1 and 5 left
``R21_DRAIN``    ``x(n + W + 3)`` of the peak ``n``: ``CFR_THRESHOLD`` =          out, which is the
                 0xFFFFFFFF aimed at the switch-off, ``CONTROL`` = 0, ``STATE``   R20 sequence alone
                 until bit 8 is 0, ``WINDOW_LENGTH`` = 64 and back to 16, T
                 again. ``CONTROL`` = 1 comes with the next trial and once more
                 at the end.
errata_restart   Two EDGE carriers as in clip_restart, W = 16, T at the top 10%.  ``CONTROL`` = 0
``R21_STEPS``    Step 1 aimed where P is above T and rising with no window in     aimed in place of
                 flight, steps 2 and 3, all 256 excess-gain words written again,  step 1
                 ``WINDOW_LENGTH`` and ``WINDOW_BASE``, then steps 5 and 6.
errata_restart   ``CONTROL`` = 0 alone aimed where P is above T and rising, all   table neither
``R21_FALLBACK`` 256 excess-gain words written as 0 and word 0 read back,         zeroed nor read
                 ``CFR_THRESHOLD`` = 0xFFFFFFFF and ``CONTROL`` = 1, then steps   back
                 2 to 6 with the table reloaded.
================ ================================================================ ====================

``make bench-errata`` builds the bench on ``releases/1v0/rtl/`` and on the copies of
releases 1.1 and 1.2, and plays both runs in both forms on each. It passes
only when every run passes, except the runs without the workaround on release
1.0, which must fail with errors of exactly their own checks. At commit
e9e9f8a it passed in 53 s on releases 1.0 and 1.1. At commit 8d79621 it passed
in 75 s on all three with the results below. With the release 1.1 copy given
in place of the release 1.0 RTL it was seen to fail, because the runs without the
workaround passed there.

============== ======== ============================== ======== ======== ======== ========
Run            1.0 with 1.0 without                    1.1 with 1.1      1.2 with 1.2
                                                                without           without
============== ======== ============================== ======== ======== ======== ========
errata_drain   pass     fail, R20_WAIT 4, R21_DRAIN 30 pass     pass     pass     pass
errata_restart pass     fail, R21_STEPS 15,            pass     pass     pass     pass
                        R21_FALLBACK 13
============== ======== ============================== ======== ======== ======== ========

The first differences on release 1.0 without the workaround were these.

* ``R20_WAIT``: the writes raised 9 and 6 cycles before ``F`` were performed,
  all earlier ones refused (on release 1.1 all 24 were refused). In trial 10
  (W from 16 to 64, last touched sample ``m`` = 6073) sample 6049 left as
  (138, 6669), which is y(6073), and sample 6073 left unscaled. In trial 22
  (W from 16 to 2, ``m`` = 11747) sample 11747 left unscaled and sample
  11754 as y(11747). The writes raised 6 cycles before ``F`` changed nothing.
* ``R21_DRAIN``: samples 13902 to 13916 left scaled by the window of a peak
  judged at sample 13911 (P = 14,476,437 against T = 100,988,749) when the
  next trial switched clipping on, and samples from 14189 on at the last
  switch-on (peak judged at 14198).
* ``R21_STEPS``: samples 4210 to 4224 left scaled around a peak judged at
  sample 4219 (P = 1,150,885 against T = 31,222,480). The first, sample 4210,
  left as (-500, 1274) instead of (-500, 1275).
* ``R21_FALLBACK``: samples from 7694 on left scaled around a peak judged at
  sample 7702 (P = 18,084,050), the first as (2782, 3046) instead of
  (2783, 3047).

With the workaround, the length write of every R20 trial came 42 cycles after
``F`` (after two ``STATE`` reads) or 122 cycles after it (after a refusal and
one read) and was performed with the output exact, so the R20 sequence holds
for the length write. It does not make the next ``CONTROL`` = 1 safe, though.
With clipping disabled while a window is in flight, the search clock of
release 1.0 stops at the release of the last slot and holds ``x(n + W + 3)``
of the last peak, not the sample of the ``CONTROL`` write. In a run with a
temporary probe of the peak search, the power held at each of 23 restarts was
P(n + 19) of the trial's peak. Only W = 16 was run, so ``n + W + 3`` is read
from the slot schedule for other lengths. When P there is above T and rising, the next
``CONTROL`` = 1 judges a false peak, as ``R21_DRAIN`` shows without step 1.
The six steps, with the length written in step 4, avoid both faults. In the
fallback the restart still judged a peak at sample 7702, with an excess gain
of zero, which took no slot.

The window_drain case was built without this rule. After its peaks at 2748,
3783 and 6799, P is above T and rising at ``x(n + 19)``, so on release 1.0 part
of the R20 check's 79 errors (from sample 3242 on) come from the restart of
the next trial and not from the length write. ``make bench-frozen`` counts
them under R20. The case is left as it is.

2. Gate-level scripts
=====================

Three scripts of the project run on the routed netlist (``make scan-sim``,
``make four-state``, ``make power-ratios``), and two reports read the routed
database (``make clock-report``, ``make sram-hold``). Each check prints a PASS
or FAIL line and fails on a missing file or tool.

============== ==============================================================
Script         What it checks
============== ==============================================================
scan-sim       the chains of the netlist, traced through buffers and
               inverters, are those of the chain table, and a pseudo-random
               pattern shifted through all eight chains with ``scan_en`` high
               appears bit for bit at every ``scan_out`` after exactly the
               chain's length
four-state     from an all-X start, after both resets, ``sym_frame``,
               ``iq_valid``, ``iq_data`` (zero), ``reg_ack``, ``bist_done`` and
               ``bist_fail`` are known for 600 cycles, ``reg_rdata`` while
               ``reg_ack`` is high, and ``ID`` reads the revision of the
               netlist's release (``--revision``, 2 by default, which the
               targets of each release set: 0, 1 or 2)
power-ratios   standard-cell power of the idle and two-GMSK runs against the
               workload, on the routed netlist with its parasitics, at each
               corner against full load at the same corner (``CORNER``
               names the corners, all three by default); SRAM power is an
               estimate from the macros' Liberty views and stays out of the
               ratios
clock-report   share of the design's flops behind clock gates, and of all
               flops with the tied flops counted as ungated, each at least
               90%, and insertion delay and skew at the port registers at
               both corners; fails when 100% is asked for. A flop whose clock
               pin is on a tie cell's net is tied (an unused spare), and every
               other flop is a design flop, whatever its name
sram-hold      worst hold slack into the inputs of every macro at both
               corners (a report, no limit of its own)
============== ==============================================================

The four-state script was run at commit b2196ad on the synthesized netlist
of release 1.2 (``make eco2-synth``), where it passed with ``ID`` reading
0x50430204, and with ``--revision 1`` it failed there on the ``ID`` read. On
the routed netlist of release 1.2 (``make eco2-gatelevel`` on the layout of
commit 09ab95f) every script passed: scan shift through all eight chains,
four-state with ``ID`` reading revision 2, power ratios of 12.63% idle and
47.63% two-GMSK, and the clock report with 95.4% of the 5,184 design flops
and 93.2% of all 5,304 flops gated.

The activity for power comes from a two-state run from a random start, as
silicon powers up, because in four states the registers and SRAM words that
no reset or write reaches stay unknown and show no toggles.

Each of these scripts, and the constraint and supply checks that run as hooks
of the flow, has broken inputs of its own in ``tests/cases/``. A broken input
is a short edit that make applies to a copy of the real input at run time. The
target first runs the check on the real input, which must pass, and then on
the copy, where it must fail with the message in the case's ``expected.txt``.
``make bad-cases-flow`` runs the hooks in a short router session on the saved
synthesized netlist and floorplan, and CI runs it after the floorplan check.
``make bad-cases-routed`` runs the gate-level scripts, and ``make signoff``
runs both after the scripts themselves (``make bad-cases``). The floorplan
check has its broken input in ``make check-floorplan``.

The broken inputs are listed in the following table. Target ``bad-NAME``
takes its edit from ``tests/cases/NAME_bad`` (dashes as underscores). At
commit e66fad1 each check was seen to fail on its broken input with the
message shown, on the synthesized netlist, floorplan and routed netlist of the
r08 layout. The eight targets took about 20 s together.

============================= ========================================== =====================================
Target                        Broken input                               Failure seen
============================= ========================================== =====================================
bad-constraints-unmatched     an input budget on the misspelt port       1 names in the constraints match
                              ``bist_strat``, appended                   nothing
bad-constraints-unconstrained the output budget of ``sym_frame`` deleted the constraints leave gaps, with
                                                                         ``sym_frame`` an unconstrained
                                                                         endpoint
bad-supply                    ``VDDARRAY!`` of the delay-line macro      1 supply pins have no net
                              disconnected in the floorplan
bad-scan-length               chain 6 one flop short in the chain table  chain 6: the netlist has 727 flops
                                                                         and the table 726
bad-scan-swap                 ``scan_in[0]`` and ``scan_in[1]`` swapped  chain 0 ends at ``scan_out[1]``
                              in the netlist
bad-scan-enable               the scan enable of ``u_frame.sym_frame_q`` chains [1] differ from the table, in
                              tied low in the netlist                    the shift simulation
bad-four-state                the data input of the second core reset    unknown or wrong outputs after reset
                              stage at X in the netlist
bad-power-ratios              the two-GMSK section deleted from the      the report at typ_1p20V_25C has no
                              typical report of ``make power-ratios``    total power of two_gmsk
bad-power-ratios-corner       idle power raised to 5.5 mW in the slow    over the limit: idle 16.55% of full
                              report of ``make power-ratios``            load at slow_1p08V_125C
============================= ========================================== =====================================

The ECO stage of release 1.1 has its own broken inputs (``make
eco-bad-cases``, in ``make signoff``). An ECO file that names the
missing register ``u_cfr.search_started`` (``tests/cases/eco_bad``) stops the
resolver with ``register u_cfr.search_started matches 0 cells``, and a setup
margin of 3 ns on the changed cones, which meet setup by 1.57 ns, makes the
stage repair the new cells alone and then stop with ``the changed cones miss
timing after repair``. Both were seen at the commits of run r11.

The ECO stage of release 1.2 has broken inputs of its own too (``make
eco2-bad-cases``, in ``make signoff``). A spread of 1 um, which no
cluster can keep, stops the stage with ``spare cells could not be placed
within 1 um of their cluster's site``. The spare inventory fails on a DEF with
a logic cell 580 um from the only cluster and on one whose cluster lacks its
XOR gate (``tests/cases/spares_bad``), and the LEF comparison fails on a copy
of the 1.2 LEF with one pin shape 20 nm taller. ``make bad-clock-spares``
plants 400 tied flops, which take the share of all flops below 90%. All were
seen to fail at the commits of run r12. Run r13 added the cases below, each an
edit of a copy of the routed 1.2 DEF, netlist or inventory.

========================= ================================== ========================================
Case                      Broken input                       Failure seen (run r13)
========================= ================================== ========================================
``spare_clocked_bad``     the clock pin of                   inventory: the used spare drives nothing
                          ``spare_c01_dfrbp_1_a`` on the     and is held in reset by the tie-low net
                          ``clk`` leaf                       (119 tied spare flops). Clock report:
                          ``clknet_leaf_13__00293_``         passes and counts it as a gated design
                                                             flop (5,185 design flops, 119 tied)
``strap_apart_bad``       ``u_high_0`` moved 19.2 um east of ID bit 8: the pair is 22.9 um apart,
                          its pair                           side by side is at most 6.2 um
``spare_list_bad``        ``spare_c05_dfrbp_1_b`` marked as  the frozen exception differs from the
                          used in the inventory              inventory's 119 tied spare flops
``handoff_unclocked_bad`` the clock pin of                   check_setup: unclocked, not tied:
                          ``spare_c01_dfrbp_1_a`` on         ``spare_c01_dfrbp_1_a/CLK``
                          ``rst_n`` in the netlist
========================= ================================== ========================================

The first three run in ``make eco2-bad-cases`` (CI), the last in ``make
eco2-handoff-bad`` (``make signoff``), since it needs the hand-off netlist and
parasitics. The hand-off SDC check allows a register to be unclocked only
where its clock pin is on a tie cell's net.

The rule of specification Section 12 for a used spare on its tie-high net has
two cases, each made from a copy of a routed DEF by
``scripts/spare_tiehi_case.py`` with the arguments in the case's
``edit.args``. The strap check of release 2.0 has one more, a sed edit.
``make eco2-spares-tiehi`` runs the first two on release 1.2, and ``make
r2-spares-bad`` runs all three on release 2.0, both in ``make signoff``. Each
was seen as stated below on the routed 1.2 DEF and on the layout of release
2.0 at commit f19f271.

========================== ================================== ========================================
Case                       Input                              Result seen
========================== ================================== ========================================
``spare_tiehi_used``       ``spare_c05_nand2_1_a`` used as an the inventory passes and lists the NAND2
                           inverter of ``bist_start``, B on   and the tie-high cell as used. The
                           the cluster's tie-high cell        inventory before R41's fix failed on it
``spare_tiehi_unused_bad`` B of the unused                    fails: B on the tie-high net, not on its
                           ``spare_c05_nand2_1_a`` on the     own cluster's tie-low net
                           cluster's tie-high cell
``strap_apart_2v0_bad``    ``u_high_0`` moved to the core's   fails: ID bit 8, the pair is 1,543.6 um
                           south-west corner                  apart, side by side is at most 6.2 um
========================== ================================== ========================================

The hand-off checks of release 2.0 have two broken inputs, each an edit of a
copy of a view of release 2.0. ``tests/cases/lef_compare_bad`` makes the
abstract one row taller, renames ``sym_valid``, swaps ``bist_done`` and
``bist_fail``, moves the pin shape of ``iq_valid``, makes ``reg_ack`` an
inout, obstructs a corner of TopMetal2, pulls the Metal1 obstruction back from
the north edge and changes an antenna figure of ``reg_req``. The LEF
comparison must fail on the outline, the pin set, the pin order, the pin shape,
the pin property and the new obstruction, and list the antenna figure and the
freed Metal1 ground (``make r2-lef``). ``tests/cases/handoff_unclocked_2v0_bad``
moves the clock pin of ``spare_c01_dfrbp_1_a`` to ``rst_n`` in a copy of the
hand-off netlist, and the hand-off SDC check must fail on that flop and count
the other 127 spare flops as tied (``make r2-handoff-bad``). Both were seen as
stated on the build of integration notes Section 1.6, where
``bad-power-ratios-corner`` gives idle 18.90% of full load at the slow corner.

The current density check has two broken inputs of its own, each a small
sign-off folder with a DEF and current files (``make bad-current-density``, in
CI and ``make signoff``). ``tests/cases/current_density_bad`` holds a rail
segment over its limit, a line cut short, an unknown layer, a supply net
without its file, a Metal2 stripe of VSS without a segment in its current file
and a Via1 of VDD that its current file never names.
``tests/cases/current_density_empty`` holds a VSS current file with its header
alone, which the check passed before run r13. Each fails with every line of its
``expected.txt``. ``bad-power-ratios-corner`` and the two current density cases
were seen to fail in run r13.

3. Mutants
==========

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. At commit ea9da0c the bench caught 27 of 30 and 18 of 20. On the RTL of
commit 889f1da (runs r08 and r09) it caught 27 of 30 and 17 of 20, and the six
survivors were judged to change no output at the ports. Each now has a better
test or a port comparison, and the table gives the outcome of each with the
target or run that settled it. At the release commit 8ebe332 (run r10) the
sign-off catches 28 of 30 and 17 of 20, since the bench now catches the NCO
address mutant. The control draw replaced one mutant proved equivalent and one
set aside by the sign-off's rule.

==================================== ======================================================
Mutant                               Outcome
==================================== ======================================================
window_products.v, tail bit 3        Caught by the activity monitor (target
inverted                             ``activity-mutants``, commit b571ed8): the window gate
                                     stays open for 9 cycles after every reset, in all
                                     eleven runs. The bench alone passes it, because only
                                     the gate's open cycles change.
delay_line_control.v, tail - 1 bit 4 Caught by the activity monitor (same target): the
stuck at 0                           delay line stops 32 frames early, in the ten runs with
                                     traffic. The bench alone passes it.
u_phase_ram memory enable stuck at 1 Caught by the activity monitor (same target) in ten
                                     runs, from the first cycle of reset. In the bist run
                                     the wrapper assertion (R8) stops the run first.
excess-gain read enable stuck at 1   Caught by the activity monitor (same target) in ten
in reset                             runs, by the reads in reset, and by the wrapper
                                     assertion in the bist run.
u_nco_ram_a address bit 0 inverted   Caught by the bench's ``bist`` run (commit d7f21a1).
                                     Every functional write and read passes the one
                                     inverted multiplexer, so each word moves to its
                                     partner address, while the memory test drives
                                     ``A_BIST_ADDR``. The words that show the swap are
                                     those that a memory test stopped by a core reset
                                     leaves on either side of its boundary, which the
                                     interface (Section 8.2, commit 59a9a97) now defines.
                                     The run stops two tests at cycles that split a word
                                     pair and reads those words in every table: the
                                     mutant reads words 188 and 189, and 0 and 1, of the
                                     NCO table swapped.
window_sweep.v, reset value of the   Still a survivor. The register is reloaded in phase
apply sweep slot bit 0 inverted      2 of every frame, and no slot is held before the
                                     first reload after a reset, so no read is enabled
                                     with the wrong slot. ``scripts/compare_ports.sh`` with
                                     the patch ``apply_sweep_slot_reset`` found every
                                     output port equal in every cycle of all eleven runs,
                                     from a zero start and from random starts with seeds
                                     1 to 3 (44 runs, 2,934,556 ``clk`` cycles). The
                                     sign-off's bounded proof of it ends undecided after
                                     eight cycles.
==================================== ======================================================

On release 1.1 the sign-off function checks (``signoff run --only
lock,design,bench,coverage,mutants``, output ``build/so_func``) passed at
commit 5a1d8ef. The bench passed all eleven runs, coverage gave 99.78% of
lines (909 of 911) and 98.84% of branches (426 of 431), and the mutant check
caught 28 of 30 and 17 of 20 in control logic. The five survivors are the
five of the table above that the bench alone passes, drawn again on the
release copy (the excess-gain mutant now at line 127 of ``peak_search.v``).
``make activity-mutants`` at commit 4acdbe2 failed the monitor on every copy
of the release RTL, and ``scripts/compare_ports.sh`` with
``apply_sweep_slot_reset`` found every output port equal in all 44 runs on
the release copy (3,672,520 ``clk`` cycles), so that mutant remains the one
survivor without a test, as on release 1.0. The other patches of
``tests/cases/mutants/`` still fail on the release copy: ``feedback_table_rule``
fails ``peaks`` (``UNCLIPPED_PEAKS`` 1 where the model gives 0),
``nco_a_address_bit0`` fails ``bist`` (NCO words 188 and 189 swapped), and
``nco_a_read_address_bit0`` changes the ports in 18 of 22 runs from a zero start and seed 1.

On release 1.2 the same checks (output ``build/so_func``) passed at commit
8d79621 in 124 s. The bench passed all eleven runs, coverage gave 99.78% of
lines (909 of 911) and 98.84% of branches (426 of 431), and the mutant check
caught 28 of 30 and 17 of 20 in control logic, with one control mutant proved
equivalent and one set aside by the sign-off's rule. The five survivors are
the five of release 1.1 at the same lines. One mutant was drawn in the
revision wrapper, a constant bit of its output expression inverted, and the
``ID`` check caught it in ``symbols``. ``scripts/compare_ports.sh`` found every output port equal
with ``apply_sweep_slot_reset`` in all 44 runs on the release 1.2 copy
(4,240,972 ``clk`` cycles, 82 s), so that mutant is still the one survivor
without a test, and ``nco_a_read_address_bit0`` changed the ports in 18 of 22
runs there.

On release 2.0 the sign-off's record run (clean checkout of commit 4c9e10e)
and its release run r17 passed the bench, whose fifteen items include the
eleven runs with ``+revision=3``. Coverage gave 99.79% of lines (938 of 940)
and 98.85% of branches (430 of 435), and the mutant check caught 28 of 30 and
17 of 20 in control logic, with one control mutant set aside by the
sign-off's rule. The five survivors are those of release 1.2, drawn again at
the lines of the 2.0 RTL (``window_products.v`` 161, ``delay_line_control.v``
175, ``sram_256x32.v`` 35, ``window_sweep.v`` 58 and ``peak_search.v`` 135).
The two uncovered lines are the abort branch of the memory test. The five
uncovered branches are that abort and four saturations that no bench run
reaches: the positive limit of the carrier gain and of both mixer lanes, and
the negation of -32768 in the pulse shaper. In the same
build ``make activity`` passed all eleven runs and ``make activity-mutants``
failed the monitor on all nine copies of the release 2.0 RTL, the two of R47
(``power_no_reset`` and ``power_gate_closed_in_reset``) among them.

On release 2.1 the sign-off's record run (clean checkout of commit 36bd2fd)
and its release run r18 passed the bench, whose sixteen items include the
twelve runs with ``+revision=4``. Coverage gave 100% of lines and 99.07% of
branches, the abort branch of the memory test being gone, and the four
uncovered branches are the saturations named above. The mutant check caught
28 of 30 and 17 of 20 in control logic, and the five survivors are those of
release 2.0 at lines 161 of ``window_products.v``, 175 of
``delay_line_control.v``, 35 of ``sram_256x32.v``, 57 of ``window_sweep.v`` and
137 of ``peak_search.v``. In the same build ``make activity`` passed all
twelve runs and ``make activity-mutants`` failed the monitor on all nine
patched copies. The monitor's rules for the feedback and excess-gain reads
and for the memory test's busy flag fail on the RTL of release 2.0, in
``clip_off``, ``tables``, ``races`` and ``bist``.

The activity monitor is an own check and runs outside the sign-off, whose
mutant check runs the bench alone and reads the RTL without assertions. The
sign-off therefore still counts the four mutants that only the monitor or the
assertion catches as survivors. The patches of the monitor's mutants are in
``tests/cases/activity/``, and a fifth patch there, an apply read of the delay
line in every frame, is the broken input of the R17 table check: the bench
passes it and the monitor fails all eleven runs. A sixth, which lowers the
window flag with the last held slot as release 1.0 did, is the bad input of
the flag rule: the monitor fails ``workload``, ``peaks``, ``clip_off`` and
``tables`` (commit 4acdbe2 with the patch added), and the bench fails
``tables`` by its R20 check. A seventh, which keeps the search restart high
into frame phase 1, is the bad input of the restart rule: the monitor fails
``workload``, ``latency``, ``peaks``, ``clip_off`` and ``tables`` with a restart
in frame cycle 8, while the bench passes all eleven runs, because every use of
the restart is qualified by phase 0. At commit 8d79621 ``make activity-mutants``
failed the monitor on all seven copies of the release 1.2 RTL (285 s).

``scripts/compare_ports.sh PATCH`` builds the unchanged bench in Verilator on
the RTL and on a patched copy, logs every output port on every falling clock
edge in all eleven runs, and fails on any difference, on a patch that does not
apply or changes nothing, and on a run that does not build or finish. Its
patches are in ``tests/cases/mutants/``. It was seen to fail on a patch that
swaps only the mixer's reads of ``u_nco_ram_a`` (36 of 44 runs differ). The
NCO mutant's patch also ran through it with no difference, which is why that
mutant needed the stopped memory test to show.

The R12 test was run once on a copy of the RTL whose front end takes a request
without waiting for the synchronized acknowledge, and failed (a read in the
first cycle after a one-edge reset returned zero). A copy that waits one cycle
instead of four passed it at every offset and at eight clock phases. The
withdrawn request reaches the core through the reset stage and the request
register, and the core drops a late acknowledge of the old request within a
cycle, so one cycle of waiting is already enough with this core. The four
cycles are margin, and they cover the core side. A one-edge reset is outside
the limit of interface Section 9.2, which holds ``reg_rst_n`` low for at least
three cycles, because ``reg_ack`` can still rise in cycle ``r + 2`` with the
acknowledge of the interrupted access. The bench raises its next request only
once it sees ``reg_ack`` low, so it never raises one into that acknowledge.

4. Known limits of the bench
============================

With four carriers the composite reaches a value that an inexact scale of 1.0
would change only at -16384, through mixer saturation. The clip_off case is
built to reach it in 4,209 components. The keyed interval is checked through
the register port, so its end is located only to within one access of about
30 cycles.

The model judges the first peak after a switch-on that restarts a stopped
search two samples earlier than the RTL. After a switch aimed at sample ``k``
the model can judge ``x(k + 1)``, while the RTL squares ``x(k + 2)`` first and
can judge ``x(k + 3)`` first (interface specification, Section 7). No case
depends on the difference, because the generator holds every switch-on where
moving it two samples earlier or three later leaves the output unchanged.

The ``races`` run is left out of the bench on releases 1.0 to 1.2
(``make bench-frozen``, ``bench-1v1``, ``bench-1v2``), because they share both
faults of release 2.0 that it holds (integration notes, Section 9).
