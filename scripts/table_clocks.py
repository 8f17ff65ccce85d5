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
PORT_REGISTERS = re.compile(r"CLOCK (\S+) (\S+): (\d+) registers, insertion (\S+) to (\S+) ns, mean (\S+) ns, skew (\S+) ns (\S+)")


def read_measure(path, corner, clocks):
    """Registers of each clock and the partitions' clock pins from one corner's log."""
    text = path.read_text()
    if "MEASURE_CLOCK FAIL" in text or f"MEASURE_CLOCK corner {corner}" not in text:
        raise ValueError(f"{path}: no passing measure at corner {corner}")
    registers = {}
    partitions = {}
    for line in text.splitlines():
        if match := REGISTERS.fullmatch(line):
            registers[match.group(1)] = [int(match.group(3))] + [float(value) for value in match.group(4, 5, 6, 7)]
        elif match := PARTITION.fullmatch(line):
            partitions[match.group(1)] = [float(value) for value in match.group(3, 4, 5)]
    missing = [clock for clock in clocks if clock not in registers]
    if missing or not partitions:
        raise ValueError(f"{path}: no register line of {missing}, or no partition line")
    return registers, partitions


def read_port_measure(path, clock):
    """The partition's registers at each corner from its own clock measure's log."""
    corners = {}
    for line in path.read_text().splitlines():
        if match := PORT_REGISTERS.fullmatch(line.strip()):
            if match.group(1) == clock:
                corners[match.group(2)] = [int(match.group(3))] + [float(value) for value in match.group(4, 6, 5)]
    if "MEASURE_CLOCK PASS" not in path.read_text() or not corners:
        raise ValueError(f"{path}: no passing measure of {clock}")
    return corners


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
    parser.add_argument("--port-measure", required=True, type=pathlib.Path, help="the partition's clock measure log")
    parser.add_argument("--port-liberty", required=True, help="the partition's Liberty view, with {corner} in the name")
    parser.add_argument("--port-report", required=True, type=pathlib.Path, help="sign-off's report.json of the partition")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    corners = [entry.split("=", 1) for entry in args.corners]
    rows = []
    partition_rows = []
    sources = [args.measure.replace("{corner}", "CORNER"), args.liberty.replace("{corner}", "CORNER"), args.report,
               args.port_measure, args.port_liberty.replace("{corner}", "CORNER"), args.port_report]
    port_rows = []
    try:
        figures = json.loads(args.report.read_text())["figures"]
        for corner, signoff_corner in corners:
            registers, partitions = read_measure(pathlib.Path(args.measure.format(corner=corner)), corner,
                                                          args.clocks)
            for clock in args.clocks:
                key = f"clock_arrival_{clock}_{args.mode}_{signoff_corner}_ns"
                if key not in figures:
                    raise ValueError(f"{args.report}: no figure {key}")
                count, mean, low, high, skew = registers[clock]
                tree_min, tree_max = read_liberty_tree(pathlib.Path(args.liberty.format(corner=corner)), clock)
                rows.append([f"``{clock}``", signoff_corner, f"{count:,}", f"{low:.3f} / {mean:.3f} / {high:.3f}",
                             f"{figures[key]:.3f}", f"{tree_min:.3f} / {tree_max:.3f}"])
            # The partition's own registers, from its clk pin
            port_figures = json.loads(args.port_report.read_text())["figures"]
            port = read_port_measure(args.port_measure, "clk")
            if corner not in port:
                raise ValueError(f"{args.port_measure}: no measure at corner {corner}")
            count, low, mean, high = port[corner]
            key = f"clock_arrival_clk_{args.mode}_{signoff_corner}_ns"
            if key not in port_figures:
                raise ValueError(f"{args.port_report}: no figure {key}")
            tree_min, tree_max = read_liberty_tree(pathlib.Path(args.port_liberty.format(corner=corner)), "clk")
            port_rows.append([signoff_corner, f"{count:,}", f"{low:.3f} / {mean:.3f} / {high:.3f}",
                              f"{port_figures[key]:.3f}", f"{tree_min:.3f} / {tree_max:.3f}"])

            # The partitions' registers from the top's clk pin: the pin's arrival plus the partition's own insertion
            pins = [values[0] for values in partitions.values()]
            partition_rows.append([signoff_corner, f"{min(pins):.3f} to {max(pins):.3f}",
                                   f"{min(pins) + low:.3f} to {max(pins) + high:.3f}",
                                   f"{min(pins) + mean:.3f} to {max(pins) + mean:.3f}"])
    except (ValueError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"TABLE FAIL: {error}")
        return 1

    lines = rst_table.header("table_clocks.py", sources, args.run, args.commit)
    columns = ["clock", "corner", "top registers", "min / mean / max at the top's registers (ns)",
               f"mean arrival in sign-off, {args.mode} (ns)", "Liberty view, min / max clock tree path (ns)"]
    lines += rst_table.list_table("Clock insertion delay of ``fta_top`` from its clock pins", columns, rows)
    columns = ["corner", "registers", "min / mean / max from the partition's ``clk`` pin (ns)",
               f"mean arrival in sign-off, {args.mode} (ns)", "Liberty view, min / max clock tree path (ns)"]
    lines += rst_table.list_table("Clock insertion delay of ``fta_port`` from its ``clk`` pin", columns, port_rows)
    columns = ["corner", "arrival at the four partitions' ``clk`` pins (ns)", "their registers, earliest to latest (ns)",
               "their registers' mean, by partition (ns)"]
    lines += rst_table.list_table("``clk`` from the top's pin to the partitions' registers", columns, partition_rows)
    lines.append("The clock measures time the extracted wires without derates. The mean arrival is sign-off's own "
                 "figure at each level, the reference from which that level's port budgets count.")
    rst_table.write(args.out, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
