"""Prints a Markdown table of one release's figures against another's, for the README: placed cells by class and
tie cells of each level (scripts/dump_cells.tcl counts), cell area, power and setup and hold slack of each
sign-off configuration (runs/signoff.csv as each release recorded it), and the worst data transition at slow of
each build (the TRANSITIONS lines of scripts/check_transitions.tcl). Any missing figure or unparsed line fails."""
import argparse
import csv
import io
import pathlib
import re
import subprocess
import sys

KINDS = ["netlist", "clock_tree", "port_buffer", "repair", "hold", "tie", "antenna_diode"]
KIND_TEXT = {
    "netlist": "netlist cells",
    "clock_tree": "clock tree cells",
    "port_buffer": "port buffers",
    "repair": "repair buffers",
    "hold": "hold cells",
    "tie": "tie cells",
    "antenna_diode": "antenna diodes",
}
CONFIGS = ["fta_port", "fta_top", "fta_port-eco", "fta_top-eco"]
BUILDS = [("fta_port.frozen", "partition, frozen"), ("fta_top.frozen", "top flat, frozen"),
          ("fta_port.eco", "partition, ECO"), ("fta_top.eco", "top flat, ECO")]


def read_counts(path):
    counts = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        counts[fields[0]] = (int(fields[1]), float(fields[2]))
    missing = [kind for kind in KINDS if kind not in counts]
    if missing:
        raise ValueError(f"{path}: no count of {', '.join(missing)}")
    return counts


def read_signoff(text, source):
    figures = {}
    for row in csv.DictReader(io.StringIO(text)):
        figures[(row["name"], row["figure"])] = row["value"]
    for config in CONFIGS:
        for figure in ("cell_area_um2", "power_mw", "setup_slack_ns", "hold_slack_ns"):
            if (config, figure) not in figures:
                raise ValueError(f"{source}: no {figure} of {config}")
    return figures


def read_worst_data(folder, build):
    candidates = [pathlib.Path(folder) / f"{build}.{suffix}" for suffix in ("log", "txt")]
    for path in candidates:
        if path.exists():
            for line in path.read_text().splitlines():
                match = re.match(r"TRANSITIONS worst data: ([0-9.]+) ns", line)
                if match:
                    return float(match.group(1))
            raise ValueError(f"{path}: no 'TRANSITIONS worst data' line")
    raise ValueError(f"no transitions log of {build} in {folder}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", nargs=2, required=True, metavar=("NEW", "OLD"))
    parser.add_argument("--signoff", required=True, help="the new release's runs/signoff.csv")
    parser.add_argument("--old-commit", required=True, help="commit whose runs/signoff.csv is the old release's")
    parser.add_argument("--cells", nargs=2, required=True, metavar=("PARTITION", "TOP"))
    parser.add_argument("--old-cells", nargs=2, required=True, metavar=("PARTITION", "TOP"))
    parser.add_argument("--transitions", required=True, help="folder of the new build's transition logs")
    parser.add_argument("--old-transitions", required=True, help="folder of the old build's transition excerpts")
    args = parser.parse_args()
    new, old = args.names
    try:
        old_text = subprocess.run(["git", "show", f"{args.old_commit}:runs/signoff.csv"], check=True,
                                  capture_output=True, text=True).stdout
        signoff = {new: read_signoff(pathlib.Path(args.signoff).read_text(), args.signoff),
                   old: read_signoff(old_text, f"{args.old_commit}:runs/signoff.csv")}
        cells = {new: [read_counts(path) for path in args.cells], old: [read_counts(path) for path in args.old_cells]}
        worst = {new: {build: read_worst_data(args.transitions, build) for build, _ in BUILDS},
                 old: {build: read_worst_data(args.old_transitions, build) for build, _ in BUILDS}}
    except (ValueError, subprocess.CalledProcessError) as error:
        print(f"TABLE FAIL: {error}", file=sys.stderr)
        return 1

    rows = []
    for index, level in enumerate(["partition", "top, own"]):
        for kind in KINDS:
            rows.append((f"{KIND_TEXT[kind]}, {level}",
                         *(f"{cells[name][index][kind][0]:,}" for name in (new, old))))
        rows.append((f"**placed cells, {level}**",
                     *(f"{sum(cells[name][index][kind][0] for kind in KINDS):,}" for name in (new, old))))
    rows.append(("tie cells, whole design",
                 *(f"{4 * cells[name][0]['tie'][0] + cells[name][1]['tie'][0]:,}" for name in (new, old))))
    for config in CONFIGS:
        for figure, text, unit in (("cell_area_um2", "cell area", "um2"), ("power_mw", "power", "mW"),
                                   ("setup_slack_ns", "setup slack", "ns"), ("hold_slack_ns", "hold slack", "ns")):
            rows.append((f"{text}, `{config}` ({unit})", *(signoff[name][(config, figure)] for name in (new, old))))
    for build, text in BUILDS:
        rows.append((f"worst data transition at slow, {text} (ns)",
                     *(f"{worst[name][build]:.3f}" for name in (new, old))))

    print(f"| figure | {new} | {old} |")
    print("|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
