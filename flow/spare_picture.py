#!/usr/bin/env python3
"""Spare module picture"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers drawn under the marks: M1 for the cells, M5 for the wiring
SHOWN_LAYERS = {19: 0xa0a0a0, 50: 0x4060a0}
MARK_LAYER = 10000
MARK_MARGIN_UM = 1.5


def read_modules(path):
    modules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit("spare_picture: %s line %d not understood: %s" % (path, number, line.strip()))
            modules.append((fields[0], [float(value) for value in fields[1:]]))
    if not modules:
        sys.exit("spare_picture: %s lists no module" % path)
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--modules", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1300)
    args = parser.parse_args()

    # Load the layout and add a box round each module
    modules = read_modules(args.modules)
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    marks = top.shapes(layout.layer(db.LayerInfo(MARK_LAYER, 0)))
    for _, (x0, y0, x1, y1) in modules:
        marks.insert(db.DBox(x0 - MARK_MARGIN_UM, y0 - MARK_MARGIN_UM, x1 + MARK_MARGIN_UM, y1 + MARK_MARGIN_UM))
    view.add_missing_layers()

    # Draw the marks in solid red over two faint layers, and hide the rest
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        if properties.source_layer == MARK_LAYER:
            properties.fill_color = 0xff2020
            properties.frame_color = 0xff0000
            properties.dither_pattern = 0
        elif properties.source_layer in SHOWN_LAYERS:
            properties.fill_color = SHOWN_LAYERS[properties.source_layer]
            properties.frame_color = SHOWN_LAYERS[properties.source_layer]
            properties.dither_pattern = 2
        else:
            properties.visible = False
        view.set_layer_properties(layer, properties)
        layer.next()

    # Write the picture at the die's aspect
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, db.DBox(), False)
    print("spare_picture: %d modules marked on %s, written to %s" % (len(modules), top.name, args.out))


if __name__ == "__main__":
    main()
