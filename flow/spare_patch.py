#!/usr/bin/env python3
"""Join nets, gates on the spare kinds and the patch of a metal-only change.

    spare_patch.py pick --candidates TSV --output TSV
    spare_patch.py module --joins TSV --colour C --output V
    spare_patch.py patch --joins TSV --mapped C=V ... --def DEF --name NAME --output PATCH

pick chooses, for each colour, one proved net for every function that the
rising step needs. module writes the step's bit 0 as a small module over
those nets, in the polarity in which each exists. patch takes the gates of
the mapped modules, puts each on the nearest free spare of its kind, and
writes the statements of the metal-only stage.
"""

import argparse
import math
import re
import sys

COLOURS = ("r", "g", "b")
STEP_BITS = range(0, 12)
DIFFERENCE_BITS = range(1, 7)
KINDS = {
    "INVx1_ASAP7_75t_L": "inv",
    "NAND2x1_ASAP7_75t_L": "nand",
    "NOR2x1_ASAP7_75t_L": "nor",
    "AOI22x1_ASAP7_75t_L": "aoi",
    "OAI22x1_ASAP7_75t_L": "oai",
    "XOR2x1_ASAP7_75t_L": "xor",
    "XNOR2x1_ASAP7_75t_L": "xnor",
    "HB1xp67_ASAP7_75t_L": "buf",
}
OUTPUTS = {"inv": "Y", "nand": "Y", "nor": "Y", "aoi": "Y", "oai": "Y", "xor": "Y", "xnor": "Y", "buf": "Y"}
SPARE = re.compile(r"^spare_(g\d\d)_([a-z]+)(\d+)$")


def needed(colour):
    names = [f"step_{colour}[{bit}]" for bit in STEP_BITS]
    names += [f"difference_{colour}[{bit}]" for bit in DIFFERENCE_BITS]
    names += [f"target_{colour}[0]", f"code_{colour}[0]"]
    return names


def read_tsv(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def pick(args):
    rows = read_tsv(args.candidates)
    for register in read_tsv(args.registers):
        if register["register"] == "code" and register["bit"] == "0":
            rows.append({"function": f"code_{register['colour']}[0]", "net": register["net"],
                         "polarity": "inverted" if register["inverted"] == "yes" else "true", "loads": ""})
    chosen = []
    for colour in COLOURS:
        for function in needed(colour):
            found = [row for row in rows if row["function"] == function]
            found.sort(key=lambda row: (row["polarity"] != "true", len(row["loads"].split())))
            if not found:
                sys.exit(f"spare_patch: no proved net carries {function}")
            chosen.append((colour, function, found[0]["net"], found[0]["polarity"], found[0]["loads"]))
    with open(args.output, "w") as handle:
        handle.write("colour\tfunction\tnet\tpolarity\tloads\n")
        for row in chosen:
            handle.write("\t".join(row) + "\n")
    print(f"spare_patch: {len(chosen)} join nets chosen")


def port(function):
    name, bit = re.match(r"([a-z]+)_[rgb]\[(\d+)\]", function).groups()
    return f"{name}_{bit}"


def module(args):
    rows = [row for row in read_tsv(args.joins) if row["colour"] == args.colour]
    lines = [f"module slew_rise_join_{args.colour} ("]
    ports = [f"    input  wire {port(row['function'])}{'_n' if row['polarity'] == 'inverted' else ''}" for row in rows]
    ports += ["    output wire step_low"]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    for row in rows:
        if row["polarity"] == "inverted":
            name = port(row["function"])
            lines.append(f"    wire {name} = ~{name}_n;")
    lines.append("")
    lines.append("    // the difference's bit 0 is not a net of the base")
    lines.append("    wire difference_0 = target_0 ^ code_0;")
    lines.append("    wire step_high_zero = ~|{" + ", ".join(f"step_{bit}" for bit in range(11, 0, -1)) + "};")
    lines.append("    wire rising = |{" + ", ".join(f"difference_{bit}" for bit in range(6, -1, -1)) + "};")
    lines.append("")
    lines.append("    assign step_low = step_0 | (step_high_zero & rising);")
    lines.append("")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_mapped(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    gates = []
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        if cell not in KINDS:
            sys.exit(f"spare_patch: {path}: {cell} is not a spare kind")
        pins = dict(re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*([^)\s]+)\s*\)", body))
        gates.append((KINDS[cell], name.strip(), pins))
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    return gates, assigns


def read_def(path):
    units = None
    components = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place:
                    components[words[1]] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units)
    if units is None or not components:
        sys.exit(f"spare_patch: {path} has no units or no components")
    return components


