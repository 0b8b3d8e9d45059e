# Congestion map of one routing layer from global-route segments
# Usage: congestion_picture.py SEGMENTS MACROS LAYER OUT.png

import collections
import sys

import klayout.db as db
import klayout.lay as lay

segments_file, macros_file, layer_name, png_file = sys.argv[1:5]
dbu_per_um = 1000
horizontal = {"M2": True, "M3": False, "M4": True, "M5": False, "M6": True, "M7": False}[layer_name]
pitch = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}[layer_name]
adjustment = 0.25
tile = 5700

# Read the wires of the layer
wires = []
with open(segments_file) as segments:
    for line in segments:
        fields = line.split()
        if len(fields) == 6 and fields[2] == layer_name and fields[5] == layer_name:
            x0, y0, x1, y1 = int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])
            if (x0, y0) != (x1, y1):
                wires.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
if not wires:
    sys.exit(f"congestion_picture: no {layer_name} wires in {segments_file}")

# Sum the wire length along the layer's direction in each tile, as the mean number of wires across it
capacity = tile / dbu_per_um / pitch * (1 - adjustment)
print(f"congestion_picture: {len(wires)} {layer_name} wires, tiles of {tile / dbu_per_um:.2f} um, "
      f"about {capacity:.0f} usable tracks a tile")
usage = collections.Counter()
for x0, y0, x1, y1 in wires:
    low, high, across = (x0, x1, y0) if horizontal else (y0, y1, x0)
    for step in range(low // tile, high // tile + 1):
        overlap = min(high, (step + 1) * tile) - max(low, step * tile)
        if overlap > 0:
            key = (step, across // tile) if horizontal else (across // tile, step)
            usage[key] += overlap / tile

# Draw the cells by share of capacity, with the macro outlines on top
bands = [(0.25, 0xdcebf7), (0.5, 0x9ecae1), (0.75, 0x3182bd), (0.9, 0xfd8d3c), (1e9, 0xd7301f)]
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_um
top = layout.create_cell("congestion")
band_layers = [layout.layer(100 + index, 0) for index in range(len(bands))]
counts = [0] * len(bands)
peak = 0.0
for (column, row), count in usage.items():
    share = count / capacity
    peak = max(peak, share)
    band = next(index for index, (limit, color) in enumerate(bands) if share < limit)
    counts[band] += 1
    top.shapes(band_layers[band]).insert(db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
macro_layer = layout.layer(200, 0)
die_layer = layout.layer(201, 0)
with open(macros_file) as macros:
    for line in macros:
        name, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(die_layer if name == "die" else macro_layer).insert(box)
for index, (limit, color) in enumerate(bands):
    label = f"below {limit:.0%}" if limit < 10 else "90% or more"
    print(f"congestion_picture: {counts[index]} tiles {label} of capacity")
print(f"congestion_picture: peak {peak:.0%} of capacity")

# Count the wires across the middle of each way RAM
if horizontal:
    with open(macros_file) as macros:
        for line in macros:
            name, x0, y0, x1, y1 = line.split()
            if ".u_post." not in name and ".u_unexp." not in name:
                continue
            middle = (float(x0) + float(x1)) / 2 * dbu_per_um
            low, high = float(y0) * dbu_per_um, float(y1) * dbu_per_um
            across = sum(1 for wx0, wy0, wx1, wy1 in wires if wx0 < middle < wx1 and low <= wy0 <= high)
            print(f"congestion_picture: {across:4d} {layer_name} wires across {name} at x {float(x0):.1f} y {float(y0):.1f}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (limit, color) in enumerate(bands):
    props = lay.LayerPropertiesNode()
    props.source = f"{100 + index}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for source, frame in [("200/0@1", 0x000000), ("201/0@1", 0x606060)]:
    props = lay.LayerPropertiesNode()
    props.source = source
    props.frame_color = frame
    props.fill_color = frame
    props.dither_pattern = 1
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
print(f"congestion_picture: writing {png_file}")
view.save_image(png_file, 900, 620)
