#!/usr/bin/env python3
# ==============================================================================
# power_ratios.py  Idle and partial-load power against full load
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, plain  # noqa: E402
from gate_sim import missing, simulate  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
DESIGN = "pollack_cfr"
BENCH_TOP = "pollack_cfr_tb"
WINDOW_TOP = "power_window"
PERIOD_NS = 6.993
FULL = "workload"

# Ratio of each run's standard-cell power to full load, at most
TARGETS = {"idle": 0.15, "two_gmsk": 0.50}

# The SRAMs' fast Liberty is characterized at -55 C, the cells' at -40 C.
SRAM_CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C",
                "fast_1p32V_m40C": "fast_1p32V_m55C"}

ANNOTATED_SHARE = 0.95

# Unknown values carry no toggles, so activity that is mostly unknown understates power.
UNKNOWN_SHARE = 0.01
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(message):
    print(f"POWER RATIOS FAIL: {message}")
    sys.exit(1)


def figure(log, name):
    found = re.search(rf"^FIGURE {name} (\d+)\s*$", log, re.M)
    return int(found.group(1)) if found else None


# ------------------------------------------------------------------------------
# Net activity onto the pins of every cell
# ------------------------------------------------------------------------------

def pin_activity(netlist, source, target):
    """Rewrite a SAIF file of the netlist's nets as one of its cell pins.

    The reader of the timing tool takes the entries below an instance as pins
    of that instance, so each cell gets its own block with the activity of the
    net on every pin. Names stay unescaped, which the reader matches as they are.
    """
    text = Path(source).read_text()
    header = text[:text.index("(INSTANCE")]
    scopes = []
    for line in text[len(header):].splitlines():
        found = re.match(r"^\(INSTANCE (\S+)\s*$", line)
        if not found:
            break
        scopes.append(plain(found.group(1)))
    activity = {plain(name): value
                for name, value in re.findall(r"^\((\S+) (\(T0 [^\n]*\))\)\s*$", text, re.M)}

    lines = [header.rstrip()]
    lines += [f"(INSTANCE {scope}" for scope in scopes]
    lines.append("(NET")
    lines += [f"({port} {activity[port]})" for port in netlist.ports if port in activity]
    lines.append(")")
    for instance, pins in netlist.pins.items():
        rows = [f"({pin} {activity[net]})" for pin, net in pins.items() if net in activity]
        if rows:
            lines += [f"(INSTANCE {instance}", "(NET"] + rows + ["))"]
    lines += [")"] * (len(scopes) + 1)
    Path(target).write_text("\n".join(lines) + "\n")
    duration = re.search(r"\(DURATION\s+(\d+)\)", header)
    duration = int(duration.group(1)) if duration else 0
    unknown = sum(int(value) for value in re.findall(r"\(TX (\d+)\)", text))
    return "/".join(scopes), duration, unknown / max(1, duration * len(activity))


