# ----------------------------------------------------------------------
# route.mk                  global and detailed routing, ECO settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_layers.tcl

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

# Repair after global routing mends slew, capacitance, setup and hold on the routing estimates.
export SKIP_INCREMENTAL_REPAIR = 0
# Hold is not repaired after global routing. Each move there reroutes its nets with the pessimism
# removal on, about 3 s a move, and r6's 8,430 endpoints within the 20 ps margin (mostly scan
# inputs) would have taken hours; the tree stage repairs hold, and the ECO on routed parasitics.
export GRT_HOLD_REPAIR = 0
# Detailed routing runs its repair iterations to the end. Route-2 left 38,178 violations after
# the first pass (44 minutes on fourteen threads) before the wider global-route adjustments of
# grt-3, which route-4 is the first to take through detailed routing.
export DETAILED_ROUTE_END_ITERATION = 30

# ECO settings live apart, so that changing them leaves the routed database standing.
include $(FLOW_DIR)/eco.mk
