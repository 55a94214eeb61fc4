#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DATA_MACRO = "fakeram_256x64"
TAG_MACRO = "fakeram7_64x256"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# DEF orientations without a turn. The kit's macro pins lie on M4 along one edge and must stay on M4 tracks.
UPRIGHT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MAX_PLACED_UTILIZATION = 65.0
UTILIZATION_TOLERANCE = 1.0
PIN_GROUP_SHARE = 0.4
CLOCK_PIN_TOLERANCE = 5.0
# Every pin on one vertical layer, so that a copy mirrored about its vertical axis keeps them on tracks
PIN_LAYER = "M3"
ROW_HEIGHT = 0.27


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, name, detail):
        (self.passes if condition else self.failures).append(f"{name}: {detail}")
        return condition


def make_variables(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def lef_sizes(folder):
    sizes = {}
    for path in Path(folder).glob("*.lef"):
        text = path.read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def lef_outputs(folders):
    outputs = {}
    for folder in folders:
        for path in Path(folder).glob("*.lef"):
            macro = pin = None
            for line in path.read_text(errors="replace").splitlines():
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                    outputs[macro].add(pin)
    return outputs


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")] if match else []

    components = []
    for entry in section("COMPONENTS"):
        head = entry.split()
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        components.append({
            "name": head[1], "master": head[2],
            "x": float(placed.group(1)) / units if placed else None,
            "y": float(placed.group(2)) / units if placed else None,
            "orient": placed.group(3) if placed else None,
        })

    pins = []
    for entry in section("PINS"):
        name = entry.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        pins.append({
            "name": name, "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(1)) / units if placed else None,
            "y": float(placed.group(2)) / units if placed else None,
        })

    special = section("SPECIALNETS")
    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d|Pad)\b", " ".join(special)))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", " ".join(section("NETS"))))
    strap_widths = set(float(w) / units for w in re.findall(r"(?:ROUTED|NEW)\s+M5\s+(\d+)\s+\+\s+SHAPE\s+STRIPE", " ".join(special)))
    nets = {}
    for entry in section("NETS"):
        name = entry.split()[1]
        connections = entry.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return {"die": die, "components": components, "pins": pins, "special_layers": special_layers,
            "signal_layers": signal_layers, "strap_widths": strap_widths, "nets": nets}


