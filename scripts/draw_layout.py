"""Draw a GDS as a PNG, the routing layers in the kit's colours.

usage: klayout -zz -r scripts/draw_layout.py -rd gds=GDS -rd lyp=LYP -rd png=PNG [-rd size=800]
       [-rd layers=20,30,40,50,60,70]
"""
import pya

gds = globals()["gds"]
lyp = globals()["lyp"]
png = globals()["png"]
pixels = int(globals().get("size", "800"))
shown = {int(number) for number in globals().get("layers", "20,30,40,50,60,70").split(",")}

# saturated colours by metal, so that the layers stay apart at a small size
COLOURS = {20: 0x3060ff, 30: 0xff3030, 40: 0x30d040, 50: 0xffa020, 60: 0x20d0e0, 70: 0xe040e0}

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()

# routing layers only, so that the cells' own shapes do not cover the wires
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in shown
    if props.source_layer in COLOURS:
        props.fill_color = COLOURS[props.source_layer]
        props.frame_color = COLOURS[props.source_layer]
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, pixels, pixels)
print(f"layout picture: {png}")
