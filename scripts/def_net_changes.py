#!/usr/bin/env python3
"""Count the nets of one DEF that differ from another's: new, gone, with other pins, or with other wires alone.

Used on an ECO's start and final DEF, to explain the nets that the sign-off counts as rerouted. The
supply nets' special wiring is compared as a whole and reported as unchanged or changed.

    def_net_changes.py START.def FINAL.def [--prefix PREFIX] [--supply-unchanged]

With --supply-unchanged it fails when the supply nets' special wiring differs.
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


def segments(wires):
    """A net's routing statements as a sorted list, so that wires written in another order compare equal."""
    found = []
    for line in wires:
        text = re.sub(r"\b(ROUTED|NEW)\b", " ", line.rstrip(";"))
        text = " ".join(text.replace("+", " ").split())
        if text:
            found.append(text)
    return sorted(found)


def read_special(path):
    """The SPECIALNETS section as text, one entry a net."""
    nets = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS "):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1]
                nets[current] = []
            if current is not None:
                nets[current].append(text)
    if not inside:
        sys.exit(f"def_net_changes: {path} has no SPECIALNETS section")
    return nets


def main():
    args = sys.argv[1:]
    supply_unchanged = "--supply-unchanged" in args
    args = [arg for arg in args if arg != "--supply-unchanged"]
    prefix = ""
    if len(args) == 4 and args[2] == "--prefix":
        prefix = args[3]
        args = args[:2]
    if len(args) != 2:
        sys.exit(__doc__)
    start, final = read_nets(args[0]), read_nets(args[1])
    start_special, final_special = read_special(args[0]), read_special(args[1])
    changed_special = sorted(n for n in set(start_special) | set(final_special)
                             if start_special.get(n) != final_special.get(n))
    print(f"supply nets {len(final_special)}: " + (f"special wiring changed on {', '.join(changed_special)}"
                                                   if changed_special else "special wiring unchanged"))
    new = sorted(set(final) - set(start))
    gone = sorted(set(start) - set(final))
    common = sorted(set(final) & set(start))
    pins = [n for n in common if sorted(start[n]["pins"]) != sorted(final[n]["pins"])]
    moved = [n for n in common if n not in pins and start[n]["wires"] != final[n]["wires"]]
    wires = [n for n in moved if segments(start[n]["wires"]) != segments(final[n]["wires"])]
    reordered = [n for n in moved if n not in wires]
    print(f"new {len(new)}, gone {len(gone)}, pins changed {len(pins)}, wires alone changed {len(wires)}, "
          f"total {len(new) + len(gone) + len(pins) + len(wires)}; same wires written in another order "
          f"{len(reordered)}, not counted")
    if prefix:
        own = [n for n in new if n.startswith(prefix)]
        print(f"new nets of prefix {prefix}: {len(own)}, other new nets: {len(new) - len(own)}")
    for label, names in (("new", new), ("gone", gone), ("pins", pins), ("wires", wires), ("reordered", reordered)):
        for name in names:
            print(f"{label} {name}")
    if supply_unchanged:
        print(f"{'FAIL' if changed_special else 'PASS'}: supply nets' special wiring "
              f"{'changed on ' + ', '.join(changed_special) if changed_special else 'unchanged'}")
        return 1 if changed_special else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
