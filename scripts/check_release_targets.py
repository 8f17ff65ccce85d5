#!/usr/bin/env python3
"""Hold sign-off's figures of one build to the release's own targets (scripts/release_targets.tsv).

Each row names a configuration, its sign-off report.json under the build folder, a figure and its upper bound.
A missing report, a missing or non-numeric figure, or an unparsed row fails the check; it never counts as met.
Prints one line per row and exits 1 if any row is missed or unreadable.
"""
import argparse
import json
import math
import pathlib
import sys


def read_targets(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: expected 4 tab-separated fields, got {len(fields)}")
        config, report, figure, bound = fields
        rows.append((config, report, figure, float(bound)))
    if not rows:
        raise ValueError(f"{path}: no target rows")
    return rows


def judge(build, row):
    config, report, figure, bound = row
    path = pathlib.Path(build) / report
    if not path.is_file():
        return False, f"FAIL {config} {figure}: no report {report}"
    try:
        value = json.loads(path.read_text())["figures"][figure]
        value = float(value)
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        return False, f"FAIL {config} {figure}: unreadable in {report} ({error!r})"
    if math.isnan(value):
        return False, f"FAIL {config} {figure}: not a number in {report}"
    verdict = "met" if value <= bound else "MISSED"
    return value <= bound, f"{verdict} {config} {figure} {value:.6g} against at most {bound:g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build folder that make signoff filled")
    parser.add_argument("--targets", default="scripts/release_targets.tsv")
    args = parser.parse_args()
    try:
        rows = read_targets(args.targets)
    except (OSError, ValueError) as error:
        print(f"FAIL targets: {error}")
        return 1
    results = [judge(args.build, row) for row in rows]
    for _, line in results:
        print(line)
    missed = sum(1 for ok, _ in results if not ok)
    print(f"release targets: {len(results) - missed} of {len(results)} met")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
