#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from standalone_sdc import checked_corners, corner_arguments, load_level, run_session, shown  # noqa: E402

WORST = re.compile(r"^worst slack (max|min) (\S+)$", re.M)
PORT = re.compile(r"^PORT (\S+) (\S+) (\S+)$", re.M)
KINDS = ("project", "stand-alone")


# ONE SESSION
# A mode's constraints at one corner, read as the sign-off reads them: parasitics first, the tree
# built, every clock propagated. Every port's worst setup and hold slack is listed.

def session(arguments, corner, mode, kind, sdc, work):
    script = load_level(arguments, corner)
    script += [
        "set ::clock_tree_built 1",
        "puts \"SDC BEGIN\"",
        "flush stdout",
        f"if {{[catch {{read_sdc {{{Path(sdc).resolve()}}}}} message]}} {{ puts \"SDC ERROR $message\" }}",
        "flush stdout",
        "puts \"SDC END\"",
        "flush stdout",
        "set_propagated_clock [all_clocks]",
        "report_worst_slack -max -digits 4",
        "report_worst_slack -min -digits 4",
        "foreach port [concat [all_inputs] [all_outputs]] {",
        "    puts \"PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]\"",
        "}",
        "puts \"SESSION END\"",
    ]
    stem = f"{mode}.{corner[0]}.{'project' if kind == 'project' else 'standalone'}"
    output = run_session(script, work, stem)

    # A constraint that does not apply shows as a warning or an error while the file is read.
    reading = output[output.find("SDC BEGIN"):output.find("SDC END")] if "SDC END" in output else output
    problems = [line for line in reading.splitlines() if re.search(r"\b(warning|error)\b", line, re.I)]
    worst = dict(WORST.findall(output))
    if set(worst) != {"max", "min"}:
        raise RuntimeError(f"no worst slack in {work / stem}.log")
    ports = {port: (setup, hold) for port, setup, hold in PORT.findall(output)}
    if not ports:
        raise RuntimeError(f"no port slack in {work / stem}.log")
    return {"setup": worst["max"], "hold": worst["min"], "ports": ports, "problems": problems}


def difference(first, second):
    """The gap in ps between two slacks, 0 where both are the same word (INF for an open path)."""
    if first == second:
        return 0.0
    try:
        return abs(float(first) - float(second))
    except ValueError:
        return float("inf")


# COMPARISON

def compare(mode, corner, results, tolerance):
    project = results["project"]
    standalone = results["stand-alone"]
    failures = []
    for line in standalone["problems"]:
        failures.append(f"{mode} {corner}: a stand-alone constraint does not apply: {line}")
    for side in ("setup", "hold"):
        gap = difference(project[side], standalone[side])
        if gap > tolerance:
            failures.append(f"{mode} {corner}: worst {side} slack differs by {gap:.3f} ps "
                            f"(project {project[side]}, stand-alone {standalone[side]})")

    missing = sorted(set(project["ports"]) ^ set(standalone["ports"]))
    if missing:
        failures.append(f"{mode} {corner}: {len(missing)} ports in one session only, such as {missing[0]}")
    worst_port = (0.0, "", "")
    port_failures = []
    for port in sorted(set(project["ports"]) & set(standalone["ports"])):
        for index, side in enumerate(("setup", "hold")):
            gap = difference(project["ports"][port][index], standalone["ports"][port][index])
            if gap > worst_port[0]:
                worst_port = (gap, port, side)
            if gap > tolerance:
                port_failures.append(f"{mode} {corner}: {side} slack at port {port} differs by {gap:.3f} ps "
                                     f"(project {project['ports'][port][index]}, "
                                     f"stand-alone {standalone['ports'][port][index]})")
    failures += port_failures[:10]
    if len(port_failures) > 10:
        failures.append(f"{mode} {corner}: {len(port_failures) - 10} more ports differ")

    port_note = f"{worst_port[0]:.3f} ps ({worst_port[1]} {worst_port[2]})" if worst_port[1] else "0.000 ps"
    row = (f"{mode:6} {corner:3} setup {project['setup']:>10} {standalone['setup']:>10}"
           f"  hold {project['hold']:>10} {standalone['hold']:>10}"
           f"  {len(project['ports']):5} ports, worst port gap {port_note}")
    notes = [f"{mode} {corner}: note: the project's constraints warn: {line}" for line in project["problems"]]
    return row, failures, notes


def main():
    parser = argparse.ArgumentParser(
        description="Compares the stand-alone constraints of a routed level with the project's, mode by mode and corner by corner.")
    corner_arguments(parser)
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "PROJECT_SDC", "STANDALONE_SDC"),
                        help="a mode, its project constraints and its stand-alone ones, with %% for the corner's name")
    parser.add_argument("--corners", nargs="+", help="only these of the corners given")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest slack difference allowed, ps")
    parser.add_argument("--threads", type=int, default=4, help="sessions run side by side")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--report", help="summary written when every comparison passes")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        corners = checked_corners(arguments)
    except OSError as error:
        print(f"FAIL: stand-alone constraints of {arguments.design} can't be checked: {error}")
        return 1
    if arguments.corners:
        unknown = set(arguments.corners) - {name for name, _, _ in corners}
        if unknown:
            print(f"FAIL: no corner {', '.join(sorted(unknown))} among those given")
            return 1
        corners = [corner for corner in corners if corner[0] in arguments.corners]
    missing = [path for _, project_sdc, standalone_sdc in arguments.mode for corner in corners
               for path in (project_sdc, standalone_sdc.replace("%", corner[0])) if not Path(path).is_file()]
    if missing:
        print(f"FAIL: stand-alone constraints of {arguments.design} can't be checked: no file {missing[0]}")
        return 1

    jobs = {}
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        for mode, project_sdc, standalone_sdc in arguments.mode:
            for corner in corners:
                for kind, sdc in zip(KINDS, (project_sdc, standalone_sdc.replace("%", corner[0]))):
                    jobs[(mode, corner[0], kind)] = pool.submit(session, arguments, corner, mode, kind, sdc, work)

    results = {}
    failures = []
    for key, job in jobs.items():
        try:
            results[key] = job.result()
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            failures.append(f"{key[0]} {key[1]} {key[2]}: the session can't run: {error}")

    rows = [f"{'mode':6} {'':3} {'':5} {'project':>10} {'alone':>10}  {'':4} {'project':>10} {'alone':>10}"]
    notes = []
    for mode, _, _ in arguments.mode:
        for name, _, _ in corners:
            if all((mode, name, kind) in results for kind in KINDS):
                row, found, noted = compare(mode, name, {kind: results[(mode, name, kind)] for kind in KINDS},
                                            arguments.tolerance)
                rows.append(row)
                failures += found
                notes += noted

    print(f"{arguments.design}: worst slack (ps) of the project's and the stand-alone constraints")
    print("\n".join(rows))
    for line in notes + failures:
        print(line)
    scope = (f"{len(arguments.mode)} mode{'s' if len(arguments.mode) > 1 else ''} at "
             f"{len(corners)} corner{'s' if len(corners) > 1 else ''}")
    if failures:
        print(f"FAIL: the stand-alone constraints of {arguments.design} differ from the project's or do not apply "
              f"({len(failures)} findings, {scope}, tolerance {arguments.tolerance} ps)")
        return 1
    verdict = (f"PASS: the stand-alone constraints of {arguments.design} apply and match the project's within "
               f"{arguments.tolerance} ps ({scope}, netlist {shown(arguments.netlist)})")
    print(verdict)
    if arguments.report:
        Path(arguments.report).write_text("\n".join(rows + notes + [verdict]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
