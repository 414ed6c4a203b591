import sys

import klayout.db as db

top_gds, lane_gds, name = sys.argv[1:4]


def load(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        sys.exit("LANE IN TOP FAIL: %s holds no cell %s" % (path, name))
    return layout, cell


# The top's GDS merges the kit's cell layouts again, so only the lane cell's own level is compared:
# its placed cells by name and place, and its own shapes, layer by layer.
top, inside = load(top_gds)
lane, own = load(lane_gds)


def placements(cell):
    return sorted("%s %s" % (instance.cell.name, instance.trans) for instance in cell.each_inst())


if placements(inside) != placements(own):
    sys.exit("LANE IN TOP FAIL: the cells placed in %s differ between %s and %s" % (name, top_gds, lane_gds))

layers = {}
for layout, cell, side in ((top, inside, 0), (lane, own, 1)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        layers.setdefault(key, [db.Region(), db.Region()])
        layers[key][side] += db.Region(cell.shapes(index))
for key, (inside_shapes, own_shapes) in sorted(layers.items()):
    if not (inside_shapes ^ own_shapes).is_empty():
        sys.exit("LANE IN TOP FAIL: layer %d/%d of %s differs between %s and %s" % (key + (name, top_gds, lane_gds)))
print("LANE IN TOP PASS: %s in %s equals %s, %d placed cells, %d layers"
      % (name, top_gds, lane_gds, len(placements(own)), len(layers)))
