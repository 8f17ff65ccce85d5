"""Counts a global route's congested gcells by direction and by 100 x 50 um tile.

Reads the congestion report that global_route -congestion_report_file writes (one 'violation type' entry per
gcell, with its bbox) and prints one line a tile, then the totals. Exits 1 on a report it cannot parse."""
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\)", re.S)


def main(path):
    text = open(path).read()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        print(f"CONGESTION FAIL: {text.count('violation type:')} entries, {len(entries)} parsed in {path}")
        return 1
    tiles = collections.Counter()
    overflow = 0
    for direction, value, x, y in entries:
        tiles[(direction, int(float(x) // 100 * 100), int(float(y) // 50 * 50))] += 1
        overflow += int(value)
    for (direction, x, y), count in sorted(tiles.items()):
        print(f"CONGESTION {direction} x {x}-{x + 100} um y {y}-{y + 50} um: {count} gcells")
    print(f"CONGESTION total {len(entries)} gcells, overflow {overflow}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
