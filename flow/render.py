# ============================================================================
# render.py : picture of a GDS for the run records
# ============================================================================

import os

import pya

# Routing layers only (layer/datatype), since the wells and implants cover
# every row and hide the wires.
shown = set(os.environ.get("LAYERS", "20/0 30/0 40/0 50/0 60/0 70/0").split())

view = pya.LayoutView()
view.load_layout(os.environ["GDS_IN"], True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = f"{node.source_layer}/{node.source_datatype}" in shown
    layers.next()
view.zoom_fit()
view.save_image(os.environ["PNG_OUT"], int(os.environ.get("WIDTH", "900")), int(os.environ.get("HEIGHT", "1150")))
