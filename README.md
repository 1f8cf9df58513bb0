# Pollack-CFR

Pollack-CFR is a multicarrier GSM/EDGE transmit combiner with crest factor
reduction for a base-station digital front-end. It maps, shapes, interpolates
and mixes four carriers (GMSK or 8-PSK EDGE) into one composite I/Q stream at
35.75 MS/s and reduces its crest factor by windowed clipping with feedback. It
is one flat block on IHP SG13G2, clocked at 143 MHz, with eight single-port
SRAMs and a four-phase register port on its own 50 MHz clock.

<img src="runs/pollack_cfr_routed.png" alt="Routed layout" width="640">

*Routed layout, 1,942.92 x 971.46 um: SRAM rows along the north and south
edges, logic in the central band, symbols enter on the west edge and I/Q
leaves on the east edge.*

**Status: signed off, release 1.1.** Release 1.1 is commit e222185. It
corrects two faults of release 1.0 (design review R20 and R21) and adds a
revision field to `ID`, as a logic ECO on the routed database of release 1.0:
18 cells added, none moved, resized or removed, 60 nets rerouted, with the
outline, ports, pins, pin order, placement and clock tree of release 1.0, so
its LEF is unchanged (`eco/`, run r11). A clean checkout of e222185 gave
`SIGNOFF PASS` with the release bars (`make signoff SIGNOFF_ARGS=--release`,
run r11), which rebuilds release 1.0, checks it against the released DEF,
applies the ECO and judges it with a frozen table, and the project's own
scripts passed on the same build. Continuous integration passed on the same
commit. Release 1.0 is commit 8ebe332 (run r10); its RTL and layout scripts
stay in `rtl/` and `flow/` unchanged, and the RTL of release 1.1 is
`eco/rtl_1v1.patch` on them. The figures below come from run r11 unless a row
says otherwise; this README was written after the release run, in a later
commit.

## Targets and results

Each figure names the commit of the layout it was measured on and the run that
gave it; the records are in `runs/`.

| Target | Limit | Result | Commit | Run |
|---|---|---|---|---|
| Core clock, slow corner | 6.993 ns | setup slack +0.449 ns | e222185 | r11, signoff |
| Hold, fast corner | no negative slack | +0.060 ns | e222185 | r11, signoff |
| Scan shift mode, 25 MHz | no negative slack | setup +5.518 ns | e222185 | r11, signoff |
| Outline | frozen at RTL freeze | 1,942.92 x 971.46 um, 1,887,469 um2 | e222185 | r11, signoff goals |
| Layout of release 1.0 kept | frozen table | ports, pins, pin order, outline, placement, clock tree kept; 18 cells added | e222185 | r11, signoff frozen |
| Starting utilization, aspect | 53%, 2:1 | 53.55%, 2:1 | 8ebe332 | r10, `make check-floorplan` in CI |
| Cycles per composite sample | exactly 4 | 4 in every bench run | e222185 | r11, signoff |
| Latency, symbol to pulse centre | at most 1,600 cycles | 1,527 cycles | e222185 | r11, signoff |
| Latency spread (carrier, modulation, W) | 0 | 0 | e222185 | r11, signoff |
| Clip weight settles after its peak | within 8 cycles | 6 cycles by the schedule; peaks two samples apart bit-exact | e222185 | r11, bench `peaks` |
| Flops behind clock gates | at least 90% | 95.4% of 5,184 | e222185 | r11, `make clock-report` |
| Idle power against full load | at most 15% | 12.6% | e222185 | r11, `make power-ratios` |
| Two GMSK carriers, no clipping | at most 50% | 47.6% | e222185 | r11, `make power-ratios` |
| Static IR drop per rail | 2% | 0.091% at the chip's feed points | e222185 | r11, signoff |
| Planned cells | 32,000 | 42,443 synthesized at four carriers (33% over) | e222185 | r11, signoff |
| DRC and LVS | no violation | 0, clean | e222185 | r11, signoff |
| Coverage, lines and branches | 90% | 99.8%, 98.8% | e222185 | r11, signoff |
| Mutants caught | 85% and 70% | 93% and 85% | e222185 | r11, signoff |

The power figures are standard-cell power at the typical corner with the
routed parasitics; SRAM power is an estimate from the macros' Liberty views
and stays out of the ratios. The utilization is that of the floorplan check of
release 1.0, whose placement release 1.1 keeps. The planned-cells row counts
the synthesized netlist of release 1.1, the reference of the equivalence
check; the routed block holds the 42,508 synthesized cells of release 1.0 and
the 18 of the ECO.

## Changes from release 1.0

