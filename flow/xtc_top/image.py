import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (255/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()

# cell and macro outlines, the notch and channel blockages, the TopMetal2 straps faint and the pins
shown = ("OUTLINE", "TopMetal2.BLK", "PLACEMENT_BLK", "TopMetal2 ", "Metal2.PIN", "Metal3.PIN", "TopMetal2.PIN")
# a routed database shows its signal layers instead, since fill outlines would cover everything
if "routed" in globals() and routed == "1":
    shown = ("Metal3 ", "Metal4 ", "Metal5 ", "TopMetal1 ", "TopMetal2.BLK")
for layer in view.each_layer():
    layer.visible = layer.source.startswith(shown)
    if layer.source.startswith("TopMetal2 "):
        layer.dither_pattern = 9
        layer.transparent = True

view.zoom_fit()
view.save_image(image, 2400, 2400)
