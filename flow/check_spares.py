#!/usr/bin/env python3
import argparse
import math
import re
import sys

MASTERS = {
    "inv": "INVx1_ASAP7_75t_L",
    "nand": "NAND2x1_ASAP7_75t_L",
    "nor": "NOR2x1_ASAP7_75t_L",
    "aoi": "AOI22x1_ASAP7_75t_L",
    "oai": "OAI22x1_ASAP7_75t_L",
    "xor": "XOR2x1_ASAP7_75t_L",
    "xnor": "XNOR2x1_ASAP7_75t_L",
    "buf": "HB1xp67_ASAP7_75t_L",
    "dff": "DFFHQNx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
FUNCTIONS = tuple(MASTERS)
TIES = {"tiehi": "H", "tielo": "L"}
MAPPED_KINDS = ("inv", "nand", "nor", "aoi", "oai", "xor", "xnor", "buf")

# least count of a group, with xor and xnor standing in for each other
MINIMUM = (
    (("inv",), 2), (("nand",), 2), (("nor",), 2), (("aoi",), 1), (("oai",), 1),
    (("xor", "xnor"), 1), (("buf",), 1), (("dff",), 1), (("tiehi",), 1), (("tielo",), 1),
)

SPARE_NAME = re.compile(r"^spare_(g\d\d)_(" + "|".join(sorted(FUNCTIONS, key=len, reverse=True)) + r")(\d+)$")
SLEW_REGISTER = re.compile(r"u_solver/(level|ls_code)_[rgb]\[")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ESCAPE = re.compile(r"\\(.)")

COMPONENT_KEYWORDS = {"EEQMASTER", "GENERATE", "SOURCE", "FOREIGN", "FIXED", "COVER", "PLACED", "UNPLACED",
                      "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY", "MASKSHIFT"}
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


def read_lef(path, cells):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    with handle:
        macro = None
        pin = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "block": False, "inputs": [], "outputs": []}
                    cells[words[1]] = macro
                    macro_name = words[1]
                continue
            if words[0] == "END" and len(words) == 2:
                if words[1] == macro_name:
                    if macro["size"] is None:
                        raise InputError(f"{path} line {number}: macro {macro_name} has no SIZE")
                    macro = None
                    pin = None
                elif pin is not None and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            macro["inputs"].append(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            macro["outputs"].append(pin["name"])
                    pin = None
            elif words[0] == "SIZE" and pin is None:
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {number}: cannot read {line.strip()!r}") from None
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = len(words) > 1 and words[1] == "BLOCK"
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE" and len(words) > 1:
                pin["use"] = words[1]
        if macro is not None:
            raise InputError(f"{path}: macro {macro_name} never ends")


def parse_component(words, path, number):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise InputError(f"{path} line {number}: cannot read component {' '.join(words)!r}")
    component = {"master": words[2], "status": None, "origin": None, "orient": None}
    index = 3
    while index < len(words) - 1:
        if words[index] != "+" or index + 1 >= len(words) - 1 or words[index + 1] not in COMPONENT_KEYWORDS:
            raise InputError(f"{path} line {number}: cannot read component {words[1]} at {words[index]!r}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            place = words[index:index + 5]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                raise InputError(f"{path} line {number}: cannot read the place of component {words[1]}")
            try:
                component["origin"] = (int(place[1]), int(place[2]))
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read the place of component {words[1]}") from None
            component["status"] = keyword
            component["orient"] = place[4]
            index += 5
        elif keyword == "UNPLACED":
            component["status"] = keyword
        while index < len(words) - 1 and words[index] != "+":
            index += 1
    return component


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    design = {"units": None, "components": {}, "nets": {}, "pins": {}}
    components = design["components"]
    section = None
    declared = {}
    statement = []
    start = 0
    net = None
    wiring = False

    # spare nets only: every pin of a net that touches a spare
    def close_net():
        if any(component.startswith("spare_") for component, _ in net["pins"]):
            design["nets"][net["name"]] = net["pins"]
            for component, pin in net["pins"]:
                if component.startswith("spare_"):
                    design["pins"].setdefault((component, pin), []).append(net["name"])

    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS"):
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
                    section = words[0]
                    declared[section] = int(words[1])
                    count = 0
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                continue

            if section == "COMPONENTS":
                words = line.split()
                if not words:
                    continue
                if not statement:
                    if words == ["END", "COMPONENTS"]:
                        if count != declared[section]:
                            raise InputError(f"{path}: {count} components read, {declared[section]} declared")
                        section = None
                        continue
                    if words[0] != "-":
                        raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
                    start = number
                statement.extend(words)
                if statement[-1] == ";":
                    if statement[1] in components:
                        raise InputError(f"{path} line {start}: component {plain(statement[1])} given twice")
                    components[statement[1]] = parse_component(statement, path, start)
                    statement = []
                    count += 1
                elif ";" in words:
                    raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
                continue

            # nets: the pins up to the first +, the routing is skipped
            words = line.split()
            if not words:
                continue
            if net is None:
                if words == ["END", "NETS"]:
                    if count != declared[section]:
                        raise InputError(f"{path}: {count} nets read, {declared[section]} declared")
                    section = None
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
                net = {"name": words[1], "pins": []}
                wiring = False
                index = 2
            else:
                index = 0
            if wiring:
                if words[0] not in ("+", "NEW"):
                    raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
                if words[-1] == ";":
                    close_net()
                    net = None
                    count += 1
                elif ";" in words:
                    raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
                continue
            while index < len(words):
                word = words[index]
                if word == "(":
                    end = index + 3
                    if end < len(words) and words[end] == "+" and words[end + 1:end + 2] == ["SYNTHESIZED"]:
                        end += 2
                    if end >= len(words) or words[end] != ")":
                        raise InputError(f"{path} line {number}: cannot read a pin of net {plain(net['name'])}")
                    net["pins"].append((words[index + 1], words[index + 2]))
                    index = end + 1
                elif word == "+":
                    wiring = True
                    break
                elif word == ";" and index == len(words) - 1:
                    break
                else:
                    raise InputError(f"{path} line {number}: cannot read net {plain(net['name'])} at {word!r}")
            if words[-1] == ";":
                close_net()
                net = None
                count += 1
            elif ";" in words:
                raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")

    if section is not None or statement or net is not None:
        raise InputError(f"{path}: ends inside {section or 'a statement'}")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
    if not design["units"]:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


def read_mapping(path):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    if not lines or lines[0] != ["kind", "per_colour", "total"]:
        raise InputError(f"{path}: the first line must be the header kind per_colour total")
    totals = {}
    for number, words in enumerate(lines[1:], 2):
        if len(words) != 3 or words[0] not in MAPPED_KINDS or not words[2].isdigit() or words[0] in totals:
            raise InputError(f"{path}: cannot read row {number} {' '.join(words)!r}")
        totals[words[0]] = int(words[2])
    return totals


def centre(component, cells, units):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["origin"][0] / units + width / 2, component["origin"][1] / units + height / 2)


def where(component, units):
    if component["origin"] is None:
        return "nowhere"
    x, y = component["origin"]
    return f"({x / units:.3f}, {y / units:.3f}) {component['orient']}"


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of the final layout")
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--in-use", default="")
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--solver-radius", type=float, default=40.0)
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        print(text)
        lines.append(text)

    def fail(text):
        failures.append(text)
        say("FAIL " + text)

    def finish():
        say(f"spare check: {len(failures)} failures" if failures else "spare check: clean")
        try:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"FAIL input: {args.report}: {error.strerror}")
            return 1
        return 1 if failures else 0

    try:
        cells = {}
        for path in args.lef:
            read_lef(path, cells)
        totals = read_mapping(args.mapping)
        final = read_def(args.final)
        placed = read_def(args.placed)
    except InputError as error:
        fail(f"input: {error}")
        return finish()

    units = final["units"]
    components = final["components"]
    for name, component in components.items():
        if component["master"] not in cells and not PHYSICAL_ONLY.match(component["master"]):
            fail(f"input: master {component['master']} of {plain(name)} in none of the LEFs")
            return finish()
    in_use = set(args.in_use.replace(",", " ").split())

    # spares and their groups
    spares = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"name: {plain(name)} is not a spare name")
            continue
        group, function, _ = match.groups()
        spares[name] = {"group": group, "function": function, **component}
    placed_spares = {name: component for name, component in placed["components"].items() if name.startswith("spare_")}
    if not spares:
        fail("census: no spares in the final layout")
        return finish()

    for name in sorted(in_use - set(spares) - set(placed_spares)):
        fail(f"in use: {name} is no spare of either layout")

    # masters, presence, places
    for name, spare in sorted(spares.items()):
        if spare["master"] != MASTERS[spare["function"]]:
            fail(f"resized: {name} is {spare['master']}, not {MASTERS[spare['function']]}")
        if spare["origin"] is None:
            fail(f"moved: {name} is not placed in the final layout")
        elif name not in placed_spares:
            fail(f"added: {name} is not in the placed layout")
        else:
            before = placed_spares[name]
            if (before["origin"], before["orient"]) != (spare["origin"], spare["orient"]):
                fail(f"moved: {name} from {where(before, units)} to {where(spare, units)}")
    for name in sorted(set(placed_spares) - set(spares)):
        fail(f"removed: {name} is in the placed layout, not in the final")

    groups = {}
    for name, spare in spares.items():
        groups.setdefault(spare["group"], []).append(name)
    counts = {group: {function: 0 for function in FUNCTIONS} for group in groups}
    for spare in spares.values():
        counts[spare["group"]][spare["function"]] += 1
    for group in sorted(groups):
        for functions, least in MINIMUM:
            held = sum(counts[group][function] for function in functions)
            if held < least:
                fail(f"census: group {group} holds {held} {' or '.join(functions)}, at least {least} needed")

    # ties and open outputs
    nets = final["nets"]
    pins = final["pins"]
    for name, spare in sorted(spares.items()):
        if name in in_use or spare["master"] not in cells:
            continue
        cell = cells[spare["master"]]
        for pin in cell["inputs"]:
            on = pins.get((name, pin), [])
            if len(on) != 1:
                fail(f"tie: {name} {pin} is on {len(on) or 'no'} nets")
                continue
            drivers = [component for component, driver in nets[on[0]]
                       if component in spares and spares[component]["group"] == spare["group"]
                       and TIES.get(spares[component]["function"]) == driver]
            if not drivers:
                fail(f"tie: {name} {pin} is on net {plain(on[0])}, which no tie cell of {spare['group']} drives")
        if spare["function"] in TIES:
            continue
        for pin in cell["outputs"]:
            for net in pins.get((name, pin), []):
                others = [component for component, _ in nets[net] if component != name]
                if others:
                    fail(f"open: {name} {pin} is on net {plain(net)} with {len(others)} other pins")

    # spares that a change has taken: off their ties, and driving a pin
    for name in sorted(in_use & set(spares)):
        spare = spares[name]
        if spare["master"] not in cells or spare["function"] in TIES:
            continue
        cell = cells[spare["master"]]
        for pin in cell["inputs"]:
            on = pins.get((name, pin), [])
            if len(on) != 1:
                fail(f"in use: {name} {pin} is on {len(on) or 'no'} nets")
            elif any(TIES.get(spares[component]["function"]) == driver for component, driver in nets[on[0]]
                     if component in spares):
                fail(f"in use: {name} {pin} is still on the tie net {plain(on[0])}")
        for pin in cell["outputs"]:
            loads = [component for net in pins.get((name, pin), []) for component, _ in nets[net] if component != name]
            if not loads:
                fail(f"in use: {name} {pin} drives nothing")

    for net, members in sorted(nets.items()):
        for component in sorted({component for component, _ in members
                                 if component.startswith("spare_") and component not in components}):
            fail(f"tie: net {plain(net)} reaches {component}, which is no component")
        ties = [(component, pin) for component, pin in members
                if component in spares and TIES.get(spares[component]["function"]) == pin]
        if not ties:
            continue
        levels = {spares[component]["function"] for component, _ in ties}
        tie_groups = {spares[component]["group"] for component, _ in ties}
        if len(levels) > 1 or len(tie_groups) > 1:
            fail(f"tie: net {plain(net)} joins {', '.join(sorted(component for component, _ in ties))}")
            continue
        if any(component in in_use for component, _ in ties):
            continue
        group = tie_groups.pop()
        strangers = [component for component, _ in members
                     if component not in spares or spares[component]["group"] != group]
        strangers = [component for component in strangers if component not in in_use]
        if strangers:
            fail(f"tie: net {plain(net)} of group {group} also reaches {plain(strangers[0])}"
                 + (f" and {len(strangers) - 1} more" if len(strangers) > 1 else ""))

    # group places
    places = {}
    for group, names in groups.items():
        points = [centre(spares[name], cells, units) for name in names
                  if spares[name]["origin"] is not None and spares[name]["master"] in cells]
        if points:
            places[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    if not places:
        fail("census: no spare is placed")
        return finish()

    # farthest standard cell from its nearest group
    farthest = {group: (0.0, None) for group in places}
    worst = (0.0, None, None)
    place_list = list(places.items())
    unplaced = 0
    for name, component in components.items():
        master = component["master"]
        if name in spares or PHYSICAL_ONLY.match(master) or cells[master]["block"]:
            continue
        if component["origin"] is None:
            unplaced += 1
            continue
        x, y = centre(component, cells, units)
        best = None
        for group, (group_x, group_y) in place_list:
            squared = (x - group_x) ** 2 + (y - group_y) ** 2
            if best is None or squared < best[0]:
                best = (squared, group)
        distance = math.sqrt(best[0])
        if distance > farthest[best[1]][0]:
            farthest[best[1]] = (distance, name)
        if distance > worst[0]:
            worst = (distance, name, best[1])
    if unplaced:
        fail(f"reach: {unplaced} standard cells are not placed")
    if worst[1] is not None and worst[0] > args.reach:
        fail(f"reach: {plain(worst[1])} is {worst[0]:.1f} um from its nearest group {worst[2]}, "
             f"more than {args.reach:g} um")

    # groups near the slew-filter registers
    registers = [centre(component, cells, units) for name, component in components.items()
                 if SLEW_REGISTER.search(plain(name)) and component["origin"] is not None]
    near = set()
    if not registers:
        fail("solver: no slew-filter register found")
    else:
        for group, (group_x, group_y) in places.items():
            if min(math.hypot(x - group_x, y - group_y) for x, y in registers) <= args.solver_radius:
                near.add(group)
    near_counts = {function: sum(counts[group][function] for group in near) for function in FUNCTIONS}
    for kind in MAPPED_KINDS:
        if kind in totals and near_counts[kind] < totals[kind]:
            fail(f"solver: {near_counts[kind]} {kind} within {args.solver_radius:g} um of the slew-filter registers, "
                 f"the mapping needs {totals[kind]}")

    # table and summary
    try:
        with open(args.groups, "w") as handle:
            handle.write("\t".join(("group", "x_um", "y_um", "near_solver") + FUNCTIONS + ("farthest_um",)) + "\n")
            for group in sorted(groups):
                x, y = places.get(group, (math.nan, math.nan))
                row = [group, f"{x:.3f}", f"{y:.3f}", "yes" if group in near else "no"]
                row += [str(counts[group][function]) for function in FUNCTIONS]
                distance, cell = farthest.get(group, (0.0, None))
                row.append(f"{distance:.3f}" if cell else "-")
                handle.write("\t".join(row) + "\n")
    except OSError as error:
        fail(f"input: {args.groups}: {error.strerror}")

    totals_by_kind = {function: sum(counts[group][function] for group in groups) for function in FUNCTIONS}
    say(f"spare groups: {len(groups)}, spares: {len(spares)}, in use: {len(in_use & set(spares))}")
    say("spares by kind: " + " ".join(f"{function} {totals_by_kind[function]}" for function in FUNCTIONS))
    used_by_kind = {function: sum(1 for name in in_use & set(spares) if spares[name]["function"] == function)
                    for function in FUNCTIONS}
    say("used by kind: " + " ".join(f"{function} {used_by_kind[function]}" for function in FUNCTIONS))
    say("free by kind: " + " ".join(f"{function} {totals_by_kind[function] - used_by_kind[function]}"
                                    for function in FUNCTIONS))
    if worst[1] is not None:
        say(f"farthest standard cell: {plain(worst[1])} at {worst[0]:.1f} um from group {worst[2]} "
            f"(limit {args.reach:g} um)")
    say(f"near the solver: {len(near)} groups within {args.solver_radius:g} um of {len(registers)} slew-filter registers"
        + (f" ({' '.join(sorted(near))})" if near else ""))
    say("kind\tnear\tmapping")
    for kind in MAPPED_KINDS:
        say(f"{kind}\t{near_counts[kind]}\t{totals.get(kind, '-')}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
