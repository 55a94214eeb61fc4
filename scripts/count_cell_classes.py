#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from count_vt import open_text

# CELL CLASSES
# A placed cell is synthesized logic when its name stands in the synthesized netlist. Every other
# cell was added by the layout flow, and its name prefix tells which step added it.
ADDED = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock buffers", re.compile(r"^(clkbuf_|clkload|sram_clock_|partition_clock_|register_clock_delay_|cts_)")),
    ("fanout and repeaters", re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split|fanout)\d+$")),
    ("timing repair", re.compile(r"^(remap|gate_clone|resize)\d+$")),
    ("port and scan", re.compile(r"^(input\d+|output\d+|port_buffer|scan_out_buffer|scan_lockup_)")),
]
CLASSES = ["synthesized logic", "port and scan", "fanout and repeaters", "timing repair", "clock buffers",
           "hold buffers"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
PARTITION = re.compile(r"^dca_bank$")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def synthesized_names(path):
    with open_text(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
    names = set()
    for match in VERILOG_INSTANCE.finditer(text):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            names.add(plain(match.group(2)))
    return names


def read_def(path):
    """Components as name -> master, and each net's connections as (instance, pin) pairs."""
    components = {}
    nets = []
    section = None
    statement = ""
    seen = set()
    with open_text(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                seen.add(section)
                continue
            if line.startswith("NETS"):
                section = "nets"
                seen.add(section)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = DEF_COMPONENT.match(line)
                if match:
                    components[plain(match.group(1))] = match.group(2)
            elif section == "nets":
                statement += line
                if line.rstrip().endswith(";"):
                    pins = [(plain(inst), pin) for inst, pin in DEF_CONNECTION.findall(statement.split("+")[0])]
                    nets.append(pins)
                    statement = ""
    missing = {"components", "nets"} - seen
    if missing:
        raise ValueError(f"{path}: no {' and no '.join(sorted(missing))} section")
    return components, nets


def classify(components, synthesized):
    classes = {}
    unknown = []
    for name, master in components.items():
        if PHYSICAL.match(master) or MACRO.match(master) or PARTITION.match(master):
            continue
        if name in synthesized:
            classes[name] = "synthesized logic"
            continue
        if TIE.match(master):
            classes[name] = "port and scan"
            continue
        for label, pattern in ADDED:
            if pattern.match(name):
                classes[name] = label
                break
        else:
            unknown.append(f"{name} ({master})")
    return classes, unknown


def chain_members(components, nets, classes):
    """Counts every hold buffer by the end of the chain that it belongs to."""
    outputs = {}
    for pins in nets:
        driver = next((inst for inst, pin in pins if pin == "Y" and classes.get(inst) == "hold buffers"), None)
        if driver:
            outputs[driver] = [(inst, pin) for inst, pin in pins if inst != driver]

    def end_of(name, depth=0):
        if depth > 200:
            raise ValueError(f"hold buffer chain through {name} does not end")
        targets = outputs.get(name, [])
        kinds = set()
        for inst, pin in targets:
            if classes.get(inst) == "hold buffers":
                kinds |= end_of(inst, depth + 1)
            elif inst == "PIN":
                kinds.add("port")
            else:
                master = components.get(inst, "")
                if MACRO.match(master):
                    kinds.add("SRAM input")
                elif PARTITION.match(master):
                    kinds.add("partition pin")
                elif FLOP.match(master):
                    kinds.add("flop")
                else:
                    kinds.add("other logic")
        return kinds

    members = Counter()
    for name, label in classes.items():
        if label == "hold buffers":
            kinds = end_of(name)
            members[" and ".join(sorted(kinds)) if kinds else "nothing"] += 1
    return members


def power_by_group(path, classes):
    """Splits a power table of the sign-off run (instance, cell, internal, switching, leakage, total in W)."""
    groups = Counter()
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError(f"{path}: not a power table")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path} line {number}: {len(fields)} fields")
            name, master, total = plain(fields[0]), fields[1], float(fields[-1])
            if PHYSICAL.match(master):
                group = "physical"
            elif MACRO.match(master) or PARTITION.match(master):
                group = "macros"
            elif name not in classes:
                raise ValueError(f"{path} line {number}: {name} is not a placed cell of the layout")
            else:
                label = classes[name]
                if label == "clock buffers" or master.startswith("ICG"):
                    group = "clock tree"
                elif FLOP.match(master):
                    group = "registers"
                elif label == "synthesized logic" or label == "timing repair":
                    group = "combinational logic"
                else:
                    group = "buffers (" + label + ")"
            groups[group] += total * 1000.0
    return groups


def main():
    parser = argparse.ArgumentParser(description="Placed standard cells of a level by class, where its hold buffers "
                                     "end, and its power by group.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the level's final DEF")
    parser.add_argument("--synth", required=True, type=Path, help="the level's synthesized netlist")
    parser.add_argument("--power", type=Path, help="the sign-off power run's instance table at TT")
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.synth] + ([args.power] if args.power else []):
            if not path.is_file():
                raise ValueError(f"{path}: no such file")
        synthesized = synthesized_names(args.synth)
        if not synthesized:
            raise ValueError(f"{args.synth}: no instance")
        components, nets = read_def(args.def_file)
        classes, unknown = classify(components, synthesized)
        if unknown:
            raise ValueError(f"{len(unknown)} cells of no known class, first {', '.join(unknown[:5])}")
        if not classes:
            raise ValueError(f"{args.def_file}: no standard cell")
        counts = Counter(classes.values())
        ends = chain_members(components, nets, classes)
        groups = power_by_group(args.power, classes) if args.power else None
    except ValueError as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    total = sum(counts.values())
    print(f"PASS {args.level}: {total:,} placed cells in classes from {args.def_file}")
    for label in CLASSES:
        print(f"  {label:<24} {counts[label]:>7,}  {100.0 * counts[label] / total:5.1f}%")
    print(f"{args.level}: hold buffers by where their chain ends")
    for end, number in ends.most_common():
        print(f"  {end:<24} {number:>7,}")
    if groups is not None:
        print(f"{args.level}: power at TT by group from {args.power}, {sum(groups.values()):.2f} mW")
        for group, value in sorted(groups.items(), key=lambda item: -item[1]):
            print(f"  {group:<36} {value:8.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
