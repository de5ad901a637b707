#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

# groups, in order; the first that matches takes the instance
GROUPS = (
    ("macros", lambda name, cell: cell.startswith(("fakeram", "fakeregfile"))),
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("flops and latches", lambda name, cell: re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", cell) is not None),
    ("clock tree and gates",
     lambda name, cell: cell.startswith("ICG") or re.match(r"(clkbuf|clkfeed|clkskew|clkdelay|clkload|clklag|clkbalance)", name) is not None),
    ("other logic", lambda name, cell: True),
)
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def fail(message):
    print(f"FAIL power split: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group of cells")
    parser.add_argument("--signoff-out", required=True)
    parser.add_argument("--in-use", default="", help="spares that a change has taken, which count as logic")
    args = parser.parse_args()
    in_use = set(args.in_use.replace(",", " ").split())

    path = f"{args.signoff_out}/power/instances.tsv"
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    totals = {name: [0.0, 0.0, 0] for name, _ in GROUPS}
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if tuple(reader.fieldnames or ()) != COLUMNS:
            fail(f"{path}: columns {reader.fieldnames}, expected {list(COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            try:
                total = float(row["total_w"])
                leakage = float(row["leakage_w"])
            except (TypeError, ValueError):
                fail(f"{path} line {line}: no number in {row}")
            for name, test in GROUPS:
                if row["instance"] in in_use and name == "spare cells":
                    continue
                if test(row["instance"], row["cell"]):
                    totals[name][0] += total
                    totals[name][1] += leakage
                    totals[name][2] += 1
                    break

    # the macros' stated power comes on top of their Liberty power
    try:
        with open(f"{args.signoff_out}/report.json") as report_file:
            report = json.load(report_file)
        power_mw = float(report["figures"]["power_mw"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"no power_mw in {args.signoff_out}/report.json ({error})")
    cells_mw = sum(value[0] for value in totals.values()) * 1e3
    stated_mw = power_mw - cells_mw
    if stated_mw < -0.01:
        fail(f"instances add up to {cells_mw:.3f} mW, over the run's {power_mw:.3f} mW")

    # the macros in two rows: their views' power, which the design can change,
    # and the power that the limits state beyond the views
    rows = []
    for name, (total, leakage, count) in totals.items():
        if name == "macros":
            rows.append(("macros, views", count, total * 1e3, leakage * 1e3))
            rows.append(("macros, stated", count, stated_mw, 0.0))
        else:
            rows.append((name, count, total * 1e3, leakage * 1e3))
    print(f"{'group':<22} {'instances':>9} {'total mW':>9} {'leakage mW':>11}")
    for name, count, total, leakage in rows:
        print(f"{name:<22} {count:>9} {total:>9.3f} {leakage:>11.3f}")
    print(f"{'all':<22} {sum(v[2] for v in totals.values()):>9} {power_mw:>9.3f} "
          f"{sum(v[1] for v in totals.values()) * 1e3:>11.3f}")

if __name__ == "__main__":
    main()
