"""Writes the table of placed cells at each level, and in the whole design, against the size estimates, from
the counts that scripts/dump_cells.tcl printed. LANES is read from the RTL package."""
import argparse
import pathlib
import re
import sys

import rst_table

KINDS = [
    ("netlist", "cells of the synthesized netlist"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("port_buffer", "port buffers"),
    ("repair", "slew, capacitance, fanout and setup repair buffers, and the scan-enable tree"),
    ("hold", "hold cells"),
    ("tie", "tie cells"),
    ("antenna_diode", "antenna diodes"),
]


def read_counts(path):
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        counts[fields[0]] = int(fields[1])
    missing = [kind for kind, _ in KINDS if kind not in counts] + [kind for kind in ("fill", "macro") if kind not in counts]
    if missing:
        raise ValueError(f"{path}: no count of {', '.join(missing)}")
    return counts


def read_lanes(package):
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", package.read_text())
    if not match:
        raise ValueError(f"{package}: no LANES parameter")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, type=pathlib.Path, help="counts of the partition's database")
    parser.add_argument("--top", required=True, type=pathlib.Path, help="counts of the top's database")
    parser.add_argument("--instances", required=True, type=int, help="partitions placed in the top")
    parser.add_argument("--partition-estimate", required=True, type=int)
    parser.add_argument("--top-estimate", required=True, type=int)
    parser.add_argument("--total-estimate", required=True, type=int)
    parser.add_argument("--package", required=True, type=pathlib.Path)
    parser.add_argument("--sources", required=True, nargs="+")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--reference", nargs=3, metavar=("NAME", "PARTITION", "TOP"),
                        help="a release's counts of both levels, shown in columns of their own")
    args = parser.parse_args()
    try:
        partition = read_counts(args.partition)
        top = read_counts(args.top)
        lanes = read_lanes(args.package)
        reference = None
        if args.reference:
            reference = (args.reference[0], read_counts(pathlib.Path(args.reference[1])),
                         read_counts(pathlib.Path(args.reference[2])))
    except ValueError as error:
        print(f"TABLE FAIL: {error}")
        return 1

    # A partition instance in the top is a macro of the top; the SRAMs are the rest
    top_srams = top["macro"] - args.instances
    if top_srams < 0:
        print(f"TABLE FAIL: the top has {top['macro']} macros, fewer than {args.instances} partitions")
        return 1

    # The reference release's columns: one partition and the whole design
    def reference_cells(key):
        if reference is None:
            return []
        _, ref_partition, ref_top = reference
        if key == "placed":
            one = sum(ref_partition[kind] for kind, _ in KINDS)
            own = sum(ref_top[kind] for kind, _ in KINDS)
        elif key == "macro":
            one, own = ref_partition["macro"], ref_top["macro"] - args.instances
        else:
            one, own = ref_partition[key], ref_top[key]
        return [f"{one:,}", f"{args.instances * one + own:,}"]

    def row(label, one, own, key):
        return [label, f"{one:,}", f"{args.instances * one:,}", f"{own:,}", f"{args.instances * one + own:,}"] \
            + reference_cells(key)

    rows = [row(text, partition[kind], top[kind], kind) for kind, text in KINDS]
    placed_partition = sum(partition[kind] for kind, _ in KINDS)
    placed_top = sum(top[kind] for kind, _ in KINDS)
    rows.append(row("**placed cells**", placed_partition, placed_top, "placed"))
    estimate = [f"estimate", f"{args.partition_estimate:,}", f"{args.instances * args.partition_estimate:,}",
                f"{args.top_estimate:,}", f"{args.total_estimate:,}"]
    if reference is not None:
        estimate += [f"{args.partition_estimate:,}", f"{args.total_estimate:,}"]
    rows.append(estimate)
    rows.append(row("SRAMs", partition["macro"], top_srams, "macro"))
    rows.append(row("fill, not counted", partition["fill"], top["fill"], "fill"))

    columns = ["cells", "``fta_port``, one", f"``fta_port``, {args.instances}", "``fta_top``, own",
               "whole design"]
    if reference is not None:
        columns += [f"``fta_port``, one, {reference[0]}", f"whole design, {reference[0]}"]
    lines = rst_table.header("table_cells.py", args.sources, args.run, args.commit)
    lines.append(f"``LANES`` = {lanes}, as set at the first synthesis. Placed cells are every standard cell in the "
                 "final database but fill.")
    lines.append("")
    lines += rst_table.list_table("Placed cells at each level against the size estimates", columns, rows)
    total = args.instances * placed_partition + placed_top
    lines.append(f"Placed cells: {placed_partition:,} in each partition "
                 f"({placed_partition - args.partition_estimate:+,} against {args.partition_estimate:,}), "
                 f"{placed_top:,} in the top ({placed_top - args.top_estimate:+,} against {args.top_estimate:,}), "
                 f"{total:,} in all ({total - args.total_estimate:+,} against {args.total_estimate:,}).")
    rst_table.write(args.out, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
