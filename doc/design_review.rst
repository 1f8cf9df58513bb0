.. ============================================================================
.. design_review.rst  Findings of the plan review and their coverage
.. ============================================================================

=============================
Pollack-CFR design review
=============================

1. Plan and releases 1.0 to 1.2
===============================

The plan was reviewed once before design work, in three independent readings
that had only the requirements and the plan: ordinary operation, limits and
mode changes, and the budgets. A second reading of the plan after the first
full sign-off found R12 to R16. The specification as built was read once more
for the parts that changed after that (the burst restart, the five window
slots, the delay line and the latency), which found no serious fault and three
contradictions in the text, R17 to R19. Release 1.0 (commit 8ebe332) was read
once more, with the RTL, the model and the testbench, for faults between the
units at limits, errors and mode changes. It found two serious faults, R20 and
R21, which release 1.1 fixes in the RTL (``eco/rtl_1v1.patch``), and two minor
ones, R22 and R23, which only the documents settle. Release 1.1 (commit
e222185) was read once more, with its RTL patch, the ECO file, the integration
notes and the run record of the release, and then the sign-off configuration
for the conditions under which power and the grid are judged. It found no
serious fault and five minor ones, R24 to R28. Release 1.2 (commit fa73326)
was read with its run record, the ECO file and stage, the spare, current
density and LEF scripts, the sign-off configuration and the integration notes
on metal-only changes and power. It found no functional fault, five serious
faults in how the spares are checked and in the metal-only procedures, R29 to
R33, and five minor ones, R34 to R38. Each finding below gives
the failing case, its severity, the fix that is now part of the specification,
and the test or run that covers it. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With W = 64, slots freed once the feedback side is done let peaks 32 to
       38 take the slots of peaks 0 to 6 while sample 6 still needs all their
       windows. An apply side that replays the feedback order never sees a
       peak's own window. With a fixed 36-sample delay and slots held to the
       last apply, W = 16 and peaks at 0, 10, 20, 30 and 40 leave peak 40
       unclipped with only two windows overlapping.
     - serious
     - A slot is held from its weight settling to its last applied tap. Both
       sides read every slot that can hold a window covering their sample,
       taps outside the window read as zero (five slots since R15). The apply
       reads each sample W/2 + 3 samples after it enters the delay line, and
       the output reads it 36 samples after that for every W (specification
       4.7 to 4.9).
     - ``peaks``: the three patterns, bit-exact against the model, with the
       unclipped-peak count checked.
   * - R2
     - A formatter that assumes a different number of reset stages, or a core
       reset alone in mid-traffic, moves the 16-cycle frame, and every later
       symbol lands off its slot and is dropped.
     - serious
     - Reset reaches the core through the pin register and exactly two
       stages, so the frame counter restarts at a stated cycle. ``sym_frame``
       marks frame cycle 0 and is low in reset (specification 2.1, 3.1).
     - ``reset_core``: core reset in mid-traffic, the formatter realigns on
       ``sym_frame``, the first symbol after reset is accepted and bit-exact.
   * - R3
     - A core reset just after a read acknowledge clears the read data while
       the acknowledge is still crossing, and the read returns cleared data.
     - serious
     - The core's acknowledge and read-data registers follow the handshake
       alone, and no new access starts in reset (interface 9.1).
     - ``reset_core``: a read acknowledged in the cycle before ``rst_n`` falls
       returns its own data, and a request made during reset completes after
       it.
   * - R4
     - ``reg_rst_n`` alone in mid-transfer leaves the old acknowledge in the
       synchronizer, so the next request takes it and returns stale data.
     - serious
     - The front end takes a request only after the synchronized acknowledge
       has been low for four cycles, after a reset too, and its holding
       registers are not cleared by ``reg_rst_n`` (interface 9.2).
     - ``reset_regport``: ``reg_rst_n`` pulse during a write, then a read in the
       first cycle after it returns the right data.
   * - R5
     - A memory test in mid-traffic overwrites the tables of keyed carriers,
       changes the latency and leaves reloads refused. A table write during
       the test is acknowledged but lost.
     - serious
     - ``bist_start`` is accepted only while no carrier is keyed, clipping is
       disabled and no window is in flight, else refused with a status bit.
       The frame counters keep running, and table accesses are refused around
       the macros' BIST enable (interface 6 and 8).
     - ``bist``: the start in traffic is refused and traffic is unchanged; in
       idle the test passes, the tables reload and traffic is bit-exact.
       ``tables``: refused accesses.
   * - R6
     - b = 1 in signed Q1.15 is 1 - 2^-15, so with clipping off 32767 leaves as
       32766 and half of all codes lose one LSB outside windows.
     - minor
     - b is unsigned with 15 fraction bits and 1.0 exact, into a 16 x 17
       multiplier (specification 4.7).
     - ``clip_off``: clipping disabled at the largest composite the chain
       allows, output equal to the composite bit for bit.
   * - R7
     - W or the window base written while a window is applied truncates it or
       reads an unrelated word.
     - minor
     - Both have the window table's guard (interface 6).
     - ``tables``: such a write is refused with ``ACCESS_REFUSED``.
   * - R8
     - ``A_BIST_MEN`` active next to an ``A_BIST_EN`` change, which the SRAM
       datasheet forbids, can flag a good macro.
     - minor
     - Both memory enables are low in the cycle before and after each change
       (interface 8).
     - Assertion in every SRAM wrapper, active in every bench run, ``bist``
       exercising it.
   * - R9
     - ``scan_en`` registered at the pin would sit in a chain and drop scan
       enable on the second shift cycle.
     - minor
     - Scan ports are not registered, and ``scan_en`` drives a buffer tree
       (interface 1).
     - Scan shift simulation through every chain of the routed netlist.
   * - R10
     - Latency rows off the schedule: the wait is 16 or 18 cycles, never 17,
       and the apply takes 9 cycles, not 7.
     - minor
     - Latency stated from the built pipeline (specification 5).
     - ``latency``: prints ``FIGURE latency_cycles``, held to 1,600 cycles and to
       no spread by the limits.
   * - R11
     - SRAM input hold is worst at the slow corner (0.85 ns on address, 1.0 ns
       on data). With balanced clocks a flop beside the macro misses it on
       about 660 pins.
     - minor
     - Each macro is clocked about 0.7 ns before its flops, which also helps
       the read path.
     - Placed and routed timing at both corners, with the hold paths into the
       SRAM pins reported in runs/.
   * - R12
     - ``reg_rst_n`` low for one ``reg_clk`` edge withdraws read A just after
       the core has started it. The synchronized acknowledge is still low, so
       a front end that only waits for it takes write B, and A's acknowledge
       then answers B, which is never written.
     - serious
     - The front end takes a request only after the synchronized acknowledge
       has been low for four ``reg_clk`` cycles, longer than the core needs to
       see the withdrawn request and drop its acknowledge. The core completes
       no access whose request fell while it ran (interface 4 and 9.2). The
       design already did this, so nothing changed. A one-edge reset is
       outside the limit of interface 9.2, which holds ``reg_rst_n`` low for
       at least three cycles, because ``reg_ack`` can still rise in cycle
       ``r + 2`` with the acknowledge of the interrupted read, and a request
       raised in ``r + 1`` would take it. The four-cycle wait covers the core
       side.
     - ``reset_regport``: one-edge ``reg_rst_n`` at every offset of a read,
       then a read or a write raised as soon as ``reg_ack`` is seen low, each
       with its own data. A copy whose front end does not wait fails it.
   * - R13
     - A core reset or a memory test leaves old samples, or test patterns, in
       the delay line, and with b = 1 they leave at full amplitude for 36
       samples after the reset or the test.
     - serious
     - Delay-line reads return zero until 39 samples have been written after
       a reset or a memory test, and ``iq_data`` is zero while the test runs
       (specification 4.9, interface 3). The design already did this, so
       nothing changed.
     - Every run checks ``iq_data`` zero from reset to the first compared
       sample, which the gate-level runs repeat with memories filled at
       random and with ones. ``reset_core``: reset in mid-traffic. ``bist``:
       zero during and after the test.
   * - R14
     - A ``WINDOW_LENGTH`` write with carriers keyed, clipping off and no window
       in flight moves the split of a delay line built as two separate parts,
       so live carriers get repeated and skipped samples and the latency
       jumps.
     - serious
     - The delay line keeps each sample in one word for its whole stay, and
       only the apply read and write-back addresses, used only while a window
       is in flight, depend on W (specification 4.9). The design already did
       this, so nothing changed.
     - ``tables``: a write of another length in traffic with clipping off is
       performed and the output stays bit-exact.
   * - R15
     - With W = 64 and peaks 16 apart, the window of peak 0 still holds its
       slot for its last tap when peak 64 settles, so peak 64 is refused
       although only three windows overlap it.
     - minor
     - A fifth slot holds the window whose last tap is still applied, and a
       peak is refused only when four held windows overlap it. Each side
       reads the four slots that can cover its sample (specification 4.7 and
       4.8).
     - ``peaks``: peak 164 of ``peaks_w64`` and peak 96 of ``peaks`` take the
       fifth slot, peak 166 is refused with a slot free, bit-exact against
       the model.
   * - R16
     - A carrier that misses one due cycle and sends again a frame later
       starts a new burst while the old symbols' pulses are still in the
       shaper, which cannot serve both phases.
     - minor
     - A symbol that would start a new burst is dropped with ``OVERRUN`` while
       the carrier is still keyed (specification 3.2), so bursts never
       overlap.
     - ``symbols``: the late symbols are dropped and the first one after the
       key drops starts a burst. ``workload`` and ``two_gmsk`` contain such a
       restart, bit-exact.
   * - R17
     - Specification 4.9 gave the delay-line timing twice: a word held 36
       samples (144 cycles) in one paragraph, and the apply read 36 samples
       and the output read 38 samples after the write in the next. Taken
       literally, a write and two reads fall in one cycle of a single-port
       macro, and the latency table of Section 5 did not follow from either.
     - minor
     - One table gives the frame cycle of the write, the apply read, the
       write-back and the output read of every sample, each in its own
       cycle of the composite frame, and Section 5's stage table is derived
       from it (specification 4.9 and 5).
     - ``make activity``: the monitor checks all four accesses of every
       sample at the delay macro's pins in every bench run, and fails on a
       copy whose apply read runs in every frame.
   * - R18
     - Specification 4.8's table named the last feedback read as the slot
       that the next peak takes, the text as the oldest held slot unless a
       weight had just settled into that slot. With W = 20, peaks 21, 23, 25
       and 27 in four slots and a peak at 30, the table's rule never reads
       window 21, which covers sample 30, so with e(30) between the two sums
       the peak is refused and counted where it should get a weight of zero.
     - minor
     - The table now states the text's rule once: the three newest held
       slots, then the slot that a weight settled into in cycle 6 of peak
       n - 2, or else the fourth newest (specification 4.8). The model and
       the RTL already followed it, so nothing else changed.
     - ``peaks``: case ``peaks_w20`` holds that pattern twice, with e(30)
       between the sums (weight zero, not counted) and above both (refused
       and counted), bit-exact, with ``UNCLIPPED_PEAKS`` read between the
       groups and at the end. A copy of the RTL that reads by the table's
       rule fails it (the count reads 1 where 0 is expected). The activity
       monitor also checks the read order on every window read.
   * - R19
     - Specification 4.8 opened by citing a section of the plan, which the
       specification replaces, and whose number there is the size section.
     - minor
     - The sentence is replaced by the cycle count the section uses.
     - None needed.
   * - R20
     - ``WINDOW_LENGTH`` written as the last window ends, with clipping just
       disabled. The window flag of ``STATE`` and of the guards fell in cycle
       F, the first cycle with no slot held, seven cycles before the
       write-back of the last windowed sample, which takes its word from the
       window length in cycle F + 6. A write of 64 with its guard cycle in F
       to F + 6 was performed and moved that write-back to the word of a
       sample 24 samples older, which left as the scaled sample and the
       scaled sample left unscaled. With W = 2 the write-back overwrote a
       newer sample.
     - serious
     - The flag stays high until the write-back of the last sample that a
       window touches, cycle F + 7, so the access is refused up to guard
       cycle F + 6 (release 1.1, specification 4.9, interface 6). The clock
       gates still follow the held slots.
     - ``tables``: case ``window_drain`` drains 24 windows in traffic and
       writes the length with its guard cycle in each of F to F + 11, 16 to
       64 and 16 to 2, refused up to F + 6, bit-exact. Fails on release 1.0
       (``make bench-frozen``). ``make activity`` holds the flag to the last
       write-back.
   * - R21
     - Clipping disabled in traffic while P is above T and rising, with no
       window in flight, so the search clock stops with a candidate stored,
       and enabled again where P is far below T. The restart judged a peak
       from the stored candidate and the first new sample, read the excess
       gain of the old sample and clipped samples far below the threshold.
     - serious
     - The restart cycle clears the candidate and suppresses the decision and
       the excess-gain read due in it, so a sample is judged only once the
       search has squared it and the sample before it since its clock started
       (release 1.1, specification 4.7). The model follows the same rule.
     - ``clip_off``: case ``clip_restart`` switches clipping off and on twice
       in traffic, first with P above T and rising and no window in flight,
       then with a window in flight, bit-exact. Fails on release 1.0
       (``make bench-frozen``).
   * - R22
     - An NCO table access whose guard cycle is the first with no carrier
       keyed, after carrier 0 or 1 was the last keyed, reaches the NCO macro
       together with the mixer's last NCO read of that carrier. The outputs
       do not change, but the rule that a table access never meets a
       functional access is broken.
     - minor
     - No RTL change. The specification states the exception and why it is
       harmless: the table port wins and that mixer step multiplies a CIC
       sample of zero (specification 6.1, interface 7).
     - ``symbols``: NCO table accesses with the guard cycle at t1 + 3,170
       (refused), t1 + 3,171 (performed, meeting) and t1 + 3,172 after lone
       bursts of carriers 0 and 1. ``make activity`` allows the meeting only
       in that cycle and counts two in that run.
   * - R23
     - The interface said that the outputs are low while ``rst_n`` or
       ``reg_rst_n`` is low. They follow the reset pipeline, and a symbol in
       its slot in the first two cycles of a reset is accepted and then
       cleared.
     - minor
     - No RTL change. The interface gives the cycles of every output and of
       symbols against the first cycle of each reset (interface 9).
     - Every run checks the stated cycles of ``sym_frame``, ``iq_valid``,
       ``iq_data``, ``bist_done``, ``bist_fail`` and ``reg_ack`` at every
       reset. ``reset_core``: symbols at r to r + 3 and s + 2.
   * - R24
     - Every R20 trial started from a window length of 16. A drain from W = 64
       or W = 2 rested only on the argument that the last slot is released
       one sweep after the sweep of tap W - 1 for any W.
     - minor
     - Drain trials from W = 64 and from W = 2. No RTL change. From W = 2 the
       window's last write-back comes 20 cycles after the peak decision, and
       the register port cannot follow the switch-off with a second access
       that soon, so the fault of release 1.0 cannot be reached there.
     - ``tables``: case ``window_drain_w64`` drains 12 windows of W = 64 and
       writes 2 or 16 with the guard cycle in each of F to F + 11, refused up
       to F + 6, bit-exact on releases 1.1 and 1.2 (``make bench``, ``make
       bench-1v1``). It fails on release 1.0 (``make bench-frozen``).
       Case ``window_drain_w2`` drains 4 windows of W = 2, where the earliest
       write was raised at F + 67, and is bit-exact on every release. ``make
       activity`` holds the flag to the last write-back in both cases.
   * - R25
     - The run record of release 1.1 quoted the routed equivalence verdict
       with the list of inputs held at constants cut short, so a reader
       could not see that no reset or register-port input was held.
     - minor
     - The record lists every input held at a constant.
     - The run record of release 1.2 lists every input held at a constant
       in the routed equivalence.
   * - R26
     - The R21 candidate clear is qualified by frame phase 0, yet a restart
       of the search clock falls only in phase 0, because the search gate
       changes after phase 3 or under reset. Neither the ECO file nor the
       specification said why the qualifier is there.
     - minor
     - No RTL change. The qualifier changes no result. Outside reset the
       restart falls only in phase 0. In the first cycle of a core reset it
       can fall in any phase, and the reset clears the candidate there. It is
       kept so that the gates added on the routed netlist compute the
       candidate's next state as the RTL does (specification 11).
     - ``make activity``: the monitor fails a restart outside frame phase 0
       and reset in every run (50 in phase 0 and 50 in reset, 38 of them
       outside phase 0, in the eleven runs), and fails on a copy whose
       restart lasts into phase 1 (``make activity-mutants``).
   * - R27
     - Sign-off power and static IR drop were judged over the whole
       ``workload`` run, of which only about half carries traffic, so the
       drop at full load had never been run and the published power figure
       was not full load.
     - minor
     - Power and IR drop are judged over the traffic window of the
       ``workload`` run, which the bench prints.
     - Power and IR drop judged over the workload run's traffic window
       (sign-off configuration ``[power]``).
   * - R28
     - No check judged current density in the power grid. The sign-off
       writes each grid segment's current and leaves the limit to the design,
       and the kit's technology LEF gives an average current density limit
       for every metal and via layer.
     - minor
     - A script of the project compares every grid segment and via at full
       load with the kit's limit for its layer, and fails on an excess, a
       missing file or an unparsed line.
     - ``scripts/current_density.py``, ``make current-density``, on the
       release run and on a broken input.
   * - R29
     - A spare flop was known by its name alone. The frozen table excepted
       every ``spare_c*_dfrbp_1_*`` from the clock-tree comparison, the
       hand-off SDC check let those names be unclocked, and the clock report
       counted them as unused spares whatever drove their clock pins, so a
       spare flop on a ``clk`` leaf passed all three unseen.
     - serious
     - The spare inventory knows a spare by its connections. An unused spare
       has every input on its own cluster's tie nets (a flop's reset may take
       the tie-high cell), and a used one is listed and must drive a net. The
       frozen exception is the inventory's list of tied spare flops, written
       into ``signoff/spare_flops.toml`` by ``scripts/spare_frozen.py`` and
       held to the inventory by ``make eco2-spares``. The clock report and the
       hand-off SDC check classify a flop by the net on its clock pin.
       Integration notes 10.5 say that a used spare leaves the exception.
     - Run r13 on the routed release 1.2: 960 spares tied, frozen check with
       120 named exceptions, clock report 95.4% of design flops gated. Broken
       inputs: a spare flop clocked from a ``clk`` leaf fails the inventory and
       is counted as a design flop by the clock report (``spare_clocked_bad``),
       a stale exception list fails (``spare_list_bad``), and a spare flop on
       another net fails the hand-off check (``handoff_unclocked_bad``).
   * - R30
     - Integration notes 10.5 said that a metal-only change keeps the LEF,
       yet release 1.2 itself changed four antenna figures by rerouting, so
       chip integration would keep a stale LEF.
     - serious
     - Integration notes 10.5 list the LEF as rebuilt after a metal-only
       change, compared with the last release by ``scripts/lef_compare.py``,
       and reissued on any difference.
     - None needed beyond the text.
   * - R31
     - The cluster table gave the nearest leaf of any clock with room,
       measured to its driver, so it could name a ``reg_clk`` leaf or a gated
       leaf for a core register, and its distance was not that of a usable
       leaf.
     - serious
     - The table traces each clock from its port and gives, for every
       cluster, the nearest leaf with room of ``clk``, the nearest
       free-running ``clk`` leaf and the nearest ``reg_clk`` leaf, each with
       its driver and clock gate, measured to the leaf's nearest sink.
       Integration notes 10.6 give the setup and hold re-check at both corners
       and the longest new wire for each leaf driver, reasoned from wire delay.
     - Run r13: a ``clk`` leaf with room within 233.5 um of every cluster (54
       of 60 gated), a free-running one within 967.8 um and a ``reg_clk`` leaf
       within 2,054.2 um.
   * - R32
     - The current density script passed on a supply current file that held
       only its header, and nothing checked that every grid layer was judged
       or that every supply via of the DEF was met in the current file. The
       release 1.2 record showed no Via2, Via3 or Via4.
     - serious
     - The script fails on a current file without data rows, on a layer with
       supply wires in the DEF but no judged segment, and on a supply via of
       the DEF that the current file never names. It lists every layer, and
       Metal2 and Metal3, which hold only the pads of stacked vias, as such.
       Via2 to Via4 had been judged in release 1.2 and left out of the
       excerpt.
     - Run r13 at the three corners, every layer listed and every supply via
       named. Broken inputs ``current_density_empty`` (header-only files) and
       ``current_density_bad`` (a wired layer without segments, a via never
       named) fail.
   * - R33
     - The sixteen revision straps were set on one point and left to the
       legalizer, and nothing measured where they landed, although the
       documents promised each pair side by side and a change of a few
       microns of Metal1 and Metal2.
     - serious
     - The inventory reports each pair's separation and each strap's distance
       to its multiplexer input, against a limit of 6.2 um derived in
       specification 12.3. Only the pair of ``ID`` bit 8 stands side by side
       (3.7 um). The pairs of bits 9 to 15 (7.3 to 17.1 um apart) are recorded
       as apart and are placed side by side in the next release that may
       change base layers. Integration notes 10.4 give the exact wires of
       revision 3.
     - Run r13 on the routed release 1.2, and ``strap_apart_bad`` (a strap
       moved 19.2 um from its pair), which fails.
   * - R34
     - Integration notes Sections 2 and 6 still gave the IR drop of release
       1.1 and said that the release figures would follow.
     - minor
     - Sections 2 and 6 give power, supply current, IR drop and current
       density at every corner from run r13.
     - None needed.
   * - R35
     - The traffic window ran from the first ``sym_frame`` to the end of the
       output check, so about a tenth of it was pipeline fill and drain, and
       the full-load power was understated.
     - minor
     - The bench prints the steady state of the workload, from the first
       output sample of the carrier that starts last to the last sample of
       the carrier that stops first (``steady_start_ns``,
       ``steady_end_ns``), and power and IR drop are judged over it.
     - Run r13: 46.98 mW at the typical corner over the steady state, against
       45.70 mW over the traffic window of r12.
   * - R36
     - The frozen table left ``layers`` out, although the change left the
       grid layers alone, so nothing proved the grid untouched.
     - minor
     - ``layers`` keeps Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
       TopMetal2, which a trial frozen run with every layer kept found
       unchanged; Metal1 to Metal4 and Via1 to Via3 changed.
     - The frozen check of run r13.
   * - R37
     - The release 1.1 OR gate on ``ID`` bit 8 feeds only the multiplexer
       input that the strap overrides on every ``ID`` read, a dead path with
       faults that scan cannot test.
     - minor
     - Run record r13 names it (``eco_id_revision``, ``sg13g2_or2_1``); the
       next release that may change base layers removes it.
     - None needed.
   * - R38
     - The extraction of both ECO stages named an option of the router's own
       in scripts outside ``tools/``, and run record r12 quoted the
       equivalence checker's verdict message.
     - minor
     - The extraction is a procedure of the tools' ECO session, and the run
       records paraphrase the verdicts.
     - None needed.

