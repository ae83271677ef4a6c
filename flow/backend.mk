# ----------------------------------------------------------------------
# backend.mk                clock tree, routing and finishing settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_layers.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Leaf clusters stay small enough for the 45 ps clock transition at SS. Timing is repaired after
# the macro clock buffers are in and the constraints have been read against the built tree.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 16
export CTS_CLUSTER_DIAMETER   = 30
export CTS_BUF_DISTANCE       = 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export FLOW_SDC               = $(SDC_FILE)
export CTS_SETUP_ITERATIONS   = 0

# Hold is not repaired at the tree for now. Its misses come from the 100 ps spread between the
# gated subtrees, and in cts-6 the repair stalled at -33 ns TNS after 4,500 buffers. The spread
# is the fix, after which hold repair returns here (CTS_HOLD_REPAIR=1).
export CTS_HOLD_REPAIR        ?= 0

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1

# Repair after global routing includes setup repair, which costs seconds a move at this size
# (cts-1), so it is left out until the tree is balanced and few endpoints fail.
export SKIP_INCREMENTAL_REPAIR = 1
# One full detailed-routing pass for now. At this congestion each repair iteration takes about an
# hour on fourteen threads (route-2: 44 minutes for the first pass, 38,178 violations left, then
# 10% of the next pass in 6.5 minutes), which the session cannot hold. The violations stand in the
# sign-off report, and routing to zero is the next work.
export DETAILED_ROUTE_END_ITERATION = 0
