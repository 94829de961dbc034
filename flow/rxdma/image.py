# Placement picture for klayout -zz, from the boxes that image.tcl writes
import os
import pya

colors = {
    "die": 0x000000, "sram": 0x808080, "logic": 0xa0c4e8,
    "core_flop": 0x1f5fbf, "pcie_flop": 0xd0602a, "pin": 0x000000,
}
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("rxdma")
numbers = {kind: index for index, kind in enumerate(colors, 1)}
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}

with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, *values = line.split()
        x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in values)
        if kind == "pin":
            x1, y1, x2, y2 = x1 - 200, y1 - 200, x2 + 200, y2 + 200
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
for kind in ["die", "sram", "logic", "core_flop", "pcie_flop", "pin"]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[kind]}/0@1"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0
    if kind == "die":
        properties.fill_color = 0xffffff
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1000, 720)
