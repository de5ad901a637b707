#!/usr/bin/env python3
"""Nets whose connections or wiring differ between two DEF files.

Usage: changed_nets.py BASE_DEF CHANGE_DEF OUTPUT

A net counts as changed when its pins or any of its routing statements
differ. Clock nets are marked: those of the clock trees (clknet_*) and any
other that reaches a CLK pin, the spare flops' tied pins aside.
"""

import re
import sys


def nets_of(path):
    nets = {}
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                nets[current] = [stripped]
            elif current is not None:
                nets[current].append(stripped)
    if not nets:
        sys.exit(f"FAIL changed nets: {path} has no NETS section")
    return nets


def clock(name, text):
    return name.startswith("clknet_") or re.search(r"\( (?!spare_)\S+ CLK \)", text) is not None


def main():
    base = nets_of(sys.argv[1])
    change = nets_of(sys.argv[2])
    rows = []
    for name in sorted(set(base) | set(change)):
        before = base.get(name)
        after = change.get(name)
        if before == after:
            continue
        kind = "added" if before is None else "removed" if after is None else "changed"
        text = " ".join(after or before)
        rows.append((name, kind, "clock" if clock(name, text) else "signal"))
    with open(sys.argv[3], "w") as handle:
        handle.write("net\tchange\tkind\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    clocks = [row[0] for row in rows if row[2] == "clock"]
    print(f"changed nets: {len(rows)} ({sum(1 for row in rows if row[1] == 'added')} added), "
          f"clock nets among them: {len(clocks)}" + (f" ({', '.join(clocks)})" if clocks else ""))


if __name__ == "__main__":
    main()
