#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

DOMAIN_DIVIDERS = {"clk_core": 1, "clk_half": 2}
GATE_COUNT = 14

# CTA 4K120 timing, which the 4K120 bench keeps at every core clock
UHD_WIDTH = 3840
UHD_HEIGHT = 2160
UHD_LINES = 2250
UHD_LINE_PIXELS = 4400
UHD_PIXEL_KHZ = 1188000

# macro view and clock pin behind each kind of gate
VIEWS = (
    (re.compile(r"^u_curve/u_bank\d_\d/u_gate$"), "fakeram7_64x256", "clk"),
    (re.compile(r"^u_hist/u_mem_(even|odd)/u_gate_read$"), "fakeregfile_128x64", "rclk"),
    (re.compile(r"^u_hist/u_mem_(even|odd)/u_gate_write$"), "fakeregfile_128x64", "wclk"),
    (re.compile(r"^u_zone/u_mem_(even|odd)/u_gate$"), "fakeram_256x64", "clk"),
)

DOMAIN_LINE = re.compile(r"^GATE_SHARE domain (\S+) edges (\d+)$")
GATE_LINE = re.compile(r"^GATE_SHARE gate (\S+) domain (\S+) clock (\d+) open (\d+)$")
END_LINE = re.compile(r"^GATE_SHARE end (\d+) gates$")
PERIOD_LINE = re.compile(r"^GATE_SHARE clk_core period (\d+) ps$")
WINDOW_LINE = re.compile(r"^GATE_SHARE_4K window (\d+) core cycles.*, core clock (\d+) MHz$")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None


def read_monitor(path):
    domains = {}
    gates = {}
    ended = None
    period = None
    window = None
    clock_mhz = None
    passed = False
    for count, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        if match := WINDOW_LINE.match(line):
            window, clock_mhz = int(match.group(1)), int(match.group(2))
        if not line.startswith("GATE_SHARE "):
            continue
        if match := DOMAIN_LINE.match(line):
            domains[match.group(1)] = int(match.group(2))
        elif match := GATE_LINE.match(line):
            name, domain, clock, open_count = match.groups()
            if name in gates:
                raise InputError(f"{path} line {count}: gate {name} given twice")
            gates[name] = {"domain": domain, "clock": int(clock), "open": int(open_count)}
        elif match := PERIOD_LINE.match(line):
            period = int(match.group(1))
        elif match := END_LINE.match(line):
            ended = int(match.group(1))
        else:
            raise InputError(f"{path} line {count}: cannot read {line!r}")

    if not passed:
        raise InputError(f"{path}: the testbench did not print BENCH PASS")
    if ended is None:
        raise InputError(f"{path}: no end line from the monitor, the output is cut short")
    if ended != GATE_COUNT or len(gates) != GATE_COUNT:
        raise InputError(f"{path}: {len(gates)} gates read, the monitor ended at {ended}, expected {GATE_COUNT}")
    if period is None:
        raise InputError(f"{path}: no clk_core period from the monitor")
    for name, gate in gates.items():
        if gate["domain"] not in DOMAIN_DIVIDERS:
            raise InputError(f"{path}: gate {name} in unknown domain {gate['domain']}")
        if gate["domain"] not in domains:
            raise InputError(f"{path}: no edge count of domain {gate['domain']}")
        if gate["clock"] != domains[gate["domain"]]:
            raise InputError(f"{path}: gate {name} saw {gate['clock']} clock edges, "
                             f"its domain {gate['domain']} {domains[gate['domain']]}")
        if gate["clock"] == 0 or gate["open"] > gate["clock"]:
            raise InputError(f"{path}: gate {name} open {gate['open']} times in {gate['clock']} edges")
    return {"path": path, "gates": gates, "domains": domains, "period": period, "window": window,
            "clock_mhz": clock_mhz}


