# Karri-CMP GDS view read back

import pya

SRAMS = ("RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
FILLER = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
TOPMETAL2 = 134


def shapes_below(layout, cell, layer, datatype):
    """Shapes on one layer in a cell and everything it holds"""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    count = 0
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


# Read the view
layout = pya.Layout()
layout.read(gds)  # noqa: F821 (given with -rd gds=)
top = layout.top_cell()
box = top.dbbox()
print(f"Read: GDS top cell {top.name}, {box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f}), "
      f"{layout.cells()} cells")

# Count the SRAM layouts and their placements
for name in SRAMS:
    cell = layout.cell(name)
    if cell is None:
        print(f"Read: GDS has no cell {name}")
        continue
    placed = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    shapes = sum(shapes_below(layout, cell, info.layer, info.datatype) for info in layout.layer_infos())
    print(f"Read: GDS {name} placed {placed} times, {shapes} shapes inside")

# Look for metal fill and for anything drawn on TopMetal2
fill = {name: shapes_below(layout, top, layer, 22) for name, layer in FILLER.items()}
print("Read: GDS fill shapes by layer: " + ", ".join(f"{name} {count}" for name, count in fill.items()))
print(f"Read: GDS TopMetal2 shapes: {shapes_below(layout, top, TOPMETAL2, 0)}")

# List the top cell's labels by layer
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    texts = sum(1 for shape in top.shapes(index).each() if shape.is_text())
    if texts:
        labels[f"{info.layer}/{info.datatype}"] = texts
print("Read: GDS top-cell labels by layer: " + ", ".join(f"{key} {count}" for key, count in sorted(labels.items())))
