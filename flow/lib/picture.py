# Picture of a placed layout

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]

# Read the DEF with the kit's LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# Draw a plain view: die, supply straps, blockages, cells, macros and pins
drawing = db.Layout()
drawing.dbu = placed.dbu
canvas = drawing.create_cell(top.name)
styles = [
    ("die", "OUTLINE", 0xFFFFFF, 0x404040),
    ("blockage", "PLACEMENT_BLK", 0xF2E6C9, 0xF2E6C9),
    ("straps", "TopMetal2", 0xF4CCCC, 0xF4CCCC),
    ("straps_vertical", "TopMetal1", 0xCCDDF4, 0xCCDDF4),
    ("cells", None, 0x3C78D8, 0x3C78D8),
    ("macros", None, 0x999999, 0x404040),
    ("pins", None, 0xCC0000, 0xCC0000),
]
layers = {}
for name, source, fill, frame in styles:
    layers[name] = drawing.layer(db.LayerInfo(len(layers) + 1, 0, name))
    if source is not None and placed.find_layer(source) is not None:
        canvas.shapes(layers[name]).insert(top.shapes(placed.find_layer(source)))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_"):
        canvas.shapes(layers["macros"]).insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        canvas.shapes(layers["cells"]).insert(instance.bbox())
for source in ("Metal2.PIN", "Metal3.PIN"):
    index = placed.find_layer(source)
    if index is not None:
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(4000, 4000))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(drawing, False)
view.add_missing_layers()
view.max_hier()
colours = {layers[name]: (fill, frame) for name, source, fill, frame in styles}
for node in view.each_layer():
    fill, frame = colours[node.layer_index()]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1

# Write 800 pixels wide at the die's aspect
box = canvas.dbbox()
width = 800
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(picture, width, height, 0, 0, 0, box, False)
print(f"picture: wrote {picture}, {width} x {height}, {os.path.getsize(picture) // 1024} kB")
