#!/usr/bin/env python3
"""Spare cells by kind for a trial synthesis of a metal-only change."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SUFFIX = "_ASAP7_75t_L"

# table rows, then spare kinds that only get a row when used
KINDS = {
    "INVx1": "inv",
    "NAND2x1": "nand",
    "NOR2x1": "nor",
    "AOI22x1": "aoi",
    "OAI22x1": "oai",
    "XOR2x1": "xor",
    "XNOR2x1": "xnor",
    "HB1xp67": "buf",
    "DFFHQNx1": "dff",
    "TIEHIx1": "tiehi",
    "TIELOx1": "tielo",
}
TABLE_ROWS = 8

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
USAGE_ROW = re.compile(r"^\s*(\d+)\s+[0-9.]+\s+(\S+)\s*$")


class MapError(Exception):
    pass


def netlist_cells(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise MapError(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, flags=re.M)
    if len(modules) != 1:
        raise MapError(f"{path}: expected one flat module, found {len(modules)}")
    cells = Counter()
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            cells[match.group(1)] += 1
    if not cells:
        raise MapError(f"{path}: no cell instances found")
    return modules[0], cells


def usage_cells(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise MapError(f"cannot read cell usage report {path}: {error.strerror}")
    cells = Counter()
    total = None
    for line in lines:
        match = USAGE_ROW.match(line)
        if not match:
            continue
        count, name = int(match.group(1)), match.group(2)
        if name == "cells":
            total = count
        else:
            cells[name] += count
    if total is None:
        raise MapError(f"{path}: no cell total in the report")
    if sum(cells.values()) != total:
        raise MapError(f"{path}: rows add up to {sum(cells.values())}, total says {total}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--usage", type=Path, required=True, help="cell usage report of the same run")
    parser.add_argument("--copies", type=int, default=3, help="instances of the change (one a colour)")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        module, cells = netlist_cells(args.netlist)
        reported = usage_cells(args.usage)
        if reported != cells:
            raise MapError("netlist and cell usage report disagree: " + ", ".join(
                f"{name} {cells[name]} against {reported[name]}"
                for name in sorted(set(cells) | set(reported)) if cells[name] != reported[name]))
        outside = sorted(name for name in cells if not (name.endswith(SUFFIX) and name[: -len(SUFFIX)] in KINDS))
        if outside:
            raise MapError(f"{args.netlist}: cells outside the spare kinds: " + ", ".join(
                f"{name} ({cells[name]})" for name in outside))
    except MapError as error:
        print(f"spare map: {error}", file=sys.stderr)
        return 1

    rows = []
    for index, (cell, kind) in enumerate(KINDS.items()):
        count = cells.get(cell + SUFFIX, 0)
        if index < TABLE_ROWS or count:
            rows.append((kind, count))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.output.open("w") as handle:
        handle.write("kind\tper_colour\ttotal\n")
        for kind, count in rows:
            handle.write(f"{kind}\t{count}\t{count * args.copies}\n")
    per_copy = sum(count for _, count in rows)
    print(f"spare map: {module}, {per_copy} cells a copy, {per_copy * args.copies} for {args.copies}, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
