import sys

import klayout.db

EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22

layout = klayout.db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"GDS has {len(tops)} top cells: {' '.join(tops)}")
top = layout.top_cell()
box = top.dbbox()


# Fill and the seal ring are merged into the top cell itself.
def shapes_on(indexes):
    return sum(top.shapes(index).size() for index in indexes)


seal = [index for index in layout.layer_indexes()
        if (layout.get_info(index).layer, layout.get_info(index).datatype) == EDGE_SEAL]
fill = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == FILL_DATATYPE]
print(f"READBACK gds top {tops[0]} box_um {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} "
      f"cells {layout.cells()} layers {layout.layers()}")
print(f"READBACK fill seal_shapes {shapes_on(seal)} fill_layers {len(fill)} fill_shapes {shapes_on(fill)}")
print("READBACK DONE")
