# Pollack-CFR

Pollack-CFR is a multicarrier GSM/EDGE transmit combiner with crest factor
reduction for a base-station digital front-end. It maps, shapes, interpolates
and mixes four carriers (GMSK or 8-PSK EDGE) into one composite I/Q stream at
35.75 MS/s and reduces its crest factor by windowed clipping with feedback. It
is one flat block on IHP SG13G2, clocked at 143 MHz, with eight single-port
SRAMs and a four-phase register port on its own 50 MHz clock.

<img src="runs/pollack_cfr_routed.png" alt="Routed layout" width="640">

*Routed layout of release 2.1 (run r18), 1,942.92 x 971.46 um: SRAM rows along the north
and south edges, logic in the central band, symbols enter on the west edge and
I/Q leaves on the east edge. `runs/pollack_cfr_spares.png` marks the spare
clusters.*

**Status: signed off, release 2.1.** Release 2.1 is commit eb8db6f. It is
release 2.0 with two faults of its RTL mended, built anew by the flow from
the RTL in `rtl/` with the layout settings, outline, ports, pins and pin order
of release 2.0, so that the chip's top level needs no change. `ID` reads
0x50430404 (revision 4). `CLIP_ENABLE` is judged once for each sample, in its
peak decision, so that a weight is always formed from every window held for
it, and a memory-test start is judged in one cycle, so that a refused start
drops no symbol and refuses no table access (`doc/interface.rst`, Sections 7
and 8; the faults of release 2.0 and their workarounds are in
`doc/integration.rst`, Section 9). The flow places 1,024 spare cells in 64
clusters and the revision straps side by side. The scan chains of the routed
layout hold 729, 728, 729, 728, 729, 728 and 728 `clk` flops and 91 `reg_clk`
flops (chains 0 to 7, `doc/specification.rst`, Section 10).

A clean checkout of eb8db6f rebuilt releases 1.0, 1.1, 1.2 and 2.0, each
equal to its released DEF, built release 2.1 from its RTL to GDS, equal to
the digest of its release, and gave `SIGNOFF PASS` with the release bars
(`make signoff THREADS=8 SIGNOFF_ARGS=--release`, run r18, 56 min). The kit's
whole DRC deck, power, IR drop and current density at the three corners, the
hand-off views, the metal-only trial and every own script passed on the same
build, and continuous integration passed on the same commit. The figures
that the release bars compare were recorded before, in commit c190635. The
figures below come from the release run unless the row names another. Later
commits change only documents, run records and the layout pictures.

Release 2.0 is commit e000d9f, release 1.2 commit fa73326, release 1.1 commit
e222185 and release 1.0 commit 8ebe332. Their RTL, scripts and sign-off
configurations stay in the repository, and `make signoff` rebuilds each of
them.

## How each release is built

Every release can be rebuilt from this repository, each in a build folder of
its own with the folder layout of `build/`. The table below gives the source
and the target of each.

| Release | Commit | RTL source | Make target | Build folder | Sign-off configuration |
|---|---|---|---|---|---|
| 1.0 | 8ebe332 | `releases/1v0/rtl/` | `make eco-start` (held to `eco/release_1v0_*.sha256`) | `build/` | that of commit 8ebe332 |
| 1.1 | e222185 | 1.0 with `eco/rtl_1v1.patch`, copied to `build/eco/src/rtl/` | `make eco-layout`, held to its release by `make eco2-start` | `build/eco/` | `signoff/pollack_cfr_1v1.toml` |
| 1.2 | fa73326 | 1.1 with `eco/rtl_1v2.patch`, copied to `build/eco2/src/rtl/` | `make eco2-layout`, held to its release by `make r2-start` | `build/eco2/` | `signoff/pollack_cfr_1v2.toml` |
| 2.0 | e000d9f | `releases/2v0/rtl/` | `make r20-layout`, held to its release by `make r20-release-check` | `build/r20/` | `signoff/pollack_cfr_2v0.toml` |
| 2.1 | eb8db6f | `rtl/` | `make r2-finish`, held to its release by `make r2-release-check` | `build/r2/` | `signoff/pollack_cfr.toml` |

