#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
DATA_MACRO = "fakeram_256x64"
TAG_MACRO = "fakeram7_64x256"

# DFFHQN flops become SDFH scan flops of the same drive after the floorplan.
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)


def lef_sizes(files):
    sizes = {}
    for file in files:
        text = Path(file).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_masters(file):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(file).read_text(), flags=re.S)
    return Counter(m.group(1) for m in INSTANCE.finditer(text)
                   if m.group(1) not in ("module", "input", "output", "inout", "wire", "assign"))


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description="Derives the partition outline from the netlist and the floorplan rules.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="cells and macros over the core, percent")
    parser.add_argument("--channel", type=float, required=True, help="pin channel between facing data macros, um")
    parser.add_argument("--pair-gap", type=float, required=True, help="gap between the backs of two pairs, um")
    parser.add_argument("--edge-gap", type=float, required=True, help="gap between macros and the core edge, um")
    parser.add_argument("--band", type=float, required=True,
                        help="least height between the data macros and the tag macro, for the output register, um")
    parser.add_argument("--margin", type=float, required=True, help="die edge to core edge, um")
    parser.add_argument("--out", required=True, help="make fragment with CORE_AREA and DIE_AREA")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    missing = sorted(m for m in masters if m not in sizes and re.sub(r"_ASAP7_75t_\w+$", "", m) not in SCAN_TWIN)
    if missing:
        print(f"outline: no LEF size for {', '.join(missing)}")
        return 1

    # CELL AND MACRO AREA
    cell_area = 0.0
    macro_area = 0.0
    for master, number in masters.items():
        base, _, flavour = master.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            master = f"{SCAN_TWIN[base]}_ASAP7_75t_{flavour}"
        width, height = sizes[master]
        if flavour:
            cell_area += number * width * height
        else:
            macro_area += number * width * height
    if masters[DATA_MACRO] != 8 or masters[TAG_MACRO] != 1:
        print(f"outline: expected 8 {DATA_MACRO} and 1 {TAG_MACRO}, found {masters[DATA_MACRO]} and {masters[TAG_MACRO]}")
        return 1

    # CORE WIDTH FROM THE DATA MACRO ROW
    data_width, data_height = sizes[DATA_MACRO]
    tag_width, tag_height = sizes[TAG_MACRO]
    row_width = 8 * data_width + 4 * args.channel + 3 * args.pair_gap + 2 * args.edge_gap
    core_width = snap_up(row_width, SITE_WIDTH)

    # CORE HEIGHT FROM THE UTILIZATION
    core_area = (cell_area + macro_area) / (args.utilization / 100.0)
    stack_height = data_height + args.band + tag_height + 2 * args.edge_gap
    core_height = snap_up(max(core_area / core_width, stack_height), ROW_HEIGHT)
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)

    x0 = y0 = args.margin
    x1 = x0 + core_width
    y1 = y0 + core_height
    die = (0.0, 0.0, x1 + args.margin, y1 + args.margin)

    with open(args.out, "w") as out:
        out.write(f"export CORE_AREA = {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
        out.write(f"export DIE_AREA = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n")
        out.write(f"export BANK_CELL_AREA = {cell_area:.1f}\n")
        out.write(f"export BANK_MACRO_AREA = {macro_area:.1f}\n")

    print(f"cells with scan flops  {cell_area:10.1f} um2 ({sum(n for m, n in masters.items() if '_ASAP7_75t_' in m)} cells)")
    print(f"macros                 {macro_area:10.1f} um2")
    print(f"data macro row         {row_width:10.2f} um")
    print(f"macro stack            {stack_height:10.2f} um")
    print(f"core                   {core_width:10.3f} x {core_height:.3f} um at {utilization:.1f}% utilization")
    print(f"die                    {die[2]:10.3f} x {die[3]:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
