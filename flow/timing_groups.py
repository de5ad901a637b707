#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap

SIDES = (("setup", "max"), ("hold", "min"))
CLOCK_ORDER = ("clk_core", "clk_half", "clk_quarter", "ls_clk", "pclk", "scan_clk")
TIMER_GROUPS = ("path delay", "asynchronous", "gated clock")
FORMATS = ("full", "full_clock", "full_clock_expanded")

# report_checks options that keep every group
LAYOUT_OPTIONS = {"-path_delay", "-format", "-fields", "-digits", "-corner", "-scene",
                  "-endpoint_path_count", "-endpoint_count"}
LAYOUT_FLAGS = {"-no_line_splits", "-unique_paths_to_endpoint", "-unique_edges_to_endpoint"}
COUNT_OPTIONS = {"-group_path_count", "-group_count"}

SLACK_LINE = re.compile(r"^\s*(-?\d+\.(\d+))\s+slack \((MET|VIOLATED)\)\s*$")
BORROW_LINE = re.compile(r"^(-+|[A-Za-z][\w ]*\S\s+-?\d+\.\d+)$")
TCL_WORD = re.compile(r"\{[^{}]*\}|\"[^\"]*\"|\S+")
OUTPUT_DELAY = re.compile(r"set_output_delay\s.*-clock \[get_clocks \{([^}]*)\}\].*\[get_ports \{([^}]*)\}\]")


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}, {what}") from None


def read_command(folder, report):
    # The sign-off's own script tells whether a report lists every group or
    # only some, and so whether a group missing from it has no path.
    path = os.path.join(folder, "sta.tcl")
    found = []
    for count, line in enumerate(read_text(path, "the sign-off script that wrote the reports").splitlines(), 1):
        words = TCL_WORD.findall(line)
        if not words or words[0] != "report_checks":
            continue
        if len(words) < 3 or words[-2] != ">":
            raise InputError(f"{path} line {count}: report_checks writes to no report file")
        target = words[-1]
        if target == f"{report}.rpt" or re.fullmatch(r"\$\w+\.rpt", target):
            found.append((count, words[1:-2]))
    if len(found) != 1:
        raise InputError(f"{path}: {len(found)} report_checks commands write {report}.rpt, the table takes exactly one")
    count, words = found[0]

    command = {"count": 1, "slack_max": None}
    index = 0
    while index < len(words):
        option = words[index]
        value = words[index + 1].strip("{}\"") if index + 1 < len(words) else ""
        if option in LAYOUT_FLAGS:
            index += 1
            continue
        if option not in LAYOUT_OPTIONS | COUNT_OPTIONS | {"-slack_max"}:
            raise InputError(f"{path} line {count}: report_checks {option} is a report layout the table does not know")
        if not value or value.startswith("-") and option != "-slack_max":
            raise InputError(f"{path} line {count}: report_checks {option} has no value")
        if option == "-format" and value not in FORMATS:
            raise InputError(f"{path} line {count}: report_checks -format {value} is a layout the table does not know")
        if option in COUNT_OPTIONS:
            if not value.isdigit() or int(value) < 1:
                raise InputError(f"{path} line {count}: report_checks {option} {value} is no path count")
            command["count"] = int(value)
        elif option == "-slack_max":
            try:
                command["slack_max"] = float(value)
            except ValueError:
                raise InputError(f"{path} line {count}: report_checks -slack_max {value} is no slack") from None
        index += 2
    return command