Releases 1.1 and 1.2 are ECOs on the routed database of the release before,
and the layout of every release is checked against the digest of its
released DEF in `eco/`. Releases 2.0 and 2.1 use the flow settings of release
1.0 through `flow/config_2v0.mk`, with the spares, revision straps and clock
tree of their own hooks. The sign-off of 2.1 compares its outline, ports,
pins and pin order with the rebuilt release 2.0, and that of 2.0 with the
rebuilt release 1.2. The bench runs on each release's RTL with its own `ID`
revision: `make bench` on 2.1 (revision 4), `make bench-errata` on every
release, and `make bench-1v2`, `make bench-1v1` and `make bench-frozen`
without the `races` run on releases 1.2, 1.1 and 1.0, which share the faults
that it holds.

## Targets and results

Each figure names the commit of the layout it was measured on and the run that
gave it; the records are in `runs/`. Run r18 is the release run of 2.1.

| Target | Limit | Result | Layout | Run |
|---|---|---|---|---|
| Core clock, slow corner | 6.993 ns | setup slack +0.255 ns | eb8db6f | r18, signoff |
| Hold, fast corner | no negative slack | +0.078 ns | eb8db6f | r18, signoff |
| Scan shift mode, 25 MHz | no negative slack | setup +5.581 ns | eb8db6f | r18, signoff |
| Outline | frozen at RTL freeze | 1,942.92 x 971.46 um, 1,887,469 um2 | eb8db6f | r18, signoff goals |
| Abstract of release 2.0 kept | frozen table | outline, ports, pins and pin order of the rebuilt release 2.0 kept; LEF equal to that of release 1.2 but for antenna figures | eb8db6f | r18, signoff frozen and `make r2-lef` |
| Spare cells | about 2% of the logic cells | 1,024 (2.16% of 47,458) in 64 clusters, 256 tie-low cells, every unused spare tied in its own cluster | eb8db6f | r18, `make r2-spares` |
| Reach of a complete cluster | 150 um from every logic cell | 141.8 um worst | eb8db6f | r18, `make r2-spares` |
| Revision strap pairs | side by side, at most 6.2 um apart | all eight pairs, 3.5 to 3.7 um | eb8db6f | r18, `make r2-spares` |
| Starting utilization, aspect | 53%, 2:1 | 53.39%, 2:1 | eb8db6f | r18, `make r2-check-floorplan` in CI |
| Cycles per composite sample | exactly 4 | 4 in every bench run | eb8db6f | r18, signoff |
| Latency, symbol to pulse centre | at most 1,600 cycles | 1,527 cycles | eb8db6f | r18, signoff |
| Latency spread (carrier, modulation, W) | 0 | 0 | eb8db6f | r18, signoff |
| Clip weight settles after its peak | within 8 cycles | 6 cycles by the schedule; peaks two samples apart bit-exact | eb8db6f | r18, bench `peaks` |
| Flops behind clock gates | at least 90% | 96.2% of 5,190 design flops; 93.9% with the 128 tied spare flops as ungated | eb8db6f | r18, `make r2-gatelevel` |
| Idle power against full load | at most 15% | 11.03% at the typical corner (signed off); 10.95 to 11.03% at every corner | eb8db6f | r18, `make r2-gatelevel` |
| Two GMSK carriers, no clipping | at most 50% | 46.26% at the typical corner (signed off); 46.39% at worst (slow) | eb8db6f | r18, `make r2-gatelevel` |
| Full-load power | none | 42.25 mW typical; 52.52 mW (39.79 mA) at the fast corner, the worst; standard cells and SRAM estimate | eb8db6f | r18, signoff and `build/so_power_fast_1p32V_m40C` |
| Static IR drop per rail | 2% | 0.0655% typical (VSS); 0.067% at the slow corner, the worst (VSS) | eb8db6f | r18, signoff and `build/so_power_slow_1p08V_125C` |
| Grid current density | kit's average DC limit per layer | 18.97% typical; 20.70% of the limit at the fast corner, the worst (Metal1, at a pin) | eb8db6f | r18, `make current-density` on each corner's run |
| Planned cells | 32,000 | 41,934 synthesized at four carriers (31% over) | eb8db6f | r18, signoff |
| DRC, main rules, and LVS | no violation | 0, clean | eb8db6f | r18, signoff |
| DRC, kit's whole deck (main and extra rules) | no marker | 0 markers of 862 rules | eb8db6f | r18, `build/signoff/full_deck` |
| Coverage, lines and branches | 90% | 100%, 99.1% | eb8db6f | r18, signoff |
| Mutants caught | 85% and 70% | 93% and 85% | eb8db6f | r18, signoff |