# end of a 4K120 line in core cycles from the frame's start, rounded up as the bench does
def line_end(line, mhz):
    return -(-(line + 1) * UHD_LINE_PIXELS * mhz * 1000 // UHD_PIXEL_KHZ)


def read_grade(period, mhz, workload_path, uhd_path):
    workload = read_monitor(workload_path)
    uhd = read_monitor(uhd_path)
    for run in (workload, uhd):
        if run["period"] != period:
            raise InputError(f"{run['path']}: clk_core period {run['period']} ps, expected {period} ps")
    frame = line_end(UHD_LINES - 1, mhz)
    if uhd["clock_mhz"] != mhz:
        raise InputError(f"{uhd_path}: core clock {uhd['clock_mhz']} MHz, expected {mhz} MHz")
    if uhd["window"] != frame or uhd["domains"].get("clk_core") != frame:
        raise InputError(f"{uhd_path}: window of {uhd['window']} core cycles with "
                         f"{uhd['domains'].get('clk_core')} counted, expected {frame}")
    if set(workload["gates"]) != set(uhd["gates"]):
        raise InputError(f"{workload_path} and {uhd_path} name different gates")
    return {"period": period, "mhz": mhz, "ghz": mhz / 1000.0, "frame": frame,
            "workload": workload["gates"], "workload_cycles": workload["domains"]["clk_core"],
            "uhd": uhd["gates"],
            "workload_run": f"workload_{period}", "uhd_run": f"4k120_{period}"}


def liberty_units(text, path):
    voltage = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text, re.IGNORECASE)
    leakage = re.search(r'leakage_power_unit\s*:\s*"1(nW|uW|mW)"', text)
    if not voltage or not capacitance or not leakage:
        raise InputError(f"{path}: voltage, capacitance or leakage power unit not found")
    # internal energy is in capacitance unit times voltage unit squared
    energy_pj = (1e-3 if capacitance.group(1).lower() == "ff" else 1.0) * (1e-6 if voltage.group(1) else 1.0)
    leakage_mw = {"nW": 1e-6, "uW": 1e-3, "mW": 1.0}[leakage.group(1)]
    return energy_pj, leakage_mw


def group_body(text, start, path):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise InputError(f"{path}: group at offset {start} never closes")


def table_value(body, kind, slew, path, pin):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*values\s*\(\s*\"([^\"]+)\"\s*\)",
                      body)
    if not match:
        raise InputError(f"{path}: no {kind} table on pin {pin}")
    try:
        index = [float(word) for word in match.group(1).split(",")]
        values = [float(word) for word in match.group(2).split(",")]
    except ValueError:
        raise InputError(f"{path}: {kind} table of pin {pin} holds no numbers") from None
    if len(index) != len(values) or not index:
        raise InputError(f"{path}: {kind} table of pin {pin} has {len(index)} slews and {len(values)} values")
    if slew <= index[0] or len(index) == 1:
        return values[0], len(set(values)) == 1
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return first + (second - first) * (slew - low) / (high - low), len(set(values)) == 1
    return values[-1], len(set(values)) == 1


def read_view(folder, macro, pins, slew):
    path = os.path.join(folder, f"{macro}.lib")
    text = read_text(path)
    energy_pj, leakage_mw = liberty_units(text, path)
    cell = re.search(r"\bcell\s*\(\s*\"?" + macro + r"\"?\s*\)", text)
    if not cell:
        raise InputError(f"{path}: no cell {macro}")
    cell_body = group_body(text, cell.start(), path)
    leakage = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;", cell_body)
    if not leakage:
        raise InputError(f"{path}: no cell_leakage_power in cell {macro}")
    view = {"leakage_mw": float(leakage.group(1)) * leakage_mw, "edge_pj": {}, "flat": True}
    for pin in pins:
        found = re.search(r"\bpin\s*\(\s*\"?" + pin + r"\"?\s*\)", cell_body)
        if not found:
            raise InputError(f"{path}: no pin {pin} in cell {macro}")
        body = group_body(cell_body, found.start(), path)
        if "internal_power" not in body:
            raise InputError(f"{path}: pin {pin} has no internal_power")
        rise, rise_flat = table_value(body, "rise_power", slew, path, pin)
        fall, fall_flat = table_value(body, "fall_power", slew, path, pin)
        view["edge_pj"][pin] = (rise * energy_pj, fall * energy_pj)
        view["flat"] = view["flat"] and rise_flat and fall_flat
    return view


def view_of(name):
    for pattern, macro, pin in VIEWS:
        if pattern.match(name):
            return macro, pin
    raise InputError(f"gate {name} is behind no known macro clock pin")


def estimate(gates, views, ghz):
    rows = []
    for name, gate in gates.items():
        macro, pin = view_of(name)
        rise, fall = views[macro]["edge_pj"][pin]
        share = gate["open"] / gate["clock"]
        power = (rise + fall) * ghz / DOMAIN_DIVIDERS[gate["domain"]] * share
        rows.append((name, macro, pin, rise + fall, share, power))
    macros = {name.rsplit("/", 1)[0]: view_of(name)[0] for name in gates}
    leakage = sum(views[macro]["leakage_mw"] for macro in macros.values())
    return rows, len(macros), leakage


