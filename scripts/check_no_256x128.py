#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

WITHDRAWN = re.compile(r"256x128")


def open_bytes(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rb")
    return open(path, "rb")


def is_gds(path):
    name = path.name.lower()
    return name.endswith(".gds") or name.endswith(".gds2") or name.endswith(".gds.gz")


def gds_names(path):
    """Yields (kind, name) for every cell of a GDSII stream, defined or only referenced."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    if not layout.cells():
        raise RuntimeError("no cell in the stream")
    for cell in layout.each_cell():
        yield ("reference" if cell.is_ghost_cell() else "structure"), cell.name


def text_hits(path):
    with open_bytes(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.decode("utf-8", "replace")
            if WITHDRAWN.search(line):
                yield number, line.strip()


def find_in_file(path):
    hits = []
    if WITHDRAWN.search(path.name):
        hits.append(f"{path}: file name")
    if is_gds(path):
        for kind, name in gds_names(path):
            if WITHDRAWN.search(name):
                hits.append(f"{path}: GDS {kind} {name}")
    else:
        for number, line in text_hits(path):
            hits.append(f"{path}:{number}: {line[:160]}")
    return hits


def find(paths):
    """Returns (hits, problems) over files and folders; a path that can't be read is a problem."""
    hits = []
    problems = []
    for given in paths:
        path = Path(given)
        if path.is_dir():
            files = sorted(p for p in path.rglob("*") if p.is_file() and not p.is_symlink())
            if not files:
                problems.append(f"{path}: no file in the folder")
        elif path.is_file():
            files = [path]
        else:
            problems.append(f"{path}: no such file")
            continue
        for file in files:
            try:
                hits.extend(find_in_file(file))
            except (OSError, EOFError, RuntimeError, gzip.BadGzipFile) as error:
                problems.append(f"{file}: can't be read ({error})")
    return hits, problems


def main():
    parser = argparse.ArgumentParser(
        description="Fails when a netlist, DEF, LEF, Liberty or GDS names the withdrawn 256x128 SRAM shape.")
    parser.add_argument("paths", nargs="+", help="netlists, DEF, LEF, Liberty, GDS, or folders of them")
    args = parser.parse_args()

    hits = []
    problems = []
    for given in args.paths:
        found, unread = find([given])
        kind = "folder" if Path(given).is_dir() else "file" if Path(given).exists() else "missing"
        verdict = "FAIL" if found or unread else "ok"
        print(f"{given} ({kind}): {len(found)} reference(s), {len(unread)} unreadable {verdict}")
        hits.extend(found)
        problems.extend(unread)
    for line in hits + problems:
        print(line)
    if hits or problems:
        print(f"FAIL: {len(hits)} reference(s) to the withdrawn 256x128 shape, {len(problems)} unreadable input(s)")
        return 1
    print(f"PASS: no 256x128 shape in {len(args.paths)} input(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
