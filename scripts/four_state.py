#!/usr/bin/env python3
# ==============================================================================
# four_state.py  Known outputs after reset from an all-X start
# ==============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import missing, simulate  # noqa: E402

BENCH_TOP = "four_state_tb"


def fail(message):
    print(f"FOUR STATE FAIL: {message}")
    sys.exit(1)


def verdict(log):
    """PASS or FAIL from the bench, or None when it did not finish."""
    found = re.search(r"^FOUR STATE (PASS|FAIL)\b.*$", log, re.M)
    return found.group(1) if found else None


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a netlist after reset")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulate", required=True, help="simulator command template")
    parser.add_argument("--work", required=True)
    parser.add_argument("--revision", type=int, default=2, help="release revision that ID must read")
    arguments = parser.parse_args()

    start = time.monotonic()
    bench = Path(__file__).resolve().parent / "four_state_tb.sv"
    absent = missing([arguments.netlist, bench] + arguments.models)
    if absent:
        fail("missing " + ", ".join(absent))
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Routed netlist
    status, log, seconds = simulate(arguments.simulate, [bench, arguments.netlist] + arguments.models,
                                    BENCH_TOP, [f"+revision={arguments.revision}"], work / "four_state.log")
    result = verdict(log)
    for line in re.findall(r"^(?:resets|ID|first|reg_rdata|FOUR STATE).*$", log, re.M):
        print(f"  {line}")
    print(f"netlist: {result or 'no verdict'} ({seconds:.0f} s)")
    if status != 0 or result is None:
        fail(f"simulation ended with status {status} and no verdict, see {work / 'four_state.log'}")

    elapsed = time.monotonic() - start
    if result != "PASS":
        fail(f"unknown or wrong outputs after reset, see {work / 'four_state.log'} ({elapsed:.0f} s)")
    print(f"FOUR STATE PASS: sym_frame, iq_valid, iq_data, reg_ack, bist_done and bist_fail known "
          f"after reset, reg_rdata known while reg_ack is high, ID revision {arguments.revision} "
          f"({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
