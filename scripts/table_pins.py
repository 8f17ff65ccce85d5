"""Writes the pin table of each die edge and the supply strap table of a level from the pin shapes that
scripts/dump_pins.tcl printed."""
import argparse
import collections
import pathlib
import re
import statistics
import sys

import rst_table

EDGE_ORDER = ["west", "north", "east", "south"]


def read_shapes(path):
    die = None
    shapes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "DIE" and len(fields) == 5:
            die = [float(value) for value in fields[1:]]
        elif fields[0] == "PIN" and len(fields) == 9:
            name, direction, kind, layer = fields[1:5]
            box = [float(value) for value in fields[5:]]
            shapes.append((name, direction, kind, layer, box))
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    if die is None:
        raise ValueError(f"{path}: no DIE line")
    if not shapes:
        raise ValueError(f"{path}: no pin shape")
    return die, shapes


def edge_of(box, die):
    """The die edge that a shape touches; a shape on no edge is an error."""
    x1, y1, x2, y2 = box
    touches = []
    if x1 <= die[0]:
        touches.append("west")
    if x2 >= die[2]:
        touches.append("east")
    if y1 <= die[1]:
        touches.append("south")
    if y2 >= die[3]:
        touches.append("north")
    if len(touches) != 1:
        raise ValueError(f"shape {box} touches {len(touches)} die edges")
    return touches[0]


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(die, shapes):
    """One row a bus, edge and layer: bits, direction, range along the edge and the least pin spacing."""
    groups = collections.defaultdict(list)
    for name, direction, kind, layer, box in shapes:
        if kind != "SIGNAL":
            continue
        edge = edge_of(box, die)
        base, bit = bus_of(name)
        groups[(edge, base, layer)].append((bit, direction, box))
    rows = {edge: [] for edge in EDGE_ORDER}
    for (edge, base, layer), pins in groups.items():
        upright = edge in ("west", "east")
        low = min(box[1] if upright else box[0] for _, _, box in pins)
        high = max(box[3] if upright else box[2] for _, _, box in pins)
        centres = sorted((box[1] + box[3]) / 2 if upright else (box[0] + box[2]) / 2 for _, _, box in pins)
        spacing = min((b - a for a, b in zip(centres, centres[1:])), default=None)
        bits = [bit for bit, _, _ in pins if bit is not None]
        label = f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``"
        directions = sorted({direction.lower() for _, direction, _ in pins})
        sizes = sorted({(round(box[2] - box[0], 3), round(box[3] - box[1], 3)) for _, _, box in pins})
        size = ", ".join(f"{width:.2f} x {height:.2f}" for width, height in sizes)
        rows[edge].append((low, [label, len(pins), "/".join(directions), layer, size,
                                 f"{'y' if upright else 'x'} {low:.2f} to {high:.2f}",
                                 f"{spacing:.2f}" if spacing is not None else ""]))
    return rows


def supply_rows(shapes):
    """One row a supply net and layer: straps, width, pitch and span; then every shape off that pattern."""
    groups = collections.defaultdict(list)
    for name, direction, kind, layer, box in shapes:
        if kind in ("POWER", "GROUND"):
            groups[(name, layer)].append(box)
    rows = []
    others = []
    for (name, layer), boxes in sorted(groups.items()):
        horizontal = all(box[2] - box[0] > box[3] - box[1] for box in boxes)
        centre = (lambda box: (box[1] + box[3]) / 2) if horizontal else (lambda box: (box[0] + box[2]) / 2)
        length = (lambda box: box[2] - box[0]) if horizontal else (lambda box: box[3] - box[1])
        width = (lambda box: box[3] - box[1]) if horizontal else (lambda box: box[2] - box[0])

        # The pattern is the most common gap between the centres of the longest shapes
        longest = max(length(box) for box in boxes)
        straps = [box for box in boxes if length(box) >= longest - 0.01]
        centres = sorted(round(centre(box), 3) for box in straps)
        gaps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
        pitch = statistics.mode(gaps) if gaps else None
        widths = sorted({round(width(box), 3) for box in straps})
        rows.append([f"``{name}``", layer, "horizontal" if horizontal else "upright", len(straps),
                     ", ".join(f"{value:.2f}" for value in widths),
                     f"{pitch:.2f}" if pitch is not None else "",
                     f"{'y' if horizontal else 'x'} {centres[0]:.2f} to {centres[-1]:.2f}", f"{longest:.2f}"])
        for box in boxes:
            if length(box) < longest - 0.01:
                along = f"x {box[0]:.2f} to {box[2]:.2f}" if horizontal else f"y {box[1]:.2f} to {box[3]:.2f}"
                at = f"y {centre(box):.2f}" if horizontal else f"x {centre(box):.2f}"
                others.append(f"``{name}`` on {layer} at {at}, {along}, {width(box):.2f} um wide")
    return rows, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True, type=pathlib.Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", required=True, help="the database that the shapes came from")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--pins-out", required=True, type=pathlib.Path)
    parser.add_argument("--supplies-out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    try:
        die, shapes = read_shapes(args.shapes)
        rows = signal_rows(die, shapes)
        supplies, other_shapes = supply_rows(shapes)
    except ValueError as error:
        print(f"TABLE FAIL: {error}")
        return 1
    if not supplies:
        print(f"TABLE FAIL: {args.shapes} has no supply pin")
        return 1

    columns = ["pins", "count", "direction", "layer", "shape, x by y (um)", "range (um)", "least spacing (um)"]
    lines = rst_table.header("table_pins.py", [args.source], args.run, args.commit)
    lines.append(f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um. "
                 "West and east pins are listed from north to south, north and south pins from west to east.")
    lines.append("")
    for edge in EDGE_ORDER:
        if not rows[edge]:
            lines += [f"The {edge} edge of ``{args.level}`` has no signal pin.", ""]
            continue
        upright = edge in ("west", "east")
        ordered = sorted(rows[edge], key=lambda row: -row[0] if upright else row[0])
        title = f"{edge.capitalize()} edge of ``{args.level}``, {sum(row[1][1] for row in ordered)} pins"
        lines += rst_table.list_table(title, columns, [row for _, row in ordered])
    rst_table.write(args.pins_out, lines)

    columns = ["net", "layer", "direction", "straps", "width (um)", "pitch (um)", "centres (um)", "length (um)"]
    lines = rst_table.header("table_pins.py", [args.source], args.run, args.commit)
    lines += rst_table.list_table(f"Supply straps of ``{args.level}``", columns, supplies)
    if other_shapes:
        lines += ["Supply pin shapes shorter than the straps:", ""]
        lines += [f"* {text}" for text in other_shapes]
    else:
        lines.append("Every supply pin shape is a full-length strap.")
    rst_table.write(args.supplies_out, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
