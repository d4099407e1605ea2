# Layout picture with the ECO's cells marked

import os
import re
import pya

def_path = os.environ["PICTURE_DEF"]
gds_path = os.environ["PICTURE_GDS"]
pattern = re.compile(os.environ["PICTURE_CELLS"])
picture = os.environ["PICTURE_FILE"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")

# Read the sizes of the kit's cells
sizes = {}
for lef in [os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")]:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Find the marked instances in the DEF's components
units = 1000.0
marks = []
with open(def_path) as stream:
    in_components = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and pattern.search(found.group(1)):
                width, height = sizes[found.group(2)]
                x, y = int(found.group(3)) / units, int(found.group(4)) / units
                marks.append((x, y, width, height))
if not marks:
    raise RuntimeError("no instance of %s matches %s" % (def_path, pattern.pattern))
print("marking %d instances" % len(marks))

# Draw the layout with a frame round each marked cell
layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()
marker = layout.layer(pya.LayerInfo(1000, 0, "ECO cells"))
frame = 6.0
for x, y, width, height in marks:
    outer = pya.DBox(x - frame, y - frame, x + width + frame, y + height + frame)
    top.shapes(marker).insert(pya.DPolygon(outer))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 1000:
        layer.fill_color = 0xff0000
        layer.frame_color = 0xff0000
        layer.dither_pattern = 0
        layer.width = 2
    else:
        layer.visible = layer.source_layer in (8, 10, 30, 50, 67)
view.zoom_fit()
view.save_image(picture, 1600, int(1600 * top.dbbox().height() / top.dbbox().width()))
print("wrote %s" % picture)
