#!/usr/bin/env python3
"""Write a copy of a DEF with one pin of one instance taken off its net.

The instance is the first component whose cell starts with --cell and whose name does not start with
--skip, so that a check can be shown to fail on a layout with, for example, one functional scan flop
off its chain.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", required=True, help="cell name prefix of the instance")
    parser.add_argument("--skip", default="", help="instance name prefix to pass over")
    parser.add_argument("--pin", required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit(f"def_disconnect: {args.source} has no COMPONENTS section")
    chosen = None
    for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        if cell.startswith(args.cell) and not (args.skip and name.startswith(args.skip)):
            chosen = name
            break
    if chosen is None:
        sys.exit(f"def_disconnect: no instance of a {args.cell} cell")
    nets = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.M | re.S)
    pattern = re.compile(r"\(\s*" + re.escape(chosen) + r"\s+" + re.escape(args.pin) + r"\s*\)")
    section, count = pattern.subn("", nets.group(0))
    if count != 1:
        sys.exit(f"def_disconnect: {chosen}/{args.pin} is on {count} nets, not one")
    open(args.target, "w").write(text[:nets.start()] + section + text[nets.end():])
    print(f"def_disconnect: {chosen}/{args.pin} taken off its net in {args.target}")


if __name__ == "__main__":
    main()
