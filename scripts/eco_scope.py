#!/usr/bin/env python3
import argparse
import json
import sys


def fail(message):
    print(f"eco scope: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="JSON report of the equivalence checker")
    parser.add_argument("--status", type=int, required=True, help="exit status of the equivalence checker")
    parser.add_argument("--expect", nargs="*", default=[], help="compare points that may differ")
    args = parser.parse_args()

    # REPORT
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no report from the equivalence checker ({error})")
    try:
        verdict = report["verdict"]
        exit_code = report["exit_code"]
        comparison = report["comparison"]
        designs = report["designs"]
    except (KeyError, TypeError) as error:
        fail(f"report lacks {error}")

    # A pass carries no diagnosis
    diagnosis = report.get("diagnosis") or {}

    # VERDICT
    # Exit 0 is equal and 1 is a proved difference. Any other status is no answer.
    if exit_code != args.status:
        fail(f"report gives exit {exit_code}, the run exited {args.status}")
    if exit_code not in (0, 1):
        fail(f"no answer: {verdict} (exit {exit_code}): {report.get('why', '')}")

    # UNDECIDED POINTS
    undecided = []
    for design in designs:
        points = design["compare_points"]
        for key in ("one_sided", "agreed_open", "open", "broken"):
            if points.get(key, 0):
                undecided.append(f"{design['role']} {key} {points[key]}")
        skipped = sum(points.get("skipped", {}).values())
        if skipped:
            undecided.append(f"{design['role']} skipped {skipped}")
    if diagnosis.get("undecided", 0):
        undecided.append(f"undecided {diagnosis['undecided']}")
    for key in ("open", "unmatched"):
        if diagnosis.get(key):
            undecided.append(f"{key} {len(diagnosis[key])}")
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        undecided.append(f"compared {comparison['compare_points_compared']} of "
                         f"{comparison['compare_points_comparable']}")
    if comparison.get("differences_truncated"):
        undecided.append("list of differences cut short")
    if undecided:
        fail("points left undecided: " + ", ".join(undecided))

    # DIFFERENT POINTS
    found = set()
    for difference in comparison.get("differences", []):
        found.add(difference["golden"])
        if difference["candidate"] != difference["golden"]:
            found.add(difference["candidate"])
    for point in diagnosis.get("failing", []):
        found.add(point["golden"])
    if exit_code == 1 and not found:
        fail("the checker found a difference but names no point")
    expected = set(args.expect)
    unexpected = sorted(found - expected)
    missing = sorted(expected - found)
    if unexpected:
        fail("points that differ beyond the expected ones: " + ", ".join(unexpected))
    if missing:
        fail("expected points that did not differ: " + ", ".join(missing))

    print(f"eco scope: PASS: {comparison['compare_points_compared']} compare points, "
          f"{len(found)} different ({', '.join(sorted(found)) or 'none'}), none undecided")


if __name__ == "__main__":
    main()
