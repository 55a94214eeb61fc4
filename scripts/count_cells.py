#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from count_vt import count, masters_of_def, masters_of_verilog

PLANNED_CELLS = 112000
PLANNED_MACROS = 45
# The plan's figure is an estimate, held to within a tenth.
TOLERANCE_PCT = 10.0


def macros(path):
    name = path.name.removesuffix(".gz")
    masters = masters_of_def(path) if name.endswith(".def") else masters_of_verilog(path)
    return sum(1 for master in masters if master.startswith("fake"))


def main():
    parser = argparse.ArgumentParser(description="Placed standard cells and SRAM macros over all levels.")
    parser.add_argument("levels", nargs="+", metavar="NAME=FILE[*COPIES]",
                        help="a level's placed or final netlist or DEF, and how often the level stands in the chip")
    parser.add_argument("--planned", type=int, default=PLANNED_CELLS)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT, help="largest deviation in percent")
    parser.add_argument("--macros", type=int, default=PLANNED_MACROS)
    args = parser.parse_args()

    failed = False
    total_cells = 0
    total_macros = 0
    for level in args.levels:
        name, _, rest = level.partition("=")
        file, _, copies = rest.partition("*")
        copies = int(copies or 1)
        path = Path(file)
        if not name or not path.is_file():
            print(f"{level}: no such file FAIL")
            failed = True
            continue
        cells = sum(count(path).values())
        level_macros = macros(path)
        if not cells:
            print(f"{name}: {path} holds no ASAP7 standard cell FAIL")
            failed = True
            continue
        print(f"{name} x{copies}: {cells} cells and {level_macros} macros each, from {path}")
        total_cells += cells * copies
        total_macros += level_macros * copies

    deviation = 100.0 * (total_cells - args.planned) / args.planned
    cells_ok = abs(deviation) <= args.tolerance
    macros_ok = total_macros == args.macros
    print(f"all levels: {total_cells} cells, {deviation:+.1f}% against the planned {args.planned}, "
          f"tolerance {args.tolerance:.0f}% {'PASS' if cells_ok else 'FAIL'}")
    print(f"all levels: {total_macros} SRAM macros, planned {args.macros} {'PASS' if macros_ok else 'FAIL'}")
    failed = failed or not cells_ok or not macros_ok
    print(f"{'FAIL' if failed else 'PASS'}: placed cells over all levels")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
