"""Sums sign-off's instance power (power/instances.tsv of a sign-off folder) by class for two builds and prints
them side by side, in mW. Classes follow the cell and the instance name as the flow's tools give them. Any row
that does not parse fails."""
import csv
import re
import sys
from collections import defaultdict


def cell_class(name, cell):
    if cell.startswith("RM_"):
        return "sram"
    if re.match(r"(clkbuf|clkload|clkinv|cts)_?", name):
        return "clock_tree"
    if name.startswith("scan_tree"):
        return "scan_tree"
    if re.match(r"hold[0-9]", name):
        return "hold"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if re.search(r"sdf|dfr|dll|dlh|slgcp", cell):
        return "flops_and_gates"
    if cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_inv"):
        return "buffers_and_inverters"
    return "other_logic"


def load(path):
    sums = defaultdict(lambda: [0, 0.0])
    with open(path) as handle:
        for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), 2):
            try:
                total = float(row["total_w"])
                key = cell_class(row["instance"], row["cell"])
            except (KeyError, TypeError, ValueError) as error:
                raise SystemExit(f"POWER FAIL: {path}:{number}: unparsed row ({error})")
            sums[key][0] += 1
            sums[key][1] += total
    if not sums:
        raise SystemExit(f"POWER FAIL: {path}: no rows")
    return sums


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_instance_power.py OLD_instances.tsv NEW_instances.tsv")
    old, new = load(sys.argv[1]), load(sys.argv[2])
    print(f"{'class':24s} {'old n':>7s} {'new n':>7s} {'old mW':>9s} {'new mW':>9s}")
    for key in sorted(set(old) | set(new)):
        a, b = old.get(key, [0, 0.0]), new.get(key, [0, 0.0])
        print(f"{key:24s} {a[0]:7d} {b[0]:7d} {a[1] * 1e3:9.3f} {b[1] * 1e3:9.3f}")
    print(f"{'total':24s} {'':7s} {'':7s} {sum(v[1] for v in old.values()) * 1e3:9.3f} "
          f"{sum(v[1] for v in new.values()) * 1e3:9.3f}")


if __name__ == "__main__":
    main()