2. Review of run r13
====================

The work between release 1.2 and run r13 was read once more: the testbench's
steady-state window, the spare inventory and its frozen exception, the clock
report and the hand-off SDC check, the current density script, the strap limit
of specification 12.3, the frozen layers, the new broken inputs, run record
r13, the README and integration notes Sections 1, 6 and 10. No flow, bench or
sign-off run was made in that reading. It found no functional fault, three
serious faults in the metal-only procedure and in the full-load figures, R39
to R41, and five minor ones, R42 to R46. The fixes of R39, R41, R44 and R45,
and the gap-free figures of R40, were made with release 2.0, and their tests
are those that the review named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - A metal-only change after release 1.2 that clocks one spare flop and
       follows integration notes 10.5 cannot pass. Against the rebuilt 1.2
       the newly clocked flop must be excepted, but 10.5 removes exactly that
       name from the list, and ``scripts/spare_frozen.py --check`` refuses any
       name that is not tied. Rewriting ``signoff/spare_flops.toml`` also
       breaks the configuration of release 1.2 itself, which then names 119
       flops against 120 tied ones.
     - serious
     - Each release has its own sign-off configuration and exception file
       (``signoff/pollack_cfr_1v2.toml`` with ``spare_flops_1v2.toml`` for
       release 1.2, ``signoff/pollack_cfr.toml`` for 2.0), and a trial writes
       configurations of its own. A change starts from the rebuilt last
       release, keeps ``base_layers`` and excepts exactly the spare flops that
       the inventory lists as used and clocked, each with its reason.
       Integration notes 10.5 name the start.
     - ``make trial`` (``eco/metal_trial.tcl``, run r15) on copies of the
       routed release 1.2 and of release 2.0: revision 4 by the straps alone
       on 2.0 passes the frozen check with ``base_layers`` kept and the bench
       on its netlist with ``+revision=4``; the copy with one spare flop on a
       ``clk`` leaf fails the frozen check on that flop's clock alone and
       passes with exactly that flop excepted; the released configurations
       still pass. The revision copy of release 2.0 passed DRC with the
       kit's main and extra rules (862 rules, no marker) and LVS (12 of 12
       items) in the release run r17.
   * - R40
     - The steady-state window runs from each carrier's first burst to its
       last, so the gap between two bursts counts as full load: carrier 3 of
       ``workload`` from sample 5,437 to 5,566 and carrier 1 of ``two_gmsk``
       from 4,503 to 4,632, so both figures include 130 samples with one
       carrier fewer. The integration notes, the verification notes and the
       comment of the configuration's ``[power]`` table said that every keyed
       carrier is present throughout.
     - serious
     - The testbench's window is kept, so that figures before and after a
       change compare. Integration notes Section 6 and the verification notes
       now state the gap of each run, its share of the window (1.5% in both)
       and the gap-free parts. The ``[power]`` comment of the release 2.0
       configuration states the gap; that of release 1.2 stays as released.
     - The power ratios over the gap-free parts (``workload`` 19 to 5,436,
       ``two_gmsk`` 9 to 4,502) at the typical corner: release 1.2 38.14 mW
       and 47.03% (run r14), release 2.0 33.25 mW and 45.87% (run r16),
       beside those of the window.
   * - R41
     - The spare inventory fails a used spare with an input on its cluster's
       tie-high net. A NAND2 spare used as an inverter or an AOI21 used as a
       NOR2, which specification 12 allows, stops ``make eco2-spares`` with a
       message that the integration notes do not explain.
     - serious
     - The tie-high rule applies to unused spares only, and specification 12
       and integration notes 10.2 state which inputs a used spare may tie.
     - The inventory on a copy with a NAND2 spare used as an inverter
       (``spare_tiehi_used``), which passes and lists it as used, and on a
       copy with an unused spare's input on the tie-high net
       (``spare_tiehi_unused_bad``), which fails (``make r2-spares-bad`` and
       ``make eco2-spares-tiehi``).
   * - R42
     - Run record r13 said that keeping Via4 and the layers above proves the
       grid untouched, but the grid's Metal1 rails and Via1 to Via3 stacks lie
       on layers that the frozen check does not keep.
     - minor
     - The record now limits the claim to the layers kept: Via4, Metal5,
       TopVia1, TopMetal1, TopVia2 and TopMetal2.
     - None needed.
   * - R43
     - Integration notes Section 1 gave Metal3 and Metal4 densities that the
       density excerpt of run record r13 did not show.
     - minor
     - The kit's density deck was run again on the GDS of the rebuilt
       release 1.2, and the record now shows its line for every layer
       (Metal3 15.36%, Metal4 14.57%). The other layers equal those of the
       first run.
     - None needed.
   * - R44
     - The strap check cannot fail for ``ID`` bits 9 to 15, because they are
       recorded as apart and their 7.3 to 17.1 um has no bound.
     - minor
     - The flow of release 2.0 places every pair side by side, and its
       inventory has no list of pairs apart, so every bit is held to the
       limit.
     - The inventory of release 2.0 (``make r2-spares``): every pair 3.5 to
       3.7 um apart against 6.2 um; a copy with one strap moved away
       (``strap_apart_2v0_bad``) fails.
   * - R45
     - The 6.2 um strap limit assumes unmirrored tie cells. Both cells are
       symmetric, so a mirrored diagonal pair in adjacent rows may stand
       6.94 um apart and fail as not side by side.
     - minor
     - The flow of release 2.0 fixes every strap in orientation N
       (``flow/straps.tcl``), and the inventory fails a strap mirrored about
       its vertical axis.
     - The inventory of release 2.0 (``make r2-spares``): all sixteen straps
       in N.
   * - R46
     - The ECO scripts of releases 1.1 and 1.2 were edited after release for
       R38, although a frozen release's scripts stay as released.
     - minor
     - Release ECOs, Section 5, records the edit, its reason and the
       rebuilds that show it harmless. The rebuilt DEFs of 1.0, 1.1 and 1.2 equal their
       released digests.
     - None needed. The rebuild of 2026-12-21 matched every released digest
       (Release ECOs, Section 5).

