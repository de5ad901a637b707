#!/usr/bin/env python3
import argparse
import statistics
import sys
import textwrap

DOMAINS = ("clk_core", "clk_half", "clk_quarter")
DIVIDED = ("clk_half", "clk_quarter")
REPORTED = ("pclk",)
FIELDS = {"corner": 1, "mode": 1, "clocks": 1, "sink": 4, "pair": 4, "slew_limit": 2, "slew": 3,
          "trunk_net": 1, "trunk_end": 3, "end": 0}


class InputError(Exception):
    pass


def number(text, path, count):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path} line {count}: {text!r} is no number") from None


def read_result(path):
    result = {"sinks": [], "pairs": [], "slew_limits": {}, "slews": [], "trunk_nets": [], "trunk_ends": []}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}, the measurement did not run") from None
    finished = False
    with handle:
        for count, line in enumerate(handle, 1):
            kind, *fields = line.rstrip("\n").split("\t")
            if finished or kind not in FIELDS or len(fields) != FIELDS[kind]:
                raise InputError(f"{path} line {count} not understood: {line.rstrip()!r}")
            if kind in ("corner", "mode", "clocks"):
                result[kind] = fields[0]
            elif kind == "sink":
                result["sinks"].append((fields[0], fields[1], number(fields[2], path, count), fields[3]))
            elif kind == "pair":
                result["pairs"].append(tuple(fields))
            elif kind == "slew_limit":
                result["slew_limits"][fields[0]] = number(fields[1], path, count)
            elif kind == "slew":
                result["slews"].append((fields[0], number(fields[1], path, count), number(fields[2], path, count)))
            elif kind == "trunk_net":
                result["trunk_nets"].append(fields[0])
            elif kind == "trunk_end":
                if fields[2] == "missing":
                    raise InputError(f"{path} line {count}: trunk end {fields[1]} has no timing pin")
                result["trunk_ends"].append((fields[0], fields[1], number(fields[2], path, count)))
            elif kind == "end":
                finished = True
    if not finished or any(key not in result for key in ("corner", "mode", "clocks")):
        raise InputError(f"{path} is incomplete, the measurement did not finish")
    return result


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def ps(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Insertion delay, skew and clock slew from the measurements of each mode and corner.")
    parser.add_argument("results", nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layout", default="")
    parser.add_argument("--parasitics", default="")
    parser.add_argument("--run", default="", help="write the document form, for the named run")
    parser.add_argument("--grade", default="", help="the grade whose constraints and sign-off were read")
    parser.add_argument("--core-limit", type=float, default=350.0)
    parser.add_argument("--divided-limit", type=float, default=420.0)
    parser.add_argument("--skew-limit", type=float, default=80.0)
    parser.add_argument("--trunk-slew-aim", type=float, default=70.0)
    parser.add_argument("--trunk-corner", default="SS")
    options = parser.parse_args()

    try:
        results = [read_result(path) for path in options.results]
    except InputError as error:
        print(f"FAIL clock table: {error}")
        sys.exit(1)
    results.sort(key=lambda result: (result["mode"] != "func", result["mode"], result["corner"] != "SS", result["corner"]))
    failures = []

    # register domains from the functional mode, by corner
    domains = {}
    for result in results:
        if result["mode"] == "func":
            domains[result["corner"]] = {pin: clock for clock, pin, _, _ in result["sinks"]
                                         if clock in DOMAINS + REPORTED}
    if not domains:
        failures.append("no result of the func mode, so the registers have no domain")

    latency_rows = []
    macro_rows = []
    crossing_rows = []
    slew_rows = []
    trunk_rows = []
    trunk_over = []
    for result in results:
        mode, corner = result["mode"], result["corner"]
        functional = mode == "func"
        latency = {}
        groups = {domain: [] for domain in DOMAINS + REPORTED}
        macros = {domain: 0 for domain in groups}
        if functional:
            pairs = result["pairs"]
            shift_clocks = ""
        else:
            owner = domains.get(corner) or next(iter(domains.values()), {})
            shift_clocks = "/".join(sorted({clock for clock, _, _, _ in result["sinks"]}))
            others = [other for other in results if other["mode"] == "func"]
            pairs = next((other["pairs"] for other in others if other["corner"] == corner),
                         others[0]["pairs"] if others else [])
        for clock, pin, value, kind in result["sinks"]:
            latency[pin] = value
            domain = clock if functional else owner.get(pin)
            if domain in groups:
                groups[domain].append(value)
                macros[domain] += kind == "macro"

        # insertion delay and skew within each domain
        for domain in DOMAINS + REPORTED:
            values = groups[domain]
            label = domain if functional else f"{shift_clocks} at {domain} registers"
            if not values:
                failures.append(f"{mode} {corner}: no register clock pin is reached by {label}")
                continue
            skew = max(values) - min(values)
            insertion_limit = None
            skew_limit = None
            if domain in DOMAINS:
                skew_limit = options.skew_limit
                if functional:
                    insertion_limit = options.core_limit if domain == "clk_core" else options.divided_limit
            verdict = "pass" if skew_limit is not None else "no limit"
            if insertion_limit is not None and max(values) > insertion_limit:
                failures.append(f"{mode} {corner}: {label} insertion delay {ps(max(values))} ps, over {ps(insertion_limit)} ps")
                verdict = "FAIL"
            if skew_limit is not None and skew > skew_limit:
                failures.append(f"{mode} {corner}: {label} skew {ps(skew)} ps, over {ps(skew_limit)} ps")
                verdict = "FAIL"
            sinks = f"{len(values)} ({macros[domain]})" if macros[domain] else str(len(values))
            latency_rows.append([mode, corner, label, sinks, ps(min(values)), ps(statistics.fmean(values)),
                                 ps(max(values)), "none" if insertion_limit is None else ps(insertion_limit),
                                 ps(skew), "none" if skew_limit is None else ps(skew_limit), verdict])

        # macro clock pins against their domain's mean
        if functional:
            for clock, pin, value, kind in result["sinks"]:
                if kind == "macro" and groups.get(clock):
                    macro_rows.append([mode, corner, pin, clock, ps(value),
                                       ps(value - statistics.fmean(groups[clock]))])

        # skew between clk_core and each divided clock at the crossing registers
        directions = {}
        for launch_clock, launch_pin, capture_clock, capture_pin in pairs:
            if launch_pin in latency and capture_pin in latency:
                directions.setdefault((launch_clock, capture_clock), []).append(latency[capture_pin] - latency[launch_pin])
        for divided in DIVIDED:
            if not any(divided in key for key in directions):
                failures.append(f"{mode} {corner}: no crossing between clk_core and {divided} was found")
        for (launch_clock, capture_clock), skews in sorted(directions.items()):
            worst = max(skews, key=abs)
            verdict = "pass"
            if abs(worst) > options.skew_limit:
                failures.append(f"{mode} {corner}: skew {ps(worst)} ps from {launch_clock} to {capture_clock}, over {ps(options.skew_limit)} ps")
                verdict = "FAIL"
            crossing_rows.append([mode, corner, f"{launch_clock} to {capture_clock}", len(skews),
                                  ps(min(skews)), ps(max(skews)), ps(options.skew_limit), verdict])

        # clock-path slew
        if result["slew_limits"]:
            over = [(pin, slew, limit) for pin, slew, limit in result["slews"] if slew > limit]
            for pin, slew, limit in over:
                failures.append(f"{mode} {corner}: slew {ps(slew)} ps at {pin}, over {ps(limit)} ps")
            worst = max(result["slews"], key=lambda entry: entry[1] - entry[2], default=("none", 0.0, 0.0))
            slew_rows.append([mode, corner, len(result["slews"]), ps(worst[1]), worst[0], ps(worst[2]), len(over),
                              "FAIL" if over else "pass"])

        # clock trunks
        # Before the tree the clocks are ideal and no net carries the rule.
        if corner == options.trunk_corner and result["clocks"] != "ideal":
            if not result["trunk_nets"]:
                failures.append(f"{mode} {corner}: no net of the layout carries the clock_trunk rule")
            elif not result["trunk_ends"]:
                failures.append(f"{mode} {corner}: the clock_trunk nets drive no input pin")
            else:
                net, pin, slew = max(result["trunk_ends"], key=lambda entry: entry[2])
                over = sorted((entry for entry in result["trunk_ends"] if entry[2] > options.trunk_slew_aim),
                              key=lambda entry: -entry[2])
                trunk_rows.append([mode, corner, len(result["trunk_nets"]), len(result["trunk_ends"]), ps(slew), pin,
                                   ps(options.trunk_slew_aim), len(over), "over aim" if over else "within aim"])
                if functional:
                    trunk_over = over

    # The document form has no title of its own, as it is included below a
    # section of the integration manual.
    document = bool(options.run)
    section = "~" if document else "-"
    clocks = "ideal" if all(result["clocks"] == "ideal" for result in results) else "propagated"
    modes = " and ".join(sorted({result["mode"] for result in results}))
    corners = " and ".join(sorted({result["corner"] for result in results}, key=lambda corner: corner != "SS"))
    parasitics = options.parasitics or "estimated from placement"
    if document:
        lines = [f".. generated by flow/clock_table.py from the clock table of run {options.run} (make clock-table-doc)", ""]
        grade = f", at {options.grade}," if options.grade else ""
        lines += paragraph(f"The clock table of run {options.run}{grade} was measured on its routed layout in {modes} at"
                           f" {corners}, with {clocks} clocks and the parasitics {parasitics}.")
    else:
        lines = heading("Clock table", "=")
        lines += paragraph(f"Layout ``{options.layout}``, {modes} at {corners}, {clocks} clocks, parasitics {parasitics}.")
    lines += paragraph("The latency of a sink is the rising arrival at a register or macro clock pin, midway between"
                       " the early and the late arrival, in ps. The sink count gives the macro clock pins in parentheses.")
    lines += paragraph(f"The limits are {options.core_limit:g} ps of insertion delay on clk_core and"
                       f" {options.divided_limit:g} ps on clk_half and clk_quarter in func, and"
                       f" {options.skew_limit:g} ps of skew within each of these domains and between the registers"
                       " of each crossing in both modes. In shift, scan_clk runs through the same trees. The insertion"
                       " limits are those of the functional clocks and the specification sets none for scan_clk, so"
                       " its insertion is reported without a limit, as is pclk, which has a tree of its own.")

    lines += heading("Insertion delay and skew", section)
    lines += table(["Mode", "Corner", "Clock", "Sinks", "Min", "Mean", "Max", "Max limit", "Skew", "Skew limit", "Result"],
                   latency_rows)

    if macro_rows:
        lines += [""] + heading("Macro clock pins", section)
        lines += paragraph("Each macro clock pin is counted with the registers of its domain above. Its latency in func,"
                           " and its offset from the mean of its domain:")
        lines += table(["Mode", "Corner", "Pin", "Clock", "Latency", "From mean"], macro_rows)

    lines += [""] + heading("Crossings", section)
    lines += paragraph("The skew of a crossing is the capture register's latency less the launch register's, over"
                       " every pair of registers on a timed path between the two clocks in func. The shift rows take"
                       " the same pairs.")
    lines += table(["Mode", "Corner", "Path", "Pairs", "Min skew", "Max skew", "Limit", "Result"], crossing_rows)

    lines += [""] + heading("Clock trunks", section)
    lines += paragraph("The trunks are the nets of the layout on the ``clock_trunk`` rule, which the tree step gives"
                       " every clock net that drives only tree buffers and clock gates. Their ends are the input pins"
                       f" they drive. The slew there at {options.trunk_corner} is compared with the tree builder's slew"
                       f" aim of {options.trunk_slew_aim:g} ps. That aim is a design figure and no limit of the"
                       " specification, so an end over it is reported and fails nothing.")
    if trunk_rows:
        lines += table(["Mode", "Corner", "Nets", "Ends", "Worst slew", "At", "Aim", "Over aim", "Result"], trunk_rows)
    else:
        lines += ["The clocks are ideal, so the trunks are not measured."]
    if trunk_over:
        lines += [""] + paragraph(f"Trunk ends over the aim in func at {options.trunk_corner}:")
        lines += table(["End", "Net", "Slew"], [[pin, net, ps(slew)] for net, pin, slew in trunk_over[:20]])
        if len(trunk_over) > 20:
            lines += ["", f"{len(trunk_over) - 20} more ends are over the aim."]

    if slew_rows:
        lines += [""] + heading("Clock-path slew", section)
        lines += table(["Mode", "Corner", "Pins", "Worst", "At", "Limit", "Over", "Result"], slew_rows)
    else:
        lines += [""] + paragraph("The constraints set no clock-path slew limit, so no other clock slew is judged here.")[:-1]
    if failures:
        lines += [""] + heading("Failures", section) + [f"- {failure}" for failure in failures]
    text = "\n".join(lines) + "\n"

    with open(options.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if failures:
        print(f"clock table: {len(failures)} failures")
        sys.exit(1)
    print("clock table: clean")


if __name__ == "__main__":
    main()
