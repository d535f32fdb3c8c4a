"""Structure picture of the derivative's top from its routed DEF: the lane outlines with their
instance names, the hub's cells, the edge rings' bars and the tap pins. Run as
klayout -zz -r scripts/picture3.py -rd def=DEF -rd lef=LEF,LEF -rd out=PNG -rd width=PIXELS
"""
import re
import klayout.db as db
import klayout.lay as lay

names = globals()
def_path = names["def"]
lef_paths = names["lef"].split(",")
out_path = names["out"]
width = int(names.get("width", "1600"))

# master sizes in um
sizes = {}
for path in lef_paths:
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hns3")
die_layer = layout.layer(1, 0, "die")
lane_layer = layout.layer(2, 0, "lanes")
cell_layer = layout.layer(3, 0, "hub cells")
bar_layer = layout.layer(4, 0, "ring bars")
tap_layer = layout.layer(5, 0, "taps")
text_layer = layout.layer(6, 0, "names")
physical = re.compile(r"sg13g2_(fill|decap|antenna)")

section = None
units = 1000
pin_net = None
pin_box = None
for line in open(def_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = int(words[3])
    elif words[0] == "DIEAREA":
        numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
        top.shapes(die_layer).insert(db.Box(*numbers[:2], *numbers[2:4]))
    elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS") and len(words) == 3:
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section == "COMPONENTS" and words[0] == "-" and ("PLACED" in words or "FIXED" in words):
        name, master = words[1], words[2]
        where = words.index("(")
        x, y = int(words[where + 1]), int(words[where + 2])
        orient = words[where + 4]
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(x, y, x + round(w * units), y + round(h * units))
        if master == "hns3_lane":
            top.shapes(lane_layer).insert(box)
            label = db.Text(name.replace("\\", ""), db.Trans(x + 40000, y + box.height() // 2 - 30000))
            label.size = 60000
            top.shapes(text_layer).insert(label)
        elif not physical.match(master):
            top.shapes(cell_layer).insert(box)
    elif section == "PINS":
        if words[0] == "-":
            pin_net = words[1] if words[1] in ("VDD", "VSS") else None
        elif pin_net and words[0] == "+" and words[1] == "LAYER":
            pin_box = [int(words[i]) for i in (4, 5, 8, 9)]
        elif pin_net and pin_box and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
            x, y = int(words[3]), int(words[4])
            top.shapes(tap_layer).insert(db.Box(x + pin_box[0], y + pin_box[1], x + pin_box[2], y + pin_box[3]))
            pin_box = None
    elif section == "SPECIALNETS" and "TopMetal1" in words and "RING" in words:
        # the bars: TopMetal1 ring wires, ( x0 y ) ( x1 * ) at their width
        found = re.search(r"TopMetal1\s+(\d+)\s+\+\s+SHAPE\s+RING\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(?:\*|-?\d+)\s*\)", line)
        if found:
            half = int(found.group(1)) // 2
            x0, y, x1 = int(found.group(2)), int(found.group(3)), int(found.group(4))
            top.shapes(bar_layer).insert(db.Box(min(x0, x1), y - half, max(x0, x1), y + half))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "60")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.set_config("text-visible", "true")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "hns3"
styles = {
    1: ("#000000", 1, 2),
    2: ("#4060c0", 1, 3),
    3: ("#e08080", 0, 0),
    4: ("#808080", 0, 1),
    5: ("#e0a000", 0, 1),
    6: ("#000000", 1, 1),
}
for layer_index, info in zip(range(1, 7), layout.layer_infos()):
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    color, dither, line = styles[info.layer]
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = dither
    props.width = line
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
height = round(width * top.bbox().height() / top.bbox().width())
view.save_image(out_path, width, height)
print(f"picture3: {out_path} {width} x {height}")
