#!/usr/bin/env python3
import argparse
import statistics
import sys

DOMAINS = ("clk_core", "clk_half", "clk_quarter")
DIVIDED = ("clk_half", "clk_quarter")


def read_result(path):
    result = {"sinks": [], "pairs": [], "slew_limits": {}, "slews": []}
    with open(path) as handle:
        for line in handle:
            kind, *fields = line.rstrip("\n").split("\t")
            if kind in ("corner", "mode", "clocks"):
                result[kind] = fields[0]
            elif kind == "sink":
                result["sinks"].append((fields[0], fields[1], float(fields[2])))
            elif kind == "pair":
                result["pairs"].append(tuple(fields))
            elif kind == "slew_limit":
                result["slew_limits"][fields[0]] = float(fields[1])
            elif kind == "slew":
                result["slews"].append((fields[0], float(fields[1]), float(fields[2])))
    for key in ("corner", "mode", "clocks"):
        if key not in result:
            raise SystemExit(f"clock table: {path} is incomplete, the measurement did not finish")
    return result


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return lines


def ps(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Insertion delay, skew and clock slew from the measurements of each mode and corner.")
    parser.add_argument("results", nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layout", default="")
    parser.add_argument("--parasitics", default="")
    parser.add_argument("--core-limit", type=float, default=350.0)
    parser.add_argument("--divided-limit", type=float, default=420.0)
    parser.add_argument("--skew-limit", type=float, default=80.0)
    options = parser.parse_args()

    results = [read_result(path) for path in options.results]
    results.sort(key=lambda result: (result["mode"] != "func", result["mode"], result["corner"] != "SS", result["corner"]))
    failures = []

    # register domains from the functional mode, by corner
    domains = {}
    for result in results:
        if result["mode"] == "func":
            domains[result["corner"]] = {pin: clock for clock, pin, _ in result["sinks"] if clock in DOMAINS}
    if not domains:
        failures.append("no result of the func mode, so the registers have no domain")

    latency_rows = []
    crossing_rows = []
    slew_rows = []
    for result in results:
        mode, corner = result["mode"], result["corner"]
        limited = mode == "func"
        latency = {}
        groups = {domain: [] for domain in DOMAINS}
        if limited:
            for clock, pin, value in result["sinks"]:
                latency[pin] = value
                if clock in groups:
                    groups[clock].append(value)
            pairs = result["pairs"]
        else:
            owner = domains.get(corner) or next(iter(domains.values()), {})
            shift_clocks = "/".join(sorted({clock for clock, _, _ in result["sinks"]}))
            for clock, pin, value in result["sinks"]:
                latency[pin] = value
                if pin in owner:
                    groups[owner[pin]].append(value)
            functional = [other for other in results if other["mode"] == "func"]
            pairs = next((other["pairs"] for other in functional if other["corner"] == corner), functional[0]["pairs"] if functional else [])

        # insertion delay and skew within each domain
        for domain in DOMAINS:
            values = groups[domain]
            label = domain if limited else f"{shift_clocks} at {domain} registers"
            if not values:
                failures.append(f"{mode} {corner}: no register clock pin is reached by {label}")
                continue
            insertion_limit = options.core_limit if domain == "clk_core" else options.divided_limit
            skew = max(values) - min(values)
            verdict = "report"
            if limited:
                verdict = "pass"
                if max(values) > insertion_limit:
                    failures.append(f"{mode} {corner}: {domain} insertion delay {ps(max(values))} ps, over {ps(insertion_limit)} ps")
                    verdict = "FAIL"
                if skew > options.skew_limit:
                    failures.append(f"{mode} {corner}: {domain} skew {ps(skew)} ps, over {ps(options.skew_limit)} ps")
                    verdict = "FAIL"
            latency_rows.append([mode, corner, label, len(values), ps(min(values)), ps(statistics.fmean(values)),
                                 ps(max(values)), ps(skew), verdict])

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
            verdict = "report"
            if limited:
                verdict = "pass"
                if abs(worst) > options.skew_limit:
                    failures.append(f"{mode} {corner}: skew {ps(worst)} ps from {launch_clock} to {capture_clock}, over {ps(options.skew_limit)} ps")
                    verdict = "FAIL"
            crossing_rows.append([mode, corner, f"{launch_clock} to {capture_clock}", len(skews),
                                  ps(min(skews)), ps(max(skews)), verdict])

        # clock-path slew
        if result["slew_limits"]:
            over = [(pin, slew, limit) for pin, slew, limit in result["slews"] if slew > limit]
            for pin, slew, limit in over:
                failures.append(f"{mode} {corner}: slew {ps(slew)} ps at {pin}, over {ps(limit)} ps")
            worst = max(result["slews"], key=lambda entry: entry[1] - entry[2], default=("none", 0.0, 0.0))
            slew_rows.append([mode, corner, len(result["slews"]), ps(worst[1]), worst[0], ps(worst[2]), len(over),
                              "FAIL" if over else "pass"])

    lines = ["Clock table", "===========", ""]
    if options.layout:
        lines.append(f"Layout ``{options.layout}``, parasitics {options.parasitics or 'estimated'}.")
    clocks = sorted({f"{result['mode']} {result['clocks']}" for result in results})
    lines += [f"Clocks: {', '.join(clocks)}. Latency is taken at each register and macro clock pin,"
              " midway between the early and late arrival, in ps.", ""]
    lines += [f"Limits: insertion delay {ps(options.core_limit)} ps on clk_core and {ps(options.divided_limit)} ps on"
              f" clk_half and clk_quarter, skew {ps(options.skew_limit)} ps within a domain and between the"
              " registers of a crossing. Shift rows are reported without a limit.", ""]
    lines += ["Insertion delay and skew", "------------------------", ""]
    lines += table(["Mode", "Corner", "Clock", "Sinks", "Min", "Mean", "Max", "Skew", "Result"], latency_rows)
    lines += ["", "Crossings", "---------", "",
              "Skew is the capture register's latency less the launch register's, over every pair of registers"
              " on a timed path between the two clocks.", ""]
    lines += table(["Mode", "Corner", "Path", "Pairs", "Min skew", "Max skew", "Result"], crossing_rows)
    if slew_rows:
        lines += ["", "Clock-path slew", "---------------", ""]
        lines += table(["Mode", "Corner", "Pins", "Worst", "At", "Limit", "Over", "Result"], slew_rows)
    else:
        lines += ["", "The constraints set no clock-path slew limit, so clock slew is not read here."]
    if failures:
        lines += ["", "Failures", "--------", ""] + [f"- {failure}" for failure in failures]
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
