#!/usr/bin/env python3
import argparse
import re
import sys

# Orientation that turns the abstract's north pin edge toward the band
FACING_BAND = {"south": "N", "north": "FS"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLANNED_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
# Above this share of the core, placement lost timing in legalization on this kit.
MAX_LAYOUT_UTILIZATION = 65.0
ROW_HEIGHT = 0.27


def lef_sizes(paths, names=None):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if names is None or match.group(1) in names:
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def make_variables(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def components(text, units):
    """Yields (name, master, x, y) of every placed component of a DEF."""
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit("check_channels: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            yield match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units
        elif entry.strip():
            sys.exit(f"check_channels: unplaced or unread component: {entry.strip()[:80]}")


def area_of(masters, sizes):
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        sys.exit(f"check_channels: no LEF size for {', '.join(missing[:5])}")
    return sum(sizes[master][0] * sizes[master][1] for master in masters)


def main():
    parser = argparse.ArgumentParser(
        description="Hold the top's floorplan to its partition rules: each partition inside the die "
                    "and facing the band with its pin edge, and the plain channels between partitions "
                    "no wider than the limit and free of rows.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", default="dca_bank")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--partition-def", help="the partition's placed or final DEF; with it, the partition's and "
                        "the band's utilization are checked too, and every --lef of the cells is needed")
    parser.add_argument("--partition-outline", help="the partition's derived outline (outline.mk)")
    parser.add_argument("--planned-utilization", type=float, default=PLANNED_UTILIZATION)
    parser.add_argument("--max-utilization", type=float, default=MAX_LAYOUT_UTILIZATION)
    args = parser.parse_args()
    sizes = lef_sizes(args.lef)

    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    size = sizes.get(args.partition)
    if size is None:
        sys.exit(f"check_channels: no LEF macro {args.partition}")

    partitions = []
    pattern = rf"^\s*- (\S+) {re.escape(args.partition)}\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(pattern, text, re.M):
        name, x, y, orient = match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, \
            match.group(4)
        width, height = (size[1], size[0]) if orient in ("W", "E", "FW", "FE") else size
        partitions.append((name, orient, (x, y, x + width, y + height)))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        height = count_y * step_y if count_y > 1 else ROW_HEIGHT * units
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + height) / units))

    failures = []

    def check(ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            failures.append(item)

    check(len(partitions) == args.count, "placed partitions",
          f"{len(partitions)} of {args.count} {args.partition}")

    middle = (die[1] + die[3]) / 2
    grain = 1.0 / units
    for name, orient, box in partitions:
        inside = box[0] >= die[0] - grain and box[1] >= die[1] - grain and \
            box[2] <= die[2] + grain and box[3] <= die[3] + grain
        check(inside, f"{name} inside the die", f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})")
        side = "south" if (box[1] + box[3]) / 2 < middle else "north"
        check(orient == FACING_BAND[side], f"{name} orientation",
              f"{orient} in the {side} half, {FACING_BAND[side]} faces the band")

    for index, (name, _, box) in enumerate(partitions):
        for other, _, other_box in partitions[index + 1:]:
            overlap = box[0] < other_box[2] and other_box[0] < box[2] and \
                box[1] < other_box[3] and other_box[1] < box[3]
            if overlap:
                check(False, f"{name} and {other} apart", "the outlines overlap")
                continue
            same_row = min(box[3], other_box[3]) - max(box[1], other_box[1]) > 0
            if not same_row:
                continue
            left, right = (box, other_box) if box[0] < other_box[0] else (other_box, box)
            channel = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
            width = channel[2] - channel[0]
            check(width <= args.max_channel, f"channel between {name} and {other}",
                  f"{width:.3f} um wide, limit {args.max_channel:.1f}")
            crowded = [row for row in rows if row[0] < channel[2] and channel[0] < row[2]
                       and row[1] < channel[3] and channel[1] < row[3]]
            check(not crowded, f"channel between {name} and {other} is plain",
                  f"{len(crowded)} placement rows in it")

    if args.partition_def:
        if not args.partition_outline:
            sys.exit("check_channels: --partition-def needs --partition-outline")
        # PARTITION UTILIZATION
        # The outline may be larger than the planned utilization asks where the macro stack sets its
        # height, but never smaller.
        outline = make_variables(args.partition_outline)
        core = [float(v) for v in outline["CORE_AREA"].split()]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        start = 100.0 * (float(outline["BANK_CELL_AREA"]) + float(outline["BANK_MACRO_AREA"])) / core_area
        check(start <= args.planned_utilization + UTILIZATION_TOLERANCE, "partition utilization at the outline",
              f"{start:.1f}% from the synthesized cells and macros, planned {args.planned_utilization:.0f}%")
        with open(args.partition_def) as handle:
            partition_text = handle.read()
        partition_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", partition_text).group(1))
        masters = [master for _, master, _, _ in components(partition_text, partition_units)
                   if not PHYSICAL.match(master)]
        used = 100.0 * area_of(masters, sizes) / core_area
        check(used <= args.max_utilization, "partition utilization in the layout",
              f"{used:.1f}% of {len(masters)} cells and macros in {args.partition_def}, limit {args.max_utilization:.0f}%")

        # BAND UTILIZATION
        # The band lies between the partition rows across the whole die, and its rows stop at the merge
        # macros, so the band's cells are set against its row area.
        south = [box for _, _, box in partitions if (box[1] + box[3]) / 2 < middle]
        north = [box for _, _, box in partitions if (box[1] + box[3]) / 2 >= middle]
        if south and north:
            band = (die[0], max(box[3] for box in south), die[2], min(box[1] for box in north))
            row_area = sum((min(row[2], band[2]) - max(row[0], band[0])) * (min(row[3], band[3]) - max(row[1], band[1]))
                           for row in rows if row[0] < band[2] and band[0] < row[2] and row[1] < band[3] and band[1] < row[3])
            band_masters = [master for _, master, x, y in components(text, units)
                            if band[1] <= y < band[3] and "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
            band_used = 100.0 * area_of(band_masters, sizes) / row_area if row_area else 100.0
            check(band_used <= args.max_utilization, "band utilization",
                  f"{band_used:.1f}% of {row_area:.0f} um2 of rows by {len(band_masters)} cells, "
                  f"band {band[3] - band[1]:.2f} um high, limit {args.max_utilization:.0f}%")
        else:
            check(False, "band utilization", "no partition row on one side of the band")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
