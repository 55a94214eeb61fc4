#!/usr/bin/env python3
import argparse
import re
import sys

# Orientation that turns the abstract's north pin edge toward the band
FACING_BAND = {"south": "N", "north": "FS"}


def lef_sizes(paths, names):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if match.group(1) in names:
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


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
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    size = lef_sizes(args.lef, {args.partition}).get(args.partition)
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
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + count_y * max(step_y, 1)) / units))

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

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
