#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def chain_lengths(report):
    lengths = {}
    for chain, flops in re.findall(r"^chain (\d+): \w+, (\d+) flops", Path(report).read_text(), re.M):
        lengths[int(chain)] = int(flops)
    return lengths


def cell_library(model_dir, out):
    """One file with the kit's models for every Vt flavour: the RVT models, renamed for the others."""
    primitives = {}
    modules = []
    for file in sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        text = re.sub(r"^\s*`(celldefine|endcelldefine|timescale).*$", "", file.read_text(), flags=re.M)
        for body, name in re.findall(r"^(primitive (\w+)\b.*?^endprimitive)", text, re.M | re.S):
            primitives.setdefault(name, body)
        modules.extend(re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S))
    with open(out, "w") as file:
        file.write("`timescale 1ns/1ps\n")
        file.write("\n\n".join(primitives.values()) + "\n\n")
        for flavour in FLAVOURS:
            for module in modules:
                file.write(re.sub(r"^module (\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{flavour}", module, count=1) + "\n\n")


def trace_chain(netlist_text, chain):
    """Flop instances of one chain in order, from scan_in through buffers to each SI."""
    loads = {}
    outputs = {}
    for cell, name, pins in INSTANCE.findall(netlist_text):
        connections = dict(CONNECTION.findall(pins))
        for pin, net in connections.items():
            loads.setdefault(net, []).append((cell, name, pin))
        outputs[name] = connections
    def next_flop(net):
        # Searches the buffers and inverters behind a net for the scan input that it reaches. Repair
        # can route a stitch through the functional net's own inverters.
        waiting = [net]
        while waiting:
            net = waiting.pop(0)
            for cell, name, pin in loads.get(net, []):
                if cell.startswith("SDFH") and pin == "SI":
                    return name
                if cell.startswith(("BUF", "HB", "INV")) and pin == "A":
                    waiting.append(outputs[name]["Y"])
        return None

    order = []
    flop = next_flop(f"scan_in[{chain}]")
    while flop is not None and flop not in order:
        order.append(flop)
        flop = next_flop(outputs[flop]["QN"])
    return order


def cut_netlist(netlist_text, flop):
    """The netlist with the scan input of one flop tied low."""
    pattern = re.compile(r"(^\s*SDFH\w+\s+" + re.escape(flop) + r"\s*\(.*?\.SI\()([^()]*?)(\))", re.M | re.S)
    cut, count = pattern.subn(r"\g<1>1'b0\3", netlist_text, count=1)
    if count != 1:
        sys.exit(f"scan_shift_sim: no scan input found on {flop}")
    return cut


def main():
    parser = argparse.ArgumentParser(description="Flushes a pattern through every scan chain of the partition netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's scan chain report")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="scan_shift_tb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files} for a file list and {top}; plusargs follow it")
    parser.add_argument("--bits", type=int, default=256)
    parser.add_argument("--cut", action="store_true",
                        help="tie low the scan input of the middle flop of chain 0; the run must then fail")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lengths = chain_lengths(args.chains)
    if sorted(lengths) != [0, 1]:
        sys.exit(f"scan_shift_sim: expected chains 0 and 1 in {args.chains}, found {sorted(lengths)}")

    # CHAINS AS THE NETLIST WIRES THEM
    netlist_text = Path(args.netlist).read_text()
    for chain, length in lengths.items():
        traced = trace_chain(netlist_text, chain)
        print(f"chain {chain}: {length} flops in the report, {len(traced)} traced in the netlist")
        if len(traced) != length:
            print(f"scan_shift_sim: chain {chain} is cut or misreported in the netlist")
    netlist = Path(args.netlist)
    if args.cut:
        chain = trace_chain(netlist_text, 0)
        flop = chain[len(chain) // 2]
        netlist = work / "dca_bank.cut.v"
        netlist.write_text(cut_netlist(netlist_text, flop))
        print(f"chain 0 cut at {flop}")

    # SIMULATION
    cells = work / "cells.v"
    cell_library(args.cell_models, cells)
    files = work / "files.f"
    files.write_text("\n".join(str(Path(file).resolve()) for file in
                               [cells, *args.macro_models, netlist, args.bench]) + "\n")
    command = shlex.split(args.simulator.format(files=files, top=args.top))
    command += [f"+chain0={lengths[0]}", f"+chain1={lengths[1]}", f"+bits={args.bits}"]
    print(" ".join(command), flush=True)
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("chain ", "SCAN"))
             or re.match(r"^\d+ passed, \d+ failed$", line)]
    print("\n".join(lines))
    passed = result.returncode == 0 and "SCAN PASS" in result.stdout
    if args.cut:
        if passed:
            print("scan_shift_sim: the cut chain passed, so the bench misses a broken chain")
            return 1
        print("scan_shift_sim: the cut chain failed, as it must")
        return 0
    if not passed:
        print(f"scan_shift_sim: failed, see {work / 'sim.log'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