The power target of release 2.0 (`doc/specification.rst`, Section 13) is set
against release 1.2, and release 2.1 keeps it. Its figures are standard-cell
power from the power ratios at the typical corner over the bench's windows,
and are given below beside those of releases 1.2 (run r13) and 2.0 (run r17).

| Figure | Release 1.2 (r13) | Release 2.0 (r17) | Release 2.1 (r18) | Target |
|---|---|---|---|---|
| Standard cells, full load | 37.77 mW | 32.88 mW | 32.92 mW (-12.9% against 1.2) | at most 33.99 mW |
| Standard cells, idle | 4.64 mW | 3.71 mW | 3.63 mW | at most 4.64 mW |
| Standard cells, two GMSK | 17.89 mW | 15.21 mW | 15.23 mW | at most 17.89 mW |
| Idle ratio, slow / typical / fast | 12.20 / 12.28 / 12.24% | 11.17 / 11.27 / 11.18% | 10.95 / 11.03 / 10.95% | at most 15% |
| Two-GMSK ratio, slow / typical / fast | 47.51 / 47.37 / 47.33% | 46.39 / 46.26 / 46.20% | 46.39 / 46.26 / 46.21% | at most 50% |
| SRAM estimate, full load | 10.17 mW | 10.17 mW | 10.17 mW | at most 10.17 mW |
| Full load with SRAM estimate, sign-off | 46.98 mW | 42.20 mW | 42.25 mW | none |

Power, drop and current density are taken at full load over the steady state
of the workload run, from the first output sample of the carrier that starts
last to the last sample of the carrier that stops first. One carrier of the
workload restarts its burst inside that window and is silent for 1.5% of it;
over the part before that gap release 2.0 drew 33.25 mW (run r16,
`doc/integration.rst`, Section 6). The sign-off run takes the typical corner,
and runs of the power and IR checks alone take the slow and fast corners. SRAM
power is an estimate from the macros' Liberty views at every corner and stays
out of the ratios. The GDS holds no metal fill, and the kit's density rules
are not run by the sign-off; fill and density are left to chip integration
(`doc/integration.rst`, Section 1). The planned-cells row counts the
synthesized netlist of release 2.1, the reference of the equivalence check;
the spare cells and revision straps are added by the flow.

## Changes of release 2.1 from release 2.0

- `CLIP_ENABLE` is judged once for each sample, in its peak decision (cycle
  4n + 47). The feedback-window reads of a sample follow the held slots alone,
  and its candidate test and excess-gain read run whenever the search clock
  runs. In release 2.0 the feedback reads were made only while `CLIP_ENABLE`
  was high, so a `CONTROL` = 1 write that took effect inside the reads of a
  peak with windows held gave a weight without the skipped windows
  (`rtl/window_sweep.v`, `rtl/peak_search.v`).
- The memory test judges its start once, in cycle a_b + 2, and counts the
  symbols accepted in that cycle and the one before, which the keyed flags do
  not show yet, and a peak decided in the cycle before, whose slot the window
  flag does not show yet. Its busy flag, which drops symbols, refuses table
  accesses and shows as `STATE` bit 9, rises only for a start that it accepts.
  In release 2.0 a start taken in a_b + 2 could still be refused in a_b + 3 or
  a_b + 4 with the busy flag already high (`rtl/memory_bist.v`,
  `rtl/symbol_input.v`).
- `ID` reads 0x50430404 (revision 4).
- The bench has a twelfth run, `races`, with a case for each fault
  (`clip_resume` and `bist_race`). Both fail on the RTL of release 2.0 and
  pass on that of 2.1 (run r18). The activity monitor holds the reads and the
  memory test's busy flag to the rules of release 2.1.
- The interface document gives the cycles of the register-port resets, of an
  access cut by a core reset, of the memory test's start, busy flag, symbol
  drop and table refusal, of each sticky status bit, and the first sample
  that a write of `CONTROL`, `CFR_THRESHOLD` or `CFR_SHIFT` affects.
- The layout is new. Setup slack falls from +0.529 to +0.255 ns at the slow
  corner, on the first stage of the search's squarer, a path the mends do not
  touch; the other figures move by less than 2% (run r18).

The changes of release 2.0 from release 1.2, for power, are given in
`doc/specification.rst`, Section 13, and runs r14 to r17.

