# Pollack-CFR

Pollack-CFR is a multicarrier GSM/EDGE transmit combiner with crest factor
reduction for a base-station digital front-end. It maps, shapes, interpolates
and mixes four carriers (GMSK or 8-PSK EDGE) into one composite I/Q stream at
35.75 MS/s and reduces its crest factor by windowed clipping with feedback. It
is one flat block on IHP SG13G2, clocked at 143 MHz, with eight single-port
SRAMs and a four-phase register port on its own 50 MHz clock.

<img src="runs/pollack_cfr_routed.png" alt="Routed layout" width="640">

*Routed layout of release 2.0, 1,942.92 x 971.46 um: SRAM rows along the north
and south edges, logic in the central band, symbols enter on the west edge and
I/Q leaves on the east edge. `runs/pollack_cfr_spares.png` marks the spare
clusters.*

**Status: signed off, release 2.0.** Release 2.0 is commit e000d9f. It
draws 32.88 mW in its standard cells at full load at the typical corner,
12.9% less than release 1.2 (37.77 mW), with the function, latency, outline,
ports, pins and pin order of release 1.2, so that the chip's top level needs
no change. It is a base-layer release built by the flow from the RTL in
`rtl/`, which takes in the changes of releases 1.1 and 1.2 and gates each
register stage in its load cycle (`doc/specification.rst`, Section 13). The
flow places 1,024 spare cells in 64 clusters and the revision straps side by
side, and `ID` reads 0x50430304 (revision 3).

A clean checkout of e000d9f rebuilt releases 1.0, 1.1 and 1.2, each equal
to its released DEF, built release 2.0 from its RTL to GDS, and gave
`SIGNOFF PASS` with the release bars (`make signoff THREADS=8
SIGNOFF_ARGS=--release`, run r17). The kit's whole DRC deck, power, IR drop
and current density at the three corners, the hand-off views, the metal-only
trial and every own script passed on the same build, and continuous
integration passed on the same commit. The figures below come from that run unless the row names
another. Later commits change only documents, run records and the script
that writes the figures tables.

Release 1.2 is commit fa73326, release 1.1 commit e222185 and release 1.0
commit 8ebe332. Their RTL, scripts and sign-off configurations stay in the
repository, and `make signoff` rebuilds each of them.

## How each release is built

Every release can be rebuilt from this repository, each in a build folder of
its own with the folder layout of `build/`. The table below gives the source
and the target of each.

| Release | Commit | RTL source | Make target | Build folder | Sign-off configuration |
|---|---|---|---|---|---|
| 1.0 | 8ebe332 | `releases/1v0/rtl/` | `make eco-start` (held to `eco/release_1v0_*.sha256`) | `build/` | that of commit 8ebe332 |
| 1.1 | e222185 | 1.0 with `eco/rtl_1v1.patch`, copied to `build/eco/src/rtl/` | `make eco-layout`, held to its release by `make eco2-start` | `build/eco/` | `signoff/pollack_cfr_1v1.toml` |
| 1.2 | fa73326 | 1.1 with `eco/rtl_1v2.patch`, copied to `build/eco2/src/rtl/` | `make eco2-layout`, held to its release by `make r2-start` | `build/eco2/` | `signoff/pollack_cfr_1v2.toml` |
| 2.0 | e000d9f | `rtl/` | `make r2-finish`, held to its release by `make r2-release-check` | `build/r2/` | `signoff/pollack_cfr.toml` |

Releases 1.1 and 1.2 are ECOs on the routed database of the release before,
and the layouts of 1.0, 1.1 and 1.2 are checked against the digests of their
released DEFs in `eco/`. Release 2.0 uses the flow settings of release 1.0
through `flow/config_2v0.mk`, with the spares, revision straps and clock tree
of its own hooks, and its sign-off compares its outline, ports, pins and pin
order with the rebuilt release 1.2. The bench runs on each release's RTL with
its own `ID` revision: `make bench` on 2.0 (revision 3), `make bench-1v2`,
`make bench-1v1` and `make bench-frozen` on the others.

