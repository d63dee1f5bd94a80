# Picture of a merged GDS, the lanes' own layout included
#
#   $PYTHON_EXE flow/scripts/gds_picture.py GDS PNG [WIDTH]

import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 layer numbers and colours, lower metals first so the upper ones lie
# on top. M6 and up are left out: the lanes' M6 straps and the top's M7
# drops would cover the die.
LAYERS = [
    (19, 0, "M1", 0x9090a0),
    (20, 0, "M2", 0x3070d0),
    (30, 0, "M3", 0x30a050),
    (40, 0, "M4", 0xe0a020),
    (50, 0, "M5", 0xe09090),
]

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
view.clear_layers()
for number, datatype, name, colour in LAYERS:
    if layout.find_layer(number, datatype) is None:
        sys.exit(f"{gds} has no {name} ({number}/{datatype})")
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@{index + 1}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"{png}: {width} x {height} from {gds}")
