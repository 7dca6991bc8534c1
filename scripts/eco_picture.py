"""ECO layout picture"""

import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {1: 0x4a4a4a, 2: 0x2f6fd0, 3: 0xff2020, 4: 0x202020}


def main(data_path, picture_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ECO")
    layers = {kind: layout.layer(number, 0) for kind, number in (("cell", 1), ("macro", 2), ("new", 3), ("core", 4))}

    # Read the boxes, widening each new cell so that it shows at this size
    new_cells = 0
    with open(data_path) as handle:
        for line in handle:
            kind, _name, x0, y0, x1, y1 = line.split()
            box = db.DBox(float(x0), float(y0), float(x1), float(y1))
            if kind == "new":
                box = box.enlarged(0.6, 0.6)
                new_cells += 1
            if kind == "die":
                continue
            top.shapes(layers[kind]).insert(box)
    if not new_cells:
        sys.exit("PICTURE FAIL: no new cell in " + data_path)

    # Draw the core dark, start cells grey, macros blue and new cells red on top
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    order = {4: 0, 1: 1, 2: 2, 3: 3}
    props = []
    it = view.begin_layers()
    while not it.at_end():
        props.append((order[it.current().source_layer], it.current().source_layer))
        it.next()
    view.clear_layers()
    for _rank, number in sorted(props):
        node = lay.LayerProperties()
        node.source = "%d/0" % number
        node.fill_color = COLORS[number]
        node.frame_color = COLORS[number]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    view.save_image(picture_path, width, int(width * 0.68))
    print("PICTURE: %d new cells drawn in %s" % (new_cells, picture_path))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1000)
