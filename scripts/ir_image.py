# IR-drop picture of one case: python3 scripts/ir_image.py IR_DIR OUT.png
import csv
import sys

import klayout.db as db
import klayout.lay as lay

folder, picture = sys.argv[1], sys.argv[2]
bin_um = 2.0
gap_um = 30.0
colours = [0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xE0F3F8, 0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027, 0xA50026]
over_limit = 0xFF00FF

# Outline, macros, feed points and figures
macros = []
sources = {"VDD": [], "VSS": []}
worst = {}
with open(f"{folder}/layout.txt") as stream:
    for line in stream:
        words = line.split()
        if words[0] == "die":
            die = [float(value) for value in words[1:]]
        elif words[0] == "macro":
            macros.append([float(value) for value in words[1:]])
        elif words[0] == "source":
            sources[words[1]].append((float(words[2]), float(words[3])))
        elif words[0] == "worst":
            worst[words[1]] = float(words[2])
        elif words[0] == "supply":
            supply_v = float(words[1])
        elif words[0] == "limit":
            limit_mv = float(words[1])
        elif words[0] == "case":
            case = words[1]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_" + case)
band_layers = [layout.layer(index + 1, 0) for index in range(len(colours) + 1)]
frame_layer = layout.layer(100, 0)
source_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
width = die[2] - die[0]
height = die[3] - die[1]

# One panel a rail, each bin coloured by the worst drop of the pins in it
for panel, net in enumerate(["VDD", "VSS"]):
    offset = panel * (width + gap_um)
    supply = supply_v if net == "VDD" else 0.0
    bins = {}
    with open(f"{folder}/{net}.voltage.csv") as stream:
        for row in csv.DictReader(stream):
            drop_mv = abs(float(row["Voltage"]) - supply) * 1e3
            key = (int((float(row["X location"]) - die[0]) // bin_um), int((float(row["Y location"]) - die[1]) // bin_um))
            bins[key] = max(drop_mv, bins.get(key, 0.0))
    for (column, row), drop_mv in bins.items():
        band = min(int(drop_mv / limit_mv * len(colours)), len(colours) - 1) if drop_mv <= limit_mv else len(colours)
        x = offset + column * bin_um
        y = row * bin_um
        top.shapes(band_layers[band]).insert(db.DBox(x, y, x + bin_um, y + bin_um))
    for box in [die] + macros:
        corners = [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3]), (box[0], box[1])]
        outline = [db.DPoint(offset + x - die[0], y - die[1]) for x, y in corners]
        top.shapes(frame_layer).insert(db.DPath(outline, 0.8))
    for x, y in sources[net]:
        top.shapes(source_layer).insert(db.DBox(offset + x - die[0] - 1.5, y - die[1] - 1.5, offset + x - die[0] + 1.5, y - die[1] + 1.5))
    title = f"{net}  worst {worst[net]:.2f} mV ({worst[net] / supply_v / 10:.2f} %)"
    top.shapes(text_layer).insert(db.DText(title, offset, height + 6))

# Colour scale from zero to the limit
scale_width = 2 * width + gap_um
step = scale_width / (len(colours) + 1)
for band in range(len(colours) + 1):
    top.shapes(band_layers[band]).insert(db.DBox(band * step, -24, (band + 1) * step - 2, -14))
for band in range(0, len(colours), 2):
    top.shapes(text_layer).insert(db.DText(f"{band * limit_mv / len(colours):.1f}", band * step, -34))
top.shapes(text_layer).insert(db.DText(f"over {limit_mv:.1f} mV", len(colours) * step, -34))
top.shapes(text_layer).insert(db.DText(f"static IR drop, {case}, in mV (estimate, with the specified SRAM powers); black: bump feed points on M9", 0, -48))

# Rendering
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
for band, colour in enumerate(colours + [over_limit]):
    node = lay.LayerPropertiesNode()
    node.source = f"{band + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
# A colour of zero counts as unset, so black is drawn as 0x010101.
for source in ("100/0@1", "101/0@1", "102/0@1"):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = 0x010101
    node.fill_color = 0x010101
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_box(db.DBox(-10, -56, scale_width + 10, height + 16))
view.save_image(picture, 1600, 720)
