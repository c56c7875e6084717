import pya

options = pya.LoadLayoutOptions()
if lefs:
    options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()

# cell outlines, macro blockages, placement regions and pins; the grid hides the rest
shown = layers.split()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_name in shown or properties.name in shown or \
        properties.source.split("@")[0] in shown or \
        any(properties.source.startswith(name + " ") for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, int(width), int(height))
