#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

DOMAIN_GHZ = {"clk_core": 1.125, "clk_half": 0.5625}
UHD_FRAME_CYCLES = 9375000
GATE_COUNT = 14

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
WINDOW_LINE = re.compile(r"^GATE_SHARE_4K window (\d+) core cycles")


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
    window = None
    passed = False
    for count, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        if match := WINDOW_LINE.match(line):
            window = int(match.group(1))
        if not line.startswith("GATE_SHARE "):
            continue
        if match := DOMAIN_LINE.match(line):
            domains[match.group(1)] = int(match.group(2))
        elif match := GATE_LINE.match(line):
            name, domain, clock, open_count = match.groups()
            if name in gates:
                raise InputError(f"{path} line {count}: gate {name} given twice")
            gates[name] = {"domain": domain, "clock": int(clock), "open": int(open_count)}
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
    for name, gate in gates.items():
        if gate["domain"] not in DOMAIN_GHZ:
            raise InputError(f"{path}: gate {name} in unknown domain {gate['domain']}")
        if gate["domain"] not in domains:
            raise InputError(f"{path}: no edge count of domain {gate['domain']}")
        if gate["clock"] != domains[gate["domain"]]:
            raise InputError(f"{path}: gate {name} saw {gate['clock']} clock edges, "
                             f"its domain {gate['domain']} {domains[gate['domain']]}")
        if gate["clock"] == 0 or gate["open"] > gate["clock"]:
            raise InputError(f"{path}: gate {name} open {gate['open']} times in {gate['clock']} edges")
    return gates, domains, window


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


def estimate(gates, views):
    rows = []
    for name, gate in gates.items():
        macro, pin = view_of(name)
        rise, fall = views[macro]["edge_pj"][pin]
        share = gate["open"] / gate["clock"]
        power = (rise + fall) * DOMAIN_GHZ[gate["domain"]] * share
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


