#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import re

from count_vt import CELL, DEF_COMPONENT, PHYSICAL, VERILOG_INSTANCE, count, masters_of_def, masters_of_verilog, open_text

PLANNED_MACROS = 45
# The plan is an estimate, and each level is held to it within a tenth.
TOLERANCE_PCT = 10.0

# PLACED-CELL PLAN
# Each level's placed standard cells are its synthesized cells, its port and scan cells, its
# repeaters at the slow corner, its clock buffers and its hold buffers. The inputs are counts from
# synthesis and the floorplan and rates measured on the layouts, as derived in the plan.
SINKS_PER_LEAF = 20                    # clock sinks a leaf buffer takes, measured on both trees
TREE_FACTOR = 1.25                     # clock buffers for each leaf buffer, levels above included

LEVELS = {
    "dca_bank": {
        "synthesized": 10708,
        "port_cells": {"port buffers": 1149, "tie cells": 119, "scan-out buffers": 2},
        "fanout_buffers": 1705,         # trees of 8 loads on the synthesized nets, scan_en included
        "long_wire_repeaters": 124,     # one for each 150 um of the nets longer than that
        "clock_sinks": {"clk": 3760},
        "sram_clock_buffers": 18,
        "trunk_buffers": 0,
        # hold cells: (count, cells each) for what the clock schedule and the scan order leave short
        "hold": {"SRAM inputs": (8 * 74 + 264, 0.32), "steps between leaves": (211, 0.22)},
    },
    "dca_top": {
        "synthesized": 51581,
        "port_cells": {"input buffers": 290, "lockup latches": 8, "scan-out buffers": 12, "tie cells": 41},
        "fanout_buffers": 10480,        # trees of 8 loads on the synthesized nets, scan_en included
        "long_wire_repeaters": 212,     # one for each 150 um of the nets longer than that
        "clock_sinks": {"clk": 11562, "ring_clk": 269},
        "sram_clock_buffers": 18,
        "trunk_buffers": 19,
        "hold": {"SRAM inputs": (9 * 142, 0.05), "AXI and CXL input bits": (1317, 0.94)},
    },
}


def plan_of(inputs):
    """Returns the terms of a level's planned placed cells."""
    clock = sum(TREE_FACTOR * math.ceil(sinks / SINKS_PER_LEAF) for sinks in inputs["clock_sinks"].values())
    return {
        "synthesized": inputs["synthesized"],
        "port and scan": sum(inputs["port_cells"].values()),
        "repeaters": inputs["fanout_buffers"] + inputs["long_wire_repeaters"],
        "clock": round(clock) + inputs["sram_clock_buffers"] + inputs["trunk_buffers"],
        "hold": round(sum(count * rate for count, rate in inputs["hold"].values())),
    }


def macros(path):
    name = path.name.removesuffix(".gz")
    masters = masters_of_def(path) if name.endswith(".def") else masters_of_verilog(path)
    return sum(1 for master in masters if master.startswith("fake"))


def spare_cells(path, prefix):
    """Standard cells whose instance name starts with the spare prefix."""
    name = path.name.removesuffix(".gz")
    found = 0
    with open_text(path) as stream:
        if name.endswith(".def"):
            inside = False
            for line in stream:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = DEF_COMPONENT.match(line)
                    if match and match.group(1).startswith(prefix) and CELL.search(match.group(2)) \
                            and not PHYSICAL.match(match.group(2)):
                        found += 1
        else:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
            for match in VERILOG_INSTANCE.finditer(text):
                instance = match.group(2).lstrip("\\")
                if CELL.search(match.group(1)) and not PHYSICAL.match(match.group(1)) and instance.startswith(prefix):
                    found += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Placed standard cells of each level against its planned count, "
                                     "and SRAM macros over all levels.")
    parser.add_argument("levels", nargs="+", metavar="NAME=FILE[*COPIES]",
                        help="a level's placed or final netlist or DEF, and how often the level stands in the chip")
    parser.add_argument("--plan", action="append", default=[], metavar="NAME=CELLS",
                        help="a planned count that replaces the derived one of a level")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT, help="largest deviation in percent")
    parser.add_argument("--macros", type=int, default=PLANNED_MACROS)
    parser.add_argument("--spare-prefix", default="", help="spare cells, counted apart from the functional cells")
    args = parser.parse_args()

    planned = {}
    for name, inputs in LEVELS.items():
        terms = plan_of(inputs)
        planned[name] = sum(terms.values())
        print(f"{name} plan: " + " + ".join(f"{value:,} {term}" for term, value in terms.items())
              + f" = {planned[name]:,}")
    for item in args.plan:
        name, _, cells = item.partition("=")
        planned[name] = int(cells)
        print(f"{name} plan: {planned[name]:,} given on the command line")

    failed = False
    total_cells = 0
    total_spare = 0
    total_planned = 0
    total_macros = 0
    for level in args.levels:
        name, _, rest = level.partition("=")
        file, _, copies = rest.partition("*")
        copies = int(copies or 1)
        path = Path(file)
        if not name or not path.is_file():
            print(f"FAIL {level}: no such file")
            failed = True
            continue
        if name not in planned:
            print(f"FAIL {name}: no plan for this level")
            failed = True
            continue
        placed = sum(count(path).values())
        spare = spare_cells(path, args.spare_prefix) if args.spare_prefix else 0
        cells = placed - spare
        if not cells:
            print(f"FAIL {name}: {path} holds no ASAP7 standard cell")
            failed = True
            continue
        level_macros = macros(path)
        deviation = 100.0 * (cells - planned[name]) / planned[name]
        ok = abs(deviation) <= args.tolerance
        failed = failed or not ok
        spare_text = f" and {spare:,} spare ({placed:,} placed)" if args.spare_prefix else ""
        print(f"{'PASS' if ok else 'FAIL'} {name}: {cells:,} functional cells{spare_text} and {level_macros} macros a copy "
              f"from {path}, {deviation:+.1f}% against the planned {planned[name]:,} (tolerance {args.tolerance:.0f}%), x{copies}")
        total_cells += cells * copies
        total_spare += spare * copies
        total_planned += planned[name] * copies
        total_macros += level_macros * copies

    if total_planned:
        deviation = 100.0 * (total_cells - total_planned) / total_planned
        ok = abs(deviation) <= args.tolerance
        failed = failed or not ok
        spare_text = f" and {total_spare:,} spare ({total_cells + total_spare:,} placed)" if args.spare_prefix else ""
        print(f"{'PASS' if ok else 'FAIL'} all levels: {total_cells:,} functional cells{spare_text}, {deviation:+.1f}% "
              f"against the planned {total_planned:,}")
    macros_ok = total_macros == args.macros
    failed = failed or not macros_ok
    print(f"{'PASS' if macros_ok else 'FAIL'} macros: {total_macros} SRAM macros over all levels, planned {args.macros}")
    print(f"{'FAIL' if failed else 'PASS'}: placed cells of each level against the plan")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
