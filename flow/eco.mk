# ----------------------------------------------------------------------
# eco.mk                    settings of the ECO on the routed block
# ----------------------------------------------------------------------

# ECO_SKIP_SETUP=1 leaves setup repair out of the ECO, for a round that mends hold and slew only.
export ECO_SKIP_SETUP ?= 0

# Hold repair on the routed block stops after this many passes over the failing endpoints, each
# capped at HOLD_MAX_BUFFER_PERCENT of the cells, to bound the stage's time.
export ECO_HOLD_PASSES ?= 2

# Hold margin of the ECO (ps). On r6 the ECO's routed parasitics gave -41.80 ps of hold before
# repair, as sign-off did at SS (signoff-2), where the 20 ps margin of the earlier stages left
# 9,241 endpoints to repair and took 51 minutes.
export ECO_HOLD_MARGIN ?= 5

# The clock port, gate and buffer mends of the ECO run only if this is 1. In eco-5 they moved and
# upsized tree buffers by the placement estimate, the changed clock nets were routed on M2 and M3,
# and hold at FF fell from +6.9 ps (signoff-4) to -61.8 ps (a scratch timing session at FF) under
# the write queue's input subtree (closure-6). The layer settings are now given to the ECO's
# global routing, but the mends have not been judged routed since, so they stay off and the clock
# transitions stay open.
export ECO_CLOCK_MEND ?= 0

# With the mends above off, ECO_CLOCK_ROOTS=1 still mends the clock ports and the bank gates
# (clock_roots.tcl): on eco-7 the clock port net reached 71.4 ps at SS at the root buffer's input
# (make check-transitions), the worst clock pin of the block. The mended nets are new clock
# nets, which the ECO's global routing keeps on M5 to M7 with the flow's layer settings.
export ECO_CLOCK_ROOTS ?= 1

# Clock buffers with a load pin slower than this (ps, routed parasitics, slowest corner) are
# upsized and moved to the middle of their loads, 5 ps inside the 45 ps limit.
export ECO_CLOCK_SLEW ?= 40

# The gated subtrees are balanced again after the mend only if this is 1. On r6 the balance added
# 206 delay cells on placement estimates and the first setup repair began at -195.6 ps, on the
# row gate's enable, against -54.5 ps before the ECO (its second ECO).
export ECO_CLOCK_BALANCE ?= 0

# Loads of a clock port farther than this (um) from the port hang on a repeater halfway to them
# when the port net is mended (clock_roots.tcl).
export CLOCK_PORT_REACH ?= 40

# Passes of that mend: the first on the routed parasitics, the rest on the placement estimate.
# Five left no clock pin over 45 ps on r6's tree.
export ECO_CLOCK_PASSES ?= 5

# Setup margin of the ECO (ps). Its routed extraction read the same setup as sign-off before any
# change (eco-3: -54.54 ps against signoff-2's -54.5 ps); the margin covers the nets that the
# ECO routes again, which the repair sees with the placement estimate only.
export ECO_SETUP_MARGIN ?= 10

# Slew and capacitance margin of the ECO's design repair (percent), for the same reason: on r7
# routed slews were 1.18 times the global-route estimate (closure-5).
export ECO_SLEW_MARGIN ?= 10

# The ECO routes the whole block again from its guides if this is 1, and only the changed nets
# otherwise. eco-4's router, which routed only the changed nets, met 1.78 million violations in
# its first pass; its unchanged wires had lost the router's patch shapes to the extraction in the
# same session (eco.tcl), which no longer happens. The whole block took 2 h 26 min (eco-5).
export ECO_REROUTE_ALL ?= 0