- R20: a `WINDOW_LENGTH` or `WINDOW_BASE` write, a window-table access and
  `bist_start` are refused, and `STATE` bit 8 reads 1, until the last windowed
  sample has been written back (cycle F + 7 after the last slot's release). In
  release 1.0 a window length written in cycles F to F + 4 moved the last
  write-back and corrupted four output samples.
- R21: the first cycle of the search clock after it stopped clears the peak
  candidate and masks the peak decision and the excess-gain read. Release 1.0
  judged a peak there from the state frozen when clipping was switched off.
- `ID` bits 15:8 hold the revision: 0 in release 1.0, 1 in release 1.1
  (0x50430104).
- R22 and R23 change only the documents: an NCO table access in the first
  cycle after the last carrier drops may meet the mixer's last read, which is
  harmless, and the interface gives the cycles at which every output follows
  a reset.
- Software workarounds for release 1.0 blocks are in `doc/integration.rst`,
  Section 9.

## What is closed and what is open

Closed:
- Specification, interface document, design review table (R1 to R23, with
  their fixes and tests), verification and integration notes with the errata
  of release 1.0 (`doc/`).
- Bit-exact reference model and its test vectors (`model/`, `tests/cases/`).
- RTL of every unit at full size (`rtl/`), `CARRIERS` set to 4 from the first
  synthesis, frozen at commit cacc68e, changed after the freeze for two cases
  of the second design review and, in its assertions only, for the
  memory-enable rule. Release 1.0 is that RTL; release 1.1 adds
  `eco/rtl_1v1.patch`.
- Self-checking testbench with eleven runs (`tb/`), with cases for R20 and
  R21 that fail on release 1.0 (`make bench-frozen`), checks for R22 and R23,
  runs of the software workarounds on both releases (`make bench-errata`),
  runs from random register values, and an activity monitor that holds every
  memory enable and clock gate to the specification.
- Constraints for both modes, the layout flow to GDS with scan stitched and
  the SRAM clocks 0.55 to 0.76 ns early, the ECO stage of release 1.1 on the
  rebuilt release 1.0, and the hand-off views, each read back before it goes,
  with an SDC for each mode and corner that matches the sign-off's slack
  within 0.1 ps (`make eco-views`).
- Full sign-off with the release bars and a frozen table, equivalence of the
  routed netlist with the RTL, scan shift, four-state after reset, power
  ratios, clock report, and every own check seen to fail on its broken input.

Open:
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
- The cell count is 33% above the planned 32,000 even at four carriers
  (`doc/specification.rst`, Section 7).
- Power is measured at the typical corner only, and SRAM power is an
  estimate.
- There is one level, so no flat timing across a hierarchy is run. The timing
  models leave out the crossing bounds and the 5% derate, which the top
  applies; the hand-off SDC files hold both (`doc/integration.rst`).
- The kit's extra DRC rules and density are not run by the sign-off at this
  size.

## Building and testing

The project needs the `signoff` command, which is the sign-off of this design,
and the toolchain listed in `tools/README.rst`, where every file that names a
tool of it lies. The rest of the build refers to synthesis, the router, the
simulator and the equivalence checker through `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make signoff` | release 1.0 and the ECO of release 1.1 to GDS, the whole sign-off, views and every own script; `SIGNOFF_ARGS=--release` adds the release bars |
| `make vectors` | model self-test, then regenerates `tests/cases/` |
| `make bench` | every testbench run in Verilator |
| `make activity`, `make activity-mutants` | memory enables and clock gates against the specification in every testbench run, and the same check on patched copies of the RTL, where it must fail |
| `make bench-random` | every testbench run from random register values, and the memory-enable assertion on a broken wrapper copy |
| `make synth`, `make place`, `make finish` | synthesis, placement, routing and GDS of release 1.0 |
| `make eco-start`, `make eco-layout` | release 1.0 rebuilt and checked against the released DEF, then the ECO of release 1.1 on it into `build/eco/` |
| `make eco-views`, `make eco-equivalence`, `make eco-gatelevel`, `make eco-bad-cases` | views, equivalence, gate-level scripts and broken inputs of release 1.1 |
| `make bench-frozen` | the bench on the release 1.0 RTL, where only the R20 and R21 checks must fail |
| `make views` | hand-off views of release 1.0 into `build/views/` |
| `make check-floorplan`, `make equivalence`, `make equivalence-routed` | floorplan and scan check, equivalence of the placed or routed netlist with the RTL |
| `make scan-sim`, `make four-state`, `make power-ratios` | gate-level scripts on the routed netlist |
| `make clock-report`, `make sram-hold` | clock gating, port-register clocks, SRAM input hold |
| `make bad-cases` | each own check on its broken inputs in `tests/cases/` |
| `scripts/compare_ports.sh PATCH` | every output port of every testbench run on the RTL against a patched copy (mutants in `tests/cases/mutants/`) |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the design, sample schedule, arithmetic, latency,
  memories, size, floorplan, clocks, test and RTL freeze.
- `doc/interface.rst`: ports, register map, table guards, request ordering and
  resets.
- `doc/design_review.rst`: review findings and the test or run that covers
  each.
- `doc/verification.rst`: bench runs, gate-level scripts and mutants.
- `doc/integration.rst`: views, supplies and IR budget, clocks, start-up,
  symbol timing and latency, power, memory test and scan.
- `eco/README.rst`: the ECO of release 1.1 and its stages.
- `runs/runs.rst`: the table of runs and their records.
