# Layout picture

import json
import os

import pya

kit = json.load(open("build/kit/kit.json"))

# Take the layer map from the kit's technology, the LEFs from the kit copy
technology = pya.Technology.create_technology("wgu_asap7")
technology.load(kit["klayout_tech"])
options = technology.load_layout_options
config = options.lefdef_config
# KLayout resolves relative LEF paths from the DEF's folder, so pass absolute ones.
config.lef_files = [os.path.abspath(path) for path in [kit["tech_lef"]] + kit["cell_lefs"] + kit["macro_lefs"]]
config.macro_layout_files = [os.path.abspath(path) for path in kit["gds"]]
config.dbu = 0.001
config.read_lef_with_def = False
options.lefdef_config = config

# Draw the whole block and write the picture
print(f"picture: reading {design_def}")
view = pya.LayoutView()
view.load_layout(design_def, options, "wgu_asap7", True)

# Show the power straps and pins, and every instance as its outline
view.clear_layers()
for source, colour in (("50/0", 0xB090D0), ("60/0", 0xE0A070), ("40/251", 0x1040A0), ("60/251", 0x1040A0)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.set_config("cell-box-color", "#404040")
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(picture, 1600, 1250)
print(f"picture: wrote {picture}")
