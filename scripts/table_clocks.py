"""Writes the table of clock insertion delays of the top at each corner from three sources: the clock measure
of the final database (scripts/measure_clock_top.tcl, one log a corner), the mean clock arrival that sign-off's
port budgets count from (its report.json), and the clock tree paths of the top's Liberty views."""
import argparse
import json
import pathlib
import re
import sys

import rst_table

REGISTERS = re.compile(r"CLOCK (\S+) (\S+) registers (\d+) insertion_mean_ns (\S+) min_ns (\S+) max_ns (\S+) skew_ns (\S+)")
PARTITION = re.compile(r"CLOCK partition (\S+) (\S+) pin_ns (\S+) view_insertion_ns (\S+) registers_ns (\S+)")
BALANCE = re.compile(r"CLOCK balance (\S+) (\S+) edge_registers (\d+) mean_ns (\S+) min_ns (\S+) max_ns (\S+) "
                     r"partition_registers_ns (\S+) offset_ns (\S+)")


def read_measure(path, corner, clocks):
    """Registers of each clock, partitions and balance offsets from one corner's log."""
    text = path.read_text()
    if "MEASURE_CLOCK FAIL" in text or f"MEASURE_CLOCK corner {corner}" not in text:
        raise ValueError(f"{path}: no passing measure at corner {corner}")
    registers = {}
    partitions = {}
    offsets = {}
    for line in text.splitlines():
        if match := REGISTERS.fullmatch(line):
            registers[match.group(1)] = [int(match.group(3))] + [float(value) for value in match.group(4, 5, 6, 7)]
        elif match := PARTITION.fullmatch(line):
            partitions[match.group(1)] = [float(value) for value in match.group(3, 4, 5)]
        elif match := BALANCE.fullmatch(line):
            offsets[match.group(1)] = float(match.group(8))
    missing = [clock for clock in clocks if clock not in registers]
    if missing or not partitions or set(partitions) != set(offsets):
        raise ValueError(f"{path}: no register line of {missing}, or partitions without a balance line")
    return registers, partitions, offsets


def read_liberty_tree(path, clock):
    """The min and max clock tree path of a clock pin, rising, from a Liberty view."""
    text = path.read_text()
    pin = re.search(r'pin\("' + re.escape(clock) + r'"\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        raise ValueError(f"{path}: no pin {clock}")
    values = {}
    for kind in ("min", "max"):
        match = re.search(kind + r'_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)', pin.group(1))
        if not match:
            raise ValueError(f"{path}: pin {clock} has no {kind}_clock_tree_path")
        values[kind] = float(match.group(1))
    return values["min"], values["max"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", required=True, nargs="+", help="corner=signoff_corner_name, e.g. slow=slow_1p08V_125C")
    parser.add_argument("--clocks", required=True, nargs="+")
    parser.add_argument("--measure", required=True, help="log of each corner, with {corner} in the name")
    parser.add_argument("--liberty", required=True, help="the top's Liberty view, with {corner} in the name")
    parser.add_argument("--report", required=True, type=pathlib.Path, help="sign-off's report.json of the top")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    corners = [entry.split("=", 1) for entry in args.corners]
    rows = []
    partition_rows = []
    sources = [args.measure.replace("{corner}", "CORNER"), args.liberty.replace("{corner}", "CORNER"), args.report]
    try:
        figures = json.loads(args.report.read_text())["figures"]
        for corner, signoff_corner in corners:
            registers, partitions, offsets = read_measure(pathlib.Path(args.measure.format(corner=corner)), corner,
                                                          args.clocks)
            for clock in args.clocks:
                key = f"clock_arrival_{clock}_{args.mode}_{signoff_corner}_ns"
                if key not in figures:
                    raise ValueError(f"{args.report}: no figure {key}")
                count, mean, low, high, skew = registers[clock]
                tree_min, tree_max = read_liberty_tree(pathlib.Path(args.liberty.format(corner=corner)), clock)
                rows.append([f"``{clock}``", signoff_corner, f"{count:,}", f"{low:.3f} / {mean:.3f} / {high:.3f}",
                             f"{figures[key]:.3f}", f"{tree_min:.3f} / {tree_max:.3f}"])
            pins = [values[0] for values in partitions.values()]
            insertion = {round(values[1], 3) for values in partitions.values()}
            arrivals = [values[2] for values in partitions.values()]
            partition_rows.append([signoff_corner, f"{min(pins):.3f} to {max(pins):.3f}",
                                   ", ".join(f"{value:.3f}" for value in sorted(insertion)),
                                   f"{min(arrivals):.3f} to {max(arrivals):.3f}",
                                   f"{min(offsets.values()):+.3f} to {max(offsets.values()):+.3f}"])
    except (ValueError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"TABLE FAIL: {error}")
        return 1

    lines = rst_table.header("table_clocks.py", sources, args.run, args.commit)
    columns = ["clock", "corner", "top registers", "min / mean / max at the top's registers (ns)",
               f"mean arrival in sign-off, {args.mode} (ns)", "Liberty view, min / max clock tree path (ns)"]
    lines += rst_table.list_table("Clock insertion delay of ``fta_top`` from its clock pins", columns, rows)
    columns = ["corner", "arrival at the partitions' ``clk`` pins (ns)", "partition view's insertion (ns)",
               "partitions' registers (ns)", "top edge registers less partition registers (ns)"]
    lines += rst_table.list_table("``clk`` into the four partitions", columns, partition_rows)
    lines.append("The measure times the extracted wires without derates. The mean arrival is sign-off's own figure, "
                 "the reference from which the port budgets count.")
    rst_table.write(args.out, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
