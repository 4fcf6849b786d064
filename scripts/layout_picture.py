# Draws a merged GDS into a PNG with the kit's layer colours, all levels of
# the hierarchy shown and only the drawing layers named. Run as: klayout -zz
# -rd gds=IN -rd lyp=LYP -rd png=OUT -rd show="M2 M3" -rd width=PIXELS
# -r scripts/layout_picture.py
import pya

gds = globals()["gds"]
png = globals()["png"]
lyp = globals()["lyp"]
shown = set(globals()["show"].split())
width = int(globals().get("width", "1600"))

# The kit's colours are pale, made for a light screen.
COLOURS = {"M1": 0x4060ff, "M2": 0x3090ff, "M3": 0x30c060, "M4": 0xff4040,
           "M5": 0xffd020, "M6": 0xc060ff, "M7": 0xff8020}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Wells, implants and the supply straps would hide the wiring.
for layer in view.each_layer():
    words = layer.name.split()
    layer.visible = len(words) >= 2 and words[-2] in shown and words[-1] == "drawing"
    if layer.visible:
        colour = COLOURS.get(words[-2], 0x808080)
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 5

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"picture {png}: {width} x {height} pixels")
