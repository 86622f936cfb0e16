# Layout picture of a placed level, cells coloured by unit

import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path = os.environ["PICTURE_BOXES"]
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))

# Colours of the units, by the first part of the instance name
colours = {
    "u_chain": 0x3b7dd8, "u_fir": 0x2ca02c, "u_store": 0xd62728, "u_update": 0xff7f0e,
    "u_input": 0x3b7dd8, "u_agc": 0x17becf, "u_timing": 0x9467bd, "u_tag_line": 0x8c564b,
    "u_loop": 0x2ca02c, "u_output": 0xd62728,
}
other = 0x7f7f7f

# Read the instance boxes into layers, one layer a unit
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


with open(boxes_path) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            box = [float(value) for value in fields[1:5]]
            top.shapes(layer_of("die")).insert(db.DBox(*box))
            continue
        kind, name = fields[0], fields[1]
        box = db.DBox(*[float(value) for value in fields[2:6]])
        unit = "macro" if kind == "macro" else next((key for key in colours if key in name.split("/")[0:3] or name.startswith(key)), "other")
        top.shapes(layer_of(unit)).insert(box)
print(f"picture: {sum(top.shapes(index).size() for index in layers.values())} boxes", flush=True)

# Draw the layers and save the picture
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    colour = {"die": 0x000000, "macro": 0xbbbbbb}.get(name, colours.get(name, other))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "die" else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
die = top.dbbox()
height = max(1, int(width * die.height() / max(die.width(), 1e-9)))
view.save_image(png_path, width, height)
if not os.path.exists(png_path):
    sys.exit("picture: FAIL, no image written")
print(f"picture: wrote {png_path}", flush=True)
