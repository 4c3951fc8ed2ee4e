# Picture of a placed level from its DEF
# klayout -zz -rd def_path=DEF -rd lefs="MACRO.lef ..." -rd png=OUT.png -r scripts/layout_image.py

import os
import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + lefs.split()
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
width = 1600
view.save_image(png, width, max(200, int(width * box.height() / box.width())))
