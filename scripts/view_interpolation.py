"""Bound on the linear interpolation error of a Liberty view's tables, one term of the views' tolerance against
flat timing (runs/timing-correlation.rst, section Tolerance).

On each interval of each axis the error of linear interpolation is at most h^2/8 times the largest second
derivative there, which is taken from the second divided differences of the neighbouring entries. Only the
intervals that begin inside the range that the top uses count: data slews up to the flow's 1.0 ns, clock slews
up to --clock-max, loads up to --load-max. Prints the worst bound of each axis with its pin and table, and fails
on a view with no table.
"""
import argparse
import re
import sys


def numbers(text):
    return [float(value) for value in text.split(",")]


def tables(text):
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}\n', text, re.S):
        for group in re.finditer(r'timing\(\) \{(.*?)\n      \}', pin.group(2), re.S):
            kind = re.search(r"timing_type : (\w+);", group.group(1)).group(1)
            for table in re.finditer(r'(\w+)\((\w+)\) \{\s*index_1\("([^"]+)"\);\s*(?:index_2\("([^"]+)"\);\s*)?'
                                     r'values\((.*?)\);', group.group(1), re.S):
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.group(5))]
                yield pin.group(1), kind, table.group(1), table.group(2), numbers(table.group(3)), \
                    numbers(table.group(4)) if table.group(4) else None, rows


def worst_bound(index, values, limit):
    """Largest h^2/8 * |f''| over the intervals of one line that begin below LIMIT"""
    curvatures = []
    for i in range(1, len(index) - 1):
        left = (values[i] - values[i - 1]) / (index[i] - index[i - 1])
        right = (values[i + 1] - values[i]) / (index[i + 1] - index[i])
        curvatures.append(abs(2.0 * (right - left) / (index[i + 1] - index[i - 1])))
    worst = 0.0
    for i in range(len(index) - 1):
        if index[i] >= limit:
            continue
        near = [curvatures[j] for j in (i - 1, i) if 0 <= j < len(curvatures)]
        if near:
            worst = max(worst, (index[i + 1] - index[i]) ** 2 / 8.0 * max(near))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--clock-max", type=float, default=0.3, help="ns")
    parser.add_argument("--load-max", type=float, default=0.61, help="pF")
    args = parser.parse_args()
    with open(args.view) as handle:
        text = handle.read()

    axes = {}
    count = 0

    def note(axis, bound, where):
        if axis not in axes or bound > axes[axis][0]:
            axes[axis] = (bound, where)

    for pin, kind, name, template, first, second, rows in tables(text):
        if name.endswith("_transition") or second is None:
            continue
        count += 1
        inner = "load" if name.startswith("cell_") else "data slew"
        inner_max = args.load_max if inner == "load" else 1.0
        where = f"{pin} {kind} {name}"
        for row, clock_slew in zip(rows, first):
            if clock_slew <= args.clock_max:
                note(f"{kind.split('_')[0]} {inner}", worst_bound(second, row, inner_max), where)
        for column in range(len(second)):
            if second[column] <= inner_max:
                note(f"{kind.split('_')[0]} clock slew", worst_bound(first, [row[column] for row in rows], args.clock_max),
                     where)
    if not count:
        sys.exit(f"INTERPOLATION FAIL: {args.view} has no table over two slews or a slew and a load")
    for axis, (bound, where) in sorted(axes.items()):
        print(f"INTERPOLATION {args.view} {axis}: at most {bound * 1000:.2f} ps ({where})")


if __name__ == "__main__":
    main()
