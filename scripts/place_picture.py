# ==============================================================================
# place_picture.py  Layout picture of a placed DEF in KLayout batch mode
# ==============================================================================
#
# Run as: klayout -b -r scripts/place_picture.py -rd def=PLACED.def -rd png=OUT.png

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.load_layout(globals()["def"], options, True)
view.clear_layers()

# Cells as outlines, macros and the keep-out filled, pins above M4 in red
styles = (
    ("OUTLINE", 0x8f9ca6, 0x8f9ca6, 1),
    ("M4.OBS", 0x1f3a68, 0x3b6aa8, 0),
    ("PLACEMENT_BLK", 0xb02020, 0xb02020, 5),
    ("M5.PIN", 0xd01010, 0xd01010, 0),
    ("M6.PIN", 0xd01010, 0xd01010, 0),
    ("M7.PIN", 0xd01010, 0xd01010, 0),
)
layout = view.cellview(0).layout()
for name, frame, fill, pattern in styles:
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(globals()["png"], 900, 600)
