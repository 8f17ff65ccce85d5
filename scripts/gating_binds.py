"""Writes the bind statements that put scripts/gating_probe.sv on every clock gate and, with --groups, on the
enable of each candidate register group of one level (scripts/gating_groups.tsv)."""
import argparse
import csv
import sys


def group_rows(path, level):
    with open(path) as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["level"] == level]
    if not rows:
        raise SystemExit(f"GATING FAIL: {path}: no candidate group of {level}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--groups", help="candidate groups table; binds their enables too")
    args = parser.parse_args()

    lines = ["bind clock_gate gating_probe u_gating_gate (.clk(clk), .enable(enable), .test_enable(test_enable));"]
    for row in group_rows(args.groups, args.level) if args.groups else []:
        name = f"u_gating_{row['group']}_{row['part']}"
        lines.append(f"bind {row['module']} gating_probe #(.WIDTH({row['width']})) {name} "
                     f"(.clk(clk), .enable({row['enable']}), .test_enable(1'b0));")
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
