# Pollack-CFR

Pollack-CFR is a multicarrier GSM/EDGE transmit combiner with crest factor
reduction for a base-station digital front-end. It maps, shapes, interpolates
and mixes four carriers (GMSK or 8-PSK EDGE) into one composite I/Q stream at
35.75 MS/s and reduces its crest factor by windowed clipping with feedback. It
is one flat block on IHP SG13G2, clocked at 143 MHz, with eight single-port
SRAMs and a four-phase register port on its own 50 MHz clock.

<img src="runs/pollack_cfr_routed.png" alt="Routed layout" width="640">

*Routed layout of release 1.2, 1,942.92 x 971.46 um: SRAM rows along the north
and south edges, logic in the central band, symbols enter on the west edge and
I/Q leaves on the east edge. `runs/pollack_cfr_spares.png` marks the spare
clusters.*

**Status: signed off, release 1.2.** Release 1.2 is commit fa73326. It adds
960 spare cells in 60 clusters and metal-configurable revision straps to the
routed database of release 1.1, so that the next fix can be a change of metal
alone. It is a scripted ECO on the rebuilt release 1.1 (`eco/`, run r12):
1,225 cells added, none moved, resized or removed, with the outline, ports,
pins, pin order, placement and clock tree of release 1.1. Release 1.1 is
commit e222185 (run r11) and release 1.0 commit 8ebe332 (run r10); their RTL,
scripts and sign-off configurations stay in the repository.

The layout of release 1.2 was then judged again with the scripts of commit
d68b53a (run r13), which run the kit's whole DRC deck, take power, IR drop and
current density at every corner over the steady state of the workload, and
check the spares by their connections. Nothing they found called for a change
of the layout, so no release 1.3 was made. A clean checkout of d68b53a
rebuilt releases 1.0, 1.1 and 1.2, each equal to its released DEF, and gave
`SIGNOFF PASS` with the release bars (`make signoff THREADS=8
SIGNOFF_ARGS=--release`); the full deck, the three corner runs and every own
script passed on the same build, and continuous integration passed on the
same commit. The figures below come from that run unless the row names
another. Later commits change only documents and run records.

Release 2.0 is a new base-layer release in progress. Its RTL in `rtl/` is
that of release 1.2 as source, at revision 3, and it is built from RTL to
GDS by the flow. Continuous integration now checks release 2.0 through global
placement, and `make signoff` still rebuilds releases 1.0 to 1.2 and signs
off release 1.2. No figure below is of release 2.0.

## How each release is built

Every release can be rebuilt from this repository, each in a build folder of
its own with the folder layout of `build/`. The table below gives the source
and the target of each.

| Release | Commit | RTL source | Make target | Build folder | Sign-off configuration |
|---|---|---|---|---|---|
| 1.0 | 8ebe332 | `releases/1v0/rtl/` | `make eco-start` (held to `eco/release_1v0_*.sha256`) | `build/` | that of commit 8ebe332 |
| 1.1 | e222185 | 1.0 with `eco/rtl_1v1.patch`, copied to `build/eco/src/rtl/` | `make eco-layout`, held to its release by `make eco2-start` | `build/eco/` | `signoff/pollack_cfr_1v1.toml` |
| 1.2 | fa73326 | 1.1 with `eco/rtl_1v2.patch`, copied to `build/eco2/src/rtl/` | `make eco2-layout`, held to its release by `make r2-start` | `build/eco2/` | `signoff/pollack_cfr_1v2.toml` |
| 2.0 | not released | `rtl/` | `make r2-finish` | `build/r2/` | `signoff/pollack_cfr.toml` |

Releases 1.1 and 1.2 are ECOs on the routed database of the release before,
and the layouts of 1.0, 1.1 and 1.2 are checked against the digests of their
released DEFs in `eco/`. Release 2.0 uses the flow settings of release 1.0
through `flow/config_2v0.mk`, and its sign-off compares its outline, ports
and pins with the rebuilt release 1.2. The bench runs on each release's RTL
with its own `ID` revision: `make bench` on 2.0, `make bench-1v2`,
`make bench-1v1` and `make bench-frozen` on the others.

## Targets and results

Each figure names the commit of the layout it was measured on and the run that
gave it; the records are in `runs/`. Run r13 judged the layout of fa73326 with
the scripts of d68b53a.

