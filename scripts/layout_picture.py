# ============================================================================
# layout_picture.py -- PNG of a placed or routed DEF for runs/
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE

import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEF views: technology first, then cells and macros
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"):
    lefs.append(os.path.join(platform, "lef", macro + ".lef"))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_routing = True
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(globals()["png"], 900, 600)
