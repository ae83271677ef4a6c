# ----------------------------------------------------------------------
# grt_layers.tcl            global-route capacity by layer
# ----------------------------------------------------------------------

# Detailed routing of route-1 spent its time on M2 and M3 (eolKeepOut, shorts and spacing there
# were 80% of 55,987 violations), where global routing had left 61% and 73% of the tracks used.
# The guides now leave more room on M2 and M3 and send longer wires up to M4 to M7, which were
# 22% to 51% used. The placer keeps the flat adjustment of fastroute.tcl, so that it does not
# inflate cells for the lower layers' loss.
set_global_routing_layer_adjustment M2    0.40
set_global_routing_layer_adjustment M3    0.32
set_global_routing_layer_adjustment M4-M7 0.20
