import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay


def main():
    parser = argparse.ArgumentParser(description="PNG of an area of a GDS, with the kit's layer colours")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--area", required=True, nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="um")
    parser.add_argument("--layers", nargs="+", default=[],
                        help="layer names of the kit's layer properties to show (all when none)")
    parser.add_argument("--box", action="append", nargs=4, type=float, default=[],
                        metavar=("X1", "Y1", "X2", "Y2"), help="um, drawn as a ruler outline")
    parser.add_argument("--width", type=int, default=1200, help="pixels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyp", default=os.path.join(os.environ["PDK_ROOT"],
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    arguments = parser.parse_args()

    view = klay.LayoutView()
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    cell = layout.cell(arguments.cell)
    if cell is None:
        print(f"PICTURE FAIL: no cell {arguments.cell} in {arguments.gds}")
        return 1
    view.select_cell(cell.cell_index(), index)
    view.load_layer_props(arguments.lyp)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")

    # Layers by the names of the kit's layer properties, such as "TopMetal1.drawing"
    if arguments.layers:
        shown = 0
        for layer in view.each_layer():
            visible = any(layer.name.startswith(wanted + ".") or layer.name == wanted for wanted in arguments.layers)
            layer.visible = visible
            shown += visible
        if shown == 0:
            print(f"PICTURE FAIL: none of {arguments.layers} among the layer properties")
            return 1

    # Boxes, such as router markers, as rulers of box style
    for x1, y1, x2, y2 in arguments.box:
        ruler = klay.Annotation()
        ruler.p1 = kdb.DPoint(x1, y1)
        ruler.p2 = kdb.DPoint(x2, y2)
        ruler.style = klay.Annotation.StyleLine
        ruler.outline = klay.Annotation.OutlineBox
        ruler.fmt = ""
        ruler.fmt_x = ""
        ruler.fmt_y = ""
        view.insert_annotation(ruler)

    x1, y1, x2, y2 = arguments.area
    view.zoom_box(kdb.DBox(x1, y1, x2, y2))
    height = int(arguments.width * (y2 - y1) / (x2 - x1))
    view.save_image(arguments.out, arguments.width, height)
    print(f"PICTURE {arguments.out}: {arguments.cell} x {x1} to {x2} um, y {y1} to {y2} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
