# Placement picture: klayout -zz -rd in_def=DEF -rd png=PNG -r flow/image.py
import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
# Cell outlines come from the LEF sizes, since the LEF views carry few shapes.
sizes = {}
for lef in lefs:
    with open(lef) as text:
        macro = None
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

placed = pya.Layout()
placed.read(in_def, options)
top = placed.top_cell()

# Instance outlines by kind
picture = pya.Layout()
picture.dbu = placed.dbu
frame = picture.create_cell("placement")
kinds = {"die": picture.layer(1, 0), "macro": picture.layer(2, 0), "flop": picture.layer(3, 0),
         "clock": picture.layer(4, 0), "logic": picture.layer(5, 0), "tap": picture.layer(6, 0)}
frame.shapes(kinds["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith("fakeram"):
        kind = "macro"
    elif name.startswith(("SDF", "DFF", "DLL")):
        kind = "flop"
    elif name.startswith("ICG"):
        kind = "clock"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "logic"
    width, height = sizes.get(name, (0.0, 0.0))
    box = pya.Box(0, 0, int(round(width / placed.dbu)), int(round(height / placed.dbu))).transformed(instance.trans)
    frame.shapes(kinds[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
colors = {"die": 0x000000, "macro": 0x3060c0, "flop": 0xd04020, "clock": 0x20a020, "logic": 0xa0a0a0, "tap": 0x808080}
for kind, layer in kinds.items():
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(layer)
    properties.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1200)
