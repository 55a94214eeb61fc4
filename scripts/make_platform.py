#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_no_256x128 import WITHDRAWN, find, gds_names, is_gds  # noqa: E402

WITHDRAWN_CELL = "fakeram_256x128"


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", encoding="utf-8", errors="surrogateescape") as stream:
            return stream.read()
    return path.read_text(encoding="utf-8", errors="surrogateescape")


def write_text(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt", encoding="utf-8", errors="surrogateescape") as stream:
            stream.write(text)
    else:
        path.write_text(text, encoding="utf-8", errors="surrogateescape")


# VIEW EDITORS

def drop_lef_macros(text):
    pattern = re.compile(r"^\s*MACRO\s+(\S+).*?^\s*END\s+\1\s*$\n?", re.M | re.S)
    return pattern.sub(lambda m: "" if WITHDRAWN.search(m.group(1)) else m.group(0), text)


def drop_liberty_cells(text):
    out = []
    position = 0
    header = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
    for match in header.finditer(text):
        if match.start() < position or not WITHDRAWN.search(match.group(1)):
            continue
        depth = 0
        end = match.end() - 1
        while end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        out.append(text[position:match.start()])
        position = end + 1
    out.append(text[position:])
    return "".join(out)


def drop_verilog_modules(text):
    pattern = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b[^\n]*\n?", re.M | re.S)
    return pattern.sub(lambda m: "" if WITHDRAWN.search(m.group(1)) else m.group(0), text)


def drop_listed_lines(text):
    return "".join(line for line in text.splitlines(keepends=True) if not WITHDRAWN.search(line))


def drop_gds_cells(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    for cell in list(layout.each_cell()):
        if WITHDRAWN.search(cell.name):
            layout.delete_cell(cell.cell_index())
    layout.write(str(path))


def clean_file(path):
    """Takes the withdrawn shape out of one view in place; returns True if the file changed."""
    if is_gds(path):
        if any(WITHDRAWN.search(name) for _, name in gds_names(path)):
            drop_gds_cells(path)
            return True
        return False
    text = read_text(path)
    if not WITHDRAWN.search(text):
        return False
    name = path.name.lower().removesuffix(".gz")
    if name.endswith(".lef"):
        text = drop_lef_macros(text)
    elif name.endswith(".lib"):
        text = drop_liberty_cells(text)
    elif name.endswith((".v", ".sv")):
        text = drop_verilog_modules(text)
    text = drop_listed_lines(text)
    write_text(path, text)
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Copies the ASAP7 platform of the flow without the withdrawn 256x128 SRAM shape.")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7"))
    parser.add_argument("--out", required=True, help="folder of the copy, replaced if present")
    args = parser.parse_args()

    source = Path(args.source)
    out = Path(args.out)
    if not (source / "config.mk").is_file():
        print(f"make_platform: {source} is no flow platform")
        return 1

    # FRESH COPY
    if out.exists():
        shutil.rmtree(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(source, out, symlinks=False)

    # WITHDRAWN VIEWS
    removed = []
    for path in sorted(p for p in out.rglob("*") if p.is_file()):
        if WITHDRAWN.search(path.name):
            path.unlink()
            removed.append(path)
    edited = [path for path in sorted(p for p in out.rglob("*") if p.is_file()) if clean_file(path)]

    for path in removed:
        print(f"removed {path.relative_to(out)}")
    for path in edited:
        print(f"edited  {path.relative_to(out)}")

    # The copy must name the shape nowhere.
    hits, problems = find([out])
    for line in hits + problems:
        print(line)
    if hits or problems:
        print(f"make_platform: {WITHDRAWN_CELL} is still in {out}")
        return 1
    print(f"make_platform: {out} holds no {WITHDRAWN_CELL} ({len(removed)} files removed, {len(edited)} edited)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
