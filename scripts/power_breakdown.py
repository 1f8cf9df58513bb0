#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py  Power by unit, class and clock gate
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist  # noqa: E402
from gate_sim import missing, simulate  # noqa: E402
from power_ratios import PERIOD_NS, SRAM_CORNERS, figure, pin_activity  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
DESIGN = "pollack_cfr"
BENCH_TOP = "pollack_cfr_tb"
# The counting top takes the name of the ratio runs' top. The random start
# state follows the hierarchy, so the activity is then exactly theirs.
MONITOR_TOP = "power_window"
RUNS = ("workload", "idle", "two_gmsk")
SAMPLE_NS = 4 * PERIOD_NS

# Inter-burst gap of the bench cases, first and last output sample. The
# gap-free part of the window runs from its first sample to the one before.
GAPS = {"workload": (5437, 5566), "two_gmsk": (4503, 4632)}

# Unit of a named instance, first match
UNITS = [
    (r"u_input\.|u_mapper\.", "symbol input and mapper"),
    (r"u_shaper\.", "pulse shaper"),
    (r"u_gain\.", "carrier gain"),
    (r"u_carrier\[(\d+)\]\.u_channel\.(nco_|u_cg_nco)", "carrier {0} NCO"),
    (r"u_carrier\[(\d+)\]\.", "carrier {0} CIC"),
    (r"u_mixer_a\.", "mixer lane A"),
    (r"u_mixer_b\.", "mixer lane B"),
    (r"u_sum\.", "carrier sum"),
    (r"u_cfr\.u_search\.excess_|u_cfr\.u_slots\.difference", "excess gain"),
    (r"u_cfr\.u_search\.", "peak search"),
    (r"u_cfr\.u_products\.", "window products"),
    (r"u_cfr\.u_sweep\.", "window sweep"),
    (r"u_cfr\.u_slots\.", "slot table"),
    (r"u_cfr\.u_scaler\.", "sample scaler"),
    (r"u_cfr\.u_delay\.", "delay-line control"),
    (r"u_cfr\.", "crest reducer control"),
    (r"u_regport\.", "register port"),
    (r"u_bist\.", "memory test"),
    (r"u_output\.", "output register"),
    (r"u_\w+_ram(_[ab])?\.", "SRAM wrappers"),
    (r"u_reset\.|u_frame\.", "reset and frame counter"),
    (r"spare_|u_revision", "spares and straps"),
]

MACRO_OUTPUT = re.compile(r"A_DOUT")
MACRO_CLOCKS = {"A_CLK", "A_BIST_CLK"}


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def unit_of(name):
    for pattern, unit in UNITS:
        found = re.match(pattern, name)
        if found:
            return unit.format(*found.groups())
    return None


def group_of(name):
    """Register group of a flop: its name without the bit index."""
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name))


# ------------------------------------------------------------------------------
# Cells of the Liberty files
# ------------------------------------------------------------------------------