## What is closed and what is open

Closed:
- Specification, interface document, design review table (R1 to R52, with
  their fixes and tests), verification and integration notes with the errata
  of releases 1.0 and 2.0 and the metal-only procedure as tried (`doc/`).
- Bit-exact reference model and its test vectors (`model/`, `tests/cases/`).
- RTL of every unit at full size, `CARRIERS` set to 4 from the first
  synthesis. Release 1.0 is the RTL frozen at commit cacc68e with the later
  changes of the second design review (`releases/1v0/rtl/`); releases 1.1 and
  1.2 add `eco/rtl_1v1.patch` and `eco/rtl_1v2.patch`. Release 2.0
  (`releases/2v0/rtl/`) takes both patches in and the power changes of
  specification Section 13, and release 2.1 (`rtl/`) mends its two faults.
- Self-checking testbench with twelve runs (`tb/`), with cases for R20, R21
  and R24 that fail on release 1.0 (`make bench-frozen`), a case for each
  fault of release 2.0 that fails there (`races`), runs of the software
  workarounds on every release (`make bench-errata`), runs from random
  register values, and an activity monitor that holds every memory enable,
  clock gate, search restart and the memory test's busy flag to the
  specification of release 2.1.
- Constraints for both modes, the layout flow to GDS with scan stitched, the
  spares and straps placed, the ECO stages of releases 1.1 and 1.2 on the
  rebuilt earlier releases, the spare inventory, and the hand-off views of
  release 2.1, each read back before it goes, with an SDC for each mode and
  corner that matches the sign-off's slack (`make r2-views`).
- Sign-off of release 2.1 with a frozen table on the rebuilt release 2.0,
  equivalence of the routed netlist with the RTL, scan shift, four-state
  after reset, power ratios at every corner, clock report, grid current
  density, the kit's whole DRC deck, and every own check seen to fail on its
  broken input (run r18).
- The power target of release 2.0, held by release 2.1 at every corner, and
  the findings R39 to R52, each with its fix and its test or run
  (`doc/design_review.rst`).
- Continuous integration (`.ci/run` in a clean clone with an empty `HOME`,
  four threads) passed its 15 checks on c190635 in 12 min 21 s and on eb8db6f
  in 11 min, both beside a release run, within the 20 minutes aimed at
  (run r18).

Open:
- The clock of releases 2.0 and 2.1 arrives later than that of release 1.2:
  the `clk` arrival of the hand-off constraints is 2.046 ns against 1.664 ns
  at the slow corner, so the latest clock-to-output is 3.644 ns
  (`scan_out[4]`) against 3.117 ns, within the output budget of every port.
  The tree of smaller buffers also widens the clock skew from 0.268 to
  0.364 ns, and the skew of the `clk` port registers from 0.059 to 0.114 ns
  against the specification's 0.5 ns, at the slow corner. Chip integration
  must use the views of release 2.1 (`doc/integration.rst`, Section 1.7).
- The sign-off's comparison of the routed netlist with the RTL rests 909 of
  its 16,807 compare points (bits of the CIC integrators) on 20,000 random
  cycles instead of a proof. The project's own equivalence run
  (`make r2-equivalence-routed`) proves the whole routed netlist equal to the
  RTL with `scan_en` held low.
- The metal-only procedure was tried on copies of releases 2.0 (runs r15 and
  r17) and 2.1 (run r18, `make trial TRIAL_FROM=2v1`, revision 4 to 5), and
  no release carries a revision set in metal alone. The copies had no
  timing, antenna, power or equivalence sign-off, and the copy with a clocked
  spare flop had no DRC or LVS run.
- The reach of the spares has 8.2 um of margin at its worst cell. From a
  cluster's centre the nearest free-running `clk` leaf with room for a spare
  flop has a sink within 526.3 um and the nearest `reg_clk` leaf within
  1,924.5 um (`make r2-spares`). A spare flop joins no scan chain, so a
  register added in metal is not scanned.
- A drain trial from a window length of 2 cannot fail on release 1.0: the
  last write-back of a 2-tap window comes 20 cycles after its peak, and the
  register port cannot place a second access in that time after the
  switch-off. The trials run on every release and pass
  (`doc/verification.rst`).
