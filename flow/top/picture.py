# Picture of a GDS: klayout -zz -rd gds_file=.. -rd picture=.. [-rd width=..]
import os

import pya

platform = os.environ["PLATFORM_DIR"]
pixels = int(globals().get("width", 1600))

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Metal M1 to M7 alone. The mesh on M8 and M9 and the
# implant layers would hide everything else at this size.
shown = (19, 20, 30, 40, 50, 60, 70)
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown and layer.source_datatype == 0

box = view.active_cellview().cell.dbbox()
view.save_image(picture, pixels, max(1, int(pixels * box.height() / box.width())))
