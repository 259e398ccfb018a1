# Placement picture by RTL unit: python3 flow/unit_image.py FINISH_DEF OUT.png
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

in_def, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Units in legend order
# The write tracker sits inside the stream engine, so its prefix comes after the engine's and wins.
units = [
    ("stream engine", 0x4E79A7, ["u_stream_engine."]),
    ("write tracker", 0x9C6ADE, ["u_stream_engine.u_tracker."]),
    ("tile stager", 0xF28E2B, ["u_tile_stager."]),
    ("bin packer", 0x59A14F, ["u_bin_packer."]),
    ("state capture", 0xE15759, ["u_state_capture."]),
    ("drain monitor", 0xB07AA1, ["u_drain_monitor."]),
    ("APB registers", 0xEDC948, ["u_apb_regs."]),
    ("clocks and resets", 0x76B7B2, ["u_clk_group", "u_apb_clock_mux.", "u_core_reset_sync.", "u_apb_reset",
                                      "u_sync_to_", "clkdelay_", "clkcluster_", "clkleaf_", "clkregion_",
                                      "clkquadrant_", "clkmacro_"]),
    ("top level", 0x9D7660, []),
]
unnamed = 0xC8C8C8
physical = ("FILLER_", "TAP_", "PHY_EDGE_ROW_")

# Cell sizes
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Placement, pins and connectivity
cells = {}
pins = []
nets = []
section = None
with open(in_def) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = db.DBox(int(words[2]) / 1000, int(words[3]) / 1000, int(words[6]) / 1000, int(words[7]) / 1000)
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and not words[1].startswith(physical):
            at = words.index("(")
            width, height = sizes[words[2]]
            if words[at + 3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(words[at + 1]) / 1000, int(words[at + 2]) / 1000
            cells[words[1]] = (words[2], db.DBox(x, y, x + width, y + height))
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
            elif "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                pins.append((pin, int(words[at + 1]) / 1000, int(words[at + 2]) / 1000))
        elif section == "NETS":
            if words[0] == "-":
                nets.append([])
                connecting = True
            elif words[0].startswith("+") or words[0] == "NEW":
                connecting = False
            if connecting:
                nets[-1] += [name for name in re.findall(r"\( (\S+) \S+ \)", line) if name != "PIN"]

# Unit of every named instance
owner = {}
for name in cells:
    for index, (label, colour, prefixes) in enumerate(units):
        if name.startswith(tuple(prefixes)):
            owner[name] = index
    if name not in owner and "$" in name and "." not in name:
        owner[name] = len(units) - 1
named = len(owner)

# Synthesis flattens most logic into cells such as _072357_, and the flow adds
# buffers, so these take the unit most of their neighbours belong to, one
# level of logic a round. Nets above 32 pins (clock, reset, scan enable) would
# pull everything together and are left out of the vote.
neighbours = collections.defaultdict(list)
for members in nets:
    if len(members) <= 32:
        for member in members:
            neighbours[member] += members
while True:
    found = {}
    for name in cells:
        if name not in owner:
            votes = collections.Counter(owner[other] for other in neighbours[name] if other in owner)
            if votes:
                found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    owner.update(found)
print("cells %d: named %d, attributed %d, not attributed %d" % (len(cells), named, len(owner) - named, len(cells) - len(owner)))

# Picture layers, listed from the top down
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("zouerat_pss_units")
styles = [("text", 0xFFFFFF, 0xFFFFFF, 1), ("outline", 0x010101, 0x010101, 1), ("pin", 0x303030, 0x303030, 1)]
styles += [(("macro", index), colour, 0x202020, 2) for index, (label, colour, prefixes) in enumerate(units)]
styles += [(("cell", index), colour, colour, 1) for index, (label, colour, prefixes) in enumerate(units)]
styles += [("unnamed", unnamed, unnamed, 1)]
layers = {style[0]: layout.layer(number + 1, 0) for number, style in enumerate(styles)}
text_size = 3.5

# Cells and macros
macros = []
for name, (master, box) in cells.items():
    key = ("cell", owner[name]) if name in owner else "unnamed"
    if master.startswith("fakeram"):
        key = ("macro", owner[name])
        macros.append((name, box))
    top.shapes(layers[key]).insert(box)
corners = [die.p1, db.DPoint(die.right, die.bottom), die.p2, db.DPoint(die.left, die.top), die.p1]
top.shapes(layers["outline"]).insert(db.DPath(corners, 0.5))

# Macro labels, the RTL path inside the unit
for name, box in macros:
    path = name.replace("\\", "").split(".", 1)[1].rsplit(".", 1)[0]
    if box.height() > 2 * box.width():
        label = db.DText(path, db.DTrans(1, False, box.center()))
    else:
        label = db.DText(path, db.DTrans(box.center().x, box.top - 2 - text_size))
    label.size = text_size
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)