## Targets and results

Each figure names the commit of the layout it was measured on and the run that
gave it; the records are in `runs/`. Run r17 is the release run of 2.0.

| Target | Limit | Result | Layout | Run |
|---|---|---|---|---|
| Core clock, slow corner | 6.993 ns | setup slack +0.529 ns | e000d9f | r17, signoff |
| Hold, fast corner | no negative slack | +0.056 ns | e000d9f | r17, signoff |
| Scan shift mode, 25 MHz | no negative slack | setup +5.557 ns | e000d9f | r17, signoff |
| Outline | frozen at RTL freeze | 1,942.92 x 971.46 um, 1,887,469 um2 | e000d9f | r17, signoff goals |
| Abstract of release 1.2 kept | frozen table | outline, ports, pins and pin order of the rebuilt release 1.2 kept; LEF equal but for antenna figures | e000d9f | r17, signoff frozen and `make r2-lef` |
| Spare cells | about 2% of the logic cells | 1,024 (2.15% of 47,683) in 64 clusters, 256 tie-low cells, every unused spare tied in its own cluster | e000d9f | r17, `make r2-spares` |
| Reach of a complete cluster | 150 um from every logic cell | 143.7 um worst | e000d9f | r17, `make r2-spares` |
| Revision strap pairs | side by side, at most 6.2 um apart | all eight pairs, 3.5 to 3.7 um | e000d9f | r17, `make r2-spares` |
| Starting utilization, aspect | 53%, 2:1 | 53.39%, 2:1 | e000d9f | r17, `make r2-check-floorplan` in CI |
| Cycles per composite sample | exactly 4 | 4 in every bench run | e000d9f | r17, signoff |
| Latency, symbol to pulse centre | at most 1,600 cycles | 1,527 cycles | e000d9f | r17, signoff |
| Latency spread (carrier, modulation, W) | 0 | 0 | e000d9f | r17, signoff |
| Clip weight settles after its peak | within 8 cycles | 6 cycles by the schedule; peaks two samples apart bit-exact | e000d9f | r17, bench `peaks` |
| Flops behind clock gates | at least 90% | 96.2% of 5,190 design flops; 93.9% with the 128 tied spare flops as ungated | e000d9f | r17, `make r2-gatelevel` |
| Idle power against full load | at most 15% | 11.27% at the typical corner (signed off); 11.17 to 11.27% at every corner | e000d9f | r17, `make r2-gatelevel` |
| Two GMSK carriers, no clipping | at most 50% | 46.26% at the typical corner (signed off); 46.39% at worst (slow) | e000d9f | r17, `make r2-gatelevel` |
| Full-load power | none | 42.20 mW typical; 52.45 mW (39.73 mA) at the fast corner, the worst; standard cells and SRAM estimate | e000d9f | r17, signoff and `build/so_power_fast_1p32V_m40C` |
| Static IR drop per rail | 2% | 0.074% typical; 0.078% at the slow corner, the worst (VDD) | e000d9f | r17, signoff and `build/so_power_slow_1p08V_125C` |
| Grid current density | kit's average DC limit per layer | 20.23% typical; 20.78% of the limit at the fast corner, the worst (Metal1, at a pin) | e000d9f | r17, `make current-density` on each corner's run |
| Planned cells | 32,000 | 41,899 synthesized at four carriers (31% over) | e000d9f | r17, signoff |
| DRC, main rules, and LVS | no violation | 0, clean | e000d9f | r17, signoff |
| DRC, kit's whole deck (main and extra rules) | no marker | 0 markers of 862 rules | e000d9f | r17, `build/signoff/full_deck` |
| Coverage, lines and branches | 90% | 99.8%, 98.9% | e000d9f | r17, signoff |
| Mutants caught | 85% and 70% | 93% and 85% | e000d9f | r17, signoff |

