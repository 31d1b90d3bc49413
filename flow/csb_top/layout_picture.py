# Layout picture of a placed or routed top from its DEF, run in batch:
#   klayout -zz -r flow/csb_top/layout_picture.py -rd def=IN.def -rd lefs="TECH.lef CELLS.lef ..." -rd png=OUT.png
# Optional: -rd width=PIXELS (default 900), -rd layers="LAYER/DATATYPE ..." (shown layers)
import pya

width = int(globals().get("width", "900"))

# The supply grid covers the whole die, so only cell outlines, the slices'
# M6 obstructions, M5 pins and fences are shown unless told otherwise.
shown = {tuple(int(part) for part in item.split("/"))
         for item in globals().get("layers", "235/5 22/4 20/2 31/0").split()}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = globals()["lefs"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"
config.produce_placement_blockages = False
config.produce_routing_blockages = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, "", 0)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    # hollow cell outlines, solid slice bodies, red fences
    if key == (235, 5):
        properties.dither_pattern = 1
        properties.frame_color = 0xb8c0c8
    elif key == (22, 4):
        properties.dither_pattern = 0
        properties.fill_color = 0xd8e4f0
        properties.frame_color = 0x4060a0
    elif key == (31, 0):
        properties.dither_pattern = 1
        properties.frame_color = 0xd02020
        properties.width = 2
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(globals()["png"], width, height)
print(f"layout_picture: {globals()['png']} {width} x {height}")
