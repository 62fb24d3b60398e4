# Picture of a routed GDS in the platform's layer colours.
# klayout -zz -r layout_image.py -rd gds=GDS -rd png=PNG
import os

import pya

WIDTH = 800

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
box = view.box()
height = max(1, round(WIDTH * box.height() / box.width()))
view.save_image(png, WIDTH, height)
print(f"wrote {png}: {WIDTH} x {height}")
