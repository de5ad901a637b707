import argparse
import csv
import fnmatch
import re
import sys

LIMIT_PS = 5.0

# Ports whose checks the model cannot carry, with what is compared instead.
# ls_strobe and ls_code are timed against the forwarded clock ls_clk, whose
# latency through the block the model has only as an arc to the ls_clk pin.
# scan_out is bounded by a max_delay that leaves out the clock latency, which
# the model's arcs contain. For these the clock-to-output arrival is compared,
# and at ls_clk only the rising output, since the model cannot tell at which
# core edge ls_clk falls.
ARRIVAL_PORTS = {
    "ls_clk": ["rise_early", "rise_late"],
    "ls_strobe": ["rise_early", "rise_late", "fall_early", "fall_late"],
    "ls_code_*": ["rise_early", "rise_late", "fall_early", "fall_late"],
    "scan_out*": ["rise_early", "rise_late", "fall_early", "fall_late"],
}


def fail(message):
    sys.exit(f"FAIL liberty check: {message}")


def read_commands(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return re.split(r"(?<!\\)\n", text)


def flat_constraints(args):
    output = []
    for command in read_commands(args.source):
        if command.lstrip().startswith("set_max_delay") and "-ignore_clock_latency" in command \
                and re.search(r"-from\s+\[get_ports", command):
            # The model folds the capture latency into its arcs at these ports,
            # so both sides time them with the latency counted.
            command = command.replace(" -ignore_clock_latency", "")
        output.append(command)
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))


# The model has no inner pins, so a budget against a reference pin gets that
# pin's arrival on the flat side as a number: the late one where a port
# launches and for the hold capture, the early one for the setup capture.
def top_constraints(args):
    references = {}
    for row in read_table(args.flat):
        if row["kind"] == "reference":
            references[row["name"]] = row
    commands = read_commands(args.source)
    clocks = set()
    for command in commands:
        match = re.search(r"create_clock\s+-name\s+(\w+)", command)
        if match:
            clocks.add(match.group(1))
        match = re.search(r"create_generated_clock\s+-name\s+(\w+)", command)
        if match and re.search(r"\[get_ports\s+[^\]]+\]\s*$", command):
            clocks.add(match.group(1))

    def clock_list(match):
        names = [name for name in match.group(1).strip("{}").split() if name in clocks]
        return "[get_clocks {" + " ".join(names) + "}]" if names else "[get_clocks {}]"

    output = []
    for command in commands:
        stripped = command.strip()
        if not stripped or stripped.startswith("#"):
            output.append(command)
            continue
        # Clocks and library cells inside the block are part of the model. The
        # model's delay arcs carry no derate, so the block's own derates stay.
        if stripped.startswith("create_generated_clock") and not re.search(r"\[get_ports\s+[^\]]+\]\s*$", command):
            continue
        if stripped.startswith("set_timing_derate") and "[get_lib_cells" in command:
            continue
        command = re.sub(r"\[get_clocks\s+(\{[^}]*\}|\w+)\]", clock_list, command)
        if "[get_clocks {}]" in command:
            continue
        match = re.search(r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]", command)
        if match:
            pin = match.group(1)
            if pin not in references:
                fail(f"no arrival at the reference pin {pin}")
            arrival = references[pin]
            bound = re.search(r"-(max|min)\s+(-?[\d.]+)", command)
            if not bound:
                fail(f"a budget without -max or -min: {stripped}")
            side, value = bound.group(1), float(bound.group(2))
            if stripped.startswith("set_input_delay"):
                value += float(arrival["rise_late" if side == "max" else "rise_early"])
            elif stripped.startswith("set_output_delay"):
                value -= float(arrival["rise_early" if side == "max" else "rise_late"])
            else:
                fail(f"a reference pin outside a port budget: {stripped}")
            command = command.replace(match.group(0), "").replace(bound.group(0), f"-{side} {value:.3f}")
            command = re.sub(r"  +", " ", command)
        if "[get_pins" in command:
            fail(f"a pin inside the block: {stripped}")
        output.append(command)
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))


