#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import textwrap

GROUPS = (
    ("Pixel input", ("pix_in_*",)),
    ("Pixel output", ("pix_out_*",)),
    ("Light source", ("ls_*",)),
    ("APB", ("apb_*",)),
    ("Scan", ("scan_*",)),
    ("Clocks and resets", ("clk_core", "pclk", "rst_n", "presetn")),
)
CHECKS = (("setup", "SS"), ("hold", "FF"))
HEADER = ("design", "mode", "corner", "check", "period", "parasitics")
COLUMNS = ["port", "name", "direction", "status", "slack", "other_end", "launch_clock", "capture_clock"]
STATUSES = ("timed", "clock", "case analysis", "unconnected", "false path", "unconstrained")
REASONS = {
    "clock": "a clock port",
    "case analysis": "a port that the mode holds constant by case analysis",
    "unconnected": "a port that no cell of the block reads or drives",
    "false path": "a port whose check the constraints waive by a false path",
    "unconstrained": "a port that no constraint of the mode times",
}
BIT = re.compile(r"^(.+)\[(\d+)\]$")


class InputError(Exception):
    pass


def read_listing(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    listing = {"path": path, "ports": {}}
    columns = False
    finished = False
    for count, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if finished:
            raise InputError(f"{path} line {count}: text after the end line")
        if len(fields) == 2 and fields[0] in HEADER and fields[0] not in listing:
            listing[fields[0]] = fields[1]
        elif fields == COLUMNS:
            columns = True
        elif fields[0] == "port" and len(fields) == len(COLUMNS) and columns:
            name, direction, status, slack, other, launch, capture = fields[1:]
            if direction not in ("input", "output") or status not in STATUSES or name in listing["ports"]:
                raise InputError(f"{path} line {count}: port line not understood")
            entry = {"direction": direction, "status": status}
            if status == "timed":
                try:
                    entry["slack"] = float(slack)
                except ValueError:
                    raise InputError(f"{path} line {count}: {slack!r} is no slack") from None
                if other == "-":
                    raise InputError(f"{path} line {count}: a timed port without the path's other end")
                entry.update(other=other, launch=launch, capture=capture)
            elif [slack, other, launch, capture] != ["-"] * 4:
                raise InputError(f"{path} line {count}: port {name} is {status}, yet has a path")
            listing["ports"][name] = entry
        elif line == "end":
            finished = True
        else:
            raise InputError(f"{path} line {count}: {line[:60]!r} not understood")
    if not finished:
        raise InputError(f"{path}: no end line, the timing session did not finish")
    for key in HEADER:
        if key not in listing:
            raise InputError(f"{path}: no {key} line")
    if (listing["check"], listing["corner"]) not in CHECKS:
        raise InputError(f"{path}: {listing['check']} at {listing['corner']}, the table takes setup at SS and hold at FF")
    try:
        listing["period"] = float(listing["period"])
    except ValueError:
        raise InputError(f"{path}: {listing['period']!r} is no period") from None
    if not listing["ports"]:
        raise InputError(f"{path}: no port")
    return listing


def group_of(bus):
    for title, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(bus, pattern) for pattern in patterns):
            return title
    raise InputError(f"port {bus} belongs to no interface group")


