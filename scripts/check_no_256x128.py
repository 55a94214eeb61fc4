#!/usr/bin/env python3
import argparse
import gzip
import re
import struct
import sys
from pathlib import Path

WITHDRAWN = re.compile(r"256x128")

# GDSII record types that carry a structure name
GDS_STRNAME = 0x06
GDS_SNAME = 0x12
GDS_ASCII = 0x06


def open_bytes(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rb")
    return open(path, "rb")


def is_gds(path):
    name = path.name.lower()
    return name.endswith(".gds") or name.endswith(".gds2") or name.endswith(".gds.gz")


def gds_names(path):
    """Yields (kind, name) for every structure definition and reference in a GDSII stream."""
    with open_bytes(path) as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, record, datatype = struct.unpack(">HBB", data[offset:offset + 4])
        if length < 4:
            break
        if datatype == GDS_ASCII and record in (GDS_STRNAME, GDS_SNAME):
            name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")
            yield ("structure" if record == GDS_STRNAME else "reference"), name
        offset += length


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
        elif path.is_file():
            files = [path]
        else:
            problems.append(f"{path}: no such file")
            continue
        for file in files:
            try:
                hits.extend(find_in_file(file))
            except (OSError, EOFError, gzip.BadGzipFile) as error:
                problems.append(f"{file}: can't be read ({error})")
    return hits, problems


def main():
    parser = argparse.ArgumentParser(
        description="Fails when a netlist, DEF, LEF, Liberty or GDS names the withdrawn 256x128 SRAM shape.")
    parser.add_argument("paths", nargs="+", help="netlists, DEF, LEF, Liberty, GDS, or folders of them")
    args = parser.parse_args()

    hits, problems = find(args.paths)
    for line in hits + problems:
        print(line)
    if hits or problems:
        print(f"FAIL: {len(hits)} reference(s) to the withdrawn 256x128 shape, {len(problems)} unreadable input(s)")
        return 1
    print(f"PASS: no 256x128 shape in {len(args.paths)} input(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
