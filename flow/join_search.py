#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry parts of the slew step.

Usage: join_search.py NETLIST OUT_DIR LIBERTY...

The combinational cone in front of the level_r, level_g and level_b
registers is simulated on random register values, and every net's
signature is compared with the slew function's intermediate values
(difference, shifted step, sum). Each net that matches is written to
OUT_DIR/candidates.tsv and, with its cone, to OUT_DIR/proof/ for a formal
check that it carries the function for every input.
"""

import gzip
import os
import re
import sys

import numpy as np

WORDS = 256
COLOURS = ("r", "g", "b")
SEED = 20261226


def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                sequential.add(name)
                continue
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 400]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk)
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                if function and direction and direction.group(1) == "output":
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[name] = pins
            else:
                sequential.add(name)
    return functions, sequential


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"pins['\1']", text).strip()


def verilog_expression(function, pins):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: pins[m.group(1)], text)


TOKEN = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    assigns = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+" + TOKEN + r"\s*=\s*" + TOKEN, statement)
            if match:
                assigns[match.group(1)] = match.group(2)
            continue
        match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$",
                         statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*" + TOKEN + r"?\s*\)", match.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        cells[match.group(2).strip()] = (match.group(1), pins)
    return cells, assigns


def register_nets(cells, base):
    """Return {bit: (net, inverted)} for the output of register base[bit]."""
    nets = {}
    pattern = re.compile(r"\\?" + re.escape(base) + r"\[(\d+)\]\$")
    for name, (cell, pins) in cells.items():
        match = pattern.match(name)
        if not match:
            continue
        bit = int(match.group(1))
        if "QN" in pins:
            nets[bit] = (pins["QN"], True)
        elif "Q" in pins:
            nets[bit] = (pins["Q"], False)
    return nets


def main():
    netlist, out_dir = sys.argv[1], sys.argv[2]
    functions, sequential = read_liberty(sys.argv[3:])
    cells, assigns = read_netlist(netlist)
    os.makedirs(os.path.join(out_dir, "proof", "out"), exist_ok=True)

    driver = {}
    for name, (cell, pins) in cells.items():
        for pin in functions.get(cell, {}):
            if pin in pins:
                driver[pins[pin]] = (name, pin)
    for target, source in assigns.items():
        driver[target] = ("assign", source)

    # registers read by the slew function
    registers = {}
    for colour in COLOURS:
        registers[f"code_{colour}"] = f"u_solver/ls_code_{colour}"
        registers[f"level_{colour}"] = f"u_solver/level_{colour}"
    registers["min_level"] = "u_solver/act_min_level_q"
    registers["shift"] = "u_solver/act_slew_shift_q"
    widths = {key: (3 if key == "shift" else 12) for key in registers}
    outputs = {}
    for key, base in registers.items():
        nets = register_nets(cells, base)
        if sorted(nets) != list(range(widths[key])):
            sys.exit(f"join_search: register {base} has bits {sorted(nets)} in the netlist")
        outputs[key] = nets

    with open(os.path.join(out_dir, "registers.tsv"), "w") as handle:
        handle.write("register\tcolour\tbit\tnet\tinverted\n")
        for key, nets in outputs.items():
            name, _, colour = key.partition("_")
            if colour not in COLOURS:
                name, colour = key, "-"
            for bit, (net, inverted) in sorted(nets.items()):
                handle.write(f"{name}\t{colour}\t{bit}\t{net}\t{'yes' if inverted else 'no'}\n")

    # cone in front of the level registers
    starts = []
    for colour in COLOURS:
        for name, (cell, pins) in cells.items():
            if re.match(r"\\?u_solver/level_" + colour + r"\[\d+\]\$", name):
                starts.append(pins["D"])
    order = []
    seen = set()
    leaves = set()
    stack = [(net, False) for net in starts]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            leaves.add(net)
            continue
        stack.append((net, True))
        if source[0] == "assign":
            stack.append((source[1], False))
            continue
        cell, pins = cells[source[0]]
        for pin, other in pins.items():
            if pin not in functions[cell] and other not in seen:
                stack.append((other, False))

    # random register values, the same on both sides
    rng = np.random.default_rng(SEED)
    values = {}
    value = {}
    for key, nets in outputs.items():
        bits = []
        for bit in range(widths[key]):
            word = rng.integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) + \
                rng.integers(0, 2, size=WORDS, dtype=np.uint64)
            bits.append(word)
            net, inverted = nets[bit]
            value[net] = ~word if inverted else word
        values[key] = bits
    for net in sorted(leaves):
        if net not in value:
            if net in ("1'b1", "1'h1"):
                value[net] = np.full(WORDS, ~np.uint64(0))
            elif net in ("1'b0", "1'h0"):
                value[net] = np.zeros(WORDS, dtype=np.uint64)
            else:
                value[net] = rng.integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2)
    compiled = {}
    for net in order:
        source = driver[net]
        if source[0] == "assign":
            value[net] = value[source[1]]
            continue
        cell, pins = cells[source[0]]
        key = (cell, source[1])
        if key not in compiled:
            compiled[key] = compile(python_expression(functions[cell][source[1]]), cell, "eval")
        inputs = {pin: value[other] for pin, other in pins.items() if other in value}
        value[net] = eval(compiled[key], {}, {"pins": inputs})

    # reference values, vector by vector
    def to_ints(bits):
        total = np.zeros(WORDS * 64, dtype=np.int64)
        for bit, word in enumerate(bits):
            unpacked = np.unpackbits(word.view(np.uint8), bitorder="little").astype(np.int64)
            total |= unpacked << bit
        return total

    def to_bits(ints, width):
        bits = []
        for bit in range(width):
            flags = ((ints >> bit) & 1).astype(np.uint8)
            bits.append(np.packbits(flags, bitorder="little").view(np.uint64))
        return bits

    shift = to_ints(values["shift"])
    minimum = to_ints(values["min_level"])
    references = {}
    for colour in COLOURS:
        code = to_ints(values[f"code_{colour}"])
        level = to_ints(values[f"level_{colour}"])
        target = np.where(level > minimum, level, minimum)
        difference = target - code
        step = difference >> shift
        total = (code + (step & 0xFFF)) & 0xFFF
        detect = ((difference > 0) & (step == 0)).astype(np.int64)
        high_zero = (((step >> 1) & 0x7FF) == 0).astype(np.int64)
        for name, ints, width in (("target", target, 12), ("difference", difference & 0x1FFF, 13),
                                  ("step", step & 0x1FFF, 13), ("sum", total, 12)):
            for bit, word in enumerate(to_bits(ints, width)):
                references[f"{name}_{colour}[{bit}]"] = word
        references[f"detect_{colour}"] = to_bits(detect, 1)[0]
        references[f"step_high_zero_{colour}"] = to_bits(high_zero, 1)[0]

    signatures = {}
    for net in order:
        signatures.setdefault(value[net].tobytes(), []).append(net)
    rows = []
    for name, word in references.items():
        for polarity, probe in (("true", word), ("inverted", ~word)):
            for net in signatures.get(probe.tobytes(), []):
                rows.append((name, net, polarity))

    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in functions.get(cell, {}):
                loads.setdefault(net, []).append(f"{name}/{pin}({cell})")

    with open(os.path.join(out_dir, "candidates.tsv"), "w") as handle:
        handle.write("function\tnet\tpolarity\tdriver\tloads\n")
        for name, net, polarity in rows:
            source = driver[net]
            origin = "assign" if source[0] == "assign" else f"{source[0]}/{source[1]}({cells[source[0]][0]})"
            handle.write(f"{name}\t{net}\t{polarity}\t{origin}\t{' '.join(loads.get(net, []))}\n")
    matched = {name for name, _, _ in rows}
    with open(os.path.join(out_dir, "summary.txt"), "w") as handle:
        handle.write(f"cone nets {len(order)}, leaves {len(leaves)}, vectors {WORDS * 64}\n")
        for name in references:
            count = sum(1 for row in rows if row[0] == name)
            handle.write(f"{name}\t{count}\n")
    print(f"join_search: {len(order)} cone nets, {len(matched)} of {len(references)} functions found")

    # cone of every candidate for the formal check
    write_proof(out_dir, rows, driver, cells, functions, outputs, widths)


def write_proof(out_dir, rows, driver, cells, functions, outputs, widths):
    """Cells of every candidate's cone, and the functions that they should carry."""
    inputs = {}
    for key, nets in outputs.items():
        for bit, (net, inverted) in nets.items():
            inputs[net] = (key, bit, inverted)
    kept = {}
    free = set()
    stack = [net for _, net, _ in rows]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in inputs:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            free.add(net)
            continue
        if source[0] == "assign":
            sys.exit(f"join_search: candidate cone holds an assign ({net})")
        kept[source[0]] = cells[source[0]]
        cell, pins = cells[source[0]]
        for pin, other in pins.items():
            if pin not in functions[cell]:
                stack.append(other)
    if free:
        sys.exit(f"join_search: candidate cone reaches nets outside the slew registers: {sorted(free)[:5]}")

    def plain(net):
        return net[1:] if net.startswith("\\") else net

    def escaped(net):
        return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net) else "\\" + plain(net) + " "

    ports_in = sorted(inputs, key=lambda net: (inputs[net][0], inputs[net][1]))
    ports_out = []
    for _, net, _ in rows:
        if net not in ports_out:
            ports_out.append(net)
    header = ",\n".join([f"    {escaped(net)}" for net in ports_in + ports_out])
    with open(os.path.join(out_dir, "proof", "out", "cone.v"), "w") as handle:
        handle.write(f"module slew_cone (\n{header}\n);\n\n")
        for net in ports_in:
            handle.write(f"    input {escaped(net)};\n")
        for net in ports_out:
            handle.write(f"    output {escaped(net)};\n")
        internal = set()
        for name, (cell, pins) in kept.items():
            internal.update(pins.values())
        for net in sorted(internal - set(ports_in) - set(ports_out)):
            handle.write(f"    wire {escaped(net)};\n")
        handle.write("\n")
        for name, (cell, pins) in sorted(kept.items()):
            connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
            handle.write(f"    {cell} {escaped(name)} ({connections});\n")
        handle.write("\nendmodule\n")

    with open(os.path.join(out_dir, "proof", "out", "reference.v"), "w") as handle:
        handle.write(f"module slew_cone (\n{header}\n);\n\n")
        for net in ports_in:
            handle.write(f"    input wire {escaped(net)};\n")
        for net in ports_out:
            handle.write(f"    output wire {escaped(net)};\n")
        handle.write("\n")
        for key in outputs:
            width = widths[key]
            handle.write(f"    wire [{width - 1}:0] {key};\n")
            for bit in range(width):
                net, inverted = outputs[key][bit]
                handle.write(f"    assign {key}[{bit}] = {'~' if inverted else ''}{escaped(net)};\n")
        for colour in COLOURS:
            handle.write(f"    wire [11:0] target_{colour};\n")
            handle.write(f"    wire signed [12:0] difference_{colour};\n")
            handle.write(f"    wire signed [12:0] step_{colour};\n")
            handle.write(f"    wire [11:0] sum_{colour};\n")
            handle.write(f"    assign target_{colour} = (level_{colour} > min_level) ? level_{colour} : min_level;\n")
            handle.write(f"    assign difference_{colour} = $signed({{1'b0, target_{colour}}}) - $signed({{1'b0, code_{colour}}});\n")
            handle.write(f"    assign step_{colour} = difference_{colour} >>> shift;\n")
            handle.write(f"    assign sum_{colour} = code_{colour} + step_{colour}[11:0];\n")
            handle.write(f"    wire detect_{colour};\n")
            handle.write(f"    wire step_high_zero_{colour};\n")
            handle.write(f"    assign detect_{colour} = (difference_{colour} > 0) && (step_{colour} == 0);\n")
            handle.write(f"    assign step_high_zero_{colour} = ~|step_{colour}[11:1];\n")
        handle.write("\n")
        done = set()
        for name, net, polarity in rows:
            if net in done:
                continue
            done.add(net)
            handle.write(f"    assign {escaped(net)} = {'~' if polarity == 'inverted' else ''}{name};\n")
        handle.write("\nendmodule\n")


if __name__ == "__main__":
    main()