def read_report(path, path_type):
    text = read_text(path, "the sign-off did not write it")
    if not text.strip():
        raise InputError(f"{path}: empty, the sign-off did not finish it")
    paths = []
    block = None
    borrowing = False
    no_paths = False
    for count, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if line.startswith("Startpoint: "):
            if block:
                raise InputError(f"{path} line {count}: the path at line {block['line']} has no slack line"
                                 " before the next path starts")
            block = {"line": count}
            borrowing = False
            continue

        # between paths
        if block is None:
            if not stripped:
                borrowing = False
            elif stripped.startswith("[WARNING") or stripped.startswith("Warning:"):
                pass
            elif stripped == "No paths found." and not paths:
                no_paths = True
            elif stripped == "Time Borrowing Information" and paths:
                borrowing = True
            elif borrowing and BORROW_LINE.match(stripped):
                pass
            else:
                raise InputError(f"{path} line {count}: {stripped[:60]!r} not understood outside a path")
            continue

        # within a path
        for key in ("Endpoint", "Path Group", "Path Type"):
            if line.startswith(f"{key}: "):
                if key in block:
                    raise InputError(f"{path} line {count}: the path at line {block['line']} has a second {key} line")
                block[key] = line.split(": ", 1)[1].strip()
        if "slack (" not in line:
            continue
        match = SLACK_LINE.match(line)
        if not match:
            raise InputError(f"{path} line {count}: slack line not understood: {stripped!r}")
        for key in ("Endpoint", "Path Group", "Path Type"):
            if key not in block:
                raise InputError(f"{path}: the path at line {block['line']} has no {key} line")
        if block["Path Type"] != path_type:
            raise InputError(f"{path} line {block['line']}: a {block['Path Type']} path in the {path_type} report")
        paths.append({"group": block["Path Group"], "slack": float(match.group(1)), "digits": len(match.group(2)),
                      "endpoint": block["Endpoint"].split()[0], "line": block["line"]})
        block = None
    if block:
        raise InputError(f"{path}: the path at line {block['line']} has no slack line, the report is cut short")
    if no_paths and paths:
        raise InputError(f"{path}: reports both paths and 'No paths found.'")
    if not paths and not no_paths:
        raise InputError(f"{path}: no path and no 'No paths found.', the report is not understood")
    return paths


def by_group(paths, command, path):
    # The timer sorts near ties by more than the slack, so a path may follow
    # one a digit better. Anything further out of order is no listing by group.
    groups = []
    for entry in paths:
        if not groups or groups[-1][0] != entry["group"]:
            if any(group == entry["group"] for group, _ in groups):
                raise InputError(f"{path} line {entry['line']}: group {entry['group']} is listed in two places")
            groups.append((entry["group"], []))
        listed = groups[-1][1]
        if listed and entry["slack"] < listed[-1]["slack"] - 1.01 * 10 ** -entry["digits"]:
            raise InputError(f"{path} line {entry['line']}: group {entry['group']} is not listed worst first,"
                             " so the report is not the timer's listing by group")
        listed.append(entry)
    for group, listed in groups:
        if len(listed) > command["count"]:
            raise InputError(f"{path}: group {group} lists {len(listed)} paths, the report gives a group"
                             f" {command['count']}")
    return groups


def same_end(end, entry):
    pin, slack = end
    return (pin == entry["endpoint"] or pin.startswith(entry["endpoint"] + "/")) \
        and abs(slack - entry["slack"]) <= 0.5 * 10 ** -entry["digits"] + 1e-9


def opens(ends, at, listed):
    if at + len(listed) > len(ends):
        return False
    return all(same_end(ends[at + offset], entry) for offset, entry in enumerate(listed))


