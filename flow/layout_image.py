# Routed layout picture: klayout -zz -rd gds=GDS -rd png=PNG -r flow/layout_image.py
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Only the routing layers M1 to M7 are shown. The M8 and M9 mesh would cover
# the whole block, and the device layers add nothing at this scale.
shown = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    words = props.name.split()
    props.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(png, 1600, 1160)
