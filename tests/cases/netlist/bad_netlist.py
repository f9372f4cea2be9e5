#!/usr/bin/env python3
# ============================================================================
# bad_netlist.py  Writes a netlist with one scan pin tied off
# ============================================================================

import argparse
import csv
import pathlib
import re
import sys


def read_case(path):
    edits = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "edit":
            if len(words) != 5:
                sys.exit(f"bad_netlist: {path}: edit needs CHAIN POSITION PIN VALUE: {line}")
            edits.append((int(words[1]), int(words[2]), words[3], words[4]))
    if not edits:
        sys.exit(f"bad_netlist: {path} has no edit line")
    return edits


def main():
    parser = argparse.ArgumentParser(description="Tie off one scan pin of a netlist")
    parser.add_argument("--cells", required=True, help="chain cell list of the good netlist")
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.cells) as handle:
        positions = {(int(row["chain"]), int(row["position"])): row["instance"] for row in csv.DictReader(handle)}
    text = pathlib.Path(args.netlist).read_text()

    for chain, position, pin, value in read_case(args.case):
        instance = positions.get((chain, position))
        if instance is None or "/" in instance:
            sys.exit(f"bad_netlist: no cell of this netlist at chain {chain} position {position}")
        head = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\(", re.M)
        found = list(head.finditer(text))
        if len(found) != 1:
            sys.exit(f"bad_netlist: instance {instance} found {len(found)} times")
        start = found[0].end()
        end = text.index(");", start)
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", text[start:end])
        if count != 1:
            sys.exit(f"bad_netlist: {instance} has no pin {pin}")
        text = text[:start] + body + text[end:]
        print(f"bad_netlist: {instance} ({chain}, {position}) {pin} tied to {value}")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
