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
# Hold after global routing: r6's tree left 8,430 endpoints within a 20 ps margin, mostly scan
# inputs, and hold repair there reroutes its nets with the pessimism removal on, about 3 s a move.
# The scan inputs now get delay cells directly (flow/scan_hold.tcl), to a margin that covers the
# routed clock arrivals' spread about the estimate (r7: subtrees moved by -34 to -6 ps, grt-r7
# against signoff-3), and hold repair takes the few data endpoints left below its own margin.
export GRT_HOLD_REPAIR      = 1
export GRT_SCAN_HOLD_MARGIN = 25
# Scan inputs are padded first on the placement estimate, whose routed error is wider (sd 10.4 ps
# against 7.7 ps at global route, r7).
export PLACED_SCAN_HOLD_MARGIN = 30
export GRT_HOLD_MARGIN      = 10
# Setup margin of the repair after global routing (ps): r7 went from +0.19 ps there to -26.9 ps
# routed (grt-r7, signoff-3).
export GRT_SETUP_MARGIN     = 20
# Slew and capacitance margin of the repairs after global routing (%): r7's routed slews were
# 1.18 times the global-route estimate on average on the pins over the limit.
export GRT_SLEW_MARGIN      = 20
# Detailed routing runs its repair iterations to the end. Route-2 left 38,178 violations after
# the first pass (44 minutes on fourteen threads) before the wider global-route adjustments of
# grt-3, which route-4 is the first to take through detailed routing.
export DETAILED_ROUTE_END_ITERATION = 30

# ECO settings live apart, so that changing them leaves the routed database standing.
include $(FLOW_DIR)/eco.mk
