#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGNMENT = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
PARTITION = "dca_bank"
TOP_CHAINS = 12


def chain_lengths(report):
    lengths = {}
    for chain, flops in re.findall(r"^chain (\d+): \w+, (\d+) (?:top )?flops", Path(report).read_text(), re.M):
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


class Netlist:
    """Cells, pins and loads of a flat netlist, with buses on cell pins split into bits."""

    def __init__(self, text):
        self.pins = {}
        self.cells = {}
        self.loads = {}
        for cell, name, pins in INSTANCE.findall(text):
            if cell == "module":
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = net
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((cell, name, pin))
        # A port driven by an internal net is written as an assignment, which is followed like a buffer.
        for target, source in ASSIGNMENT.findall(text):
            self.cells[f"assign {target}"] = "assign"
            self.pins[f"assign {target}"] = {"A": source, "Y": target}
            self.loads.setdefault(source, []).append(("assign", f"assign {target}", "A"))

    def next_stage(self, net, end):
        """Stages that a net reaches through buffers and inverters, each with the inversions on the way."""
        found = []
        waiting = [(net, 0)]
        seen = {net}
        while waiting:
            net, inversions = waiting.pop(0)
            if net == end:
                found.append(("port", end, inversions))
            for cell, name, pin in self.loads.get(net, []):
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif cell.startswith("DLL") and pin == "D":
                    found.append(("latch", name, inversions))
                elif cell == PARTITION and pin.startswith("scan_in["):
                    found.append(("partition", f"{name} {pin}", inversions))
                elif cell.startswith(("BUF", "HB", "INV", "assign")) and pin == "A":
                    output = self.pins[name]["Y"]
                    if output not in seen:
                        seen.add(output)
                        waiting.append((output, inversions + cell.startswith("INV")))
        return found

    def output(self, stage):
        kind, name = stage[:2]
        if kind == "flop":
            return self.pins[name]["QN"]
        if kind == "latch":
            return self.pins[name]["Q"]
        instance, pin = name.split()
        return self.pins[instance][pin.replace("scan_in", "scan_out")]

    def walk(self, chain):
        """Stages of one chain from scan_in to scan_out, or the reason that the walk stopped."""
        end = f"scan_out[{chain}]"
        stages = []
        net = f"scan_in[{chain}]"
        while True:
            found = self.next_stage(net, end)
            if len(found) != 1:
                return stages, f"{net} reaches {len(found)} scan stages"
            stage = found[0]
            stages.append(stage)
            if stage[0] == "port":
                return stages, None
            if len(stages) > 100000:
                return stages, "the chain loops"
            net = self.output(stage)


def partition_chain(netlist, chain):
    """Flops and inversions of one chain of the partition's own netlist."""
    stages, problem = netlist.walk(chain)
    if problem:
        sys.exit(f"scan_shift_sim: partition chain {chain}: {problem}")
    return sum(kind == "flop" for kind, _, _ in stages), sum(inversions for _, _, inversions in stages)


def partition_bit(stage_name):
    """The partition's chain that a stage such as 'u_bank0 scan_in[1]' enters."""
    return int(re.search(r"\[(\d+)\]$", stage_name).group(1))


def top_chains(netlist, partition, count):
    """Length and output polarity of every chain of the top, with the partitions' chains inside."""
    chains = {}
    for chain in range(count):
        stages, problem = netlist.walk(chain)
        flops = sum(kind == "flop" for kind, _, _ in stages)
        latches = sum(kind == "latch" for kind, _, _ in stages)
        inversions = sum(step for _, _, step in stages)
        through = [name for kind, name, _ in stages if kind == "partition"]
        for name in through:
            partition_flops, partition_inversions = partition[partition_bit(name)]
            flops += partition_flops
            inversions += partition_inversions
        chains[chain] = {"stages": stages, "problem": problem, "flops": flops, "latches": latches,
                         "inversions": inversions, "through": through}
    return chains


def simulation_files(args, work, netlists):
    cells = work / "cells.v"
    cell_library(args.cell_models, cells)
    files = work / "files.f"
    files.write_text("\n".join(str(Path(file).resolve()) for file in
                               [cells, *args.macro_models, *netlists, args.bench]) + "\n")
    return files


