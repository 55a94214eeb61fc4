#!/usr/bin/env python3
"""Compare the timing checks of a spare-cell stage's start and result.

Reads two reports of flow/spare_check.tcl (the same extraction, views and constraints) and fails
when the result is worse than its start:

- a worst setup or hold slack at any corner more than --tolerance ps below the start's;
- an end under --hold-margin ps of hold that the start did not have under it, or that lies more
  than --tolerance ps below its start.

It prints both figures for each check and the ten worst hold ends of each clock at the fast corner.
A report that lacks a section, holds a line it cannot read or does not end is an error.
"""
import argparse
import re
import sys


def read_report(path):
    figures = {}
    under = None
    under_lines = []
    worst_ten = []
    section = None
    ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("database ") or line.startswith("parasitics "):
                continue
            match = re.fullmatch(r"worst (max|min) (\S+) (-?[0-9.]+)", line)
            if match:
                figures[(match.group(1), match.group(2))] = float(match.group(3))
                continue
            match = re.fullmatch(r"hold ends under ([0-9.]+) ps: ([0-9]+)", line)
            if match:
                under = int(match.group(2))
                section = "under"
                continue
            if re.fullmatch(r"worst ten hold ends of each clock at \S+:", line):
                section = "ten"
                continue
            if line == "end of report":
                ended = True
                continue
            match = re.fullmatch(r"  (\S+) (-?[0-9.]+) (.*)", line)
            if match and section == "under":
                under_lines.append((match.group(1), float(match.group(2)), match.group(3)))
                continue
            if match and section == "ten":
                worst_ten.append((match.group(1), float(match.group(2)), match.group(3)))
                continue
            raise SystemExit(f"{path}:{number}: line not read: {line!r}")
    if not ended:
        raise SystemExit(f"{path}: the report does not end")
    if not figures or under is None or not worst_ten:
        raise SystemExit(f"{path}: a section is missing (slacks, hold ends under the margin or worst ten)")
    if under != len(under_lines):
        raise SystemExit(f"{path}: {under} hold ends under the margin announced, {len(under_lines)} listed")
    return figures, under, under_lines, worst_ten


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps a worst slack may lose")
    parser.add_argument("--hold-margin", type=float, default=5.0, help="ps of the flow's hold margin")
    args = parser.parse_args()

    start, start_under, start_lines, start_ten = read_report(args.start)
    result, result_under, result_lines, result_ten = read_report(args.result)
    if set(start) != set(result):
        raise SystemExit("the two reports give different checks or corners")

    failures = []
    print(f"{'check':<14}{'start':>10}{'result':>10}{'change':>10}")
    for key in sorted(start):
        before, after = start[key], result[key]
        label = f"{'setup' if key[0] == 'max' else 'hold'} {key[1]}"
        print(f"{label:<14}{before:>10.1f}{after:>10.1f}{after - before:>+10.1f}")
        if after < before - args.tolerance:
            failures.append(f"{label} {after:.1f} ps, {before - after:.1f} ps below the start's {before:.1f}")
    print(f"hold ends under {args.hold_margin:g} ps: start {start_under}, result {result_under}")
    start_worst = {}
    for pin, slack, _ in start_lines:
        start_worst[pin] = min(slack, start_worst.get(pin, slack))
    for pin, slack, rest in result_lines:
        before = start_worst.get(pin)
        verdict = "new" if before is None else f"start {before:.1f}"
        print(f"  {pin} {slack:.1f} {rest} ({verdict})")
        if before is None or slack < before - args.tolerance:
            failures.append(f"hold end {pin} {slack:.1f} ps, under the margin, {verdict}")
    print("ten worst hold ends of each clock at the fast corner, start | result:")
    for index in range(max(len(start_ten), len(result_ten))):
        left = start_ten[index] if index < len(start_ten) else ("", 0.0, "")
        right = result_ten[index] if index < len(result_ten) else ("", 0.0, "")
        print(f"  {left[0]:<44}{left[1]:>7.1f} | {right[0]:<44}{right[1]:>7.1f}")
    if failures:
        for failure in failures:
            print(f"spare timing FAIL: {failure}")
        return 1
    print(f"spare timing PASS: no worst slack lost more than {args.tolerance:g} ps, and every hold end under "
          f"{args.hold_margin:g} ps was there in the start within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
