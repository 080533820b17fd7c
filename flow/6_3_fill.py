# Activ filler for the block's GDS (KLayout), after the SG13G2 Layout Rules, section 5.6 Activ:filler
import sys
import time

import pya


# KLayout ends with status 0 on sys.exit with a message, and prints nothing, so failures print and exit 1.
def fail(message):
    print(f"fill: ERROR {message}")
    sys.exit(1)


started = time.time()
layout = pya.Layout()
layout.read(in_file)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {in_file}, expected one")
top = tops[0]
fill_name = f"{top.name}_ACTIV_FILL"
if layout.has_cell(fill_name):
    fail(f"{in_file} already holds {fill_name}")


def dbu(value):
    return int(round(value / layout.dbu))


# Spacing from Activ:filler to each layer (AFil.b, c, c1, d, e and i)
# Activ:nofill is kept clear, and so is pSD, which would turn a filler square into a substrate tap.
spacing = {
    (1, 0): 0.42,
    (1, 20): 0.42,
    (1, 22): 0.42,
    (1, 23): 0.0,
    (5, 0): 1.10,
    (5, 22): 1.10,
    (6, 0): 1.10,
    (14, 0): 0.0,
    (26, 0): 1.00,
    (31, 0): 1.00,
    (32, 0): 1.00,
    (46, 21): 1.50,
}
layers = {layout.find_layer(layer, datatype): distance for (layer, datatype), distance in spacing.items()
          if layout.find_layer(layer, datatype) is not None}
outline_layer = layout.find_layer(189, 4)

# Keep-out box of each placed cell
# Each cell keeps out one box around its outline and everything it draws on these layers, so the cells' own
# layouts are never flattened. The standard cells' filler cells carry Activ and GatPoly, so the rows are
# left to them and the fill goes into the space around the rows and the SRAMs.
keepout_of_cell = {}
keepout = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in keepout_of_cell:
        cell = layout.cell(index)
        box = pya.Box()
        if outline_layer is not None:
            box += cell.bbox_per_layer(outline_layer)
        for layer, distance in layers.items():
            drawn = cell.bbox_per_layer(layer)
            if not drawn.empty():
                box += drawn.enlarged(dbu(distance), dbu(distance))
        keepout_of_cell[index] = box
    box = keepout_of_cell[index]
    if box.empty():
        continue
    if instance.is_regular_array():
        for column in range(instance.na):
            for row in range(instance.nb):
                shift = pya.ICplxTrans(instance.a * column + instance.b * row)
                keepout.insert(box.transformed(shift * instance.cplx_trans))
    else:
        keepout.insert(box.transformed(instance.cplx_trans))

# Shapes drawn in the top cell itself
for layer, distance in layers.items():
    keepout += pya.Region(top.shapes(layer)).sized(dbu(distance))
keepout.merge()

# The fill stays 1.5 um inside the outline, the largest of the filler spacings, so that a neighbour's
# shapes drawn up to the shared edge keep their distance.
outline = top.bbox()
area = pya.Region(outline).sized(-dbu(1.5)) - keepout
print(f"fill: {len(keepout_of_cell)} cell types, fillable area {area.area() * layout.dbu ** 2:.0f} um2")

# Squares, big ones first and smaller ones in what is left
# The fill tool aligns the pattern to each piece of free space on its own, which fills the narrow strips
# around the SRAMs far better than one grid does. The sizes and pitches are multiples of the 5 nm drawing
# grid, and every square's position is checked against it below.
active_filler = layout.layer(1, 22)
fill = layout.create_cell(fill_name)
patterns = [(4.8, 0.8), (2.0, 0.8), (1.0, 0.6)]
filled = 0
for side, gap in patterns:
    square = layout.create_cell(f"{fill_name}_{dbu(side)}")
    square.shapes(active_filler).insert(pya.Box(0, 0, dbu(side), dbu(side)))
    pitch = dbu(side + gap)
    remaining_parts = pya.Region()
    remaining_polygons = pya.Region()
    before = sum(instance.size() for instance in fill.each_inst())
    fill.fill_region(area, square.cell_index(), pya.Box(0, 0, dbu(side), dbu(side)),
                     pya.Vector(pitch, 0), pya.Vector(0, pitch), None, remaining_parts,
                     pya.Vector(dbu(gap), dbu(gap)), remaining_polygons)
    placed = sum(instance.size() for instance in fill.each_inst()) - before
    filled += placed * side * side
    print(f"fill: {placed} squares of {side} um on a {side + gap:.1f} um pitch")
    area = remaining_parts + remaining_polygons

# Drawing grid
grid = dbu(0.005)
off_grid = [instance for instance in fill.each_inst()
            if any(value % grid for value in (instance.trans.disp.x, instance.trans.disp.y,
                                              instance.a.x, instance.a.y, instance.b.x, instance.b.y))]
if off_grid:
    fail(f"{len(off_grid)} filler placements off the 5 nm grid, the first at {off_grid[0].dbbox()}")

top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))

outline_area = outline.area() * layout.dbu ** 2
print(f"fill: {filled:.0f} um2 of Activ filler, {100 * filled / outline_area:.2f}% of the outline")

# No time stamps, so the same input gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"fill: {out_file} written in {time.time() - started:.0f} s")