def top_netlist(args):
    try:
        with open(args.model) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.model}: {error}")
    buses = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    if not buses:
        fail(f"no pins in {args.model}")
    lines = [f"module ltm_top ({', '.join(buses)});"]
    for base, entry in buses.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  ltm u_ltm (\n    {connections});", "endmodule"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_table(path):
    fields = ["kind", "name", "direction", "setup", "hold", "rise_early", "rise_late", "fall_early", "fall_late"]
    rows = []
    try:
        with open(path) as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader, None) != fields:
                fail(f"{path} has no header")
            for number, row in enumerate(reader, 2):
                if len(row) != len(fields) or row[0] not in ("port", "reference"):
                    fail(f"{path}:{number}: cannot read {row}")
                for value in row[3:]:
                    if value != "-" and not re.fullmatch(r"-?\d+(\.\d+)?", value):
                        fail(f"{path}:{number}: cannot read {value}")
                rows.append(dict(zip(fields, row)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return rows


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def number(value):
    return None if value == "-" else float(value)


def cell(value):
    return "-" if value is None else f"{value:.1f}"


def compare_grade(work, period, grade, corners, lines, failures):
    largest = {}
    for corner in corners:
        flat = {row["name"]: row for row in read_table(f"{work}/flat_{corner}.tsv") if row["kind"] == "port"}
        model = {row["name"]: row for row in read_table(f"{work}/model_{corner}.tsv") if row["kind"] == "port"}
        where = f"{period} ps, {corner}"
        if not flat or not model:
            failures.append(f"{where}: no ports were timed")
        for port in sorted(set(flat) ^ set(model)):
            failures.append(f"{where}: port {port} is on one side only")

        slack_groups = {}
        arrival_groups = {}
        untimed = []
        worst = (0.0, "-")
        for port in sorted(set(flat) & set(model)):
            mine, theirs = model[port], flat[port]
            pattern = next((pattern for pattern in ARRIVAL_PORTS if fnmatch.fnmatchcase(port, pattern)), None)
            if pattern:
                group = arrival_groups.setdefault(group_of(port), {})
                for field in ARRIVAL_PORTS[pattern]:
                    flat_value, model_value = number(theirs[field]), number(mine[field])
                    late = field.endswith("late")
                    pick = max if late else min
                    entry = group.setdefault(late, [None, None, None])
                    if flat_value is not None:
                        entry[0] = flat_value if entry[0] is None else pick(entry[0], flat_value)
                    if model_value is not None:
                        entry[1] = model_value if entry[1] is None else pick(entry[1], model_value)
                    if flat_value is None or model_value is None:
                        failures.append(f"{where}: {port} {field} is timed on one side only")
                        continue
                    difference = model_value - flat_value
                    if entry[2] is None or abs(difference) >= abs(entry[2]):
                        entry[2] = difference
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, f"{port} {field.replace('_', ' ')} arrival")
                    if abs(difference) > LIMIT_PS:
                        failures.append(f"{where}: {port} {field} arrival differs by {difference:+.1f} ps")
                continue
            timed = False
            for check in ("setup", "hold"):
                flat_value, model_value = number(theirs[check]), number(mine[check])
                if flat_value is None and model_value is None:
                    continue
                timed = True
                entry = slack_groups.setdefault(group_of(port), {}).setdefault(check, [None, None, None])
                if flat_value is not None:
                    entry[0] = flat_value if entry[0] is None else min(entry[0], flat_value)
                if model_value is not None:
                    entry[1] = model_value if entry[1] is None else min(entry[1], model_value)
                if flat_value is None or model_value is None:
                    failures.append(f"{where}: {port} {check} is timed on the "
                                    f"{'model' if flat_value is None else 'flat'} side only")
                    continue
                difference = model_value - flat_value
                if entry[2] is None or abs(difference) >= abs(entry[2]):
                    entry[2] = difference
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {check}")
                if abs(difference) > LIMIT_PS:
                    failures.append(f"{where}: {port} {check} slack differs by {difference:+.1f} ps")
            if not timed:
                untimed.append(port)

        lines.append(f"grade {period} ps ({grade}), corner {corner}, mode func, ps; "
                     "difference is model less flat, the largest in the group")
        lines.append("")
        lines.append(f"{'ports':<16}{'setup flat':>11}{'model':>9}{'diff':>7}{'hold flat':>11}{'model':>9}{'diff':>7}")
        for group, checks in sorted(slack_groups.items()):
            row = f"{group:<16}"
            for check in ("setup", "hold"):
                flat_value, model_value, difference = checks.get(check, [None, None, None])
                row += f"{cell(flat_value):>{11}}{cell(model_value):>9}{cell(difference):>7}"
            lines.append(row)
        lines.append("")
        lines.append(f"{'arrival at':<16}{'late flat':>11}{'model':>9}{'diff':>7}{'early flat':>11}{'model':>9}{'diff':>7}")
        for group, sides in sorted(arrival_groups.items()):
            row = f"{group:<16}"
            for late in (True, False):
                flat_value, model_value, difference = sides.get(late, [None, None, None])
                row += f"{cell(flat_value):>{11}}{cell(model_value):>9}{cell(difference):>7}"
            lines.append(row)
        lines.append("")
        names = []
        for group in sorted(set(map(group_of, untimed))):
            members = [port for port in untimed if group_of(port) == group]
            whole = all(group_of(port) != group or port in untimed for port in set(flat) & set(model))
            names += [group + ("[*]" if members[0] != group else "")] if whole else members
        lines.append(f"untimed on both sides: {', '.join(names) or 'none'}")
        lines.append(f"largest difference at {period} ps, {corner}: {worst[0]:+.1f} ps ({worst[1]})")
        lines.append("")
        largest[corner] = worst

    return largest


def compare(args):
    lines = []
    failures = []
    largest = {}
    for period, grade in args.grade:
        largest[period] = compare_grade(f"{args.work}/{period}", period, grade, args.corners, lines, failures)

    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "pass"
    figures = "; ".join(f"{period} ps " + ", ".join(f"{corner} {value:+.1f} ps" for corner, (value, where) in worst.items())
                        for period, worst in largest.items())
    lines.append(f"liberty check: {verdict}, limit {LIMIT_PS:.0f} ps, {figures}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("flat-sdc")
step.add_argument("--source", required=True)
step.add_argument("--output", required=True)
step = steps.add_parser("top-sdc")
step.add_argument("--source", required=True)
step.add_argument("--flat", required=True, help="flat side's result, with the reference pins")
step.add_argument("--output", required=True)
step = steps.add_parser("top")
step.add_argument("--model", required=True)
step.add_argument("--output", required=True)
step = steps.add_parser("compare")
step.add_argument("--corners", nargs="+", required=True)
step.add_argument("--work", required=True, help="folder with one folder of results per grade")
step.add_argument("--grade", nargs=2, action="append", required=True, metavar=("PERIOD_PS", "NAME"))
step.add_argument("--report", required=True)
args = parser.parse_args()

if args.step == "flat-sdc":
    flat_constraints(args)
elif args.step == "top-sdc":
    top_constraints(args)
elif args.step == "top":
    top_netlist(args)
else:
    sys.exit(compare(args))
