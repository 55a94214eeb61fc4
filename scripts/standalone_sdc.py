#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent

# The sign-off's clock-arrival library: the SDC sources it and asks it for each clock's mean arrival.
LIBRARY_SOURCE = re.compile(r"^[ \t]*source[ \t]+\S*/opt/signoff/\S+[ \t]*\n", re.M)
LIBRARY_CALL = re.compile(r"\[at_mean_arrival[ \t]+(\w+)\]")
LIBRARY_LEFT = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|^\s*source\b", re.M)


# TIMING SESSIONS

def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def load_level(arguments, corner):
    """Tcl that reads a routed level at one corner, parasitics before constraints. The LEF views tell
    the library which cells are macros, whose clock pins it leaves out of the mean, as in the sign-off."""
    _, spef, libraries = corner
    return [
        f"foreach lef [list {tcl_list(arguments.lef)}] {{ read_lef $lef }}",
        f"foreach library [list {tcl_list(libraries)}] {{ read_liberty $library }}",
        f"read_verilog {{{arguments.netlist}}}",
        f"link_design {arguments.design}",
        f"read_spef {{{spef}}}",
    ]


def run_session(script, work, stem):
    """Runs one timing session and gives its output; a session that stops on an error raises."""
    tcl = work / f"{stem}.tcl"
    log = work / f"{stem}.log"
    tcl.write_text("\n".join(script) + "\n")
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(tcl)], cwd=work,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    output = log.read_text(errors="replace")
    if result.returncode != 0 or "SESSION END" not in output:
        tail = "\n".join(line for line in output.splitlines() if "1212" not in line)[-1500:]
        raise RuntimeError(f"the session {tcl} stopped (exit {result.returncode}):\n{tail}")
    return output


def parse_corner(words):
    if len(words) < 3:
        raise argparse.ArgumentTypeError("--corner takes a name, a SPEF file and the Liberty files")
    return words[0], words[1], words[2:]


def corner_arguments(parser):
    parser.add_argument("--design", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME SPEF LIBERTY",
                        help="a corner: its name, its SPEF and its Liberty files")


def checked_corners(arguments):
    corners = [parse_corner(words) for words in arguments.corner]
    for path in arguments.lef:
        if not Path(path).is_file():
            raise FileNotFoundError(f"no file {path}")
    for _, spef, libraries in corners:
        for path in [spef, *libraries]:
            if not Path(path).is_file():
                raise FileNotFoundError(f"no file {path}")
    if not Path(arguments.netlist).is_file():
        raise FileNotFoundError(f"no file {arguments.netlist}")
    return corners


def shown(path):
    path = Path(path).resolve()
    return str(path.relative_to(PROJECT_DIR)) if path.is_relative_to(PROJECT_DIR) else str(path)


# REFERENCE PINS
# The library picks, for each clock, the register whose clock arrives nearest the mean of all
# registers. That register differs from corner to corner, so each corner gets constraints of its own.

def reference_pins(arguments, corner, clocks, work):
    script = load_level(arguments, corner)
    script += [
        "set ::clock_tree_built 1",
        f"read_sdc {{{Path(arguments.sdc).resolve()}}}",
        "set_propagated_clock [all_clocks]",
        f"foreach clock [list {tcl_list(clocks)}] {{",
        "    set words [at_mean_arrival $clock]",
        "    set at [lsearch -exact $words -reference_pin]",
        "    if {$at < 0} { error \"$clock has no reference pin: is its tree in the netlist?\" }",
        "    set pin [lindex $words [expr {$at + 1}]]",
        "    puts \"REFERENCE $clock [mean_clock_arrival $clock] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]\"",
        "}",
        "puts \"SESSION END\"",
    ]
    output = run_session(script, work, "reference")
    found = {clock: (float(mean), float(early), float(late), pin)
             for clock, mean, early, late, pin in re.findall(r"^REFERENCE (\S+) (\S+) (\S+) (\S+) (.+)$", output, re.M)}
    missing = [clock for clock in clocks if clock not in found]
    if missing:
        raise RuntimeError(f"no reference pin found for {', '.join(missing)}")
    for clock, (_, _, _, pin) in found.items():
        if re.search(r"[{}\\\s]", pin):
            raise RuntimeError(f"the reference pin of {clock} ({pin}) can't be written between braces")
    return found


# STAND-ALONE TEXT

def standalone_text(arguments, corner, text, references):
    text = LIBRARY_SOURCE.sub("", text)
    text = LIBRARY_CALL.sub(
        lambda match: f"[list -clock {match.group(1)} -reference_pin [get_pins {{{references[match.group(1)][3]}}}]]", text)
    left = sorted(set(match.group(0).strip() for match in LIBRARY_LEFT.finditer(text)))
    if left:
        raise RuntimeError(f"{arguments.sdc} still needs the clock-arrival library after the rewrite: {', '.join(left)}")

    header = [
        f"# Generated by scripts/standalone_sdc.py from {shown(arguments.sdc)} for the {corner} corner of the routed",
        f"# netlist {Path(arguments.netlist).name}. Do not edit.",
    ]
    if references:
        header.append("# Port delays count from the clock arrival at a reference pin, the register clock pin nearest the mean")
        header.append(f"# arrival of all registers at {corner}, as the sign-off's port budgets do.")
    for clock, (mean, early, late, pin) in sorted(references.items()):
        header.append(f"# {clock}: reference pin {pin}, its clock arrives at {early:.1f} ps early and {late:.1f} ps late,")
        header.append(f"# the registers' mean arrival is {mean:.1f} ps")
    footer = [
        "",
        "# ROUTED CLOCKS",
        "# The reference pins count only with the layout's clock tree, so every clock is propagated.",
        "set_propagated_clock [all_clocks]",
    ]
    return "\n".join(header) + "\n\n" + text.rstrip("\n") + "\n" + "\n".join(footer) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Writes a mode's constraints for one corner without the sign-off's clock-arrival library, each port budget tied to a reference pin.")
    corner_arguments(parser)
    parser.add_argument("--sdc", required=True, help="the project's constraints of one mode")
    parser.add_argument("--out", required=True, help="stand-alone constraints to write")
    parser.add_argument("--work", required=True, help="folder for the session's script and log")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        corners = checked_corners(arguments)
        if len(corners) != 1:
            raise RuntimeError(f"{len(corners)} corners given, one expected")
        text = Path(arguments.sdc).read_text()
        clocks = sorted(set(LIBRARY_CALL.findall(text)))
        references = reference_pins(arguments, corners[0], clocks, work) if clocks else {}
        result = standalone_text(arguments, corners[0][0], text, references)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: standalone_sdc {arguments.sdc}: {error}")
        return 1

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    partial.write_text(result)
    os.replace(partial, out)
    for clock, (mean, early, late, pin) in sorted(references.items()):
        print(f"{shown(out)}: {clock} from {pin} ({early:.1f} to {late:.1f} ps, mean {mean:.1f} ps)")
    print(f"wrote {shown(out)} from {shown(arguments.sdc)}, {len(LIBRARY_CALL.findall(text))} library calls replaced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
