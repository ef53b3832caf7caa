#!/usr/bin/env python3
"""Layout picture of a block's GDS: layout_picture.py GDS PNG [WIDTH]"""
import os
import sys

import klayout.lay as lay

# Draw the routing metals M2 to M7 and the die boundary only, because the
# front-end and marker layers cover every cell row and hide the routing
SHOWN = {20, 30, 40, 50, 60, 70, 235}


def main():
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    layers = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()
    for node in view.each_layer():
        node.visible = node.source_layer in SHOWN
    view.zoom_fit()

    # Size the picture to the die's aspect
    layout = view.cellview(0).layout()
    box = view.cellview(0).cell.bbox()
    height = max(1, int(width * box.height() / box.width()))
    view.zoom_box(box.to_dtype(layout.dbu))
    print(f"Drawing {gds} into {png} at {width} x {height}")
    view.save_image(png, width, height)


if __name__ == "__main__":
    main()
