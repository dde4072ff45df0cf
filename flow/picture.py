# Picture of the routed block from its GDS, for the README and the run records
import os

import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
layers = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 650)
