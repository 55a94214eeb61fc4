#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 35.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")

# Taps, fill and decap have no logic and are left out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def masters_of_verilog(path):
    with open_text(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
    for match in VERILOG_INSTANCE.finditer(text):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1)


def masters_of_def(path):
    inside = False
    with open_text(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    yield match.group(2)


def count(path):
    name = path.name.removesuffix(".gz")
    masters = masters_of_def(path) if name.endswith(".def") else masters_of_verilog(path)
    flavours = Counter()
    for master in masters:
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            flavours[FLAVOURS[match.group(1)]] += 1
    return flavours


def share(flavours):
    total = sum(flavours.values())
    return 100.0 * flavours["SLVT"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, per level and over all levels.")
    parser.add_argument("levels", nargs="+", metavar="NAME=FILE[*COPIES]",
                        help="a level's netlist or DEF, and how often the level stands in the chip")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    rows = []
    chip = Counter()
    failed = False
    for level in args.levels:
        name, _, rest = level.partition("=")
        file, _, copies = rest.partition("*")
        path = Path(file)
        if not name or not path.is_file():
            print(f"count_vt: no file for level '{level}'")
            failed = True
            continue
        flavours = count(path)
        if not flavours:
            print(f"count_vt: {path} holds no ASAP7 standard cell")
            failed = True
            continue
        for flavour, number in flavours.items():
            chip[flavour] += number * int(copies or 1)
        rows.append((f"{name} x{int(copies or 1)}", flavours))
        print(f"{name}: {path}")
    rows.append(("all levels", chip))

    print(f"{'level':<16} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    for label, flavours in rows:
        total = sum(flavours.values())
        percent = share(flavours)
        verdict = "FAIL" if percent > args.limit else "ok"
        failed = failed or percent > args.limit
        print(f"{label:<16} {total:>8} {flavours['LVT']:>8} {flavours['RVT']:>8} {flavours['SLVT']:>8} "
              f"{percent:>6.1f}% {verdict}")

    print(f"{'FAIL' if failed else 'PASS'}: SLVT limit {args.limit:.0f}% of cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
