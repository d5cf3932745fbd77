# Picture of a level's final GDS with the kit's layer colours, for runs/
#
# Run in KLayout's batch mode:
#   klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd out=PNG [-rd width=PX] [-rd lyp=LYP]
# It draws every level of the hierarchy on a black background, fitted to the layout, and fails when
# the GDS or the layer properties cannot be read or the picture is not written.
import os
import sys

import pya

gds = globals().get("gds", "")
out = globals().get("out", "")
width = int(globals().get("width", "1000"))
lyp = globals().get("lyp", "") or os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
for path in (gds, lyp):
    if not path or not os.path.isfile(path):
        print(f"layout_picture: FAIL, cannot read '{path}'")
        sys.exit(1)

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
layout = view.active_cellview().layout()
if layout.top_cell() is None or view.begin_layers().at_end():
    print(f"layout_picture: FAIL, no top cell in {gds} or no layers from {lyp}")
    sys.exit(1)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = layout.top_cell().dbbox().enlarged(0.02 * layout.top_cell().dbbox().width())
height = max(1, int(round(width * box.height() / box.width())))
view.zoom_box(box)
view.save_image(out, width, height)
if not os.path.isfile(out) or os.path.getsize(out) == 0:
    print(f"layout_picture: FAIL, {out} not written")
    sys.exit(1)
print(f"layout_picture: {out}, {width} x {height} pixels, from {gds}")
