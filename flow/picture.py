# Layout picture

import pya

# read the placed DEF with its placement blockages
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "NOTCH (1001/0)"
lefdef.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(design, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# draw each macro and standard cell as a filled box, leaving out the taps
groups = {"MACRO": layout.layer(1002, 0), "CELL": layout.layer(1003, 0)}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("TAPCELL"):
        continue
    kind = "MACRO" if name.startswith("fake") else "CELL"
    top.shapes(groups[kind]).insert(instance.bbox())

# show the notch, the cells and the macros only
view.clear_layers()
styles = [(layout.find_layer(1001, 0), 0xd8d8d8), (groups["CELL"], 0x6a8fc8), (groups["MACRO"], 0x303030)]
for index, colour in styles:
    properties = pya.LayerProperties()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png, 600, 600)
print("Wrote", png)
