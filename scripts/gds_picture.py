"""Draws a GDS with KLayout in batch into a PNG, every level of the hierarchy shown, in the kit's layer colours.
Fill and the supply layers above the signals can be left out so that the cells and wires show."""
import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480, help="picture width in pixels")
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--hide", nargs="*", default=[], help="layers to leave out, as LAYER/DATATYPE")
    parser.add_argument("--show", nargs="*", default=[], help="the only layers to draw, as LAYER/DATATYPE")
    args = parser.parse_args()
    if not os.path.isfile(args.layer_properties):
        print(f"PICTURE FAIL: no layer properties at {args.layer_properties}")
        return 1

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.active_cellview().layout()
    top = layout.top_cells()
    if len(top) != 1:
        print(f"PICTURE FAIL: {args.gds} has {len(top)} top cells")
        return 1
    view.load_layer_props(args.layer_properties)

    # HIDDEN LAYERS
    hidden = {tuple(int(value) for value in entry.split("/")) for entry in args.hide}
    shown = {tuple(int(value) for value in entry.split("/")) for entry in args.show}
    found = set()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        key = (node.source_layer, node.source_datatype)
        if key in hidden:
            node.visible = False
            found.add(key)
        if shown and key not in shown:
            node.visible = False
        elif key in shown:
            found.add(key)
        iterator.next()
    missing = (hidden | shown) - found
    if missing:
        print(f"PICTURE FAIL: no layer {', '.join(f'{a}/{b}' for a, b in sorted(missing))} in the layer properties")
        return 1

    # Every level drawn, no cell frames or names
    view.max_hier()
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#ffffff")
    box = top[0].dbbox()
    height = int(round(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"PICTURE {args.out}: {args.width} x {height} px of {top[0].name}, "
          f"{box.width():.2f} x {box.height():.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