def buses_of(ports):
    buses = {}
    for name in ports:
        match = BIT.match(name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(bus, []).append((bit, name))
    for bus, bits in buses.items():
        if len(bits) > 1 and None in [bit for bit, _ in bits]:
            raise InputError(f"{bus} is both a port and a bus")
    return buses


def ps(value):
    return f"{value:.1f}"


def grade_words(period):
    return f"{period:g} ps"


def cell(listing, bits):
    timed = [(listing["ports"][name]["slack"], bit) for bit, name in bits
             if listing["ports"][name]["status"] == "timed"]
    if timed:
        slack, bit = min(timed)
        return ps(slack) + (f" [{bit}]" if len(bits) > 1 else "")
    statuses = sorted({listing["ports"][name]["status"] for _, name in bits})
    return ", ".join(statuses)


def internal_clocks(listings, bits):
    # the clock of the register at the port's other end
    found = []
    for listing in listings:
        for _, name in bits:
            entry = listing["ports"][name]
            if entry["status"] != "timed":
                continue
            clock = entry["capture" if entry["direction"] == "input" else "launch"]
            if clock != "-" and clock not in found:
                found.append(clock)
    return ", ".join(found) if found else "--"


def names(items):
    items = [f"``{item}``" for item in items]
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def left_out(listings, labels, bits):
    # bits without a timed path in a column where others of the bus have one
    reasons = {}
    for listing, label in zip(listings, labels):
        if not any(listing["ports"][name]["status"] == "timed" for _, name in bits):
            continue
        for _, name in bits:
            status = listing["ports"][name]["status"]
            if status != "timed":
                reasons.setdefault(name, []).append((status, label))
    grouped = {}
    for name, where in reasons.items():
        grouped.setdefault(tuple(where), []).append(name)
    sentences = []
    for where, ports in grouped.items():
        verb = "is" if len(ports) == 1 else "are"
        if len(where) == len(listings) and len({status for status, _ in where}) == 1:
            sentences.append(f"{names(ports)} {verb} {where[0][0]} and left out of the figures.")
        else:
            columns = ", ".join(f"{status} in {label}" for status, label in where)
            sentences.append(f"{names(ports)} {verb} left out of the figures where {verb} not timed ({columns}).")
    return sentences


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def main():
    parser = argparse.ArgumentParser(description="Slack at each signal pin, setup at SS and hold at FF, at each grade.")
    parser.add_argument("listings", nargs="+", help="listings of flow/pin_slacks.tcl")
    parser.add_argument("--grades", nargs="+", type=float, required=True, help="core periods in ps, the speed grade's first")
    parser.add_argument("--run", required=True)
    parser.add_argument("--parasitics", required=True, help="where the parasitics come from, as a phrase")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # one listing for each check at each grade, all of one design and mode
    failures = []
    listings = {}
    for path in options.listings:
        try:
            listing = read_listing(path)
        except InputError as error:
            failures.append(str(error))
            continue
        key = (listing["check"], listing["period"])
        if listing["period"] not in options.grades:
            failures.append(f"{path}: clk_core at {grade_words(listing['period'])} is none of the grades asked for")
        elif key in listings:
            failures.append(f"{path}: {key[0]} at {grade_words(key[1])} is also in {listings[key]['path']}")
        else:
            listings[key] = listing
    for grade in options.grades:
        for check, corner in CHECKS:
            if (check, grade) not in listings and not failures:
                failures.append(f"no listing of {check} at {corner} with clk_core at {grade_words(grade)}")
    if not failures:
        first = listings[CHECKS[0][0], options.grades[0]]
        for listing in listings.values():
            for key in ("design", "mode"):
                if listing[key] != first[key]:
                    failures.append(f"{listing['path']}: {key} {listing[key]}, {first['path']} has {first[key]}")
            directions = {name: entry["direction"] for name, entry in listing["ports"].items()}
            if directions != {name: entry["direction"] for name, entry in first["ports"].items()}:
                failures.append(f"{listing['path']}: its ports differ from those of {first['path']}")
    if not failures:
        try:
            buses = buses_of(first["ports"])
            groups = {title: [] for title, _ in GROUPS}
            for bus, bits in buses.items():
                groups[group_of(bus)].append((bus, sorted(bits, key=lambda item: (item[0] is None, item[0]))))
        except InputError as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"FAIL pin slacks: {failure}")
        sys.exit(1)

    columns = [(check, corner, grade) for check, corner in CHECKS for grade in options.grades]
    ordered = [listings[check, grade] for check, _, grade in columns]
    statuses = {entry["status"] for listing in ordered for entry in listing["ports"].values()} - {"timed"}
    design, mode = first["design"], first["mode"]

    lines = [f".. generated by flow/pin_slacks.py from the {mode} timing of run {options.run} (make pin-slacks)", ""]
    lines += heading("Crinoline-LTM pin slacks", "=")
    grades = " and ".join(grade_words(grade) for grade in options.grades)
    lines += paragraph(f"The tables below give the slack at each signal pin of ``{design}`` in run {options.run}, in ps,"
                       f" under the constraints of {mode} with ``clk_core`` at {grades}. Setup is timed at SS and hold"
                       f" at FF, on the run's routed layout with the parasitics {options.parasitics}. The slack of an"
                       " input is the worst over the paths that start at it, and that of an output the worst over the"
                       " paths that end at it.")
    worst = {}
    for (check, corner, grade), listing in zip(columns, ordered):
        timed = [(entry["slack"], name) for name, entry in listing["ports"].items() if entry["status"] == "timed"]
        worst[check, grade] = min(timed) if timed else None
    summary = []
    for check, corner in CHECKS:
        figures = [(grade, worst[check, grade]) for grade in options.grades if worst[check, grade]]
        if not figures:
            continue
        pins = {name for _, (_, name) in figures}
        slacks = {ps(slack) for _, (slack, _) in figures}
        if len(slacks) == 1 and len(figures) > 1:
            every = "both grades" if len(figures) == 2 else "every grade"
            text = f"The worst {check} slack is {slacks.pop()} ps at {every}"
        else:
            text = f"The worst {check} slack is " + " and ".join(
                f"{ps(slack)} ps at {grade_words(grade)}" + ("" if len(pins) == 1 else f" at ``{name}``")
                for grade, (slack, name) in figures)
        summary.append(text + (f", at ``{pins.pop()}``." if len(pins) == 1 else "."))
    if summary:
        lines += paragraph(" ".join(summary))

    lines += paragraph("A bus is given by its worst bit, whose index follows the slack in brackets, and the bit may"
                       " differ between the columns. The internal clock is that of the register at the other end of"
                       " the worst paths, over every bit and column.")
    if statuses:
        reasons = [f"{status} for {REASONS[status]}" for status in STATUSES if status in statuses]
        text = ", ".join(reasons[:-1]) + " and " + reasons[-1] if len(reasons) > 1 else reasons[0]
        lines += paragraph(f"A pin without a timed path shows the reason instead of a slack: {text}.")

    labels = [f"{check} at {corner} with {grade_words(grade)}" for check, corner, grade in columns]
    header = ["Port", "Dir", "Bits"] + [f"{check.capitalize()} {corner}, {grade_words(grade)}"
                                        for check, corner, grade in columns] + ["Internal clock"]
    for title, _ in GROUPS:
        if not groups[title]:
            continue
        rows = []
        notes = []
        for bus, bits in sorted(groups[title]):
            direction = first["ports"][bits[0][1]]["direction"]
            rows.append([f"``{bus}``", "in" if direction == "input" else "out", str(len(bits))]
                        + [cell(listing, bits) for listing in ordered] + [internal_clocks(ordered, bits)])
            notes += left_out(ordered, labels, bits)
        lines += heading(title, "-")
        lines += table(header, rows)
        if notes:
            lines += paragraph(" ".join(notes))

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    for (check, corner, grade), listing in zip(columns, ordered):
        count = sum(entry["status"] == "timed" for entry in listing["ports"].values())
        figure = f"worst {ps(worst[check, grade][0])} ps at {worst[check, grade][1]}" if count else "no timed port"
        print(f"pin slacks: {check} at {corner}, clk_core at {grade_words(grade)}: {count} timed ports, {figure}")
    print(f"pin slacks: {len(first['ports'])} ports, run {options.run}, written to {options.output}")


if __name__ == "__main__":
    main()