The power target of release 2.0 (`doc/specification.rst`, Section 13) is set
against release 1.2. Its figures are standard-cell power from the power ratios
at the typical corner over the bench's windows, and are given below beside
those of release 1.2 (run r13).

| Figure | Release 1.2 (r13) | Release 2.0 (r17) | Target of 2.0 |
|---|---|---|---|
| Standard cells, full load | 37.77 mW | 32.88 mW (-12.9%) | at most 33.99 mW |
| Standard cells, idle | 4.64 mW | 3.71 mW | at most 4.64 mW |
| Standard cells, two GMSK | 17.89 mW | 15.21 mW | at most 17.89 mW |
| Idle ratio, slow / typical / fast | 12.20 / 12.28 / 12.24% | 11.17 / 11.27 / 11.18% | at most 15% |
| Two-GMSK ratio, slow / typical / fast | 47.51 / 47.37 / 47.33% | 46.39 / 46.26 / 46.20% | at most 50% |
| SRAM estimate, full load | 10.17 mW | 10.17 mW | at most 10.17 mW |
| Full load with SRAM estimate, sign-off | 46.98 mW | 42.20 mW | none |

Power, drop and current density are taken at full load over the steady state
of the workload run, from the first output sample of the carrier that starts
last to the last sample of the carrier that stops first. One carrier of the
workload restarts its burst inside that window and is silent for 1.5% of it;
over the part before that gap release 2.0 draws 33.25 mW (run r16,
`doc/integration.rst`, Section 6). The sign-off run takes the typical corner,
and runs of the power and IR checks alone take the slow and fast corners. SRAM
power is an estimate from the macros' Liberty views at every corner and stays
out of the ratios. The GDS holds no metal fill, and the kit's density rules
are not run by the sign-off; fill and density are left to chip integration
(`doc/integration.rst`, Section 1). The planned-cells row counts the
synthesized netlist of release 2.0, the reference of the equivalence check;
the spare cells and revision straps are added by the flow.

## Changes of release 2.0 from release 1.2

- Power (`doc/specification.rst`, Section 13, and runs r14 and r16). The peak
  search, mixers, carrier gain, carrier sum, delay-line control, register
  port and pulse shaper now clock each register stage only in its load cycle,
  with 78 clock gates against 65. The clock tree is built of x2 and x4
  buffers with an x8 root, chosen from power estimates after the tree (about
  0.8 mW less), for 0.3 to 0.4 ns more insertion delay. With the new gates
  the tree draws 5.70 mW against 7.50 mW. Every output bit, the latency and
  the clip-weight loop are unchanged.
- The RTL of release 2.0 takes in the patches of releases 1.1 and 1.2 as
  source, and the revision straps alone give `ID` bits 15:8, so the release
  1.1 OR gate on bit 8 is gone (design review R37). `ID` reads 0x50430304.
- The flow places the spares, 64 clusters of 16 cells and four tie-low cells
  on a lattice over the logic band (`flow/spares.plan`), and places every
  revision strap pair side by side in a fixed orientation (R33, R44, R45).
- The spare inventory lets a used spare tie an input high, and still fails an
  unused spare on the tie-high net (R41).
- Each release has its own sign-off configuration and exception file, and
  the metal-only procedure was tried once on copies of release 2.0 (R39,
  `make trial TRIAL_FROM=2v0`, run r15): revision 4 set by straps in metal
  alone, and one spare flop put on a `clk` leaf.
- The documents state the inter-burst gap of each power run and give the
  ratios over the gap-free part (R40), and R42, R43 and R46 correct run
  records and the ECO notes.
- The LEF keeps the outline, pins and pin shapes of release 1.2. Its antenna
  figures change with the new routing (1,330 figures, listed by
  `make r2-lef`), and the clock arrives about 0.38 ns later at the slow
  corner, so the latest clock-to-output grows from 3.117 to 3.892 ns
  (`doc/integration.rst`, Sections 1.6 and 3).