| Target | Limit | Result | Layout | Run |
|---|---|---|---|---|
| Core clock, slow corner | 6.993 ns | setup slack +0.449 ns | fa73326 | r13, signoff |
| Hold, fast corner | no negative slack | +0.060 ns | fa73326 | r13, signoff |
| Scan shift mode, 25 MHz | no negative slack | setup +5.518 ns | fa73326 | r13, signoff |
| Outline | frozen at RTL freeze | 1,942.92 x 971.46 um, 1,887,469 um2 | fa73326 | r13, signoff goals |
| Layout of release 1.1 kept | frozen table | ports, pins, pin order, outline, placement, clock tree, Via4 and every layer above kept; 1,157 connected cells added | fa73326 | r13, signoff frozen |
| Spare cells | about 2% of the logic cells | 960 (2.01%) in 60 clusters, 240 tie-low cells, all tied in their own cluster | fa73326 | r13, `make eco2-spares` |
| Reach of a complete cluster | 150 um from every logic cell | 145.9 um worst | fa73326 | r13, `make eco2-spares` |
| Starting utilization, aspect | 53%, 2:1 | 53.55%, 2:1 | 8ebe332 | r10, `make check-floorplan` in CI |
| Cycles per composite sample | exactly 4 | 4 in every bench run | fa73326 | r13, signoff |
| Latency, symbol to pulse centre | at most 1,600 cycles | 1,527 cycles | fa73326 | r13, signoff |
| Latency spread (carrier, modulation, W) | 0 | 0 | fa73326 | r13, signoff |
| Clip weight settles after its peak | within 8 cycles | 6 cycles by the schedule; peaks two samples apart bit-exact | fa73326 | r13, bench `peaks` |
| Flops behind clock gates | at least 90% | 95.4% of 5,184 design flops; 93.2% with the 120 tied spare flops as ungated | fa73326 | r13, `make clock-report` |
| Idle power against full load | at most 15% | 12.3% at the typical corner (signed off); 12.2 to 12.3% at every corner | fa73326 | r13, `make power-ratios` |
| Two GMSK carriers, no clipping | at most 50% | 47.4% at the typical corner (signed off); 47.5% at worst (slow) | fa73326 | r13, `make power-ratios` |
| Full-load power | none | 46.98 mW typical; 58.33 mW (44.19 mA) at the fast corner, the worst; standard cells and SRAM estimate | fa73326 | r13, signoff and `build/so_power_fast_1p32V_m40C` |
| Static IR drop per rail | 2% | 0.097% typical; 0.101% at the slow corner, the worst (VSS) | fa73326 | r13, signoff and `build/so_power_slow_1p08V_125C` |
| Grid current density | kit's average DC limit per layer | 22.0% typical; 24.2% of the limit at the fast corner, the worst (Metal1, at a pin) | fa73326 | r13, `make current-density` on each corner's run |
| Planned cells | 32,000 | 42,330 synthesized at four carriers (32% over) | fa73326 | r13, signoff |
| DRC, main rules, and LVS | no violation | 0, clean | fa73326 | r13, signoff |
| DRC, kit's whole deck (main and extra rules) | no marker | 0 markers of 862 rules | fa73326 | r13, `build/signoff/full_deck` |
| Coverage, lines and branches | 90% | 99.8%, 98.8% | fa73326 | r13, signoff |
| Mutants caught | 85% and 70% | 93% and 85% | fa73326 | r13, signoff |

Power, drop and current density are taken at full load over the steady state
of the workload run, from the first output sample of the carrier that starts
last to the last sample of the carrier that stops first. The sign-off run
takes the typical corner, and runs of the power and IR checks alone take the
slow and fast corners (`doc/integration.rst`, Section 6). SRAM power is an
estimate from the macros' Liberty views at every corner and stays out of the
ratios. The ratios are signed off at the typical corner, the sign-off's power
corner, and meet their limits at every corner. The GDS holds no metal fill,
and the kit's density rules are not run by the sign-off; run separately on the GDS,
they fail as an unfilled layout must, and the figures are in
`doc/integration.rst`, Section 1. The utilization is that of the floorplan
check of release 1.0, whose placement releases 1.1 and 1.2 keep. The
planned-cells row counts the synthesized netlist of release 1.2, the reference
of the equivalence check; the routed block holds the cells of release 1.0, the
18 of release 1.1 and the 1,225 of release 1.2. The frozen check counts 1,157
added cells, leaving out the 68 with no signal connection (60 tie-high spares
and 8 unused straps).

