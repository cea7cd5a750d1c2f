import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
def_file, png_file = sys.argv[1], sys.argv[2]

# VIEWS
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_64x64.lef",
]

# PICTURE
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Upper metal and vias hide the cells, so only M1 to M4, the SRAM outlines and the pins show.
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split("@")[0].split(".")[0].split("/")[0].strip()
    node.visible = not (name.startswith("V") or name in ("M5", "M6", "M7", "M8", "M9"))
    layers.next()
view.zoom_fit()
view.save_image(png_file, 640, 640)
