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

**Status: signed off.** The `signoff` command gives `SIGNOFF PASS` on the
layout of commit e3e07e6, rebuilt from a clean checkout (run r08), and
`make signoff` from a clean checkout of commit 495f2cd gave `SIGNOFF PASS`
again, with every figure within 2% of `runs/signoff.csv`, and passed the
project's own gate-level scripts. The RTL was frozen at commit
cacc68e and changed once after the freeze, at commits f42ee8d and 889f1da, for
two cases of a second design review; the outline did not change. Figures
below come from run r08 unless a row names another run.

## Targets and results

Each figure names the commit of the layout or RTL it was measured on and the
run that gave it; the records are in `runs/`.

| Target | Limit | Result | Commit | Run |
|---|---|---|---|---|
| Core clock, slow corner | 6.993 ns | setup slack +0.388 ns | e3e07e6 | r08, signoff |
| Hold, fast corner | no negative slack | +0.065 ns | e3e07e6 | r08, signoff |
| Scan shift mode, 25 MHz | no negative slack | setup +5.550 ns | e3e07e6 | r08, signoff |
| Cycles per composite sample | exactly 4 | 4 in every bench run | e3e07e6 | r08, signoff |
| Latency, symbol to pulse centre | at most 1,600 cycles | 1,527 cycles | e3e07e6 | r08, signoff |
| Latency spread (carrier, modulation, W) | 0 | 0 | e3e07e6 | r08, signoff |
| Clip weight settles after its peak | within 8 cycles | 6 cycles by the schedule; peaks two samples apart bit-exact | e3e07e6 | r08, bench `peaks` |
| Flops behind clock gates | at least 90% | 95.4% of 5,184 | e3e07e6 | r08, `make clock-report` |
| Idle power against full load | at most 15% | 12.9% | e3e07e6 | r08, `make power-ratios` |
| Two GMSK carriers, no clipping | at most 50% | 47.8% | e3e07e6 | r08, `make power-ratios` |
| Static IR drop per rail | 2% | 0.09% at the chip's feed points | e3e07e6 | r08, signoff |
| Starting utilization, outline | 53%, 2:1 | 53.55%, 1,942.92 x 971.46 um | e3e07e6 | CI, `make check-floorplan` (r08 record) |
| Planned cells | 32,000 | 42,508 at four carriers (33% over) | 889f1da | r08, signoff |
| DRC and LVS | no violation | 0, clean | e3e07e6 | r08, signoff |
| Coverage, lines and branches | 90% | 99.8%, 98.8% | e3e07e6 | r08, signoff |
| Mutants caught | 85% and 70% | 90% and 85% | e3e07e6 | r08, signoff |

The power figures are standard-cell power at the typical corner with the
routed parasitics; SRAM power is an estimate from the macros' Liberty views
and stays out of the ratios.

## What is closed and what is open

Closed:
- Specification, interface document, design review table, verification and
  integration notes (`doc/`).
- Bit-exact reference model and its test vectors (`model/`, `tests/cases/`).
- RTL of every unit at full size (`rtl/`), `CARRIERS` set to 4 from the first
  synthesis, frozen at commit cacc68e, changed after the freeze for the fifth
  window slot and the burst restart rule of the second design review.
- Self-checking testbench with eleven runs (`tb/`), with a test for each of
  the sixteen design-review findings.
- Constraints for both modes, the layout flow to GDS with scan stitched and
  the SRAM clocks 0.55 to 0.76 ns early, the hand-off views (`make views`).
- Full sign-off, equivalence of the routed netlist with the RTL, scan shift,
  four-state after reset, power ratios, clock and SRAM hold reports.

Open:
- Six surviving mutants that no port can show; the reason for each is in
  `doc/verification.rst`. Five were compared port by port in simulation, the
  sixth was judged from the RTL alone.
- The cell count is 33% above the planned 32,000 even at four carriers
  (`doc/specification.rst`, Section 7).
- The SRAM wrappers' memory-enable assertion can fire before reset in a
  simulation that starts from random register values; the sign-off's runs
  are not affected (`doc/verification.rst`, Section 4).
- There is one level, so no flat timing across a hierarchy is run.
- The timing models leave out the crossing bounds and the 5% derate, which the
  top applies; the hand-off SDC files hold both (`doc/integration.rst`).

## Building and testing

The project needs the `signoff` command, which is the sign-off of this design,
and the toolchain listed in `tools/README.rst`, where every file that names a
tool of it lies. The rest of the build refers to synthesis, the router, the
simulator and the equivalence checker through `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make signoff` | layout to GDS, views, the whole sign-off and the gate-level scripts |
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
