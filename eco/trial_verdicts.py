#!/usr/bin/env python3
# ==============================================================================
# trial_verdicts.py  Sign-off verdicts of the trial against expectations
# ==============================================================================
"""usage: trial_verdicts.py --expect 'FOLDER CHECK pass' --expect 'FOLDER CHECK fail ITEM NAME' ...

Each expectation names a sign-off output folder, one check of its report and
the status wanted. An expected failure must fail on that one item alone, with
NAME in its text. A missing or unread report fails."""

import argparse
import json
import os
import sys


def judge(words):
    if len(words) not in (3, 5) or words[2] not in ("pass", "fail") or (words[2] == "fail") != (len(words) == 5):
        return False, f"unread expectation: {' '.join(words)}"
    folder, check, wanted = words[:3]
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return False, f"{folder}: no report.json"
    try:
        report = json.load(open(path))
        result = report["checks"][check]
        status = result["status"]
        items = result["items"]
    except (ValueError, KeyError, TypeError) as error:
        return False, f"{path}: no status of {check} ({error!r})"

    failed = [item for item in items if item["status"] != "pass"]
    lines = [f"{item['status']:<5} {item['name']}: {item['text']}" for item in failed]
    figures = ", ".join(f"{name} {value}" for name, value in sorted(report.get("figures", {}).items())
                        if name in ("cells_added", "cells_removed", "cells_moved", "nets_rerouted"))
    summary = f"{check} {status.upper()}, {len(items) - len(failed)} of {len(items)} items passed"
    if figures and check == "frozen":
        summary += f" ({figures})"
    if status != wanted:
        return False, f"{folder}: {summary}, {wanted} expected" + "".join(f"\n        {line}" for line in lines)
    if wanted == "fail":
        item, name = words[3:]
        if [entry["name"] for entry in failed] != [item] or name not in failed[0]["text"]:
            return False, f"{folder}: {summary}, only {item} naming {name} expected to fail" + \
                "".join(f"\n        {line}" for line in lines)
    return True, f"{folder}: {summary}, as expected" + "".join(f"\n        {line}" for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", action="append", required=True)
    args = parser.parse_args()

    wrong = 0
    for expectation in args.expect:
        good, text = judge(expectation.split())
        print(f"{'PASS' if good else 'FAIL'}  {text}")
        wrong += not good
    if wrong:
        print(f"TRIAL FAIL: {wrong} of {len(args.expect)} verdicts not as expected")
        sys.exit(1)
    print(f"TRIAL PASS: all {len(args.expect)} verdicts as expected")


if __name__ == "__main__":
    main()
