"""Read-back of one level's GDS in KLayout, as an integrator streams it in.

The file must load, hold exactly one top cell of the design's name whose extent is the frozen outline, hold each
named macro, and every cell that the top places directly must have content, so that no cell's layout was left
out of the merge. Every fault is printed as a HANDOFF READ FAIL line and the script exits 1.
"""
import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--cell", action="append", default=[], help="a macro that the layout must hold")
    args = parser.parse_args()

    faults = []
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"HANDOFF READ FAIL: GDS {args.gds} does not load: {error}")
        sys.exit(1)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected exactly [{args.top}]")
    top = layout.cell(args.top)
    if top is None:
        faults.append(f"no cell {args.top}")
    else:
        box = top.dbbox()
        width, height = args.outline
        if (abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001
                or abs(box.top - height) > 0.001):
            faults.append(f"{args.top} spans {box}, not the outline 0 0 {width} {height} um")
        children = [layout.cell(index) for index in top.each_child_cell()]
        empty = sorted(child.name for child in children if child.bbox().empty())
        if empty:
            faults.append(f"{len(empty)} placed cells have no layout: {empty[:5]}")
        for name in args.cell:
            cell = layout.cell(name)
            if cell is None or cell.bbox().empty():
                faults.append(f"macro {name} is missing or has no layout")
        if not faults:
            print(f"HANDOFF READ GDS {args.top}: one top cell, {box.width():.2f} x {box.height():.2f} um,"
                  f" {len(children)} cells placed directly, all with layout, macros {' '.join(args.cell)}")

    for fault in faults:
        print(f"HANDOFF READ FAIL: GDS {args.gds}: {fault}")
    if faults:
        sys.exit(1)
    print(f"HANDOFF READ pass: GDS of {args.top}")


if __name__ == "__main__":
    main()
