#!/usr/bin/env python3
"""Compare the clock latencies of two layouts, sink by sink.

Usage: clock_compare.py BASE_DIR CHANGE_DIR OUTPUT

Each folder holds the clock table's measurements (MODE_CORNER.tsv). For
every mode, corner and clock the report gives both layouts' least, mean and
largest latency and skew, and the largest change of any one sink. A sink
that only one layout has, or a missing file, fails.
"""

import os
import sys

RUNS = ("func_SS", "func_FF", "shift_SS", "shift_FF")


def read(path):
    sinks = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink":
                    sinks[(fields[1], fields[2])] = float(fields[3])
    except OSError as error:
        sys.exit(f"FAIL clock compare: {path}: {error.strerror}")
    if not sinks:
        sys.exit(f"FAIL clock compare: {path} holds no sink")
    return sinks


def main():
    base_dir, change_dir, output = sys.argv[1:4]
    lines = ["run\tclock\tsinks\tbase_min\tbase_mean\tbase_max\tbase_skew\t"
             "change_min\tchange_mean\tchange_max\tchange_skew\tlargest_sink_change"]
    failures = 0
    largest = 0.0
    for run in RUNS:
        base = read(os.path.join(base_dir, f"{run}.tsv"))
        change = read(os.path.join(change_dir, f"{run}.tsv"))
        if set(base) != set(change):
            print(f"FAIL clock compare: {run}: {len(set(base) ^ set(change))} sinks in one layout only")
            failures += 1
            continue
        for clock in sorted({clock for clock, _ in base}):
            keys = [key for key in base if key[0] == clock]
            before = [base[key] for key in keys]
            after = [change[key] for key in keys]
            worst = max(abs(change[key] - base[key]) for key in keys)
            largest = max(largest, worst)
            row = [run, clock, str(len(keys))]
            for values in (before, after):
                row += [f"{min(values):.1f}", f"{sum(values) / len(values):.1f}", f"{max(values):.1f}",
                        f"{max(values) - min(values):.1f}"]
            row.append(f"{worst:.1f}")
            lines.append("\t".join(row))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock compare: largest change of a sink {largest:.1f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
