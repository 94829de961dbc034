# Picture of the finished layout for klayout -zz, from the GDS, with the kit's layer colours
import os
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["LAYOUT_GDS"], False)
view.load_layer_props(os.environ["LAYOUT_LYP"])

# Signal metals and the TopMetal1 stripes; the layers below Metal1 fill
# the picture with grey at this scale.
shown = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    layer_name, _, purpose = properties.name.partition(".")
    properties.visible = layer_name in shown and purpose == "drawing"
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_IMAGE"], 1000, 720)
