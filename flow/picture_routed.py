# Routed layout picture

import pya

# read the final GDS
view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()

# Show the signal metals M3 to M7 and the die outline. M1, M2 with its rails, the cuts and the
# M8 and M9 mesh are left out, because at this scale they cover the rest.
view.clear_layers()
colours = {(30, 0): 0x8fc88f, (40, 0): 0xc8b46a, (50, 0): 0xb08fc8,
           (60, 0): 0x4aa8c0, (70, 0): 0xe07040, (235, 5): 0x202020}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key not in colours:
        continue
    props = pya.LayerPropertiesNode()
    props.source_layer = info.layer
    props.source_datatype = info.datatype
    props.fill_color = colours[key]
    props.frame_color = colours[key]
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(size), int(size))
print("wrote", png)
