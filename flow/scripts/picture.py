# Placement picture

import sys

import klayout.db as db
import klayout.lay as lay

# Further outline files, such as the spare groups, are drawn over the first
outlines, picture, extra = sys.argv[1], sys.argv[2], sys.argv[3:]

# Cells take the color of their unit, the first level of their name
palette = [0x3060c0, 0xd04040, 0x40a040, 0x9050c0, 0xe09020, 0x20a0a0, 0xc06090, 0x808000, 0x6080ff, 0x804020]
other = 0x909090

# Read the outlines that the report stage writes, in database units
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
counts = {}
for name in [outlines] + extra:
    with open(name) as file:
        for line in file:
            kind, *corners = line.split()
            if kind not in layers:
                layers[kind] = layout.layer(db.LayerInfo(len(layers) + 1, 0))
            top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))
            counts[kind] = counts.get(kind, 0) + 1

# Give the units with the most cells their own colors, and the rest grey
units = sorted((kind for kind in layers if kind.startswith("cell:")), key=lambda kind: -counts[kind])
colors = {kind: palette[index] if index < len(palette) and kind != "cell:" else other for index, kind in enumerate(units)}

# Each layer of the list is drawn over the ones before it
styles = [("supply", 0xd08020, 0)] + [(kind, colors[kind], 0) for kind in units] + [("macro", 0xc8c8c8, 0), ("die", 0x000000, 1), ("spare", 0x101010, 0)]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, color, pattern in styles:
    if kind not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = 0x404040 if kind == "macro" else color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_fit()
size = top.dbbox()
width = 1200
view.save_image(picture, width, int(width * size.height() / size.width()))

# Write the key beside the picture
with open(picture.rsplit(".", 1)[0] + "_key.txt", "w") as key:
    for kind in units:
        key.write(f"#{colors[kind]:06x}  {kind[5:] or '(top level)'}  {counts[kind]} cells\n")
    if "spare" in counts:
        key.write(f"#101010  spare groups  {counts['spare']}\n")
print(f"picture: {picture}")
