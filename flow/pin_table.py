#!/usr/bin/env python3
import argparse
import os
import sys
import textwrap

EDGES = ("north", "south", "west", "east")

# pin shape offsets rotated and mirrored by the pin's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def statements(handle, path):
    # The pins come early in the DEF, so reading stops at the end of their
    # section and the rest of a large file is never read.
    buffer = []
    for count, line in enumerate(handle, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith("END "):
            if line.split()[1] == "PINS":
                yield count, ["END", "PINS"]
                return
            buffer = []
            continue
        buffer += line.split()
        if buffer[-1] == ";":
            yield count, buffer[:-1]
            buffer = []
        elif buffer[-1].endswith(";"):
            buffer[-1] = buffer[-1][:-1]
            yield count, buffer
            buffer = []
    raise InputError(f"{path}: no end of the PINS section")


def number(text, path, count):
    try:
        return int(text)
    except ValueError:
        raise InputError(f"{path} near line {count}: {text!r} is no coordinate") from None


def parse_pin(words, path, count):
    pin = {"name": words[1], "direction": "", "use": "signal", "shapes": []}
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise InputError(f"{path} near line {count}: pin {pin['name']}: {word!r} not understood")
        key = words[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[index].lower()
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT":
            if shapes:
                raise InputError(f"{path} near line {count}: pin {pin['name']}: a port without a placement")
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] != "(":
                index += 2
            corners = [number(words[index + offset], path, count) for offset in (1, 2, 5, 6)]
            if words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                raise InputError(f"{path} near line {count}: pin {pin['name']}: layer rectangle not understood")
            shapes.append((layer, corners))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTATIONS:
                raise InputError(f"{path} near line {count}: pin {pin['name']}: placement not understood")
            x, y = number(words[index + 1], path, count), number(words[index + 2], path, count)
            turn = ORIENTATIONS[words[index + 4]]
            for layer, (x1, y1, x2, y2) in shapes:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
            shapes = []
            index += 5
        else:
            raise InputError(f"{path} near line {count}: pin {pin['name']}: + {key} not understood")
    if shapes or not pin["shapes"]:
        raise InputError(f"{path} near line {count}: pin {pin['name']} is not placed")
    return pin


def read_def(path):
    layout = {"pins": []}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    in_pins = False
    with handle:
        for count, words in statements(handle, path):
            if words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = number(words[3], path, count)
            elif words[0] == "DIEAREA":
                points = [number(word, path, count) for word in words[1:] if word not in "()"]
                if len(points) != 4:
                    raise InputError(f"{path} near line {count}: the die is not a rectangle")
                layout["die"] = points
            elif words[0] == "PINS":
                in_pins = True
                layout["count"] = number(words[1], path, count)
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                layout["pins"].append(parse_pin(words, path, count))
            elif in_pins:
                raise InputError(f"{path} near line {count}: {' '.join(words[:4])} not understood in PINS")
    for key in ("design", "units", "die"):
        if key not in layout:
            raise InputError(f"{path}: no {key.upper()} before the pins")
    if layout.get("count") != len(layout["pins"]):
        raise InputError(f"{path}: {len(layout['pins'])} pins read, the PINS section states {layout.get('count')}")
    return layout


def edge_of(box, die):
    xmin, ymin, xmax, ymax = box
    touching = [edge for edge, hit in (("west", xmin <= die[0]), ("east", xmax >= die[2]),
                                       ("south", ymin <= die[1]), ("north", ymax >= die[3])) if hit]
    return touching[0] if len(touching) == 1 else ""


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def main():
    parser = argparse.ArgumentParser(description="The block's pins by edge, from a DEF.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", default="")
    options = parser.parse_args()

    try:
        layout = read_def(options.layout)
    except InputError as error:
        print(f"FAIL pin table: {error}")
        sys.exit(1)
    units = layout["units"]
    die = layout["die"]
    um = lambda value: f"{value / units:.3f}"
    width, height = die[2] - die[0], die[3] - die[1]

    # signal pins by edge, supply pins apart
    edges = {edge: [] for edge in EDGES}
    supplies = []
    failures = []
    for pin in layout["pins"]:
        if pin["use"] in ("power", "ground"):
            supplies.append(pin)
            continue
        if len(pin["shapes"]) != 1:
            failures.append(f"pin {pin['name']} has {len(pin['shapes'])} shapes, the table takes one")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        if not edge:
            failures.append(f"pin {pin['name']} lies on no single edge of the die")
            continue
        centre = (box[0] + box[2]) / 2 - die[0] if edge in ("north", "south") else (box[1] + box[3]) / 2 - die[1]
        size = f"{um(box[2] - box[0])} x {um(box[3] - box[1])}"
        edges[edge].append((centre, pin["name"], pin["direction"], layer, size))
    if failures:
        for failure in failures:
            print(f"FAIL pin table: {failure}")
        sys.exit(1)

    source = os.path.basename(options.layout)
    origin = f"{source} of run {options.run}" if options.run else options.layout
    lines = [f".. generated by flow/pin_table.py from {origin} (make pin-table)", ""]
    signal_count = sum(len(pins) for pins in edges.values())
    lines += paragraph(f"The layout of ``{layout['design']}`` ({origin}) has a die of {um(width)} x {um(height)} um"
                       f" and {signal_count} signal pins. A position is the centre of the pin, in um from the die's"
                       " lower-left corner along its edge: x on the north and south edges, y on the west and east"
                       " edges. Each pin reaches the die edge.")
    sizes = sorted({(layer, size) for pins in edges.values() for _, _, _, layer, size in pins})
    lines += table(["Layer", "Pin shape (um)"], [[layer, size] for layer, size in sizes])

    for edge in EDGES:
        pins = sorted(edges[edge])
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), ""]
        if not pins:
            lines += ["No pin.", ""]
            continue
        lines += table(["Pin", "Direction", "Layer", "Position (um)"],
                       [[f"``{name}``", direction, layer, um(centre)] for centre, name, direction, layer, _ in pins])

    title = "Supply pins"
    lines += [title, "~" * len(title), ""]
    rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            boxes = sorted(box for shape_layer, box in pin["shapes"] if shape_layer == layer)
            widths = sorted({box[2] - box[0] for box in boxes})
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            centres = [((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2) - die[0 if vertical else 1]
                       for box in boxes]
            steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
            axis = "x" if vertical else "y"
            spread = f"{axis} {um(centres[0])} to {um(centres[-1])}" + (f" every {um(steps[0])}" if len(steps) == 1 else "")
            low = min(box[1] if vertical else box[0] for box in boxes) - die[1 if vertical else 0]
            high = max(box[3] if vertical else box[2] for box in boxes) - die[1 if vertical else 0]
            span = f"{'y' if vertical else 'x'} {um(low)} to {um(high)}"
            rows.append([f"``{pin['name']}``", pin["use"], layer, str(len(boxes)),
                         "/".join(um(value) for value in widths), spread, span])
    if rows:
        lines += table(["Pin", "Use", "Layer", "Stripes", "Width (um)", "Centres (um)", "Span (um)"], rows)
    else:
        lines += ["No supply pin.", ""]

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    counts = ", ".join(f"{len(edges[edge])} {edge}" for edge in EDGES)
    print(f"pin table: {signal_count} signal pins ({counts}), {len(supplies)} supply pins, written to {options.output}")


if __name__ == "__main__":
    main()