def write_document(path, workload, uhd, views, slew):
    workload_rows, macro_count, leakage = estimate(workload, views)
    uhd_rows, _, _ = estimate(uhd, views)
    full_rows, _, _ = estimate({name: dict(gate, open=gate["clock"]) for name, gate in uhd.items()}, views)
    workload_total = sum(row[5] for row in workload_rows) + leakage
    uhd_total = sum(row[5] for row in uhd_rows) + leakage
    full_total = sum(row[5] for row in full_rows) + leakage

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
        "The workload run is the testbench run ``+test=workload`` of the sign-off (three frames of 192 x 48 "
        "pixels with zones 6 pixels wide and about 25,000 core cycles of blanking), counted from power-up "
        "to its end.")
    text += paragraph(
        "The 4K120 run configures 3840 x 2160 pixels with zones of 120 x 135 pixels and drives frames of "
        f"{UHD_FRAME_CYCLES:,} core cycles, 120 frames a second at 1.125 GHz. The frame keeps the 2250 lines "
        "of the CTA 4K120 timing, so a line lasts 4166.67 core cycles (lines of 4167, 4167 and 4166 cycles "
        "in turn), with 3840 pixels followed by 326 or 327 cycles of horizontal blanking, and 90 lines "
        "(375,000 core cycles) of vertical blanking follow the last active line. The picture is a sum of "
        "smooth gradients per color with a bright disc of radius 400 pixels, and noise of -32 to +31 codes "
        "is added to each component from a 32-bit xorshift generator that is seeded anew for each frame.")
    text += paragraph(
        "The first frame solves the first set of curves. The second frame is counted from its "
        "``pix_in_sof`` to that of the third, which is exactly one frame period and contains the solve "
        "after its own end. Both frames are complete and solved, and no frame is skipped, broken or late "
        "with its curves.")

    text += heading("Shares", "-")
    rows = []
    for name in workload:
        first = workload[name]
        second = uhd[name]
        rows.append([f"``{name}``", first["domain"], f"{first['open']:,} / {first['clock']:,}",
                     percent(first["open"] / first["clock"]), f"{second['open']:,} / {second['clock']:,}",
                     percent(second["open"] / second["clock"])])
    text += table(["Gate", "Domain", "Workload open / domain cycles", "Workload share (%)",
                   "4K120 open / domain cycles", "4K120 share (%)"], rows, [30, 10, 18, 10, 18, 10])
    text += paragraph(
        "The workload run spends most of its time in blanking, so its histogram shares are far below those "
        "at 4K120. Its curve and grid shares are higher, because its zones are 6 pixels wide and a solve "
        "follows every 34,000 core cycles or so.")
    text += paragraph(
        "The read shares of the histogram gates depend on the picture. A pixel skips its read when it falls "
        "into the same histogram word (32 codes) as the pixel of the same slot in the pair before, so noise "
        "raises them.")

    text += heading("Power estimate", "-")
    text += paragraph(
        "The power that the macro views charge at TT is estimated, and is not a sign-off figure. Each gate "
        "contributes the energy of one rising and one falling edge at its macro clock pin, from the "
        "``internal_power`` of the pin in the macro's Liberty view, times its domain frequency (1.125 GHz "
        "for clk_core, 0.5625 GHz for clk_half) and its open share, and the leakage of the "
        f"{macro_count} macro views is added once per macro. {slew_text} The energy of the views' other "
        "pins, the clock gates themselves and the power that the sign-off states for the macros beyond "
        "their views are left out.")
    rows = []
    for first, second in zip(workload_rows, uhd_rows):
        rows.append([f"``{first[0]}``", f"``{first[1]}/{first[2]}``", f"{first[3]:.3f}",
                     f"{first[5]:.4f}", f"{second[5]:.4f}"])
    rows.append(["Leakage", f"{macro_count} macros", "", f"{leakage:.4f}", f"{leakage:.4f}"])
    rows.append(["Total", "", "", f"{workload_total:.3f}", f"{uhd_total:.3f}"])
    text += table(["Gate", "View and pin", "Energy per open cycle (pJ)", "Workload (mW)", "4K120 (mW)"],
                  rows, [30, 28, 14, 14, 14])
    text += paragraph(
        f"With every gate open in every cycle the same views would draw {full_total:.3f} mW, so the gates "
        f"take the views' power at 4K120 to {100.0 * uhd_total / full_total:.1f}% of that.")
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(text))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    return workload_total, uhd_total, full_total


def main():
    parser = argparse.ArgumentParser(description="Open share of each memory clock gate and the macro views' power.")
    parser.add_argument("--workload", required=True, help="log of the workload run with the gate share monitor")
    parser.add_argument("--uhd", required=True, help="log of the 4K120 run with the gate share monitor")
    parser.add_argument("--liberty-dir", required=True, help="folder of the macros' Liberty views")
    parser.add_argument("--clock-slew", type=float, default=0.07, help="clock slew at the macro pins in ns")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        workload, _, _ = read_monitor(options.workload)
        uhd, domains, window = read_monitor(options.uhd)
        if window != UHD_FRAME_CYCLES or domains.get("clk_core") != UHD_FRAME_CYCLES:
            raise InputError(f"{options.uhd}: window of {window} core cycles with {domains.get('clk_core')} "
                             f"counted, expected {UHD_FRAME_CYCLES}")
        if set(workload) != set(uhd):
            raise InputError("the two runs name different gates")
        pins = {}
        for name in workload:
            macro, pin = view_of(name)
            pins.setdefault(macro, set()).add(pin)
        views = {macro: read_view(options.liberty_dir, macro, sorted(names), options.clock_slew)
                 for macro, names in pins.items()}
        totals = write_document(options.output, workload, uhd, views, options.clock_slew)
    except InputError as error:
        print(f"FAIL gate shares: {error}")
        sys.exit(1)

    print(f"gate shares: macro views {totals[0]:.3f} mW on the workload, {totals[1]:.3f} mW at 4K120, "
          f"{totals[2]:.3f} mW with every gate open, written to {options.output}")


if __name__ == "__main__":
    main()
