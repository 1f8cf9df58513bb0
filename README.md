# Pollack-CFR

Pollack-CFR is a multicarrier GSM/EDGE transmit combiner with crest factor
reduction for a base-station digital front-end. It maps, shapes, interpolates
and mixes up to four carriers (GMSK or 8-PSK EDGE) into one composite I/Q
stream at 35.75 MS/s and reduces its crest factor by windowed clipping with
feedback. It is one flat block on IHP SG13G2, clocked at 143 MHz, with eight
single-port SRAMs and a four-phase register port on its own 50 MHz clock.

<img src="runs/pollack_cfr_placed.png" alt="Placed layout" width="600">

*Placed layout of commit f037e48: SRAM rows along the north and south edges,
logic in the central band, symbols enter on the west edge and I/Q leaves on
the east edge.*

The design is **not signed off**. The function checks pass and the block is
placed on its designed floorplan with positive slack. The routed layout and
the full sign-off run are the open work.

## Targets and results

Each figure names the commit and the run that gave it. Runs are described in
`runs/`.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Core clock, slow corner | 6.993 ns | +0.26 ns setup slack at placement | f037e48, r02 |
| Cycles per composite sample | exactly 4 | 4 in every bench run | f037e48, CI function run |
| Latency, symbol to pulse centre | at most 1,600 cycles | 1,527 cycles | f037e48, CI function run |
| Latency spread (carrier, modulation, W) | 0 | 0 | f037e48, CI function run |
| Clip weight settles after its peak | within 8 cycles | 6 cycles (by construction, specification 4.8) | 90ca581, RTL |
| Flops behind clock gates | at least 90% | 95.6% of 5,900 at six carriers | 90ca581, synthesis |
| Planned cells | 32,000 | 41,748 at four carriers (30% over) | 90ca581, r01 |
| Starting utilization, outline | 53%, 2:1 | 53.15%, 1,942.92 x 971.46 um | f037e48, r02 |
| Mutants caught | 85% and 70% | pass (26 of 30, control bar met) | f037e48, CI function run |
| Coverage, lines and branches | 90% | pass | f037e48, CI function run |
| Setup and hold, both modes and corners | no negative slack | not run on a routed layout in this repository | open |
| Static IR drop | 2% per rail | not run | open |
| Power at idle, two GMSK carriers | 15%, 50% of full load | not run | open |
| DRC and LVS | no violation | not run | open |

## What is closed and what is open

Closed:
- Specification, interface document and design review table (`doc/`).
- Bit-exact reference model and its test vectors (`model/`, `tests/cases/`).
- RTL of every unit at full size (`rtl/`), `CARRIERS` set to 4 from the first
  synthesis.
- Self-checking testbench with eleven runs (`tb/`), passing in Verilator and
  in the four-state simulator.
- Constraints for both modes, the layout flow through placement with scan
  stitched, the floorplan check, equivalence of the placed netlist with the
  RTL and the early sign-off of the placed layout, all in CI.

Open:
- Clock tree, routing, GDS and the full sign-off run in both modes.
- Scan shift simulation, four-state reset simulation and power ratios on the
  routed netlist.
- RTL freeze (not declared).
- Surviving mutants that still need better tests or a written reason.

## Building and testing

The project needs the `signoff` command, which is the sign-off of this
design, and the toolchain listed in `tools/README.rst`, where every file that
names a tool of it lies. The rest of the build refers to synthesis, the router,
the simulator and the equivalence checker through `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make vectors` | model self-test, then regenerates `tests/cases/` |
| `make bench` | every testbench run in Verilator |
| `make synth`, `make place` | synthesis, and the layout through placement |
| `make check-floorplan`, `make equivalence` | floorplan and scan check, equivalence |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the design, sample schedule, arithmetic, latency,
  memories and size.
- `doc/interface.rst`: ports, register map, table guards, request ordering and
  resets.
- `doc/design_review.rst`: review findings and the test or run that covers
  each.
- `runs/runs.rst`: the table of runs and their records.
