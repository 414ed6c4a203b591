import sys

import klayout.db as db

gds_path, top_name = sys.argv[1], sys.argv[2]
expected_srams = int(sys.argv[3])
layout = db.Layout()
layout.read(gds_path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{gds_path}: no cell {top_name}")

# every placed master carries its layout, not only its boundary (layer 189)
empty = []
masters = {}
for instance in top.each_inst():
    cell = instance.cell
    masters[cell.name] = masters.get(cell.name, 0) + 1
for name in sorted(masters):
    cell = layout.cell(name)
    drawn = db.Region()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer != 189:
            drawn.insert(db.RecursiveShapeIterator(layout, cell, layer))
    if drawn.is_empty():
        empty.append(name)
print(f"{len(masters)} masters, {sum(masters.values())} instances")
sram_count = sum(count for name, count in masters.items() if name.startswith("RM_IHPSG13_"))
print(f"{sram_count} SRAM instances")
if empty:
    sys.exit(f"masters without layout: {' '.join(empty)}")
if sram_count != expected_srams:
    sys.exit(f"expected {expected_srams} SRAM instances")

# pin shapes (datatype 2) must lie on the drawn metal (datatype 0) that the deck reads
uncovered = 0
pins = 0
for metal in (8, 10, 30, 50, 67, 126):
    pin_layer = layout.find_layer(metal, 2)
    drawn_layer = layout.find_layer(metal, 0)
    if pin_layer is None:
        continue
    pin_shapes = db.Region(top.shapes(pin_layer))
    pins += pin_shapes.count()
    drawn = db.Region(top.shapes(drawn_layer)) if drawn_layer is not None else db.Region()
    uncovered += (pin_shapes - drawn).count()
print(f"{pins} top-level pin shapes, {uncovered} not on drawn metal")
if pins == 0 or uncovered:
    sys.exit("pin shapes missing or not on drawn metal")
