# ----------------------------------------------------------------------------
# layout_image.py
# Layout picture of a DEF for the README
# ----------------------------------------------------------------------------
# Run as: klayout -zz -rd def=DEF -rd out=PNG -r scripts/layout_image.py

import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
macros   = ["fakeregfile_64x64", "fakeram7_256x32", "fakeram7_128x64"]

options = pya.LoadLayoutOptions()
lefdef  = options.lefdef_config
lefdef.lef_files = ([platform + "/lef/asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                    + [f"{platform}/lef/{macro}.lef" for macro in macros])
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out, 1600, 420)
