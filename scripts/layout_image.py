# Layout picture of a routed GDS, run in batch: klayout -zz -r scripts/layout_image.py -rd gds=IN -rd png=OUT
# Optional: -rd lyp=LAYER_PROPERTIES -rd width=PIXELS (default 640) -rd box=X0,Y0,X1,Y1 (um, a window with cell outlines)
import pya

gds = globals()["gds"]
png = globals()["png"]
width = int(globals().get("width", "640"))
window = globals().get("box", "")
lyp = globals().get("lyp", "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Only the routing layers M2 to M6 and the die outline are shown, each in a
# colour of its own, since the cell interiors turn a small picture into one
# colour.
colours = {
    (20, 0): 0x3060ff,
    (30, 0): 0x30c060,
    (40, 0): 0xff6030,
    (50, 0): 0xffd040,
    (60, 0): 0xd040ff,
    (235, 5): 0xffffff,
}

# A window also shows the cells' outlines, unfilled.
if window:
    colours[(100, 0)] = 0x808080
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in colours
    if key in colours:
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        if key == (100, 0):
            properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

box = view.cellview(0).layout().top_cell().dbbox()
if window:
    box = pya.DBox(*[float(value) for value in window.split(",")])
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"layout_image: {png} {width} x {height}")
