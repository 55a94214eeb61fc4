#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CASES = PROJECT / "tests" / "cases"
TIME_LIMIT_S = 60

# CASES
# Each case runs one of the project's checks on a small input under tests/cases and names the lines
# that must pass or fail in its report, and whether the check as a whole must fail. A case whose
# check crashes, runs out of time or prints none of the named lines is a miss like a wrong verdict.
TOP = ["scripts/check_channels.py", "--lef", "tests/cases/floorplan/bank_m3.lef", "--def"]
BANK = ["scripts/check_floorplan.py", "--floorplan", "flow/dca_bank/floorplan.mk",
        "--outline", "tests/cases/floorplan/bank_outline.mk", "--lef-dir", "tests/cases/floorplan/lef",
        "--chains", "/dev/null"]
CELLS = ["scripts/count_cells.py", "dca_top=tests/cases/cells/top_small.v"]
BANK_CELLS = "dca_bank=tests/cases/cells/bank_small.v*4"
CLASSES = ["scripts/count_cell_classes.py", "--level", "dca_bank", "--synth", "tests/cases/cells/classes_synth.v",
           "--def"]

SPARE = ["scripts/compare_spare_checks.py", "tests/cases/spare_checks/start.rpt"]

TOP_GOOD = "tests/cases/floorplan/top_good.def"
CASE_LIST = [
    ("top outline 1.40 to 1 with mirrored east column", TOP + [TOP_GOOD], 0,
     [("PASS", "die aspect"), ("PASS", "die area"), ("PASS", "u_bank1 orientation"), ("PASS", "u_bank3 orientation"),
      ("PASS", "u_bank3 pins on tracks"), ("PASS", "u_bank3 pin group"), ("PASS", r"channel between \S+ and \S+:")]),
    ("top die at 1.22 to 1", TOP + ["tests/cases/floorplan/top_aspect_122.def"], 1,
     [("FAIL", "die aspect"), ("PASS", "die area")]),
    ("top die above the area ceiling", TOP + ["tests/cases/floorplan/top_area.def"], 1,
     [("FAIL", "die area"), ("PASS", "die aspect")]),
    ("top channel of 13 um", TOP + ["tests/cases/floorplan/top_channel_13.def"], 1,
     [("FAIL", r"channel between u_bank2 and u_bank3:")]),
    ("top partition turned R90", TOP + ["tests/cases/floorplan/top_r90.def"], 1,
     [("FAIL", "u_bank3 orientation"), ("PASS", "u_bank2 orientation")]),
    ("top mirrored copies with pins on M3 and M5",
     ["scripts/check_channels.py", "--lef", "tests/cases/floorplan/bank_m3_m5.lef", "--def", TOP_GOOD], 1,
     [("FAIL", "u_bank1 orientation"), ("FAIL", "u_bank3 orientation"), ("PASS", "u_bank0 orientation"),
      ("PASS", "u_bank2 orientation")]),
    ("top east column with its pin groups at the outer end", TOP + ["tests/cases/floorplan/top_outer_pins.def"], 1,
     [("FAIL", "u_bank3 pin group"), ("PASS", "u_bank2 pin group"), ("PASS", "u_bank3 orientation")]),
    ("top mirrored copies half a track off", TOP + ["tests/cases/floorplan/top_off_track.def"], 1,
     [("FAIL", "u_bank3 pins on tracks"), ("PASS", "u_bank2 pins on tracks")]),
    ("partition pins on M3", BANK + ["--def", "tests/cases/floorplan/bank_pins_m3.def",
                                     "--config", "tests/cases/floorplan/bank_config.mk"], 1,
     [("ok", "pin layers")]),
    ("partition pins on M3 and M5", BANK + ["--def", "tests/cases/floorplan/bank_pins_m3_m5.def",
                                            "--config", "tests/cases/floorplan/bank_config.mk"], 1,
     [("FAIL", "pin layers")]),
    ("partition pin layer set to M5", BANK + ["--def", "tests/cases/floorplan/bank_pins_m3.def",
                                              "--config", "tests/cases/floorplan/bank_config_m5.mk"], 1,
     [("FAIL", "pin layers")]),
    ("placed cells on plan", CELLS + [BANK_CELLS, "--plan", "dca_top=30", "--plan", "dca_bank=20"], 0,
     [("PASS", "dca_top:"), ("PASS", "dca_bank:"), ("PASS", "all levels:"), ("PASS", "macros:")]),
    ("placed cells a fifth under the plan", CELLS + [BANK_CELLS, "--plan", "dca_top=30", "--plan", "dca_bank=25"], 1,
     [("FAIL", "dca_bank:"), ("PASS", "dca_top:")]),
    ("placed cells against the derived plan", CELLS + [BANK_CELLS], 1,
     [("FAIL", "dca_top:"), ("FAIL", "dca_bank:"), ("FAIL", "all levels:")]),
    ("placed cells of a level with no plan", CELLS + [BANK_CELLS, "dca_spare=tests/cases/cells/bank_small.v",
                                                     "--plan", "dca_top=30", "--plan", "dca_bank=20"], 1,
     [("FAIL", "dca_spare: no plan")]),
    ("placed cells with a partition copy missing", CELLS + ["dca_bank=tests/cases/cells/bank_small.v*3",
                                                           "--plan", "dca_top=30", "--plan", "dca_bank=20"], 1,
     [("FAIL", "macros:")]),
    ("cell classes of a small layout", CLASSES + ["tests/cases/cells/classes_good.def"], 0,
     [("PASS", "dca_bank: 6 placed cells"), (r"\s*hold buffers", r"\s*1\s"), (r"\s*flop", r"\s*1$")]),
    ("cell classes with a cell of no known class", CLASSES + ["tests/cases/cells/classes_unknown.def"], 1,
     [("FAIL", "dca_bank: 1 cells of no known class")]),
    ("cell classes of a layout without nets", CLASSES + ["tests/cases/cells/classes_no_nets.def"], 1,
     [("FAIL", "dca_bank: .* no nets section")]),
    ("spare stage that keeps the start's hold end", SPARE + ["tests/cases/spare_checks/kept_hold_end.rpt"], 0,
     [("spare timing PASS:", "no worst slack lost")]),
    ("spare stage with a new hold end", SPARE + ["tests/cases/spare_checks/new_hold_end.rpt"], 1,
     [(r"spare timing FAIL:", r"hold end u_axi.aw_line\[1\]\[32\]\S+ 4.6 ps, under the margin, new")]),
    ("supply strap moved", ["scripts/def_net_changes.py", "tests/cases/def_changes/start.def",
                            "tests/cases/def_changes/moved_strap.def", "--supply-unchanged"], 1,
     [("FAIL:", "supply nets' special wiring changed on VDD")]),
    ("signal wire moved, supply kept", ["scripts/def_net_changes.py", "tests/cases/def_changes/start.def",
                                        "tests/cases/def_changes/moved_wire.def", "--supply-unchanged"], 0,
     [("PASS:", "supply nets' special wiring unchanged"), ("wires", "n0")]),
    ("spare stage report that does not end", SPARE + ["tests/cases/spare_checks/unended.rpt"], 1, []),
]