- The same five mutants survive the sign-off's mutant check as on releases
  1.2 and 2.0. Four are caught only by the activity monitor or the wrapper assertion,
  which the sign-off does not run. The reset value of the apply sweep's slot
  counter changes no output port in any run (`doc/verification.rst`,
  Section 3).
- The failing case of R47, a core reset in mid-search, has no bench case of
  its own. The activity monitor checks the reset of the search registers in
  every run instead, and two patched copies of the RTL fail it.
- The reference model judges the first peak after a switch-on that restarts
  a stopped search two samples earlier than the RTL (`doc/verification.rst`,
  Section 4). No case depends on it, because every generated switch-on gives
  the same output when moved two samples earlier or three later.
- The workarounds of the two faults of release 2.0 were derived from its RTL
  and not simulated (`doc/integration.rst`, Section 9). The activity
  monitor's new rules for the reads and the memory test's busy flag were seen
  to fail on the RTL of release 2.0, and no patched copy of release 2.1 holds
  them among the broken inputs of `make activity-mutants`.
- The workarounds of R20 and R21 for release 1.0 blocks were simulated with
  a window length of 16 only; those of R22 and R23 were not simulated.
- The interface gives the edge at which a register access reaches the core
  with a slip of one cycle at either crossing; the bench runs show the nominal
  count only, since the simulator has no metastability.
- The cell count is 31% above the planned 32,000 even at four carriers
  (`doc/specification.rst`, Section 7).
- SRAM power is an estimate at every corner. The power estimates that chose
  the clock tree were taken at the typical corner only. Current density on
  cell and macro pins is judged at the layer's minimum width, an upper bound,
  and the kit's one limit a layer is applied at every corner. The power
  ratios use the nominal parasitics at every corner.
- There is one level, so no flat timing across a hierarchy is run. The timing
  models leave out the crossing bounds and the 5% derate, which the top
  applies; the hand-off SDC files hold both (`doc/integration.rst`).
- A release run of the sign-off leaves out the kit's extra DRC rules at this
  size, so `make signoff` runs the whole deck after it, in about an hour.
  The SRAM macros are black boxes to the deck. The GDS holds no metal fill,
  and the kit's density rules fail on it as on any unfilled layout; fill and
  density are left to chip integration (`doc/integration.rst`, Section 1).
- `mk/flow.mk`, a frozen layout input of release 1.0, names a message code of
  the synthesis program outside `tools/`; it stays as released so that the
  digest check of the rebuilt release 1.0 holds.

## Building and testing

The project needs the `signoff` command, which is the sign-off of this design,
and the toolchain listed in `tools/README.rst`, where every file that names a
tool of it lies. The rest of the build refers to synthesis, the router, the
simulator and the equivalence checker through `tools/tools.mk`.

