# GDS from the final DEF

import re
import sys

import pya

# Read the DEF with the kit's layer map and the LEFs named by absolute path. The technology's own LEF paths count from the DEF's folder, and a DEF read from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"GDS: read {def_file} with {len(lef_files.split())} LEFs")

# Empty the cells that the DEF brought in, keeping the via cells, and fill them from the layouts of the cells and blocks
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()


def shapes_of(cell):
    """Each layer's shapes of a cell, as a set of polygons, to compare one cell's drawing before and after the merge."""
    drawn = {}
    for layer in layout.layer_indexes():
        polygons = {str(shape.polygon) for shape in cell.shapes(layer).each() if shape.polygon is not None}
        if polygons:
            drawn[str(layout.get_info(layer))] = polygons
    return drawn


# Draw the level's own pin shapes on their metal layers as well. The DEF reader puts a pin's shape on the pin purpose
# (datatype 251) alone, and the router ends a wire at its pin's access point, which can lie inside the pin shape, so a wire
# of the level above that ends on the far part of the pin would meet the level's drawn metal only on the pin purpose.
METALS = {19, 20, 30, 40, 50, 60, 70, 80, 90}
pin_shapes = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 251 and info.layer in METALS:
        drawing = layout.layer(info.layer, 0)
        shapes = layout.cell(top_index).shapes(index)
        pin_shapes += shapes.size()
        layout.cell(top_index).shapes(drawing).insert(shapes)
print(f"GDS: {pin_shapes} pin shapes of {design} drawn on their metal layers")

# Name the level's own via cells after the level. The router and the grid builder name a generated via by its layers, cut
# count and cut pitches alone, so a block's stream can hold a via of the same name with other metal enclosures (the slice's
# M5 to M6 grid via is 8 nm taller than the top's), and the merge below would draw the block's over the level's.
own_vias = {}
for cell in layout.each_cell():
    if cell.cell_index() != top_index and cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"
        own_vias[cell.name] = shapes_of(cell)
print(f"GDS: {len(own_vias)} via cells of {design} named {design}_VIA_*")

# Let each layout replace a cell of the same name, so that a block's copy of a standard cell is not drawn twice
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for file in gds_files.split():
    layout.read(file, merge_options)
    print(f"GDS: merged {file}")

# Fail if a merged stream redrew any of the level's own via cells
redrawn = sorted(name for name, drawn in own_vias.items()
                 if not layout.has_cell(name) or shapes_of(layout.cell(name)) != drawn)
if redrawn:
    print(f"GDS FAIL: the merge redrew the via cells {', '.join(redrawn)}")
    sys.exit(1)

# Keep the top's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# Fail on a cell left empty, apart from the macros that have no layout in the kit
allowed = re.compile(empty_cells) if empty_cells else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"GDS: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"GDS FAIL: {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"GDS FAIL: {cell.name} is an orphan")
        errors += 1

merged.write(gds_file)
print(f"GDS: wrote {gds_file}, {merged.cells()} cells")
sys.exit(1 if errors else 0)
