# Picture of the top's north input pins from scripts/north_edge_dump.tcl's text, in batch:
#   klayout -zz -r scripts/north_edge_picture.py -rd text=EDGE.txt -rd png=OUT.png [-rd width=PIXELS]
# Grey: A0 cells, orange: resized, blue: added by B0, green: loads of the input pins, red: pins, white: pin to load.
import pya

text = globals()["text"]
png = globals()["png"]
width = int(globals().get("width", "900"))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("north_edge")
kinds = {"a0": (1, 0x606060), "resized": (2, 0xff9020), "b0": (3, 0x3070ff), "first": (4, 0x30d050),
         "pin": (5, 0xff3030), "line": (6, 0xffffff)}
layers = {kind: layout.layer(number, 0) for kind, (number, colour) in kinds.items()}
window = None
for line in open(text):
    fields = line.split()
    if fields[0] == "window":
        window = pya.DBox(*[float(value) for value in fields[1:5]])
    elif fields[0] == "cell":
        top.shapes(layers[fields[1]]).insert(pya.DBox(*[float(value) for value in fields[2:6]]))
    elif fields[0] == "pin":
        top.shapes(layers["pin"]).insert(pya.DBox(*[float(value) for value in fields[1:5]]).enlarged(0.05))
    elif fields[0] == "line":
        x0, y0, x1, y1 = [float(value) for value in fields[1:5]]
        top.shapes(layers["line"]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 0.03))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
for kind, (number, colour) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "a0" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
view.save_image(png, width, int(width * window.height() / window.width()))
print(f"north_edge_picture: {png}")