def read_library(paths):
    """Kind, output pins and clock pins of every standard cell."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(found.start(), found.group(1))
                  for found in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            else:
                kind = "logic"
            outputs, clocks = set(), set()
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for number, pin in enumerate(pins):
                block = body[pin.start():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                if direction and direction.group(1) == "output":
                    outputs.add(pin.group(1))
                if re.search(r"\bclock\s*:\s*\"?true", block):
                    clocks.add(pin.group(1))
            cells[name] = (kind, outputs, clocks)
    return cells


# ------------------------------------------------------------------------------
# Structure of the netlist
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, library, srams):
        self.netlist = netlist
        self.kind = {}
        self.outputs = {}
        self.clock_pins = {}
        unknown = set()
        for name, cell in netlist.cells.items():
            if cell in srams:
                self.kind[name] = "macro"
                self.outputs[name] = {pin for pin in netlist.pins[name] if MACRO_OUTPUT.match(pin)}
                self.clock_pins[name] = MACRO_CLOCKS
                continue
            if cell not in library:
                unknown.add(cell)
                continue
            kind, outputs, clocks = library[cell]
            inputs = [pin for pin in netlist.pins[name] if pin not in outputs]
            self.kind[name] = "tie" if kind == "logic" and not inputs else kind
            self.outputs[name] = outputs
            self.clock_pins[name] = clocks
        if unknown:
            fail(f"cells without a Liberty view: {', '.join(sorted(unknown))}")

        self.driver = {}
        for name, pins in netlist.pins.items():
            for pin, net in pins.items():
                if pin in self.outputs[name]:
                    self.driver[net] = name
        self.trace_clocks()
        self.attribute_logic()

    def inputs(self, name):
        return [(pin, net) for pin, net in self.netlist.pins[name].items() if pin not in self.outputs[name]]

    def trace_clocks(self):
        """Clock buffers and gates from each clock port, and the clock of every sink."""
        self.clock_cells = {}
        self.sink_clock = {}
        stack = [(root, root, None) for root in ("clk", "reg_clk") if root in self.netlist.ports]
        seen = set()
        while stack:
            net, root, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.netlist.net_pins.get(net, []):
                kind = self.kind[name]
                if pin in self.outputs[name]:
                    continue
                if kind in ("flop", "latch", "macro"):
                    if pin in self.clock_pins[name]:
                        self.sink_clock[name] = (root, gate)
                elif kind == "gate":
                    if pin in self.clock_pins[name]:
                        self.clock_cells[name] = (root, gate)
                        stack += [(self.netlist.pins[name][out], root, name) for out in self.outputs[name]]
                elif kind == "logic":
                    self.clock_cells[name] = (root, gate)
                    stack += [(self.netlist.pins[name][out], root, gate)
                              for out in self.outputs[name] if out in self.netlist.pins[name]]

    def cone(self, nets):
        """Logic cells in the backward cone of the nets, up to sequential cells and ports."""
        reached = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            name = self.driver.get(net)
            if name is None or self.kind[name] != "logic" or name in self.clock_cells or name in reached:
                continue
            reached.add(name)
            stack += [net for _, net in self.inputs(name)]
        return reached

    def attribute_logic(self):
        """Share of every combinational cell in each unit, from the D-input cones."""
        data = defaultdict(list)
        other = defaultdict(list)
        for name, kind in self.kind.items():
            unit = unit_of(name)
            if kind in ("flop", "latch"):
                for pin, net in self.inputs(name):
                    if pin in self.clock_pins[name]:
                        continue
                    if pin == "D":
                        data[unit].append(net)
                    else:
                        other[{"SCD": "scan path", "SCE": "scan enable tree",
                               "RESET_B": "reset tree"}.get(pin, "other flop inputs")].append(net)
            elif kind == "gate":
                for pin, net in self.inputs(name):
                    if pin not in self.clock_pins[name]:
                        (data[unit] if pin == "GATE" else other["scan enable tree"]).append(net)
            elif kind == "macro":
                data["SRAM wrappers"] += [net for pin, net in self.inputs(name) if pin not in MACRO_CLOCKS]

        # The same split between register groups, for the logic behind each
        group_nets = defaultdict(list)
        for name, kind in self.kind.items():
            if kind == "flop":
                group_nets[group_of(name)] += [net for pin, net in self.inputs(name) if pin == "D"]
        group_members = defaultdict(set)
        for group, nets in group_nets.items():
            for name in self.cone(nets):
                group_members[name].add(group)
        self.group_share = {name: {group: 1.0 / len(groups) for group in groups}
                            for name, groups in group_members.items()}

        members = defaultdict(set)
        for unit, nets in data.items():
            for name in self.cone(nets):
                members[name].add(unit)
        for cause, nets in other.items():
            for name in self.cone(nets):
                if name not in members:
                    members[name].add(cause)

        # Logic that reaches no endpoint, such as port buffers, goes with its source.
        self.share = {}
        for name, units in members.items():
            self.share[name] = {unit: 1.0 / len(units) for unit in units}
        self.shared = sum(1 for units in members.values() if len(units) > 1)
        pending = [name for name, kind in self.kind.items()
                   if kind == "logic" and name not in self.clock_cells and name not in self.share]
        for _ in range(50):
            left = []
            for name in pending:
                if name.startswith("spare_"):
                    self.share[name] = {"spares and straps": 1.0}
                    continue
                sources = set()
                for _, net in self.inputs(name):
                    source = self.driver.get(net)
                    if source is None:
                        continue
                    if source in self.share:
                        sources |= set(self.share[source])
                    elif self.kind[source] != "logic":
                        sources.add(unit_of(source) or "unattributed")
                if sources or not self.inputs(name):
                    sources = sources or {"unattributed"}
                    self.share[name] = {unit: 1.0 / len(sources) for unit in sources}
                else:
                    left.append(name)
            if len(left) == len(pending):
                break
            pending = left
        for name in pending:
            self.share[name] = {"unattributed": 1.0}

    def unit_shares(self, name):
        """Units of an instance with the share of its power that each takes."""
        kind = self.kind[name]
        if name in self.clock_cells:
            return {"clock tree": 1.0}
        if kind == "macro":
            return {"SRAM macros (est.)": 1.0}
        if kind == "logic":
            return self.share[name]
        return {unit_of(name) or ("tie cells" if kind == "tie" else "unattributed"): 1.0}


# ------------------------------------------------------------------------------
# Simulation: activity and counts of the clock gates, registers and SRAMs
# ------------------------------------------------------------------------------

def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "


def monitor_source(design, path):
    """Module that counts, over the window, clock pulses, register changes and SRAM accesses."""
    netlist = design.netlist
    groups = defaultdict(list)
    for name, kind in design.kind.items():
        if kind == "flop" and name in design.sink_clock:
            net = netlist.pins[name].get("Q")
            if net:
                groups[group_of(name)].append(net)
    gates = sorted(name for name, kind in design.kind.items() if kind == "gate")
    macros = sorted(name for name, kind in design.kind.items() if kind == "macro")
    domains = {}
    for name, kind in design.kind.items():
        if kind == "flop" and name in design.sink_clock:
            domains.setdefault(group_of(name), design.sink_clock[name][0])
    names = sorted(groups)

    def dut(net):
        return f"bench.dut.{escaped(net)}"

    lines = [f"// {path.name}  Written by power_breakdown.py from the netlist", "",
             "`timescale 1ns/1ps", "", f"module {MONITOR_TOP};", "",
             f"    {BENCH_TOP} bench ();", "",
             "    real window_start_ns;", "    real window_end_ns;", "    bit  counting = 1'b0;", "",
             "    longint cycles [2];",
             f"    longint gate_runs [{max(1, len(gates))}];",
             f"    longint group_changes [{max(1, len(names))}];",
             f"    longint sram_reads [{max(1, len(macros))}];",
             f"    longint sram_writes [{max(1, len(macros))}];", ""]
    for index, group in enumerate(names):
        nets = groups[group]
        lines.append(f"    wire [{len(nets) - 1}:0] group_{index} = {{{', '.join(dut(net) for net in nets)}}};")
        lines.append(f"    logic [{len(nets) - 1}:0] last_{index};")
    lines.append("")
    for index, gate in enumerate(gates):
        clock = netlist.pins[gate]["GCLK"]
        lines.append(f"    always @(posedge {dut(clock)}) if (counting) gate_runs[{index}]++;")
    lines.append("")
    for domain, number in (("clk", 0), ("reg_clk", 1)):
        lines.append(f"    always @(negedge bench.dut.{domain}) begin")
        lines.append(f"        if (counting) cycles[{number}]++;")
        for index, group in enumerate(names):
            if domains[group] == domain:
                lines.append(f"        if (counting && group_{index} != last_{index}) group_changes[{index}]++;")
                lines.append(f"        last_{index} = group_{index};")
        if domain == "clk":
            for index, macro in enumerate(macros):
                pins = netlist.pins[macro]
                lines.append(f"        if (counting && {dut(pins['A_MEN'])} && {dut(pins['A_WEN'])}) sram_writes[{index}]++;")
                lines.append(f"        if (counting && {dut(pins['A_MEN'])} && {dut(pins['A_REN'])}) sram_reads[{index}]++;")
        lines.append("    end")
        lines.append("")
    lines += ["    initial begin",
              "        if (!$value$plusargs(\"window_start_ns=%f\", window_start_ns) ||",
              "            !$value$plusargs(\"window_end_ns=%f\", window_end_ns)) begin",
              "            $display(\"POWER WINDOW ERROR +window_start_ns and +window_end_ns are needed\");",
              "            $finish;",
              "        end",
              "        #(window_start_ns);",
              "        counting = 1'b1;",
              "        #(window_end_ns - window_start_ns);",
              "        $display(\"CYCLES clk %0d reg_clk %0d\", cycles[0], cycles[1]);"]
    for index, gate in enumerate(gates):
        lines.append(f"        $display(\"GATE {gate} %0d\", gate_runs[{index}]);")
    for index, group in enumerate(names):
        lines.append(f"        $display(\"GROUP {group} {domains[group]} {len(groups[group])} %0d\", group_changes[{index}]);")
    for index, macro in enumerate(macros):
        lines.append(f"        $display(\"SRAM {macro} %0d %0d\", sram_reads[{index}], sram_writes[{index}]);")
    lines += ["        $display(\"POWER ACTIVITY END %0.3f ns\", $realtime);", "        $finish;", "    end", "",
              "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def read_counts(log):
    counts = {"gates": {}, "groups": {}, "srams": {}}
    found = re.search(r"^CYCLES clk (\d+) reg_clk (\d+)", log, re.M)
    counts["cycles"] = {"clk": int(found.group(1)), "reg_clk": int(found.group(2))} if found else None
    for name, runs in re.findall(r"^GATE (\S+) (\d+)$", log, re.M):
        counts["gates"][name] = int(runs)
    for name, domain, bits, changes in re.findall(r"^GROUP (\S+) (\S+) (\d+) (\d+)$", log, re.M):
        counts["groups"][name] = (domain, int(bits), int(changes))
    for name, reads, writes in re.findall(r"^SRAM (\S+) (\d+) (\d+)$", log, re.M):
        counts["srams"][name] = (int(reads), int(writes))
    return counts


# ------------------------------------------------------------------------------
# Power analysis
# ------------------------------------------------------------------------------

def read_instances(path):
    """Internal, switching, leakage and total power of every instance, in watts."""
    power = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5:
            try:
                power[fields[4].replace("\\", "")] = tuple(float(value) for value in fields[:4])
            except ValueError:
                continue
    return power


def read_totals(path):
    """Power groups of the design report, in watts: internal, switching, leakage, total."""
    groups = {}
    for name, values in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+\s+\S+\s+\S+\s+\S+)",
                                   Path(path).read_text(), re.M):
        groups[name] = tuple(float(value) for value in values.split())
    return groups


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(header, rows):
    """reStructuredText simple table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(value):
    return f"{value * 1e3:.3f}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of the routed netlist by unit, class and clock gate")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--bench", required=True, help="the self-checking testbench")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--srams", nargs="+", required=True, help="SRAM macro names")
    parser.add_argument("--simulate", required=True, help="simulator command template")
    parser.add_argument("--activity", required=True, help="simulator activity option template")
    parser.add_argument("--power", required=True, help="timing tool command that runs a Tcl file")
    parser.add_argument("--corner", default="typ_1p20V_25C", choices=sorted(SRAM_CORNERS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--reuse-activity", action="store_true",
                        help="take the activity and counts of an earlier run in --work and simulate nothing")
    arguments = parser.parse_args()

    start = time.monotonic()
    library_files = [Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
                     / f"sg13g2_stdcell_{arguments.corner}.lib"]
    absent = missing([arguments.netlist, arguments.spef, arguments.sdc, arguments.bench,
                      HERE / "power_breakdown.tcl"] + arguments.models + library_files)
    if absent:
        fail("missing " + ", ".join(map(str, absent)))
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    design = Design(Netlist(arguments.netlist), read_library(library_files), set(arguments.srams))
    gates = sorted(name for name, kind in design.kind.items() if kind == "gate")
    flops = [name for name, kind in design.kind.items() if kind == "flop"]
    print(f"netlist: {len(design.kind)} instances, {len(flops)} flops, {len(gates)} clock gates, "
          f"{len(design.clock_cells) - len(gates)} clock buffers, {design.shared} logic cells shared by cones")
    monitor = work / f"{MONITOR_TOP}.sv"
    monitor_source(design, monitor)

    # Window of every run from the bench on the netlist
    sources = [Path(arguments.bench).resolve(), Path(arguments.netlist).resolve()] + arguments.models
    windows = {}
    for run in RUNS:
        status, log, seconds = simulate(arguments.simulate, sources, BENCH_TOP,
                                        [f"+test={run}", f"+period_ns={PERIOD_NS}"],
                                        work / f"{run}.log", cwd=ROOT)
        passed = status == 0 and re.search(r"^BENCH PASS\s*$", log, re.M) and "BENCH FAIL" not in log
        prefix = "traffic" if run == "idle" else "steady"
        begin, end = figure(log, f"{prefix}_start_ns"), figure(log, f"{prefix}_end_ns")
        if not passed or begin is None or end is None:
            fail(f"the {run} run does not pass on the netlist or prints no {prefix} window, see {work / (run + '.log')}")
        windows[run] = {"begin": begin, "end": end}
        if run in GAPS:
            first = re.search(rf"^{run}: every keyed carrier at the output from sample (\d+) to (\d+)", log, re.M)
            if not first:
                fail(f"the {run} run prints no steady samples")
            first, last = int(first.group(1)), int(first.group(2))
            gap_first, gap_last = GAPS[run]
            if not first < gap_first <= gap_last <= last:
                fail(f"the {run} gap {gap_first} to {gap_last} lies outside samples {first} to {last}")
            windows[run].update(first=first, last=last, gap_end=round(begin + (gap_first - first) * SAMPLE_NS),
                                gap_to=round(begin + (gap_last + 1 - first) * SAMPLE_NS))
        print(f"{run:<9} netlist run: BENCH PASS, {prefix} {begin} to {end} ns ({seconds:.0f} s)")
    length = windows["workload"]["end"] - windows["workload"]["begin"]
    windows["idle"]["end"] = windows["idle"]["begin"] + length

    # Activity and counts over each window, and activity over the gap-free parts
    jobs = [(run, "window", windows[run]["begin"], windows[run]["end"]) for run in RUNS]
    jobs += [(run, "gap_free", windows[run]["begin"], windows[run]["gap_end"]) for run in GAPS]

    def record(job):
        run, part, begin, end = job
        return simulate(arguments.simulate, [monitor] + sources, MONITOR_TOP,
                        [f"+test={run}", f"+period_ns={PERIOD_NS}", f"+window_start_ns={begin}",
                         f"+window_end_ns={end}"],
                        work / f"{run}_{part}.log", cwd=ROOT, threads=1, extra=arguments.activity,
                        activity=work / f"{run}_{part}_nets.saif", scope=f"{MONITOR_TOP}.bench.dut",
                        from_ps=begin * 1000, design=DESIGN, seed=arguments.seed)

    if arguments.reuse_activity:
        results = {job: (0, (work / f"{job[0]}_{job[1]}.log").read_text(), 0.0) for job in jobs}
    else:
        with ThreadPoolExecutor(max_workers=4) as pool:
            results = dict(zip(jobs, pool.map(record, jobs)))
    netlist = design.netlist
    counts = {}
    activity = []
    scope = None
    for job, (status, log, seconds) in results.items():
        run, part, begin, end = job
        raw = work / f"{run}_{part}_nets.saif"
        errors = len(re.findall(r"^ERROR", log, re.M))
        if status != 0 or "POWER ACTIVITY END" not in log or errors or not raw.is_file():
            fail(f"the {run} {part} run ended with status {status} and {errors} bench errors, "
                 f"see {work / f'{run}_{part}.log'}")
        if arguments.reuse_activity:
            scope = f"{MONITOR_TOP}/bench/dut"
            unknown = 0.0
        else:
            scope, duration, unknown = pin_activity(netlist, raw, work / f"{run}_{part}.saif")
        print(f"{run:<9} {part:<8} {begin} to {end} ns, {100 * unknown:.2f}% of net time unknown ({seconds:.0f} s)")
        if unknown > 0.01:
            fail(f"the {run} {part} activity is unknown for {100 * unknown:.1f}% of net time")
        if part == "window":
            counts[run] = read_counts(log)
            if counts[run]["cycles"] is None or len(counts[run]["gates"]) != len(gates):
                fail(f"the {run} run printed no counts, see {work / f'{run}_{part}.log'}")
        activity += [f"{run}_{part}", str(work / f"{run}_{part}.saif")]

    # Power of every instance, and of the flops with their data pins quiet
    environment = {
        "NETLIST": str(Path(arguments.netlist).resolve()), "SPEF": str(Path(arguments.spef).resolve()),
        "SDC": str(Path(arguments.sdc).resolve()), "SRAM_MACROS": " ".join(arguments.srams),
        "SCOPE": scope, "ACTIVITY": " ".join(activity), "CORNER": arguments.corner,
        "SRAM_CORNER": SRAM_CORNERS[arguments.corner], "REPORTS": str(work),
    }
    report = work / f"power_{arguments.corner}.log"
    with open(report, "w") as output:
        status = subprocess.run(shlex.split(arguments.power) + [str(HERE / "power_breakdown.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env={**os.environ, **environment}).returncode
    if status != 0 or "POWER BREAKDOWN END" not in report.read_text():
        fail(f"the power analysis ended with status {status}, see {report}")

    text = summarize(design, windows, counts, work, gates)
    (work / "breakdown.rst").write_text(text)
    print(text)
    print(f"POWER BREAKDOWN DONE: tables in {work / 'breakdown.rst'} ({time.monotonic() - start:.0f} s)")


def summarize(design, windows, counts, work, gates):
    """Tables of the breakdown as reStructuredText."""
    out = []
    power = {run: read_instances(work / f"{run}_window_instances.txt") for run in RUNS}
    quiet = {run: read_instances(work / f"{run}_window_flop_clock.txt") for run in RUNS}
    totals = {f"{run}_{part}": read_totals(work / f"{run}_{part}_design.txt")
              for run, part in [(run, "window") for run in RUNS] + [(run, "gap_free") for run in GAPS]}
    for run in RUNS:
        missing_power = [name for name in design.kind if name not in power[run]]
        if missing_power:
            fail(f"{len(missing_power)} instances have no power in the {run} report, for example {missing_power[0]}")

    def cells(groups):
        return groups["Total"][3] - groups.get("Macro", (0, 0, 0, 0))[3] - groups.get("Pad", (0, 0, 0, 0))[3]

    # Totals against the ratio runs
    rows = []
    for run in RUNS:
        groups = totals[f"{run}_window"]
        window = windows[run]
        rows.append([run, f"{window['begin']:,} to {window['end']:,}", mw(cells(groups)),
                     f"{100 * cells(groups) / cells(totals['workload_window']):.2f}%",
                     mw(groups["Clock"][3]), mw(groups.get("Macro", (0, 0, 0, 0))[3])])
    for run in GAPS:
        groups = totals[f"{run}_gap_free"]
        window = windows[run]
        rows.append([f"{run}, gap-free", f"{window['begin']:,} to {window['gap_end']:,}", mw(cells(groups)),
                     f"{100 * cells(groups) / cells(totals['workload_gap_free']):.2f}%",
                     mw(groups["Clock"][3]), mw(groups.get("Macro", (0, 0, 0, 0))[3])])
    out += ["Totals", "", table(["run", "window (ns)", "std cells (mW)", "of full load", "clock group (mW)",
                                 "SRAMs est. (mW)"], rows), ""]
    rows = []
    for run, (gap_first, gap_last) in GAPS.items():
        window = windows[run]
        samples = window["last"] - window["first"] + 1
        rows.append([run, f"{window['first']} to {window['last']}", f"{gap_first} to {gap_last}",
                     f"{window['gap_end']:,} to {window['gap_to']:,}",
                     f"{100 * (gap_last - gap_first + 1) / samples:.2f}%"])
    out += ["Gaps", "", table(["run", "window samples", "gap samples", "gap (ns)", "share"], rows), ""]

    # Units
    units = defaultdict(lambda: defaultdict(float))
    for run in RUNS:
        for name in design.kind:
            total = power[run][name][3]
            for unit, share in design.unit_shares(name).items():
                kind = design.kind[name]
                if kind == "flop":
                    clock_part = quiet[run].get(name, power[run][name])[3]
                    units[unit][(run, "flop clock")] += clock_part
                    units[unit][(run, "flop data")] += total - clock_part
                elif kind == "logic" and name not in design.clock_cells:
                    units[unit][(run, "logic")] += total * share
                units[unit][(run, "total")] += total * share
    flop_count = defaultdict(int)
    logic_count = defaultdict(float)
    for name, kind in design.kind.items():
        for unit, share in design.unit_shares(name).items():
            if kind == "flop":
                flop_count[unit] += 1
            elif kind == "logic":
                logic_count[unit] += share
    order = sorted(units, key=lambda unit: -units[unit][("workload", "total")])
    rows = [[unit, flop_count[unit], f"{logic_count[unit]:.0f}",
             mw(units[unit][("workload", "flop clock")]), mw(units[unit][("workload", "flop data")]),
             mw(units[unit][("workload", "logic")]), mw(units[unit][("workload", "total")]),
             mw(units[unit][("idle", "total")]), mw(units[unit][("two_gmsk", "total")])] for unit in order]
    rows.append(["total", sum(flop_count.values()), f"{sum(logic_count.values()):.0f}"]
                + [mw(sum(units[unit][(run, part)] for unit in units))
                   for run, part in [("workload", "flop clock"), ("workload", "flop data"), ("workload", "logic"),
                                     ("workload", "total"), ("idle", "total"), ("two_gmsk", "total")]])
    out += ["Units", "", table(["unit", "flops", "logic", "flop clock", "flop data", "logic (mW)",
                                "workload", "idle", "two_gmsk"], rows), ""]

    # Classes, with the internal, switching and leakage parts of the workload
    classes = defaultdict(lambda: defaultdict(float))
    for run in RUNS:
        for name, kind in design.kind.items():
            values = power[run][name]
            if name in design.clock_cells:
                if kind == "gate":
                    label = "clock gates"
                elif design.clock_cells[name][1]:
                    label = "clock buffers after a gate"
                else:
                    label = "clock buffers before the gates"
            elif kind == "flop":
                clock_part = quiet[run].get(name, values)
                classes["flop clock pins"][run] += clock_part[3]
                if run == "workload":
                    for index, part in enumerate(("internal", "switching", "leakage")):
                        classes["flop clock pins"][part] += clock_part[index]
                label = "flop data"
                values = tuple(whole - clock for whole, clock in zip(values, clock_part))
            elif kind == "macro":
                label = f"SRAM {name} (est.)"
            elif kind == "tie" or name.startswith("spare_"):
                label = "tie cells and spares"
            else:
                shares = design.share[name]
                label = next((cause for cause in ("scan path", "scan enable tree", "reset tree") if cause in shares),
                             "logic")
            classes[label][run] += values[3]
            if run == "workload":
                for index, part in enumerate(("internal", "switching", "leakage")):
                    classes[label][part] += values[index]
    cycles = {run: counts[run]["cycles"]["clk"] for run in RUNS}
    rows = []
    for label in sorted(classes, key=lambda label: (label.startswith("SRAM"), -classes[label]["workload"])):
        access = ""
        if label.startswith("SRAM"):
            name = label.split()[1]
            reads, writes = counts["workload"]["srams"][name]
            access = f"{reads / cycles['workload']:.3f} / {writes / cycles['workload']:.3f}"
        rows.append([label] + [mw(classes[label][part]) for part in ("internal", "switching", "leakage")]
                    + [mw(classes[label][run]) for run in RUNS] + [access])
    rows.append(["total"] + [mw(sum(classes[label][part] for label in classes))
                             for part in ("internal", "switching", "leakage") + RUNS] + [""])
    out += ["Classes: internal, switching and leakage power of the workload, and the total of each run (mW), "
            "with the SRAM reads and writes a cycle of the workload", "",
            table(["class", "internal", "switching", "leakage", "workload", "idle", "two_gmsk",
                   "reads / writes"], rows), ""]

    # Clock gates and register groups. A clock pulse in which no bit of a group
    # changes is idle, and its share of the group's clock power is counted.
    def gate_share(run, gate):
        domain = design.clock_cells[gate][0]
        return counts[run]["gates"][gate] / counts[run]["cycles"][domain]

    group_power = defaultdict(lambda: defaultdict(float))
    group_clock = {}
    for name, kind in design.kind.items():
        if kind == "flop" and name in design.sink_clock:
            group = group_of(name)
            group_clock[group] = design.sink_clock[name]
            for run in RUNS:
                group_power[group][run] += power[run][name][3]
                group_power[group][run + " clock"] += quiet[run].get(name, power[run][name])[3]
    groups = {}
    for group, (domain, gate) in group_clock.items():
        _, bits, _ = counts["workload"]["groups"][group]
        runs = {run: gate_share(run, gate) if gate else 1.0 for run in RUNS}
        new = {run: counts[run]["groups"][group][2] / counts[run]["cycles"][domain] for run in RUNS}
        idle = {run: group_power[group][run + " clock"] * (1 - min(1.0, new[run] / runs[run])) if runs[run] else 0.0
                for run in RUNS}
        groups[group] = {"bits": bits, "gate": gate, "domain": domain, "runs": runs, "new": new, "idle": idle}

    tree = defaultdict(lambda: defaultdict(float))
    for name, (root, gate) in design.clock_cells.items():
        for run in RUNS:
            tree[gate if design.kind[name] != "gate" else name][run] += power[run][name][3]
    rows = []
    for gate in sorted(gates, key=lambda gate: -tree[gate]["workload"]):
        behind = [group for group, values in groups.items() if values["gate"] == gate]
        flops = sum(groups[group]["bits"] for group in behind)
        new = {run: sum(groups[group]["new"][run] * groups[group]["bits"] for group in behind) / max(1, flops)
               for run in RUNS}
        runs = {run: gate_share(run, gate) for run in RUNS}
        idle = {run: (tree[gate][run] * (1 - min(1.0, new[run] / runs[run])) if runs[run] else 0.0)
                + sum(groups[group]["idle"][run] for group in behind) for run in ("workload", "two_gmsk")}
        rows.append([gate.replace(".u_cell", ""), flops, mw(tree[gate]["workload"]), mw(idle["workload"]),
                     mw(idle["two_gmsk"])]
                    + [f"{100 * runs[run]:.1f}" for run in RUNS] + [f"{100 * new[run]:.1f}" for run in RUNS])
    out += ["Clock gates: gated tree and gate power in the workload, the idle part of the tree and of the flop "
            "clock pins behind the gate in the workload and two-GMSK runs (mW), and the share of cycles in which "
            "the clock runs and in which a register group behind it takes a new value, weighted by bits (%)", "",
            table(["gate", "flops", "tree", "idle wl", "idle 2g", "runs wl", "runs idle", "runs 2g",
                   "new wl", "new idle", "new 2g"], rows), ""]

    rows = []
    for group in sorted(groups, key=lambda group: -groups[group]["idle"]["workload"]):
        values = groups[group]
        if values["bits"] < 4 and group_power[group]["workload"] < 0.05e-3:
            continue
        rows.append([group, values["bits"], (values["gate"] or values["domain"]).replace(".u_cell", ""),
                     mw(group_power[group]["workload clock"]), mw(values["idle"]["workload"]),
                     mw(values["idle"]["two_gmsk"]), mw(group_power[group]["workload"])]
                    + [f"{100 * values['runs'][run]:.1f}" for run in RUNS]
                    + [f"{100 * values['new'][run]:.1f}" for run in RUNS])
    out += ["Register groups of at least 4 bits or 0.05 mW: clock pin power, its idle part in the workload and "
            "two-GMSK runs, total (mW), and the share of cycles in which the clock runs and in which the group "
            "takes a new value (%)", "",
            table(["group", "bits", "clock", "clock", "idle wl", "idle 2g", "total", "runs wl", "runs idle",
                   "runs 2g", "new wl", "new idle", "new 2g"], rows), ""]

    free = [group for group, values in groups.items() if values["gate"] is None]
    rows = [[run, sum(groups[group]["bits"] for group in free),
             mw(sum(group_power[group][run + " clock"] for group in free)),
             mw(sum(groups[group]["idle"][run] for group in free))] for run in RUNS]
    out += ["Flops on a free-running clock: count, clock pin power and its idle part (mW)", "",
            table(["run", "flops", "clock", "idle"], rows), ""]

    # Logic in the D-input cones of each group against the cycles its clock runs
    group_logic = defaultdict(lambda: defaultdict(float))
    for name, shares in design.group_share.items():
        for group, share in shares.items():
            group_logic[group]["cells"] += share
            for run in RUNS:
                group_logic[group][run] += power[run][name][3] * share
    rows = []
    for group in sorted(group_logic, key=lambda group: -max(group_logic[group][run] for run in RUNS))[:40]:
        values = groups.get(group)
        if values is None:
            continue
        rows.append([group, f"{group_logic[group]['cells']:.0f}"]
                    + [item for run in RUNS for item in (mw(group_logic[group][run]),
                                                         f"{100 * values['runs'][run]:.1f}")])
    unloaded = {run: sum(group_logic[group][run] for group, values in groups.items() if values["runs"][run] == 0)
                for run in RUNS}
    rows.append(["groups whose clock never runs", ""]
                + [item for run in RUNS for item in (mw(unloaded[run]), "0.0")])
    out += ["Logic in the D-input cones of each register group, split evenly where cones share a cell, against "
            "the share of cycles in which the group's clock runs (mW, %), the 40 largest", "",
            table(["group", "cells", "logic wl", "runs wl", "logic idle", "runs idle", "logic 2g", "runs 2g"],
                  rows), ""]

    idle_units = defaultdict(lambda: defaultdict(float))
    for group, values in groups.items():
        for run in RUNS:
            idle_units[unit_of(group)][run] += values["idle"][run]
    rows = [[unit] + [mw(idle_units[unit][run]) for run in RUNS]
            for unit in sorted(idle_units, key=lambda unit: -idle_units[unit]["workload"])]
    rows.append(["total"] + [mw(sum(idle_units[unit][run] for unit in idle_units)) for run in RUNS])
    out += ["Idle clock pulses: flop clock pin power in cycles in which a register group takes no new value, "
            "by unit (mW)", "", table(["unit", "workload", "idle", "two_gmsk"], rows), ""]

    # SRAM accesses
    rows = []
    for name, kind in sorted(design.kind.items()):
        if kind == "macro":
            row = [name]
            for run in RUNS:
                reads, writes = counts[run]["srams"][name]
                row += [f"{reads / cycles[run]:.3f}", f"{writes / cycles[run]:.3f}", mw(power[run][name][3])]
            rows.append(row)
    out += ["SRAM accesses a cycle and estimated power", "",
            table(["macro", "reads wl", "writes wl", "mW wl", "reads idle", "writes idle", "mW idle",
                   "reads 2g", "writes 2g", "mW 2g"], rows), ""]

    # Clock buffers by cell, with the loads that each drives
    by_cell = defaultdict(lambda: [0, 0.0, 0, 0])
    for name in design.clock_cells:
        cell = design.netlist.cells[name]
        loads = sum(len(design.netlist.net_pins.get(design.netlist.pins[name][pin], [])) - 1
                    for pin in design.outputs[name] if pin in design.netlist.pins[name])
        by_cell[cell][0] += 1
        by_cell[cell][1] += power["workload"][name][3]
        by_cell[cell][2] += loads
        by_cell[cell][3] += loads <= 4
    rows = [[cell, count, f"{loads / count:.1f}", few, mw(value)]
            for cell, (count, value, loads, few) in sorted(by_cell.items(), key=lambda item: -item[1][1])]
    out += ["Clock network cells by type in the workload: count, mean loads, cells with at most 4 loads, power",
            "", table(["cell", "count", "loads", "at most 4", "mW"], rows), ""]
    return "\n".join(out)


if __name__ == "__main__":
    main()
