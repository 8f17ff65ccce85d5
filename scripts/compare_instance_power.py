"""Sums sign-off's instance power (power/instances.tsv of a sign-off folder) by class and prints one column pair
per build or release, in mW. Classes follow the cell and the instance name as the flow's tools give them.

Each argument is LABEL=PATH. PATH is an instances.tsv, or a make signoff build folder, whose four sign-offs
(frozen partition and top, ECO partition and top) each give a table. Two bare paths are read as old=, new=.
Where the sign-off's report.json lies beside the power folder, the classes' sum is held to its power_mw; at the
top, the partitions' row is sign-off's macro power less the top's own SRAMs, since the top's instance table
gives each partition 0 W. Any row that does not parse, a missing file or a sum off sign-off's figure fails."""
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

BUILDS = [
    ("frozen partition", "flow/fta_port/signoff"),
    ("frozen top", "flow/fta_top/signoff"),
    ("ECO partition", "eco/fta_port/signoff"),
    ("ECO top", "eco/fta_top/signoff"),
]
TOLERANCE_MW = 0.001


def cell_class(name, cell):
    if cell.startswith("RM_"):
        return "sram"
    if not cell.startswith("sg13g2_"):
        return "partitions"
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
    # Fillers and antenna diodes draw no dynamic power; kept apart so that other_logic counts real gates
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or cell.startswith("sg13g2_antenna"):
        return "fill_and_diodes"
    return "other_logic"


def load(path):
    sums = defaultdict(lambda: [0, 0.0])
    if not os.path.isfile(path):
        raise SystemExit(f"POWER FAIL: {path}: no such file")
    with open(path) as handle:
        for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), 2):
            try:
                total = float(row["total_w"])
                key = cell_class(row["instance"], row["cell"])
                if not math.isfinite(total):
                    raise ValueError(f"total_w {row['total_w']}")
            except (KeyError, TypeError, ValueError, AttributeError) as error:
                raise SystemExit(f"POWER FAIL: {path}:{number}: unparsed row ({error})")
            sums[key][0] += 1
            sums[key][1] += total * 1e3
    if not sums:
        raise SystemExit(f"POWER FAIL: {path}: no rows")
    return dict(sums)


def signoff_figures(tsv):
    report = os.path.join(os.path.dirname(os.path.dirname(tsv)), "report.json")
    if not os.path.isfile(report):
        return None
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        raise SystemExit(f"POWER FAIL: {report}: no power_mw")
    return figures


def table(tsv):
    """Classes of one sign-off, in mW, with the partitions' power and the check against sign-off's power_mw."""
    sums = load(tsv)
    figures = signoff_figures(tsv)
    if figures is None:
        return sums, None
    if "partitions" in sums:
        if "macro_power_mw" not in figures:
            raise SystemExit(f"POWER FAIL: {tsv}: partitions present and no macro_power_mw beside it")
        sums["partitions"][1] = figures["macro_power_mw"] - sums.get("sram", [0, 0.0])[1]
    total = sum(value[1] for value in sums.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise SystemExit(f"POWER FAIL: {tsv}: classes sum to {total:.4f} mW, sign-off's power_mw is "
                         f"{figures['power_mw']:.4f} mW")
    return sums, figures["power_mw"]


def print_table(title, labels, tables):
    print(title)
    head = f"{'class':24s}"
    for label in labels:
        head += f" {label + ' n':>10s} {label + ' mW':>11s}"
    if len(labels) > 1:
        head += f" {'change mW':>10s}"
    print(head)
    keys = sorted(set().union(*(sums for sums, _ in tables)))
    for key in keys + ["total"]:
        line = f"{key:24s}"
        values = []
        for sums, _ in tables:
            if key == "total":
                count, power = sum(v[0] for v in sums.values()), sum(v[1] for v in sums.values())
            else:
                count, power = sums.get(key, [0, 0.0])
            values.append(power)
            line += f" {count:10d} {power:11.3f}"
        if len(labels) > 1:
            line += f" {values[-1] - values[0]:+10.3f}"
        print(line)
    if all(signoff is not None for _, signoff in tables):
        print(f"{'sign-off power_mw':24s}" + "".join(f" {'':10s} {signoff:11.3f}" for _, signoff in tables))
    print()


def parse(arguments):
    if len(arguments) == 2 and not any("=" in argument for argument in arguments):
        arguments = [f"old={arguments[0]}", f"new={arguments[1]}"]
    pairs = []
    for argument in arguments:
        label, separator, path = argument.partition("=")
        if not separator or not label or not path:
            raise SystemExit(f"POWER FAIL: '{argument}' is not LABEL=PATH")
        pairs.append((label, path))
    kinds = {os.path.isdir(path) for _, path in pairs}
    if len(kinds) != 1:
        raise SystemExit("POWER FAIL: give either build folders or instances.tsv files, not both")
    return pairs, kinds.pop()


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: compare_instance_power.py LABEL=BUILD_DIR|LABEL=instances.tsv [LABEL=...]")
    pairs, folders = parse(sys.argv[1:])
    labels = [label for label, _ in pairs]
    if not folders:
        print_table("instances", labels, [table(path) for _, path in pairs])
        return
    for title, folder in BUILDS:
        paths = [os.path.join(path, folder, "power", "instances.tsv") for _, path in pairs]
        print_table(f"{title} ({folder}/power/instances.tsv)", labels, [table(path) for path in paths])


if __name__ == "__main__":
    main()