def percent(share):
    return f"{100.0 * share:.3f}"


def heading(title, underline):
    return [title, underline * len(title), ""]


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


GRADE_NAMES = {1125: "block's grade", 1250: "speed grade"}


def grade_title(grade):
    name = GRADE_NAMES.get(grade["mhz"], "grade")
    return f"{name[0].upper()}{name[1:]}, {grade['ghz']:g} GHz"


def uhd_timing(grade):
    ends = [0] + [line_end(line, grade["mhz"]) for line in range(UHD_LINES)]
    lengths = sorted({second - first for first, second in zip(ends, ends[1:])}, reverse=True)
    return {
        "line": UHD_LINE_PIXELS * grade["mhz"] * 1000 / UHD_PIXEL_KHZ,
        "lengths": lengths,
        "blanking": sorted(length - UHD_WIDTH for length in lengths),
        "vertical": ends[UHD_LINES] - ends[UHD_HEIGHT],
        "exact": grade["mhz"] * 1e6 / 120,
    }


def share_rows(grade):
    rows = []
    for name, first in grade["workload"].items():
        second = grade["uhd"][name]
        rows.append([f"``{name}``", first["domain"], f"{first['open']:,} / {first['clock']:,}",
                     percent(first["open"] / first["clock"]), f"{second['open']:,} / {second['clock']:,}",
                     percent(second["open"] / second["clock"])])
    return rows


def ratio_text(low, high):
    return f"{low:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f} to {high:.3f}"


