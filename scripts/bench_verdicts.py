#!/usr/bin/env python3
"""Judges the bench's run logs: the named test groups must fail and every other run must pass."""
import argparse
import json
import re
import sys
from pathlib import Path


def verdict(log):
    text = log.read_text(errors="replace")
    if re.search(r"^BENCH FAIL", text, re.M):
        return "fail"
    if re.search(r"^BENCH PASS\s*$", text, re.M):
        return "pass"
    return "no verdict"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--fail", nargs="+", required=True, help="test groups that must fail")
    args = parser.parse_args()

    runs = json.loads(args.design.read_text())["bench"]["plusargs"]
    problems = []
    for run in runs:
        test = re.search(r"\+test=(\S+)", run).group(1)
        seed = re.search(r"\+seed=(\S+)", run).group(1)
        log = args.logs / f"run.test={test},seed={seed}.log"
        if not log.is_file():
            problems.append(f"{run}: no log")
            print(f"MISSING {run}")
            continue
        found = verdict(log)
        wanted = "fail" if test in args.fail else "pass"
        print(f"{found.upper():10} {run} (must {wanted})")
        if found == "fail":
            first = re.search(r"^BENCH FAIL \[.*$", log.read_text(errors="replace"), re.M)
            if first:
                print(f"           {first.group(0)[:200]}")
        if found != wanted:
            problems.append(f"{run}: {found}, must {wanted}")
    for test in args.fail:
        if not any(f"+test={test} " in run + " " for run in runs):
            problems.append(f"{test}: not among the bench's runs")
    if problems:
        for line in problems:
            print(f"FAIL: {line}")
        return 1
    print(f"PASS: {len(args.fail)} runs fail as they must and the other {len(runs) - len(args.fail)} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