The figures that a release run compares come from a sign-off run of their own
(`signoff run signoff/pollack_cfr.toml --record`), whose rows are committed in
`runs/signoff.csv` before the release run.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make signoff` | releases 1.0, 1.1, 1.2 and 2.0 rebuilt and held to their released DEFs with the ECO stages' broken inputs, release 2.1 built from its RTL to GDS and held to its released DEF, then the whole sign-off of release 2.1, the kit's whole DRC deck, power and IR drop at every corner, the metal-only trial, views and every own script; `SIGNOFF_ARGS=--release` adds the release bars |
| `make vectors` | model self-test, then regenerates `tests/cases/` |
| `make bench` | every testbench run in Verilator on the RTL of release 2.1 |
| `make activity`, `make activity-mutants` | memory enables and clock gates against the specification in every testbench run, and the same check on patched copies of the RTL, where it must fail |
| `make bench-random` | every testbench run from random register values, and the memory-enable assertion on a broken wrapper copy |
| `make r2-synth`, `make r2-place`, `make r2-finish` | synthesis, placement, routing and GDS of release 2.1 into `build/r2/` (`make r2-floorplan`, `r2-cts` and `r2-route` stop earlier) |
| `make r2-release-check` | the routed DEF of release 2.1 against the digest of its release |
| `make r20-layout`, `make r20-release-check` | release 2.0 rebuilt from `releases/2v0/rtl/` into `build/r20/` by the same rules, and its routed DEF against the digest of its release |
| `make r2-check-floorplan`, `make r2-bad-cases-flow`, `make r2-equivalence`, `make r2-equivalence-routed` | floorplan and scan check, the stage hooks on their broken inputs, and equivalence of the placed or routed netlist of release 2.1 with its RTL |
| `make r2-spares`, `make r2-spares-bad` | spare inventory, cluster table and revision strap pairs of the routed release 2.1 into `build/r2/layout/`, and the inventory on its broken inputs |
| `make r2-lef`, `make r2-views`, `make r2-gatelevel`, `make r2-handoff-bad` | abstract of release 2.1 held to that of the rebuilt release 1.2, hand-off views of 2.1 into `build/r2/views/` read back and compared with those of 1.2, gate-level scripts with the power ratios at every corner, and the hand-off SDC check on its broken inputs; `R2_SIGNOFF` names the sign-off run whose timing the views must match |
| `make r2-power-estimate` | power of release 2.1 at a stage before routing (`R2_ESTIMATE_STAGE`, such as `4_cts`) with the wires of the placement, the estimate that chose the clock tree (run r16) |
| `make r2-picture` | the routed picture of this README and the spare picture |
| `make synth`, `make place`, `make finish` | synthesis, placement, routing and GDS of release 1.0 |
| `make eco-start`, `make eco-layout` | release 1.0 rebuilt and checked against the released DEF, then the ECO of release 1.1 on it into `build/eco/` |
| `make eco-views`, `make eco-equivalence`, `make eco-gatelevel`, `make eco-bad-cases` | views, equivalence, gate-level scripts and broken inputs of release 1.1 (sign-off configuration `signoff/pollack_cfr_1v1.toml`) |
| `make eco2-start`, `make eco2-layout` | release 1.1 rebuilt and checked against its released DEF, then the ECO of release 1.2 on it into `build/eco2/`, with the spare inventory |
| `make eco2-views`, `make eco2-equivalence`, `make eco2-gatelevel`, `make eco2-bad-cases`, `make eco2-picture` | views with the spare tables, equivalence, gate-level scripts, broken inputs and pictures of release 1.2 |
| `make current-density` | grid currents of the sign-off run (or `DENSITY_SIGNOFF=FOLDER`) against the kit's limits |
| `make trial` | the metal-only procedure tried on copies of a rebuilt release (`TRIAL_FROM=1v2`, `2v0` or `2v1`): a revision set by the straps and one spare flop clocked, each copy judged by sign-off configurations of its own (`eco/README.rst`, Section 6) |
| `make eco2-spare-list` | rewrites the frozen exception of release 1.2, `signoff/spare_flops_1v2.toml`, from the spare inventory |
| `make eco2-spares-tiehi` | the spare inventory on a copy with a NAND2 spare used as an inverter on its cluster's tie-high, which passes, and on one with an unused spare's input there, which fails |
| `make bench-frozen`, `make bench-1v1`, `make bench-1v2` | the bench without `races` on the release 1.0 RTL, where only the R20 and R21 checks must fail, and on the release 1.1 and 1.2 RTL |
| `make views` | hand-off views of release 1.0 into `build/views/` |
| `make check-floorplan`, `make equivalence`, `make equivalence-routed` | the same for release 1.0 |
| `make scan-sim`, `make four-state`, `make power-ratios` | gate-level scripts on the routed netlist; the power ratios at every corner, signed off at the typical one |
| `make power-breakdown` | power of the routed netlist by unit, class of cell and clock gate at the typical corner, with clock pulses against new values and the ratios over the gap-free window (run r14) |
| `make clock-report`, `make sram-hold` | clock gating, port-register clocks, SRAM input hold |
| `make bad-cases` | each own check on its broken inputs in `tests/cases/` |
| `scripts/compare_ports.sh PATCH` | every output port of every testbench run on the RTL against a patched copy (mutants in `tests/cases/mutants/`) |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the design, sample schedule, arithmetic, latency,
  memories, size, floorplan, clocks, test, RTL freeze, spare cells and power.
- `doc/interface.rst`: ports, register map, table guards, request ordering and
  resets.
- `doc/design_review.rst`: review findings and the test or run that covers
  each.
- `doc/verification.rst`: bench runs, gate-level scripts and mutants.
- `doc/integration.rst`: views, supplies and IR budget, clocks, start-up,
  symbol timing and latency, power and current density, memory test, scan,
  errata of release 1.0 and metal-only changes.
- `eco/README.rst`: the ECOs of releases 1.1 and 1.2, their stages and the
  metal-only trial.
- `runs/runs.rst`: the table of runs and their records.
