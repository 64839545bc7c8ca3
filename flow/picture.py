# ----------------------------------------------------------------------------
# picture.py   Layout picture of the routed block
# ----------------------------------------------------------------------------
"""Usage: python picture.py FINAL.def OUT.png, with PLATFORM_DIR set."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
width = 800

# ---- Routed block -----------------------------------------------------------
# Supply wiring goes to a datatype of its own, so that only signal and clock
# wiring is drawn.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("asap7_tech_1x_201209.lef",
                 "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeram_256x128.lef", "fakeram7_128x64.lef")]
config.produce_cell_outlines = True
config.special_routing_datatype = 100
source = db.Layout()
source.read(def_file, options)
block = source.top_cell()

def shapes_on(name, datatype=0):
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name == name and info.datatype == datatype:
            return db.Region(block.shapes(index))
    return db.Region()

# ---- Picture layers ---------------------------------------------------------
picture = db.Layout()
picture.dbu = source.dbu
top = picture.create_cell(block.name)
layers = {}

def add(name, region, number):
    layers[name] = picture.layer(number, 0, name)
    top.shapes(layers[name]).insert(region)

# ---- Cells ------------------------------------------------------------------
# Cells and macros are drawn as their LEF outlines at their DEF places, which
# the reader leaves empty. Fillers, decaps and taps are left out.
sizes = {}
for path in config.lef_files:
    with open(path) as lef:
        for name, size_x, size_y in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", lef.read(), re.M | re.S):
            sizes[name] = (round(float(size_x) / source.dbu), round(float(size_y) / source.dbu))

cells = db.Region()
macros = []
spare_groups = {}
with open(def_file) as design:
    text = design.read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = db.Box(int(x), int(y), int(x) + size_x, int(y) + size_y)
    if master.startswith("fakeram"):
        macros.append((name, box))
    elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        cells.insert(box)
    if name.startswith("spare_"):
        group = name.split("_")[1]
        spare_groups[group] = spare_groups.get(group, box) + box
macro_boxes = db.Region([box for name, box in macros])

add("die", shapes_on("OUTLINE"), 1)
add("cells", cells.merged(), 2)
for number, metal in enumerate(("M4", "M5", "M6", "M7"), start=10):
    add(metal, shapes_on(metal) - macro_boxes, number)
add("macros", macro_boxes, 3)
add("keepout", shapes_on("PLACEMENT_BLK"), 4)

# Port pins are a few tens of nm wide, so each is drawn as a 1.6 um square.
half = round(0.8 / source.dbu)
pins = db.Region()
for metal in ("M4", "M5", "M6", "M7"):
    for box in shapes_on(metal + ".PIN", 2).each():
        centre = box.bbox().center()
        pins.insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
add("pins", pins, 5)

# Spare groups, each a 2.4 um square at its cells' centre
half = round(1.2 / source.dbu)
spares = db.Region()
for box in spare_groups.values():
    centre = box.center()
    spares.insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
add("spares", spares, 8)

# Macro names without the u_ prefixes, and the keep-out's, 3 um high. The
# half-word macros of a reference bank are named by bank and half.
text_size = round(3.0 / source.dbu)
labels = layers["labels"] = picture.layer(6, 0, "labels")
for name, box in macros:
    short = re.sub(r"^u_ref_sram_(w\d_b\d)\.u_ram_(low|high)$", r"\1 \2", name)
    label = db.Text(re.sub(r"^u_|\.u_ram$", "", short), db.Trans(db.Trans.R90, box.center().to_v()))
    label.size = min(text_size, round(box.height() / 14))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    top.shapes(labels).insert(label)
notes = layers["notes"] = picture.layer(7, 0, "notes")
for box in shapes_on("PLACEMENT_BLK").each():
    label = db.Text("keep-out", db.Trans(box.bbox().center().to_v()))
    label.size = text_size
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    top.shapes(notes).insert(label)

# ---- Drawing ----------------------------------------------------------------
# Wiring on M4 and M5 lies under the cells, the longer M6 and M7 wires over
# them.
styles = {
    "die":     ("#404040", "#404040", 1),
    "M4":      ("#9cbce6", "#9cbce6", 1),
    "M5":      ("#e6c08f", "#e6c08f", 1),
    "cells":   ("#7d8a99", "#7d8a99", 2),
    "M6":      ("#9fd18f", "#9fd18f", 1),
    "M7":      ("#d2a6e6", "#d2a6e6", 1),
    "macros":  ("#355c7d", "#1d3447", 0),
    "keepout": ("#f0a030", "#c07000", 5),
    "pins":    ("#d02020", "#d02020", 0),
    "spares":  ("#ff8c00", "#a05000", 0),
    "labels":  ("#ffffff", "#ffffff", 0),
    "notes":   ("#000000", "#000000", 0),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "1")
view.show_layout(picture, False)
view.clear_layers()
for name, (fill, frame, dither) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, width)
print(f"picture: wrote {png_file}, {width} px, {len(macros)} macros, {pins.count()} pins, "
      f"{len(spare_groups)} spare groups")