# Pin ticks on the die edge
tick = 2.0
sides = collections.defaultdict(list)
for pin, x, y in pins:
    if pin in ("VDD", "VSS"):
        continue
    if x <= die.left + 1:
        side, box = "W", db.DBox(die.left - tick, y - 0.05, die.left, y + 0.05)
    elif x >= die.right - 1:
        side, box = "E", db.DBox(die.right, y - 0.05, die.right + tick, y + 0.05)
    elif y <= die.bottom + 1:
        side, box = "S", db.DBox(x - 0.05, die.bottom - tick, x + 0.05, die.bottom)
    else:
        side, box = "N", db.DBox(x - 0.05, die.top, x + 0.05, die.top + tick)
    top.shapes(layers["pin"]).insert(box)
    sides[side].append((x if side in "NS" else y, re.split(r"[_\[]", pin)[0]))

# Interface labels, one for each run of pins along an edge
for side, places in sides.items():
    places.sort()
    groups = [[places[0]]]
    for place in places[1:]:
        if place[0] - groups[-1][-1][0] > 8:
            groups.append([])
        groups[-1].append(place)
    for group in groups:
        counts = collections.Counter(prefix for position, prefix in group)
        words = ", ".join(prefix + "_*" for prefix, count in counts.most_common() if count >= 8)
        middle = (group[0][0] + group[-1][0]) / 2
        place = {"N": db.DTrans(middle, die.top + tick + 1), "S": db.DTrans(middle, die.bottom - tick - 1 - text_size),
                 "E": db.DTrans(1, False, die.right + tick + 1 + text_size, middle),
                 "W": db.DTrans(1, False, die.left - tick - 1, middle)}[side]
        label = db.DText(words, place)
        label.size = text_size
        label.halign = db.HAlign.HAlignCenter
        top.shapes(layers["text"]).insert(label)

# Legend
for index, (name, colour, prefixes) in enumerate(units + [("not attributed", unnamed, [])]):
    x = die.left + (index % 4) * die.width() / 4
    y = die.bottom - 14 - (index // 4) * 6
    key = ("cell", index) if index < len(units) else "unnamed"
    top.shapes(layers[key]).insert(db.DBox(x, y, x + 4, y + 3))
    label = db.DText(name, x + 6, y)
    label.size = text_size
    top.shapes(layers["text"]).insert(label)
note = db.DText("Cells without an RTL name are drawn in the unit of most of their neighbours.", die.left, die.bottom - 34)
note.size = text_size
top.shapes(layers["text"]).insert(note)

# Rendering, bottom layer first
# The text colour is set apart from the layer because KLayout marks every text
# origin with a dot in the frame colour of its layer, which is white here.
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#101010")
for key, fill, frame, width in reversed(styles):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layers[key]).layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
frame = db.DBox(die.left - 9, die.bottom - 37, die.right + 9, die.top + 8)
view.save_image_with_options(picture, 900, round(900 * frame.height() / frame.width()), 0, 1, 0, frame, False)