def write_document(path, grades, views, slew):
    for grade in grades:
        grade["workload_rows"], macro_count, leakage = estimate(grade["workload"], views, grade["ghz"])
        grade["uhd_rows"], _, _ = estimate(grade["uhd"], views, grade["ghz"])
        full_rows, _, _ = estimate({name: dict(gate, open=gate["clock"]) for name, gate in grade["uhd"].items()},
                                   views, grade["ghz"])
        grade["workload_total"] = sum(row[5] for row in grade["workload_rows"]) + leakage
        grade["uhd_total"] = sum(row[5] for row in grade["uhd_rows"]) + leakage
        grade["full_total"] = sum(row[5] for row in full_rows) + leakage

    if all(view["flat"] for view in views.values()):
        slew_text = "The tables give the same energy at every clock slew."
    else:
        slew_text = f"The tables are read at a clock slew of {slew * 1000:.0f} ps."

    text = [".. generated by make gate-shares (flow/gate_shares.py) from the gate share runs", ""]
    text += heading("Memory clock gate shares", "=")
    text += paragraph(
        "Every memory macro clock pin of ``ltm`` is driven by a clock gate of its own (``ltm_icg_macro``), "
        "14 in all. A gate is open in a cycle of its domain when its output clock rises. The share of a gate "
        "is the number of cycles in which it is open over the number of cycles of its domain, both counted "
        "at the gate's own pins while ``scan_en`` is low.")

    text += heading("Runs", "-")
    text += paragraph(
        "Each grade has a workload run and a 4K120 run of its own, named after the grade's core period in "
        "ps. The gate share monitor reports the ``clk_core`` period of each run, which must be the grade's.")
    rows = []
    for grade in grades:
        clock = f"{grade['ghz']:g} GHz ({grade['period']} ps)"
        rows.append([grade["workload_run"], GRADE_NAMES.get(grade["mhz"], ""), clock,
                     f"``+test=workload +period_ns={grade['period'] / 1000:.3f}``",
                     f"{grade['workload_cycles']:,}"])
        rows.append([grade["uhd_run"], GRADE_NAMES.get(grade["mhz"], ""), clock,
                     f"4K120, ``+core_mhz={grade['mhz']}``", f"{grade['frame']:,}"])
    text += table(["Run", "Grade", "clk_core", "Bench and plusargs", "Core cycles counted"], rows,
                  [16, 16, 18, 32, 18])
    text += paragraph(
        "The workload runs are the testbench run ``+test=workload`` of the sign-off (three frames of 192 x 48 "
        "pixels with zones 6 pixels wide and about 25,000 core cycles of blanking), counted from power-up "
        "to its end.")
    text += paragraph(
        "The 4K120 runs configure 3840 x 2160 pixels with zones of 120 x 135 pixels and drive frames with the "
        f"CTA 4K120 timing of {UHD_LINE_PIXELS} x {UHD_LINES} pixel clocks at {UHD_PIXEL_KHZ / 1000:g} MHz, "
        f"120 frames a second. A line lasts {UHD_LINE_PIXELS / UHD_PIXEL_KHZ * 1000:.3f} us at every grade, "
        "so it holds more core cycles at the faster clock. Each line ends at the first core cycle edge at or "
        "after its end at the pixel clock, counted from the start of the frame. The 3840 pixels of a line "
        f"are followed by horizontal blanking, and {UHD_LINES - UHD_HEIGHT} lines of vertical blanking follow "
        "the last active line.")
    rows = []
    for grade in grades:
        timing = uhd_timing(grade)
        rows.append([grade["uhd_run"], f"{timing['line']:.2f}", ", ".join(map(str, timing["lengths"])),
                     ", ".join(map(str, timing["blanking"])), f"{timing['vertical']:,}", f"{grade['frame']:,}"])
    text += table(["Run", "Line (core cycles)", "Lines of (cycles)", "Horizontal blanking (cycles)",
                   "Vertical blanking (core cycles)", "Frame (core cycles)"], rows, [16, 14, 16, 18, 18, 18])
    for grade in grades:
        timing = uhd_timing(grade)
        if grade["frame"] != timing["exact"]:
            text += paragraph(
                f"At {grade['ghz']:g} GHz a frame of 120 a second lasts {timing['exact']:,.2f} core cycles, "
                f"and the rounding of its last line makes run {grade['uhd_run']}'s frame "
                f"{grade['frame'] - timing['exact']:.2f} cycles longer.")
    text += paragraph(
        "The picture is a sum of smooth gradients per color with a bright disc of radius 400 pixels, and "
        "noise of -32 to +31 codes is added to each component from a 32-bit xorshift generator that is "
        "seeded anew for each frame.")
    text += paragraph(
        "The first frame solves the first set of curves. The second frame is counted from its "
        "``pix_in_sof`` to that of the third, which is exactly one frame period and contains the solve "
        "after its own end. Both frames are complete and solved, and no frame is skipped, broken or late "
        "with its curves.")

    text += heading("Shares", "-")
    for grade in grades:
        text += heading(grade_title(grade), "~")
        text += table(["Gate", "Domain", f"{grade['workload_run']} open / domain cycles",
                       f"{grade['workload_run']} share (%)", f"{grade['uhd_run']} open / domain cycles",
                       f"{grade['uhd_run']} share (%)"], share_rows(grade), [30, 10, 18, 10, 18, 10])
    text += heading("Between runs and grades", "~")
    text += paragraph(
        "The workload runs spend most of their time in blanking, so their histogram shares are far below "
        "those at 4K120. Their curve and grid shares are higher, because their zones are 6 pixels wide and "
        "a solve follows every 34,000 core cycles or so.")
    text += paragraph(
        "The read shares of the histogram gates depend on the picture. A pixel skips its read when it falls "
        "into the same histogram word (32 codes) as the pixel of the same slot in the pair before, so noise "
        "raises them.")
    text += grade_comparison(grades)

    text += heading("Power estimate", "-")
    text += paragraph(
        "The power that the macro views charge at TT is estimated, and is not a sign-off figure. Each gate "
        "contributes the energy of one rising and one falling edge at its macro clock pin, from the "
        "``internal_power`` of the pin in the macro's Liberty view, times its domain frequency and its open "
        "share, and the leakage of the "
        f"{macro_count} macro views is added once per macro. The frequency of clk_core is that of the run's "
        f"grade, and clk_half runs at half of it. {slew_text} The energy of the views' other pins, the clock "
        "gates themselves and the power that the sign-off states for the macros beyond their views are "
        "left out.")
    columns = [(grade, kind) for grade in grades for kind in ("workload", "uhd")]
    rows = []
    for index, name in enumerate(grades[0]["workload"]):
        first = grades[0]["workload_rows"][index]
        row = [f"``{first[0]}``", f"``{first[1]}/{first[2]}``", f"{first[3]:.3f}"]
        row += [f"{grade[kind + '_rows'][index][5]:.4f}" for grade, kind in columns]
        rows.append(row)
    rows.append(["Leakage", f"{macro_count} macros", ""] + [f"{leakage:.4f}"] * len(columns))
    rows.append(["Total", "", ""] + [f"{grade[kind + '_total']:.3f}" for grade, kind in columns])
    text += table(["Gate", "View and pin", "Energy per open cycle (pJ)"]
                  + [f"{grade[kind + '_run']} (mW)" for grade, kind in columns],
                  rows, [26, 24, 10] + [10] * len(columns))
    for grade in grades:
        text += paragraph(
            f"With every gate open in every cycle at {grade['ghz']:g} GHz the same views would draw "
            f"{grade['full_total']:.3f} mW, so the gates take the views' power in run {grade['uhd_run']} to "
            f"{100.0 * grade['uhd_total'] / grade['full_total']:.1f}% of that.")
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(text))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None


