import os
import sys

import klayout.db as db
import klayout.lay as lay

TECH = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

# the wires that the respin adds, drawn over the base's layout of the same window
base_file, respin_file, png_file = sys.argv[1:4]
left, bottom, right, top = (float(value) for value in sys.argv[4:8])
window = db.DBox(left, bottom, right, top)

base = db.Layout()
base.read(base_file)
respin = db.Layout()
respin.read(respin_file)
marks = respin.layer(db.LayerInfo(250, 0, "respin wires"))
clip = db.Region(window.to_itype(respin.dbu))
for level in (10, 30, 50, 67):
    old = db.Region(base.top_cell().begin_shapes_rec(base.find_layer(level, 0))) & clip
    new = db.Region(respin.top_cell().begin_shapes_rec(respin.find_layer(level, 0))) & clip
    respin.top_cell().shapes(marks).insert(new - old)
respin.write(png_file + ".gds")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(png_file + ".gds", True)
view.load_layer_props(os.path.join(TECH, "sg13g2.lyp"))
view.max_hier()
for layer in view.each_layer():
    if layer.source_layer not in (10, 30, 50, 67, 250) or layer.source_datatype != 0:
        layer.visible = False
    elif layer.source_layer != 250:
        layer.dither_pattern = 1
        layer.fill_color = 0xD8D8D8
        layer.frame_color = 0xD8D8D8
properties = lay.LayerProperties()
properties.source = "250/0@1"
properties.fill_color = 0xD00000
properties.frame_color = 0xD00000
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)
view.zoom_box(window)
view.save_image(png_file, 640, int(640 * window.height() / window.width()))
os.remove(png_file + ".gds")
