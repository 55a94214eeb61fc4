#!/usr/bin/env python3
"""Count the nets of one DEF that differ from another's: new, gone, with other pins, or with other wires alone.

Used on an ECO's start and final DEF, to explain the nets that the sign-off counts as rerouted.

    def_net_changes.py START.def FINAL.def
"""
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    """Each net of the NETS section: its (instance, pin) pairs and its routing statements."""
    nets = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                current = {"pins": [], "wires": []}
                nets[name] = current
                text = text[2 + len(name):]
            if current is None:
                continue
            if current["wires"] or re.search(r"\b(ROUTED|NEW)\b", text):
                current["wires"].append(text)
            else:
                current["pins"] += [m.groups() for m in PIN.finditer(text) if not re.match(r"^[\d*-]", m.group(1))]
            if text.endswith(";"):
                current = None
    if not inside:
        sys.exit(f"def_net_changes: {path} has no NETS section")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start, final = read_nets(sys.argv[1]), read_nets(sys.argv[2])
    new = sorted(set(final) - set(start))
    gone = sorted(set(start) - set(final))
    common = sorted(set(final) & set(start))
    pins = [n for n in common if sorted(start[n]["pins"]) != sorted(final[n]["pins"])]
    wires = [n for n in common if n not in pins and start[n]["wires"] != final[n]["wires"]]
    print(f"new {len(new)}, gone {len(gone)}, pins changed {len(pins)}, wires alone changed {len(wires)}")
    for label, names in (("new", new), ("gone", gone), ("pins", pins), ("wires", wires)):
        for name in names:
            print(f"{label} {name}")


if __name__ == "__main__":
    main()
