# ----------------------------------------------------------------------
# backend.mk                clock tree, routing and finishing settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Leaf clusters stay small enough for the 45 ps clock transition at SS. Timing is repaired after
# the macro clock buffers are in and the constraints have been read against the built tree.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 20
export CTS_BUF_DISTANCE       = 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export FLOW_SDC               = $(SDC_FILE)
export CTS_SETUP_ITERATIONS   = 1000

# A clock gate whose registers fall into two groups with centres farther apart than this (um)
# gets a copy for the smaller group; 0 clones none. Without it the refresh activate counters by
# the APB strip share leaf nets with the rest of their bank, up to 175 um away, and their clock
# pins reached 179.5 ps (trial r5nb). Moving those registers to their bank instead (the earlier
# bank move) added 16 to 19% of wire and overflowed global routing (grt-5).
export GATE_CLONE_DISTANCE    = 60

# The tree builder adds no dummy loads (667 on r10's leaf nets, BUFx4, BUFx8 and inverters with
# open outputs), which only add load that switches with the clock. Its own latency balance stays
# on: without it (-no_insertion_delay) the tree of trial cts-r11c reached -53.8 ps of setup after
# repair and needed 2,910 port hold cells, against -21.1 ps and 1,165 with it (s16a).
CTS_POWER_ARGS ?= -dont_use_dummy_load
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -buf_list {$(CTS_BUF_LIST)} $(CTS_POWER_ARGS)

# Clock buffers with a load pin slower than CLOCK_MEND_SLEW (ps) after the tree are upsized, moved
# among their loads or parted where the loads spread over CLOCK_SPLIT_SPAN (um, half perimeter).
# Five passes left every clock pin of r6's tree within 45 ps with placement parasitics.
export CLOCK_MEND_SLEW         = 40
export CLOCK_MEND_PASSES       = 5
export CLOCK_SPLIT_SPAN        = 30

# Subtree balance: a BUFx2 of about 24 ps at the gate, HB cells for the rest of a lag (with their
# delays in ps at SS between a BUFx2 and another HB cell, rounded up so that a chain falls short
# rather than over), gates within 6 ps of their latest sibling left alone, four passes from the
# leaves upward
export CLOCK_DELAY_CELL        = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_STEP        = 24
export CLOCK_CHAIN_CELLS       = HB4xp67_ASAP7_75t_L 60 HB3xp67_ASAP7_75t_L 47 HB2xp67_ASAP7_75t_L 35 \
                                 HB1xp67_ASAP7_75t_L 24
export CLOCK_BALANCE_TOLERANCE = 6
export CLOCK_BALANCE_PASSES    = 4

# A gate whose enable has at least CLOCK_BALANCE_BEHIND_SLACK ps of setup slack on the placement
# estimate takes its chain behind its output, where the chain switches only while the gate is
# open; the others keep it in front of the clock pin, where its delay adds to the enable's slack.
# On r11's tree every chain stood in front of its gate, and the 407 balance cells drew 0.60 of
# the 2.50 mW of idle power on the placement estimate (s16a, closure-12). The 60 ps cover the
# 21 to 44 ps that routing took from the ECO rounds' worst paths on r10 (closure-11).
export CLOCK_BALANCE_BEHIND_SLACK = 60

# Hold is repaired at the tree with the HB delay cells free. CTS_HOLD_REPAIR=0 leaves it out,
# for trial trees.
export CTS_HOLD_REPAIR        ?= 1

# Hold repair stalls on endpoints it cannot mend without breaking setup and goes on adding
# buffers elsewhere: on r4's tree it stood at -54.2 ps and -2.4 ns from about 2,800 moves to
# 4,590, and again with a cap of 3% (cts-18). At 1% it stopped after 1,071 buffers at -59.3 ps
# and -52.1 ns (cts-19). Each hold repair stops at buffers of 2% of the cells, and the repairs
# after global routing and on the routed block take the rest.
export HOLD_MAX_BUFFER_PERCENT = 2

# The cap does not bound that stall: the repair counts buffers afresh in each pass over the
# failing endpoints, and -max_iterations does not bound hold either (cts-21 went past 3,500).
# Paths from input ports, on which it stalled, get delay cells of their own first
# (flow/port_hold.tcl, at most six rounds), and each hold repair stops after four passes, which
# took cts-20 to -2.56 ns in about 35 minutes.
export HOLD_MAX_PASSES         = 4
export PORT_HOLD_CELL          = HB4xp67_ASAP7_75t_R
export PORT_HOLD_ROUNDS        = 6

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1

# Routing and finishing settings are kept apart, so that changing them does not count as a new
# input of the tree stage.
include $(FLOW_DIR)/route.mk