def scan_membership(check, layout, outputs, chains_text, prefix):
    """Spare flops by their prefix, and every other scan flop on a chain: its SI driven by a cell or port."""
    cells = {c["name"]: c["master"] for c in layout["components"]}
    scan = [name for name, master in cells.items() if master.startswith("SDFH")]
    spare = [name for name in scan if prefix and name.startswith(prefix)]
    functional = [name for name in scan if not (prefix and name.startswith(prefix))]
    si_net = {}
    drivers = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                drivers.setdefault(net, []).append(f"port {pin}")
            elif pin == "SI" and inst in cells:
                si_net[inst] = net
            elif inst in cells and pin in outputs.get(cells[inst], ()):
                drivers.setdefault(net, []).append(inst)

    def held_by(name):
        net = si_net.get(name)
        return [] if net is None else drivers.get(net, [])

    off_chain = [name for name in functional
                 if not [d for d in held_by(name) if d.startswith("port ") or not cells[d].startswith("TIE")]]
    check.expect(functional and not off_chain, "scan membership",
                 f"{len(functional)} scan flops, each SI driven by a cell or port" if not off_chain
                 else f"{len(off_chain)} scan flops on no chain, such as {off_chain[:3]}")
    if prefix:
        tied = [name for name in spare
                if held_by(name) and all(d.startswith(prefix) and cells[d].startswith("TIE") for d in held_by(name))]
        check.expect(len(tied) == len(spare), "spare flops",
                     f"{len(spare)} flops of prefix {prefix} on no chain, each SI tied in its cluster"
                     if len(tied) == len(spare) else f"{len(spare) - len(tied)} of {len(spare)} spare flops not tied by a spare tie cell")
    lengths = [int(n) for n in re.findall(r"^chain \d+: \w+, (\d+) (?:top )?flops", chains_text, re.M)]
    return functional, lengths


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def main():
    parser = argparse.ArgumentParser(description="Holds the placed bank and the flow's settings to the floorplan and scan rules.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", help="the flow's config.mk")
    parser.add_argument("--floorplan", help="the floorplan rules (floorplan.mk)")
    parser.add_argument("--outline", help="the derived outline (outline.mk)")
    parser.add_argument("--lef-dir", required=True, help="LEF folder of the platform copy")
    parser.add_argument("--chains", required=True, help="scan chain report of the flow")
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare cells, whose flops are on no chain")
    parser.add_argument("--scan-only", action="store_true", help="only the scan rules, for a level other than the bank")
    args = parser.parse_args()

    check = Check()
    if args.scan_only:
        layout = read_def(args.def_file)
        chains = Path(args.chains).read_text() if Path(args.chains).is_file() else ""
        functional, lengths = scan_membership(check, layout, lef_outputs([args.lef_dir]), chains, args.spare_prefix)
        check.expect(lengths and sum(lengths) == len(functional), "scan chains",
                     f"{len(lengths)} chains of {sum(lengths)} flops for {len(functional)} scan flops")
        return report(check)
    if not (args.config and args.floorplan and args.outline):
        parser.error("--config, --floorplan and --outline are needed unless --scan-only")
    config = make_variables(args.config)
    rules = make_variables(args.floorplan)
    outline = make_variables(args.outline)
    sizes = lef_sizes(args.lef_dir)
    layout = read_def(args.def_file)
    die = layout["die"]
    core = [float(v) for v in outline["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    components = layout["components"]
    unplaced = [c["name"] for c in components if c["x"] is None]
    check.expect(not unplaced, "placement", f"{len(unplaced)} unplaced instances" if unplaced else "every instance placed")
    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    if not check.expect(not unknown, "masters", f"no LEF for {', '.join(unknown[:5])}" if unknown else "every master has a LEF"):
        return report(check)
    macros = [c for c in components if c["master"] in (DATA_MACRO, TAG_MACRO)]
    cells = [c for c in components if c not in macros]
    data = sorted((c for c in macros if c["master"] == DATA_MACRO), key=lambda c: c["x"])
    tags = [c for c in macros if c["master"] == TAG_MACRO]

    # UTILIZATION
    # The core is as high as the target utilization asks, or as the macro stack needs where that is more.
    target = float(rules["BANK_UTILIZATION"])
    planned = 100.0 * (float(outline["BANK_CELL_AREA"]) + float(outline["BANK_MACRO_AREA"])) / core_area
    stack = (sizes[DATA_MACRO][1] + float(rules["BANK_REGISTER_BAND"]) + sizes[TAG_MACRO][1]
             + 2 * float(rules["BANK_EDGE_GAP"]))
    bound_by_stack = core[3] - core[1] - stack < ROW_HEIGHT + 1e-6
    check.expect(abs(planned - target) <= UTILIZATION_TOLERANCE or (planned < target and bound_by_stack), "outline",
                 f"synthesized cells and macros fill {planned:.1f}% of the core, target {target:.0f}%"
                 + (", the macro stack sets the height" if bound_by_stack else ""))
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells if not PHYSICAL.match(c["master"]))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    placed = 100.0 * (cell_area + macro_area) / core_area
    check.expect(placed <= MAX_PLACED_UTILIZATION, "utilization",
                 f"{placed:.1f}% after placement, at most {MAX_PLACED_UTILIZATION:.0f}%")
    inside = all(core[0] - 1e-6 <= b[0] and b[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= b[1] and b[3] <= core[3] + 1e-6
                 for b in (box_of(m, sizes) for m in macros))
    check.expect(abs(die[2] - die[0] - (core[2] - core[0]) - 2 * float(rules["BANK_CORE_MARGIN"])) < 0.01 and inside,
                 "outline", f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, macros inside the core")

    # MACROS AND ORIENTATION
    check.expect(len(data) == 8 and len(tags) == 1, "macros", f"{len(data)} data macros and {len(tags)} tag macro")
    turned = [f"{m['name']} {m['orient']}" for m in macros if m["orient"] not in UPRIGHT]
    check.expect(not turned, "orientation", f"turned macros: {', '.join(turned)}" if turned
                 else "no macro is turned, so the macro pins stay on M4 tracks")
    pairs_ok = len(data) == 8
    channel = float(rules["BANK_DATA_CHANNEL"])
    for left, right in zip(data[0::2], data[1::2]):
        gap = box_of(right, sizes)[0] - box_of(left, sizes)[2]
        # Kit pins sit on the left edge: R180 puts them on the right of the left macro, MX keeps the right one's.
        pairs_ok &= left["orient"] == "S" and right["orient"] == "FS" and abs(gap - channel) < 0.1
    check.expect(pairs_ok, "data pairs", f"four pairs R180|MX facing a {channel} um pin channel" if pairs_ok
                 else "the data macros do not stand in four R180|MX pairs around their pin channels")
    if tags and data:
        tag_box = box_of(tags[0], sizes)
        data_top = max(box_of(m, sizes)[3] for m in data)
        band = tag_box[1] - data_top
        check.expect(tags[0]["orient"] == "FN" and band >= float(rules["BANK_REGISTER_BAND"]) - 0.01, "tag macro",
                     f"{UPRIGHT.get(tags[0]['orient'], tags[0]['orient'])} by the pin edge, {band:.2f} um above the data macros")
    overlaps = [f"{a['name']}/{b['name']}" for i, a in enumerate(macros) for b in macros[i + 1:]
                if overlap(box_of(a, sizes), box_of(b, sizes))]
    check.expect(not overlaps, "macro overlap", ", ".join(overlaps) if overlaps else "none")

    # KEEP-OUTS
    halo = float(config["MACRO_ROWS_HALO_X"])
    keep_outs = [grow(box_of(m, sizes), halo - 0.01) for m in macros]
    for left, right in zip(data[0::2], data[1::2]):
        keep_outs.append((box_of(left, sizes)[2], box_of(left, sizes)[1], box_of(right, sizes)[0], box_of(left, sizes)[3]))
    intruders = [c["name"] for c in cells if any(overlap(box_of(c, sizes), k) for k in keep_outs)]
    check.expect(not intruders, "keep-outs", f"{len(intruders)} cells in macro halos or pin channels, such as {intruders[:3]}"
                 if intruders else f"no cell within {halo} um of a macro or in a pin channel")

    # PINS
    signal = [p for p in layout["pins"] if p["use"] == "SIGNAL"]
    clock = [p for p in signal if p["name"] == "clk"]
    others = [p for p in signal if p["name"] != "clk"]
    north = all(p["y"] is not None and abs(p["y"] - die[3]) < 1.0 for p in signal)
    check.expect(north and signal, "pin side", f"{len(signal)} signal pins on the north edge" if north
                 else "a signal pin is off the north edge")
    layers = {p["layer"] for p in signal}
    setting = config.get("BANK_PIN_LAYER", "unset")
    check.expect(layers == {PIN_LAYER} and setting == PIN_LAYER, "pin layers",
                 f"signal pins on {', '.join(sorted(l or 'no layer' for l in layers)) or 'no layer'}, "
                 f"BANK_PIN_LAYER = {setting}, all on {PIN_LAYER} needed")
    group_start = die[2] - PIN_GROUP_SHARE * (die[2] - die[0])
    grouped = all(p["x"] is not None and p["x"] >= group_start for p in others)
    check.expect(grouped, "pin group", f"request and response pins east of x = {group_start:.1f} um, next to the crossbar"
                 if grouped else "a request or response pin lies outside the east group")
    middle = (die[0] + die[2]) / 2
    check.expect(len(clock) == 1 and abs(clock[0]["x"] - middle) <= CLOCK_PIN_TOLERANCE, "clock pin",
                 f"clk at x = {clock[0]['x']:.2f} um, middle {middle:.2f}" if clock else "no clk pin")

    # ROUTING LAYERS AND GRID
    top_layer = config.get("MAX_ROUTING_LAYER", "")
    check.expect(top_layer == "M5", "routing layers", f"MAX_ROUTING_LAYER = {top_layer}")
    used = layout["special_layers"] | layout["signal_layers"] | layers
    above = sorted(l for l in used if LAYERS.index(l) > LAYERS.index("M5"))
    check.expect(not above, "layers used", f"wires or pins above M5: {above}" if above else "nothing above M5")
    supply = [p for p in layout["pins"] if p["use"] in ("POWER", "GROUND")]
    supply_layers = {p["layer"] for p in supply}
    check.expect(supply and supply_layers <= {"M5"}, "supply pins", f"{len(supply)} supply pin shapes on {sorted(supply_layers)}")
    width = float(config["BANK_STRAP_WIDTH"])
    check.expect(width in layout["strap_widths"], "M5 straps", f"widths {sorted(layout['strap_widths'])}, set {width}")

    # SCAN
    plain = [c["name"] for c in cells if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    scan = [c for c in cells if c["master"].startswith("SDFH")]
    check.expect(not plain and scan, "scan flops", f"{len(scan)} SDFH, {len(plain)} flops or latches without scan"
                 + (f" such as {plain[:3]}" if plain else ""))
    chains = Path(args.chains).read_text() if Path(args.chains).is_file() else ""
    functional, lengths = scan_membership(check, layout, lef_outputs([args.lef_dir]), chains, args.spare_prefix)
    check.expect(len(lengths) == 2 and sum(lengths) == len(functional) and max(lengths) - min(lengths) <= 1, "scan chains",
                 f"{len(lengths)} chains on clk of {lengths} flops for {len(functional)} scan flops")

    return report(check)


def report(check):
    for line in check.passes:
        print(f"ok    {line}")
    for line in check.failures:
        print(f"FAIL  {line}")
    print(f"{len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
