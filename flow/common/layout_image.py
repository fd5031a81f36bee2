# Render a placed or routed DEF to PNG with KLayout, for the README and run records

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Cell outlines, supply straps and pins; the standard cells' own shapes
# would only grey the picture. A routed layout names its own layers.
shown = {"OUTLINE", *globals().get("layers", "M4 M5 M6").split()}
index = view.begin_layers()
while not index.at_end():
    node = index.current()
    name = node.source.split("/")[0].split(" ")[0].split(".")[0].upper()
    node.visible = any(name.startswith(layer) for layer in shown) or "OUTLINE" in node.source.upper()
    index.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
