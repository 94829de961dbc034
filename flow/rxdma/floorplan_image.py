# Floorplan picture of the finished block for klayout -zz, from the boxes that floorplan_image.tcl writes
import os
import pya

# Drawn in this order, each over the one before
styles = {
    "die": (0xffffff, 0x000000),
    "spine": (0xfff6d5, 0xc8a000),
    "corridor": (0xffe9a8, 0xc8a000),
    "cell": (0xcfcfcf, 0xcfcfcf),
    "stripe": (0xf4d0d0, 0xf4d0d0),
    "sram": (0x8c8c8c, 0x404040),
    "channel": (0x3a8a3a, 0x3a8a3a),
    "pin_frame": (0x2a9d2a, 0x2a9d2a),
    "pin_pcie": (0xd0602a, 0xd0602a),
    "pin_txbus": (0x1f5fbf, 0x1f5fbf),
    "pin_other": (0x7a3fa0, 0x7a3fa0),
}
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("rxdma")
numbers = {kind: index for index, kind in enumerate(styles, 1)}
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}
labels = layout.layer(100, 0)

with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, *values = line.split()
        x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in values[:4])
        if kind.startswith("pin_"):
            x1, y1, x2, y2 = x1 - 800, y1 - 800, x2 + 800, y2 + 800
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))
        if kind == "sram" and len(values) > 4:
            text = pya.Text(values[4], pya.Trans((x1 + x2) // 2, (y1 + y2) // 2))
            text.halign = pya.Text.HAlignCenter
            text.valign = pya.Text.VAlignCenter
            top.shapes(labels).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "45")
view.set_config("text-font", "1")
view.show_layout(layout, False)
for kind, (fill, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[kind]}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    # Channels are hatched, so that the cells in them show
    properties.dither_pattern = 5 if kind == "channel" else 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0xffffff
properties.fill_color = 0xffffff
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1000, 720)
