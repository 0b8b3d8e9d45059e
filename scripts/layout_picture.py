# Layout picture of tme

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = sys.argv[1]
png_file = sys.argv[2]
spares_file = sys.argv[3] if len(sys.argv) > 3 else None
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the platform's LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in
                    ["asap7_tech_1x_201209.lef",
                     "asap7sc7p5t_28_L_1x_220121a.lef",
                     "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef",
                     "fakeram_256x128.lef",
                     "fakeram_256x64.lef",
                     "fakeram7_256x32.lef",
                     "fakeregfile_128x64.lef"]]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Draw the cell outlines, the cells' M1 pins, the SRAM obstructions and the M8 and M9 mesh, and leave the signal wires out
# The routed wires cover the whole core at this size, so they would hide the floorplan.
view.clear_layers()
# KLayout draws the last layer of the list on top.
for source, fill, frame, pattern in [("31/0@1", 0xffffff, 0xd8d8d8, 1), ("12/2@1", 0xa8a8a8, 0xa8a8a8, 0),
                                     ("18/3@1", 0xf2b25c, 0x8a5200, 0), ("26/0@1", 0x3060c0, 0x3060c0, 2),
                                     ("28/0@1", 0xc03030, 0xc03030, 2)]:
    props = lay.LayerPropertiesNode()
    props.source = source
    props.fill_color = fill
    props.frame_color = frame
    props.width = 1
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

# Mark each spare group of an ECO database, with a circle of the 25 um reach that the spare check allows
if spares_file:
    cellview = view.cellview(0)
    layout = cellview.layout()
    marks = layout.layer(250, 0)
    reach = layout.layer(251, 0)
    groups = 0
    for line in open(spares_file):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        x, y = float(fields[1]), float(fields[2])
        cellview.cell.shapes(marks).insert(db.DBox(x - 2.5, y - 2.5, x + 2.5, y + 2.5))
        circle = db.DPolygon.ellipse(db.DBox(x - 25.0, y - 25.0, x + 25.0, y + 25.0), 64)
        cellview.cell.shapes(reach).insert(db.DPath([point for point in circle.each_point_hull()] +
                                                     [next(circle.each_point_hull())], 0.3))
        groups += 1
    if not groups:
        sys.exit(f"layout_picture: no spare groups in {spares_file}")
    for source, color, pattern in [("251/0@1", 0x20a040, 0), ("250/0@1", 0x20a040, 0)]:
        props = lay.LayerPropertiesNode()
        props.source = source
        props.fill_color = color
        props.frame_color = color
        props.width = 1
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    print(f"layout_picture: marked {groups} spare groups of {spares_file}")

view.zoom_fit()
print(f"layout_picture: writing {png_file}")
view.save_image(png_file, 900, 620)