def read_reports(text):
    """Power groups in watts and annotated pins of every run in the report."""
    runs = {}
    for run, body in re.findall(r"^RUN (\S+)\n(.*?)^END \1$", text, re.S | re.M):
        groups = {}
        leakage = {}
        for group in GROUPS:
            found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body, re.M)
            if found:
                groups[group] = float(found.group(4))
                leakage[group] = float(found.group(3))
        annotated = re.search(r"^saif\s+(\d+)", body, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", body, re.M)
        runs[run] = {
            "groups": groups,
            "leakage": leakage.get("Total", 0.0) - leakage.get("Macro", 0.0) - leakage.get("Pad", 0.0),
            "annotated": int(annotated.group(1)) if annotated else 0,
            "pins": (int(annotated.group(1)) if annotated else 0)
                    + (int(unannotated.group(1)) if unannotated else 0),
        }
    return runs


# ------------------------------------------------------------------------------
# Activity of each run and the power analysis
# ------------------------------------------------------------------------------

def record_activity(arguments, work, runs):
    """Window of every run and its activity on the pins of the netlist."""
    sources = [Path(arguments.bench).resolve(), Path(arguments.netlist).resolve()] + arguments.models

    # Each run on the netlist once for its verdict and its window. A run with
    # carriers keyed is taken over its steady state, in which every keyed
    # carrier is at the output.
    windows = {}
    for run in runs:
        status, log, seconds = simulate(arguments.simulate, sources, BENCH_TOP,
                                        [f"+test={run}", f"+period_ns={PERIOD_NS}"],
                                        work / f"{run}.log", cwd=ROOT)
        passed = status == 0 and re.search(r"^BENCH PASS\s*$", log, re.M) and "BENCH FAIL" not in log
        prefix = "traffic" if run == "idle" else "steady"
        begin, end = figure(log, f"{prefix}_start_ns"), figure(log, f"{prefix}_end_ns")
        print(f"{run:<9} netlist run: {'BENCH PASS' if passed else 'BENCH FAIL'}, "
              f"{prefix} {begin} to {end} ns ({seconds:.0f} s)")
        if not passed or begin is None or end is None:
            fail(f"the {run} run does not pass on the netlist or prints no {prefix} window, "
                 f"see {work / (run + '.log')}")
        windows[run] = [begin, end]

    # Idle has no traffic: a window as long as full load's, after the setup
    length = windows[FULL][1] - windows[FULL][0]
    idle_end = windows["idle"][0] + length
    if idle_end > windows["idle"][1]:
        fail(f"the idle run is shorter than the {length} ns window of full load")
    windows["idle"][1] = idle_end

    # Activity over each window, the runs side by side on one thread each
    def record(run):
        begin, end = windows[run]
        return simulate(
            arguments.simulate, [HERE / "power_window.sv"] + sources, WINDOW_TOP,
            [f"+test={run}", f"+period_ns={PERIOD_NS}", f"+window_end_ns={end}"],
            work / f"{run}_activity.log", cwd=ROOT, threads=1, extra=arguments.activity,
            activity=work / f"{run}_nets.saif", scope=f"{WINDOW_TOP}.bench.dut",
            from_ps=begin * 1000, design=DESIGN, seed=arguments.seed)

    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        recorded = dict(zip(runs, pool.map(record, runs)))

    netlist = Netlist(arguments.netlist)
    activity_files = []
    for run in runs:
        begin, end = windows[run]
        status, log, seconds = recorded[run]
        raw = work / f"{run}_nets.saif"
        errors = len(re.findall(r"^ERROR", log, re.M))
        if status != 0 or "POWER WINDOW END" not in log or errors or not raw.is_file():
            fail(f"the {run} activity run ended with status {status} and {errors} bench errors, "
                 f"see {work / (run + '_activity.log')}")
        pins = work / f"{run}.saif"
        scope, duration, unknown = pin_activity(netlist, raw, pins)
        print(f"{run:<9} activity {begin} to {end} ns, {duration / 1000:.0f} ns recorded, "
              f"{100 * unknown:.2f}% of net time unknown ({seconds:.0f} s)")
        if abs(duration / 1000 - (end - begin)) > 10 * PERIOD_NS:
            fail(f"the {run} activity covers {duration / 1000:.0f} ns of a {end - begin} ns window")
        if unknown > UNKNOWN_SHARE:
            fail(f"the {run} activity is unknown for {100 * unknown:.1f}% of net time")
        activity_files += [run, str(pins)]
    return windows, activity_files, scope


def analyse_power(arguments, work, scope, activity_files, corner):
    """Exit status of the timing tool, its report and its seconds."""
    # Power at one corner, one session for all runs
    environment = {
        "NETLIST": str(Path(arguments.netlist).resolve()),
        "SPEF": str(Path(arguments.spef).resolve()),
        "SDC": str(Path(arguments.sdc).resolve()),
        "SRAM_MACROS": " ".join(arguments.srams),
        "SCOPE": scope,
        "ACTIVITY": " ".join(activity_files),
        "CORNER": corner,
        "SRAM_CORNER": SRAM_CORNERS[corner],
    }
    report = work / f"power_{corner}.log"
    command = shlex.split(arguments.power) + [str(HERE / "power_ratios.tcl")]
    power_start = time.monotonic()
    with open(report, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    env={**os.environ, **environment}).returncode
        except OSError as error:
            output.write(f"cannot start the timing tool: {error}\n")
            status = 127
    return report, status, time.monotonic() - power_start


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Standard-cell power ratios of the routed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--bench", required=True, help="the self-checking testbench")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulate", required=True, help="simulator command template")
    parser.add_argument("--activity", required=True, help="simulator activity option template")
    parser.add_argument("--power", required=True, help="timing tool command that runs a Tcl file")
    parser.add_argument("--srams", nargs="+", required=True, help="SRAM macro names")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--corner", action="append", choices=sorted(SRAM_CORNERS),
                        help="corner of the power analysis, once for each; default typ_1p20V_25C")
    parser.add_argument("--report", help="judge this report of an earlier run at its one corner, and simulate nothing")
    parser.add_argument("--parasitics", default="routed",
                        help="what the parasitics are, for the report: routed, or an estimate of a stage")
    arguments = parser.parse_args()
    corners = arguments.corner or ["typ_1p20V_25C"]
    if arguments.report and len(corners) != 1:
        fail("--report judges the report of one corner")

    start = time.monotonic()
    absent = missing([arguments.netlist, arguments.spef, arguments.sdc, arguments.bench,
                      HERE / "power_window.sv", HERE / "power_ratios.tcl"] + arguments.models
                     + ([arguments.report] if arguments.report else []))
    if absent:
        fail("missing " + ", ".join(absent))
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    runs = [FULL] + list(TARGETS)

    if arguments.report:
        windows = {}
        reports = {corners[0]: (Path(arguments.report), 0)}
        print(f"power report of an earlier run: {arguments.report}")
    else:
        windows, activity_files, scope = record_activity(arguments, work, runs)
        reports = {}
        for corner in corners:
            report, status, seconds = analyse_power(arguments, work, scope, activity_files, corner)
            reports[corner] = (report, status)
            print(f"power analysis at {corner} ({seconds:.0f} s), see {report}")

    # Standard cells are everything but the SRAM macros and pads.
    missed = []
    summaries = []
    for corner in corners:
        report, status = reports[corner]
        text = report.read_text()
        results = read_reports(text)
        print()
        print(f"{corner}: {len(re.findall(r'^Warning', text, re.M))} warnings in the report")
        if status != 0:
            fail(f"the power analysis at {corner} ended with status {status}, see {report}")
        lacking = [run for run in runs if run not in results or "Total" not in results[run]["groups"]]
        if lacking:
            fail(f"the report at {corner} has no total power of {', '.join(lacking)}, see {report}")

        cells = {}
        shares = {}
        print(f"Power at {corner} with the {arguments.parasitics} parasitics, mW:")
        print(f"  {'run':<9} {'window ns':>9} {'sequential':>10} {'combinational':>13} {'clock':>8} "
              f"{'leakage':>8} {'std cells':>9} {'SRAMs (est.)':>12} {'annotated':>9}")
        for run in runs:
            groups = results[run]["groups"]
            cells[run] = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
            shares[run] = results[run]["annotated"] / max(1, results[run]["pins"])
            window = windows[run][1] - windows[run][0] if run in windows else "-"
            print(f"  {run:<9} {window:>9} {groups['Sequential'] * 1e3:>10.3f} "
                  f"{groups['Combinational'] * 1e3:>13.3f} {groups['Clock'] * 1e3:>8.3f} "
                  f"{results[run]['leakage'] * 1e3:>8.3f} {cells[run] * 1e3:>9.3f} "
                  f"{groups.get('Macro', 0.0) * 1e3:>12.3f} {100 * shares[run]:>8.1f}%")
        print("  The SRAM figures are estimates from the macros' Liberty views and stay out of the ratios.")
        low = [run for run, share in shares.items() if share < ANNOTATED_SHARE]
        if low:
            fail(f"activity annotated on less than {100 * ANNOTATED_SHARE:.0f}% of pins in {', '.join(low)} "
                 f"at {corner}")

        print(f"Standard-cell power against full load at {corner}:")
        for run, target in TARGETS.items():
            ratio = cells[run] / cells[FULL]
            met = ratio <= target
            if not met:
                missed.append(f"{run} {100 * ratio:.2f}% of full load at {corner}")
            print(f"  {run:<9} {100 * ratio:6.2f}%   target at most {100 * target:.0f}%   {'met' if met else 'MISSED'}")
        summaries.append(f"{corner} " + ", ".join(f"{run} {100 * cells[run] / cells[FULL]:.2f}%" for run in TARGETS))

    elapsed = time.monotonic() - start
    print()
    if missed:
        fail(f"over the limit: {'; '.join(missed)} ({elapsed:.0f} s)")
    print(f"POWER RATIOS PASS: {'; '.join(summaries)} of full load ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
