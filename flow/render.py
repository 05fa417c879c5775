# ============================================================================
# render.py : picture of a GDS for the run records
# ============================================================================

import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["GDS_IN"], True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(os.environ["PNG_OUT"], int(os.environ.get("WIDTH", "900")), int(os.environ.get("HEIGHT", "1150")))
