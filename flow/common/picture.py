import os
import sys

import klayout.db as db
import klayout.lay as lay

# Usage: python3 flow/common/picture.py DEF PNG WIDTH HEIGHT [EXTRA_LEF ...]
def_file, png, width, height = sys.argv[1:5]
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeram7_256x34.lef",
    "fakeram_256x64.lef",
]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(kit, name) for name in lefs] + sys.argv[5:]
config.produce_cell_outlines = True
config.produce_special_routes = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

view.zoom_fit()
view.save_image(png, int(width), int(height))