## Checks added after release 1.2

- The kit's whole DRC deck, its extra rules included, runs in every sign-off
  run that is not a release, and `make signoff` runs it on the released layout
  in a folder of its own. On release 1.2 it found no marker.
- Power, IR drop, current density and the power ratios are taken at the slow,
  typical and fast corners, over the steady state of the workload (design
  review R35).
- The spare inventory knows a spare by its connections and lists every used
  spare; the frozen exception is its list of tied spare flops; the clock
  report and the hand-off SDC check classify a flop by the net on its clock
  pin (R29). The cluster table gives the nearest leaf of each clock with its
  clock gate (R31), and the inventory measures the revision straps (R33).
- The current density check fails on a current file without data, on an
  unjudged grid layer and on a supply via that is never named (R32).
- The frozen table keeps the layers that release 1.2 left alone (R36), and
  the integration notes on metal-only changes were corrected (R30, R33).

## Changes of release 1.2 from release 1.1

- 60 clusters of 16 spares each (inverters, NAND, NOR, AND, OR, XOR,
  multiplexer, AOI, OAI, a strong buffer, two flops with reset and a tie-high
  cell) with four tie-low cells, on a lattice over the band between the macro
  rows (`doc/specification.rst`, Section 12). Every spare input is tied low,
  every output open; the spare flops are off the scan chains and the clock
  tree. The inventory goes with the hand-off views, and the integration notes
  say how a metal-only change uses them (`doc/integration.rst`, Section 10).
- `ID` bits 15:8 come from tie-cell straps, a tie-high and a tie-low cell for
  each bit, so that a change of metal sets any revision. Release 1.2 reads
  0x50430204.
- Power and IR drop are judged over the traffic window of the workload run
  (design review R27), and a script compares every grid segment and via with
  the kit's current density limits (R28).
- R24 to R26 add drain trials from window lengths 64 and 2, the inputs held in
  the equivalence proof, and the reason of the R21 phase qualifier.
- The LEF equals that of release 1.1 but for four antenna figures of
  `reg_addr[9]` and `iq_data[17]`, whose wires were rerouted round new cells
  (`doc/integration.rst`, Section 1.5).
- The changes of release 1.1 from 1.0 (R20 to R23) are in `runs/r11_eco.rst`,
  and software workarounds for release 1.0 blocks in `doc/integration.rst`,
  Section 9.

## What is closed and what is open

Closed:
- Specification, interface document, design review table (R1 to R38, with
  their fixes and tests), verification and integration notes with the errata
  of release 1.0 and the metal-only changes of release 1.2 (`doc/`).
- Bit-exact reference model and its test vectors (`model/`, `tests/cases/`).
- RTL of every unit at full size, `CARRIERS` set to 4 from the first
  synthesis, frozen at commit cacc68e, changed after the freeze for two cases
  of the second design review and, in its assertions only, for the
  memory-enable rule. Release 1.0 is that RTL (`releases/1v0/rtl/`); release
  1.1 adds `eco/rtl_1v1.patch` and release 1.2 `eco/rtl_1v2.patch`. The RTL
  of release 2.0 (`rtl/`) takes both patches in.
- Self-checking testbench with eleven runs (`tb/`), with cases for R20, R21
  and R24 that fail on release 1.0 (`make bench-frozen`), checks for R22 and
  R23, every run on the 1.1 RTL (`make bench-1v1`), runs of the software
  workarounds on every release (`make bench-errata`), runs from random
  register values, and an activity monitor that holds every memory enable,
  clock gate and search restart to the specification.
- Constraints for both modes, the layout flow to GDS with scan stitched and
  the SRAM clocks 0.55 to 0.76 ns early, the ECO stages of releases 1.1 and 1.2
  on the rebuilt earlier releases, the spare inventory, and the hand-off
  views, each read back before it goes, with an SDC for each mode and corner
  that matches the sign-off's slack within 0.1 ps (`make eco2-views`).