def run(name, command, status, lines):
    try:
        result = subprocess.run([sys.executable] + command, cwd=PROJECT, capture_output=True, text=True,
                                timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return [f"no answer in {TIME_LIMIT_S} s"]
    output = result.stdout
    misses = []
    if "Traceback" in result.stderr:
        misses.append("the check crashed: " + result.stderr.strip().splitlines()[-1])
    if (result.returncode == 0) != (status == 0):
        misses.append(f"exit {result.returncode}, expected {'0' if status == 0 else 'not 0'}")
    for verdict, rule in lines:
        if not re.search(rf"^{verdict}\s+{rule}", output, re.M):
            misses.append(f"no line '{verdict} {rule}'")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Runs the project's floorplan and cell-count checks on their "
                                     "small inputs and expects each named verdict.")
    parser.add_argument("--only", help="run the cases whose name holds this text")
    args = parser.parse_args()

    failed = 0
    cases = [case for case in CASE_LIST if not args.only or args.only in case[0]]
    for name, command, status, lines in cases:
        misses = run(name, command, status, lines)
        failed += bool(misses)
        expected = ", ".join(f"{verdict} {rule}" for verdict, rule in lines)
        print(f"{'FAIL' if misses else 'PASS'} {name}: {'; '.join(misses) if misses else expected}")
    print(f"{'FAIL' if failed or not cases else 'PASS'}: {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed or not cases else 0


if __name__ == "__main__":
    sys.exit(main())