def patch(args):
    joins = read_tsv(args.joins)
    components = read_def(args.def_file)
    free = {}
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match and master in KINDS:
            free.setdefault(KINDS[master], []).append((name, x, y))

    statements = []
    used = []
    taken = {}
    for entry in args.mapped:
        colour, path = entry.split("=", 1)
        rows = {port(row["function"]) + ("_n" if row["polarity"] == "inverted" else ""): row
                for row in joins if row["colour"] == colour}
        step_low = next(row for row in joins if row["colour"] == colour and row["function"] == f"step_{colour}[0]")

        # the adder's bit 0 takes the new step bit in place of the old
        loads = [load.split("(")[0].rsplit("/", 1) for load in step_low["loads"].split()]
        places = [components[cell][1:] for cell, _ in loads]
        anchor = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

        gates, assigns = read_mapped(path)
        nets = {name: row["net"] for name, row in rows.items()}
        for target, source in assigns.items():
            if source in nets:
                nets[target] = nets[source]
        for kind, gate, pins in gates:
            output = pins[OUTPUTS[kind]]
            if output not in nets:
                nets[output] = f"{args.name}_{colour}_{'step_low' if output == 'step_low' else re.sub(r'[^A-Za-z0-9]', '', output)}"
                statements.append(f"net {nets[output]}")
        if "step_low" not in nets:
            sys.exit(f"spare_patch: {path} does not drive step_low")

        statements.append(f"# colour {colour}: {len(gates)} gates near ({anchor[0]:.1f}, {anchor[1]:.1f}) um")
        for kind, gate, pins in gates:
            candidates = [spare for spare in free.get(kind, [])
                          if taken.get(SPARE.match(spare[0]).group(1), 0) < args.group_limit
                          and SPARE.match(spare[0]).group(1) not in args.skip_group]
            if not candidates:
                sys.exit(f"spare_patch: no free spare of kind {kind} for colour {colour}")
            best = min(candidates, key=lambda spare: (math.hypot(spare[1] - anchor[0], spare[2] - anchor[1]), spare[0]))
            free[kind].remove(best)
            group = SPARE.match(best[0]).group(1)
            taken[group] = taken.get(group, 0) + 1
            distance = math.hypot(best[1] - anchor[0], best[2] - anchor[1])
            used.append((colour, kind, best[0], distance))
            for pin, net in sorted(pins.items()):
                if net not in nets:
                    sys.exit(f"spare_patch: {path}: {gate}/{pin} on {net}, which is neither a join nor a gate output")
                statements.append(f"connect {best[0]} {pin} {nets[net]}")
        for cell, pin in loads:
            statements.append(f"connect {cell} {pin} {nets['step_low']}")

    with open(args.output, "w") as handle:
        handle.write(f"# metal-only patch {args.name}, generated by flow/spare_patch.py (make eco-patch)\n")
        handle.write("\n".join(statements) + "\n")
    with open(args.report, "w") as handle:
        handle.write("colour\tkind\tgroup\tspare\tdistance_um\n")
        for colour, kind, name, distance in used:
            handle.write(f"{colour}\t{kind}\t{SPARE.match(name).group(1)}\t{name}\t{distance:.1f}\n")
    counts = {}
    for _, kind, _, _ in used:
        counts[kind] = counts.get(kind, 0) + 1
    print(f"spare_patch: {len(used)} spares, " + " ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
          + f", farthest {max(distance for *_, distance in used):.1f} um")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("pick")
    command.add_argument("--candidates", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("module")
    command.add_argument("--joins", required=True)
    command.add_argument("--colour", required=True, choices=COLOURS)
    command.add_argument("--output", required=True)
    command = commands.add_parser("patch")
    command.add_argument("--joins", required=True)
    command.add_argument("--mapped", nargs="+", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--group-limit", type=int, default=1000, help="spares taken from one group at most")
    command.add_argument("--skip-group", nargs="*", default=[], help="groups whose spares are not taken")
    command.add_argument("--output", required=True)
    command.add_argument("--report", required=True)
    args = parser.parse_args()
    {"pick": pick, "module": module, "patch": patch}[args.command](args)


if __name__ == "__main__":
    main()