def grade_comparison(grades):
    text = []
    base = grades[0]
    for other in grades[1:]:
        for kind, cycles in (("workload", "workload_cycles"), ("uhd", "frame")):
            first, second = base[kind], other[kind]
            same = [name for name in first if first[name]["open"] == second[name]["open"]]
            moved = [name for name in first if name not in same]
            sentences = [f"Run {other[kind + '_run']} counts {other[cycles]:,} core cycles against "
                         f"{base[cycles]:,} in run {base[kind + '_run']}."]
            if same:
                sentences.append(f"{len(same)} of the {len(first)} gates open exactly as often in both runs.")
            if moved:
                names = ", ".join(f"``{name}``" for name in moved)
                total_first = sum(first[name]["open"] for name in moved)
                total_second = sum(second[name]["open"] for name in moved)
                spread = max(abs(first[name]["open"] - second[name]["open"]) for name in moved)
                if total_first == total_second:
                    sentences.append(f"The others ({names}) open {total_first:,} times together in both runs, "
                                     f"but each gate's count moves by up to {spread:,}.")
                else:
                    sentences.append(f"The others ({names}) open {total_first:,} times together in run "
                                     f"{base[kind + '_run']} and {total_second:,} in run {other[kind + '_run']}.")
            text += paragraph(" ".join(sentences))
        text += paragraph(
            "The workload runs take about as many core cycles at either grade, so their shares stay and their "
            "power follows the clock. A 4K120 frame lasts as long at either grade, so at the faster clock the "
            "shares fall by the ratio of the frames' core cycles "
            f"({base['frame'] / other['frame']:.3f}), while the gates open as often in a second. A pixel takes "
            "the even or the odd histogram memory by the parity of its core cycle against the clock divider, "
            "and that parity at the start of each line differs between the grades.")
    return text


def main():
    parser = argparse.ArgumentParser(description="Open share of each memory clock gate and the macro views' power.")
    parser.add_argument("--grade", nargs=4, action="append", required=True,
                        metavar=("PERIOD_PS", "CORE_MHZ", "WORKLOAD_LOG", "UHD_LOG"),
                        help="a grade with the logs of its workload run and its 4K120 run")
    parser.add_argument("--liberty-dir", required=True, help="folder of the macros' Liberty views")
    parser.add_argument("--clock-slew", type=float, default=0.07, help="clock slew at the macro pins in ns")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        grades = []
        for period, mhz, workload_path, uhd_path in options.grade:
            if not period.isdigit() or not mhz.isdigit():
                raise InputError(f"grade {period} ps at {mhz} MHz is not a pair of whole numbers")
            grades.append(read_grade(int(period), int(mhz), workload_path, uhd_path))
        names = set(grades[0]["workload"])
        if any(set(grade["workload"]) != names for grade in grades):
            raise InputError("the grades' runs name different gates")
        pins = {}
        for name in names:
            macro, pin = view_of(name)
            pins.setdefault(macro, set()).add(pin)
        views = {macro: read_view(options.liberty_dir, macro, sorted(names), options.clock_slew)
                 for macro, names in pins.items()}
        write_document(options.output, grades, views, options.clock_slew)
    except InputError as error:
        print(f"FAIL gate shares: {error}")
        sys.exit(1)

    for grade in grades:
        print(f"gate shares at {grade['ghz']:g} GHz: macro views {grade['workload_total']:.3f} mW in run "
              f"{grade['workload_run']}, {grade['uhd_total']:.3f} mW in run {grade['uhd_run']}, "
              f"{grade['full_total']:.3f} mW with every gate open")
    print(f"written to {options.output}")


if __name__ == "__main__":
    main()