3. Review of the power plan of release 2.0
==========================================

The power plan of release 2.0 (specification Section 13, the gate table of
Section 6.1 and the power target of Section 1) was read once by one reader
who had only the requirements and the specification. The reading counted the
gates and flops, recomputed every saving, the ratios and the margins, and
followed the search pipeline through a restart, a core reset and peaks two
samples apart. It found one serious fault, a false peak after a core reset
that the text allowed, and five minor ones in the reset rows, the wording, the
arithmetic, the enable paths and the corner claims, R47 to R52. The
specification was fixed before the RTL of the plan was written. The checks of
the activity monitor named below run in every bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R47
     - ``power``, ``previous_power`` and ``excess_power`` moved behind a gate
       closed in reset and carried no reset, so a core reset in ``4k + 43``
       after a rising sample above the threshold kept ``P(k)``, ``P(k - 1)``
       and ``P(k) - T``. With clipping written on at ``a = 0``, the
       specification let the search take the stale state as a candidate in
       cycle 3, read the excess-gain table in cycle 4, and judge ``n = -9`` a
       peak against ``P(-8) = 0`` in cycle 11. The phantom window held a slot,
       lowered the weight of every real peak up to ``n = 22`` and raised
       ``STATE`` bit 8 with no carrier keyed.
     - serious
     - The three registers (97 flops) keep a synchronous reset to zero, and
       the enable of ``u_cg_power`` takes the early reset, so the gate is open
       in every reset cycle. The stage enables form a chain from the operand
       enable (R48), so the first load of the power group after a reset is a
       sample squared after it (specification 13.3 and 6.1).
     - Activity monitor in every run: after each core reset the three
       registers read zero until their first load, and no excess-gain read
       is made for a sample not squared since the search clock last started.
       Two patched copies of the RTL, one whose power registers lose their
       reset and one whose power gate stays closed in reset, each fail it
       (``make activity-mutants``).
   * - R48
     - The open cycles of the new search gates in and after a reset did not
       follow from the enables as written. Taking the frame phase from
       ``f``, the square gate opened from the third reset cycle, the power
       gate in cycles 2, 6 and 10 and the operand and write gates in cycles 3
       and 7, against the rows ``k >= -8``, the reset column *no*, the
       after-reset paragraph and the count of 29 gates open in reset.
     - minor
     - The enables are a chain: operand (free-running clock, next frame phase
       0 with the next search enable), partial and square (search clock, each
       from the stage before), power (free-running clock, from the square
       enable and the early reset), all but power low in reset. The search's
       frame phase locks to the first composite strobe, so its first phase 0
       is cycle 7. The power row reads *yes*, 30 gates are open in reset, and
       13.3 and the after-reset paragraph state the cycles.
     - Activity monitor in every run: each of the 13 new and changed gates
       against its row of 6.1 in every cycle, reset cycles and cycles 0 to 12
       after each core reset included, at idle (``idle``) and in mid-traffic
       (``reset_core``). The four-state runs of the bench (the simulator's
       target in ``tools/sim.mk``) pass on the changed RTL.
   * - R49
     - Specification 13.6 called the register-port change the only one that
       saves at idle, while the mixer change saves 0.03 mW there (13.2 and
       13.4).
     - minor
     - 13.6 calls it the largest saving at idle and names the mixer change as
       the only other.
     - None needed. The idle run of the power ratios measures the total.
   * - R50
     - 37.77 - 5.06 is 32.71, not 32.72. Change 1 recomputes to 2.09 mW (tree
       0.578 mW) and change 4 to 0.15 mW, so the saving is 5.08 mW. The class
       table of 13.1 sums to 37.76 and 4.63 mW against its totals, and the
       clock tree is 7.50 mW.
     - minor
     - 13.2, 13.3, 13.7 and 13.9 carry 2.09, 0.15 and 5.08 mW, full load
       32.69 mW, idle 13.5% and two GMSK 47.5%. The class table shows the
       sums of its rows and says why they differ from the ratio run, and the
       tree reads 7.50 mW.
     - None needed. The power ratios of release 2.0 decide.
   * - R51
     - The enable of ``u_cfr.u_delay.u_cg_write`` must open in the first
       cycle of a base clock that starts again after idle, so it takes the
       next state of the base gate's enable, a cone from the keyed flags at
       the west edge through the slot state and the run-on count. 13.8 did
       not list it among the paths to watch.
     - minor
     - 13.8 lists it, and 13.7 states what the enable register takes.
     - Placed timing of that enable at the slow corner (``make r2-place``),
       and the write gate's row of 6.1 checked by the activity monitor in
       every run, restarts of the delay line after idle included.
   * - R52
     - Section 1 and 13 say that both ratios hold at the slow and fast
       corners, but 13.9 derived only the two-GMSK ratio at the slow corner
       and gave no idle ratio at either.
     - minor
     - 13.9 gives both ratios at the slow, typical and fast corners, and
       states that those of the slow and fast corners are estimated by
       scaling the savings to each corner's full load of release 1.2 (r13):
       idle 13.4%, 13.5% and 13.4%, two GMSK 47.6%, 47.5% and 47.4%.
     - The power ratios at the slow and fast corners on the routed release
       2.0 (run r16): idle 11.17% and 11.18%, two GMSK 46.39% and 46.20%.