- Sign-off of release 1.2 with a frozen table on the rebuilt release 1.1,
  equivalence of the routed netlist with the RTL, scan shift, four-state
  after reset, power ratios, clock report, grid current density, and every own
  check seen to fail on its broken input.
- The kit's whole DRC deck on release 1.2, and power, IR drop, current density
  and power ratios at the slow, typical and fast corners (run r13).
- The findings of the reading of release 1.2, R29 to R38, each with its fix
  and its test or run (`doc/design_review.rst`).

Open:
- A drain trial from a window length of 2 cannot fail on release 1.0: the
  last write-back of a 2-tap window comes 20 cycles after its peak, and the
  register port cannot place a second access in that time after the switch-off.
  The trials run on every release and pass (`doc/verification.rst`).
- The reach of the spares has 4.1 um of margin at its worst cell, and a spare
  flop may lie up to 75 um from its cluster's site. From a cluster's centre,
  the nearest `clk` leaf with room for a spare flop has a sink within 233.5 um,
  the nearest free-running `clk` leaf within 967.8 um and the nearest
  `reg_clk` leaf within 2,054 um (run r13, `doc/integration.rst`, Section
  10.1). A spare flop joins no scan chain, so a register added in metal is not
  scanned.
- Only the revision strap pair of `ID` bit 8 stands side by side. The pairs of
  bits 9 to 15 stand 7.3 to 17.1 um apart, and the next release that may
  change base layers places them side by side (`doc/specification.rst`,
  Section 12.3). Revision 3 by the pair of bit 8 was routed on a copy of
  release 1.2 and checked there, and revision 4 on a copy of release 2.0 as
  built (run r15, `make trial`), but no release carries either. DRC and LVS
  of the 2.0 copy were not run.
- The OR gate that release 1.1 added for `ID` bit 8 (`eco_id_revision`) is a
  dead path in release 1.2, whose faults scan cannot test (R37). Release 2.0
  has no such gate, since the ECO cells of release 1.1 are not in its
  synthesized netlist.
- The longest new wire on a clock leaf for a spare flop (integration notes
  10.6) is reasoned from wire and cell figures. One spare flop was connected
  to a `clk` leaf on a copy of release 1.2, and one on a copy of 2.0, and
  timed by the trial script (run r15), with no sign-off timing run on the
  copies.
- Four mutants are caught only by the activity monitor or the wrapper
  assertion, which the sign-off's mutant check does not run, so it still
  counts them as survivors. The reset value of the apply sweep's slot counter
  stays a survivor that changes no output port in any run
  (`doc/verification.rst`, Section 3).
- The workarounds of R20 and R21 for release 1.0 blocks were simulated with
  a window length of 16 only; those of R22 and R23 were not simulated.
- The interface gives the edge at which a register access reaches the core
  with a slip of one cycle at either crossing; the bench runs show the nominal
  count only, since the simulator has no metastability.
- The cell count is 32% above the planned 32,000 even at four carriers
  (`doc/specification.rst`, Section 7).
- SRAM power is an estimate at every corner. Current density on cell and
  macro pins is judged at the layer's minimum width, an upper bound, and the
  kit's one limit a layer is applied at every corner. The power ratios use
  the nominal parasitics at every corner.
- There is one level, so no flat timing across a hierarchy is run. The timing
  models leave out the crossing bounds and the 5% derate, which the top
  applies; the hand-off SDC files hold both (`doc/integration.rst`).
- A release run of the sign-off leaves out the kit's extra DRC rules at this
  size, so `make signoff` runs the whole deck after it, in about an hour.
  The SRAM macros are black boxes to the deck. The GDS holds no metal fill,
  and the kit's density rules, run once outside the sign-off, fail on it as
  on any unfilled layout; fill and density are left to chip integration
  (`doc/integration.rst`, Section 1).
- `mk/flow.mk`, a frozen layout input of release 1.0, names a message code of
  the synthesis program outside `tools/`; it stays as released so that the
  digest check of the rebuilt release 1.0 holds.

## Building and testing