## What is closed and what is open

Closed:
- Specification, interface document, design review table (R1 to R52, with
  their fixes and tests), verification and integration notes with the errata
  of release 1.0 and the metal-only procedure as tried (`doc/`).
- Bit-exact reference model and its test vectors (`model/`, `tests/cases/`).
- RTL of every unit at full size, `CARRIERS` set to 4 from the first
  synthesis. Release 1.0 is the RTL frozen at commit cacc68e with the later
  changes of the second design review (`releases/1v0/rtl/`); releases 1.1 and
  1.2 add `eco/rtl_1v1.patch` and `eco/rtl_1v2.patch`. Release 2.0 (`rtl/`)
  takes both patches in and the power changes of specification Section 13.
- Self-checking testbench with eleven runs (`tb/`), unchanged since release
  1.2, with cases for R20, R21 and R24 that fail on release 1.0
  (`make bench-frozen`), runs of the software workarounds on every release
  (`make bench-errata`), runs from random register values, and an activity
  monitor that holds every memory enable, clock gate and search restart to
  the specification of release 2.0.
- Constraints for both modes, the layout flow to GDS with scan stitched, the
  spares and straps placed, the ECO stages of releases 1.1 and 1.2 on the
  rebuilt earlier releases, the spare inventory, and the hand-off views of
  release 2.0, each read back before it goes, with an SDC for each mode and
  corner that matches the sign-off's slack (`make r2-views`).
- Sign-off of release 2.0 with a frozen table on the rebuilt release 1.2,
  equivalence of the routed netlist with the RTL, scan shift, four-state
  after reset, power ratios at every corner, clock report, grid current
  density, the kit's whole DRC deck, and every own check seen to fail on its
  broken input (run r17).
- The power target of release 2.0 at every corner, and the findings R39 to
  R52, each with its fix and its test or run (`doc/design_review.rst`).

Open:
- Release 2.0's clock arrives later than release 1.2's: by 0.380 ns at the
  `clk` port registers at the slow corner, so the latest clock-to-output is
  3.892 ns against 3.117 ns, within the output budget of every port. The
  tree of smaller buffers also widens the clock skew from 0.268 to 0.368 ns,
  and the skew of the `clk` port registers from 0.059 to 0.172 ns against the
  specification's 0.5 ns, at the slow corner. Chip integration must use the
  views of release 2.0.
- The sign-off's comparison of the routed netlist with the RTL rests 909 of
  its 16,807 compare points (bits of the CIC integrators) on 20,000 random
  cycles instead of a proof. The project's own equivalence run
  (`make r2-equivalence-routed`) proves the whole routed netlist equal to the
  RTL with `scan_en` held low.
- The metal-only procedure was tried once on copies of release 2.0 (runs
  r15 and r17, `make trial TRIAL_FROM=2v0`), and no release carries revision
  4. The
  copies had no timing, antenna, power or equivalence sign-off, and the copy
  with a clocked spare flop had no DRC or LVS run.
- The reach of the spares has 6.3 um of margin at its worst cell. From a
  cluster's centre the nearest free-running `clk` leaf with room for a spare
  flop has a sink within 566.3 um and the nearest `reg_clk` leaf within
  1,801.0 um (`make r2-spares`). A spare flop joins no scan chain, so a
  register added in metal is not scanned.
- A drain trial from a window length of 2 cannot fail on release 1.0: the
  last write-back of a 2-tap window comes 20 cycles after its peak, and the
  register port cannot place a second access in that time after the
  switch-off. The trials run on every release and pass
  (`doc/verification.rst`).
- The same five mutants survive the sign-off's mutant check as on release
  1.2. Four are caught only by the activity monitor or the wrapper assertion,
  which the sign-off does not run. The reset value of the apply sweep's slot
  counter changes no output port in any run (`doc/verification.rst`,
  Section 3).
