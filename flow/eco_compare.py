#!/usr/bin/env python3
"""Join hold listings of flow/eco_compare.tcl per end, against the sign-off's."""

import argparse
import csv
import sys

TERMS = ["slack", "arrival", "required", "capture_latency", "crpr", "margin", "end_slew"]


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL eco compare: {path} lists no end")
    return {row["end"]: row for row in rows}


def number(value):
    return None if value == "na" else float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="listing of the sign-off's session")
    parser.add_argument("--estimate", action="append", required=True, metavar="LABEL=LISTING",
                        help="listing of an ECO session")
    parser.add_argument("--ends", type=int, default=30)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    signoff = read(args.signoff)
    estimates = []
    for item in args.estimate:
        label, _, path = item.partition("=")
        estimates.append((label, read(path)))
    worst = sorted(signoff, key=lambda end: float(signoff[end]["slack"]))[: args.ends]

    lines = []
    summary = []
    for label, rows in estimates:
        missing = [end for end in worst if end not in rows]
        if missing:
            sys.exit(f"FAIL eco compare: {label} does not list {missing[0]}")
        differences = [float(rows[end]["slack"]) - float(signoff[end]["slack"]) for end in worst]
        summary.append((label, min(differences), max(differences)))

    mode = signoff[worst[0]]["mode"]
    lines.append(f"hold at FF, mode {mode}: the {len(worst)} worst ends of the sign-off's session")
    lines.append("slack in ps; each estimate's difference to the sign-off, and the terms that make it")
    lines.append("")
    header = f"{'end':52s} {'sign-off':>9s}"
    for label, _ in estimates:
        header += f" {label:>9s} {'diff':>6s} {'req':>6s} {'arr':>6s} {'capt':>6s} {'crpr':>6s}"
    lines.append(header)
    for end in worst:
        row = signoff[end]
        line = f"{end[:52]:52s} {float(row['slack']):9.2f}"
        for _, rows in estimates:
            other = rows[end]
            terms = []
            for term in ["required", "arrival", "capture_latency", "crpr"]:
                a, b = number(other[term]), number(row[term])
                terms.append("na" if a is None or b is None else f"{a - b:.2f}")
            line += f" {float(other['slack']):9.2f} {float(other['slack']) - float(row['slack']):6.2f}"
            line += "".join(f" {term:>6s}" for term in terms)
        lines.append(line)
    lines.append("")
    for label, low, high in summary:
        lines.append(f"{label}: estimate less sign-off {low:+.2f} to {high:+.2f} ps")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-len(summary):]))


if __name__ == "__main__":
    main()