def check_ends(groups, ends, command, facts, path, tsv):
    # The sign-off's own list of every path end runs group by group in the
    # report's order. A report that drops a group leaves path ends over, so
    # each group's share must open with its listed paths, hold none worse and
    # end only at registers and outputs of the group's clock.
    if command["slack_max"] is not None:
        ends = [end for end in ends if end[1] <= command["slack_max"] + 1e-9]
    at = 0
    for index, (group, listed) in enumerate(groups):
        if not opens(ends, at, listed):
            raise InputError(f"{path}: group {group} does not match the path ends in {tsv} from entry {at + 1}")
        stop = len(ends)
        if index + 1 < len(groups):
            following = groups[index + 1][1]
            stop = next((start for start in range(at + len(listed), len(ends)) if opens(ends, start, following)), None)
            if stop is None:
                raise InputError(f"{path}: group {groups[index + 1][0]} is not among the path ends in {tsv}")
        share = ends[at:stop]
        if len(listed) < command["count"] and len(share) != len(listed):
            raise InputError(f"{path}: group {group} lists {len(listed)} paths, yet {tsv} holds {len(share)} path ends"
                             " for it, so the report leaves a group out")
        worst = min(slack for _, slack in share)
        if worst < min(entry["slack"] for entry in listed) - 0.5 * 10 ** -listed[0]["digits"] - 1e-9:
            raise InputError(f"{path}: {tsv} holds a path end of {worst * 1000:.3f} ps in the part of group {group},"
                             " worse than the report gives, so the report leaves a group out")
        if group in facts["clocks"]:
            for pin, _ in share:
                clocks = facts["captures"].get(pin.rpartition("/")[0] or pin, {group})
                if group not in clocks:
                    raise InputError(f"{path}: {tsv} holds an end at {pin}, clocked by {' '.join(sorted(clocks))},"
                                     f" in the part of group {group}, so the report leaves a group out")
        at = stop
    if not groups and ends:
        raise InputError(f"{path}: no path, yet {tsv} holds {len(ends)} path ends")


