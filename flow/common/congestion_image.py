# Render a placed DEF with the global router's overflow on top, to PNG with
# KLayout. Each gcell that the congestion report lists is drawn in red.

import re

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

# Overflowing gcells
design = view.cellview(0).layout()
top = view.cellview(0).cell
overflow_layer = design.layer(pya.LayerInfo(10000, 0, "OVERFLOW"))
gcells = 0
with open(report) as lines:
    for line in lines:
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            top.shapes(overflow_layer).insert(pya.DBox(*map(float, match.groups())))
            gcells += 1
if gcells == 0 and not globals().get("empty_ok"):
    raise SystemExit(f"no gcell boxes in {report}")
view.add_missing_layers()

# Cell outlines and the overflow only
index = view.begin_layers()
while not index.at_end():
    node = index.current()
    if "OVERFLOW" in node.source.upper():
        node.fill_color = 0xff0000
        node.frame_color = 0xff0000
        node.dither_pattern = 0
        node.visible = True
    else:
        node.visible = "OUTLINE" in node.source.upper()
    index.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"{gcells} overflowing gcells drawn in {png}")
