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

**Status: signed off, release 1.0.** Release 1.0 is commit 8ebe332. A clean
checkout of it gave `SIGNOFF PASS` with the release bars
(`make signoff SIGNOFF_ARGS=--release`, run r10), inside the outline that was
frozen at RTL freeze and is now among the sign-off limits, and the project's
own scripts passed on the same build. Continuous integration passed on the
same commit. The figures below come from run r10 unless a row says otherwise;
this README and the run records were written after the release, in later
commits.

## Targets and results

Each figure names the commit of the layout it was measured on and the run that
gave it; the records are in `runs/`.

| Target | Limit | Result | Commit | Run |
|---|---|---|---|---|
| Core clock, slow corner | 6.993 ns | setup slack +0.451 ns | 8ebe332 | r10, signoff |
| Hold, fast corner | no negative slack | +0.060 ns | 8ebe332 | r10, signoff |
| Scan shift mode, 25 MHz | no negative slack | setup +5.519 ns | 8ebe332 | r10, signoff |
| Outline | frozen at RTL freeze | 1,942.92 x 971.46 um, 1,887,469 um2 | 8ebe332 | r10, signoff goals |
| Starting utilization, aspect | 53%, 2:1 | 53.55%, 2:1 | 8ebe332 | r10, `make check-floorplan` in CI |
| Cycles per composite sample | exactly 4 | 4 in every bench run | 8ebe332 | r10, signoff |
| Latency, symbol to pulse centre | at most 1,600 cycles | 1,527 cycles | 8ebe332 | r10, signoff |
| Latency spread (carrier, modulation, W) | 0 | 0 | 8ebe332 | r10, signoff |
| Clip weight settles after its peak | within 8 cycles | 6 cycles by the schedule; peaks two samples apart bit-exact | 8ebe332 | r10, bench `peaks` |
| Flops behind clock gates | at least 90% | 95.4% of 5,184 | 8ebe332 | r10, `make clock-report` |
| Idle power against full load | at most 15% | 12.6% | 8ebe332 | r10, `make power-ratios` |
| Two GMSK carriers, no clipping | at most 50% | 47.6% | 8ebe332 | r10, `make power-ratios` |
| Static IR drop per rail | 2% | 0.091% at the chip's feed points | 8ebe332 | r10, signoff |
| Planned cells | 32,000 | 42,508 at four carriers (33% over) | 8ebe332 | r10, signoff |
| DRC and LVS | no violation | 0, clean | 8ebe332 | r10, signoff |
| Coverage, lines and branches | 90% | 99.8%, 98.8% | 8ebe332 | r10, signoff |
| Mutants caught | 85% and 70% | 93% and 85% | 8ebe332 | r10, signoff |

The power figures are standard-cell power at the typical corner with the
routed parasitics; SRAM power is an estimate from the macros' Liberty views
and stays out of the ratios. The utilization is that of the floorplan check in
the continuous-integration run of 8ebe332.

## What is closed and what is open

Closed:
- Specification, interface document, design review table (R1 to R19, with
  their fixes and tests), verification and integration notes (`doc/`).
- Bit-exact reference model and its test vectors (`model/`, `tests/cases/`).
- RTL of every unit at full size (`rtl/`), `CARRIERS` set to 4 from the first
  synthesis, frozen at commit cacc68e, changed after the freeze for two cases
  of the second design review and, in its assertions only, for the
  memory-enable rule.
- Self-checking testbench with eleven runs (`tb/`), run also from random
  register values, and an activity monitor that holds every memory enable and
  clock gate to the specification.
- Constraints for both modes, the layout flow to GDS with scan stitched and
  the SRAM clocks 0.55 to 0.76 ns early, and the hand-off views, each read back
  before it goes, with an SDC for each mode and corner that matches the
  sign-off's slack within 0.1 ps (`make views`).
- Full sign-off with the release bars, equivalence of the routed netlist with
  the RTL, scan shift, four-state after reset, power ratios, clock report, and
  every own check seen to fail on its broken input.

Open:
- Four mutants are caught only by the activity monitor or the wrapper
  assertion, which the sign-off's mutant check does not run, so it still
  counts them as survivors. The reset value of the apply sweep's slot counter
  stays a survivor that changes no output port in any run
  (`doc/verification.rst`, Section 3).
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
| `make signoff` | layout to GDS, the whole sign-off, views and every own script; `SIGNOFF_ARGS=--release` adds the release bars |
| `make vectors` | model self-test, then regenerates `tests/cases/` |
| `make bench` | every testbench run in Verilator |
| `make activity`, `make activity-mutants` | memory enables and clock gates against the specification in every testbench run, and the same check on patched copies of the RTL, where it must fail |
| `make bench-random` | every testbench run from random register values, and the memory-enable assertion on a broken wrapper copy |
| `make synth`, `make place`, `make finish` | synthesis, placement, routing and GDS |
| `make views` | hand-off views into `build/views/` |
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
- `runs/runs.rst`: the table of runs and their records.
