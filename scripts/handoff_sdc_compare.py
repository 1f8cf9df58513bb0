#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc_compare.py  Hand-off SDC sessions against the sign-off timing
# ==============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LIMIT_PS = 10.0
WARNING = re.compile(r"^\s*(Warning|\[WARNING)")
ERROR = re.compile(r"^\s*(Error|\[ERROR)")
VERDICT = re.compile(r"^(PASS|FAIL) (\w+): (.*)$")
SLACK = re.compile(r"^SLACK setup (\S+) hold (\S+)$")


def endpoint_slacks(path, pattern):
    """Worst slack of each endpoint, keyed by (side, pin)."""
    worst = {}
    with open(path) as stream:
        for line in stream:
            match = pattern(line.rstrip("\n").split("\t"))
            if not match:
                continue
            side, pin, slack = match
            key = (side, pin.replace("\\", ""))
            worst[key] = min(slack, worst.get(key, slack))
    return worst


def signoff_row(fields):
    if len(fields) < 6 or fields[0] != "slack":
        return None
    return fields[1], fields[5], float(fields[4])


def handoff_row(fields):
    if len(fields) != 3:
        return None
    return fields[0], fields[1], float(fields[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder with report.json")
    parser.add_argument("--sessions", required=True, help="folder of the hand-off SDC sessions")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="routed DEF that the views were built from")
    parser.add_argument("--gds", required=True, help="GDS of the views")
    parser.add_argument("--constraints", required=True, help="sign-off constraints")
    parser.add_argument("--table", help="reStructuredText table of the comparison")
    arguments = parser.parse_args()

    failures = []

    def verdict(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    signoff = Path(arguments.signoff)
    report = signoff / "report.json"
    if not report.is_file():
        print(f"HANDOFF SDC FAIL: no sign-off report {report}")
        return 1
    contents = json.loads(report.read_text())
    figures = contents["figures"]

    # The sign-off run must have judged the same layout, GDS and constraints.
    judged = set(contents.get("inputs", {}).values())
    for label, path in (("layout", arguments.layout), ("gds", arguments.gds),
                        ("constraints", arguments.constraints)):
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        verdict(f"same_{label}", digest in judged, f"{path} {'is' if digest in judged else 'is not'} "
                f"the one that {report} judged")

    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            case = f"{mode}/{corner}"
            log = Path(arguments.sessions) / f"sdc_{mode}_{corner}.log"
            ends = Path(arguments.sessions) / f"endpoints_{mode}_{corner}.tsv"
            expected = {side: figures.get(f"{side}_slack_{mode}_{corner}_ns") for side in ("setup", "hold")}
            if None in expected.values():
                verdict(f"missing/{case}", False, f"the sign-off report has no slack of {case}")
                continue
            if not log.is_file():
                verdict(f"missing/{case}", False, f"no hand-off SDC session of {case}")
                continue

            # Session log: warnings, its own checks and the worst slack
            text = log.read_text().splitlines()
            warnings = [line.strip() for line in text if WARNING.match(line)]
            errors = [line.strip() for line in text if ERROR.match(line)]
            verdict(f"warnings/{case}", not warnings and not errors,
                    f"{len(warnings)} warnings, {len(errors)} errors" +
                    (f" ({'; '.join((errors + warnings)[:3])})" if warnings or errors else ""))
            for line in text:
                match = VERDICT.match(line)
                if match:
                    verdict(f"{match.group(2)}/{case}", match.group(1) == "PASS", match.group(3))
            found = [SLACK.match(line) for line in text if SLACK.match(line)]
            exits = [line for line in text if line.startswith("EXIT ")]
            if not found or exits != ["EXIT 0"]:
                verdict(f"session/{case}", False, f"session ended with {exits or 'no exit code'} and "
                        f"{'a' if found else 'no'} slack line")
                continue
            measured = {"setup": float(found[-1].group(1)), "hold": float(found[-1].group(2))}

            # Worst setup and hold against the sign-off figures
            differences = {}
            for side in ("setup", "hold"):
                differences[side] = (measured[side] - expected[side]) * 1000.0
                verdict(f"{side}/{case}", abs(differences[side]) <= LIMIT_PS,
                        f"{measured[side]:.6f} ns against sign-off {expected[side]:.6f} ns, "
                        f"{differences[side]:+.2f} ps")

            # Every endpoint against the sign-off timing report
            tsv = signoff / "timing" / mode / corner / "sta.tsv"
            if not tsv.is_file() or not ends.is_file():
                verdict(f"endpoints/{case}", False, f"missing {tsv if not tsv.is_file() else ends}")
                largest = None
            else:
                theirs = endpoint_slacks(tsv, signoff_row)
                ours = endpoint_slacks(ends, handoff_row)
                shared = theirs.keys() & ours.keys()
                only = len(theirs.keys() ^ ours.keys())
                largest = max((abs(ours[key] - theirs[key]) * 1000.0 for key in shared), default=0.0)
                verdict(f"endpoints/{case}", only == 0 and shared and largest <= LIMIT_PS,
                        f"{len(shared)} endpoint slacks compared, {only} on one side only, "
                        f"largest difference {largest:.2f} ps")
            rows.append((mode, corner, expected, measured, differences, largest))

    if arguments.table:
        write_table(Path(arguments.table), rows)
    print(f"HANDOFF SDC {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    return 1 if failures else 0


def write_table(path, rows):
    header = ("Mode", "Corner", "Setup, sign-off", "Setup, hand-off", "Diff. (ps)",
              "Hold, sign-off", "Hold, hand-off", "Diff. (ps)", "Endpoints, largest diff. (ps)")
    lines = []
    for mode, corner, expected, measured, differences, largest in rows:
        lines.append((mode, corner,
                      f"{expected['setup']:.4f}", f"{measured['setup']:.4f}", f"{differences['setup']:+.2f}",
                      f"{expected['hold']:.4f}", f"{measured['hold']:.4f}", f"{differences['hold']:+.2f}",
                      "n/a" if largest is None else f"{largest:.2f}"))
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    path.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    sys.exit(main())