def simulate(args, work, files, plusargs):
    command = shlex.split(args.simulator.format(files=files, top=args.top)) + plusargs
    print(" ".join(command), flush=True)
    started = time.monotonic()
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("chain ", "SCAN"))
             or re.match(r"^\d+ passed, \d+ failed$", line)]
    print("\n".join(lines))
    print(f"simulation took {time.monotonic() - started:.0f} s")
    return result.returncode == 0 and "SCAN PASS" in result.stdout


def verdict(args, work, passed):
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


def run_top(args, work):
    """The top's chains, traced through lockup latches and the partitions, then flushed."""
    reported = chain_lengths(args.chains)
    partition_reported = chain_lengths(args.partition_chains)
    if sorted(reported) != list(range(TOP_CHAINS)):
        sys.exit(f"scan_shift_sim: expected chains 0 to {TOP_CHAINS - 1} in {args.chains}, found {sorted(reported)}")

    # CHAINS AS THE NETLISTS WIRE THEM
    partition_netlist = Netlist(Path(args.partition_netlist).read_text())
    partition = {chain: partition_chain(partition_netlist, chain) for chain in sorted(partition_reported)}
    for chain, (flops, inversions) in partition.items():
        print(f"partition chain {chain}: {partition_reported[chain]} flops in the report, {flops} traced, "
              f"{inversions} inverters")
    netlist_text = Path(args.netlist).read_text()
    netlist = Netlist(netlist_text)
    chains = top_chains(netlist, partition, TOP_CHAINS)
    broken = False
    for chain, entry in chains.items():
        through = f" through {', '.join(entry['through'])}" if entry["through"] else ""
        expected = reported[chain] + sum(partition_reported[partition_bit(name)] for name in entry["through"])
        print(f"chain {chain}: {expected} flops in the reports, {entry['flops']} traced{through}, "
              f"{entry['latches']} lockup latches, {entry['inversions']} inverters")
        if entry["problem"] or entry["flops"] != expected:
            print(f"scan_shift_sim: chain {chain} is cut or misreported in the netlist"
                  + (f" ({entry['problem']})" if entry["problem"] else ""))
            broken = True

    netlist_file = Path(args.netlist)
    if args.cut and broken:
        print("scan_shift_sim: the netlist is broken before the cut, so the cut proves nothing")
        return 1
    if args.cut:
        flops = [name for kind, name, _ in chains[0]["stages"] if kind == "flop"]
        flop = flops[len(flops) // 2]
        netlist_file = work / "dca_top.cut.v"
        netlist_file.write_text(cut_netlist(netlist_text, flop))
        print(f"chain 0 cut at {flop}")
    elif broken:
        print("scan_shift_sim: flushing all the same, to show where the chain breaks")

    # SIMULATION
    # A chain's output is inverted once for each flop and each inverter on its stitches.
    files = simulation_files(args, work, [args.partition_netlist, netlist_file])
    plusargs = [f"+bits={args.bits}"]
    for chain, entry in chains.items():
        plusargs += [f"+length{chain}={entry['flops']}", f"+invert{chain}={(entry['flops'] + entry['inversions']) % 2}"]
    passed = simulate(args, work, files, plusargs)
    if broken and not args.cut:
        passed = False
    return verdict(args, work, passed)


def main():
    parser = argparse.ArgumentParser(description="Flushes a pattern through every scan chain of the partition netlist, "
                                                 "or of the top's netlist with the partitions inside.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's scan chain report")
    parser.add_argument("--partition-netlist", help="the partition's netlist, which makes this a run of the top")
    parser.add_argument("--partition-chains", help="the partition's scan chain report")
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

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.partition_netlist:
        if not args.partition_chains:
            sys.exit("scan_shift_sim: --partition-netlist needs --partition-chains")
        return run_top(args, work)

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
    files = simulation_files(args, work, [netlist])
    passed = simulate(args, work, files, [f"+chain0={lengths[0]}", f"+chain1={lengths[1]}", f"+bits={args.bits}"])
    return verdict(args, work, passed)


if __name__ == "__main__":
    sys.exit(main())
