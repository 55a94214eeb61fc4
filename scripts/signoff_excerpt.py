#!/usr/bin/env python3
"""Write a short excerpt of one level's sign-off run for runs/signoff/.

The excerpt holds the run's check lines, the notes on DRC sampling and mutant survivors, the figures
and verdict lines, and the main items of the run's report.json (slack, IR drop, mutants, coverage,
power, size, goals and DRC). It refuses a log without a verdict line, a report without a verdict,
and a report that lacks one of the checks it is asked to quote.

    signoff_excerpt.py --log LOG --report report.json --title TITLE --out FILE [--build-dir DIR ...]
"""
import argparse
import json
import re
import sys

# (check, item) pairs quoted from report.json; a check listed here must be in the report.
ITEMS = [
    ("slack", ["setup/func/SS", "hold/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/FF"]),
    ("ir", ["drop/VDD", "drop/VSS"]),
    ("mutants", ["all", "control"]),
    ("coverage", ["lines", "branches"]),
    ("power", ["total"]),
    ("size", ["cells"]),
    ("goals", None),
    ("drc", ["gds/wires", "gds/cells", "deck"]),
]
CHECK_LINE = re.compile(r"^(PASS|FAIL|N/A|SKIP|ERROR)\s+\S+\s")
NOTE_KEEP = re.compile(r"^\s+note: (survivor|the deck ran|black boxes|\d+ markers)")


def fail(message):
    print(f"signoff_excerpt: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--build-dir", action="append", default=[],
                        help="a path of the build folder, written as build/ in the excerpt")
    args = parser.parse_args()

    lines = []
    verdict = None
    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            if CHECK_LINE.match(line) or NOTE_KEEP.match(line) or line.startswith("figures: "):
                lines.append(line)
            elif line.startswith("SIGNOFF "):
                verdict = line
    if verdict is None:
        fail(f"{args.log} has no SIGNOFF verdict line")
    if not any(CHECK_LINE.match(line) for line in lines):
        fail(f"{args.log} has no check lines")

    with open(args.report) as handle:
        report = json.load(handle)
    for key in ("verdict", "release", "checks"):
        if key not in report:
            fail(f"{args.report} has no '{key}'")
    checks = report["checks"]

    quoted = []
    for check, names in ITEMS:
        if check not in checks:
            fail(f"{args.report} has no check '{check}'")
        items = checks[check].get("items", [])
        if checks[check].get("status") == "n/a" and not items:
            continue
        by_name = {item["name"]: item for item in items}
        for name in names if names is not None else list(by_name):
            if name not in by_name:
                fail(f"{args.report}: check '{check}' has no item '{name}'")
            item = by_name[name]
            quoted.append(f"  {check} {name}: {item['status']}, {item['text']}")

    text_lines = lines + [verdict, ""] + quoted
    for build in args.build_dir:
        text_lines = [line.replace(build.rstrip("/") + "/", "build/") for line in text_lines]
    lines, quoted = text_lines[:len(lines) + 1], text_lines[len(lines) + 2:]

    with open(args.out, "w") as out:
        out.write(f"{args.title}\n")
        out.write("Excerpt of the run's output, written by scripts/signoff_excerpt.py: every check's line,\n")
        out.write("the DRC sampling notes and the mutant survivors.\n\n")
        out.write("\n".join(lines) + "\n\n")
        out.write("Items from the run's report.json:\n")
        out.write("\n".join(quoted) + "\n")
        out.write(f"verdict: {report['verdict']}, release: {report['release']}\n")
    print(f"wrote {args.out}: {len(lines)} lines of the run, {len(quoted)} items of the report")


if __name__ == "__main__":
    main()
