#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# POWER FEED"
END = "# END OF POWER FEED"


def strap_pins(def_text, net, layer):
    """Rectangles (um) of a supply net's block pins on one layer, placed."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.M | re.S).group(1)
    rectangles = []
    for pin in re.findall(r"^\s*- (\S+ \+ NET (\S+) .*?;)", pins, re.M | re.S):
        text, name = pin
        if name != net:
            continue
        for port in text.split("+ PORT")[1:]:
            x, y, orientation = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port).groups()
            if orientation != "N":
                sys.exit(f"via_sites: {net} pin placed {orientation}, only N is handled")
            for shape_layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if shape_layer == layer:
                    rectangles.append(tuple((int(x) + int(value)) / units if i % 2 == 0 else (int(y) + int(value)) / units
                                            for i, value in enumerate((x0, y0, x1, y1))))
    return rectangles


def sites(rectangles, pitch, first):
    """Points at a regular pitch along each upright strap, on the strap's centre line."""
    points = []
    for x0, y0, x1, y1 in sorted(rectangles):
        x = round((x0 + x1) / 2, 4)
        y = first
        while y < y0:
            y += pitch
        while y <= y1:
            points.append((x, round(y, 4)))
            y += pitch
    return points


def main():
    parser = argparse.ArgumentParser(description="Writes the partition's IR feed points at the top's via sites.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of the top's straps that land on the pins, um")
    parser.add_argument("--first", nargs="+", required=True, metavar="NET=Y",
                        help="y of the first via site of each net, um, in the partition's own frame")
    parser.add_argument("--config", required=True, help="sign-off configuration whose [power.sources] is rewritten")
    args = parser.parse_args()

    def_text = Path(args.def_file).read_text()
    lines = [BEGIN,
             "# The partition is fed only at the via sites of the top's straps on its M5 pins, so that the",
             "# drop along its own straps counts in its share. Written by flow/dca_bank/via_sites.py.",
             "[power.sources]"]
    for entry in args.first:
        net, first = entry.split("=")
        points = sites(strap_pins(def_text, net, args.layer), args.pitch, float(first))
        if not points:
            sys.exit(f"via_sites: no {args.layer} pin of {net} in {args.def_file}")
        lines.append(f"{net} = [")
        lines.extend(f'    ["{args.layer}", {x}, {y}],' for x, y in points)
        lines.append("]")
        print(f"{net}: {len(points)} via sites on {args.layer}")
    lines.append(END)

    config = Path(args.config)
    text = config.read_text()
    block = "\n".join(lines) + "\n"
    if BEGIN in text:
        text = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", lambda match: block, text, flags=re.S)
    else:
        text = text.rstrip("\n") + "\n\n" + block
    config.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