- The failing case of R47, a core reset in mid-search, has no bench case of
  its own, because the testbench is locked. The activity monitor checks the
  reset of the search registers in every run instead, and two patched copies
  of the RTL fail it.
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
- Continuous integration takes 17 to 23 minutes (run r17), over the 20
  minutes aimed at, most of it in the checks of the patched RTL and the bench.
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
| `make signoff` | releases 1.0, 1.1 and 1.2 rebuilt and held to their released DEFs with the ECO stages' broken inputs, release 2.0 built from its RTL to GDS and held to its released DEF, then the whole sign-off of release 2.0, the kit's whole DRC deck, power and IR drop at every corner, the metal-only trial, views and every own script; `SIGNOFF_ARGS=--release` adds the release bars |
| `make vectors` | model self-test, then regenerates `tests/cases/` |
| `make bench` | every testbench run in Verilator on the RTL of release 2.0 |
| `make activity`, `make activity-mutants` | memory enables and clock gates against the specification in every testbench run, and the same check on patched copies of the RTL, where it must fail |
| `make bench-random` | every testbench run from random register values, and the memory-enable assertion on a broken wrapper copy |
| `make r2-synth`, `make r2-place`, `make r2-finish` | synthesis, placement, routing and GDS of release 2.0 into `build/r2/` (`make r2-floorplan`, `r2-cts` and `r2-route` stop earlier) |
| `make r2-release-check` | the routed DEF of release 2.0 against the digest of its release |
| `make r2-check-floorplan`, `make r2-bad-cases-flow`, `make r2-equivalence`, `make r2-equivalence-routed` | floorplan and scan check, the stage hooks on their broken inputs, and equivalence of the placed or routed netlist of release 2.0 with its RTL |
| `make r2-spares`, `make r2-spares-bad` | spare inventory, cluster table and revision strap pairs of the routed release 2.0 into `build/r2/layout/`, and the inventory on its broken inputs |
| `make r2-lef`, `make r2-views`, `make r2-gatelevel`, `make r2-handoff-bad` | abstract of release 2.0 held to that of the rebuilt release 1.2, hand-off views of 2.0 into `build/r2/views/` read back and compared with those of 1.2, gate-level scripts with the power ratios at every corner, and the hand-off SDC check on its broken inputs; `R2_SIGNOFF` names the sign-off run whose timing the views must match |
| `make r2-power-estimate` | power of release 2.0 at a stage before routing (`R2_ESTIMATE_STAGE`, such as `4_cts`) with the wires of the placement, the estimate that chose the clock tree (run r16) |
| `make r2-picture` | the routed picture of this README and the spare picture |
| `make synth`, `make place`, `make finish` | synthesis, placement, routing and GDS of release 1.0 |
| `make eco-start`, `make eco-layout` | release 1.0 rebuilt and checked against the released DEF, then the ECO of release 1.1 on it into `build/eco/` |
| `make eco-views`, `make eco-equivalence`, `make eco-gatelevel`, `make eco-bad-cases` | views, equivalence, gate-level scripts and broken inputs of release 1.1 (sign-off configuration `signoff/pollack_cfr_1v1.toml`) |
| `make eco2-start`, `make eco2-layout` | release 1.1 rebuilt and checked against its released DEF, then the ECO of release 1.2 on it into `build/eco2/`, with the spare inventory |
| `make eco2-views`, `make eco2-equivalence`, `make eco2-gatelevel`, `make eco2-bad-cases`, `make eco2-picture` | views with the spare tables, equivalence, gate-level scripts, broken inputs and pictures of release 1.2 |
| `make current-density` | grid currents of the sign-off run (or `DENSITY_SIGNOFF=FOLDER`) against the kit's limits |
| `make trial` | the metal-only procedure tried on copies of the rebuilt last release (`TRIAL_FROM=1v2` or `2v0`): a revision set by the straps and one spare flop clocked, each copy judged by sign-off configurations of its own (`eco/README.rst`, Section 6) |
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
