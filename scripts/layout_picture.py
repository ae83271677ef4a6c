# ----------------------------------------------------------------------
# layout_picture.py         PNG of a placed or routed DEF
# ----------------------------------------------------------------------

# layout_picture.py DEF PNG [routed]
#
# A placed DEF gives one view of the block. A routed DEF gives two side by side: on the left the
# cells, macros and power grid without signal wires, on the right the same block with its signal
# routing, since the routing alone hides the cell rows and macros below it.

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Views
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
views    = ["asap7_tech_1x_201209.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeregfile_128x64.lef",
            "fakeregfile_64x64.lef"]


def load_options(routing):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files               = [platform + name for name in views]
    options.lefdef_config.read_lef_with_def       = False
    options.lefdef_config.produce_routing         = routing
    options.lefdef_config.produce_special_routing = True
    return options


routed = len(sys.argv) > 3 and sys.argv[3] == "routed"

# Picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(sys.argv[1], load_options(False), True)
if routed:
    view.load_layout(sys.argv[1], load_options(True), True)
view.max_hier()

# The M8 and M9 bump straps would cover most of the block, so they and their vias are left out.
# The routed copy stands to the right of the placed one.
hidden = ("M8", "M9", "V7", "V8")
offset = view.cellview(0).layout().top_cell().dbbox().width() * 1.08
node   = view.begin_layers()
while not node.at_end():
    properties = node.current()
    cellview   = max(properties.source_cellview, 0)
    index      = properties.layer_index()
    layout     = view.cellview(cellview).layout()
    name       = layout.get_info(index).name if index >= 0 else ""
    if name.startswith(hidden):
        properties.visible = False
    if cellview == 1:
        properties.trans = [db.DCplxTrans(offset, 0)]
    node.next()
view.zoom_fit()
if routed:
    view.save_image(sys.argv[2], 1100, 800)
else:
    view.save_image(sys.argv[2], 600, 900)
