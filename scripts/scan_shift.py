#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Shift simulation through every scan chain
# ==============================================================================

import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, plain  # noqa: E402
from gate_sim import missing, simulate  # noqa: E402

CHAINS = 8
SCAN_FLOP = "sg13g2_sdf"
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
BENCH_TOP = "scan_shift_tb"


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------------------

def next_stops(netlist, net):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    stops = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            stops.append((net, inversions))
        for instance, pin in netlist.net_pins.get(net, []):
            cell = netlist.cells[instance]
            pins = netlist.pins[instance]
            if pin == "SCD" and cell.startswith(SCAN_FLOP):
                stops.append((instance, inversions))
            elif pin == "A" and cell.startswith(BUFFERS):
                pending.append((pins["X"], inversions))
            elif pin == "A" and cell.startswith(INVERTERS):
                pending.append((pins["Y"], inversions + 1))
    return stops


def trace_chains(netlist):
    """Flops of each chain in shift order, and whether its output is inverted."""
    chains = []
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stops(netlist, net)
            if len(stops) != 1:
                names = ", ".join(stop for stop, _ in stops) or "nothing"
                fail(f"chain {chain}: after {len(flops)} flops the scan path reaches {names}")
            stop, added = stops[0]
            inversions += added
            if stop.startswith("scan_out["):
                if stop != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {stop}")
                break
            if stop in flops:
                fail(f"chain {chain} loops back to {stop}")
            flops.append(stop)
            net = netlist.pins[stop]["Q"]
        chains.append((flops, inversions % 2 == 1))
    return chains


def read_chain_table(path):
    chains = [[] for _ in range(CHAINS)]
    for line in Path(path).read_text().splitlines()[1:]:
        if line.strip():
            chain, position, instance = line.split("\t")
            chains[int(chain)].append((int(position), plain(instance)))
    return [[instance for _, instance in sorted(chain)] for chain in chains]


# ------------------------------------------------------------------------------
# Shift simulation and its check
# ------------------------------------------------------------------------------

def read_outputs(log):
    outputs = {}
    for cycle, bits in re.findall(r"^SCAN (\d+) ([01xzXZ]{8})\s*$", log, re.M):
        outputs[int(cycle)] = bits.lower()
    return outputs


def check_chains(pattern, outputs, lengths, inverted):
    """Per chain: first cycle with a known output, measured length, verdict."""
    cycles = len(pattern)
    results = []
    for chain in range(CHAINS):
        seen = [outputs.get(cycle, "xxxxxxxx")[CHAINS - 1 - chain] for cycle in range(cycles)]
        sent = [str(((word >> chain) & 1) ^ inverted[chain]) for word in pattern]
        known = next((cycle for cycle in range(cycles) if seen[cycle] in "01"), None)
        measured = None
        for delay in range(1, cycles // 2 + 1):
            if all(seen[cycle] == sent[cycle - delay] for cycle in range(delay, cycles)):
                measured = delay
                break
        passed = measured == lengths[chain] and known == lengths[chain]
        results.append((known, measured, passed))
    return results


def print_results(title, lengths, results, traced=None):
    print(title)
    print(f"  {'chain':>5} {'flops':>6} {'traced':>6} {'first known':>11} {'measured':>8}  result")
    for chain, (known, measured, passed) in enumerate(results):
        traced_length = "-" if traced is None else str(len(traced[chain][0]))
        print(f"  {chain:>5} {lengths[chain]:>6} {traced_length:>6} {str(known):>11} "
              f"{str(measured):>8}  {'pass' if passed else 'fail'}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the routed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan chain order, chain/position/instance")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulate", required=True, help="simulator command template")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = time.monotonic()
    bench = Path(__file__).resolve().parent / "scan_shift_tb.sv"
    absent = missing([arguments.netlist, arguments.chains, bench] + arguments.models)
    if absent:
        fail("missing " + ", ".join(absent))
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Netlist against the chain table
    netlist = Netlist(arguments.netlist)
    traced = trace_chains(netlist)
    table = read_chain_table(arguments.chains)
    flops = sum(1 for cell in netlist.cells.values() if cell.startswith(SCAN_FLOP))
    for chain in range(CHAINS):
        if traced[chain][0] != table[chain]:
            position = next((index for index, (a, b) in enumerate(zip(traced[chain][0], table[chain]))
                             if a != b), min(len(traced[chain][0]), len(table[chain])))
            fail(f"chain {chain}: the netlist has {len(traced[chain][0])} flops and the table "
                 f"{len(table[chain])}, first difference at position {position}")
    stitched = sum(len(chain) for chain, _ in traced)
    if stitched != flops:
        fail(f"{flops} scan flops in the netlist, {stitched} of them in chains")
    print(f"netlist: {flops} scan flops, all in the {CHAINS} chains of the table, in the same order")
    lengths = [len(chain) for chain in table]
    inverted = [int(inversion) for _, inversion in traced]

    # Pseudo-random pattern, longer than twice the longest chain
    generator = random.Random(arguments.seed)
    cycles = 2 * max(lengths) + 64
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = work / "scan_pattern.hex"
    pattern_file.write_text("".join(f"{word:02x}\n" for word in pattern))
    plusargs = [f"+pattern={pattern_file.resolve()}", f"+cycles={cycles}"]

    status, log, seconds = simulate(arguments.simulate, [bench, arguments.netlist] + arguments.models,
                                    BENCH_TOP, plusargs, work / "scan_shift.log")
    outputs = read_outputs(log)
    if status != 0 or f"SCAN END {cycles}" not in log:
        fail(f"simulation ended with status {status} after {len(outputs)} of {cycles} cycles, "
             f"see {work / 'scan_shift.log'}")
    results = check_chains(pattern, outputs, lengths, inverted)
    print_results(f"shift of {cycles} cycles, scan_en high, both clocks at 40 ns ({seconds:.0f} s):",
                  lengths, results, traced)
    passed = all(result[2] for result in results)

    elapsed = time.monotonic() - start
    if not passed:
        fail(f"chains {[chain for chain, result in enumerate(results) if not result[2]]} "
             f"differ from the table ({elapsed:.0f} s)")
    print(f"SCAN SHIFT PASS: {CHAINS} chains of {', '.join(map(str, lengths))} flops "
          f"shift bit for bit ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