def read_facts(folder):
    # clocks, their registers, path ends and worst slacks
    path = os.path.join(folder, "sta.tsv")
    facts = {"clocks": [], "worst": {}, "ends": {"max": [], "min": []}, "captures": {}}
    finished = False
    for count, line in enumerate(read_text(path, "the sign-off did not write it").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "clock":
            facts["clocks"].append(fields[1])
        elif fields[0] == "sink" and len(fields) > 2:
            facts["captures"].setdefault(fields[2].rpartition("/")[0], set()).add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputError(f"{path} line {count}: path end line not understood")
            try:
                facts["ends"][fields[1]].append((fields[5], float(fields[4])))
            except ValueError:
                raise InputError(f"{path} line {count}: {fields[4]!r} is no slack") from None
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise InputError(f"{path} line {count}: worst slack line not understood")
            try:
                facts["worst"][fields[1]] = float(fields[2])
            except ValueError:
                raise InputError(f"{path} line {count}: {fields[2]!r} is no slack") from None
        elif fields[0] == "end":
            finished = True
    if not finished:
        raise InputError(f"{path}: no end line, the sign-off's timing did not finish")
    if not facts["clocks"]:
        raise InputError(f"{path}: no clock")
    for side in ("max", "min"):
        if side not in facts["worst"]:
            raise InputError(f"{path}: no worst {side} slack")

    # clocks of the outputs
    path = os.path.join(folder, "effective.sdc")
    for line in read_text(path, "the sign-off did not write it").splitlines():
        match = OUTPUT_DELAY.match(line)
        if match:
            for port in match.group(2).split():
                facts["captures"].setdefault(port, set()).update(match.group(1).split())
    return facts


def check_log(folder):
    path = os.path.join(folder, "sta.log")
    lines = [line.strip() for line in read_text(path, "the sign-off did not write it").splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("Error")]
    if errors:
        raise InputError(f"{path}: {errors[0]}")
    if not lines or lines[-1] != "SCRIPT FINISHED":
        raise InputError(f"{path}: the timer did not finish, so its reports may be cut short")


def read_corner(timing, mode, corner):
    folder = os.path.join(timing, mode, corner)
    if not os.path.isdir(folder):
        raise InputError(f"{folder}: no such folder, the sign-off did not time {mode} at {corner}")
    check_log(folder)
    facts = read_facts(folder)
    result = {"facts": facts}
    for report, path_type in SIDES:
        command = read_command(folder, report)
        path = os.path.join(folder, f"{report}.rpt")
        paths = read_report(path, path_type)
        groups = by_group(paths, command, path)
        check_ends(groups, facts["ends"][path_type], command, facts, path, os.path.join(folder, "sta.tsv"))
        worst = {group: min(listed, key=lambda entry: entry["slack"]) for group, listed in groups}
        result[report] = {"command": command, "worst": worst,
                          "all": min(paths, key=lambda entry: entry["slack"]) if paths else None}
    return result


def compare(name, reported, figure, digits):
    if reported is None:
        return "" if abs(figure) > 1e6 else f"{name} is {figure * 1000:.3f} ps, yet the report lists no path"
    if abs(reported - figure) > 0.5 * 10 ** -digits + 1e-9:
        return f"the report's worst {reported * 1000:.1f} ps disagrees with {name} of {figure * 1000:.3f} ps"
    return ""


def ps(value):
    return f"{value * 1000:.1f}"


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


def names(items):
    items = [f"``{item}``" for item in items]
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def cell(side, group, foreign):
    if group in side["worst"]:
        return ps(side["worst"][group]["slack"])
    return "--" if side["command"]["slack_max"] is None or group in foreign else "n/r"


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each path group from the sign-off's timing reports.")
    parser.add_argument("--signoff-out", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--grade", default="", help="the grade whose sign-off the reports come from")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    timing = os.path.join(options.signoff_out, "timing")

    # every mode and corner, with no folder left over
    failures = []
    results = {}
    for mode in options.modes:
        for corner in options.corners:
            try:
                results[mode, corner] = read_corner(timing, mode, corner)
            except InputError as error:
                failures.append(str(error))
    if os.path.isdir(timing):
        for mode in sorted(os.listdir(timing)):
            if not os.path.isdir(os.path.join(timing, mode)):
                continue
            for corner in sorted(os.listdir(os.path.join(timing, mode))):
                if (mode not in options.modes or corner not in options.corners) \
                        and os.path.isdir(os.path.join(timing, mode, corner)):
                    failures.append(f"{os.path.join(timing, mode, corner)} is timed but not asked for in the table")

    # the sign-off's own figures
    report_json = os.path.join(options.signoff_out, "report.json")
    figures = {}
    try:
        figures = json.loads(read_text(report_json, "the sign-off did not finish"))["figures"]
    except InputError as error:
        failures.append(str(error))
    except (ValueError, KeyError, TypeError):
        failures.append(f"{report_json}: no figures could be read")
    pairs = {f"{mode}_{corner}" for mode in options.modes for corner in options.corners}
    for key in sorted(figures):
        match = re.fullmatch(r"(setup|hold)_slack_(.+)_ns", key)
        if match and match.group(2) not in pairs:
            failures.append(f"{report_json}: {key} is a mode and corner that the table leaves out")
    if failures:
        for failure in failures:
            print(f"FAIL timing groups: {failure}")
        sys.exit(1)

    # summary against the sign-off's figures
    summary = []
    overall = {}
    for (mode, corner), result in results.items():
        words = [f"{mode} {corner}"]
        for report, path_type in SIDES:
            worst = result[report]["all"]
            slack = worst["slack"] if worst else None
            digits = worst["digits"] if worst else 4
            key = f"{report}_slack_{mode}_{corner}_ns"
            timer = result["facts"]["worst"][path_type]
            checks = [compare(f"the timer's worst {path_type} slack", slack, timer, digits)]
            if key in figures:
                checks.append(compare(key, slack, figures[key], digits))
            failures += [f"{mode} {corner} {report}: {check}" for check in checks if check]
            figure = f"sign-off {figures[key] * 1000:.3f}" if key in figures else "no sign-off figure"
            if worst:
                words.append(f"{report} {ps(slack)} ps ({worst['group']}, {figure})")
                if report not in overall or slack < overall[report][0]:
                    overall[report] = (slack, digits, f"{mode} {corner}")
            else:
                words.append(f"{report} no path ({figure})")
        summary.append(words[0] + ": " + ", ".join(words[1:]))
    for report, _ in SIDES:
        key = f"{report}_slack_ns"
        if key in figures and report in overall:
            check = compare(key, overall[report][0], figures[key], overall[report][1])
            if check:
                failures.append(f"{report} over all modes and corners: {check}")
    if failures:
        for failure in failures:
            print(f"FAIL timing groups: {failure}")
        sys.exit(1)

    # clock groups first, then the timer's own
    clocks = {mode: [] for mode in options.modes}
    seen = set()
    for (mode, corner), result in results.items():
        clocks[mode] += [clock for clock in result["facts"]["clocks"] if clock not in clocks[mode]]
        for report, _ in SIDES:
            seen.update(result[report]["worst"])
    all_clocks = {clock for listed in clocks.values() for clock in listed}
    groups = [clock for clock in CLOCK_ORDER if clock in all_clocks | seen]
    groups += sorted(all_clocks - set(groups))
    groups += [group for group in TIMER_GROUPS if group in seen]
    named = sorted(seen - set(groups))
    groups += named

    counts = {results[key][report]["command"]["count"] for key in results for report, _ in SIDES}
    limits = sorted({results[key][report]["command"]["slack_max"] for key in results for report, _ in SIDES} - {None})
    lines = [f".. generated by flow/timing_groups.py from the sign-off's timing reports of run {options.run}"
             " (make timing-groups)", ""]
    mode_words = " and ".join(options.modes)
    corner_words = ", ".join(options.corners[:-1]) + " and " + options.corners[-1] if len(options.corners) > 1 \
        else options.corners[0]
    count_words = " or ".join(str(count) for count in sorted(counts))
    grade = f" at {options.grade}" if options.grade else ""
    lines += paragraph(f"The worst setup and hold slack of each path group in run {options.run}{grade} are read from the"
                       f" sign-off's timing reports of {mode_words} at {corner_words} and given in ps. The timer"
                       f" reports up to {count_words} worst paths of each group, and the worst of them is the"
                       " group's slack. The last row of a table is the worst over every group, which equals the"
                       " sign-off's own worst slack of that mode and corner.")
    text = ("A clock's group holds the checks that the clock captures, those at output ports included. The path"
            " delay group holds paths timed by set_max_delay or set_min_delay rather than by a clock, and the"
            " asynchronous group holds recovery and removal checks.")
    if named:
        text += f" The constraints name groups of their own: {names(named)}."
    else:
        text += (" No report holds a group named by group_path, so a path from an input or to an output is found"
                 " in the group of the clock that captures it, or in path delay.")
    lines += paragraph(text)
    if limits:
        text = ("A dash marks a group with no path at that corner, where the report lists every group that has a"
                " path. Some reports list only paths of at most " + " or ".join(ps(limit) for limit in limits) +
                " ps of slack, and n/r marks a group missing from one of them. Such a report does not settle"
                " whether the group has a path, so neither a slack nor a pass is given.")
    else:
        text = ("A dash marks a group with no path at that corner. The timer lists every group that has a path, so"
                " a group missing from its report has none. Each report was also matched against the sign-off's"
                " own list of every path end, and no path end lies outside the groups that it shows.")
    lines += paragraph(text)
    text = " ".join(f"In {mode} the clocks are {names(listed)}." if len(listed) > 1
                    else f"In {mode} the only clock is {names(listed)}." for mode, listed in clocks.items())
    lines += paragraph(text + " The group of a clock that a mode lacks is empty there.")

    header = ["Group"] + [f"{report.capitalize()} {corner}" for report, _ in SIDES for corner in options.corners]
    for mode in options.modes:
        foreign = all_clocks - set(clocks[mode])
        rows = []
        for group in groups:
            row = [f"``{group}``"]
            for report, _ in SIDES:
                for corner in options.corners:
                    row.append(cell(results[mode, corner][report], group, foreign))
            rows.append(row)
        row = ["all groups"]
        for report, _ in SIDES:
            for corner in options.corners:
                worst = results[mode, corner][report]["all"]
                row.append(ps(worst["slack"]) if worst else cell(results[mode, corner][report], "", set()))
        rows.append(row)
        lines += heading(mode, "~")
        lines += table(header, rows)

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    for line in summary:
        print(f"timing groups: {line}")
    for report, _ in SIDES:
        if report in overall:
            print(f"timing groups: worst {report} {ps(overall[report][0])} ps in {overall[report][2]}")
    print(f"timing groups: {len(groups)} groups, run {options.run}, written to {options.output}")


if __name__ == "__main__":
    main()
