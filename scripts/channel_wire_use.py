"""Share of each routing layer's tracks that a routed DEF's signal wires fill in given boxes.

Usage: channel_wire_use.py DEF NAME:X1,Y1,X2,Y2 [NAME:X1,Y1,X2,Y2 ...]   (um)

For each box and layer: the length of the NETS section's wire segments that run in the layer's preferred
direction inside the box, over the track length the box holds (its span across the tracks over the pitch,
times its length along them). Special nets (supplies) are left out, so a layer's stripes count as free tracks.
Prints one line a box. Exits 1 when the DEF has no NETS section or a ROUTED or NEW line that it cannot parse."""
import re
import sys

# IHP SG13G2 routing layers: preferred direction and track pitch in um (the top's tracks)
LAYERS = {"Metal2": ("v", 0.48), "Metal3": ("h", 0.42), "Metal4": ("v", 0.48), "Metal5": ("h", 0.42),
          "TopMetal1": ("v", 3.28)}
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)")
POINT = re.compile(r"\(\s*([-\d]+|\*)\s+([-\d]+|\*)(?:\s+[-\d]+)?\s*\)")


def parse_boxes(args):
    boxes = []
    for arg in args:
        name, _, numbers = arg.partition(":")
        values = [float(v) for v in numbers.split(",")]
        if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
            raise SystemExit(f"WIRE USE FAIL: box {arg} is not NAME:X1,Y1,X2,Y2 with X1 < X2 and Y1 < Y2")
        boxes.append((name, *values))
    return boxes


def segments(path):
    """Yields (layer, x1, y1, x2, y2) in um for each straight wire segment of the NETS section."""
    in_nets = False
    seen_nets = False
    units = 1000.0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = seen_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
            if not in_nets or ("ROUTED" not in line and "NEW" not in line):
                continue
            match = SEGMENT.search(line)
            if not match:
                raise SystemExit(f"WIRE USE FAIL: {path} line {number} not parsed: {line.strip()}")
            layer, rest = match.groups()
            points = POINT.findall(rest)
            if not points:
                # A wire start with no point is not in DEF's syntax
                raise SystemExit(f"WIRE USE FAIL: {path} line {number} has no point: {line.strip()}")
            previous = None
            for x, y in points:
                if previous is None:
                    if "*" in (x, y):
                        raise SystemExit(f"WIRE USE FAIL: {path} line {number} starts with '*'")
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    if current != previous:
                        yield (layer, previous[0] / units, previous[1] / units, current[0] / units,
                               current[1] / units)
                previous = current
    if not seen_nets:
        raise SystemExit(f"WIRE USE FAIL: {path} has no NETS section")


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    boxes = parse_boxes(argv[2:])
    used = {(box[0], layer): 0.0 for box in boxes for layer in LAYERS}
    for layer, x1, y1, x2, y2 in segments(argv[1]):
        if layer not in LAYERS:
            continue
        direction, _ = LAYERS[layer]
        for name, bx1, by1, bx2, by2 in boxes:
            if direction == "h" and y1 == y2 and by1 <= y1 < by2:
                used[(name, layer)] += max(0.0, min(max(x1, x2), bx2) - max(min(x1, x2), bx1))
            elif direction == "v" and x1 == x2 and bx1 <= x1 < bx2:
                used[(name, layer)] += max(0.0, min(max(y1, y2), by2) - max(min(y1, y2), by1))
    for name, bx1, by1, bx2, by2 in boxes:
        shares = []
        for layer, (direction, pitch) in LAYERS.items():
            across, along = ((by2 - by1), (bx2 - bx1)) if direction == "h" else ((bx2 - bx1), (by2 - by1))
            tracks = across / pitch * along
            shares.append(f"{layer} {100.0 * used[(name, layer)] / tracks:.0f}%")
        print(f"WIRE USE {name} (x {bx1:g} to {bx2:g} um, y {by1:g} to {by2:g} um): " + ", ".join(shares))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
