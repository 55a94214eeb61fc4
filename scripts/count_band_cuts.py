#!/usr/bin/env python3
import argparse
import math
import re
import sys


def parse_lef(paths):
    layers = {}
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"TYPE (\w+)", body)
            pitch = re.search(r"^\s*PITCH ([\d.]+)(?: ([\d.]+))?", body, re.M)
            direction = re.search(r"DIRECTION (\w+)", body)
            if kind and kind.group(1) == "ROUTING" and pitch:
                value = float(pitch.group(2) or pitch.group(1)) if direction and \
                    direction.group(1) == "HORIZONTAL" else float(pitch.group(1))
                layers[name] = value
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            macro = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obs": []}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    macro["pins"][pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
            if obs:
                layer = None
                for line in obs.group(1).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        macro["obs"].append((layer, tuple(map(float, words[1:5]))))
            macros[name] = macro
    return layers, macros


def transform(point, size, orient):
    x, y = point
    w, h = size
    return {"N": (x, y), "FS": (x, h - y), "S": (w - x, h - y), "FN": (w - x, y),
            "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x)}[orient]


def parse_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) \
            if place else None
        components[unescape(words[1])] = (words[2], location)

    pins = {}
    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            pins[unescape(words[1])] = (int(place.group(2)) / units, int(place.group(3)) / units)

    nets = []
    for statement in section("NETS").split(";\n"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        terminals = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        nets.append((words[1], [(unescape(a), unescape(b)) for a, b in terminals]))

    vias = {}
    for statement in section("VIAS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        shapes = [(layer, tuple(int(v) / units for v in box)) for layer, *box in re.findall(
            r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) \S+ (\S+).*CUTSPACING (\d+) (\d+)"
                         r".*ENCLOSURE (\d+) (\d+) (\d+) (\d+).*ROWCOL (\d+) (\d+)", statement)
        if rule:
            cut_w, cut_h = int(rule.group(1)), int(rule.group(2))
            space_x, space_y = int(rule.group(5)), int(rule.group(6))
            rows, columns = int(rule.group(11)), int(rule.group(12))
            array_w = columns * cut_w + (columns - 1) * space_x
            array_h = rows * cut_h + (rows - 1) * space_y
            for layer, enclose_x, enclose_y in ((rule.group(3), rule.group(7), rule.group(8)),
                                                (rule.group(4), rule.group(9), rule.group(10))):
                half_w = (array_w / 2 + int(enclose_x)) / units
                half_h = (array_h / 2 + int(enclose_y)) / units
                shapes.append((layer, (-half_w, -half_h, half_w, half_h)))
        vias[words[1]] = shapes

    special = []
    for line in section("SPECIALNETS").splitlines():
        match = re.search(r"(M\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if match:
            layer, width = match.group(1), int(match.group(2)) / units
            x0, y0 = int(match.group(3)) / units, int(match.group(4)) / units
            x1 = x0 if match.group(5) == "*" else int(match.group(5)) / units
            y1 = y0 if match.group(6) == "*" else int(match.group(6)) / units
            special.append((layer, (min(x0, x1) - width / 2, min(y0, y1) - width / 2,
                                    max(x0, x1) + width / 2, max(y0, y1) + width / 2)))
        for x, y, name in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", line):
            for layer, (x0, y0, x1, y1) in vias.get(name, []):
                cx, cy = int(x) / units, int(y) / units
                special.append((layer, (cx + x0, cy + y0, cx + x1, cy + y1)))
    return die, components, pins, nets, special


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(
        description="Count the wires that cross each vertical cut through the top's band against the "
                    "M4 and M6 tracks that the cut leaves them, less the global router's reduction "
                    "(design review, DR-10).")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", default="dca_bank")
    parser.add_argument("--layers", default="M4,M6")
    parser.add_argument("--adjustment", type=float, required=True,
                        help="share of each layer's tracks that the global router takes off")
    parser.add_argument("--step", type=float, default=5.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pitches, macros = parse_lef(args.lef)
    die, components, pins, nets, special = parse_def(args.def_file)
    layers = args.layers.split(",")
    for layer in layers:
        if layer not in pitches:
            sys.exit(f"count_band_cuts: no pitch for {layer} in the LEF files")

    # Band between the partitions
    blocks = []
    for name, (master, location) in components.items():
        if master in macros and location:
            size = macros[master]["size"]
            if location[2] in ("W", "E", "FW", "FE"):
                size = (size[1], size[0])
            blocks.append((name, master, location, size))
    partitions = [b for b in blocks if b[1] == args.partition]
    if len(partitions) != 4:
        sys.exit(f"count_band_cuts: expected four placed {args.partition} instances, found {len(partitions)}")
    middle = (die[1] + die[3]) / 2
    band_low = max(loc[1] + size[1] for _, _, loc, size in partitions if loc[1] + size[1] <= middle)
    band_high = min(loc[1] for _, _, loc, size in partitions if loc[1] >= middle)

    # Terminal positions
    # Cells not yet placed start at the die's middle and then move, a few rounds over, to the mean
    # of the nets they join, so that port registers sit by their pins and the rest between.
    die_middle = (die[0] + die[2]) / 2

    def fixed_position(component, pin):
        if component == "PIN":
            return pins.get(pin, (None, None))[0]
        master, location = components[component]
        if location is None:
            return None
        macro = macros.get(master)
        if macro and pin in macro["pins"]:
            x, _ = transform(macro["pins"][pin], macro["size"], location[2])
            return location[0] + x
        width = macro["size"][0] if macro else 0.0
        return location[0] + width / 2

    estimate = {}
    for name, (master, location) in components.items():
        if location is None:
            estimate[name] = die_middle
    net_fixed = []
    cell_nets = {}
    for index, (name, terminals) in enumerate(nets):
        fixed = [x for x in (fixed_position(c, p) for c, p in terminals) if x is not None]
        net_fixed.append(fixed)
        for component, _ in terminals:
            if component in estimate:
                cell_nets.setdefault(component, []).append(index)
    if estimate:
        for _ in range(30):
            centre = []
            for index, (name, terminals) in enumerate(nets):
                xs = net_fixed[index] + [estimate[c] for c, _ in terminals if c in estimate]
                centre.append(sum(xs) / len(xs) if xs else die_middle)
            for cell, indices in cell_nets.items():
                estimate[cell] = sum(centre[i] for i in indices) / len(indices)

    spans = []
    for index, (name, terminals) in enumerate(nets):
        xs = net_fixed[index] + [estimate[c] for c, _ in terminals if c in estimate]
        if len(xs) > 1:
            spans.append((min(xs), max(xs)))
    unplaced = len(estimate)

    # Tracks along each cut
    blockages = [(layer, box) for layer, box in special if layer in layers]
    for name, master, location, size in blocks:
        if master == args.partition:
            continue
        for layer, rect in macros[master]["obs"]:
            if layer in layers:
                blockages.append((layer, (location[0], location[1], location[0] + size[0],
                                          location[1] + size[1])))

    rows = []
    x = die[0] + args.step / 2
    while x < die[2]:
        demand = sum(1 for low, high in spans if low < x < high)
        tracks = 0.0
        for layer in layers:
            covered = []
            for blocked_layer, (x0, y0, x1, y1) in blockages:
                if blocked_layer == layer and x0 <= x <= x1 and y1 > band_low and y0 < band_high:
                    covered.append((max(y0, band_low), min(y1, band_high)))
            covered.sort()
            blocked, reach = 0.0, band_low
            for y0, y1 in covered:
                if y1 > reach:
                    blocked += y1 - max(y0, reach)
                    reach = y1
            tracks += math.floor((band_high - band_low - blocked) / pitches[layer])
        usable = tracks * (1.0 - args.adjustment)
        rows.append((x, demand, tracks, usable))
        x += args.step

    worst = max(rows, key=lambda row: row[1] / row[3] if row[3] else math.inf)
    stage = (f"floorplan ({unplaced} cells not placed, at the mean of their nets)" if unplaced else "placement")
    with open(args.output, "w") as out:
        out.write(f"band cuts of {args.def_file}\n")
        out.write(f"stage: {stage}\n")
        out.write(f"band: {band_low:.3f} to {band_high:.3f} um ({band_high - band_low:.3f} um), "
                  f"layers {', '.join(layers)}, global-route reduction {args.adjustment:.2f}\n")
        out.write(f"signal nets: {len(spans)}\n\n")
        out.write(f"{'x_um':>8} {'wires':>7} {'tracks':>7} {'usable':>7} {'use_pct':>8}\n")
        for x, demand, tracks, usable in rows:
            out.write(f"{x:8.1f} {demand:7d} {tracks:7.0f} {usable:7.0f} "
                      f"{100.0 * demand / usable if usable else math.inf:8.1f}\n")
        x, demand, tracks, usable = worst
        verdict = "fits" if demand <= usable else "over"
        out.write(f"\nworst cut: x = {x:.1f} um, {demand} wires on {usable:.0f} usable tracks "
                  f"({100.0 * demand / usable:.1f}%), {verdict}\n")
        over = [row for row in rows if row[1] > row[3]]
        out.write(f"cuts over their usable tracks: {len(over)} of {len(rows)}\n")
    print(f"worst cut at x = {x:.1f} um: {demand} wires on {usable:.0f} usable tracks ({verdict}); "
          f"{len(over)} of {len(rows)} cuts over; written to {args.output}")


if __name__ == "__main__":
    main()
