# ----------------------------------------------------------------------------
# layout_picture.py    Small PNG of a placed or routed DEF
# ----------------------------------------------------------------------------
# Run with: klayout -zz -rd def=FILE -rd out=FILE.png [-rd lef="A.lef B.lef"] -r scripts/layout_picture.py

import os

import pya

# Kit views
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += [platform + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [platform + name + ".lef" for name in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128")]
lefs += [name for name in globals().get("lef", "").split() if name]

# DEF reader
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_special_routing = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

# Outlines, blockages and lower metal only, so the grid does not hide the cells
shown = ("OUTLINE", "BLK", "M1 ", "M2 ", "M4 ")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(key in properties.source for key in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(globals()["out"], int(globals().get("width", "1000")), int(globals().get("height", "420")))
