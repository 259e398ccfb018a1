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

# Only the routing layers M1 to M7 are shown, each in a solid colour of its
# own. The M8 and M9 mesh would cover the whole block, and the device layers
# add nothing at this scale. The SRAM macros have no layout and show as their
# outline.
colours = {
    "M1": 0x9e9e9e, "M2": 0x1f5fbf, "M3": 0x2e9e3e, "M4": 0xe08a1e,
    "M5": 0xc0392b, "M6": 0x8e44ad, "M7": 0x17a2b8,
}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    words = props.name.split()
    name = words[3] if len(words) >= 5 else ""
    props.visible = name in colours and words[4] == "drawing"
    if props.visible:
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 0
        props.transparent = False
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(png, 960, 692)
