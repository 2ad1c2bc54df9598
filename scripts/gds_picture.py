# A picture of a window of a GDS with chosen layers, for run records.
# Run in KLayout:
#   klayout -zz -r scripts/gds_picture.py -rd gds=FILE.gds -rd out=FILE.png \
#     -rd box=x0,y0,x1,y1 -rd layers=70,75,80 [-rd size=800]
# box is in um in the top cell; layers are GDS layer numbers, datatype 0, drawn in the order given
# with the palette below, the last one solid, every other layer hidden; the picture is size
# pixels wide.
import pya

PALETTE = [0xff4040, 0x4080ff, 0x109010, 0xffa000, 0xc040ff, 0x00b0b0, 0xff80c0, 0x808080]
# KLayout's stipples: sparse dots for the first layer, then hatches, the last one solid.
STIPPLES = [12, 5, 9, 6, 13, 7, 10, 11]

x0, y0, x1, y1 = (float(value) for value in box.split(","))
wanted = [int(value) for value in layers.split(",")]
width = int(globals().get("size", "800"))
height = max(1, int(round(width * (y1 - y0) / (x1 - x0))))

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
for index, number in enumerate(wanted):
    found = layout.find_layer(number, 0)
    if found is None:
        raise ValueError(f"{gds}: no layer {number}/0")
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = PALETTE[index % len(PALETTE)]
    props.frame_color = PALETTE[index % len(PALETTE)]
    props.dither_pattern = 0 if index == len(wanted) - 1 else STIPPLES[index % len(STIPPLES)]
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(out, width, height)
