# Picture of a routed level from its GDS
# klayout -zz -rd gds=GDS -rd png=OUT.png [-rd width=PIXELS] -r scripts/gds_image.py

import os
import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
width = int(globals().get("width", 1200))
view.save_image(png, width, max(200, int(width * box.height() / box.width())))
