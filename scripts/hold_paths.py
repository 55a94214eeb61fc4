#!/usr/bin/env python3
"""List the paths of a sign-off hold report (timing/MODE/CORNER/hold.rpt): start, end and slack in ps.

    hold_paths.py REPORT [REPORT ...]
"""
import re
import sys


def paths(path):
    text = open(path).read()
    found = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            sys.exit(f"hold_paths: {path}: a path without start, end or slack")
        found.append((start.group(1), end.group(1), 1000.0 * float(slack.group(1))))
    if not found:
        sys.exit(f"hold_paths: {path}: no path")
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        print(path)
        for start, end, slack in paths(path):
            print(f"  {slack:7.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
