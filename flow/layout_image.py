import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, image_path = sys.argv[1:3]

# DEF WITH ITS LEFS
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
config.macro_resolution_mode = 1
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# PICTURE
# One box for each instance and block pin, so the picture shows the floorplan and the
# spread of cells rather than their contents
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
layers = {
  "outline": (picture.layer(6, 0), 0x000000, 1),
  "pins": (picture.layer(4, 0), 0xc81e1e, 0),
  "blockages": (picture.layer(3, 0), 0x3c9a3c, 5),
  "macros": (picture.layer(2, 0), 0x2a5d9f, 0),
  "mesh": (picture.layer(5, 0), 0xe0b070, 1),
  "cells": (picture.layer(1, 0), 0xa8a8a8, 0),
}
canvas.shapes(layers["outline"][0]).insert(top.bbox())

for instance in top.each_inst():
    name = instance.cell.name
    target = "macros" if name.startswith("fakeregfile") else "cells"
    if name.startswith("TAPCELL") or name.upper().startswith("VIA"):
        continue
    canvas.shapes(layers[target][0]).insert(instance.bbox())

for layer_name, target in (("PLACEMENT_BLK", "blockages"), ("M4.PIN", "pins"), ("M5.PIN", "pins"), ("M9", "mesh")):
    index = layout.find_layer(db.LayerInfo(layer_name))
    if index is not None:
        canvas.shapes(layers[target][0]).insert(top.begin_shapes_rec(index))

# RENDERING
# The first layer of the list is drawn on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()
for index, fill, pattern in layers.values():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image_path, 1200, 320)