The project needs the `signoff` command, which is the sign-off of this design,
and the toolchain listed in `tools/README.rst`, where every file that names a
tool of it lies. The rest of the build refers to synthesis, the router, the
simulator and the equivalence checker through `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make signoff` | releases 1.0, 1.1 and 1.2 rebuilt and held to their released DEFs with the ECO stages' broken inputs, then the whole sign-off of release 1.2, the kit's whole DRC deck, power and IR drop at every corner, views and every own script; `SIGNOFF_ARGS=--release` adds the release bars |
| `make vectors` | model self-test, then regenerates `tests/cases/` |
| `make bench` | every testbench run in Verilator on the RTL of release 2.0 |
| `make activity`, `make activity-mutants` | memory enables and clock gates against the specification in every testbench run, and the same check on patched copies of the RTL, where it must fail |
| `make bench-random` | every testbench run from random register values, and the memory-enable assertion on a broken wrapper copy |
| `make r2-synth`, `make r2-place`, `make r2-finish` | synthesis, placement, routing and GDS of release 2.0 into `build/r2/` (`make r2-floorplan`, `r2-cts` and `r2-route` stop earlier) |
| `make r2-check-floorplan`, `make r2-bad-cases-flow`, `make r2-equivalence`, `make r2-equivalence-routed` | floorplan and scan check, the stage hooks on their broken inputs, and equivalence of the placed or routed netlist of release 2.0 with its RTL |
| `make r2-spares`, `make r2-spares-bad` | spare inventory, cluster table and revision strap pairs of the routed release 2.0 into `build/r2/layout/`, and the inventory on its broken inputs |
| `make r2-lef`, `make r2-views`, `make r2-gatelevel`, `make r2-handoff-bad` | abstract of release 2.0 held to that of the rebuilt release 1.2, hand-off views of 2.0 into `build/r2/views/` read back and compared with those of 1.2, gate-level scripts and the hand-off SDC check on their broken inputs; `R2_SIGNOFF` names the sign-off run whose timing the views must match |
| `make synth`, `make place`, `make finish` | synthesis, placement, routing and GDS of release 1.0 |
| `make eco-start`, `make eco-layout` | release 1.0 rebuilt and checked against the released DEF, then the ECO of release 1.1 on it into `build/eco/` |
| `make eco-views`, `make eco-equivalence`, `make eco-gatelevel`, `make eco-bad-cases` | views, equivalence, gate-level scripts and broken inputs of release 1.1 (sign-off configuration `signoff/pollack_cfr_1v1.toml`) |
| `make eco2-start`, `make eco2-layout` | release 1.1 rebuilt and checked against its released DEF, then the ECO of release 1.2 on it into `build/eco2/`, with the spare inventory |
| `make eco2-views`, `make eco2-equivalence`, `make eco2-gatelevel`, `make eco2-bad-cases`, `make eco2-picture` | views with the spare tables, equivalence, gate-level scripts, broken inputs and pictures of release 1.2 |
| `make current-density` | grid currents of the sign-off run (or `DENSITY_SIGNOFF=FOLDER`) against the kit's limits |
| `make trial` | the metal-only procedure tried on copies of the rebuilt last release: a revision set by the straps and one spare flop clocked, each copy judged by sign-off configurations of its own (`eco/README.rst`, Section 6) |
| `make eco2-spare-list` | rewrites the frozen exception, `signoff/spare_flops_1v2.toml`, from the spare inventory |
| `make eco2-spares-tiehi` | the spare inventory of release 1.2 on a copy with a NAND2 spare used as an inverter on its cluster's tie-high, which passes, and on one with an unused spare's input there, which fails |
| `make bench-frozen`, `make bench-1v1`, `make bench-1v2` | the bench on the release 1.0 RTL, where only the R20 and R21 checks must fail, and on the release 1.1 and 1.2 RTL |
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
  memories, size, floorplan, clocks, test, RTL freeze and spare cells.
- `doc/interface.rst`: ports, register map, table guards, request ordering and
  resets.
- `doc/design_review.rst`: review findings and the test or run that covers
  each.
- `doc/verification.rst`: bench runs, gate-level scripts and mutants.
- `doc/integration.rst`: views, supplies and IR budget, clocks, start-up,
  symbol timing and latency, power and current density, memory test, scan,
  errata of release 1.0 and metal-only changes.
- `eco/README.rst`: the ECOs of releases 1.1 and 1.2 and their stages.
- `runs/runs.rst`: the table of runs and their records.
