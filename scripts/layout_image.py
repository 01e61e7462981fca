# Layout picture from a DEF
#
# Run as: klayout -zz -r scripts/layout_image.py -rd layout_def=FILE -rd png=FILE -rd lefs="A.lef B.lef"
# with -rd width=PIXELS -rd height=PIXELS if wanted. Draws cell and macro
# outlines, the M5 and M6 grid and the pins.
import pya

opt = pya.LoadLayoutOptions()
opt.lefdef_config.lef_files = lefs.split()
opt.lefdef_config.macro_resolution_mode = 1
opt.lefdef_config.produce_cell_outlines = True
opt.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout_def, opt, True)
view.max_hier()

# show outlines, upper-metal grid and pins only
shown = {"OUTLINE": (0xa0a0a0, 1), "M4.OBS": (0x40a040, 5), "M4.PIN": (0x008000, 0),
         "M5.PIN": (0x0000ff, 0), "M6.PIN": (0xff0000, 0), "M5": (0x4080ff, 0), "M6": (0xff8000, 0)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source.split()[0].split("@")[0]
    style = shown.get(name)
    props.visible = style is not None
    if style:
        props.fill_color, props.dither_pattern = style
        props.frame_color = style[0]
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(globals().get("width", 600)), int(globals().get("height", 1800)))
print("Wrote " + png)
