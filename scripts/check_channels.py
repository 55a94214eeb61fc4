#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLANNED_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
# Above this share of the core, placement lost timing in legalization on this kit.
MAX_LAYOUT_UTILIZATION = 65.0
ROW_HEIGHT = 0.27

# OUTLINE
# The die keeps the area set at RTL freeze and is reshaped to about 1.4 to 1, wide side north.
MIN_ASPECT = 1.35
MAX_ASPECT = 1.45
MAX_DIE_AREA = 114348.0

# ORIENTATIONS
# Mirroring about the vertical axis keeps every pin on a track only when all signal pins share one
# vertical layer, so MY and R180 copies are allowed only then.
UNMIRRORED = {"N", "FS"}
MIRRORED = {"FN", "S"}
NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MY90", "FW": "MX90"}
# Edge that the abstract's edge comes to in each orientation
FLIP_Y = {"north": "south", "south": "north", "east": "east", "west": "west"}
FLIP_X = {"north": "north", "south": "south", "east": "west", "west": "east"}
# ASAP7 routing directions, used where no technology LEF is given
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
ORDER = ["N", "FS", "FN", "S"]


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


def lef_pins(paths, macro):
    """Returns {pin: (use, [(layer, x1, y1, x2, y2)])} of one macro, in um."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        body = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
        if body is None:
            continue
        for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
            use = re.search(r"\bUSE (\w+)", match.group(2))
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *(float(v) for v in words[1:5])))
            pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    return pins


def lef_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            direction = re.search(r"DIRECTION (\w+)", match.group(2))
            if direction:
                directions[match.group(1)] = direction.group(1)
    return directions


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


def placed_point(x, y, orient, origin, size):
    """A point of the abstract in die coordinates, for the four orientations without a turn."""
    width, height = size
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return origin[0] + x, origin[1] + y


def on_track(value, grids):
    for start, count, step in grids:
        index = round((value - start) / step)
        if 0 <= index < count and abs(value - start - index * step) < 0.5:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(
        description="Hold the top's floorplan to its outline and partition rules: the die's shape and "
                    "area, each partition inside the die with its pin edge toward the band and its pin "
                    "group toward the channel, its pins on the top's tracks, and the plain channels "
                    "between partitions no wider than the limit and free of rows.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", default="dca_bank")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--min-aspect", type=float, default=MIN_ASPECT)
    parser.add_argument("--max-aspect", type=float, default=MAX_ASPECT)
    parser.add_argument("--max-die-area", type=float, default=MAX_DIE_AREA)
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
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks.setdefault((match.group(5), match.group(1)), set()).add(
            (int(match.group(2)), int(match.group(3)), int(match.group(4))))

    failures = []

    def check(ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            failures.append(item)

    # DIE
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height if height > 0 else 0.0
    check(args.min_aspect <= aspect <= args.max_aspect, "die aspect",
          f"{width:.3f} x {height:.3f} um, {aspect:.3f} to 1 (width over height {args.min_aspect} to {args.max_aspect}, "
          f"wide side north)")
    check(width * height <= args.max_die_area, "die area",
          f"{width * height:,.0f} um2, at most {args.max_die_area:,.0f}")

    # PARTITION PINS
    pins = lef_pins(args.lef, args.partition)
    signal = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    directions = lef_directions(args.lef)
    vertical = {layer for layer, direction in directions.items() if direction == "VERTICAL"} or VERTICAL
    layers = sorted({shape[0] for shapes in signal.values() for shape in shapes})
    one_vertical = len(layers) == 1 and layers[0] in vertical
    check(signal and all(signal.values()), "partition pins",
          f"{len(signal)} signal pins of {args.partition} on {', '.join(layers) or 'no layer'}")
    edges = set()
    for shapes in signal.values():
        for _, x1, y1, x2, y2 in shapes:
            touching = {edge for edge, hit in (("south", y1 <= 1e-6), ("north", y2 >= size[1] - 1e-6),
                                               ("west", x1 <= 1e-6), ("east", x2 >= size[0] - 1e-6)) if hit}
            edges |= touching or {"inside"}
    pin_edge = next(iter(edges)) if len(edges) == 1 else None
    check(pin_edge in ("north", "south", "east", "west"), "partition pin edge",
          f"every signal pin on the {pin_edge} edge" if pin_edge else f"signal pins on edges {sorted(edges)}")
    allowed = UNMIRRORED | MIRRORED if one_vertical else UNMIRRORED
    reason = "pins on one vertical layer" if one_vertical else "pins not on one vertical layer"

    # PARTITION PLACEMENT
    check(len(partitions) == args.count, "placed partitions",
          f"{len(partitions)} of {args.count} {args.partition}")
    middle = (die[1] + die[3]) / 2
    column_middle = sum((box[0] + box[2]) / 2 for _, _, box in partitions) / len(partitions) if partitions else 0.0
    grain = 1.0 / units
    group = [shapes for name, shapes in signal.items() if name != args.clock_pin]
    for name, orient, box in partitions:
        inside = box[0] >= die[0] - grain and box[1] >= die[1] - grain and \
            box[2] <= die[2] + grain and box[3] <= die[3] + grain
        check(inside, f"{name} inside the die", f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})")
        check(orient in allowed, f"{name} orientation",
              f"{NAMES.get(orient, orient)}, allowed {', '.join(NAMES[o] for o in ORDER if o in allowed)} with {reason}")
        if orient not in UNMIRRORED | MIRRORED or not pin_edge:
            continue

        side = "south" if (box[1] + box[3]) / 2 < middle else "north"
        facing = pin_edge
        if orient in ("FS", "S"):
            facing = FLIP_Y[facing]
        if orient in ("FN", "S"):
            facing = FLIP_X[facing]
        toward_band = "north" if side == "south" else "south"
        check(facing == toward_band, f"{name} pin edge",
              f"{facing} edge in the {side} half, the band is to the {toward_band}")

        centres = [placed_point((x1 + x2) / 2, (y1 + y2) / 2, orient, box[:2], size)
                   for shapes in group for _, x1, y1, x2, y2 in shapes]
        if centres:
            group_x = sum(x for x, _ in centres) / len(centres)
            own_x = (box[0] + box[2]) / 2
            inner = (group_x - own_x) * (column_middle - own_x) > 0
            check(inner, f"{name} pin group",
                  f"centred at x = {group_x:.2f} um, {'toward' if inner else 'away from'} the channel at "
                  f"x = {column_middle:.2f} um")

        off_track = []
        for pin, shapes in signal.items():
            for layer, x1, y1, x2, y2 in shapes:
                x, y = placed_point((x1 + x2) / 2, (y1 + y2) / 2, orient, box[:2], size)
                axis, value = ("X", x) if layer in vertical else ("Y", y)
                if (layer, axis) not in tracks:
                    off_track.append(f"{pin} (no {layer} tracks in the DEF)")
                elif not on_track(value * units, tracks[(layer, axis)]):
                    off_track.append(f"{pin} {layer} {axis.lower()} = {value:.4f}")
        check(not off_track, f"{name} pins on tracks",
              f"{len(off_track)} pins off the top's tracks, such as {', '.join(off_track[:3])}" if off_track
              else f"{sum(len(shapes) for shapes in signal.values())} pin shapes on the top's tracks")

    # PLAIN CHANNELS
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
            channel_width = channel[2] - channel[0]
            check(channel_width <= args.max_channel, f"channel between {name} and {other}",
                  f"{channel_width:.3f} um wide, limit {args.max_channel:.1f}")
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
